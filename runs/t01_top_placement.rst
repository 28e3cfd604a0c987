.. ============================================================================
.. t01_top_placement.rst    First placements of the top level
.. ============================================================================

===============================
T01 to T08 Placement of trf_top
===============================

1. Views
========

Every run reads the partition abstract that the partition flow had written
from its placement (153.09 x 88.56 um, with the ``cmd_cp_*`` pins), copied
aside so that partition runs could not change it between top runs. T01 to
T03 used a stand-in sensor view made from the sensor's figures (12 x 8 um,
M6 supply, trim set up 300 ps before the edge, code 1.2 ns after it). From
T04 on, the runs read ``views/trf_sensor.lef`` and
``views/trf_sensor_ss.lib``.

The partition's SS view carries a clock tree path of 767 ps (rise), the
delay of its clock net before a tree is built. Read as written, it is
charged to every path into a partition. A first try on a view taken from an
earlier partition placement reported, for a command bit:

.. code-block:: text

   -1100.8  -24.8   macro clock tree delay
     -51.0  -75.8   library setup time
                    -589.8   slack (VIOLATED)

Until the top's own tree is built, the placement reads a run-time copy of
the view without its clock tree path (``flow/trf_top/open.tcl``), so the
partition pins are timed at the ideal clock, as the top's own registers.
Every figure below rests on this abstract and is an estimate.

2. The store ready path
=======================

T01 was the first placement of the committed RTL. Its worst paths all
started at ``st_ready``:

.. code-block:: text

   -108.5 clk  st_ready -> u_part3 (st_pop)   arrival 954.5
    -51.4 clk  st_ready -> u_part2 (st_pop)   arrival 897.3
    -33.1 clk  st_ready -> u_part1 (st_pop)   arrival 879.1

``st_ready`` arrives 500 ps after the edge and reaches ``st_pop`` of all
four partitions through two gates, and the partition view asks 230 ps of
setup at ``st_pop``. That leaves 346 ps of the 1,111 ps period for the top,
in which ``st_pop`` must spread from the notch corner to ``u_part0`` (about
200 um west) and ``u_part3`` (about 165 um east). This is a long RTL path:
it is single-cycle by design (``trf_row_port``), and it would close with
margin if ``st_ready`` were registered before it reaches the partitions.

The flow made it worse. The two registers in the fan-in of ``st_pop``
(``st_avail_reg`` and ``u_row_port.st_full_reg``) were placed at x = 170 um
with the sequencer, so ``st_ready`` went 177 um west to its gates and then
340 um east to ``u_part3``.

T02 and T03 held rename and the sequencer (1,620 registers) at the spine's
north end with a placement region, first inclusive, then exclusive. Global
placement stopped in both:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum, and the HPWL has significantly worsened.
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0100.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Regions were dropped. From T04 on, the placement seeds the fan-in registers
of every ``st_pop`` pin at the notch corner and holds them there through
global placement. The gates followed them to the corner, and the path lost
12 ps only, because its last net was left as one 180 um wire with 409 ps of
slew at ``u_part3``. The partition view gives its pins no slew limit, and
``repair_timing`` removed the buffers that had cut that wire. T07 holds
every slew in the placement session to 150 ps, cuts wires at 100 um and
keeps ``repair_timing`` from removing buffers. The path then met timing.

3. The throttle and the core reset
==================================

T05 also seeded the core reset synchronizer at the notch corner, since its
output gates handshake outputs on three edges. ``eng_throttle`` then failed
by 206.1 ps: the throttle register had followed the register port to the
west edge at (23, 182) um, 470 um from its pin, and the reset now crossed
the die to meet it. T06 dropped the reset seed and seeds the fan-in
registers of ``eng_throttle`` beside the sensor instead, next to the pin.
The reset synchronizer stays at the ``rst_n`` pin, which T01 and T04 showed
to cost at most 32 ps on ``eng_throttle``.

4. Results
==========

The runs are compared in the table below. Slack is at SS with placement
parasitics and ideal clocks. Cells and area count the top's own cells,
without taps, endcaps and blocks.

.. table:: Top placement runs

   ====  ====================================  ========  ========  =======  ======  ========
   Run   Change                                WNS ps    TNS ps    Hold ps  Cells   Area um2
   ====  ====================================  ========  ========  =======  ======  ========
   T01   first placement                       -108.5    -193.0    +19.9    28,961  3,889.4
   T02   inclusive region for the sequencer    --        --        --       --      --
   T03   exclusive region                      --        --        --       --      --
   T04   st_pop registers seeded               -96.2     -136.8    +19.9    29,515  3,984.5
   T05   reset synchronizer seeded too         -206.1    -1,949.3  +19.9    31,358  4,345.9
   T06   throttle register seeded instead      -87.7     -114.8    +19.9    31,759  4,391.0
   T07   slew 150 ps, no buffer removal        -2.8      -5.2      +19.9    37,341  5,005.2
   T08   scan ties split, test_mode repaired   -2.8      -5.2      +19.9    37,674  5,020.8
   ====  ====================================  ========  ========  =======  ======  ========

In T07 and T08 the worst paths are inside rename, from the queue's output
register to the reference counts (``queue_op[19]_reg`` to
``u_rename.count_q[1][5]_reg``, -2.8 ps). In T08 the paths from
``st_ready`` keep 4.6 ps or more (the worst ends at ``st_avail_reg``),
``eng_throttle`` 9.8 ps, the broadcast to ``u_part3`` 500 ps and the load
row to ``u_part0`` 627 ps. The slew limit added 5,600 cells and 614 um2
over T06. The goal of this step was a worst slack no worse than -56 ps, and
T08 meets it with the partition view and the caveats above.

T07 still listed 4,236 slew violations, all but 61 of them on the scan
inputs, which one tie cell drove until the chains are stitched, and four on
``test_mode`` into the partitions, which the repair left alone under case
analysis. T08 splits the tie as the partition flow does (325 tie cells, one
for each 10 um square of flops) and lifts the case analysis of
``test_mode`` for the repair, as of ``scan_en``. It leaves 57 violations of
the session's own 150 ps limit, the worst at 186 ps, and none of the kit's
320 ps. ``scripts/check_top_floorplan`` passes on the T08 database.

5. Not checked
==============

No run has a clock tree, so hold is at ideal clocks only. No run was
routed, and the static drop of the grid was not analysed. The partition and
sensor views are the only timing of those blocks, and the partition's SS
view comes from its placement. The RTL changed between runs, and each run
used a fresh synthesis (22,621 to 23,190 cells).
