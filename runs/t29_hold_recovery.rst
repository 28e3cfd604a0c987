.. ============================================================================
.. t29_hold_recovery.rst    Top with resistance-aware routes and class margins
.. ============================================================================

======================================================
T29 Top with resistance-aware routes and class margins
======================================================

1. Run
======

T29 is ``trf_top`` built again by make on P17's views, from the global
route on, with four changes found on T28 (review findings DR-42 to DR-45):

- the eco route reads the SDC, so that its global route finds the clock
  nets and keeps them on M4 to M7;
- both global routes assign the layers of the tenth of the nets with the
  least slack by resistance (``-resistance_aware -critical_nets_percentage
  10``);
- the global route stage shows the clock group means on its guides and
  adds no delay buffer;
- the eco stage repairs hold to 15 ps, with 5 ps of extra hold uncertainty
  on the clock pins of the partitions and of the port registers, and setup
  to 20 ps.

The floorplan, placement, scan stitch and tree stage gave T28's
databases again, so the tree stage's figures are T28's. The back-end
stages ran on 10 threads (CPUs 0 to 9) and the routes on 12 (CPUs 0 to
11), at commits 6e6e81c to 34b4ffd. The swap stage ran twice, first with
a setup margin of 3 ps and then of 10 ps (section 4).

2. Stages
=========

The table below follows T29 through the stages beside T28 (ps at SS, and
SS / TT / FF where three are given).

.. table:: T29 and T28 by stage

   ==============================  ============================  ============================
   Stage                           T28                           T29
   ==============================  ============================  ============================
   global route, before repair     setup -46.2                   setup -15.8
   global route, after the stage   setup -26.0, hold -31.9       setup -8.0, hold -21.4
   detailed route, extracted       setup -34.9, hold -61.6 /     setup -48.5, hold -21.6 /
                                   -71.3 / -78.1                 -36.7 / -47.9
   eco, after repair (estimate)    setup +5.8, hold +40.3 /      setup +24.1, hold +37.1 /
                                   +28.2 / +20.0                 +23.0 / +15.0
   eco route, extracted            setup -65.4, hold +23.6 /     setup -27.8, hold +14.1 /
                                   +15.3 / +3.7                  +7.2 / +1.7
   swap stage                      setup -54.0 (30 swaps)        setup +11.9 (21 swaps)
   hold cells after the eco round  9,159                         7,428
   eco route, detailed routing     1 h 50 min, 1 violation       1 h 33 min, 0 violations
   ==============================  ============================  ============================

The detailed route left 43 violations, which the eco route's full route
cleared. The eco route found 696 clock nets (T28's found none) and
peaked at 43.6 GB, close to the machine's 47 GB, so nothing else may
run beside it.

.. code-block:: text

   eco: 2172 port register and partition clock pins at 13 ps of hold uncertainty, u_sensor_if.throttle_reg hold 38.4 ps before and 33.4 ps after
   eco: after hold repair (func) SS setup 24.1 hold 37.1 TT setup 159.2 hold 23.0 FF setup 240.5 hold 15.0
   eco: 4739 new cells, 9263 nets to route again
   eco_route: final database written, 0 router violations left

A first try at the class margins set hold between the top's registers
false for a repair pass at 20 ps. The session grew past 48 GB and went
into swap, and it was stopped. The pin hold uncertainty gives the same
margins in one pass.

3. Hold cells
=============

``scripts/hold_classes.tcl`` on the final database, at FF on sign-off's
extraction, classes the 7,428 hold cells as below. The need is the slack
of the worst path without its hold cells, averaged over the class.

.. table:: Hold cells of T29 by class, beside T28's eco stage

   ======================================  =======  =======  ===============
   Class                                   T28      T29      T29 need mean
   ======================================  =======  =======  ===============
   ``res_*`` inputs to the partitions      2,348    2,270    +13.1 ps
   ``ld_*`` inputs to the load rows        1,768    1,774    -32.7 ps
   load rows to the partitions' ``ld_*``   1,556    747      +56.0 ps
   scan links                              2,186    1,629    +14.3 ps
   partitions' ``st_*`` to the store rows  618      618      -5.5 ps
   register to register                    205      217      +35.1 ps
   ``op_*`` and ``reg_*`` inputs           198      156      --
   other                                   280      17       --
   ======================================  =======  =======  ===============

T28's column is its eco stage's. T29's scan links are counted with those
that pass a gate (1,046 and 583), and the need is that of the first kind.
The need on the paths into the partitions is positive: on the final
extraction those paths would meet hold without their cells. The eco
stage read them on the detailed route's extraction, where the partitions'
flops came 23 ps later at FF (436.6 against 413.5 ps, group means of the
flops) and the top's registers about 10 ps earlier. The eco route moved
the clock against the estimate that the repair used, in the direction
that over-repairs the paths into the partitions and under-repairs the
load row inputs, whose need grew from 13 to 33 ps.

.. code-block:: text

   clock_groups: extracted, group means (ps) SS free 655.0, gated 643.6, part 692.9; TT free 486.4, gated 490.1, part 530.2; FF free 390.8, gated 400.8, part 436.6
   final extraction:        group means (ps) SS free 671.6, gated 641.7, part 662.8; FF free 400.2, gated 396.2, part 413.5

The top holds 7,428 hold cells against 9,159 in T28 and 15,042 in
release 1.0. With P17's 829 in each partition the block holds 10,744, so
the target of 11,000 is met. The top's own target of 5,000 is not, and
44,564 placed cells miss 42,000.

4. Sign-off
===========

The first whole sign-off run, on the swap stage with a 3 ps setup margin,
passed every check but ``record``: the cell area and the wire length had
fallen by 8% and 2.4% against the figures of release 1.0. A run of
``--only placement,routing --record`` renewed them in
``runs/signoff.csv``. The run read setup +3.3 ps at SS, hold +21.0 /
+10.2 / +2.2 ps at SS / TT / FF, port skew 54.1 ps at SS (0 of 2,171
over) and 450.46 mW.

.. code-block:: text

   SIGNOFF FAIL trf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail cell_area_um2: 5997.6, recorded as 6524.8 (within 130)
           fail wire_length_um: 5.4802e+05, recorded as 5.6174e+05 (within 1.12e+04)

Flat timing of that database (``make flat-timing FLAT_SOURCE=final``)
failed at SS on one path, ``res_valid`` to the result stage clock gate of
``u_part0``, with a hold cell on it:

.. code-block:: text

   flat_timing: func SS setup WNS -1.9 ps TNS -1.9 ps over 56289 endpoints, across partition edges -1.9 ps (extracted, 5433 nets joined at an edge)

The swap stage's setup margin was raised from 3 to 10 ps for that, and
the stage made 21 swaps in place of 12. The whole sign-off run on that
database, at commit b1c5339, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing then passed at every corner in both modes, and the top's scan
shift simulation (``make top-scan-sim``) passed. The table below sets the
figures against release 1.0's.

.. table:: T29 against release 1.0 (T26)

   ==================================  ========================  ========================
   Figure                              T26                       T29
   ==================================  ========================  ========================
   Eco rounds                          2                         1
   Hold cells in the top               15,042                    7,428
   Placed cells in the top             52,048                    44,564
   Setup at SS, top                    +4.8 ps                   +11.9 ps
   Hold SS / TT / FF, top              +29.7 / +18.7 / +0.2 ps   +21.0 / +10.2 / +2.2 ps
   Setup at SS, flat                   +4.8 ps                   +1.3 ps
   Hold SS / TT / FF, flat             +14.0 / +10.8 / +0.2 ps   +19.0 / +10.2 / +3.7 ps
   Port skew at SS                     at most 55.6 ps           54.1 ps, 0 over
   Power (sign-off's ``power_mw``)     452.7 mW                  450.46 mW
   Top's own share (less 4 x P17)      14.0 mW                   12.5 mW
   ==================================  ========================  ========================

Hold at SS and TT at the top, hold at TT in flat timing and flat setup at
SS are worse than release 1.0's, so the target of no margin given away is
missed there. The top's margin at SS and TT follows from the 15 ps repair
margin at FF, where release 1.0 repaired every path to 20 ps in two
rounds. Flat setup at SS is set by paths into the partitions
(``core_ok_reg`` to ``u_part3/load_read_ptr_q[1]_reg`` at +1.3 ps and
``res_valid`` to ``u_part3``'s result stage clock gate at +1.7 ps), where
the top alone reads at least +11.9 ps through the partitions' views.

5. Next
=======

One eco round now closes the top, and the clock group means still move
by 23 to 30 ps between the detailed route and the eco route. The repair
follows the first and sign-off reads the second, so each class of
boundary path is repaired for a clock that the final layout no longer
has. Keeping the clock nets' routed wires through the eco route, and
routing the signal nets around them, would hold the clock that the
repair saw. The eco route's global route is the place to try it, since
T28 showed that keeping every wire made it too slow.

The load row inputs' need (-32.7 ps on average) is set by the derates on
the whole insertion without common path credit (DR-38). Lowering the
insertion of the top's registers, which follows the partitions' flops at
about 400 ps at FF, is the lever left on that class.
