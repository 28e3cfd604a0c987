.. ============================================================================
.. t26_clean_build.rst    Both levels from an empty build folder by make
.. ============================================================================

================================================================
P16 and T26 both levels built by make from an empty build folder
================================================================

1. Run
======

``make signoff SIGNOFF_JOBS=14`` was started at 13:15 on a clean clone of
commit c5ac154, whose build folder held nothing for the top. The
partition's stages in that folder (run P16) had been built there from an
empty folder by ``make part-final`` at commit 7a81c73. No input of a
partition stage changed between 7a81c73 and c5ac154 (the diff touches the
top's eco and swap stages, ``mk/top_back.mk`` and documents only), so
make found every partition stamp equal and ran no partition stage again.
The top (run T26) was built by the same make call, stage by stage, from
synthesis.

.. table:: Stages of run T26

   ================  =========  ==========================================================
   Stage             Finished   Result
   ================  =========  ==========================================================
   synthesis         13:22      26,341 cells
   floorplan, grid   13:25
   placement         13:28      36,290 cells, setup +27.7 ps at SS (estimated wires)
   scan stitch       13:28      5,177 flops in chains 16 to 19
   clock tree        13:35      mean top register arrival 661.8 ps at SS, 402.8 ps at FF
   global route      13:37
   detailed route    14:30      50 min on 12 threads, 55 router violations left
   eco round 1       14:37      hold -83.8 / -71.1 / -63.5 ps before repair, 4,711 new cells
   eco route 1       16:21      1 h 38 min on 12 threads, 0 violations, peak 43 GB
   eco round 2       16:26      setup -5.5 ps, hold -38.8 / -33.9 / -30.2 ps before
                                repair, 1,981 new cells
   eco route 2       17:59      1 h 28 min on 12 threads, 0 violations, peak 47 GB
   threshold swaps   18:05      hold at FF -8.7 to +0.2 ps, setup at SS -1.6 to +4.8 ps,
                                131 cells swapped
   GDS               18:05
   ================  =========  ==========================================================

Every stage from placement to the second eco round printed the same
summary lines as the hand runs that it repeats. The placement, tree,
routes and first eco round match run T22b line for line, and the first
eco route took the same 33 passes with the same violation count after
each. The second eco round matches run T24, with setup +9.9 ps and hold
+24.0 / +24.3 / +20.0 ps on the estimate after repair. The swap stage
matches T25. The final DEF and Verilog netlist of T26 equal those of T25
line for line, so the make build repeats the hand runs T22b, T24 and T25
exactly. T24's route ran on 8 threads and T26's on 12, with the same
result.

2. Partition
============

The partition's whole sign-off ran three times on P16. The run inside
``make signoff`` gave the line below. Its lock check had no lock copy
beside the clone to compare.

.. code-block:: text

   SIGNOFF PASS trf_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

From the project's checkout, with its build folder pointed at the same
build, ``signoff run signoff/trf_part.toml --record`` wrote figures equal
to those of P15 (``runs/signoff.csv`` did not change), and the release
bars gave the line below.

.. code-block:: text

   SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Top
======

The top's whole sign-off inside ``make signoff`` gave the line below, with
setup +4.8 / +170.9 / +247.1 ps and hold +29.7 / +18.7 / +0.2 ps at SS /
TT / FF, the figures of T25. Its record check compared them with
``runs/signoff.csv`` (T25's figures) and passed.

.. code-block:: text

   SIGNOFF PASS trf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

From the project's checkout, on the same build, ``signoff run
signoff/trf_top.toml --record`` gave ``SIGNOFF PASS trf_top: 29 passed;
not applicable: frozen, antenna, rebuilt, faults, record`` and left
``runs/signoff.csv`` unchanged. The release bars (``--release``), run
beside it, gave the line below.

.. code-block:: text

   SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Own checks
=============

``make signoff`` then ran the project's own checks on the same build, and
ended with ``signoff: both levels SIGNOFF PASS and every own check
passed``. Two checks that it does not call were run after it in the same
build. The results are listed below.

.. table:: Own checks of runs P16 and T26

   ==========================================  ============================================================
   Check                                       Result
   ==========================================  ============================================================
   ``make sensor-drop``                        PASS, 0.264 mV (0.0377%) on VSS at 1.0 mW assumed
   ``make top-crossings``                      PASS, no net with pins on both sides of the partitions
   ``make check-floorplan``,                   PASS on the partition's CI database and on the top
   ``make top-check-floorplan``
   ``make fourstate``                          PASS, 7 control outputs known in 628 sampled cycles
   ``make slvt``                               PASS, 0.0% at both levels
   ``make flat-timing FLAT_SOURCE=final``      PASS in func and shift at SS, TT and FF: setup +4.8 ps at
                                               SS, hold +14.0 / +10.8 / +0.2 ps, and across the partition
                                               edges setup +19.9 ps, hold +14.0 / +17.0 / +4.8 ps
   ``make handoff``                            31 files, manifest at commit c5ac154
   ``make handoff-check HANDOFF_RUN=T26``      PASS at SS, TT and FF (run after ``make signoff``)
   ``make top-scan-sim``                       PASS, chains 16 to 19, 1,779 bits each, 0 mismatches
                                               (run after ``make signoff``)
   ==========================================  ============================================================

5. Not run or not checked
=========================

The lock check of both levels had no lock copy beside the clean clone, so
the runs inside ``make signoff`` list it as not applicable. The runs from
the project's checkout compared the lock and passed it. The partition's
stages were not run again by this make call, since their inputs had not
changed since they were built from an empty folder at commit 7a81c73.
The top's final report (``make top-report``) is not part of
``make signoff`` and was not run on T26. It completed on T25, whose final
database T26 repeats.
