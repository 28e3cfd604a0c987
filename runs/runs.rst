.. ============================================================================
.. runs.rst    Table of flow runs
.. ============================================================================

===================
Phrae-TRF flow runs
===================

The partition is signed off. Run P13 repaired hold on the routed
``trf_part`` and passed its whole sign-off run (SIGNOFF PASS). The top
level is routed to GDS, and its sign-off runs up to T24 failed. T18
and T19 were two ECO rounds on T15's layout and the partition's corrected
views. T20 rebuilt the top from synthesis with the registered store port;
its sign-off run failed on setup and hold, port skew, the check against
the RTL and the partition's level (record T20). T21 was a second eco
round on T20, whose hold passed, and T22 a rebuild with the synthesis
that keeps the RTL's register names (record T21 and T22). T24 was a
second eco round on that rebuild, and T25 closed its last misses by
threshold swaps with no wire moved. T25 passed its whole sign-off run
(SIGNOFF PASS, record T24 and T25). T26 and P16 are release 1.0, built by
one ``make signoff`` from an empty build folder. T26 repeats T25's final
database exactly, and both levels passed their release bars (record
T26). P17 and T28 are the first builds of release 1.1, which recovers the
hold buffers of release 1.0 (records R11, P17, T28 and T29): P17 is signed
off, T28 misses setup after its one eco round, and T29 closes with one eco
round. T30 and T31 put a spacing rule on the top's inner clock nets, and
T32 keeps the eco round's repair on the extraction, and T33 keeps the
inner clock nets' wires through the eco route (record T31). P19 and T34
lay the top out again with the copy-on-write fix of review finding DR-51
(record T34), and T35 repeats T34 from its eco round with clock gates
left out of the sink-slew edit and passes its whole sign-off run (record
T35, review finding DR-52). The figures below are taken from each
run's record, from ``runs/signoff.csv`` or from the report named with
them.

1. Partition trf_part
=====================

The runs of the partition flow are listed below in order. Up to P09, slack
is at SS with placement parasitics and ideal clocks, from
``report_worst_slack`` and ``report_tns`` of the placement stage, and hold
is before the clock tree and before hold repair. Overflow is then the
placer's own estimate (GPL-0041, overflowed tiles in parentheses). P10 and
P11 give slack at global route after the tree (``groute`` stage, SS setup,
SS and FF hold) with global route's overflow and usage. P12 and P13 give
slack from sign-off (extracted, SS setup and the worst hold of SS, TT and
FF) and DRC from sign-off's deck. Area is ``report_design_area`` over the
core of 13,036 um2.

.. table:: Partition runs

   ====  =====================  =====================  ========  ======  =======  ============  =====  ==================
   Run   Record                 Stage reached          WNS ps    TNS ps  Hold ps  Overflow      DRC    Area um2 (util.)
   ====  =====================  =====================  ========  ======  =======  ============  =====  ==================
   P01   p01_first_synthesis    synthesis              --        --      --       --            --     6,618 (cells and
                                                                                                       macros, Liberty)
   P02   p02_ci_first_runs      CI, global placement   +210.1    0.0     --       --            --     --
   P03   p03_scan_en_repair     placement              +217.0    0.0     -8.1     5.16 (0.34%)  --     6,930 (53%)
   P04   p03_scan_en_repair     placement              +207.7    0.0     -8.1     6.89 (0.41%)  --     6,992 (54%)
   P05   --                     placement              +207.7    0.0     +6.9     6.89 (0.41%)  --     6,992 (54%)
   P06   p04_ir_estimate        placement, IR          +207.8    0.0     +6.9     --            --     --
   P07   p04_ir_estimate        placement, IR          +209.2    0.0     +6.9     --            --     6,991 (54%)
   P08   --                     placement, IR          +199.1    0.0     +6.9     12.6 (0.72%)  --     7,001 (54%)
   P09   p11_route_stop         placement              +192.0    0.0     +6.9     11.6 (0.73%)  --     7,003 (54%)
   P10   p10_clock_tree         global route           +31.1     0.0     +1.5     0 (28.1%)     --     7,423 (57%)
   P11   p11_route_stop         detailed route,        --        --      --       0 (28.0%)     --     --
                                stopped
   P12   p12_routed             sign-off, FAIL         +35.2     0.0     -4.4     0 (28.1%)     0      7,436 (57%)
   P13   p13_hold_eco           sign-off, PASS         +9.9      0.0     +5.4     --            0      7,537 (58%)
   P14   b01_bank_access_check  sign-off, PASS         +9.9      0.0     +5.4     --            0      7,537 (58%)
   P15   t20_top_rebuild        sign-off, PASS         +9.9      0.0     +5.4     --            0      7,537 (58%)
   P16   t26_clean_build        sign-off, PASS         +9.9      0.0     +5.4     --            0      7,537 (58%)
   P17   p17_hold_recovery      sign-off, PASS         +10.4     0.0     +7.6     --            0      7,349 (56%)
   P18   t31_clock_ndr          release, PASS          +10.4     0.0     +7.6     --            0      7,349 (56%)
   P19   t34_cow_mend           sign-off, PASS         +10.4     0.0     +7.6     --            0      7,349 (56%)
   ====  =====================  =====================  ========  ======  =======  ============  =====  ==================

P05 differs from P04 only in the result inputs' minimum delay (0 to 15 ps,
for the top's port buffer), which moved the worst hold slack from
``res_data`` to +6.9 ps. ``signoff run --early`` on the P05 database gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and
sdc passed. P06 and P07 changed the M5 straps to bring the estimated
static drop at TT from 1.27% to 0.62% (VDD) and 0.79% (VSS). P08 is the
first run on the RTL with the separate copy read port (``cmd_cp_*``):
21,935 cells at synthesis, an estimated drop of 0.67% (VDD) and 0.65%
(VSS), ``part-ci`` and the early sign-off passed. Its rerun with the
repair buffers and ties joined to the supply nets kept the same slack and
read 0.68% and 0.66%. On that RTL, ``make part-ci`` from an empty build
folder took 2 min 29 s on 6 threads, and the early sign-off of the CI
database also gave SIGNOFF PARTIAL.

P09 is placement on the floorplan whose macros sit on the M4 track pitch
(record P11). From P10 on, the runs go past placement. The first tap of
P10 hung the macros on a gated net and stopped in hold repair
(RSZ-0060 after 7,296 hold buffers). The row gives its final tree, with
2,181 hold buffers after the tree and 179 more at global route, and the
area after the tree. P11 is the first detailed route, which stopped with
DRT-0255 at the macro pin edges. Its record gives only global route's
overflow and usage. P12 routed the P10 tree with no router violation and
missed hold by 4.4 ps at sign-off. Its area is that after detailed route.
P13 repaired hold on the routed database with 1,379 buffers and routed it
again, and its whole sign-off run passed. Its area was read with
``report_design_area`` from the eco stage's database.

P14 is the P13 layout signed off again with the bank read bench added to
the partition's configuration (record b01). Its whole run and its release
run (``--release``) both gave SIGNOFF PASS, with the same figures as P13.

P15 is the same layout signed off again on the RTL with the registered
store port of the top (DR-27), since the top's ``levels`` check found P14
older than ``rtl/trf_row_port.sv``. The partition's own RTL is unchanged,
and its whole run gave SIGNOFF PASS with the same slack and drop.

P16 is the partition built by ``make part-final`` from an empty build
folder in a clean clone, whose final DEF and netlist equal those of P15
once their header lines are set aside. ``make signoff`` at commit c5ac154
reused it, since no input of a partition stage had changed, and its
whole run, its ``--record`` run and its release run gave SIGNOFF PASS
with the figures of P15 (record T26).

P17 is the partition built again from its tree stage with the scan chains
reordered on the built tree and hold repair free to use the HB delay
cells (review findings DR-37 and DR-40). It carries 829 hold buffers
against P16's 3,739, and its whole sign-off run passed once the placement
figures had been recorded again (record P17). Its hold at SS is 0.1 ps
under P16's.

A global route probe on the P04 database, with a layer adjustment of 0.25 on
M2 to M6, reported no overflow at 24% usage (record P03).

2. Top level trf_top
====================

The runs of the top flow are listed below in order. Up to T10, slack is at
SS with placement parasitics and ideal clocks, from the placement stage's
``wns.rpt``, on the partition abstract written from the partition's
placement, and is an estimate. Overflow is then the placer's last figure
(GPL-1001, or the iteration that GPL-0999 reverted to). T11 to T13 give the
worst slack over SS and FF in the functional mode with propagated clocks,
on placement parasitics for T11 and on global route parasitics for T12 and
T13, with global route's overflow. T14 gives slack from its whole sign-off
run (SS setup, worst hold of SS, TT and FF) and DRC from sign-off's deck,
and keeps the T13 global route. Area is the cell area of the top's own
cells, without taps, endcaps and blocks. Hold buffers are those that the
run's hold repair inserted, where its record gives them.

.. table:: Top runs

   =====  =====================  =====================  ========  =========  =======  ========  =====  ========  ============
   Run    Record                 Stage reached          WNS ps    TNS ps     Hold ps  Overflow  DRC    Area um2  Hold buffers
   =====  =====================  =====================  ========  =========  =======  ========  =====  ========  ============
   T01    t01_top_placement      placement              -108.5    -193.0     +19.9    0.179     --     3,889.4   not recorded
   T02    t01_top_placement      global placement       --        --         --       --        --     --        not recorded
   T03    t01_top_placement      global placement       --        --         --       --        --     --        not recorded
   T04    t01_top_placement      placement              -96.2     -136.8     +19.9    --        --     3,984.5   not recorded
   T05    t01_top_placement      placement              -206.1    -1,949.3   +19.9    0.098     --     4,345.9   not recorded
   T06    t01_top_placement      placement              -87.7     -114.8     +19.9    0.097     --     4,391.0   not recorded
   T07    t01_top_placement      placement              -2.8      -5.2       +19.9    0.097     --     5,005.2   not recorded
   T08    t01_top_placement      placement              -2.8      -5.2       +19.9    0.097     --     5,020.8   not recorded
   T09    t02_top_ir             placement, IR          -2.8      -5.2       +19.9    0.097     --     5,020.8   not recorded
   T10    t10_top_scan_stitch    scan stitch            --        --         --       --        --     --        not recorded
   T11    t11_top_clock_tree     clock tree             -351.3    -8,385.6   -9.5     --        --     --        13,400
   T12    t12_top_global_route   global route           -413.0    -28,376.5  -11.4    0         --     --        not recorded
   T13    t13_top_clock_tree     global route           -38.6     -113.5     -10.1    0         --     --        6,897
   T14    t14_top_routed         sign-off, FAIL         +2.6      0.0        -32.0    0         0      5,209     not recorded
   T15    t15_top_rebuild        sign-off, FAIL         -25.0     --         -51.2    0         fail   --        7,281
   T16    t16_top_eco            sign-off, FAIL         -25.0     --         -51.2    0         0      --        7,281
   T17    t16_top_eco            detailed route         --        --         --       0         --     --        9,203
   T18    t18_top_views          sign-off, FAIL         -75.5     --         -44.9    18        0      5,386     2,583
   T19    t18_top_views          sign-off, FAIL         -30.9     --         -9.9     --        0      5,420     356
   T20    t20_top_rebuild        sign-off, FAIL         -47.2     --         -20.4    0         0      6,232     12,767
   T21    t21_t22_closure        sign-off, FAIL         -16.4     --         +1.4     --        0      6,609     16,448
   T22    t21_t22_closure        global route           -194.6    -1,541.5   -51.2    --        --     --        not recorded
   T22b   t21_t22_closure        sign-off, FAIL         -5.5      --         -38.8    --        0      6,324     13,064
   T23    t21_t22_closure        eco stage, crashed     --        --         --       --        --     --        --
   T24    t24_t25_closure        sign-off, FAIL         -1.6      --         -8.7     --        0      6,525     1,978
   T24i   t24_t25_closure        detailed route, error  --        --         --       --        --     --        --
   T24i2  t24_t25_closure        detailed route, stop   --        --         --       --        --     --        --
   T25    t24_t25_closure        sign-off, PASS         +4.8      0.0        +0.2     --        0      6,525     0
   T26    t26_clean_build        release, PASS          +4.8      0.0        +0.2     --        0      6,525     15,042
   T27    r11_hold_classes       global route, stopped  +2.2      0.0        -37.8    --        --     --        3,316
   T28    t28_hold_recovery      slack check, FAIL      -57.6     --         +3.0     --        --     --        9,159
   T29    t29_hold_recovery      sign-off, PASS         +11.9     0.0        +2.2     --        0      5,998     7,428
   T30    t31_clock_ndr          detailed route, stop   --        --         --       0         --     --        --
   T31    t31_clock_ndr          eco stage              -2.3      --         +15.0    0         --     --        6,158
   T32    t31_clock_ndr          sign-off, PASS         +14.0     0.0        +2.0     0         0      5,778     5,275
   T33    t31_clock_ndr          flat timing, FAIL      +11.8     0.0        +3.7     0         1      --        5,275
   T34    t34_cow_mend           sign-off, FAIL         +13.2     0.0        +1.1     0         0      5,904     5,322
   T35    t35_port_skew          sign-off, PASS         +17.4     0.0        +4.1     0         0      5,903     5,322
   =====  =====================  =====================  ========  =========  =======  ========  =====  ========  ============

T02 and T03 stopped in global placement with a placement region (GPL-0307,
GPL-0305). T09 halved the pitch of the M7 straps, which brought the
estimated static drop at TT from 1.67% to 0.80% (VDD) and 0.83% (VSS). T10
stitched the top's scan chains 16 to 19. The first tree (T11) delayed every
register branch by the partitions' insertion, and its hold repair stopped
at 13,400 buffers (RSZ-0060) with setup at -351.3 ps. T12 routed that tree
globally, and detailed routing was not started. T13 rebuilt the tree in
three balanced groups, with 6,897 hold buffers at the tree stage, and
repaired setup on the global route.

T14 routed the T13 global route to GDS with no router violation. Its
sign-off run failed on hold (-32.0 ps at FF), signal slew (17 pins over
320 ps at SS), port skew (83.1 ps, limit 55.6 ps), clock pin slew (72.0 ps,
limit 60 ps) and static drop (2.54%, limit 1%), with DRC, LVS, equivalence
and setup passed. Each miss stands in ``signoff/pending``. Its record gives
no hold buffer count, and no hold repair was run after the tree. The final
database holds 6,897 hold buffers (section 3).

T15 rebuilt the top from its floorplan on the routed partition's views,
with an M7 comb over each macro's centre, the sensor's registers seeded
in the spine and port registers moved nearer the mean arrival. Its
detailed route took 3 h 33 min and left one violation, its post-route
hold repair found no room, and its sign-off run failed on hold, setup,
clock pin slew, DRC and the router check, with static drop, signal slew
and port skew closed (record T15).

T16 is T15's routed database written again before extraction, which
drops the router's patches. Its sign-off run found a clean DRC and GDS,
one router-check marker (the violation that the detailed route left) and
the same timing as T15 (record T16). T17 is the ECO on T15's extraction: one
delay buffer taken out ahead of the partitions' clock pins, six clock
sink buffers, setup repair and 1,922 hold cells, and the top routed again
from the repaired placement. Its global route had no overflow (13.6%
usage), and its detailed route had 169 violations left after 17 passes
when the run was stopped at the end of the session. It was routed again
from the start in the next session and stopped in its first pass, once
the partition's views were found to carry no wire (review finding DR-28).

T18 is the same three ECO stages on the partition's corrected views. Both
delay buffers ahead of the partitions' clock pins come out and three
BUFx4 go ahead of the top's register roots; seven clock nets get a sink
buffer; setup and hold are repaired on the extraction with estimates on
the changed nets (2,583 new cells, SS setup -46.5 ps on ``st_pop``, hold
+18.8 / +14.4 / +8.0 ps); and the comb via stacks outside the macros are
taken out before the top is routed again (record T18). Its sign-off run
failed with 25 checks passed. T19 is a second round from T18's routed
database: one sink buffer taken out, 53 slew repairs, 356 hold cells and
the route again; its sign-off run failed with 24 checks passed (setup
-30.9 ps at SS, hold -9.9 ps at FF, port skew 67.4 ps, 72 slew pins, one
router marker). The hold buffers of T18 and T19 are those of their own
eco stage; T19's database holds 10,177 in all.

T20 rebuilt the top from synthesis with the store port of DR-27, on the
partition's views with wires, with the rows two rows from the
partitions' pin edges (DR-29). Its global route had no overflow, its
first detailed route stopped after 11 passes with 37 violations, and the
eco stage repaired hold with 1,748 HB4xp67 cells on the extraction before
the top was routed again with no violation. Its sign-off run failed with
23 checks passed (record T20). Its hold buffers are the 11,019 of the tree
stage and the 1,748 of the eco stage.

T21 is a second eco round on T20's final database with the eco stages of
DR-33: a buffer beside each partition clk pin, a delay step ahead of the
gated registers alone, one hold cell off an ``op_data`` path, and hold
repaired to a 20 ps margin with 3,677 HB4xp67 cells. Its sign-off run
failed with 25 checks passed (record T21): hold passed at every corner,
and setup (-16.4 ps on 6 sequencer paths), one sensor clock pin's slew
(440.2 ps), port skew (57.4 ps) and the check against the RTL stayed
open. Its hold buffers are T20's less one, with the 3,682 of its own
round. T22 rebuilt the top from the synthesis of DR-32 and was stopped
after global route, where the load enable missed setup by 194.6 ps
(DR-34). T22b repeated it from placement with the load enable copied for
the load clock gates, and is the first routed top whose netlist passes
the check against the RTL. Its first eco round left hold at -38.8 /
-33.9 / -30.2 ps and setup at -5.5 ps. T23, a second round on T22b,
crashed in its repair (record T21 and T22).

T24 is that second round again, with the repair timing its edits on the
placement estimate (DR-35). It added 1,981 cells, 1,978 of them hold
buffers, and routed with no violation. Its sign-off run failed on hold at
FF (-8.7 ps, 93 endpoints) and setup at SS (-1.6 ps, one endpoint). T24i
and T24i2 routed only the nets that T24's repair touched, and were
dropped (record T24 and T25). T25 swapped 131 cells between LVT and RVT on
T24's routed database with no wire moved (DR-36), and its sign-off run gave
SIGNOFF PASS with 29 checks passed, hold +29.7 / +18.7 / +0.2 ps and setup
+4.8 ps at SS. Its database holds 15,042 hold buffers in all.

T26 is the top of release 1.0, built by ``make signoff`` at commit c5ac154
from an empty build folder. Every stage printed the same summary as the
hand run that it repeats, and its final DEF and netlist equal T25's. Its
hold buffer count is that of the whole run, tree and both eco rounds
(record T26).

T27 tried the reordered scan chains, the delay cells and a BUFx12 at each
partition clk pin from the tree stage on, on P16's views. Its tree stage
took 3,316 hold buffers against T26's 8,367, and global route read setup
at +2.2 ps and hold at -37.8 ps against +4.7 and -40.9 ps. It was stopped
in its detailed route once P17 was ready, so that the top could be built
on P17's views (record R11).

T28 built the top on P17's views with the same changes and one eco round
(record T28). Its tree stage took 2,702 hold buffers, and the eco round
6,457 more. On the flow's extraction of the eco route, hold met at SS, TT
and FF (+23.6 / +15.3 / +3.7 ps), and setup missed by 65.4 ps at SS on
the row port's clock gate enables and on sequencer paths, which the swap
stage brought to -54.0 ps. Sign-off's slack check alone read hold at
+23.6 / +15.3 / +3.0 ps and setup at -57.6 ps at SS on two endpoints, its
clock check failed on port skew (67.7 ps at SS against 55.6 ps), and its
whole sign-off was not run. The eco route left one router violation.

T29 rebuilt the top on P17's views from the global route on, with the
eco route reading the SDC, both global routes assigning layers by
resistance, no clock balance at global route and the eco stage's hold
margins by path class (record T29). Its eco round added 4,726 hold
buffers to the tree stage's 2,702, and the eco route left no router
violation. Its whole sign-off run passed (SIGNOFF PASS, 30 passed) with
setup +11.9 ps at SS and hold +21.0 / +10.2 / +2.2 ps, after the swap
stage's setup margin was raised to 10 ps for a path that flat timing read
at -1.9 ps. Flat timing and the top's scan shift simulation passed on it.

T30 was the top of a ``make signoff`` from an empty build folder at
commit c820fe7, whose partition stages gave P17's files again byte for
byte (P18, record T31). Its clock rule of twice the width and spacing left
7,967 router violations after five passes of the detailed route, most of
them on the rectangles-only rule of M4 to M7, and the run was stopped
there. T31 built the top again on P17's views from the global route on,
with the rule at twice the spacing alone. Its detailed route converged as
T29's did, the partitions' flops came 56 ps earlier at SS on its
extraction, and its eco stage added 3,471 cells against 4,739, for 6,158
hold buffers and 43,294 placed cells. Its eco route did not finish in
that session (record T31), so its WNS and hold columns are the eco
stage's estimate after repair. T31 also showed that the eco stage's
repair read the gated registers 43 ps early at FF, because its clock edits
gave the touched clock nets the placement estimate (DR-48). T32 repeated
T31's eco round with no clock delay edit and the sink splits after the
repair: the repair then read the extraction's hold, and added 2,585 cells
for 5,275 hold buffers and 42,408 placed cells. T32 was then routed and
signed off (SIGNOFF PASS, 29 passed, with ``--record``), with setup +14.0
ps at SS and hold +12.2 / +11.4 / +2.0 ps, but its flat timing misses
hold at FF by 4.6 ps on the load rows' paths into two partitions: the
eco route moved their clocks, and the partition's timing view reads less
hold need than flat timing (DR-49, DR-50). T33 routed T32's eco stage
again with the untouched inner clock nets' wires kept: the partitions'
clk pins stayed within 10 ps of the detailed route, and flat hold passes
at every corner, but the route left one router violation (the DRC
column) and flat setup misses by 4.4 ps at SS on one path into
``u_part3``. Its WNS and hold columns are the final report's; its whole
sign-off run was not made.

3. Placed cells by kind
=======================

The placed cells of the signed-off partition and of the routed top are
split by kind below, as counted by ``scripts/cell_count.tcl`` on the P13
eco database and the T14 final database. The placed totals equal
sign-off's placed cell counts of both runs. Logic includes flops, clock
gates, tie cells and the buffers left by synthesis. The clock tree includes
the partition's macro clock buffers and the top's partition clock trunk and
delay buffers.

.. table:: Placed cells of P13 and T14

   ===========================  ===========  ===========
   Kind                         P13          T14
   ===========================  ===========  ===========
   Logic and flops              18,868       21,468
   Clock buffers, inverters     990          654
   Hold buffers                 3,739        6,897
   Port buffers                 1,358        5,257
   Other repair buffers         1,058        6,887
   Placed cells                 26,013       41,163
   Tap cells, left out          2,260        6,339
   Fill cells, left out         13,661       22,646
   Decap cells, left out        21,072       134,415
   Blocks, left out             16           5
   ===========================  ===========  ===========

The partition's 3,739 hold buffers are the 2,181 and 179 of P10 and the
1,379 of the P13 repair.
