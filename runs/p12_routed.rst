.. ============================================================================
.. p12_routed.rst    First routed partition and its whole sign-off run
.. ============================================================================

=======================================
P12 Routed trf_part and sign-off
=======================================

1. Run
======

``make part-route`` ran the floorplan with the macros on the M4 track
pitch (P11), placement, scan stitch, the clock tree of P10 and global
route, then detailed route on 7 threads. The router ended its fourth
iteration with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

Fill of both flavours followed, and the database, DEF and netlist were
written before extraction. ``make part-gds`` streamed the GDS (98 cells,
``fakeregfile_64x64`` kept as an empty instance). The first fill used the
LVT fill cells alone and stopped (``DPL-0050 No fillers found for RVTN``)
after a full detailed route that had not been saved, so the stage now
writes the routed database before fill.

2. Sign-off
===========

``signoff run signoff/trf_part.toml -j 8 --out build/signoff/trf_part``
ran in full in about 8 minutes and gave:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 76 s
         fail hold/func/SS: -0.004405 ns (at least 0), cmd_wr_addr[19] to cmd_wr_addr_q[19]_reg/D; 6 of 10692 endpoints miss
         fail hold/func/FF: -0.003818 ns (at least 0), st_data[219]_reg/QN to store_write_ptr_q[0]_reg/SI; 9 of 10692 endpoints miss
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL trf_part (not signed off): 26 passed; failed: slack, record

Both misses stand in ``signoff/pending``. The hold misses come from a
repair on global-route parasitics with a 5 ps margin. The extracted layout
keeps less than that margin on a few command inputs and scan links. A
post-route hold repair has not been written yet. The record row is
written once that repair is done.

3. Figures
==========

The figures below are sign-off's, from ``build/signoff/trf_part/report.json``
of this run.

.. table:: Sign-off figures of P12

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   Setup slack, func SS / TT / FF   +35.2 / +181.4 / +246.6 ps
   Hold slack, func SS / TT / FF    -4.4 / -1.6 / -3.8 ps
   Setup slack, shift SS            +6,722.5 ps
   Clock latency, skew              272.8 ps, 42.0 ps
   Port skew                        13.3 ps (limit 55.6 ps)
   Clock pin slew at TT             42.1 ps (limit 60 ps)
   Router violations, DRC           0, 0 (20,123 stock markers)
   Utilization, placed cells        57.0%, 24,634
   Wire length                      216,025 um
   Power, of it macros              109.6 mW, 103.8 mW
   Static drop                      0.62% (4.3 mV)
   ===============================  =====================================

``make part-final`` also ran the scan shift simulation on the final
netlist, which passed on all four chains (1,178 to 1,179 flops, 1,243 bits
each), and wrote the routed LEF abstract and the Liberty views at SS, TT
and FF under ``build/trf_part/abstract_final``.

4. Unchecked
============

``flow/trf_part/clock_report.tcl`` gives a macro lead of 82.5 ps at SS,
61.3 ps at TT and 49.5 ps at FF on one-corner extraction, but the same
value at every macro pin and an insertion delay (195.1 ps at SS) well under
sign-off's 272.8 ps, so those figures are doubtful and not used here. The
extracted timing that ``droute.tcl`` prints with both corners loaded is not
trusted either (it reads -36.6 ps hold where sign-off reads -4.4 ps). The
routed views were written but not yet read by the top.
