.. ============================================================================
.. runs.rst    Table of flow runs
.. ============================================================================

===================
Phrae-TRF flow runs
===================

1. Partition trf_part
=====================

The runs of the partition flow are listed below in order. Slack is at SS
with placement parasitics and ideal clocks, from ``report_worst_slack`` and
``report_tns`` of the placement stage. Overflow is the placer's own estimate
(GPL-0041, overflowed tiles in parentheses), since no run has been routed.
Area is ``report_design_area`` over the core of 13,036 um2.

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
   P10   p10_clock_tree         clock tree, stopped    --        --      --       --            --     --
   P11   p11_route_stop         detailed route,        +0.6      0.0     +1.7     0 (28.0%)     --     7,513 (58%)
                                stopped
   P12   p12_routed             sign-off, FAIL         +35.2     0.0     -4.4     0 (28.1%)     0      7,436 (57%)
   P13   p13_hold_eco           sign-off, PASS         +9.9      0.0     +5.4     --            0      7,536 (58%)
   ====  =====================  =====================  ========  ======  =======  ============  =====  ==================

No run has reached routing, so no DRC count exists yet. Hold is with ideal
clocks before the clock tree and before hold repair. P05 differs from P04
only in the result inputs' minimum delay (0 to 15 ps, for the top's port
buffer), which moved the worst hold slack from ``res_data`` to +6.9 ps.
``signoff run --early`` on the P05 database gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed. P06 and P07
changed the M5 straps to bring the estimated static drop at TT from 1.27%
to 0.62% (VDD) and 0.79% (VSS). P08 is the first run on the RTL with the
separate copy read port (``cmd_cp_*``): 21,935 cells at synthesis, an
estimated drop of 0.67% (VDD) and 0.65% (VSS), ``part-ci`` and the early
sign-off passed. Its rerun with the repair buffers and ties joined to the
supply nets kept the same slack and read 0.68% and 0.66%. On that RTL,
``make part-ci`` from an empty build folder took 2 min 29 s on 6 threads,
and the early sign-off of the CI database also gave SIGNOFF PARTIAL.

P09 is placement on the floorplan whose macros sit on the M4 track pitch
(record P11). From P10 on, the runs go past placement. P10 stopped in hold
repair after the tree, with the macros hung on a gated net. For P11 the
slack is at global route (``groute`` stage, SS setup, SS and FF hold), the
overflow column gives global route's overflow and its usage, and the area
is that after the tree. Its detailed route stopped with DRT-0255 at the
macro pin edges. P12 is the first routed run, with slack from sign-off
(extracted, SS setup and the worst hold of SS, TT and FF) and DRC from
sign-off's deck. P13 repaired hold on the routed database and routed it
again, and its whole sign-off run passed.

A global route probe on the P04 database, with a layer adjustment of 0.25 on
M2 to M6, reported no overflow at 24% usage (record P03).

2. Top level trf_top
====================

The runs of the top flow are listed below in order (records
``t01_top_placement`` and ``t02_top_ir``). Slack is at SS with placement
parasitics and ideal clocks, from the placement stage's ``wns.rpt``, on the
partition abstract written from the partition's placement, and is an
estimate. Overflow is the
placer's last figure (GPL-1001, or the iteration that GPL-0999 reverted to).
Area is the cell area of the top's own cells, without taps, endcaps and
blocks.

.. table:: Top runs

   ====  =====================  =====================  ========  ========  =======  ========  =====  ========
   Run   Record                 Stage reached          WNS ps    TNS ps    Hold ps  Overflow  DRC    Area um2
   ====  =====================  =====================  ========  ========  =======  ========  =====  ========
   T01   t01_top_placement      placement              -108.5    -193.0    +19.9    0.179     --     3,889.4
   T02   t01_top_placement      global placement       --        --        --       --        --     --
   T03   t01_top_placement      global placement       --        --        --       --        --     --
   T04   t01_top_placement      placement              -96.2     -136.8    +19.9    --        --     3,984.5
   T05   t01_top_placement      placement              -206.1    -1,949.3  +19.9    0.098     --     4,345.9
   T06   t01_top_placement      placement              -87.7     -114.8    +19.9    0.097     --     4,391.0
   T07   t01_top_placement      placement              -2.8      -5.2      +19.9    0.097     --     5,005.2
   T08   t01_top_placement      placement              -2.8      -5.2      +19.9    0.097     --     5,020.8
   T09   t02_top_ir             placement, IR          -2.8      -5.2      +19.9    0.097     --     5,020.8
   T10   t10_top_scan_stitch    scan stitch            --        --        --       --        --     --
   T11   t11_top_clock_tree     clock tree             -351.3    -8,385.6  -9.5     --        --     --
   T12   t12_top_global_route   global route           -413.0    -28376.5  -11.4    0         --     --
   T13   t13_top_clock_tree     global route           -38.6     -113.5    -10.1    0         --     --
   T14   t14_top_routed         sign-off, FAIL         +2.6      0.0       -32.0    0         0      5,209
   ====  =====================  =====================  ========  ========  =======  ========  =====  ========

T02 and T03 stopped in global placement with a placement region (GPL-0307,
GPL-0305). From T11 on, slack is with propagated clocks, and from T12 on,
on the global route's parasitics. T14 is the first routed top, with slack
and DRC from its whole sign-off run (SS setup, worst hold of SS, TT and
FF). T09 halved the pitch of the M7 straps, which brought the
estimated static drop at TT from 1.67% to 0.80% (VDD) and 0.83% (VSS). No
top run has a clock tree or routing, so hold is at ideal clocks and no DRC
count exists.

