.. ============================================================================
.. p17_hold_recovery.rst    Partition rebuilt with scan order and delay cells
.. ============================================================================

==================================================
P17 Partition with scan order and hold delay cells
==================================================

1. Run
======

P17 is ``trf_part`` built again from the tree stage with two changes of
record R11. The scan chains are reordered on the built tree leaf net by
leaf net, the latest leaf first, and every hold repair frees the HB delay
cells. The netlist, floorplan, placement and scan stitch are those of P16.
``make part-final`` ran on 8 threads (CPUs 0 to 7) at commit ecba88d, and
``signoff run signoff/trf_part.toml`` on 3. The whole sign-off run ended
with the line below.

.. code-block:: text

   SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tree stage reported the reorder as below.

.. code-block:: text

   cts: scan chain 0 of 1178 flops reordered by leaf clock net
   cts: 4709 scan links rebuilt, 0 buffers taken off the old links, 9 links capture over 4 ps after launch
   [INFO RSZ-0046] Found 535 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 534 hold buffers.

The eco stage found hold at -11.8 / -5.8 / -1.5 ps at SS / TT / FF on the
extraction of the detailed route, against -12.7 / -6.4 / -3.8 ps in P16,
but under its 10 ps margin there were 247 endpoints against 1,391.

.. code-block:: text

   eco: before repair (func) SS setup 33.2 hold -11.8 TT setup 180.5 hold -5.8 FF setup 245.9 hold -1.5
   [INFO RSZ-0046] Found 247 endpoints with hold violations.
   eco: after repair (func) SS setup 10.4 hold 4.7 TT setup 177.7 hold 10.5 FF setup 242.7 hold 7.6

2. Results
==========

Every hold cell of P17 is an HB4xp67 (RVT), where P16 had BUFx2 cells
alone. The table below compares the two layouts. Cell counts come from
``scripts/cell_count.tcl``, and timing, power and area from sign-off.

.. table:: P16 and P17

   ==================================  ============  ============
   Figure                              P16           P17
   ==================================  ============  ============
   Hold buffers after the tree         2,181         534
   Hold buffers, final                 3,739         829
   Placed cells                        26,013        23,103
   Cell area (um2)                     3,725.5       3,537.6
   Setup at SS (ps)                    +9.9          +10.4
   Hold at SS (ps)                     +13.7         +13.6
   Hold at TT (ps)                     +10.8         +14.0
   Hold at FF (ps)                     +5.4          +7.6
   Power on the workload (mW)          109.69        109.48
   Leakage (mW)                        2.088         2.087
   Flop insertion at SS (ps)           267.1         266.2
   Flop insertion at FF (ps)           165.4         164.3
   Static IR drop                      0.62%         0.62%
   ==================================  ============  ============

``make hold-classes`` classes P17's hold cells as below (FF, sign-off's
extraction, times in ps), beside P16's buffers of record R11.

.. table:: Hold cells of P17 by class

   ======================================  =====  =====  =====  ======  =======  =========
   Class                                   P16    P17    Ends   Launch  Capture  Need mean
   ======================================  =====  =====  =====  ======  =======  =========
   scan link                               2,896  385    387    151.6   174.8    +3.7
   ``res_*`` input to register             639    256    256    167.0   174.6    -8.7
   register to register, beyond a gate     108    117    117    155.3   186.9    +8.2
   ``cmd_*`` input to register             60     48     48     172.0   166.5    +8.5
   ``ld_*`` input to register              31     21     84     187.0   173.5    +23.1
   other                                   5      2      2      --      --       --
   ======================================  =====  =====  =====  ======  =======  =========

The scan links that still take a cell are those under the eco stage's
10 ps margin on the extraction. Each endpoint now takes one cell.

The first sign-off run passed every check but ``record``, whose cell area
had moved by 5% from the recorded 3,725.5 um2. The placement figures were
recorded again (``--only placement --record``), and the whole run was
repeated.

3. Open
=======

Hold at SS is 0.1 ps under P16's figure, on the ``cmd_wr_src[3]`` input
to its command register, a path with one input buffer and no hold cell
whose slack follows the tree's arrival at the reference register. A
threshold swap of that input buffer on the routed database would recover
it, and is not yet a stage of the partition's flow.

Leakage is unchanged, because the 2,910 fewer hold cells are small RVT
cells next to 16 macros and 18,868 logic cells.
