.. ============================================================================
.. t11_top_clock_tree.rst    Top clock tree against the partition trees
.. ============================================================================

=================================
T11 Clock tree of trf_top
=================================

1. Run
======

``make top-cts`` reads the T10 database at SS and FF and builds the clk and
``sensor_clk`` trees with ``BUFx4`` to ``BUFx12`` (LVT) on an M5 wire
estimate. The routed partition's views did not exist, so every run below
reads the views written from the placed partition (``abstract``), in a
run-time copy described in section 2. Every figure here rests on that copy
and on placement parasitics, and is an estimate.

2. Partition clock model
========================

The partition's mean flop arrival was measured on its clock-tree database
(P10) with ``mean_clock_arrival`` and placement parasitics. The load of its
clk port is the wire to its two root buffers.

.. table:: Partition clock figures used by the top

   =====================================  ==========
   Figure                                 Value
   =====================================  ==========
   Mean flop arrival, SS                  349.3 ps
   Mean flop arrival, FF                  224.6 ps
   Load at the clk pin (SS)               21.0 fF
   =====================================  ==========

The placed views carry the unbuffered clock net as their clock tree path
(767 ps, 886 fF) and were written at an ideal clock. The first timing of a
built tree showed that OpenSTA does not add the clock tree path to a
block's arcs, so the partition was timed as if its flops sat on its pin:

.. code-block:: text

    14.7 1680.6 ^ u_part3/clk (trf_part)
  -230.0 1415.5   library setup time
         -469.9   slack (VIOLATED)

The copy now moves every arc by the partition's arrival (clock to output
349.3 ps later, setup 349.3 ps earlier, hold 349.3 ps later at SS) and
sets the clock tree path and the pin load to the figures above.

3. Feeding the partitions
=========================

Four ways of feeding the four clk pins were tried with the tree alone.

.. table:: Partition flop arrival against the top mean, SS

   ================================  =========  =========  =========  =========  ==========
   Feed                              u_part0    u_part1    u_part2    u_part3    Top mean
   ================================  =========  =========  =========  =========  ==========
   Nearest register-tree net         +4.8       +6.7       +37.3      +397.6     568.3
   Own BUFx12 trunk from the port    -23.5      +91.7      +111.8     +226.1     568.3
   Tree builder, view's tree path    -0.4       +50.9      -9.1       +31.0      850.4
   Tree builder, no insertion delay  +317.3     +266.9     +259.7     +432.3     629.8
   ================================  =========  =========  =========  =========  ==========

The register tree's nets near the east pair arrive too late for a partition
whose own tree takes 349 ps, and a trunk of 60 um stages from the port was
too slow for them as well. The tree builder, given the clock tree path in
the view, put the partitions on a trunk from the port and delayed the
register trees to match, which lands every partition within 51 ps of the
top mean. The cost is a deep top tree: registers at 717 to 982 ps at SS,
with 60 delay buffers. Without the insertion delay
(``-no_insertion_delay``) the register trees are shallower, but the
partitions land 260 to 432 ps late, and the hold repair that followed
filled the rows until legalization failed (DPL-0036).

4. Repair
=========

Repair with ``scan_en`` free first met the scan ports. The functional SDC
gives them the shift mode's 3,000 ps, so ``repair_timing`` started at
-2,925.7 ps on ``u_sensor_if.code_source[7]_reg/SI`` and made no progress.
The repair session now sets the scan ports false, because the chains are
timed in the shift mode.

Setup then started at -358.4 ps on 401 endpoints, led by the load-row clock
gates:

.. code-block:: text

   Startpoint: ld_valid (input port clocked by clk)
   Endpoint: u_row_port.g_load[3].u_load_gate.u_icg
      3.9 1896.8 ^ u_row_port.g_load[3].u_load_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -104.6 1757.2   library setup time
          -366.3   slack (VIOLATED)

The gates are clocked 140 to 220 ps ahead of the gated flops, and
``ld_valid`` arrives 500 ps after the mean register, so the enable has
about 250 ps for its 580 ps of buffered wire from the notch. In two runs,
one bounded to 20 passes, ``repair_timing -setup`` stayed in its first
pass for more than four minutes and was stopped. The stage now repairs
design rules and hold only.

5. Results
==========

The table below compares the placement (T09, ideal clocks) with the tree
stage, both at placement parasitics. Slack is the worst over SS and FF
in the functional mode.

.. table:: trf_top before and after the tree (T11)

   ====================================  ==============  ==============
   Figure                                T09 placement   T11 tree
   ====================================  ==============  ==============
   Worst setup slack                     -2.8 ps         -351.3 ps
   Setup TNS                             -5.2 ps         -8,385.6 ps
   Worst hold slack                      +19.9 ps        -9.5 ps
   Mean top flop arrival, SS             --              847.6 ps
   Mean top flop arrival, FF             --              510.0 ps
   Partition flops, SS                   --              841.6 to 902.4 ps
   Hold buffers                          --              13,400
   ====================================  ==============  ==============

.. code-block:: text

   [INFO RSZ-0032] Inserted 13400 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   cts: setup -351.3 ps, tns -8385.6 ps, hold -9.5 ps

Hold repair stopped at 30% of the cells, with most of the misses on scan
links between registers of the deep, delay-balanced branches. At 10% it
had stopped at -91 ps.

6. Open
=======

The functional paths that miss on this tree are listed below, from
``find_timing_paths`` on the T11 database with placement parasitics,
grouped by endpoint (bus indices folded).

.. table:: Setup misses after the tree (T11, functional mode, SS)

   ==================================================  =========  ===========
   Endpoints                                           Count      Worst ps
   ==================================================  =========  ===========
   ``u_row_port.g_load[*].u_load_gate.u_icg/ENA``      4          -353.7
   ``u_cow_seq.store_held_q[*]_reg/D``                 3          -140.6
   ``u_part0/st_pop``, ``u_part3/st_pop``              2          -112.3
   ``st_avail_reg/D``                                  1          -102.9
   ``u_rename.count_q[*][*]_reg/D``                    174        -95.6
   ``u_row_port.g_store[*].u_store_gate.u_icg/ENA``    3          -93.8
   ``u_rename.block_q[*][*]_reg/D``                    79         -52.9
   ==================================================  =========  ===========

The same listing shows the first SI of every top chain and the four top
``scan_out`` ports at -2,137 to -3,025 ps in the functional mode, because
the functional SDC gives the scan ports the shift mode's 3,000 ps and
OpenSTA keeps the SI setup check with ``scan_en`` held low. Before the
stitch these SI pins were tied, so placement did not see it. Sign-off of
the functional mode will fail on them until the functional SDC gives the
scan ports a functional budget or leaves them unconstrained by a written
exception.


The tree is not fit for routing. Setup at the clock-gate enables needs the
gates clocked later (a gate placed under its own leaf buffer), or the load
enable registered before the gate, and not route-level repair. The 13,400
hold buffers come from the skew between the delay-balanced branches, and a
tree with shallower balancing (the partitions fed early by a faster trunk,
the register trees left undelayed) should need far fewer. Clock slew at
the register pins was not read on this tree.
