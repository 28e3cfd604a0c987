.. ============================================================================
.. t15_top_rebuild.rst    Top rebuilt on the routed partition's views
.. ============================================================================

=====================================================
T15 trf_top rebuilt on the routed partition's views
=====================================================

1. Changes
==========

The top was rebuilt from its floorplan at commit c9b71db (final stage at
8865c0a) with four changes against T14, each aimed at a miss of T14's
sign-off run.

.. table:: Changes of run T15

   ==============================  ==============================================  =====================================
   Miss in T14                     Cause found                                     Change
   ==============================  ==============================================  =====================================
   flat timing, -116.9 ps setup    top placed on shifted copies of the placed      top built on the routed partition's
   and -66.0 ps hold               partition's views, groups balanced against      LEF and one-corner views, insertion
                                   195.1 ps, signed off on the routed views        read without a port driver (186.2 ps
                                                                                   at SS, 108.7 ps at FF)
   static drop 2.54%               analysis enters each partition's 157 mA         M7 comb of four narrow pairs over the
                                   at its centre on every M6 strip, 1.7 um         centre of each partition and of the
                                   of M6 (2.2 ohm) from the nearest strap          sensor
   slew on 17 nets, 599 ps         the sensor's registers followed the register    sensor's and throttle registers
                                   port west, 22 sensor nets crossed u_part1,      seeded at the north end of the spine
                                   repair buffers landed on both sides
   port skew 83 ps, clock slew     store port registers on a late leaf, throttle   free port registers moved to a clock
   72 ps                           register at the end of a long leaf              net nearer the mean, throttle seeded
                                                                                   in the spine
   ==============================  ==============================================  =====================================

The drop was traced with sign-off's own current map of T14
(``ir/VDD.current.csv``). The largest currents were 6.5 to 8.0 mA on the
M6 segment between each partition's centre and its nearest V6 array:

.. code-block:: text

   M6 241.665,47.877 -> M6 243.380,47.877   6.515 mA   (u_part1, 1.715 um)
   M6 243.380,47.877 -> M7 243.380,47.877   6.192 mA   (V6 array)

The same analysis on the new grid, with T14's currents, read 1.8 mV
(0.26%) at the partitions' supply nodes, against 17.2 mV.

2. Stages
=========

The stage figures are given in the table below. Slack up to the global
route is on estimated parasitics, at SS for setup and the worst of SS and
FF for hold.

.. table:: Stages of run T15

   ==================  ===================================================================
   Stage               Result
   ==================  ===================================================================
   placement           32,905 cells, 23 registers seeded, setup +2.6 ps, no net across a
                       partition
   clock tree          group means within 12 ps (free 570, gated 560, partitions 558 ps at
                       SS), 24 free port registers moved, 7,281 hold buffers, setup
                       -10.5 ps, hold +3.5 ps
   global route        no overflow (12.8% usage), setup -8.5 ps, hold -10.5 ps, group
                       means 593 / 594 / 585 ps at SS, no delay buffer needed
   detailed route      3 h 33 min on 8 threads, 1 violation left (M3 spacing at
                       (545.8, 101.0) um)
   eco                 extracted: setup -25.0 ps at SS, hold -37.5 / -42.5 / -50.7 ps at
                       SS / TT / FF before repair
   ==================  ===================================================================

The detailed route took twice as long as T14's. Its violations gathered
around (200 to 250, 100 to 120) um and around x = 430 um, above the
combs of ``u_part1`` and ``u_part2``. The combs run the full height of the
die, and their M2 to M7 via stacks, every 0.4 um across 3.2 um, block
M3 to M6 where the load and store rows turn south to the partitions. The
next run should stop the combs at their macro's edges. A trial that cut
them after ``pdngen`` left the grid connected but gave nonsense voltages
in the static analysis and was not used.

3. Hold
=======

The eco stage's hold repair asked for 7,362 buffers for 2,145 endpoints,
most on the result inputs (``res_data`` to the partitions' south pins,
-50.7 ps at FF), which cross the south strip alone. With the routed cells
locked, the strip had room for none of them (DPL-0036), and removing them
again inside the incremental route stopped on GRT-0703. An incremental
route of the six clock leaf and slew buffers alone then started with over
1.5 million violations at 70% of its first pass and was stopped. The eco
stage was committed without repairs (8865c0a): it extracts the routed top,
writes it as the final database and reports its timing. Hold, the
setup miss of -25.0 ps and the far clock leaves stay open.

4. Sign-off
===========

``signoff run signoff/trf_top.toml -j 14 --record`` on the final
database gave SIGNOFF FAIL (22 passed):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row trf_top:electrical:slew/*: remove the row
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.025028 ns (at least 0), u_cow_seq.skid_valid_q_reg/QN to u_cow_seq.load_fill_q[1]_reg/D
         fail hold/func/FF: -0.051231 ns (at least 0), res_data[306] to u_part1/res_data[50]; 1735 of 10714 endpoints miss
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS
   FAIL  ir           2 of 3 items passed
         fail pending/drop/*: nothing fails under the pending row trf_top:ir:drop/*: remove the row
   FAIL  clocks       14 of 17 items passed
         fail pending/port_skew/*: nothing fails under the pending row trf_top:clocks:port_skew/*: remove the row
         fail slew/func/TT: 112.39 ps (at most 60), u_sensor_reset_sync.stage1_reg/CLK; 32 of 4180 pins over
   FAIL  routing      4 of 20 items passed
   FAIL  drc          2 of 8 items passed

The results against T14 are given in the table below.

.. table:: T14 and T15 sign-off

   ===============================  =========================  =========================
   Item                             T14                        T15
   ===============================  =========================  =========================
   static drop VDD / VSS            2.45% / 2.54%              0.26% / 0.52%
   drop at the sensor pins          --                         0.26 mV (1.0 mW assumed)
   signal slew over 320 ps          17 pins, 599 ps            none
   nets across a partition          22                         0
   port-register skew               83.1 ps (limit 55.6)       passed
   clock pin slew at TT             72.0 ps, 1 pin             112.4 ps, 32 pins
   setup SS                         +2.6 ps                    -25.0 ps
   hold SS / TT / FF                -23.6 / -25.8 / -32.0 ps   -37.5 / -42.5 / -51.2 ps
   router violations                0                          1
   DRC and router check             0                          fail, see below
   ===============================  =========================  =========================

The grid, the sensor's seeds and the port-register moves closed the three
misses they aimed at, and their pending rows were removed. The clock pin
slew moved to the sensor clock's registers, whose tree now spans the
spine and the west edge. Hold is worse than in T14 because no post-route
repair was made.

DRC (M2.S.6 668, M3.S.6 2,777, V1.M2.EN.2 24,003 markers) and the router
check (37,926 markers, 23,347 of them M2 minimum area) fail over the
top logic north of ``u_part0`` and ``u_part1``, while the detailed route
reported one violation. T14's final database was written by the detailed
route's own session and had none. T15's was read back and written by the
eco stage's session. The cause was not traced in this run. Flat timing,
the release run and the scan shift simulation were not run on T15.

