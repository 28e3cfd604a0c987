.. ============================================================================
.. t14_top_routed.rst    Routed top level and its whole sign-off run
.. ============================================================================

=======================================
T14 Routed trf_top and sign-off
=======================================

1. Run
======

``make top-route`` took the T13 global route through detailed route on
8 threads in about 105 minutes. The router reached 75 violations after
eight iterations, stalled there through its heavier ninth (36 GB), and
ended at the 46th iteration with none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   droute: final database written, 0 router violations left

``make top-gds`` merged the four partition instances (two mirrored) from
the partition's P13 GDS, with the sensor and the register files as empty
cells. The first merge stopped on the register files inside the partition
GDS (``gds: ERROR fakeregfile_64x64 has no layout``), which the top now
keeps empty as the partition does. ``make top-scan-sim`` passed on the
final netlist (chains 16 to 19, 1,445 bits each, no mismatch), and its
self-test failed chain 16 as it must. The top's own extracted report
(``make top-report``) stopped with a segmentation fault after extraction
and gave no figures.

2. Sign-off
===========

The first whole run failed on ``structure``, ``crossings``, ``equiv``,
``rtl`` and ``macros`` for configuration reasons: no ``[[inserted]]``
entry held ``scan_en`` low for the comparisons, the unused bits of the
register bus were not listed, ``scan_out[19]`` was timed against
``clk`` although chain 19 shifts on ``sensor_clk``, and the partition's
LEF named there was the routed one while the layout was made on the
placed one (same pins and outline, other obstructions). The functional
SDC, the ``[[inserted]]`` and ``[[allow]]`` entries and the LEF were
corrected, and the second run
``signoff run signoff/trf_top.toml -j 12 --record`` gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   FAIL  slack        30 of 36 items passed
         fail hold/func/FF: -0.032037 ns (at least 0), res_data[44] to u_part0/res_data[44]; 1626 of 10714 endpoints miss
   FAIL  ir           0 of 2 items passed
   FAIL  clocks       12 of 16 items passed
   SIGNOFF FAIL trf_top (not signed off)

Every other check passed, DRC (0 violations), LVS, equivalence with the
synthesized netlist and with the RTL, gate-level simulation, crossings
and the mutants among them. The scan port change moves no cell, but the
SDC is an input of every top stage, so the next ``make`` rebuilds the top
from its floorplan. The layout of this run was made at commit 6739099.

3. Figures
==========

The figures below are sign-off's, from ``report.json`` of the second run.
Paths through the partitions rest on their Liberty views, and paths
through the sensor on its typical-only view, so they are estimates.

.. table:: Sign-off figures of T14

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   Setup slack, func SS / TT / FF   +2.6 / +150.6 / +229.3 ps
   Hold slack, func SS / TT / FF    -23.6 / -25.8 / -32.0 ps
   Clock latency, skew              526.8 ps, 142.6 ps
   Port skew                        83.1 ps (limit 55.6 ps)
   Clock pin slew                   72.0 ps (limit 60 ps)
   DRC                              0 (300,987 stock markers)
   Placed cells, utilization        41,163, 43.0%
   Wire length                      535,752 um
   Power, of it partitions          450.8 mW, 438.8 mW
   Static drop                      2.54% (17.8 mV)
   ===============================  =====================================

Each miss stands in ``signoff/pending`` with its cause. The SLVT share of
both final databases is 0.0% (``scripts/slvt_share.tcl``).

4. Flat timing
==============

``make flat-timing FLAT_SOURCE=final`` read both levels' final netlists
and extracted parasitics, each partition instance's by path:

.. code-block:: text

   flat_timing: func SS setup WNS -116.9 ps TNS -1300.7 ps over 54283 endpoints, across partition edges -116.9 ps
   flat_timing: func SS hold WNS -66.0 ps TNS -62143.7 ps over 54252 endpoints, across partition edges -66.0 ps
   flat_timing: func FF hold WNS -51.2 ps TNS -75539.3 ps over 54252 endpoints, across partition edges -51.2 ps

Setup at TT (+62.2 ps) and FF (+163.8 ps) and in shift passes. Every
miss is on a net across a partition edge, where the flat clock arrivals
differ from the partition's views and the top's tree balance. This
covers DR-11, which stays open.

5. Unchecked
============

The top's hold was repaired only at the tree stage on placement
parasitics. No post-route hold repair of the top was run.
