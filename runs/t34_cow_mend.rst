.. ============================================================================
.. t34_cow_mend.rst    The top laid out again with the copy-on-write fix
.. ============================================================================

===================================================================
P19 and T34 The top laid out again with the copy-on-write fix
===================================================================

1. The fault and its fix
========================

The copy-on-write sequencer ``trf_cow_seq`` let a write to a row take over
a queued copy into that row: the copy and its pending bit were dropped. It
did so while an older queued copy still had to read the same row, and in
any cycle in which the write was fresh from rename, whether or not it could
issue. In the sequence LOAD T6 r12 to r15, MOVE T5 <- T6, LOAD T5 r12
(copy of rows 13 to 15 from block X to block Z), MOVE T1 <- T5, LOAD T5
r12 (copy from Z to Q) and LOAD T1 r15, the last LOAD dropped the copy of
row 15 from X to Z. The copy from Z to Q then saw Z's row 15 as not
pending and read it before anything had written it (review finding DR-51).

The fix (commit cee8974) drops a copy, and holds it back in ``copy_go``,
only while no queued copy has still to read the row. Otherwise the write
waits at issue until the copy has landed and been read, as section 8 of
the Phrae-TRF specification now states.

The locked testbench carries the sequence at the end of the ``cow`` run,
for each written row from 12 to 15. It was built with Verilator 5.046
(``--binary --timing``) on the design files of ``design.json``, the
sensor and macro models and ``tests/cases/icg_asap7_model.v``, once on the
design before the fix and once after it:

.. code-block:: text

   before: ERROR cycle 1062 (1180388): store row of STORE T5.15 (transferred at cycle 1049):
           word 0 expected 61af8797aa5d7ac4 actual 3945be2113a63a84
           BENCH FAIL
   after:  BENCH PASS in each of the 12 runs of design.json's bench

The figures that the ``workload``, ``conflict``, ``backpressure`` and
``bank_fill`` runs print are the same before and after the fix, and the
``cow`` run still gives a rename rate of 1.000, an operand latency of 7
cycles and 10 cycles behind a waiting copy. ``signoff run
signoff/trf_top.toml --only lock,design,bench,coverage,mutants`` on the
fixed design passed all five checks; the mutants caught were 29 of 30 and
19 of 20, with mutants 17 and 103 surviving as in record B01.

2. P19: the partition of this build
===================================

``make part-final`` built the partition in an empty build folder from
04:21 to 05:56 (1 h 35 min, 6 flow threads). None of its inputs differs
from those of P17. Its figures are P17's: 21,935 cells in the flow's
synthesis (21,919 in sign-off's own),
23,103 placed cells of which 829 hold buffers (``scripts/cell_count.tcl``),
a flop insertion of 266.2 ps at SS and 164.3 ps at FF, and the sign-off
run below, whose ``record`` check compared every figure with
``runs/signoff.csv`` (P17's) and passed:

.. code-block:: text

   signoff run signoff/trf_part.toml -j 4 --out build/signoff/trf_part   (05:56 to 06:13)
   SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run gives setup +10.4 ps and hold +7.6 ps, a cell area of 3,537.6
um2 and 109.48 mW on the workload, as P17 did.

3. T34: the top with the fix, to the eco route
==============================================

``make top-final TOP_ROUTE_THREADS=14 TOP_ROUTE_CPUS=0-13`` built the top
in the same build folder on P19's views, with the flow of commit e8092cc:
the eco stage and the swap stage give the partitions' clk pins the margin
of review finding DR-50 (``flow/trf_top/part_margin.tcl``), and the eco
route keeps the untouched inner clock nets' wires, as in T33. The other
stages ran on 10 threads (CPUs 0 to 9), the routes on 14 (CPUs 0 to 13).

.. table:: T34 by stage (ps; SS, or SS / TT / FF where three are given)

   ==================================  ==========================================  ==========
   Stage                               T34                                         Ended
   ==================================  ==========================================  ==========
   synthesis                           26,348 cells                                04:33
   placement (estimated wires)         37,448 cells, setup -1.1, hold -64.3        06:04
   tree stage, after repair            setup +10.4, hold +3.3; partitions'         06:11
                                       flops 659.6 to 666.2 at SS against the
                                       top's mean of 654.2
   global route, before / after        setup -11.5 / +11.2, hold -15.6 /           06:17
   repair                              -19.4, rule CLOCK_2S on 169 nets
   detailed route                      8 violations left (53 min)                  07:13
   detailed route, extracted           setup -8.4, hold -33.8 / -23.1 / -21.6      07:15
   eco stage, after setup repair       setup +20.1 (with the DR-50 margin,         07:18
                                       u_part3's worst path 47.8 before and
                                       34.5 after it)
   eco stage, after hold repair        setup +20.1, hold +38.6 / +23.1 / +15.0
   cells added by the eco stage        2,595 (T32: 2,585)
   ==================================  ==========================================  ==========

The eco stage's hold repair gave the port registers' and partitions' clk
pins 13 ps of hold uncertainty and the partitions' pins 21.2 ps, 8.2 ps
more, and made 4 clock sink buffers. Its database holds the cells below
(``scripts/cell_count.tcl``); no later stage adds a cell.

.. table:: Placed cells after the eco stage

   ==========================  ======  ======
   Kind                        T32     T34
   ==========================  ======  ======
   logic and flops             24,440  24,512
   clock buffers, inverters    674     832
   hold buffers                5,275   5,322
   port buffers                5,241   5,258
   other repair buffers        6,778   7,939
   gates cloned by repair      --      1
   placed cells                42,408  43,864
   ==========================  ======  ======

``scripts/cell_count.tcl`` first failed on T34 with ``no class for
clone18552 (AO211x2_ASAP7_75t_R)``: the eco stage's setup repair had
copied one gate to split its loads. The script now counts such gates in a
class of their own.

4. T34: eco route, swap stage and final report
==============================================

The eco route ran from 07:18 to 08:30 on 14 threads (CPUs 0 to 13): 165
of the 170 inner clock nets kept their detailed route's wires, the first
pass of the detailed route left 17,343 violations (T33: 27,832), and the
route ended after 33 passes, 65 min of detailed route, with none left
(peak 39.0 GB).

.. code-block:: text

   eco_route: 165 inner clock nets keep their detailed route's wires
   eco_route: final database written, 0 router violations left
   eco_extract: routed (func) SS setup -2.0 hold 30.8 TT setup 144.6 hold 9.5 FF setup 220.1 hold -7.3

The swap stage's first run stopped after its passes with ``invalid
command name NULL``: the six hold misses left at FF, -1.2 ps at
``st_data[705]`` and five more on the view with the partition margins,
end at output ports, and its last loop asked for the register of such an
endpoint. Its passes had not mended them either, because the search for
a path's cells stopped at the endpoint's own port. With both mended
(commit d1c5937) the stage was run again on the same eco route:

.. code-block:: text

   eco_vt: before (func and shift) setup SS -2.0 TT 144.6 FF 220.1 hold SS 30.8 TT 9.5 FF -7.3
   part_margin: partition clk pins at 48.3 ps of setup uncertainty, u_part3 setup 126.1 ps before and 112.8 ps after
   eco_vt: after (func) setup SS 13.2 TT 144.6 FF 220.1 hold SS 32.6 TT 15.1 FF 1.1
   eco_vt: 104 cells swapped

The final report (``make top-report``) gives setup +13.2 / +144.6 /
+220.1 ps and hold +32.6 / +15.1 / +1.1 ps at SS / TT / FF, a clock
latency spread of 116.3 ps over 5,145 registers at SS, 0 slew and
capacitance violators, and 36.13 mW for the top's own cells at TT with
the default activity. The final database holds the 43,864 placed cells of
the eco stage. The routed picture of the README is T34's.

5. T34: sign-off and flat timing
================================

``signoff run signoff/trf_top.toml -j 12 --out build/signoff/trf_top``
(09:30 to 10:14) gave:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 859 s
           fail port_skew/func/SS/clk: 0.071803 ns (at most 0.05555), st_data[604]_reg/CLK at 0.5109, mean 0.5827; 256 of 2169 port registers over
           fail port_skew/func/TT/clk: 0.056556 ns (at most 0.05555), st_data[691]_reg/CLK at 0.3817, mean 0.4383; 34 of 2169 port registers over
   FAIL  record       37 of 39 items passed, 0 s
           fail cell_area_um2: 5903.7, recorded as 5777.7 (within 116)
           fail wire_length_um: 6.1969e+05, recorded as 5.4933e+05 (within 1.1e+04)
   SIGNOFF FAIL trf_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Slack, routing, DRC, LVS, equivalence, the bench and IR drop passed.
``make flat-timing FLAT_SOURCE=final`` on sign-off's parasitics of P19
and T34 passed in both modes:

.. code-block:: text

   flat_timing: func SS setup WNS +8.8 ps TNS 0.0 ps over 56289 endpoints, across partition edges +99.3 ps
   flat_timing: func SS hold WNS +22.1 ps TNS 0.0 ps over 56258 endpoints, across partition edges +28.9 ps
   flat_timing: func TT hold WNS +14.0 ps TNS 0.0 ps over 56258 endpoints, across partition edges +14.5 ps
   flat_timing: func FF hold WNS +1.1 ps TNS 0.0 ps over 56258 endpoints, across partition edges +2.8 ps

With the DR-50 margin, the paths across the partition edges keep +99.3
ps of setup at SS and +2.8 ps of hold at FF, where T33 missed setup by
4.4 ps.

6. Not run or not checked
=========================

- Why the store row's registers are clocked 71.8 ps early at SS was not
  traced; no clock edit was made for it.
- T34's figures were not recorded in ``runs/signoff.csv``; it still holds
  T32's.
- T34's scan shift simulation, hold classes, SLVT, floorplan, sensor drop,
  crossings and hand-off checks were not run.
