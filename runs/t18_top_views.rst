.. ============================================================================
.. t18_top_views.rst    Partition views with wires, and the top's ECO on them
.. ============================================================================

==================================================================
T18 and T19 trf_top ECO on the partition's corrected timing views
==================================================================

1. Partition views without wires
================================

The partition's timing views (``flow/trf_part/abstract_final.tcl``) and
its clock report (``flow/trf_part/clock_report.tcl``) ran
``extract_parasitics`` and then timed the partition. A session that read
the P14 database the same way and ran ``report_parasitic_annotation``
found 27,626 unannotated drivers, and the net of ``input2903`` (the
``st_pop`` input buffer) read 1.0 fF of pin load and no wire, against
9.3 fF in sign-off's own extraction (``parasitics/SS.spef`` of run P14).
The views of P13 and P14, and every top run from T15 on, thus had no
wire inside the partition.

Both sessions now write the extraction and read it back, and stop unless
every driver with loads is annotated (``flow/trf_part/annotation.tcl``;
406 drivers without loads remain). ``make annotation-selftest`` runs the
old sequence and sees the check fail ("clk drives loads without
parasitics"). The partition's layout is unchanged. The clock report and
the views then read as below (ps).

.. table:: Partition clock insertion, mean over its 4,713 flops

   ======  ===========================  =====================  ====================================
   Corner  Old views (no wire)          Read back              Sign-off's own run of P14
   ======  ===========================  =====================  ====================================
   SS      186.2                        267.1                  275.4
   TT      136.6                        202.8                  204.6
   FF      108.7                        165.4                  164.7
   ======  ===========================  =====================  ====================================

.. table:: Arcs of the partition's views, largest value of each table (ps)

   =====================  ===========  ============  ============  ============
   Pin, arc               SS old       SS read back  FF old        FF read back
   =====================  ===========  ============  ============  ============
   ``res_data[50]`` hold  112.9        184.0         75.6          127.1
   ``ld_data[228]`` hold  160.8        217.4         96.8          139.5
   ``ld_push`` setup      41.1         129.6         16.0          42.1
   ``st_pop`` setup       102.7        126.4         47.6          52.1
   ``st_data[0]`` clock   275.6        361.0         154.0         216.1
   to output
   =====================  ===========  ============  ============  ============

The top's clock groups had been balanced to the old insertion, so the
partitions' flops trailed the top's registers by far more than the 38 ps
at SS and 44 ps at FF of review finding DR-24. On T15's routed extraction
with the new views, hold read -127.3 / -127.5 / -123.6 ps at SS / TT / FF
and setup -79.2 ps at SS (``eco_extract``), and the group means (ps) were:

.. table:: Clock group means on T15's routed extraction, new views

   ======  ======  ======  =========
   Corner  Free    Gated   Partition
   ======  ======  ======  =========
   SS      541.3   513.6   681.3
   TT      408.7   398.2   536.7
   FF      334.0   331.2   452.0
   ======  ======  ======  =========

2. ECO (run T18)
================

T18 repeats the three ECO stages of T17 (record T16) on the new views, with
one addition in ``eco_extract``: once every delay buffer ahead of the
partitions' clock pins is out, a BUFx4 goes ahead of the roots of the
top's free and gated registers, one step at a time, while the partitions
still follow both groups at SS and FF. The stages were run by hand with
make's settings, since the new views change the stamps of every top stage
from the floorplan on: T18's database is T15's routed top (built on the
old views) with the ECO made on the new ones.

- Clock edits: seven sink buffers (the six of T17 and the partitions'
  clock pins, whose branch nets now read 130.2 and 119.0 ps at TT with
  the views' larger pin load), ``clk_delay_cts_0`` and ``clk_delay_cts_1``
  taken out (28.0 and 25.2 ps at SS), and three delay steps ahead of the
  top's two register roots (six BUFx4). Estimated group means after the
  edits: SS free 616.9, gated 589.2, partition 628.1; FF free 377.8,
  gated 375.0, partition 421.7.
- Repair on the extraction with estimates on the changed nets: before,
  setup -45.7 ps at SS and hold -60.8 / -52.7 / -49.4 ps; after, setup
  -46.5 ps at SS and hold +18.8 / +14.4 / +8.0 ps, with 2,583 new cells.
- The setup miss is ``st_ready`` through the store pop logic to the
  partitions' ``st_pop`` (14 endpoints). With the partitions' clock
  earlier and the top's later, the path lost about 128 ps at SS, which no
  repair recovers; review finding DR-27 registers it.

3. Comb via stacks
==================

The detailed route of T17 left 263 violations after its tenth pass, 207
of them shorts and spacing with VDD or VSS on M2 and M3. 85 lay in the
span of the M7 comb over ``u_part1`` (x 239.6 to 242.8 um) and 14 in
those over the sensor and ``u_part2``. pdngen had put an M2 to M7 stack
at every rail that a comb crosses in the top's rows; those stacks feed
only top cells, which the regular pairs also feed. ``eco_route`` now
removes them (6,452 stacks, 45,164 shapes over 40 comb straps) before it
routes, and ``check_power_grid`` finds every shape of VDD and VSS
connected.

4. Route and sign-off (run T18)
===============================

``eco_route`` ran on 12 threads from the repaired placement. Its global
route left 18 overflows (``-allow_congestion``), and its detailed route
went from 23,403 violations after the first pass to 100 after the
eleventh, 6 after the thirty-first and 2 after its last, in 1 h 38 min
in all. The two left are M3 spacing between the clock net
``clknet_0_u_row_port.g_load[2].u_load_gate.gclk`` and routing
obstructions at y = 104.73 um; sign-off's router check does not count them.

``signoff run signoff/trf_top.toml -j 14 --record`` on that database
(on the corrected partition views) gave SIGNOFF FAIL with 25 checks
passed:

.. table:: Sign-off of run T18

   ===========  ==============================================================================
   Check        Result
   ===========  ==============================================================================
   routing      the router check found nothing; failed only on the pending row of T16's marker
   drc, lvs     passed
   ir           passed, 0.52% (3.6 mV)
   slack        setup -75.5 ps at SS (``st_ready`` to ``u_part0/st_pop``, 4 endpoints); hold
                -44.9 / -34.1 / -38.4 ps at SS / TT / FF on 429 / 472 / 497 of 10,714 endpoints
                (``ld_data`` to ``ld_row`` registers, and scan links from ``st_data`` to
                ``ld_row`` registers)
   clocks       port skew 80.6 ps at SS (limit 55.6 ps, ``ld_row`` registers, 968 of 2,175);
                clock pin slew 65.6 ps at TT on 9 sensor clock pins
   electrical   73 pins over 320 ps at SS, worst 461.8 ps; 39 of them outputs of the ECO's
                hold cells that legalisation had moved away from their loads
   ===========  ==============================================================================

The sink buffer that the ECO put on ``clknet_1_1_1_clk`` (58.6 ps at its
farthest gate pin against the 55 ps act limit) drove its three row port
clock gates with a slew of 111.2 ps, and delayed the load and store rows
of columns 2 and 3: that gave the port skew and the hold misses from the
``ld_data`` inputs. Flat timing on the T18 netlists
(``make flat-timing FLAT_SOURCE=final``) gave setup -88.2 ps at SS and
hold -63.1 / -57.4 / -54.5 ps at SS / TT / FF, the worst hold on
``u_part2``'s ``st_data`` registers into the top's ``st_data`` row
registers.

5. Second round (run T19)
=========================

T19 runs ``eco_extract`` and ``eco`` again from T18's routed database
(``ECO_SOURCE=build/trf_top/eco_r1_final/trf_top.odb``, ``ECO_TAG=_r2``,
``ECO_EDITS=flow/trf_top/eco_round2_edits.tcl``), then ``eco_route``.

- On T18's extraction: setup -75.3 ps at SS, hold -44.9 / -34.8 / -38.2
  ps. Group means (ps): SS free 609.9, gated 619.5, partition 640.8; FF
  free 372.7, gated 388.0, partition 419.4, so no delay step was added.
- Clock edits: one sink buffer on a sensor clock leaf (65.6 ps), and
  ``clk_sink_eco_1`` taken out by hand (its reason is in
  ``eco_round2_edits.tcl``). A net that a sink buffer already drives gets
  no second one.
- Repair: 53 pins over 300 ps mended first (53 resized, 28 buffers), then
  setup and hold: hold +28.0 / +15.8 / +8.0 ps with 356 new cells, setup
  -55.4 ps at SS on ``st_pop``. The wider legalisation search moved a cell
  up to 69.7 um.
- Route: 55 detailed route passes, 1 violation left (M3 spacing between
  VSS and ``net16095`` at (286.524, 102.029) um), 1 h 27 min on 12 threads.

``signoff run signoff/trf_top.toml -j 14 --record``, run in a checkout of
commit c43b9bf (the RTL that the layout holds), gave SIGNOFF FAIL with 24
checks passed:

.. table:: Sign-off of run T19

   ===========  ==============================================================================
   Check        Result
   ===========  ==============================================================================
   slack        setup -30.9 / +139.7 / +228.9 ps at SS / TT / FF (``st_ready`` to
                ``u_part3/st_pop``, 3 endpoints); hold +22.7 / +8.6 / -9.9 ps (429 endpoints at
                FF, ``res_data`` into ``u_part3``)
   clocks       port skew 67.4 ps at SS on 24 register port registers (the first round's sink
                buffer on ``clknet_leaf_236_clk_regs``); clock pin slew 42.7 ps, passed
   electrical   72 pins over 320 ps at SS, worst ``hold25895/A`` at 448.4 ps, 65 of them pins
                of the ECO's strung HB hold cells
   routing      1 M3 spacing marker, the route's own
   drc, lvs     passed
   ir           passed, 0.52% (3.6 mV)
   ===========  ==============================================================================

With the pending rows of the commit that adds this section, a run of
``--only slack,clocks,electrical,routing`` on the same layout read all
four checks OPEN.

Flat timing on the T19 netlists gave setup -77.2 ps at SS (``st_ready``
to ``st_pop``) and hold -23.3 / -27.9 / -30.4 ps at SS / TT / FF, from
``u_part1``'s ``st_data`` registers into the top's ``st_data`` row
registers. The top's own run, timed with the partition's views, reads
those paths as met; the difference is not traced. T19's final database
holds 43,759 placed cells, 10,177 of them hold buffers
(``scripts/cell_count.tcl``).

6. Not run
==========

The ECO stages of T18 and T19 were run by hand with make's settings, not
by make, since the corrected views change every top stage's stamp from
the floorplan on. No release run, hand-off or ``make signoff`` from an
empty build folder was made.
