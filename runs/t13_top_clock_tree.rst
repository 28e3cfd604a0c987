.. ============================================================================
.. t13_top_clock_tree.rst    Top clock tree in three balanced groups
.. ============================================================================

=======================================
T13 Clock tree and global route of trf_top
=======================================

1. Cause
========

The tree of run T11 put the four partitions on the register tree and let
the tree builder delay every register branch by the partitions' own
insertion. The top's registers then spread from 717 to 982 ps at SS, hold
repair stopped at 13,400 buffers, and setup missed by 351 ps. The row
clock gates were clocked 140 to 220 ps ahead of their flops, which took
that time from the load and store enables.

2. Fix
======

The partitions' ``clk`` pins leave the clk net before the tree is built
and hang on a trunk of their own: BUFx12 every 110 um from the west-edge
port to the middle of the spine, and an H of two branch buffers to the
four pins, which sit symmetric about the spine. The tree builder then
builds the register trees alone, with ``-balance_levels`` so that the
levels under the row clock gates match those of the free registers. Three
groups of flops hang on the port after that: the free registers, the
gated registers and the partitions' flops (clk pin plus the partition's
mean insertion from its clock report, 195.1 ps at SS and 113.1 ps at FF).
``flow/trf_top/clock_groups.tcl`` measures their means and puts delay
buffers ahead of the early groups, on the tree's estimate at the ``cts``
stage and again on the global route's parasitics at ``groute``.

Two other ways were tried and left. Splitting each row clock gate into
eight gates of 32 flops left the gates 130 to 280 ps early, spread the
registers over 131 ps, and hold repair then failed legalization
(DPL-0036 after 9,773 buffers). Moving the gates to the notch corner had no
effect, since the tree builder places a gate at its flops' centroid.

The global-route stage now reads the SDC after the routed parasitics are
estimated. Read before, the port budgets' reference register sat 110 ps
after the routed mean, which alone put ``st_pop`` 50 ps further out.

3. Results
==========

The table below gives the group means and slack at each step (SS and FF,
functional mode, worst over both corners).

.. table:: Clock groups and slack of trf_top (T13)

   ===========================  ===================  ===================  ====================
   Figure                       Tree (placement)     Global route         After balance
   ===========================  ===================  ===================  ====================
   Free registers, SS / FF      559.6 / 336.4 ps     575.4 / 346.2 ps     599.0 / 359.9 ps
   Gated registers, SS / FF     549.6 / 345.9 ps     588.7 / 374.6 ps     587.0 / 373.6 ps
   Partition flops, SS / FF     556.1 / 343.9 ps     566.0 / 348.5 ps     590.7 / 362.8 ps
   Delay buffers added          0                    --                   1 free, 1 partition
   Worst setup slack            -7.1 ps              -63.8 ps             -38.6 ps
   Setup TNS                    -13.4 ps             -136.2 ps            -113.5 ps
   Worst hold slack             +1.5 ps              -23.8 ps             -10.1 ps
   Hold buffers                 6,897                --                   --
   ===========================  ===================  ===================  ====================

The tree-stage column is after setup and hold repair on placement
parasitics. The global-route column is after setup repair on the guides
(from -108.9 ps). Hold is not repaired on the guides, since
``repair_timing -hold`` spent ten minutes in its first iteration over
1,266 endpoints there and was stopped.

4. Open
=======

The worst setup path runs from ``st_ready`` through the pop logic to the
``st_pop`` pins of the outer partitions, which the RTL keeps
combinational across the top (``u_part3/st_pop``). Hold misses of about
10 ps remain on the guides. All figures here rest on estimated wires and
on the partition's views, and are estimates.
