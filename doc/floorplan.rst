.. ============================================================================
.. floorplan.rst    Top-level floorplan, grid and port environment
.. ============================================================================

=============================
Phrae-TRF top-level floorplan
=============================

``trf_top`` is an L-shaped block in ASAP7. Its four bank partitions sit in a
row along the south edge, mirrored in pairs about a north-south spine of top
logic, and the north-east quarter of the box is left to the core's L1 data
cache. The outline follows from the partition's abstract and the channel
limit of the Phrae-TRF implementation specification, and
``flow/trf_top/floorplan.tcl`` derives every figure below from the abstract
that it reads. The figures in this document come from runs T08 and T09
(``runs/t01_top_placement.rst`` and ``runs/t02_top_ir.rst``), on the
partition abstract written from the partition's placement, and are
estimates.

1. Outline
==========

The die is a rectangle whose north-east corner (the notch) carries a hard
placement blockage and routing blockages on M1 to M7, every layer that the
top uses. Rows are generated only inside the L, so no cell, tap or endcap can
land in the notch. The partition sets the width, and the notch's south face
lies one channel above the partitions. The north half of the box has the
same height as the south half, so the notch is close to a quarter of the box.

The terms of the derivation are given in the table below.

.. table:: Outline terms

   =====================  ==========  ===========================================
   Term                   Value (um)  Source
   =====================  ==========  ===========================================
   Partition width        153.090     ``trf_part`` abstract
   Partition height       88.560      ``trf_part`` abstract
   Edge channel           6.0         west edge to ``u_part0``, ``u_part3`` to east edge
   Pair channel           6.0         ``u_part0`` to ``u_part1``, ``u_part2`` to ``u_part3``
   Spine                  36.0        between ``u_part1`` and ``u_part2``
   South strip            8.1         south edge to the partitions (30 rows)
   Notch channel          8.1         partition north edge to the notch's south face
   Core margin            1.08        die edge to the rows (4 rows)
   =====================  ==========  ===========================================

The outline that follows from these terms is given in the table below. The
notch face is rounded up to a row boundary.

.. table:: Outline

   =====================  =====================================  ==========
   Figure                 Rule                                   Value (um)
   =====================  =====================================  ==========
   Die width              2 edge + 4 partition + 2 pair + spine  672.360
   Notch west face        edge + 2 partition + pair + spine      354.180
   Notch south face       strip + partition + notch channel      104.760
   Die height             2 x notch south face                   209.520
   Notch                  318.180 x 104.760                      24% of box
   =====================  =====================================  ==========

Every channel between a partition and another partition or an edge of the
die, the notch faces included, is at most 12 um. The rows stop 3 um east
and west of every block, and row pieces under 3 um wide are dropped, so
the 6 um channels carry power and wires but no cells. North and south of
the partitions the rows stop two rows (0.54 um) short, so that the south
strip and the notch channel each keep 24 rows (6.48 um) for the operand,
result, load and store rows and their buffers. The sensor keeps its 3 um
row cut on every side.

With the rows 3 um short on every side, the two strips kept 15 rows
(4.0 um). In the rebuild with the spare store rows the strip under the
notch was full: the tree stage's legalisation took 320 hold buffers up to
80 um away, into the east edge channel's 1.9 um row pieces, and their
wires back across ``u_part3`` left the global route with an overflow of
268,276 after five iterations (design review, finding DR-29).

2. Partitions
=============

The partitions are placed with ``place_macro``, which puts each copy, the
mirrored ones included, on the pin tracks. The snap moves a copy by a
fraction of a track from the derived position. The placements are given in
the table below.

.. table:: Partition placement

   ===========  ===========  ==========  ==========
   Instance     Orientation  x (um)      y (um)
   ===========  ===========  ==========  ==========
   ``u_part0``  R0           6.000       8.100
   ``u_part1``  R0           165.120     8.100
   ``u_part2``  MY           354.198     8.100
   ``u_part3``  MY           513.270     8.100
   ===========  ===========  ==========  ==========

The mirrored pair is wired with the local bit order reversed, so the south
pins of all four copies run in the engine's column order, bit 0 at the west.

3. Spine and sensor
===================

The spine is a 36 um column of top logic between ``u_part1`` and ``u_part2``.
It carries the command broadcast from ``trf_cow_seq`` at its north end to the
four partitions' command pins, the spine end of the load rows, and the
sensor.

The sensor ``u_sensor`` (12 x 8 um) is centred in the spine at (330.192,
9.990) um, its south edge on the row grid nearest 10 um above the south edge.
Its keep-outs are given in the table below.

.. table:: Sensor keep-outs

   ===========================  ==============================================
   Keep-out                     Extent
   ===========================  ==============================================
   Hard placement blockage      sensor outline plus 3 um on every side
   Row cut                      3 um from the outline
   Routing blockage, M1 to M4   sensor outline
   Routing blockage, M5         sensor outline up to one M5 pitch (0.048 um)
                                below its signal pins
   Supply                       its M6 pins, joined to the M7 straps above
   ===========================  ==============================================

The sensor's signal pins are M5 stubs along its north edge (0.144 um deep),
so the M5 blockage stops 0.192 um short of that edge and the pins are
reached from the north. The registers on the sensor's pins and the throttle
register are seeded at the north end of the spine (section 4), so the
sensor's nets run up the spine. Left to the placer in run T14, they
followed the register port to the west edge, 22 nets from the sensor
crossed ``u_part1``, and their repair buffers, which have no sites over a
partition, landed on both of its sides, with slews up to 599 ps. The
sensor leaves 12 um of spine on each side for the broadcast and the load
rows.

4. Top logic
============

The top logic is placed along the data flow by the timing-driven placer,
drawn by the pins and partition pins that each unit connects to. The
operation input registers, the register port and the reset synchronizers
sit at the west edge in the north-west quarter, next to their pins. In run T08
rename settles above ``u_part0`` (x = 34 to 165 um for 80% of its
registers) and the sequencer above ``u_part1`` (x = 151 to 224 um), where
the placer balances the operation pins against the broadcast to the four
partitions. Holding them at the spine's north end with a
placement region stopped global placement (GPL-0305, GPL-0307), so no region
is used.

Before the outline is drawn, the floorplan stage swaps every plain flop for
its SDFH scan twin, with the partition flow's ``scan_swap.tcl`` (4,176 flops
and 8 clock gates on ``scan_en`` in run T09). The chains are stitched after
placement, and until then one tie-low cell in each 10 um square drives the
scan inputs.

Three groups of registers are seeded instead of a region: they are placed at a chosen
point and held there through global placement, then set free for repair
and legalization. The seeds are given in the table below.

.. table:: Seeded registers

   ==========================================  ===========================  =======================================
   Registers                                   Seed                         Reason
   ==========================================  ===========================  =======================================
   fan-in of ``st_pop`` of every partition     notch corner, 12 um west of  beside the store port, and ``st_pop``
   (``st_avail_reg``,                          ``u_part2``, 4 um above it   reaches all four partitions in the
   ``u_row_port.st_spare_full``)                                            cycle
   fan-in of ``eng_throttle``                  north end of the spine,      the throttle register otherwise follows
   (``u_sensor_if.throttle_reg``)              over the sensor, 2 um above  the register port to the west edge, and
                                               the partitions               beside the sensor its clock pin sits at
                                                                            the end of a long leaf
   fan-in of the sensor's inputs, fan-out of   north end of the spine, as   the sensor's nets run up the spine and
   its outputs (trim and capture registers)    above                        cross no partition
   ==========================================  ===========================  =======================================

The registers are found by tracing the fan-in of the partition pins, of the
port and of the sensor's inputs through at most eight gates, and the
fan-out of the sensor's outputs through at most three. The reset
synchronizers are left out because their fan-out covers the die. Run T15
seeds 23 registers.

The load and store bits of ``u_part2`` and ``u_part3`` cross the 8.1 um
notch channel straight to the notch's south face. Those of ``u_part0`` and
``u_part1`` enter on the notch's west face and run west through the
north-west quarter, then turn south to the partitions' north edges. These are
the longest wires of the top (up to about 350 um), and they share the spine
corner with the broadcast. Placement holds every slew to 150 ps and cuts
wires at 100 um, because the partition views give their pins no slew limit.

5. Pins
=======

Pins are placed by script from the placed partitions. An engine pin lies
straight under its partition pin, and a load or store pin of ``u_part2`` or
``u_part3`` straight above its partition pin. On the notch's west face the
bit whose partition pin lies farthest east takes the lowest place, so the
rows can turn south without crossing. The pin edges are given in the table
below.

.. table:: Pin edges

   ==============================================  ====================  ======  ==================
   Ports                                           Edge                  Layer   Pitch
   ==============================================  ====================  ======  ==================
   ``sensor_clk``, ``sensor_rst_n``, ``clk``,      west, north-west      M4      0.48 um
   ``rst_n``, ``op_*``, ``reg_*``, ``scan_en``,    quarter
   ``test_mode``, ``scan_in``, ``scan_out``
   ``opnd_a_data``, ``opnd_b_data``, ``res_data``  south, under the      M5      partition pins
                                                   partition pins
   ``opnd_valid``, ``res_valid``, ``res_ready``,   south, in the spine   M5      0.96 um
   ``eng_throttle``                                beside the sensor
   ``ld_data``, ``st_data`` of ``u_part2``,        notch south face      M5      partition pins
   ``u_part3``
   ``ld_data``, ``st_data`` of ``u_part0``,        notch west face       M4, M6  0.096 um, layers
   ``u_part1``                                                                   alternating
   ``ld_valid``, ``ld_ready``, ``st_valid``,       notch west face, at   M4      0.48 um
   ``st_ready``                                    the corner
   ==============================================  ====================  ======  ==================

The check counts 187 pins on the west edge, 3,076 on the south edge and
2,052 on the notch faces.

6. Power grid
=============

The top grid adds M7 straps to the partitions' grid. The top's M7 straps are
its supply pins and run over everything but the notch. The layers are given
in the table below.

.. table:: Top power grid

   ======  ==========  ==========  ==========  ==============================================
   Layer   Width (um)  Pitch (um)  Direction   Use
   ======  ==========  ==========  ==========  ==============================================
   M1      0.018       0.540       horizontal  rails of the top's own rows
   M2      0.018       0.540       horizontal  rails over M1, joined to M7
   M6      --          --          horizontal  partition straps and sensor pins (their own)
   M7      0.544       5.4         vertical    VDD and VSS straps 2.7 um apart, supply pins
   M7      0.288       0.8         vertical    comb of four VDD and VSS pairs, 0.4 um apart,
                                               over the centre of each partition and of the
                                               sensor, supply pins
   ======  ==========  ==========  ==========  ==============================================

The M2 rails are joined to the M7 straps directly, and the partitions' M6
straps and the sensor's M6 pins are joined to the M7 straps above them. The
M6 to M7 joins use a cut pitch of 80 nm, because the default V6 array stands
its cuts 34 nm apart against the 45 nm that the DRC deck wants. Every 12 um
span has both nets, so the sensor is always under a VDD and a VSS strap.

Static analysis enters a macro's current at the macro's centre on every
one of its M6 pin strips. A partition strip is 0.288 um wide and carries
1.32 ohm/um, and its share of a partition's 157 mA is 9.8 mA. In run T14 the
nearest VDD strap stood 1.7 um from the centre of ``u_part1``, and 14.7 mV
of its 17.2 mV drop was lost on that length of M6. The comb puts a strap of
each net near the centre (0.06 um for VDD and 0.34 um for VSS as placed
on the track grid), with three more of each net within 1.8 um. The
regular pairs stop 0.3 um short of each comb. In the sign-off run of T15
the partitions' supply nodes drop 1.79 mV (0.26%) on VDD and 3.62 mV
(0.52%) on VSS, against 17.2 and 17.8 mV in T14. The combs run the full
height of the die, and their via stacks crowd the routing above the
partitions, so a later run should stop them at their macro's edges.

The static drop budget is 1.0% in the top, on top of the partition's 1.0%,
and 1% at the sensor's supply pins. ``make top-ir`` estimates it on the
placed top at TT (0.70 V), with every input and register output toggling in
20% of the cycles, each partition counted as 16 macros at 1.5 mW plus 12 mW
of logic, and the whole M7 layer fed. The estimate of run T09 is given in
the table below.

.. table:: Static drop estimate at TT (run T09)

   ==================================  ===============  ===============
   Node                                VDD              VSS
   ==================================  ===============  ===============
   Worst of the top's own cells        4.19 mV, 0.60%   4.31 mV, 0.62%
   Partition supply nodes              5.63 mV, 0.80%   5.82 mV, 0.83%
   Sensor supply pins                  0.00 mV          0.01 mV
   ==================================  ===============  ===============

The worst cells are the load row clock gates in the 8.1 um channel under
the notch. The partition nodes are where the tool lumps each copy's current,
so their figure overstates the drop at the partition's M6 pins. The sensor's
views carry no power, so its pins carry only the drop of their neighbours.

7. Port environment
===================

Every input is driven by ``BUFx4_ASAP7_75t_R`` (drive 4) and every output
carries 4 fF, in both modes. Port delays count from the mean clock arrival at
the registers (``at_mean_arrival clk``). Each port is buffered in the top by a
``buffer_ports`` buffer, which for the engine ports sits in the south strip.

8. Timing constraints
=====================

Constraints are in ps and fF, one file for each mode. The clocks are given in
the table below.

.. table:: Clocks

   ==============  ============  ============  =================  =================
   Clock           ``func``      ``shift``     Uncertainty setup  Uncertainty hold
   ==============  ============  ============  =================  =================
   ``clk``         1111 ps       10000 ps      35 ps              8 ps
   ``sensor_clk``  10000 ps      10000 ps      35 ps              8 ps
   ==============  ============  ============  =================  =================

Derates are 5% early and late on cells and nets, and 10% on the typical-only
``fakeregfile_64x64`` where it appears in flat timing. The sensor's SS, TT
and FF views carry the same arcs, so sign-off takes it as typical-only, and
it gets 10% too. The port budgets are those of
``signoff/trf_top.limits.toml``, with a minimum of 0. The budgets are given in
the table below.

.. table:: Port budgets (max, ps)

   ========================================  ======  =======
   Ports                                     Input   Output
   ========================================  ======  =======
   ``op_*``                                  450     450
   ``reg_*``                                 550     550
   ``ld_*``, ``st_*``                        500     500
   ``opnd_*``, ``eng_throttle``              --      390
   ``res_*``                                 440     440
   ``scan_in``, ``scan_out`` (``func``)      100     100
   ``scan_in``, ``scan_out`` (``shift``)     3000    3000
   ========================================  ======  =======

The scan ports carry no data in ``func``, and their short budget there
leaves room for the chains of the east partitions, which cross the die to
the west edge. In shift mode the functional ports keep these budgets, and
chain 19 is timed against ``sensor_clk``. The exceptions are given in the table below, each
with its written reason in the SDC.

.. table:: Exceptions

   =============================================  ================================================
   Exception                                      Reason
   =============================================  ================================================
   ``scan_en``, ``test_mode`` case analysis       0 in ``func``, 1 in ``shift``
   ``rst_n``, ``sensor_rst_n``: max delay 1111    asynchronous resets, released through
   ps, no hold                                    ``trf_reset_sync``
   ``clk`` to ``sensor_clk`` and back: max        asynchronous clocks, crossings under handshakes
   delay 1111 ps ignoring clock latency, no hold  and ``trf_sync``
   =============================================  ================================================

The sensor's own timing (trim set up 300 ps before ``sensor_clk``, code and
valid 1.2 ns after it) is in its Liberty views, so the SDC adds nothing for
it.

9. Clock tree
=============

The partitions' ``clk`` pins sit on their north edges, symmetric about the
spine (20 um and 180 um from its middle). They are fed by a trunk of their
own: BUFx12 every 110 um from the west-edge port along the row above the
partitions to the middle of the spine, then an H of two branch buffers,
each within 90 um of its two pins. The top's registers get the tree
builder's tree, with balanced levels under the eight row clock gates.

Three groups of flops then hang on the port: the top's free registers, the
registers behind the row clock gates, and the partitions' flops, which see
their pin's arrival plus the partition's own mean insertion. Delay buffers
ahead of the early groups bring the three means together, on the tree's
wire estimate and again on the global route's parasitics.

The clock budget follows from the partition. Its mean flop insertion is
read from the routed partition's extracted timing, with its ``clk`` port
driven by no cell, as its views are written (``make part-clocks``). The top
trunk then sets the arrival at the partitions' pins, and the top's own
register groups are balanced to the sum. The budget is given in the table
below, with the figures of run T15 at the clock tree stage (placement
parasitics).

.. table:: Clock budget (run T15, clock tree stage)

   ==============================================  ==========  ==========
   Item                                            SS (ps)     FF (ps)
   ==============================================  ==========  ==========
   Partition mean flop insertion from its ``clk``  186.2       108.7
   Top trunk, port to the partitions' ``clk``      368 to 376  242 to 250
   Partition flops, mean                           558         355
   Top free registers, mean (target)               570         349
   Top gated registers, mean (target)              560         359
   ==============================================  ==========  ==========

The latency of about 560 ps at SS is the trunk's 370 ps across 340 um from
the west-edge port to the spine, plus the partition's 186 ps. Every top path
whose two ends sit on different branches carries 5% of it in OCV, about
28 ps at SS. A lower figure needs the clock port nearer the spine or a
partition with a shallower tree, neither of which this layout changes.

On the extraction of the routed top the budget moved. The global route's
parasitics overstated the top's register tree, which came out 51 ps faster
at SS and 32 ps faster at FF, while the partitions' trunk came out as
estimated. The group means are given in the table below.

.. table:: Clock group means on the routed top (run T15)

   ==================  ============  ============  ============  ============
   Group (ps)          SS, global    SS,           FF, global    FF,
                       route         extracted     route         extracted
   ==================  ============  ============  ============  ============
   Free registers      592.7         541.3         365.8         334.0
   Gated registers     593.5         513.6         383.7         331.2
   Partition flops     584.7         579.1         373.3         377.5
   ==================  ============  ============  ============  ============

The partitions' flops then trail the free registers by 38 ps at SS and
44 ps at FF, and their inputs miss hold. The ECO stage takes out the
delay buffers ahead of the partitions' pins while the partitions still
follow the free registers at both corners (one buffer, 28.0 ps at SS and
15.6 ps at FF), and hold repair covers the rest. The global route also
sees no clock net, because the SDC is read after it, so the clock layers
M4 to M7 do not apply to the trunk (DR-25).

Port registers must arrive within 55.6 ps (5% of the period) of the mean.
After each balance, a free port register more than 25 ps from the mean
moves to the clock net of the free tree, within 60 um, whose driver's
arrival is nearest the shift it needs. Registers behind a row clock gate
stay on their gate's tree.

10. Floorplan check
===================

``scripts/check_top_floorplan`` holds a floorplan or placed database to the
rules of this document, and fails on the first broken rule of each kind. It
checks:

* the partition orientations R0, R0, MY, MY
* every channel at most 12 um, the south strip 6 to 10 um, the spine 30 to
  42 um
* the notch as a hard placement blockage with routing blockages on M1 to M7,
  and no row or instance in it
* the sensor low in the spine, its 3 um hard halo with no cell in it, and its
  routing blockages on M1 to M5
* the edge of every pin by interface, and no pin above M7
* the routing layer limit M7 and supply pins on M7 alone

``make top-check-floorplan`` runs it on the floorplan, and
``make top-check-floorplan-fails`` runs it on a copy with ``u_part2`` turned
to R0 and the notch's M3 blockage removed, which must fail.
