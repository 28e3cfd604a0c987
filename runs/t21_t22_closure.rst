.. ============================================================================
.. t21_t22_closure.rst    Second ECO round and the rebuild with RTL names
.. ============================================================================

===============================================================
T21 and T22 trf_top second ECO round and rebuild with RTL names
===============================================================

1. Run T21, a second ECO round on T20
=====================================

T21 runs the eco stages of commit 1d4103f by hand from T20's final
database (``ECO_SOURCE`` set to it, ``ECO_TAG=_r2``, ``TOP_BUILD`` a build
folder of its own), with 8 threads for the extraction and repair and 12
for the route. It keeps T20's netlist, so it keeps T20's synthesis (review
finding DR-32 does not apply to it). The changes of the eco stages are
those of DR-33.

On T20's extraction the round found setup -44.4 ps at SS and hold -9.1 /
-13.0 / -20.4 ps. Its edits and repair are listed below.

.. table:: Eco stage of run T21

   ==================================  =====================================================
   Step                                Result
   ==================================  =====================================================
   partition clk pins                  a BUFx12 beside each of the four pins
   clock sink buffers                  one copy beside the driver of a sensor clock leaf
                                       (55.8 ps at ``u_sensor_if.trim_ack_reg/CLK``)
   group delay                         one BUFx4 ahead of the gated registers, estimated
                                       spread of the group means 45.2 to 34.3 ps
   hold cells off                      ``hold27453`` on ``op_data[2]``, 105.8 ps at SS
   setup repair                        -7.6 to +6.1 ps at SS (estimate)
   hold repair                         +36.2 / +25.6 / +20.0 ps with 3,677 HB4xp67 cells
   legalisation                        3,689 new cells, at most 6.0 um moved
   route                               no violation after 33 passes, 1 h 15 min on 12
                                       threads, peak 47.8 GB with swap
   ==================================  =====================================================

``signoff run signoff/trf_top.toml -j 5 --record`` gave SIGNOFF FAIL with
25 checks passed. The figures against T20 are compared below.

.. table:: Sign-off of runs T20 and T21

   ==========================  ==========================  ==========================
   Item                        T20                         T21
   ==========================  ==========================  ==========================
   setup SS / TT / FF          -47.2 / +171.6 / +256.9     -16.4 / +179.3 / +262.6
   hold SS / TT / FF           -9.1 / -13.0 / -20.4        +20.9 / +9.7 / +1.4
   port skew at SS             64.4 ps, 237 over           57.4 ps, 15 over
   clock pin slew at TT        55.8 ps                     51.1 ps
   signal slew                 249.3 ps                    440.2 ps, 1 pin over
   partition clk pin slew      189 to 208 ps               20.0 to 22.4 ps
   rtl                         fail                        fail (same synthesis)
   ==========================  ==========================  ==========================

Hold passes at every corner and in both modes for the first time. The six
setup misses at SS are the sequencer's own paths
(``u_cow_seq.skid_valid_q_reg`` to ``u_cow_seq.load_tail_q[0]_reg``), which
the repair left at +6.1 ps on its estimate. The one pin over the slew
limit is ``clk_sink_eco_5/A``, the input of the first round's copy beside
a sensor clock buffer 190 um west of its driver. The second round split
that leaf's net once more, so the net was timed on the estimate, and its
route reads 440.2 ps at SS. On the final extraction the group means were
675.5 (free), 639.5 (gated) and 674.4 ps (partitions) at SS, and 405.9,
399.8 and 428.2 ps at FF. The gated step gave 11.6 ps at SS against the
27 ps assumed.

2. Run T22, the top from the synthesis that keeps register names
================================================================

T22 builds the top by make from commit d856db9 with the synthesis of
DR-32. Its netlist has 26,341 cells (T20: 26,329) and 24 fewer flops. The
first attempt, at commit 1d4103f, put no delay ahead of the top's
registers in the tree stage. The free and gated means came out 0.2 ps
apart at SS (530.0 and 529.8 ps), the partitions' flops sat at 658.1 ps,
and a step on either group alone shrank no spread. Commit d856db9 tries
both groups together when one alone does not help (DR-34). The tree
stage then added 12 buffers and left a spread of 21.1 ps, but setup still
missed by 133.4 ps at SS after the tree stage's repair, and by 194.6 ps at
global route:

.. code-block:: text

   ld_valid (in)              41.8   1319.9
   wire1462/Y                 37.2   1357.0   (256.4, 106.4) um
   _26795_/Y  NAND2x2         59.1   1416.2   (193.7, 112.0) um
   _26796_/Y  INVx6           22.2   1438.4
   wire11923 ... load_slew15953     199.1   1637.5
   u_row_port.g_load[3].u_load_gate.u_icg/ENA   89.1   1726.6   (597.4, 100.7) um
   slack                                   -194.6

The new netlist builds ``ld_valid & ld_ready`` once for the row port's
load clock gates and for the sequencer, and placement put that gate
beside the sequencer, 160 um west of the load port at (353.9, 105.7) um.
In T20 the gate sat at the port. The gates also sit about 145 ps above
their registers once the tree stands, which the ideal clocks of placement
did not show. T22 was stopped before its detailed route.

3. Run T22b, the load enable at the port
========================================

T22b repeats T22 from placement in a build folder of its own, by hand
with the stage scripts of commit 0d612e5 on 3 threads (placement to
global route) and 10 threads (detailed route). Placement sets the row
clock gates' CLK pins 145 ps early, and gives the four load gates their
own copy of the enable's last two gates. The results by stage are listed
below.

.. table:: Stages of runs T22 and T22b

   ===========================  ====================  ====================
   Stage                        T22                   T22b
   ===========================  ====================  ====================
   placement, SS (ideal)        +23.5 ps              +27.7 ps
   tree stage, SS               -133.4 ps             +10.3 ps
   global route, SS             -194.6 ps             +4.7 ps
   detailed route, extracted    stopped               setup -3.5 ps, hold
                                                      -35.9 / -62.5 / -83.5
   ===========================  ====================  ====================

The eco stage of commit 0d612e5 on T22b's extraction added nine clock
sink buffers, a buffer beside each partition clk pin and five delay steps
(three ahead of the gated registers, two ahead of the free ones), then
repaired setup from -19.4 to +6.6 ps at SS and hold to +29.7 / +28.1 /
+20.0 ps with 4,711 new cells, all legalised within 5.5 um. The route
ended with no violation after 33 passes (1 h 27 min on 14 threads, peak
43.6 GB).

``signoff run signoff/trf_top.toml -j 14 --record`` on T22b stopped in
most netlist checks with an error. The placement stage had named each
enable copy's net as its cell (``_26795__gate_copy``), so the final
netlist held a wire and a cell of one name, which Yosys refused, and
the two nets read as unannotated. Commit 6655014 names the nets apart.
A copy of T22b's final database with the two nets renamed (the same
cells, wires and GDS) was then run with
``--only structure,crossings,equiv,power,ir,gatesim,parasitics,slack,electrical,clocks,rtl``
and a copy of the configuration that names it. The figures of both runs
are listed below.

.. table:: Sign-off of run T22b

   ==========================  ==============================================
   Item                        Result
   ==========================  ==============================================
   rtl                         pass: 3,111 of 3,111 outputs and 5,228 of
                               5,232 registers proved, 4 on random runs
   equiv, gatesim              pass
   setup SS / TT / FF          -5.5 / +144.6 / +220.0 ps (5 endpoints at SS,
                               ``u_cow_seq.skid_valid_q_reg`` to
                               ``u_cow_seq.res_tail_q[0]_reg``)
   hold SS / TT / FF           -38.8 / -33.9 / -30.2 ps (510 / 604 / 1,197
                               endpoints, ``u_part3/st_data`` into the spare
                               store row, scan links into it at FF)
   port skew at SS             35.3 ps, none over
   clock pin slew at TT        45.3 ps
   signal slew                 249.1 ps, none over
   IR                          0.52%
   DRC, LVS, router check      pass (run on the database as routed)
   ==========================  ==============================================

T22b is the first routed top whose netlist passes ``rtl``. Its hold
misses are those of a first eco round: its clock edits were timed on the
estimate, and the route that followed moved hold by up to 68 ps against
the eco stage's estimate (+29.7 ps to -38.8 ps at SS). Flat timing, ``make sensor-drop`` and the scan shift simulation
stopped on the duplicate name, and ``make top-crossings`` passed.

T23 was a second eco round on T22b, from commit 1298c39 with a 15 ps
setup margin. Its extraction made no clock edit. Its repair crashed twice
(signal 11) inside the global router's callbacks, first in buffer removal
and then in a Vt swap, so the margin was set back (commit da7e490). At
that commit's 5 ps margin the repair crashed again in buffer removal, so
the crash follows T22b's database and not the margin. T21's repair, the
same stage on T20's final database, did not crash. The cause was not
found, and T23 ended there.

4. Not run or not checked
=========================

T21's eco stages ran by hand, not by make, and T22b's stages ran by hand
on fewer threads than make uses. Neither is reproduced by a make call of
one commit, and a second eco round has no make target. No third round
was run on T21 and no second round completed on T22b. The hand-off views,
``make top-report`` and ``make signoff`` from an empty build folder were
not run.
