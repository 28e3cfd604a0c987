.. ============================================================================
.. t31_clock_ndr.rst    A spacing rule on the top's inner clock nets
.. ============================================================================

=========================================================================
T30 to T32 A spacing rule on the top's inner clock nets, and the eco view
=========================================================================

1. Cause, on T29
================

T29's eco stage repaired hold on the extraction of its detailed route,
and its eco route then routed the whole top again. The clock group means
moved between the two routes as below (ps, extraction of the detailed
route against sign-off's extraction of the final database).

.. code-block:: text

   detailed route: SS free 655.0, gated 643.6, part 692.9; FF free 390.8, gated 400.8, part 436.6
   final:          SS free 671.6, gated 641.7, part 662.8; FF free 400.2, gated 396.2, part 413.5

``scripts/clock_trunk.tcl`` follows the clock from each partition's
``clk`` pin back to the port, with each stage's arrival at SS and each
net's wire by layer. On T29's detailed route (the eco stage's own
extraction) and on its final database (sign-off's SS extraction), the
path to ``u_part0`` reads as below. On the final database, the eco
route's own extraction (``build/trf_top/vt_extract``) gives 409.7 ps at
the pin as well, so the two extractors agree and the change lies in the
route.

.. table:: Clock arrival at SS on the way to u_part0/clk, run T29 (ps)

   ========================  ==============  =====  ================================
   Output                    Detailed route  Final  Net on M6 (um), detailed / final
   ========================  ==============  =====  ================================
   ``clk_part_trunk_0/Y``    69.2            68.0   108.9 / 109.5
   ``clk_part_trunk_1/Y``    131.3           118.9  111.2 / 111.2
   ``clk_part_trunk_2/Y``    200.4           184.6  111.2 / 110.8
   ``clk_part_trunk_3/Y``    282.3           262.8  174.0 / 179.6
   ``clk_part_branch_w/Y``   372.2           341.1  157.4 / 158.7
   ``clk_part_pin_part0/Y``  451.1           408.0  0.0 / 0.0
   ``u_part0/clk``           452.8           409.7
   ========================  ==============  =====  ================================

The wires run on the same layers at the same lengths, within a few um,
and each stage is 2 to 12 ps slower after the detailed route.
``scripts/clock_coupling.py`` compares each clock net's capacitance
between the two extractions (682 of the 696 clock nets are in both):

.. code-block:: text

   clock_coupling: total capacitance 3129 fF and 2811 fF, change per net mean -0.47 fF, sd 0.95, -7.84 to 1.05
   clock_coupling: coupling capacitance 1587 fF and 1131 fF, change per net mean -0.67 fF, sd 1.38, -11.12 to 1.55
   clock_coupling: coupling share of the first file 0.51
   clock_coupling: coupling share of the second file 0.40
   clock_coupling:   clk_part_branch_w_out 44.9 fF to 37.1 fF (coupling 27.3 fF to 22.1 fF)
   clock_coupling:   clk_part_trunk_0_out 20.3 fF to 15.4 fF (coupling 11.2 fF to 2.9 fF)

Half of a clock net's capacitance was coupling to its neighbours after
the detailed route, and two fifths after the eco route, which placed
other neighbours beside the same wires. The trunk to the partitions,
with the longest nets, lost the most. The eco stage had added two delay
steps ahead of the top's registers to meet partitions that the final
layout clocked 30 ps earlier, and repaired the result inputs for that
clock. On the final database, the paths that those 2,270 hold cells serve
would keep a mean hold slack of +13.1 ps at FF without them (``make
hold-classes`` on T29, at FF on sign-off's extraction).

The fix is to keep the neighbours away from the nets that carry most of
the insertion: a non-default rule on every top clock net that reaches no
register's clock pin, 142 nets, from the global route on
(``flow/trf_top/clock_ndr.tcl``). The 550 leaf nets keep the default
rule. T30 and T31 also let the eco round take the tree stage's delay
buffers out of the top's register groups, where the route brings the
partitions' clock in earlier than the tree stage's estimate
(``eco_extract.tcl``); T32 turns every clock delay edit of the eco round
off (section 4).

2. T30: twice the width and spacing, in a clean ``make signoff``
================================================================

``make signoff`` was started at 12:36 on a clean clone of commit c820fe7
beside the project's checkout, with its ``build/`` linked to an empty
folder. The rule was then twice the width and twice the spacing on M4 to
M7.

The partition's stages took 1 h 31 min, to 14:07. Their netlist, DEF,
timing views and LEF are equal byte for byte to those of P17, so the
partition of this build is P17 again. Its whole sign-off inside ``make
signoff``, with the lock compared, gave the first line below. From the
project's checkout, on the same build, ``signoff run
signoff/trf_part.toml --record`` wrote P17's figures into
``runs/signoff.csv`` (they still held P16's), and a run with
``--release`` after it gave the second line.

.. code-block:: text

   SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's synthesis to tree stage took 15 min and gave T29's netlist and
tree again (equal synthesis netlist, equal tree stage summary). The
global route put the rule on 142 nets with no overflow, and read setup
-13.6 ps at SS before its repair against -15.8 ps in T29. The detailed
route did not converge:

.. table:: Router violations after each pass of the detailed route

   ====  ======  ======
   Pass  T29     T30
   ====  ======  ======
   0     28,661  43,968
   1     6,196   19,535
   2     5,872   18,420
   3     1,047   10,363
   4     394     7,967
   ====  ======  ======

After pass 4, 7,339 of T30's violations were of the kit's rectangles-only
rule (1,683 on M4, 5,529 on M5, 123 on M6, 4 on M7): a wire of twice the
width that meets a pin's or a via's wire of the default width makes a
shape that is not a rectangle. The run was stopped 65 min into the
detailed route, since that count cannot reach zero while the rule holds
twice the width, and the eco route would meet the same. The rule now
keeps the layers' width and doubles the spacing alone (commit bf25cc0).

3. T31: twice the spacing
=========================

T31 is the top built again by make in the project's build folder, on
P17's views, from the global route on, at commit bf25cc0. Its synthesis,
placement and tree stage are T29's, which the clean build of T30 repeated.

The back-end stages ran on 10 threads (CPUs 0 to 9) and the routes on 12
(CPUs 0 to 11). The table below follows T31 beside T29 up to the eco
route (ps at SS, and SS / TT / FF where three are given).

.. table:: T31 and T29 by stage

   ==================================  ============================  ============================
   Stage                               T29                           T31
   ==================================  ============================  ============================
   global route, before repair         setup -15.8                   setup -13.1, no overflow
   global route, after the stage       setup -8.0, hold -21.4        setup -1.5, hold -24.9
   detailed route, violations after    394 / 43, 1 h 01 min          270 / 45, 1 h 01 min
   pass 4 / at the end
   detailed route, extracted           setup -48.5, hold -21.6 /     setup -38.0, hold -16.5 /
                                       -36.7 / -47.9                 -5.6 / -15.5
   clock edits of the eco round        two delay steps, on the       one delay step, on the
                                       gated and the free registers  gated registers
   eco, before repair (estimate)       setup -48.5, hold -88.6 /     setup -38.0, hold -70.8 /
                                       -68.2 / -73.4                 -52.5 / -48.2
   eco, after repair (estimate)        setup +24.1, hold +37.1 /     setup -2.3, hold +30.8 /
                                       +23.0 / +15.0                 +23.0 / +15.0
   cells added by the eco stage        4,739                         3,471
   hold buffers after the eco stage    7,428                         6,158
   placed cells after the eco stage    44,564                        43,294
   ==================================  ============================  ============================

The counts of the last two rows are those of ``scripts/cell_count.tcl`` on
the eco stage's database (``build/trf_top/eco/trf_top_placed.odb``); no
later stage adds a cell, so they are also the counts that T31's final
database will carry. T29's come from its final database.

The clock group means on the extraction of the detailed route were:

.. code-block:: text

   T29: SS free 655.0, gated 643.6, part 692.9; FF free 390.8, gated 400.8, part 436.6
   T31: SS free 643.7, gated 620.3, part 636.8; FF free 383.7, gated 385.3, part 396.2

With the rule, the partitions' flops come 56 ps earlier at SS and 40 ps
earlier at FF than on T29's detailed route, and 26 ps and 17 ps earlier
than on T29's final database. The tree stage's estimate (M5 wire, no
coupling) had them at 658.8 to 665.8 ps at SS. The eco round took no
delay buffer out of the top's groups, since the partitions no longer
trail them, and added one delay step ahead of the gated registers.

The eco stage repairs hold on a view of its own. It applies the clock
edits that ``eco_extract.tcl`` chose, gives every net that an edit touched
the placement estimate, and keeps the extraction on the rest. That view
reads hold 54 ps worse at SS than the extraction without the edits (-70.8
against -16.5 ps). T29 shows the same step (-21.6 to -88.6 ps).
``scripts/eco_clock_view.py`` prints the clock group means in that view,
without the edits (which gives the extraction's figures back), with all
of T31's edits made first (``--edits-first``), and with its four sink
splits alone (the same, on a copy of ``clock_edits.tcl`` without the
delay step):

.. code-block:: text

   without the edits:  SS free 643.7, gated 620.3, part 636.8; FF free 383.7, gated 385.3, part 396.2
   with the edits:     SS free 632.5, gated 564.3, part 636.8; FF free 377.4, gated 342.6, part 396.2
   sink splits alone:  SS free 643.7, gated 568.4, part 636.8; FF free 383.7, gated 350.1, part 396.2

The delay step was meant to bring the gated registers 27 ps later at SS
and 15 ps later at FF. In the repair's view they come 56 ps earlier at SS
and 43 ps earlier at FF. On the clock path to ``ld_row[503]_reg``, which
launches the worst path into ``u_part1/ld_data[247]``, two things move.
The net from ``wire15508`` to the gated delay chain loses 19 ps of wire at
FF once the new buffer splits it and it takes the estimate. The row port's
leaf buffer ``clkbuf_leaf_0_clk`` drives its net 24.2 ps faster (14.4
against 38.6 ps), next to the two sink splits on its sibling nets
``clknet_leaf_1_clk`` and ``clknet_leaf_2_clk``. Which part of that net's
extraction is lost is not yet found. The data on that path arrive 32.7 ps
earlier in the repair's view with the same required time. The repair
therefore adds hold cells to paths that the gated registers launch, and
the eco route later gives the clock its real wires back. The sink splits
make most of the error; the delay step's new buffer nearly cancels the
wire that its split source net loses. T29's final classes show the
result: the 747 cells between the load rows and
the partitions' ``ld_*`` pins served paths that keep +56.0 ps of mean
slack without them. T31's eco stage thus repaired hold for a clock that
is 43 to 58 ps off on the gated group at FF, so its 6,158 hold buffers
still hold that error (review finding DR-48).

After the hold repair the estimate reads setup -2.3 ps at SS, where T29's
read +24.1 ps.

The eco route was started at 16:48 and had not finished when this record
was written. It was stopped unfinished, so T31 has no final database, no
sign-off run and no final figures yet.

4. T32: the eco round without clock delay edits
===============================================

T32 is T31 again from the eco round, at commit 8769115, in the same build
folder: ``eco_extract.tcl`` makes no clock delay edit, and the eco stage
makes the four sink splits after its repair. The extraction, and so the
repair's view before repair, is that of T31's detailed route.

.. code-block:: text

   eco_extract: 0 delay steps ahead of the top's register groups
   eco: before repair (func) SS setup -38.0 hold -16.5 TT setup 151.5 hold -5.6 FF setup 232.4 hold -15.5
   eco: after setup repair SS setup 22.0 hold -16.5 TT setup 151.5 hold -5.6 FF setup 232.4 hold -15.5
   eco: after hold repair (func) SS setup 22.7 hold 15.2 TT setup 152.3 hold 19.2 FF setup 233.2 hold 15.0
   eco: 4 clock sink buffers, 0 partition clock delay buffers taken out, 0 delay buffers ahead of the top's registers, 0 hold cells taken out
   eco: 2585 new cells, 5190 nets to route again

.. table:: Cells after the eco stage (``scripts/cell_count.tcl``)

   ======================  ======  ======  ======
   Kind                    T29     T31     T32
   ======================  ======  ======  ======
   hold buffers            7,428   6,158   5,275
   placed cells            44,564  43,294  42,408
   cells added by the eco  4,739   3,471   2,585
   ======================  ======  ======  ======

Of T32's 5,275 hold buffers, 2,702 come from the tree stage, whose repair
works on the placement estimate. ``scripts/hold_classes.tcl`` on T31's
detailed route (the tree stage's cells only, at FF on the extraction)
finds most of them needed: the 1,767 cells on the ``ld_*`` inputs serve
paths that would miss hold by 31.7 ps on average without them, and the
321 cells on the partitions' ``st_*`` outputs by 15.3 ps. Two classes are
not needed on the extraction: 297 cells from ``st_*`` to registers behind
a clock gate, whose paths keep +21.3 ps of mean slack without them, and 92
on the ``op_*`` inputs, with +38.3 ps. Both end at gated registers.

T32's eco route, swap stage, final report and picture were then built by
``make top-final`` in the same build folder, at commit 7c57d8f, from
17:37 (section 5).

5. T32 to the end: sign-off passes, flat timing misses hold at FF
===================================================================

The eco route took 1 h 41 min on 12 threads (CPUs 0 to 11) and left no
router violation, with a peak of 47.8 GB. Its database reads as below on
its own extraction, before and after the swap stage.

.. code-block:: text

   eco_route: rule CLOCK_2S on 143 clock nets, 551 register nets keep the default
   eco_route: final database written, 0 router violations left
   eco_extract: routed (func) SS setup -14.4 hold -14.7 TT setup 166.8 hold -4.8 FF setup 245.1 hold -4.2
   eco_vt: after (func) setup SS 14.0 TT 166.8 FF 245.1 hold SS 9.6 TT 10.3 FF 3.0
   eco_vt: 162 cells swapped

The stage's log was written over by a second start of the same stage,
which was stopped unfinished; the lines above are from make's output,
and the router's reports of passes 10 to 40 are kept.

The whole sign-off run with ``--record`` (from 19:25, 31 min on 8 jobs)
gave the line below and wrote T32's figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS trf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: T32's final figures, sign-off's run

   ==============================  ==================================  ==================
   Figure                          T32                                 T29
   ==============================  ==================================  ==================
   setup at SS                     +14.0 ps                            +11.9 ps
   hold at SS / TT / FF            +12.2 / +11.4 / +2.0 ps             +21.0 / +10.2 / +2.2 ps
   port skew at SS                 53.8 ps (limit 55.6), 0 of 2,171    54.1 ps
   power on the workload (TT)      450.05 mW                           450.46 mW
   top's own share                 12.1 mW (less 4 x 109.48)           12.5 mW
   cell area                       5,777.7 um2                         5,997.6 um2
   wire length                     549,330 um                          548,023 um
   static drop VDD / VSS           0.31% / 0.52%                       --
   ==============================  ==================================  ==================

``scripts/cell_count.tcl`` on the final database counts 42,408 placed
cells: 24,440 logic cells and flops, 674 clock buffers, 5,275 hold
buffers, 5,241 port buffers and 6,778 other repair buffers. The top's
scan shift simulation (chains 16 to 19, 1,779 bits each, no mismatch),
``make top-crossings``, both floorplan checks, ``make fourstate`` and
``make sensor-drop`` (0.264 mV, 0.038%, on VSS) passed on it.

Flat timing (``make flat-timing FLAT_SOURCE=final``) failed:

.. code-block:: text

   flat_timing: func SS setup WNS +14.0 ps TNS 0.0 ps over 56289 endpoints, across partition edges +29.0 ps
   flat_timing: func SS hold WNS +9.9 ps TNS 0.0 ps over 56258 endpoints, across partition edges +16.8 ps
   flat_timing: func TT hold WNS +5.9 ps TNS 0.0 ps over 56258 endpoints, across partition edges +5.9 ps
   flat_timing: func FF hold WNS -4.6 ps TNS -755.1 ps over 56258 endpoints, across partition edges -4.6 ps
   flat_timing: FAIL, negative slack in func at FF, see build/flat_timing/final/func/FF

Shift mode gives the same hold figures. The 20 worst paths run from the
row port's load registers (``ld_row[*]_reg``, behind the row clock
gates) through one inverter into ``ld_data`` of ``u_part2`` and
``u_part3``, and end on the partitions' load entry registers. Three
effects add up on the worst of them, ``ld_row[1021]_reg`` to
``u_part3/ld_data[2]``, timed at FF with the partition's view on the
detailed route's extraction (the eco stage's view) and on sign-off's
extraction of the final database:

.. table:: ld_row[1021]_reg to u_part3/ld_data[2], hold at FF (ps)

   =================================  ===============  =====
   Point                              Detailed route   Final
   =================================  ===============  =====
   launch register's clock pin        366.8            352.9
   launch register's clock to QN      31.1 (LVT)       37.1 (RVT)
   ``u_part3/clk``                    231.8            242.6
   slack in the partition's view      +21.8            +3.2
   slack in flat timing               --               -4.6
   =================================  ===============  =====

- The eco route moved the clock: the launch register's clock came 13.9 ps
  earlier and ``u_part3``'s clk pin 10.8 ps later, 24.7 ps together.
  ``scripts/clock_trunk.tcl`` at SS gives the partitions' clk pins at
  387.4, 389.1, 350.7 and 355.4 ps on the detailed route and at 369.2,
  361.9, 359.5 and 365.4 ps on the final database. The trunk took other
  layers in the new route (``clk_part_branch_w``: 57.3 um of M7 before,
  2.5 um after). The clock rule keeps neighbours off these nets, but the
  eco route routes them again from nothing.
- The swap stage moved the launch register to RVT, which gave back 6 ps.
- The partition's view reads 7.9 ps less hold need than flat timing. Its
  hold check on ``ld_data[2]`` (falling) is 143.0 ps after the clk pin;
  flat timing reaches the register 172.0 ps after the pin with the late
  derate on the partition's clock path, where the view holds the
  partition's own tree without it. The eco stage's extra 5 ps on the
  partitions' clock pins covers part of that.

``scripts/hold_classes.tcl`` on T32's final database (the top's final
database step of ``make hold-classes``, at FF on sign-off's extraction)
counts 64 hold cells on
the class of these paths (register to partition ``ld_*``, beyond a
gate). Without them, their paths would keep +5.8 ps of hold slack on
average and -8.1 ps at worst at FF in the partition's view, so the class
has little margin left in flat timing.

6. T33: the eco route keeps the inner clock nets' wires
=======================================================

T33 is T32's eco stage routed again by ``make top-final`` in the same
build folder, with ``eco_route.tcl`` keeping the detailed route's wires
of the inner clock nets (rule ``CLOCK_2S``) that the eco stage left
untouched (review finding DR-49). The eco stage's list of touched nets
names 7 of the 143 rule nets, the nets of its clock sink buffers, so 136
nets keep their wires:

.. code-block:: text

   eco_route: rule CLOCK_2S on 143 clock nets, 551 register nets keep the default
   eco_route: 136 inner clock nets keep their detailed route's wires

The route was started at 19:58 on 12 threads (CPUs 0 to 11). It
converged more slowly than T32's: the router's iteration 0 left 27,832
violations against T32's 25,803, iteration 9 left 104, iteration 16 (a
stubborn-tiles pass) 27, and iterations 18 to 20 left 28 each, at 22:09.
T32's route had 19 left 1 h 28 min after its start and none at 1 h 41
min.

The route ended at 22:44 after 60 iterations (2 h 37 min of detailed
route, peak 39.9 GB) with one violation left: a metal spacing error on
M3 between VSS and ``net15057`` at (219.204, 143.657). ``make
top-final`` then ran the swap stage, the GDS and the final report:

.. code-block:: text

   eco_route: final database written, 1 router violations left
   eco_extract: routed (func) SS setup -33.2 hold -6.0 TT setup 153.4 hold 3.9 FF setup 235.1 hold 3.7
   eco_vt: after (func) setup SS 11.8 TT 153.4 FF 235.1 hold SS 13.1 TT 13.1 FF 3.7
   eco_vt: 41 cells swapped

The kept wires held the trunk: ``scripts/clock_trunk.tcl`` at SS gives
the partitions' clk pins at 379.6, 379.4, 347.1 and 353.2 ps on the
final database, against 387.4, 389.1, 350.7 and 355.4 ps on the
detailed route (T32: 369.2, 361.9, 359.5 and 365.4 ps). Hold before the
swap stage was -6.0 / +3.9 / +3.7 ps at SS / TT / FF, against T32's
-14.7 / -4.8 / -4.2 ps. Setup before the swap stage was -33.2 ps at SS,
in ``u_rename``, whose data nets the route took on other paths around
the kept wires.

Sign-off's parasitics alone (``signoff run signoff/trf_top.toml --only
parasitics``) were written for flat timing, which then read:

.. code-block:: text

   flat_timing: func SS setup WNS -4.4 ps TNS -4.4 ps over 56289 endpoints, across partition edges -4.4 ps
   flat_timing: func SS hold WNS +12.0 ps TNS 0.0 ps over 56258 endpoints, across partition edges +22.2 ps
   flat_timing: func TT hold WNS +12.8 ps TNS 0.0 ps over 56258 endpoints, across partition edges +12.8 ps
   flat_timing: func FF hold WNS +3.7 ps TNS 0.0 ps over 56258 endpoints, across partition edges +4.1 ps
   flat_timing: FAIL, negative slack in func at SS, see build/flat_timing/final/func/SS

Flat hold passes at every corner, and the load rows' paths into the
partitions no longer bind. One setup path fails at SS by 4.4 ps, from
``core_ok_reg`` to ``u_part3/load_read_ptr_q[1]_reg``, where the top's
own view reads at least +11.8 ps: the partition's view leaves out the
early derate on the partition's clock path for setup as it leaves out the
late one for hold (DR-50). T33's whole sign-off run was not made, and its
one router violation is left.

7. Not run or not checked
=========================

- T30's top was stopped in its detailed route; its own checks and
  sign-off did not run. Its partition stages and the partition's
  sign-off, record and release runs completed (section 2).
- T31 stops after the eco stage. The eco route, the swap stage, the
  final report, the top's sign-off, flat timing, the scan shift
  simulation and the hold classes were not run on it, so none of its
  timing figures is final and the clock's stability through the eco
  route is not shown yet.
- The hold and placed cell counts of T31 are from the eco stage's
  database and are not sign-off figures. T32's are from its final
  database.
- Why ``clkbuf_leaf_0_clk``'s net reads 24.2 ps faster in the eco
  stage's view was not traced to the net or pin that loses its
  extraction.
- T32's eco route log was written over by a second start of the same
  stage, which make began when ``eco_route.tcl`` changed during a later
  check of T32 and which was stopped unfinished; the stage's summary
  lines are kept from make's output (section 5).
- ``make slvt``, ``make handoff`` and ``make handoff-check`` were not
  run on T32: the sequence of checks was stopped when its ``slvt`` step
  began the eco route again.
- T33's whole sign-off run, scan shift simulation, hold classes and the
  other own checks were not run; only sign-off's parasitics and flat
  timing were (section 6).
- The partition's timing view was not written again with the derate on
  its clock path, and no margin was added for it (DR-50).
- ``scripts/eco_clock_view.py`` was run on T31's detailed route without
  the edits, with them and with the sink splits alone, and once on a
  folder without a database, where it failed as it should. The first two
  runs used the script's first form, which made the edits by default; its
  ``--edits-first`` form gives the same view and was not run again. It
  was not run on T29.
