.. ============================================================================
.. specification.rst    Datasheet of the tile register array
.. ============================================================================

=========================
Phrae-TRF specification
=========================

1. Function
===========

Phrae-TRF is the tile register array of a server CPU's matrix extension, one
for each of the processor's 96 cores, built in ASAP7 for a 900 MHz core clock
(1.111 ns). It holds eight architectural tiles (T0 to T7) of 16 rows of 1,024
bits. A tile is four slices of four rows. Each of the 32 slices points to one
of 64 physical blocks of four rows, or holds the zero code, and carries a
four-bit mask of the rows that have been written since the slice was last
given a new block.

MOVE and ZERO rewrite pointers and masks only. A row whose mask bit is clear,
or whose slice holds the zero code, reads as zeros without a bank access. A
write to a block that no other slice shares is done in place. A write to a
shared block takes a free block and copies the rows of the old block whose
mask bits are set and which the write does not replace (copy-on-write), so at
most three rows are copied. A six-bit reference count per block tells shared
blocks from private ones, and a block whose count is 0 is free.

The ports, the operation word, the registers and the renaming rules are given
in the Phrae-TRF interface specification, sections 1 to 6, and are not
repeated here. The sizes of the implementation are given in the table below.

.. table:: Size

   ============================  ===================================================
   Item                          Value
   ============================  ===================================================
   Levels                        ``trf_top``, four instances of ``trf_part``
   Macros                        64 ``fakeregfile_64x64``, 16 in each partition
   Standard cells, required      about 104,000 as placed: 22,000 per
                                 partition and 16,000 in the top (Phrae-TRF
                                 implementation specification)
   Standard cells, synthesized   21,935 per partition and 26,348 in the top
                                 (runs P19 and T34)
   Standard cells, placed        23,103 per partition and 43,863 in the top,
                                 136,275 in all, 31% over the requirement
                                 (runs P19 and T35; section 7.5)
   Banks per partition           4 (2 to 4 accepted, set at first synthesis)
   ============================  ===================================================

2. Units and pipeline
=====================

The block has six units, placed as listed below. Macros, clock gates and
synchronizers are reached only through the wrappers ``trf_ram64x64``,
``trf_clock_gate``, ``trf_sync`` and ``trf_reset_sync``.

.. table:: Units

   ====================  ==============================  =========  ==============================================
   Unit                  Module                          Level      Contents
   ====================  ==============================  =========  ==============================================
   Operation queue       ``trf_op_queue``                top        west-edge input register, 8-entry queue,
                                                                    ``op_ready``
   Rename unit           ``trf_rename``                  top        slice table (32 x 7 bits) and masks, counts and
                                                                    shared flags, free vector, one pre-picked
                                                                    block per bank
   Copy-on-write         ``trf_cow_seq``                 top        pending-row scoreboard, in-order issue, copy
   sequencer                                                        jobs, write arbitration per bank, store and
                                                                    load credits, command broadcast
   Bank partition        ``trf_part``                    partition  four banks of four macros, read ports A and B,
                                                                    write select per bank, result pipeline, load,
                                                                    copy and store buffers
   Row ports             ``trf_row_port``                top        1,024-bit load and store registers at the notch
   Register port and     ``trf_reg_port``,               top        registers, trim and code crossings, threshold
   sensor interface      ``trf_sensor_if``                          compare, ``eng_throttle``
   ====================  ==============================  =========  ==============================================

An operation passes the edges below on its way to the engine. Edge 0 is the
edge at which ``op_valid`` and ``op_ready`` are both high.

.. table:: Operand pipeline

   =====  ===========================================================
   Edge   Register loaded
   =====  ===========================================================
   0      operation input register at the west edge
   1      queue head, next to rename (the queue is bypassed when empty)
   2      rename, slice table and counts
   3      issue and broadcast register in the spine
   4      command register of each partition
   5      macro read address
   6      read port register, which drives the south pins
   7      engine samples ``opnd_a_data`` and ``opnd_b_data``
   =====  ===========================================================

The operand register loads at edge 6 and its outputs reach the south pins
about 0.2 cycles later, within the 390 ps output budget. The engine samples
at edge 7, the limit of the Phrae-TRF interface specification, section 3.1.
Every edge from 0 to 6 holds a register that is there for distance or for the
macro, so no stage can be added without moving the sample to edge 8, and
every stage must close in one cycle by placement (design review DR-10).

Rename is one cycle by architecture. In that cycle the slice pointer is read
with a bypass of the update made in the previous cycle, the shared flag of
the block is tested, a pre-picked free block is taken, and the table, the
masks and the counts are updated. The bypass covers the counts, shared
flags, free vector and pre-picks as well as the pointer (design review
DR-15).

3. Memories
===========

Each partition holds the 256-bit column ``[256k+255:256k]`` of every
physical row in four banks. A bank is four ``fakeregfile_64x64`` macros side
by side, one for each 64-bit part of the column, and every row access goes to
the same bank and word in all four partitions. The bank is ``block[1:0]`` and
the word is ``{block[5:2], row[1:0]}``, so neighbouring blocks fall in
different banks. Both clock pins of every macro take ``clk``.

The macro's figures are given in the table below. The kit provides only a
typical view (TT, 0.7 V, 25 C) whose arcs are constant, so every figure that
rests on them, at any corner, is an estimate. Timing applies a 10% derate to
the macro.

.. table:: ``fakeregfile_64x64``

   ===========================  ==============
   Item                         Value
   ===========================  ==============
   Words x bits                 64 x 64
   Ports                        1 read, 1 write
   Size                         8.36 x 28.0 um
   Clock to read data           218 ps
   Input setup and hold         50 ps
   Power at full activity       1.5 mW
   ===========================  ==============

A read in the cycle of a write to the same word returns the old word. The
sequencer therefore sends a read at least one edge after the write to its
row.

The macros are clocked 60 to 120 ps ahead of the partition's flops by the
structure of the clock tree. The 50 ps input hold is then met by the clock
skew alone, with no hold buffers. The read path from edge 5 to edge 6 gains
the same time, and the command path from edge 4 to edge 5 loses it. The
read path has 1,111 + 60 - 35 - 240 - 20 = 876 ps at the earliest macro clock
for the read mux and the wire to the south band, where 240 ps is the 218 ps
read with its 10% derate and 20 ps the setup of the output flop. The command
path has 1,111 - 120 - 35 - 80 - 50 = 826 ps for the fan-out to 16 macros,
where 80 ps is the flop's clock-to-output at SS.

4. Floorplan and clocking
=========================

The outline is an L. The box is about 670 x 206 um, and its north-east
quarter (the notch) is left to the core's L1 data cache, with a hard
placement blockage and routing blockages on every layer that the top uses.
The derivation of the outline and the placed figures are given in the
Phrae-TRF top-level floorplan, sections 1 to 5.

The partitions sit in a row along the south edge. From west to east they are
placed as given below.

.. table:: Row of partitions

   ===========  ===========  ===============================================
   Instance     Orientation  Column
   ===========  ===========  ===============================================
   ``u_part0``  R0           bits 255:0
   ``u_part1``  R0           bits 511:256
   spine        --           top logic, about 36 um wide, with the sensor
   ``u_part2``  MY           bits 767:512, local order reversed
   ``u_part3``  MY           bits 1023:768, local order reversed
   ===========  ===========  ===============================================

Every channel between two partitions, or between a partition and an edge of
the die, is at most 12 um wide. The spine is not a channel. It carries the
command broadcast from the sequencer at its north end, the spine end of the
load rows, and the sensor with its keep-outs (Phrae-TRF thermal and voltage
sensor, sections 1 to 3).

A partition is about 152 x 87 um (13,224 um2) at 54% utilization. Its 16
macros take 16 x 8.36 x 28.0 = 3,745 um2, so 54% leaves about 3,400 um2 of
cells, or 0.15 um2 for each of 22,000 cells. The outline is set from the
first synthesis count. Macros stand in R0 or MY with their M4 pins facing a
shared pin channel, in four column groups in bit order, west to east.
Operand registers and the result pipeline sit in a south band, and the load,
copy and store buffers and the command register in a north band. The pin
order and grid are given in the Phrae-TRF partition floorplan.

5. Clocks, modes and resets
===========================

Two clocks enter at the west edge. They are asynchronous to each other and
are named as below in the constraints and limits.

.. table:: Clocks

   ===============  ===================  ===========  ===========  =========================================
   Clock            Source               ``func``     ``shift``    Loads
   ===============  ===================  ===========  ===========  =========================================
   ``clk``          core clock           1.111 ns     10 ns        every unit, partition and macro
   ``sensor_clk``   sensor reference     10 ns        10 ns        sensor, its capture and trim registers
   ===============  ===================  ===========  ===========  =========================================

The two modes are set by the test pins as below.

.. table:: Modes

   ==========  ===========  =============  ============================
   Mode        ``scan_en``  ``test_mode``  Clocks
   ==========  ===========  =============  ============================
   ``func``    0            0              as above
   ``shift``   1            1              both at 100 MHz
   ==========  ===========  =============  ============================

Each domain has its own reset, asserted asynchronously and released through
its own ``trf_reset_sync`` (two flops on the domain's clock). All other flops
use synchronous reset, because ASAP7 scan flops have no asynchronous reset.
The handshake outputs and ``reg_ack`` are gated by the synchronizer's output,
which falls with ``rst_n`` before any edge (design review DR-7 and DR-14).
The effect of each reset is given in the Phrae-TRF interface specification,
section 8, and its minimum length below.

.. table:: Reset lengths

   ================  ============================  =====================================
   Reset             Minimum                       Set by
   ================  ============================  =====================================
   ``rst_n``         40 ns (4 ``sensor_clk``)      trim and code handshakes to idle
   ``sensor_rst_n``  40 ns (4 ``sensor_clk``)      sensor-domain side of both handshakes
   ================  ============================  =====================================

Both clocks must run during a reset. The core domain alone would need one
``clk`` edge with the synchronizer output low. The length is set by the
handshakes, which must be idle on both sides at release. When ``rst_n``
falls, the core drops its trim request and its code acknowledge. The sensor
side sees the change through a two-flop synchronizer (2 ``sensor_clk``
edges) and drops its own signals at the next edge (1 edge), and the core
sees that through its own two-flop synchronizer in 2 ``clk`` edges (2.2 ns).
A window of 40 ns holds at least 4 ``sensor_clk`` edges at any phase, one
more than the 3 that the sensor side needs, so an edge that falls in the
setup window of the first synchronizer flop is covered. ``sensor_rst_n`` is
the same path seen from the other side. The sensor domain needs 3 edges to
clear its synchronizers and holding registers, and the core sees the
out-of-reset flag fall within 2 ``clk`` edges, so 4 ``sensor_clk`` edges are
again enough.

5.1 Clock distribution
----------------------

Inside a partition the tree starts at the ``clk`` pin on the north edge.
It is built of BUFx4 to BUFx12 (LVT) cells on an M5 wire estimate, with
each clock gate as a node of its own about 190 ps ahead of its flops. The
16 macros hang on a branch of their own, one BUFx12 for each row of
macros and one at each macro's pin edge, tapped from the ungated tree so
that they are clocked 60 to 120 ps ahead of the flops. The partition's
views carry its mean flop insertion from the pin, 267 ps at SS and 165 ps
at FF in run P16.

In the top, ``clk`` enters at the west edge. A trunk of BUFx12 cells, one
every 110 um along the row above the partitions, reaches the middle of the
spine, where an H of two branch buffers serves the four partitions. Each
partition's ``clk`` pin has a BUFx12 of its own 1.5 um outside its edge, so
that every pin sees the short, strongly driven wire that its views were
characterized with. The top's own registers and clock gates take a tree of
their own from the port, and delay buffers at its root bring the mean
arrival of the top's free registers, of its gated registers and of the
partitions' flops together at SS. The tree stage balances them on the
placement estimate, and no later stage adds or takes out a delay buffer.
The global route stage changes no clock cell, because the delays on its
guides are too far from the extraction (96 ps at SS on the gated
registers in run T28). The eco round changes no delay either, because
its repair reads each net that a clock edit touches on the placement
estimate: in run T31 a delay step meant to bring the gated registers
15 ps later at FF read them 43 ps earlier there. Its clock sink buffers,
which keep each clock pin's slew within the limit, are placed after its
repair.

The top's routes keep its clock nets on M4 to M7, and assign the layers of
the tenth of the nets with the least slack by resistance, so that a long
enable or clock wire is not left on M2.

From the global route on, every top clock net that reaches no register's
or latch's clock pin takes a non-default rule of twice the spacing on M4
to M7: the partitions' trunk, its branches and pin
buffers, the levels of the top's tree above its leaf nets, the delay
buffers and the clock gates' outputs, 142 nets. About half of a top clock
net's capacitance is coupling to its neighbours, and the neighbours differ
from one route to the next. In run T29, u_part0's ``clk`` pin moved from
452.8 ps at SS after the detailed route to 409.7 ps after the eco route on
the same wires and layers, while the clock nets' coupling fell from 51% to
40% of their capacitance. The eco round had then repaired hold for a clock
that the final layout did not keep. The rule keeps most neighbours off
these nets, so that the eco route leaves their delay close to that of the
detailed route. Their width stays the layers' own: with twice the width as
well (run T30), the first detailed route left 7,967 violations after five
passes against 394 in T29, 7,339 of them on the kit's rectangles-only rule
of M4 to M7. The 550 leaf nets keep the
default rule. They are short, with about ten sinks each, and their pins
are on M1. On T31's detailed route the three group means lay within
23.4 ps at SS and 12.5 ps at FF with the rule.

The rule keeps neighbours off, but it cannot keep a net's own path: the
eco route routes the top again, and in run T32 the trunk took other
layers there, so that the partitions' ``clk`` pins moved by -27 to +10 ps
at SS and the load rows' clock by 14 ps at FF. The eco route therefore
keeps the detailed route's wires of every inner clock net that the eco
stage left untouched, and routes the rest around them.

The scan chains are stitched by location after placement, when the tree
does not yet exist. Once it is built, each chain is reordered leaf net by
leaf net, the leaf with the latest arrival first, and keeps its flops, its
first flop and its last flop, so that the scan ports and the chain list
stay as stitched. A link between two leaves then never captures later
than it launches, and a link within one leaf sees only that leaf's wire.

5.2 Hold
--------

Hold is repaired at SS and FF together, with ``scan_en`` and ``test_mode``
free so that the shift paths are repaired with the functional ones: at the
tree stage on the placement estimate with a 5 ps margin, in the partition
again at global route, and on the extraction after the detailed route.
The margin on the extraction is 10 ps in the partition. In the top it is
20 ps on the paths that the partitions or the top's port registers
capture, whose two ends the route can move apart, and 15 ps on the others,
the scan links between the top's own registers among them. The repair may use the
kit's delay cells HB1xp67 to HB4xp67, which the platform's dont-use list
otherwise bars. HB4xp67 gives 34 ps at FF for 1.4 times the area of a
BUFx2, which gives 13 ps.

The minimum of a top input's budget is 0 ps from the reference register of
the port budgets, and the timer gives a path from a port no credit for the
clock path that the reference register shares with the capturing register.
The early and late derates of 5% therefore act on the whole insertion on
both sides, which is about 40 ps at FF for an insertion of 400 ps. Each of
the 2,048 load and result row inputs needs that delay, so the insertion of
the top's registers, which follows the partitions' flops, sets most of the
top's hold delay.

6. Crossings
============

Three signals cross between the domains, as listed below. Every crossing is
bounded by ``set_max_delay`` of one core period (1.111 ns) with the clock
latency ignored.

.. table:: Crossings

   =================  ==============  ===========================================
   Crossing           Direction       Method
   =================  ==============  ===========================================
   Out of reset       sensor to core  ``trf_sync`` on the sensor domain's state
   Trim (8 bits)      core to sensor  holding register under request and
                                      acknowledge
   Code (12 bits)     sensor to core  capture register and epoch under request
                                      and acknowledge
   =================  ==============  ===========================================

A four-phase handshake takes two synchronizer crossings and one register
edge in each direction, twice. That is 6 ``sensor_clk`` edges and 4 ``clk``
edges, or 45 to 65 ns with the phases, and a trim write is acknowledged only
once the previous transfer is idle (design review DR-9). The holding
register drives the sensor's trim pins from a ``sensor_clk`` flop, so the
300 ps setup to the sensor's edge is met with nearly a full period to spare.
The code and its valid leave the sensor 1.2 ns after the edge and are
captured at the next one.

Each applied trim starts a new epoch in the sensor domain. A conversion runs
for 16 ``sensor_clk`` cycles with the trim sampled at its start, so a code
that arrives within 16 cycles of a new trim was converted with the old one.
Its epoch differs from that of the last trim sent, and the core discards it.
After a reset, ``STALE`` stays set and ``eng_throttle`` holds its value
until a code of the current epoch arrives (design review DR-13).

7. Budgets
==========

7.1 Rename cycle
----------------

The rename cycle has the budget below at SS (0.63 V, 100 C) with the flop
figures of the kit's RVT library.

.. table:: Rename cycle at SS

   ==============================  ========
   Item                            ps
   ==============================  ========
   Period                          1,111
   Setup uncertainty               -35
   Clock to output, flop           -80
   Setup, flop                     -20
   5% derate of the remainder      -49
   Logic and wire                  927
   ==============================  ========

The path holds the 32-way pointer read, the bypass compare, the shared flag
of the selected block, the choice of the pre-picked block by bank, and the
write enables of 32 table entries and 64 counts. The unit is synthesized and
timed alone first, and its figure is recorded in runs/.

7.2 Top ports
-------------

The external delays are those of the specification's Targets section. The
share left inside the block, after the setup uncertainty, is given below.

.. table:: Top port budgets

   =======================  ============  ==============  ==============
   Ports                    Direction     External (ps)   Internal (ps)
   =======================  ============  ==============  ==============
   ``op_*``                 in and out    450             626
   ``reg_*``                in and out    550             526
   ``ld_*``, ``st_*``       in and out    500             576
   ``opnd_*``               out           390             686
   ``eng_throttle``         out           390             686
   ``res_*``                in and out    440             636
   =======================  ============  ==============  ==============

7.3 Partition ports
-------------------

One budget for each partition port holds in all four instances, so it is a
window. Its maximum comes from the farthest instance and its minimum from
the nearest (design review DR-11). The windows and their derivation are
given in the Phrae-TRF partition budgets, sections 1 to 3. Hold across the
boundary is confirmed by flat timing of both levels at FF in both modes.

7.4 Power and IR drop
---------------------

The static IR drop is shared out between the levels, because their drops
add. The partition may lose 1.0% of the supply and the top another 1.0%, for
2% per rail. The sensor's supply pins may see 1%, read from the top's
voltage map, because the drop there sets its accuracy. For the analysis each
macro draws 1.5 mW at full activity, which is 24 mW for each partition and
96 mW in all.

The sensor's current is not yet known, so the sensor is taken to draw
1.0 mW (1.43 mA at 0.70 V), an assumption that the analog team must
confirm. Its reference, bias and front end, and a 12-bit converter that
completes a conversion every 160 ns, are estimated at about 0.5 mW together.
The figure doubles that estimate, because the drop at the sensor's pins grows
with its current. The sensor's Liberty views carry no internal or leakage
power, so sign-off adds the figure to ``u_sensor``.

7.5 Cells
---------

At most 32% of the cells of each level may be SLVT. The cell figures of
section 1 are counted as placed, by ``scripts/cell_count.tcl``, with the
macros and the tap, fill and decap cells left out. The block misses the
requirement's figure by 31%:

* The partition's logic and flops are 18,868 cells (runs P17 and P19),
  within its 22,000. Placement adds 990 clock, 829 hold, 1,358 port and
  1,058 other repair buffers, for 23,103 placed cells, 5% over.
* The top's logic and flops are 24,512 cells (run T35), 1.5 times its
  16,000, because the 1,024-bit load row, store row and spare store row
  registers of the row ports sit in the top (3,072 flops and their
  multiplexers). The store and copy buffers sit in the partitions.
  Placement adds 831 clock, 5,322 hold, 5,258 port and 7,939 other repair
  buffers and one gate cloned by repair, for 43,863 placed cells, 2.74
  times the top's figure.

8. Throughput
=============

The block sustains one rename, two row reads and one row write per cycle
when the accesses fall in different banks. The two reads are ports A and B,
and each bank takes one write per cycle from its own write select, with the
priority result, then copy, then load. Results are never held, because their
data reach the bank with a fixed latency.

The buffers that carry the rates are sized as below.

.. table:: Buffers

   ============  ==========  =======================================================
   Buffer        Rows        Reason
   ============  ==========  =======================================================
   Load          4           ``ld_ready`` is registered and a credit returns only
                             after the row's write has left, so one entry cannot
                             take a row every cycle (DR-12)
   Store         6           a credit returns five cycles after its STORE issues,
                             so six rows sustain one STORE per cycle (DR-2)
   Copy          3           the most rows that one write copies (DR-3)
   ============  ==========  =======================================================

Renames stall when the queue head must wait for a pending row, for a bank
conflict between rows A and B, for a full buffer, or for a write to a row
that a queued copy has still to read. A write to a row that a queued copy
has still to write drops that copy and takes over its pending row, unless
the write's STEP reads that row or another queued copy has still to read
it: then the write waits until the copy has landed and been read (DR-51).
Allocation never stalls, because at most 32 blocks are mapped.

9. Limits of the block
======================

The block keeps no error code on its macros and has no memory self-test.
It gives the engine no way to hold back operand pairs, and it takes results
only in STEP order. It does not order loads against stores of the same
address, which is the L1 data cache's job, and it does not check an
operation beyond its encoding. A result or load row from before a core reset
is not recognized, so the neighbours must be reset with the core
(Phrae-TRF integration notes, section 1).

10. Targets
===========

The specification's Targets section sets setup at SS (0.63 V, 100 C) and
hold also at FF, with 5% OCV, 35 ps setup uncertainty and 8 ps hold
uncertainty. It sets the sensor's timing, which the team's views of the
sensor carry: a 100 MHz reference, trim set up 300 ps before its edge, and
code and valid 1.2 ns after it.

11. Protocol models
===================

Two Murphi models check the ordering rules at the smallest size at which
requests collide. ``make model`` compiles them with rumur and runs each with
a time-out of five minutes, outside CI. Each model also runs in fault
variants, each with one rule broken, and ``make model`` fails unless every
variant fails with its own error.

The models and their sizes are given below.

.. table:: Models

   ===================  ====================================================  ======================================
   Model                Scope                                                 Size
   ===================  ====================================================  ======================================
   ``trf_streams``      operations, load and store rows, operand pairs and    queue, buffers and FIFOs of 2 entries,
                        results, with the ready, valid and credit rules of    tags modulo 2
                        the interface specification, sections 2 and 3
   ``trf_rename_pipe``  rename and copy-on-write cycle by cycle: slice        2 tiles of 1 slice, 2 rows per block,
                        table, masks, counts, free vector, pre-picks,         4 blocks in 2 banks, 2 LOADs and
                        pending rows, copy queue and buffer, write            2 results outstanding
                        arbitration, results and load rows 1 to 2 cycles
                        after their request
   ===================  ====================================================  ======================================

The results of the run are given below.

.. table:: Results of ``make model``

   ===================  =======  ==========  ==========  =====================================
   Run                  Result   States      Time        Error
   ===================  =======  ==========  ==========  =====================================
   ``trf_streams``      pass     149,344     46 s        none
   variant 1            fails                            load row accepted with no LOAD waiting
   variant 2            fails                            orphan result matched to a STEP
   variant 3            fails                            FIFO overflow
   ``trf_rename_pipe``  pass     1,657,234   165 s       none
   variant 1            fails                            port A read returned the wrong write
   variant 2            fails                            port A read returned the wrong write
   variant 3            fails                            deadlock
   ===================  =======  ==========  ==========  =====================================

The whole target took 8 min 13 s with two checker threads. A failing variant
stops at its first error, so its state count depends on the thread timing.
Variant 2 of the pipeline model takes about 250 s, close to the time-out.

The streams model checks that no row is lost or duplicated, that every
stream keeps its order, that an orphan result is flagged and never matched,
and that every state can drain. The pipeline model checks that every count
equals the number of slices that map its block, that the free vector equals
count 0, that a block is taken only while free, that every read returns the
last write in operation order to its architectural row, and that no state is
stuck. One write in each run carries the value 1 and all others 0, and a row
that nothing can read any more holds a poison value, so a stale read always
shows.

The pipeline model was cut down to fit five minutes. It leaves out the
second slice of each tile (bank steering across the slices of one tile and
MOVEs of partly shared tiles), STORE (its read is the same as a STEP's row
A), STEPs that write a row they do not read, the queue, and the command
registers, which delay every access alike. The engine returns each result,
and the L1 each load row, one or two cycles after the request. Errors of the
engine are checked in the streams model only. The model keeps one copy job,
sends copy reads on port B alone, and has no copy cancel and no limit on a
copy's wait, all of which the RTL has.

The writer of the models had to decide the points below. Each is now a rule
of the design.

* Pending bits are tested as they were before the edge, so a read leaves at
  least one edge after the write that clears its row.
* A STEP's reads are not tested against its own write. Tested, a STEP whose
  row C equals row A never issues (variant 3).
* A copy read goes out in a cycle in which later operations leave its bank
  free, and a write to a row that a queued copy has still to read waits
  (variant 2, DR-16). The model has no limit on the copy's wait, which the
  design adds (interface specification, section 3.1).
* A block freed while a late write to it is still pending can be taken again
  without waiting for that write. The pending bit orders that write before the new owner's, and the
  new owner's mask hides the rest of the block.
* ``ld_ready`` is loaded from the counts after the edge's own transfers
  (variant 1 of the streams model, DR-18).
* A STEP counts as outstanding for result matching from the edge at which
  its operands leave (variant 2 of the streams model, DR-17). Section 3.2 of
  the interface specification now says so.
* A store credit counts a row from the issue of its STORE until the L1 takes
  it, the rows in flight included (variant 3 of the streams model).
