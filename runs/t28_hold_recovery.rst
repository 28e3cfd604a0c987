.. ============================================================================
.. t28_hold_recovery.rst    Top rebuilt on P17 with one eco round
.. ============================================================================

=========================================
T28 Top rebuilt on P17 with one eco round
=========================================

1. Run
======

T28 is ``trf_top`` built by make from its floorplan on P17's routed views,
at commit 91dbaff, with the changes of record R11: the scan chains
reordered on the built tree, hold repair free to use the HB delay cells,
a BUFx12 at each partition clk pin from the tree stage on, and one eco
round before the threshold swap. The synthesis is T26's, since its inputs
did not change. The back-end stages ran on 10 threads and the routes on
12 (CPUs 0 to 11).

2. Tree stage and routes
========================

The tree stage reordered the four chains with 8 links that capture more
than 4 ps after they launch, and its hold repair took 2,702 cells against
T26's 8,367. The table below follows hold and the cell counts through the
stages (hold in ps, SS / TT / FF where three are given).

.. table:: T28 by stage

   ==============================  ==========================  ============  ============
   Stage                           Worst setup, hold           Hold cells    Placed cells
   ==============================  ==========================  ============  ============
   tree, after repair              +11.4, +2.1                 2,702         39,823
   global route, balanced          -26.0, -31.9                2,702         39,831
   detailed route, extracted       -34.9, -61.6 / -71.3 /      2,702         39,831
                                   -78.1
   eco, after clock edits          -36.5, -109.9 / -82.4 /     2,702         --
                                   -88.1
   eco, after repair               +5.8, +40.3 / +28.2 /       9,159         46,291
                                   +20.0
   ==============================  ==========================  ============  ============

The detailed route's worst hold paths are the result inputs of
``u_part0`` (-78.1 ps at FF), which read -31.9 ps at global route. The
global route stage had put a delay buffer ahead of the partitions' clock
on its own parasitics, and the eco round took it out again on the
extraction (38.7 ps at SS), then added two delay steps ahead of the top's
register groups. Those edits moved hold by up to 48 ps at SS before the
repair.

.. code-block:: text

   eco_extract: routed (func) SS setup -34.9 hold -61.6 TT setup 102.1 hold -71.3 FF setup 181.0 hold -78.1
   eco_extract: clk_delay_groute_part_0 taken out of the partitions' clock, 38.7 ps at SS and 19.1 ps at FF
   eco_extract: a delay step ahead of the gated registers, spread 50.5 ps at SS and FF
   eco_extract: a delay step ahead of the free registers, spread 31.3 ps at SS and FF
   eco: before repair (func) SS setup -36.5 hold -109.9 TT setup 92.7 hold -82.4 FF setup 169.1 hold -88.1
   eco: after hold repair (func) SS setup 5.8 hold 40.3 TT setup 146.9 hold 28.2 FF setup 224.4 hold 20.0

3. Hold cells after the eco round
=================================

``scripts/hold_classes.tcl`` on the eco stage's database classes its
9,159 hold cells as below, beside T26's 15,042 (record R11).

.. table:: Hold cells of T28's eco stage by class

   ======================================  =======  =======
   Class                                   T26      T28
   ======================================  =======  =======
   ``res_*`` inputs to the partitions      2,699    2,348
   scan link                               3,764    2,186
   ``ld_*`` inputs to the load rows        5,595    1,768
   load rows to the partitions' ``ld_*``   998      1,556
   partitions' ``st_*`` to the store rows  1,049    618
   store rows to the ``st_*`` outputs      19       251
   register to register                    549      205
   ``op_*`` and ``reg_*`` inputs           336      198
   other                                   33       29
   ======================================  =======  =======

The scan links that the tree stage had freed took 2,186 cells again in the
eco round. Only 137 of the 5,173 links on the tree stage's database cross
between two clock gates' registers or between gated and free registers
(counted by walking each flop's clock net up to its gate or the port),
so the group delay steps explain few of them.
The eco stage repairs to a 20 ps margin, and on the detailed route's
extraction the scan links that took a cell would have had +16.8 ps of
hold on average without it (the new cells' own nets are not in that
extraction, so the figure is an estimate). Nearly every link under the
margin took one. The same holds for the 205
cells between registers and the 251 on the store rows' outputs.

4. Result
=========

The eco route took 1 h 50 min and left one router violation (the release
route left none). On its extraction hold met at every corner after the one
round, and setup missed at SS on the row port's clock gate enables and on
sequencer paths. The threshold swap stage made 30 swaps and left setup at
-54.0 ps, beyond what swaps can mend.

.. code-block:: text

   eco_extract: routed (func) SS setup -65.4 hold 23.6 TT setup 73.5 hold 15.3 FF setup 153.6 hold 3.7
   eco_vt: pass 5, 0 swaps setup SS -54.0 TT 79.3 FF 156.9 hold SS 23.6 TT 15.3 FF 3.7

The worst setup endpoints of that extraction are listed below (SS).

.. table:: Worst setup endpoints of route1's extraction

   ====================================================  ==============
   Endpoint                                              Slack (ps)
   ====================================================  ==============
   ``u_row_port.g_load[3].u_load_gate.u_icg/ENA``        -65.4
   ``u_row_port.g_store[3].u_spare_gate.u_icg/ENA``      -63.3
   ``u_cow_seq.load_ready_q_reg/D``                      -39.9
   ``u_cow_seq.pair_wr_q_reg/D``                         -19.5
   11 more sequencer and rename registers                -13.4 to -0.4
   ====================================================  ==============

The table below sets T28's final database against T26's.

.. table:: T26 and T28

   ============================  ======================  ======================
   Figure                        T26                     T28
   ============================  ======================  ======================
   Eco rounds                    2                       1
   Hold cells                    15,042                  9,159
   Placed cells                  52,048                  46,291
   Hold SS / TT / FF (ps)        +29.7 / +18.7 / +0.2    +23.6 / +15.3 / +3.7
   Setup at SS (ps)              +4.8                    -54.0
   Router violations             0                       1
   ============================  ======================  ======================

T26's figures are sign-off's. T28's are the flow's own extraction
(``flow/trf_top/eco_extract.tcl``), not sign-off's. Sign-off's slack check
alone (``signoff run signoff/trf_top.toml --only slack,clocks``) read hold
at +23.6 / +15.3 / +3.0 ps at SS / TT / FF in both modes, and failed setup
on two endpoints:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 139 s
           fail setup/func/SS: -0.057627 ns (at least 0), ld_valid to u_row_port.g_load[3].u_load_gate.u_icg/ENA; 2 of 12720 endpoints miss, by 0.1152 ns in all

Its clock check failed on port skew, since the eco round's delay steps
left the store rows early:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1153 s
           fail port_skew/func/SS/clk: 0.067693 ns (at most 0.05555), st_data[696]_reg/CLK at 0.5964, mean 0.6641; 254 of 2171 port registers over

The whole sign-off of T28 was not run, since setup misses. On the worst
path the load enable's last buffer (``load_slew15517``, BUFx12) drives
31.9 fF to the gate of column 3, whose ``ENA`` pin sees 310.6 ps of slew
and 102.5 ps of wire, and the gate's setup time grows to 98.1 ps.

With P17's 829 hold cells in each partition, the block holds 12,475 hold
cells against 30,000, where release 1.1 aims at 11,000 at most.

5. Next
=======

One eco round closed hold but not setup. The row port's clock gate
enables and the sequencer paths lost 60 to 70 ps of setup between the eco
stage's estimate (+5.8 ps) and the route, which is the same kind of move
as hold took in T26's first round. The enables' routed wires are long
and slow (section 4), so they need their drivers near the gates before
the route. A second round (``TOP_ECO_ROUNDS=2``) is the fallback.

The eco round, not the tree, now sets the top's hold cells. Three causes
are left, in order of size:

- The eco stage's 20 ps hold margin is meant for the paths whose two ends
  the route moves apart (the ports and the partitions' pins), but it acts
  on every path. Links and paths between registers under the top's own
  tree need about 5 ps, as in the tree stage, which would spare some
  2,500 cells.
- The global route stage balances the groups on its own parasitics, which
  the extraction contradicts by about 40 ps at the partitions' pins. The
  tree stage's balance with the partition pin buffers should stand until
  the extraction.
- The top inputs still pay the derates on the whole insertion (DR-38).
