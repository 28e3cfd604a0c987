.. ============================================================================
.. t16_top_eco.rst    Top final database, clock and hold ECO
.. ============================================================================

==================================================
T16 and T17 trf_top final database and hold ECO
==================================================

1. Router patches (run T16)
===========================

Run T15's final database was written by the eco stage after
``extract_parasitics``. Sign-off's router check read it and noted the
cause itself:

.. code-block:: text

   fail rules/Min_Area/M2: 23347 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Run T16 is the T15 routed database (``build/trf_top/droute``) written
again, with its DEF and netlist, by a one-off session outside make that
reads the database and writes it with no extraction. The GDS was streamed
from that DEF by ``flow/trf_top/gds.py``. Its
whole sign-off run (``signoff run signoff/trf_top.toml --record``, 3 jobs)
gave the results below against T15.

.. table:: Layout checks of T15 and T16

   ==========================  ========================================  =========================
   Item                        T15 (written after extraction)            T16 (written before)
   ==========================  ========================================  =========================
   router check                37,926 markers                            1 (M3 spacing)
   DRC                         V1.M2.EN.2 24,003, M3.S.6 2,777,          clean
                               M2.S.6 668, V1.S.3 10, M4.S.2 2
   GDS against the database    4 M2 shapes missing                       passed
   ==========================  ========================================  =========================

Every stage that writes a database now writes it before any extraction,
and the extraction of the routed top runs in a session of its own
(``flow/trf_top/eco_extract.tcl``) that writes none. Timing, clocks and
static drop of T16 equal T15's, since the layout is the same. Its verdict
was SIGNOFF FAIL with 24 checks passed. DRC and LVS failed only on the
pending rows of T15's markers ("nothing fails under the pending row"),
which were removed. The M3 spacing marker is the one violation that the
T15 detailed route left, at (545.841, 101.004) um.

2. Hold at the partitions' inputs
=================================

Of the 2,031 endpoints that missed hold on the T15 extraction, 2,029 are
partition inputs: ``res_data`` from the south ports (1,024, up to -51.2 ps
at FF) and ``ld_data`` from the load row registers (1,024, up to -47.9
ps). Setup has over 400 ps on both at SS, so they can take hold delay. The
group means of the clock tree on the extraction show where the miss comes
from:

.. table:: Clock group means of T15 (ps)

   ===============  ===============  ===============  ===============  ===============
   Corner           Parasitics       Free registers   Gated registers  Partition flops
   ===============  ===============  ===============  ===============  ===============
   SS               global route     592.7            593.5            584.7
   SS               extracted        541.3            513.6            579.1
   FF               global route     365.8            383.7            373.3
   FF               extracted        334.0            331.2            377.5
   ===============  ===============  ===============  ===============  ===============

The top's register tree came out 51 ps faster at SS on the extraction than
on the global route, and the partitions' trunk did not, so the partitions'
flops trailed the free registers by 38 ps at SS and 44 ps at FF. The
global route found no clock net (GRT-0019), because the SDC is read after
it, so the clock layers M4 to M7 were never applied. The trunk to the
partitions ran as a signal net, partly on M3 and M4 and partly in short
steps between M5 and M6, at 46 to 63 ps a stage at FF (DR-25).

3. ECO (run T17)
================

The ECO works on the T15 routed database in three sessions:

.. table:: ECO stages

   =================  ============================================================================
   Stage              Work
   =================  ============================================================================
   ``eco_extract``    extracts the routed top, writes its SPEF, and writes the clock edits:
                      a buffer for the sinks over 50 ps of each clock net that passes 55 ps at
                      TT (six nets), and each delay buffer ahead of the partitions' clock pins
                      that can go while the partitions still follow the free registers
                      (``clk_delay_cts_0``, 28.0 ps at SS and 15.6 ps at FF)
   ``eco``            applies the edits, reads the extraction (placement estimates on the
                      changed nets), repairs setup and then hold at SS, TT and FF with the kit's
                      hold cells, and legalises the new and resized cells with the others locked
   ``eco_route``      routes the repaired top again from its placement, global and detailed
   =================  ============================================================================

Slack in the ``eco`` session is given below.

.. table:: Slack in the eco session (ps)

   ========================  =========  =========  =========  =========
   Step                      SS setup   SS hold    TT hold    FF hold
   ========================  =========  =========  =========  =========
   routed (T15 extraction)   -25.0      -37.5      -42.5      -50.7
   after the clock edits     -25.0      -41.6      -35.5      -39.3
   after setup repair        +5.4       -41.6      -35.5      -39.3
   after hold repair         +5.4       +15.6      +14.4      +8.0
   ========================  =========  =========  =========  =========

Hold at SS reads worse after the clock edits, because the sink buffer
ahead of ``u_part1/clk`` delays that partition, where the worst SS hold
path ends. Setup repair resized six cells (two sized up, four
to a faster flavour). Hold repair found 1,903 endpoints short of its 8 ps
margin and inserted 1,922 cells, 1,905 of them ``HB4xp67``, although its
own summary line counts 145 (RSZ-0032). The legaliser placed 87 of them
only with a wider search, up to 43.8 um from where the repair put them. The tree stage's 7,281 hold
buffers stay, so the top holds 9,203 (``scripts/cell_count.tcl`` on the
eco stage's database).

Three ways to route only the changed nets were tried first and stopped,
each on the same repaired placement without the delay buffer bypass:

- ``global_route -start_incremental`` and ``-end_incremental`` in the eco
  session. In a fresh session the incremental route counts the routed wires
  as blockages (M2 resource 1,170,834 against 1,481,420 in the full route),
  and its maze stage ran 45 minutes with 50 congestion iterations and over
  20 with 5, without finishing.
- A guide of each changed net's pin box on every layer, with the routed
  nets' guides held back so that the detailed router took up only the
  5,061 changed nets. Its first pass ended with 154,452 violations, 38,590
  of them M2 shorts, against the fixed wires of the south strip.
- All guides kept. The detailed router then took up the whole top again
  (11,834 violations at 30% of its first pass) and was stopped.

``eco_route`` therefore takes every signal wire off and routes the top
again, as the partition's eco stage does. On the placement without the
bypass its global route still overflowed after 45 iterations and then
took off one clock net's rule at a time and began again (GRT-0273), so it
now stops after 10 iterations with the overflow left to the detailed
router. With 10 iterations that placement overflowed 17,348 times, 90% of
it at the east end (x 600 to 672 um), where the legaliser's wider search
had put hold cells that found no site near ``u_part3``'s north pins.

With the bypass, the hold repair needed 1,922 cells against 2,529, and
the global route of ``eco_route`` (10 iterations) ended with no overflow
at 13.6% usage and 655,688 um of wire (T15: 618,813 um). Its detailed
route ran on 12 threads, and its first pass left 26,642 violations
(T15: 25,525) and the second 10,148. After 17 passes (about 95
minutes) 169 violations remained, falling by a few each pass, and the run
was stopped at the end of the session, so T17 has no sign-off figure. ``make top-route``
routes it again from the eco stage's database.

4. Not run
==========

The release runs, the hand-off views from the final databases and
``make signoff`` from an empty build folder were not run. Flat timing (``make flat-timing FLAT_SOURCE=final``) on T16's sign-off
netlists and parasitics gave func setup -71.6 ps at SS, from ``st_ready``
through ``st_pop`` to the enable of ``u_part3``'s store clock gate, which
the top's own run reads at +62.3 ps, and hold -63.9 / -57.4 / -55.4 ps at
SS / TT / FF, from ``ld_row[484]_reg`` into ``u_part1``. Every miss lies
across a partition edge.
