.. ============================================================================
.. t24_t25_closure.rst    Second ECO round on T22b and threshold swaps
.. ============================================================================

=====================================================================
T24 and T25 trf_top second ECO round and threshold swaps, signed off
=====================================================================

1. Run T24, a second ECO round on T22b
======================================

T23's repair crashed because ``repair_timing`` switches to routed
estimates on a database whose nets all have wires (``design_is_routed``).
Those estimates ask the global router for routes of the cells that the
repair adds, and the eco session holds none, so the router's pin lookup
took signal 11 (review finding DR-35). Clearing the route guides alone did
not help, since the crash came back on the first attempt of T24. The eco
stage now clears the guides and answers ``design_is_routed`` with 0, so
that every net it edits is timed on the placement estimate and the rest
keep the extraction (commit 0bc7827).

T24 ran ``eco.tcl`` and ``eco_route.tcl`` of that commit by hand on T22b's
final database (``ECO_SOURCE``, ``ECO_TAG=_r2``), with T23's extraction,
which made no clock edit, and with the two enable copy nets renamed
(``ECO_EDITS``). The repair and route are listed below.

.. table:: Eco stage and route of run T24

   ==================  ==========================================================
   Step                Result
   ==================  ==========================================================
   extraction          setup -5.5 ps at SS, hold -38.8 / -33.9 / -30.2 ps
   setup repair        -5.5 to +9.9 ps at SS (3 buffers, 3 cells resized)
   hold repair         +24.0 / +24.3 / +20.0 ps on the estimate, 2,381 endpoints
   legalisation        1,981 new cells, 102 moved over 10 um, at most 19.5 um
   route               0 violations, 2 h 12 min on 8 threads, peak 39 GB with swap
   ==================  ==========================================================

The route shared the machine with the experiments of section 2 and with a
partition build, and swapped heavily in its stubborn-tile passes, so its
time is no guide. ``signoff run signoff/trf_top.toml -j 14 --record`` gave
SIGNOFF FAIL with 25 checks passed. Three of the four failed checks failed
only because their pending rows, written for T21, no longer matched a
failure (``rtl``, ``clocks``, ``electrical``). ``slack`` failed on two
items:

* hold at FF -8.7 ps, 93 of 12,720 endpoints and -218.6 ps in all, the
  worst ``u_row_port.g_store[3].spare[17]_reg/QN`` to
  ``st_data[757]_reg/SI``;
* setup at SS -1.6 ps on one endpoint, ``queue_op[23]_reg/QN`` to
  ``u_rename.count_q[42][1]_reg/D``.

The route moved FF hold by up to 29 ps against the eco stage's estimate
(+20.0 to -8.7 ps). ``make flat-timing FLAT_SOURCE=final`` gave the same
worst figures (setup -1.6 ps at SS, hold -8.7 ps at FF), with every path
across a partition edge met (setup +19.9 ps at SS, hold +14.0 / +17.0 /
+4.8 ps). ``make top-crossings``, ``make sensor-drop`` (0.0377%) and the
scan shift simulation passed.

2. Routing only the changed nets, runs T24i
===========================================

Each eco round routes the whole top again, which takes one to two hours
and moves hold by 20 to 68 ps against the round's estimate. Two routes of
T24's repaired placement kept the wires of the nets that the eco stage did
not touch. Both ran beside T24's own route on 6 threads.

.. table:: Routes of the changed nets alone

   ======  ===================================================  ==========================================
   Run     Wires taken out                                      Result
   ======  ===================================================  ==========================================
   T24i    the 3,907 touched nets (1,926 had wires)             global route 13 s; the detailed route
                                                                stopped after its first pass (23 min) with
                                                                DRT-1231 on an untouched pin beside the
                                                                new cells (``spare[112]_reg/SE``)
   T24i2   also every net on the 15,204 cells within 216 nm     first pass clean of DRT-1231 in 21.7 min,
           of a cell on a touched net (17,624 more wires)       28,394 violations early in the second pass,
                                                                stopped by hand
   ======  ===================================================  ==========================================

Neither was faster than the full route, and the second took out the
clock leaf nets beside the new cells as well, so it would not have kept
the clock wiring that moves hold. Both were dropped.

3. Run T25, threshold swaps on T24
==================================

The LVT and RVT layouts of an ASAP7 cell differ only in their implant
layers (the two LEF files match in every pin and obstruction). A swap
between them therefore moves no pin and no wire, and the extraction of
the routed database stays valid. The stage ``eco_vt.tcl`` (commit
4652390) takes each failing endpoint's path, from the endpoint back to its
launching register, and swaps the first cell that the other check can
afford. Hold paths take RVT cells where setup keeps 18 ps, and setup paths
take LVT cells where hold keeps 18 ps. Each pass reads the extraction
back, since a swap left its nets without parasitics and the same session
then read setup 1.6 ns wrong. A hold miss with no cell left on its path
tries its own register in RVT, which is kept only where that endpoint
improves.

T25 ran ``eco_extract.tcl`` (round 3, extraction only) and ``eco_vt.tcl``
by hand on T24's final database, from the working tree that became
commit 4652390 (the commit moves the first read of the extraction into
the procedure that the passes use). Its extraction read the same worst
figures as sign-off's before the swaps. The stage made 131 swaps, as
listed below.

.. table:: Swaps of run T25

   ================================  =====  =========================================
   Swap                              Cells  Reason
   ================================  =====  =========================================
   SDFHx1 LVT to RVT, launching      128    hold, spare store registers to the store
                                            port registers (D and SI)
   SDFHx1 LVT to RVT, endpoint       1      hold, ``st_data[757]_reg`` (its SI link)
   AO21x1, NAND3x1 RVT to LVT        2      setup, ``u_rename.count_q[42]`` path
   ================================  =====  =========================================

``signoff run signoff/trf_top.toml -j 14 --record`` on T25, with the
pending rows of T21 removed, gave:

.. code-block:: text

   SIGNOFF PASS trf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of T24 and T25 are compared below.

.. table:: Sign-off of runs T24 and T25

   ==========================  ==========================  ==========================
   Item                        T24                         T25
   ==========================  ==========================  ==========================
   setup SS / TT / FF (ps)     -1.6 / +168.2 / +242.7      +4.8 / +170.9 / +247.1
   hold SS / TT / FF (ps)      +24.9 / +3.2 / -8.7         +29.7 / +18.7 / +0.2
   port skew, SS / TT / FF     --                          38.0 / 40.6 / 40.1 ps
   clock pin slew at TT        --                          51.7 ps
   signal slew, worst          --                          273.9 ps at SS
   static drop VDD / VSS       --                          0.36% / 0.52% (3.6 mV)
   placed cells                --                          52,048
   DRC, LVS, router check      pass                        pass
   ==========================  ==========================  ==========================

T24's other figures were not read, since its run failed on slack.
T25's hold at FF has 0.2 ps left, on the same SI link that T24 missed.
That margin is thin, but it is sign-off's own figure on sign-off's
extraction, and no wire changed between the extraction and the run.

4. The project's own checks on T25
==================================

The project's own checks were run on T25's final databases after its
sign-off run, with the results below. The final report ran by hand with
the recipe's environment, since ``make top-report`` would have built T25's
stages again in that folder.

.. table:: Own checks of run T25

   ==========================================  ============================================================
   Check                                       Result
   ==========================================  ============================================================
   ``make flat-timing FLAT_SOURCE=final``      PASS in func and shift at SS, TT and FF: setup +4.8 ps at
                                               SS, hold +14.0 / +10.8 / +0.2 ps, and across the partition
                                               edges setup +19.9 ps, hold +14.0 / +17.0 / +4.8 ps
   ``make top-crossings``                      PASS, no net with pins on both sides of the partitions
   ``make sensor-drop``                        PASS, 0.264 mV (0.0377%) on VSS at 1.0 mW assumed
   scan shift simulation                       PASS, chains 16 to 19, 0 mismatches
   SLVT share (``scripts/slvt_share.tcl``)     PASS, 0.0% (15,501 LVT and 36,547 RVT cells)
   ``make handoff HANDOFF_RUN=T25``            every view built, and ``make handoff-check`` PASS
   ``flow/trf_top/final_report.tcl``           completed, setup +4.8 / +168.2 / +242.7 ps, hold +29.7 /
                                               +18.7 / +0.2 ps, clk latency 669.6 to 745.5 ps at SS
   ==========================================  ============================================================

5. Release bars on T25
======================

``signoff run signoff/trf_top.toml --release -j 10`` on T25, in a folder of
its own, compared the run with ``runs/signoff.csv`` as well and gave:

.. code-block:: text

   SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release bars, run the same way on the P15 layout that T25
uses, gave ``SIGNOFF PASS trf_part: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Neither is the release run of 1.0,
which comes after ``make signoff``
from an empty build folder at the release commit.

6. Not run or not checked
=========================

T25 is not the product of one make call. Its stages come from three
hand runs on build folders of their own: T22b (commit 0d612e5, placement
to the first eco round), T24 and T25. The make flow now holds all of
them (commits 7a81c73 and 4652390): two eco rounds into ``route1/`` and
``route2/`` and the swap stage into ``final/``. ``make signoff`` from an
empty build folder was not run. Its partition half was: ``make
part-final`` in a clean clone at commit 7a81c73, with an empty build
folder and 6 threads up to global route and 4 from there, wrote a final
DEF and netlist equal to those of P15 once their header lines are set
aside. Its whole sign-off run gave ``SIGNOFF PASS trf_part: 28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults``. The lock
check found no lock copy beside the clone, and compared nothing. A first
round built by make will differ from T22b's, since the repair now times
edited nets on the placement estimate.
