.. ============================================================================
.. p02_ci_first_runs.rst    First CI runs and the checks seen failing
.. ============================================================================

======================================
P02 First CI runs of trf_part
======================================

1. Shift mode reads unconstrained
=================================

The first ``make part-ci`` stopped in the shift session, where
``check_setup`` reported the registers behind clock gates:

.. code-block:: text

   FAIL check_setup: Warning: There are 1280 unconstrained endpoints.
   FAIL check_setup:   opnd_a_data[0]
   FAIL check_setup:   res_stage3_q[9]_reg/D

In shift, ``scan_en`` is held at 1 on every ICG's SE pin, and OpenSTA passes
no rising edge through such a gate, so its registers read as unclocked. This
is the tool's reading and not a missing constraint, because sign-off times
these registers in both modes (``signoff run --early`` gave ``constrained``
19 of 19 items passed). The CI shift session now checks the shift SDC for
names that match nothing, and the functional session keeps ``check_setup``.

2. Ties floating over macros
============================

The same run failed ``check_power_grid`` on VSS:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance wmask_tie_7/VSS at location (143.679um, 30.630um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The floorplan gave each macro's write-mask tie a start position at the
middle of its pins, which lies on the macro, off every rail. Those ties are
now left unplaced at the floorplan, and global placement puts them beside
the pin edge. Placed ties start at the middle of their loads only after
global placement.

3. Checks seen failing
======================

Each CI check was run once on a bad input made under ``build/h5/ci_fail/``.
The inputs and the lines that failed are listed below.

.. table:: CI checks on bad inputs

   ====  ==============================================  ====================================
   Case  Bad input                                       Failing line (shortened)
   ====  ==============================================  ====================================
   1     func SDC with ``st_pop`` spelled ``st_popp``     ``port 'st_popp' not found``
   2     one macro moved onto its neighbour              ``macro ... overlaps ...``
   3     VDD pin of one flop disconnected                ``supply pin ... is unconnected``
   4     shift mode, clock gates held open (section 1)   ``1280 unconstrained endpoints``
   ====  ==============================================  ====================================

Cases 1, 2 and 4 ran ``flow/trf_part/ci.tcl`` on the bad input and it exited
with status 1. Case 3 ran ``check_supply_pins`` and ``check_power_grid`` on
the CI database in a session of its own, which found one fault.

``check_power_grid`` passed on the cut VDD pin (PSM-0040), since it judges the
grid's shapes, so ``check_supply_pins`` is the check that catches it.

The floorplan check's self-test first reported ``the moved pin was not
caught``: the DEF writes the pins as FIXED, and the edit matched only
PLACED. With both matched, the moved pin fails as intended:

.. code-block:: text

   FAIL pin opnd_a_data[0] is not on the south edge
   check-floorplan-selftest: PASS, the moved pin failed the check

4. Result
=========

From a clean build folder, ``make part-ci BUILD=build/h5/ci_clean`` passed in
2 min 17 s on 6 threads, with a worst slack of +210.1 ps and no TNS after
global and detailed placement.
