.. ============================================================================
.. p13_hold_eco.rst    Hold repair on the routed partition, signed off
.. ============================================================================

=======================================
P13 Hold repair of trf_part (ECO)
=======================================

1. Cause and fix
================

Run P12 missed hold by 4.4 ps on a few command inputs and scan links,
because hold was repaired on global-route parasitics with a 5 ps margin.
The new ``eco`` stage (``flow/trf_part/eco.tcl``, ``make part-eco``) reads
the routed database, extracts it with the kit's rules and the via
resistances that sign-off uses, and repairs hold at SS, TT and FF in one
session with a 10 ps margin, with ``scan_en`` and ``test_mode`` free. The
margin covers the 4 to 6 ps by which hold inside a block reads worse in
flat timing than alone.

The first two attempts kept the existing wires and routed only the
touched nets. An incremental global route in a fresh session gave guides
that missed the pins of untouched nets, and the detailed router stopped
on broken nets:

.. code-block:: text

   Error: checkConnectivity break, net res_data[201]

The stage now places the new buffers with every other cell locked, takes
every signal wire off, and routes the partition again with the settings
of the ``groute`` stage. The detailed route on 8 threads took about
35 minutes and ended with no violation.

2. Results
==========

The table below compares the stage's own extracted timing before and
after the repair (functional mode).

.. table:: Worst slack before and after the ECO (P13, ps)

   ======  ==============  ==============  ==============  ==============
   Corner  Setup before    Setup after     Hold before     Hold after
   ======  ==============  ==============  ==============  ==============
   SS      +35.2           +9.9            -12.7           +5.6
   TT      +186.7          +169.4          -6.4            +10.8
   FF      +249.8          +235.8          -3.8            +5.4
   ======  ==============  ==============  ==============  ==============

The stage reads the SDC before extraction, so its port budgets take their
reference register at the mean arrival without wires. Its hold figures are
therefore lower than sign-off's (-12.7 ps against -4.4 ps at SS before the
repair), and the repair kept more than its 10 ps margin on the command
inputs. The repair added 1,379 buffers (1.4% of the cell area). Setup at SS lost
25 ps in the new route. Its worst endpoint is now a register file's write
data input (``g_bank[1].g_group[1].u_ram.u_macro/wdata_in[6]``, +9.9 ps).

3. Sign-off
===========

``signoff run signoff/trf_part.toml -j 8 --record`` then failed only on
the two pending rows that the repair had made stale. With the rows
removed, the second whole run gave:

.. code-block:: text

   SIGNOFF PASS trf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures below are sign-off's, from ``report.json`` of that run, and
are recorded in ``runs/signoff.csv``. Paths through the register file
rest on its typical-only view and are estimates.

.. table:: Sign-off figures of P13

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   Setup slack, func SS / TT / FF   +9.9 / +164.1 / +232.6 ps
   Hold slack, func SS / TT / FF    +13.7 / +10.8 / +5.4 ps
   Setup slack, shift SS            +6,738.3 ps
   Clock latency, skew              275.4 ps, 39.4 ps
   Port skew                        13.4 ps
   Clock pin slew                   38.7 ps (limit 60 ps)
   DRC                              0 (20,530 stock markers)
   Utilization, placed cells        57.8%, 26,013
   Wire length                      217,094 um
   Power, of it macros              109.7 mW, 103.8 mW
   Static drop                      0.62% (4.3 mV)
   ===============================  =====================================

The scan shift simulation passed on the new netlist (four chains of
1,178 to 1,179 flops, 1,243 bits each).

4. Unchecked
============

The mutation check passed its bar but reports three surviving mutants
(``cmd_cp_en_q`` and ``rd_a_hit || rd_b_hit`` stuck at 1 in the bank read
enables, ``res_valid2_q`` stuck at 1). The deck ran on 36 of the die's
144 windows, as sign-off draws them.
