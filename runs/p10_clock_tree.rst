.. ============================================================================
.. p10_clock_tree.rst    Partition clock tree and the early macro clock
.. ============================================================================

=======================================
P10 Clock tree of trf_part
=======================================

1. Run
======

``make part-cts`` reads the stitched database at SS and FF, puts a
``BUFx2`` on every switching port, builds the tree with ``BUFx4`` to
``BUFx12`` (LVT) on an M5 wire estimate, hangs the 16 macros on a branch
of their own, sources the functional SDC again with the tree built and
repairs setup and hold at both corners. The 32 macro clock pins (``rclk``,
``wclk``) leave the clock net before the tree is built, because the tree
builder would give them a tree of their own. The macros must lead the
flops by 60 to 120 ps.

2. First tap
============

The first script hung each group of four macros on one ``BUFx4``, fed from
the tree net whose arrival suited the target. The search also walked
through the clock gates, and took a gated net:

.. code-block:: text

   cts: group 0 macros tapped from clknet_0_store_head_clk (222.4 ps, 79.5 um away)
   cts: mean flop arrival 332.1 ps, macros clocked -269.7 to -260.5 ps ahead at SS
   [INFO RSZ-0032] Inserted 7296 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Every macro clock pin loads 25 fF (Liberty ``capacitance : 0.025`` pF), so
eight of them on one ``BUFx4`` clocked the macros 265 ps late, and hold
repair into the macro inputs ran out of buffers. A ``BUFx8`` for each
facing pair still gave a slew of 180 ps at SS:

.. code-block:: text

   4  103.69  179.79   94.30 1385.31 ^ macro_clk_pair_0_0/Y (BUFx8_ASAP7_75t_L)

3. Fix
======

The macro branch now has one ``BUFx12`` for each row of macros (banks 0
and 1 below, 2 and 3 above) and one ``BUFx12`` at the pin edge of each
macro. The row driver is fed only from nets of the ungated tree: the search
stops at every clock gate. The branch delay (about 130 ps at SS) is
measured once the branch is built, and a row whose mean lead is outside 75
to 105 ps moves its driver to the tap that shifts it by the error. In the
final run both rows hang on the root net of the H tree:

.. code-block:: text

   cts: macro row 0 fed from clknet_0_clk (104.9 ps, 16.4 um away)
   cts: macro row 1 fed from clknet_0_clk (104.9 ps, 30.0 um away)
   cts: macro row 0 leads by 98.2 ps
   cts: macro row 1 leads by 96.6 ps

4. Clock gate enables
=====================

The tree builder treats the 18 clock gates as macros (``Clock net "clk"
for macros has 18 sinks``) and builds the gated subtrees below them, so
the gates are clocked about 190 ps ahead of their flops. Their enables from
``st_pop`` and ``ld_push`` (611 ps outside the partition) then have the
least time. With the kit's RVT gate the worst of them stayed negative at
global route, which repair did not mend:

.. code-block:: text

   groute: after repair round 3 setup -16.6 ps, tns -27.7 ps, hold 5.0 ps
   Endpoint: g_store[3].u_gate.u_icg    -16.6   slack (VIOLATED)

The gates are now swapped to ``ICGx1_ASAP7_75t_L`` before the tree. Its
enable setup is about 15 ps shorter at SS (40.6 against 57.2 ps at the
smallest slews in the kit's tables), and the final repair keeps a setup
margin of 40 ps.

5. Results
==========

The table below compares the first tap with the final tree. Figures are
from the ``cts`` and ``groute`` stage reports at SS (setup) and at SS and
FF together (hold), with placement parasitics after the tree and global
route parasitics after global route.

.. table:: Clock tree of trf_part

   ===============================  ======================  ======================
   Figure                           First tap               Final tree
   ===============================  ======================  ======================
   Macro lead over the flop mean    -270 to -261 ps         94.4 to 110.4 ps
   Mean flop arrival (SS)           332.1 ps                330.3 ps
   Hold buffers after the tree      7,296, stopped          2,181
   Worst setup slack after tree     --                      +45.1 ps
   Worst hold slack after tree      --                      +2.8 ps
   Setup, hold at global route      --                      +31.1 ps, +1.5 ps
   Design area after the tree       --                      7,423 um2 (57%)
   ===============================  ======================  ======================

The port buffers added 586 input and 772 output ``BUFx2`` cells. Global
route on M2 to M6 with a layer adjustment of 0.25 had no overflow at 28.1%
usage, and its repair added 179 hold buffers in one round. Most hold
buffers sit on scan links between flops of different gated subtrees. The
lead is measured at SS with an M5 wire estimate. The routed figures at
every corner are in P12.
