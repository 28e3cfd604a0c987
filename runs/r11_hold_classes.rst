.. ============================================================================
.. r11_hold_classes.rst    Hold and repair buffers of release 1.0 by cause
.. ============================================================================

===================================================
R11 Hold and repair buffers of release 1.0 by cause
===================================================

1. Run
======

Release 1.0 holds 30,000 hold buffers: 3,739 in each partition (run P16)
and 15,042 in the top (run T26). ``scripts/hold_classes.tcl`` was run on
the final databases of the clean build of commit c5ac154, at FF with
sign-off's extraction (``parasitics/FF.spef`` of each level's sign-off
run), and on each level's tree stage database (``cts/tree.odb``), which is
written after the tree and before any repair, at FF on the placement
estimate. The first run classes every hold, port and repair buffer by the
ends of the paths it serves. The second classes every endpoint under the
flow's 5 ps repair margin, which is the hold need that the repair met.
The counts by stage come from ``scripts/cell_count.tcl``.

A buffer is classed by the cells beyond the buffers on both sides of it.
Where a gate lies at either end, the worst hold path through the buffer
gives the class ("beyond a gate"). For each class the table gives the
endpoints, the mean early clock arrival at the launching register and the
mean late arrival at the capturing one, the common path credit of the
timer, and the need: the endpoint's slack less the delay of the hold
buffers on its worst path, so the slack that it would have without them.
For an input port the launch is the port's arrival, which counts from the
reference register of the port budget. For a path out of a partition it
is the early arrival at the partition's clk pin, since the view's arcs
carry the partition's own tree.

2. Hold buffers by stage
========================

The table below counts hold buffers in the database that each stage
wrote.

.. table:: Hold buffers by stage, release 1.0

   ============================  ===========  ========
   Stage                         P16          T26
   ============================  ===========  ========
   tree, before repair           0            0
   tree, after repair            2,181        8,367
   global route                  2,360        8,367
   detailed route                2,360        8,367
   eco round 1                   3,739        13,064
   eco round 2                   --           15,042
   final                         3,739        15,042
   ============================  ===========  ========

The top's first eco round found hold at -83.8 / -71.1 / -63.5 ps at SS /
TT / FF on the extraction and repaired it to a 20 ps margin. The
partition's eco stage found -12.7 / -6.4 / -3.8 ps and repaired to 10 ps,
which took 1,379 buffers on 1,391 endpoints.

3. Classes of the final databases
=================================

The hold buffers of P16 fall into the classes below (times in ps, at FF
on the extraction).

.. table:: Hold buffers of P16 by class

   ======================================  =======  =====  ======  =======  =====  =========  ==========
   Class                                   Buffers  Ends   Launch  Capture  CRPR   Need mean  Need worst
   ======================================  =======  =====  ======  =======  =====  =========  ==========
   scan link                               2,896    2,778  152.5   176.2    10.8   +3.3       -22.3
   ``res_*`` input to register             639      256    168.1   175.7    0.0    -10.9      -18.3
   register to register, beyond a gate     108      101    157.0   186.7    10.3   +5.9       -0.4
   ``cmd_*`` input to register             60       50     173.1   166.6    0.0    +7.4       -3.1
   ``ld_*`` input to register              31       124    188.1   174.5    0.0    +21.0      +15.4
   register to macro ``waddr_in``          4        3      145.5   126.7    0.0    +8.0       +3.4
   scan input to first flop                1        1      173.1   170.8    0.0    +10.6      +10.6
   ======================================  =======  =====  ======  =======  =====  =========  ==========

The hold buffers of T26 fall into the classes below.

.. table:: Hold buffers of T26 by class

   ======================================  =======  =====  ======  =======  =====  =========  ==========
   Class                                   Buffers  Ends   Launch  Capture  CRPR   Need mean  Need worst
   ======================================  =======  =====  ======  =======  =====  =========  ==========
   ``ld_*`` input to register              5,595    1,024  407.2   464.5    0.0    -45.2      -70.9
   scan link                               3,764    3,402  409.6   464.0    46.8   +10.8      -56.9
   ``res_*`` input to partition ``res_*``  2,699    1,024  407.2   317.8    0.0    -23.3      -56.0
   partition ``st_*`` to register          1,049    683    269.0   466.4    0.0    -7.7       -33.9
   register to partition ``ld_*``          998      195    411.5   309.1    0.0    +5.3       -23.5
   register to register                    549      169    378.2   478.0    26.2   +20.8      -28.1
   ``op_*`` input to register              260      17     402.5   442.7    18.0   +40.6      +19.6
   ``reg_*`` input to register             76       22     407.2   444.6    0.0    -7.8       -51.7
   register to ``st_*`` output             19       19     396.3   407.2    0.0    +36.7      +35.4
   sensor synchronizers                    13       7      300.0   345.3    18.1   -9.9       -44.9
   ``st_*`` input to register              8        --     --      --       --     --         --
   register to partition ``cmd_*``         7        5      399.1   343.8    0.0    -6.1       -16.7
   scan input to first flop                5        1      407.2   451.4    0.0    -26.8      -26.8
   ======================================  =======  =====  ======  =======  =====  =========  ==========

The port buffers are one BUFx2 on every switching port: 1,358 in the
partition (512 on ``opnd_*``, 256 each on ``st_*``, ``ld_*`` and ``res_*``,
66 on ``cmd_*``, 12 on scan, reset and control ports) and 5,241 in the top (2,048 on the
partitions' ``opnd_*`` outputs, 1,025 on ``st_*``, 1,024 each on ``ld_*``
and ``res_*``, the rest on ``op_*``, ``reg_*``, scan and ``eng_*``). The
signal slew rule wants a buffer at each port, so none of them is a
candidate.

The other repair buffers, 1,058 in the partition and 6,654 in the top,
are those of repair_design and setup repair. In the top, 1,228 sit on the
load rows from the notch registers to the partitions' ``ld_*`` pins and
302 on the command broadcast, where wires run 150 to 450 um, 287 on the
store rows to the notch, 1,246 between registers and gates, and 344 on the
``scan_en`` tree to the flops' SE pins. In the partition, 313 sit on the
macro inputs and 271 between gates. They were already in the tree stage's
database (1,056 and 6,387), so they come from wire length and slew rather
than from hold.

4. Hold need before repair
==========================

On the tree stage's database, before any repair, the endpoints under the
5 ps margin fall into the classes below (FF, placement estimate). The sum
is the total hold delay that the repair had to add.

.. table:: Hold need at the tree stage, release 1.0

   ======  ======================================  =====  ======  =======  =====  =========  ==========
   Level   Class                                   Ends   Launch  Capture  CRPR   Need mean  Need sum
   ======  ======================================  =====  ======  =======  =====  =========  ==========
   P16     scan link                               1,567  171.2   198.3    11.8   -3.4       -5,352
   P16     ``res_*`` input to register             256    187.2   194.4    0.0    -15.2      -3,900
   P16     register to register                    43     170.5   214.7    13.3   -3.5       -152
   T26     ``ld_*`` input to register              1,024  377.7   428.1    0.0    -48.3      -49,447
   T26     ``res_*`` input to partition            1,020  377.7   272.7    0.0    -15.4      -15,751
   T26     scan link                               528    378.1   433.0    30.5   -10.0      -5,260
   T26     partition ``st_*`` to register          439    237.2   434.3    0.0    -9.8       -4,305
   T26     register to partition ``ld_*``          305    375.0   277.2    0.0    -11.8      -3,600
   T26     ``op_*`` input to register              46     377.7   439.4    0.0    -51.3      -2,359
   T26     other                                   78     --      --       --     --         -1,001
   ======  ======================================  =====  ======  =======  =====  =========  ==========

5. Causes
=========

Five causes account for the hold buffers.

The scan chains were stitched by location after placement, before the
tree existed, so consecutive flops often sit on different leaves of the
tree. Half of those links capture later than they launch. At the tree
stage 1,567 partition links and 528 top links were under the margin, and
the flow repaired them on the placement estimate. On the extraction most
of these buffers are not needed: the scan links of P16 would have +3.3 ps
of hold on average without them, and those of T26 +10.8 ps.

Every top input port carries a budget whose minimum is 0 ps from the
reference register, and the timer gives a path from a port no credit for
the clock path that the reference register shares with the capturing
register (CRPR 0.0 in every port class). The 5% early and late derates
then act on the whole insertion, about 400 ps at FF, on both sides, which
costs about 40 ps. Each of the 1,024 ``ld_*`` and 1,024 ``res_*`` paths
needs 15 to 70 ps, and they take 8,294 of the top's hold buffers.

The partitions' trunk and the top's tree part at the clk port, so a path
between the top and a partition shares no clock path either (CRPR 0.0 on
the ``st_*``, ``ld_*`` and ``cmd_*`` classes). The same derates cost
about 40 ps at FF on 2,054 buffers' worth of such paths, and some 65 ps of
setup at SS.

The hold repair inserts BUFx2 cells only, because the platform's dont-use
list bars every ``*xp*`` cell and with it the delay cells HB1xp67 to
HB4xp67. A BUFx2 gives 13 ps at FF, so an ``ld_*`` path took 5.5 cells.
HB4xp67 gives 34 ps for 1.4 times the area.

The routed clock moved against the balance of the tree stage. The top's
first eco round added a BUFx12 at each partition clk pin, sink buffers on
five leaf nets and five delay steps ahead of the top's register groups,
whose means had spread by 68 ps. Hold moved from -40.9 ps at global route
to -83.8 ps, and the round repaired it to a 20 ps margin with 4,697
buffers. The second round added 1,978 more. In the partition the same
shift, with a 10 ps margin, took 1,379 buffers.

6. Fixes
========

Three of the causes are addressed first, each judged at the tree stage
by hold buffers and need:

- The scan chains are reordered on the built tree
  (``flow/common/scan_order.tcl``). Each chain keeps its flops, its first
  and its last, and takes the flops between leaf net by leaf net, the
  latest leaf first, so that a link between leaves never captures later
  than it launches.
- Hold repair frees the HB delay cells while it runs
  (``flow/common/hold_repair.tcl``).
- The top's tree stage puts a BUFx12 beside each partition clk pin, so the
  trunk that the groups are balanced against is the one that is routed.

On P16's tree, the reorder took the scan links under the margin from
1,567 to 226 and their need from -5,352 to -514 ps, and the hold buffers
of the tree stage from 2,181 to 780. With the delay cells as well they
came to 534. On T26's tree the reorder took the links under the margin
from 528 to 59 (-5,260 to -403 ps), and with the delay cells the tree
stage's hold buffers came to 3,744 against 8,367, and to 3,316 with the
partition pin buffers as well (run T27). The port paths and the trunk are
unchanged by these fixes. The runs that follow are P17 and T28 (records
P17 and T28).
