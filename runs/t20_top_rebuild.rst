.. ============================================================================
.. t20_top_rebuild.rst    Top rebuilt with the registered store port
.. ============================================================================

=========================================================
T20 trf_top rebuilt with the registered store port
=========================================================

1. Changes
==========

T20 builds the top from synthesis with the store port of review finding
DR-27 and on the partition's corrected views (DR-28), by make from the
flow of commit b8a4366, with ``TOP_THREADS=8 TOP_BACK_THREADS=12
TOP_BACK_CPUS=0-14``. The changes against T15, the last top built from
its floorplan, are listed in the table below.

.. table:: Changes of run T20

   ==============================  ==============================================  ============
   Change                          Reason                                          Finding
   ==============================  ==============================================  ============
   spare store row, ``st_pop``     ``st_ready`` reached the partitions' store      DR-27
   from registers                  clock gates across the die
   views with wires                the views carried no wire inside the            DR-28
                                   partition
   SDC read before global route    the route found no clock net                    DR-25
   comb stacks out in the grid     85 of T17's 263 late violations                 T18
   stage
   rows two rows from the          the strip under the notch was full              DR-29
   partitions' pin edges
   clock sink buffer beside the    the series buffer delayed 24 port registers     DR-30
   driver
   hold margin 15 ps               T19's route took up to 18 ps from repaired      T19
                                   paths
   first detailed route stops      the first stubborn-tile pass outgrew the        T20
   after 11 passes                 machine's memory on 12 threads
   ==============================  ==============================================  ============

2. Global route
===============

The first attempt, in a separate build folder with the rows 3 um from
every block, legalised 441 cells of the tree stage with the wider search
(82.6 um of largest displacement). Its global route ran 43 iterations,
began to disable the clock rules net by net (GRT-0273), and was stopped
after three hours. A route of the same database limited to five
iterations gave the congestion report:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      1474806    503395    34.13%      15 /  1 / 120558
   M3      1591157    331779    20.85%       2 / 11 / 71120
   Total   7402539    1392586   18.81%      35 / 26 / 268276

The overflow lay over ``u_part2`` and ``u_part3``, at gcells with no
horizontal capacity. Its nets were those of hold buffers that the tree
stage's legaliser had put in the east edge channel's 1.9 um row pieces
(``hold24012`` at (669.8, 83.2) um, driven from ``input8198`` at (632.8,
102.6) um), 40 to 60 um from their loads in the strip under the notch.
That strip held 4.0 um of rows and was full (148 um2 of cells in each
40 um of its length). The same route with the clock nets on M2 to M7 gave
the same overflow, so the clock layers were not the cause.

With the rows two rows from the partitions' north and south edges and no
row piece under 3 um (DR-29), the tree stage legalised without the wider
search, and the global route ended with no overflow after 35 s (12.6%
usage, 613,445 um of wire against 915,430 um).

3. Stages
=========

The stage figures are given in the table below. Slack up to the global
route is on estimated parasitics, and from the extraction on with the
kit's extraction rules, at SS for setup.

.. table:: Stages of run T20

   ==================  ===================================================================
   Stage               Result
   ==================  ===================================================================
   placement           36,543 cells, setup +14.4 ps, hold +20.0 ps
   scan stitch         5,201 flops in four chains, longest link 327.5 um
   clock tree          setup -203.3 ps and hold -81.1 ps before repair, +6.0 ps and -3.4
                       ps after, 11,019 hold buffers, legalised without the wider search
   global route        no overflow; setup -0.6 ps after repair, -44.5 ps after the clock
                       balance (three delay buffers ahead of the free registers, two
                       ahead of the gated ones; ``core_ok_reg`` to ``u_part3/rst_n``)
   detailed route      37 violations after 11 passes (the first attempt on 12 threads
                       was killed by the kernel in its 11th pass at 47 GB)
   extraction          setup -22.7 ps, hold -53.0 / -45.9 / -43.7 ps at SS / TT / FF;
                       eight clock nets get a sink buffer beside their driver
   eco                 setup +6.7 ps, hold +29.7 / +20.8 / +15.0 ps; 1,770 new cells,
                       1,748 of them HB4xp67 hold cells, largest legalisation move 7.5 um
   final route         no overflow, no violation after 35 passes (1 h 16 min on 12
                       threads)
   ==================  ===================================================================

4. Flat timing with joined nets
===============================

Flat timing read each net across a partition edge in two parts, each
level's own, and the timer gave a load beyond the edge no wire delay
(review finding DR-31). On T19 at FF, the path from ``u_part1``'s
``st_data[76]_reg`` to the top's ``st_data[332]_reg`` read 0.0 ps from
``clk_sink_eco_5/Y`` to ``u_part1/clkbuf_0_clk/A`` and 0.0 ps from
``u_part1/output3649/Y`` to ``st_data[332]_reg/D``, where the top's own
extraction has 27.0 ps and 25.9 ps to the partition pin. The flat timing
check now joins every such net into one network under the top net's name
(``scripts/spef_join.py``, 5,414 nets on T19, 3 to 4 s a corner) and
fails on any driver that is still partly annotated. With the joined nets
the same path reads 40.3 ps and 27.4 ps of wire and +62.7 ps of slack,
against +62.5 ps in the top's own run. T19's flat figures before and after
the join are given below (ps).

.. table:: Flat timing of T19, func mode

   ======  ============  ===========  ============  ===========
   Corner  Setup before  Setup after  Hold before   Hold after
   ======  ============  ===========  ============  ===========
   SS      -77.2         -103.8       -23.3         +22.0
   TT      +95.7         +66.2        -27.9         +8.3
   FF      +195.0        +164.1       -30.4         -16.9
   ======  ============  ===========  ============  ===========

The hold difference of about 30 ps between flat timing and the top's own
run, left open after T19, was this dropped wire. Flat hold now reads 7 ps
worse than the top's own run at FF (-16.9 against -9.9 ps), and flat setup
at SS reads worse by the top wire into ``u_part0``'s ``st_pop`` input
(61.0 ps from ``place6499/Y`` to ``u_part0/input2903/A``), the path that
DR-27 takes off.

The first eco run stopped the final route on DRT-0222: four clock nets
(the two partition branches, a sensor clock leaf and a repair buffer) had
every sink past 50 ps, so the sink buffer took all of them and left the
driver without loads and without a route guide. The copy now takes the
driver's place in that case.

On the extraction the three clock groups stood as below (ps). The eco
stage's tree delay step goes ahead of both top groups or neither, and
the free registers were too close to the partitions at SS for a step, so
the gated registers stayed 76 ps ahead of the partitions.

.. table:: Clock group means on T20's first extraction

   ======  ============  =============  ===========
   Corner  Free          Gated          Partitions
   ======  ============  =============  ===========
   SS      680.2         617.3          693.8
   TT      507.8         472.2          547.5
   FF      410.3         387.8          462.6
   ======  ============  =============  ===========

5. Sign-off
===========

``signoff run signoff/trf_top.toml -j 14 --record`` on T20 gave SIGNOFF
FAIL with 23 checks passed. The figures are given in the table below.

.. table:: Sign-off of T19 and T20

   ==============================  ======================  ======================
   Figure                          T19                     T20
   ==============================  ======================  ======================
   setup SS / TT / FF (ps)         -30.9 / +139.7 /        -47.2 / +171.6 /
                                   +228.9                  +256.9
   hold SS / TT / FF (ps)          +22.7 / +8.6 / -9.9     -9.1 / -13.0 / -20.4
   port skew (ps, limit 55.6)      67.4                    64.4
   clock pin slew at TT (ps)       42.7                    55.8
   signal slew, worst (ps)         448.4, 72 pins over     249.3, none over
   router check                    1 marker                clean
   static drop                     0.52%                   0.52%
   wire length (um)                --                      542,155
   rtl                             pass                    fail
   ==============================  ======================  ======================

The failing and open checks are listed below.

.. code-block:: text

   fail setup/func/SS: -0.047225 ns, op_data[2] to u_op_queue.in_data_q[2]_reg/D;
        21 of 12768 endpoints miss
   fail hold/func/FF: -0.020423 ns, ld_row[526]_reg/QN to
        u_row_port.g_store[1].spare[241]_reg/SI; 620 of 12768 endpoints miss
   fail port_skew/func/SS/clk: 0.064404 ns (at most 0.05555), ld_row[690]_reg/CLK
        at 0.5818, mean 0.6462; 237 of 2171 port registers over
   fail registers: 724 of 4730 registers' next states differ from the RTL
   fail trf_part: build/signoff/trf_part/report.json says PASS, but changed
        since: rtl/trf_row_port.sv

The setup miss is on input paths where the eco stage's hold repair put
four HB4xp67 cells (about 105 ps each at SS) to meet the inputs' hold
budget at FF. The hold misses at FF are scan links from the load rows into
the spare store row, 35 ps below the eco stage's figure on its estimates.
The port skew comes from the gated registers' early tree (table above).

The ``rtl`` check lists 3 registers that differ (``u_cow_seq.pair_delay_q``,
``u_rename.count_q[0]`` and ``[1]``), 7 undecided and 721 unmatched, many
of them under the same name on both sides (``points.txt`` of the check).
In the same run the final netlist is proved equal to the synthesized one
(``equiv``) and the bench passes on both netlists (``gatesim``), and T19's
netlist of the earlier RTL passed ``rtl``. The cause is not traced, and the
check stands open in ``signoff/pending``.

``levels`` fails because the partition's run P14 predates the change of
``rtl/trf_row_port.sv``, a top module.

With the pending rows for T20 (the slew and router rows removed), a run
of ``--only slack,clocks,rtl,electrical`` read slack, clocks and rtl OPEN
and electrical PASS.

The partition's layout was signed off again on the current RTL (run P15,
SIGNOFF PASS with the same figures as P14), and the top's ``levels``
check then passed in a run of that check alone.

6. Flat timing and the project's checks
=======================================

Flat timing of T20 with the joined nets gave the figures below (ps). Setup
across the partition edges is met at SS, since ``st_ready`` no longer
reaches the partitions. The worst flat setup is the top's own ``op_data``
input path, whose port budget in flat timing takes the mean arrival over
the partitions' registers too. The worst flat hold at FF is
``cmd_wr_addr[2]_reg`` into ``u_part0``'s command register.

.. table:: Flat timing of T20, func mode

   ======  ==========  ====================  ======
   Corner  Setup       Setup across edges    Hold
   ======  ==========  ====================  ======
   SS      -66.0       +8.2                  -11.7
   TT      +145.4      +238.6                -13.7
   FF      +226.1      +317.9                -28.5
   ======  ==========  ====================  ======

``make top-crossings`` passed (no net with pins on both sides of the
partitions), and ``make sensor-drop`` passed with 0.264 mV (0.038%) at
the sensor's VSS pin, from sign-off's maps of T20. ``make top-scan-sim``
passed on the final netlist (chains 16 to 19, 1,787 bits each, no
mismatch). ``make top-report`` ran to its end (it stopped with a
segmentation fault in T14) and gives the clock pin slew of the partitions,
which sign-off's check does not count:

.. code-block:: text

   final: TT clock pin slew, registers 55.8 ps at u_sensor_if.trim_ack_reg/CLK, macros 194.6 ps at u_part0/clk
   final: SS clock pin slew, registers 68.2 ps at u_sensor_if.trim_ack_reg/CLK, macros 208.3 ps at u_part0/clk

On the first extraction both partition branch nets had both pins past
50 ps (275.2 and 117.0 ps at TT), so the eco stage's sink rule replaced
each branch buffer by a copy at the middle of its two pins, 80 um from
each. The trunk's wire to the copy reads 249.3 ps at its input, the worst
signal slew of the run. The rule should split such a net per pin instead.

7. Not done
===========

No second ECO round was run on T20, so the setup, hold and port skew
misses stand as above. The ``rtl`` difference is not traced. The release
runs, the hand-off views and ``make signoff`` from an empty build folder
were not run.
