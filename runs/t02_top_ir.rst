.. ============================================================================
.. t02_top_ir.rst    Static drop estimate and the denser M7 straps
.. ============================================================================

==========================
T09 Static drop of trf_top
==========================

1. Run
======

``flow/trf_top/ir.tcl`` estimates the static drop of the placed top at TT
(0.70 V) with ``analyze_power_grid``, fed over the whole M7 layer, which
holds the top's supply pins. No workload exists at placement, so every
input and register output toggles in 20% of the cycles. The partition views
carry no power, so each copy counts 16 macros at 1.5 mW and 12 mW of logic
(36 mW), the logic after the partition's own estimate at the same activity
(``make part-ir``, 11.8 mW). The sensor's views carry no power, and none is
counted. The top then draws
162 mW, 18.2 mW of it in its own cells.

2. Cause
========

On the T08 grid, with a VDD and VSS pair of M7 straps every 10.8 um, both
nets were over the top's share of 1.0%:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.17e-02 V
   Percentage drop  : 1.67 %

The worst node was the point where the tool hangs the current of
``u_part1``, and the worst of the top's own cells were the load row clock
gates and port buffers in the 8.1 um channel under the notch, at 7.5 mV
(VDD) and 9.5 mV (VSS). These cells draw the most current per area, and
their M2 rails ran up to 10.8 um to a strap of their net. The pitch of the
M7 pairs was halved to 5.4 um (T09). That uses a fifth of the M7 tracks for
supply.

3. Result
=========

The table below gives the worst drop in the two runs.

.. table:: Static drop estimates at TT

   ==============================  ================  ================
   Figure                          T08 (10.8 um)     T09 (5.4 um)
   ==============================  ================  ================
   VDD worst, partition node       11.7 mV, 1.67%    5.63 mV, 0.80%
   VSS worst, partition node       11.6 mV, 1.66%    5.82 mV, 0.83%
   VDD worst, top cells            7.5 mV, 1.07%     4.19 mV, 0.60%
   VSS worst, top cells            9.5 mV, 1.35%     4.31 mV, 0.62%
   Sensor supply pins              0.02 mV           0.01 mV
   Worst setup slack at SS         -2.8 ps           -2.8 ps
   ==============================  ================  ================

The placement of T09 repeated that of T08 cell for cell (37,674 cells,
-2.8 ps, -5.2 ps), and ``scripts/check_top_floorplan`` passes on it.

4. Not checked
==============

The partition nodes lump each copy's current at one point, so their figure
overstates the drop at its M6 pins. The sensor's own current is unknown and
not counted. Sign-off's drop, with the workload's activity, extracted wires
and the partitions' own runs, has not been run.
