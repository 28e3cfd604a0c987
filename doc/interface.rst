.. ============================================================================
.. interface.rst    Ports, operations, registers and ordering rules
.. ============================================================================

==================================
Phrae-TRF interface specification
==================================

Phrae-TRF holds eight architectural tiles (T0 to T7) of 16 rows of 1,024
bits. This document gives what is seen at the ports and registers of
``trf_top``, and the command interface of the ``trf_part`` partition, fully
enough to verify from. Times are in cycles of ``clk`` unless a unit is given.
An edge is a rising edge of ``clk``.

1. Top-level ports
==================

The ports are grouped by interface. Every input is sampled, and every output
changes, on the rising edge of its own clock.

.. table:: Top-level ports

   ==================  =====  ======  ==========  ============================================
   Port                Dir    Width   Clock       Function
   ==================  =====  ======  ==========  ============================================
   ``clk``             in     1       --          core clock, 900 MHz
   ``rst_n``           in     1       async       core reset, active low
   ``sensor_clk``      in     1       --          sensor reference clock, 100 MHz
   ``sensor_rst_n``    in     1       async       sensor-domain reset, active low
   ``scan_en``         in     1       --          scan shift enable (0 in functional mode)
   ``test_mode``       in     1       --          test mode (0 in functional mode)
   ``scan_in``         in     20      clk/sensor  scan chain inputs
   ``scan_out``        out    20      clk/sensor  scan chain outputs
   ``op_valid``        in     1       clk         operation valid
   ``op_ready``        out    1       clk         operation ready
   ``op_data``         in     64      clk         operation word (section 2)
   ``ld_valid``        in     1       clk         load row valid
   ``ld_ready``        out    1       clk         load row ready
   ``ld_data``         in     1024    clk         load row
   ``st_valid``        out    1       clk         store row valid
   ``st_ready``        in     1       clk         store row ready
   ``st_data``         out    1024    clk         store row
   ``opnd_valid``      out    1       clk         operand rows valid (one-cycle pulse)
   ``opnd_a_data``     out    1024    clk         operand row A
   ``opnd_b_data``     out    1024    clk         operand row B
   ``res_valid``       in     1       clk         result row valid
   ``res_ready``       out    1       clk         result row ready (low only in reset)
   ``res_data``        in     1024    clk         result row
   ``reg_req``         in     1       clk         register request
   ``reg_we``          in     1       clk         register write (1) or read (0)
   ``reg_addr``        in     8       clk         register index
   ``reg_wdata``       in     32      clk         register write data
   ``reg_ack``         out    1       clk         register acknowledge (one-cycle pulse)
   ``reg_rdata``       out    32      clk         register read data, valid with ``reg_ack``
   ``eng_throttle``    out    1       clk         throttle request to the matrix engine
   ==================  =====  ======  ==========  ============================================

Scan chains 0 to 15 belong to the partitions (chain 4k+j is chain j of
``u_partk``), chains 16 to 18 to the top's ``clk`` registers and chain 19 to
the ``sensor_clk`` registers. In the RTL the top's own scan outputs are tied
low and the partitions' chains pass straight through, because chains are
stitched after placement.

2. Operations
=============

2.1 Transfer
------------

An operation is transferred at an edge where ``op_valid`` and ``op_ready``
are both high. ``op_ready`` is registered and is high while the operation
queue can take one more operation without loss. Operations take effect in
the order they are transferred.

2.2 Encoding
------------

The operation word is laid out as below. Fields that a kind does not use are
ignored. Reserved bits must be zero.

.. table:: Operation word fields

   =========  ===========  ===================================================
   Bits       Field        Use
   =========  ===========  ===================================================
   2:0        ``kind``     0 STEP, 1 LOAD, 2 STORE, 3 MOVE, 4 ZERO, 5 to 7 illegal
   3          --           reserved
   6:4        ``tile_a``   STEP row A, LOAD, STORE and ZERO tile, MOVE destination
   7          --           reserved
   11:8       ``row_a``    STEP row A, LOAD and STORE row
   14:12      ``tile_b``   STEP row B, MOVE source
   15         --           reserved
   19:16      ``row_b``    STEP row B
   20         ``wr``       STEP writes its result to row C
   23:21      --           reserved
   26:24      ``tile_c``   STEP row C
   27         --           reserved
   31:28      ``row_c``    STEP row C
   63:32      --           reserved
   =========  ===========  ===================================================

An illegal kind, or a reserved bit that is set, makes the operation illegal.
An illegal operation is transferred and then dropped with no other effect,
and it sets ``ERROR.OP_ILLEGAL``.

2.3 Kinds
---------

The effect of each kind is given below, in terms of the architectural tiles.

.. table:: Operation kinds

   =======  ==============================================================
   Kind     Effect
   =======  ==============================================================
   STEP     Sends row A and row B to the engine as one operand pair. With
            ``wr`` set, the next result row that the engine returns
            for this STEP is written to row C.
   LOAD     The next load row accepted for it is written to the row.
   STORE    Sends the row to the L1 data cache as the next store row.
   MOVE     The destination tile takes the source tile's contents.
   ZERO     Every row of the tile reads as zero.
   =======  ==============================================================

After reset every row of every tile reads as zero.

3. Row streams
==============

3.1 Operand rows
----------------

Every STEP produces exactly one operand pair. ``opnd_valid`` is high for one
cycle for each pair, and ``opnd_a_data`` and ``opnd_b_data`` hold the pair
while it is high. Pairs leave in STEP order. There is no ready: the engine
takes every pair.

A row is pending from the issue of a write to it until that write lands. An
operation that reads or writes a pending row waits at issue.

An operand pair whose operation met no bank conflict and no
pending row, behind older operations that met none either, leaves with
``opnd_valid`` high in the seventh cycle after its transfer: the engine
samples it at edge 7, counting the transfer edge as 0.

Rows A and B are in the same bank when the slices that hold them map to
blocks with equal ``block[1:0]``. A zero row (section 5.2) is in no bank.
Such a conflict costs one cycle.

Copy reads (section 5.3) take a bank only in a cycle in which rows A and B
leave it free. A copy read that has waited four cycles for its bank is
also a bank conflict: the operation that needs that bank waits while the
queued copy reads of that bank go out, one cycle each.

A row that a queued copy has still to read counts as a pending row for any
operation that writes it.

3.2 Result rows
---------------

A result row is transferred at an edge where ``res_valid`` and ``res_ready``
are both high. ``res_ready`` is low while ``rst_n`` is asserted and rises at
the third edge after its release, so a request offered in the first cycle
after release completes at the fourth, as for ``op_ready`` (section 8). It
is high at all other times. Result rows are matched in order to the STEPs with ``wr`` set
whose result has not arrived. Such a STEP is outstanding from the edge at
which its operand pair leaves (``opnd_valid`` high), so a result that
arrives before then is an orphan. A result row with no such STEP outstanding is
dropped and sets ``ERROR.RES_ORPHAN``. The engine may return a result no
earlier than the edge at which its STEP's operand pair is sampled; a result
at that edge is that STEP's. It returns at most one result per cycle.

3.3 Load rows
-------------

A load row is transferred at an edge where ``ld_valid`` and ``ld_ready`` are
both high. Load rows are matched in order to the LOADs whose row has not
arrived. ``ld_ready`` is registered, and is high only while such a LOAD has
been issued and the load buffer has a free entry, so no row is ever
unmatched. The load buffer holds four rows, enough to accept one row every
cycle while LOADs are issued every cycle.

3.4 Store rows
--------------

``st_valid`` is high while a store row is waiting; ``st_data`` holds it and
does not change until it is transferred, at an edge where ``st_valid`` and
``st_ready`` are both high. Store rows leave in STORE order. One STORE per
cycle is sustained while ``st_ready`` stays high.

The store port holds two rows, the output row and a spare row, so that
``st_ready`` reaches only the port's own registers. The partitions' store
buffer head leaves (``st_pop``) whenever the spare row is free; a row popped
in a cycle in which the output row is held waits in the spare row, and goes
out next. ``st_pop`` is thus a function of registers alone, and
``st_ready`` does not cross the die to the partitions (review finding
DR-27).

3.5 Bit order
-------------

Bit i of every 1,024-bit port is bit i of the row. Partition k holds the
256-bit column ``[256k+255:256k]``. ``u_part0`` and ``u_part1`` are wired in
order (global bit 256k+j is local bit j). ``u_part2`` and ``u_part3`` are
mirrored, and wired with the local order reversed (global bit 256k+255-j is
local bit j).

4. Ordering rules
=================

The outcome of every operation is that of the operations executed one at a
time in transfer order. The cases below are where requests meet on one row,
bank or resource.

.. table:: Outcome where requests meet

   ==============================================  ==============================================
   Case                                            Outcome
   ==============================================  ==============================================
   STEP reads a row that an earlier STEP writes,   The read waits for the result and returns it.
   and the result has not arrived
   STEP reads row C of its own write               Returns the value before this STEP's result.
   STORE of a row with a write outstanding         Waits, and stores the new value.
   Two writes to one row                           The second waits at issue until the first has
                                                   landed.
   Write to a tile that shares rows after MOVE     Only the written tile changes.
   MOVE while a write to the source is in flight   The destination also gets the written row.
   ZERO while a write to the tile is in flight     The tile reads zero. The late write is lost,
                                                   except to a tile that a MOVE after the write
                                                   gave the row.
   MOVE of a tile onto itself                      No change.
   Result row with no STEP outstanding             Dropped; ``ERROR.RES_ORPHAN`` set.
   Rows A and B in one bank                        Both are read, one cycle later than otherwise.
   Illegal operation                               Dropped; ``ERROR.OP_ILLEGAL`` set.
   TRIM write while the trim transfer is busy      ``reg_ack`` waits until the transfer is idle,
                                                   then the new value is sent.
   Register request held through ``rst_n``         Served once after release.
   ==============================================  ==============================================

5. Renaming
===========

5.1 Slice table
---------------

Tile t row r is in slice ``4t + r[3:2]``. Each of the 32 slices holds a
pointer to one of 64 physical blocks or the zero code, and a four-bit
written-row mask. A physical row is ``{block, r[1:0]}``. The bank is
``block[1:0]`` and the word within the bank is ``{block[5:2], r[1:0]}``.
Each block has a reference count (0 to 32, six bits) and a shared flag
(count of 2 or more). A block is free when its count is 0.

5.2 Reads
---------

A row reads as zero, with no bank access, when its slice holds the zero code
or its mask bit is clear. Otherwise it is read from its physical row.

5.3 Writes
----------

A write (STEP with ``wr``, or LOAD) to row r of slice s takes one of three
paths:

* Zero-coded slice: s takes a free block, its mask becomes the bit of r
  alone, and the block's count becomes 1.
* Block with count 1: written in place, and the mask bit of r is set.
* Shared block: s takes a free block, the old block's count falls by one,
  the mask bit of r is set, and every other row whose mask bit is set is
  copied from the old block to the new one (at most three rows).

A new block is taken from bank ``(t + s[1:0]) mod 4`` when that bank has a
free block ready. A freed block is ready from the second cycle after the
rename that frees it. With none ready in that bank, the lowest-numbered bank
with one ready gives it.

5.4 MOVE and ZERO
-----------------

MOVE gives each of the destination's four slices the pointer and mask of the
source's slice of the same number; the count of each source block rises by
one and that of each old destination block falls by one. ZERO gives each of
the tile's slices the zero code and an empty mask; the count of each old
block falls by one.

6. Registers
============

The register port serves one request at a time. A request is presented by
raising ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
It is complete at the edge where ``reg_ack`` is high, which happens once per
request, at least two cycles after ``reg_req`` rises. ``reg_rdata`` is zero
except in the ``reg_ack`` cycle of a read, when it holds the data. The
requester lowers ``reg_req`` in the cycle after ``reg_ack``; a new request
may start after ``reg_req`` has been low for one cycle. Unlisted indices read
as zero and ignore writes. Bits outside the listed fields read as zero and
ignore writes.

.. table:: Register map

   =====  =============  ======  ==============================================
   Index  Name           Access  Fields
   =====  =============  ======  ==============================================
   0x00   ``STATUS``     RO      [0] ``STALE``, [1] ``THROTTLE``,
                                 [2] ``TRIM_BUSY``, [14:8] ``FREE_BLOCKS``
   0x01   ``ERROR``      W1C     [0] ``OP_ILLEGAL``, [1] ``RES_ORPHAN``
   0x02   ``TRIM``       RW      [7:0] sensor trim, reset 0x00
   0x03   ``THRESHOLD``  RW      [11:0] throttle threshold, reset 0xFFF
   0x04   ``CODE``       RO      [11:0] last fresh sensor code
   =====  =============  ======  ==============================================

``STALE`` is set while the sensor domain is in reset, and from its release,
or from any release of ``rst_n``, until a code converted with the current
trim has arrived. ``THROTTLE`` equals ``eng_throttle``. ``TRIM_BUSY`` is
set while a trim transfer is in flight. ``FREE_BLOCKS`` counts the blocks
whose count is 0. A ``TRIM`` write leaves ``STALE`` clear. ``CODE`` keeps
the last code of the old trim until a code converted with the new one
arrives.

An error event sets its ``ERROR`` bit at the second edge after the transfer
that causes it. A W1C clear acts at the edge before the one at which
``reg_ack`` is high. When the event and the clear fall on the same edge, the
event wins.

7. Sensor
=========

7.1 Sensor black box
--------------------

The thermal and voltage sensor ``trf_sensor`` (instance ``u_sensor``) has
the ports below. It starts a conversion every 16 ``sensor_clk`` cycles with
the trim it samples at that edge, and gives the result with ``code_valid``
high for one cycle 16 cycles later. Outputs change 1.2 ns after the rising
edge, and ``trim`` sets up 300 ps before it.

.. table:: Sensor ports

   ================  =====  =====  =========================================
   Port              Dir    Width  Function
   ================  =====  =====  =========================================
   ``sensor_clk``    in     1      reference clock
   ``trim``          in     8      trim, from the sensor-domain holding register
   ``code``          out    12     conversion result
   ``code_valid``    out    1      result valid, one cycle
   ``VDD``, ``VSS``  inout  --     supply, M6 pins
   ================  =====  =====  =========================================

7.2 Trim and code transfer
--------------------------

A write to ``TRIM`` is acknowledged once the trim transfer is idle, and then
starts a transfer of the new value into the sensor domain. The trim is sent
again after every release of ``rst_n`` and after the sensor domain leaves
reset. Each applied trim starts a new epoch in the sensor domain, and codes
of conversions that started before it are discarded. A code reaches the core
domain under a handshake, and is taken as fresh only if it belongs to the
epoch of the last trim sent. ``STALE`` clears with the first fresh code.
A transfer in flight when ``sensor_rst_n`` falls is dropped within one
``sensor_clk`` period and three ``clk`` cycles. From then until release the
transfer is idle, so a ``TRIM`` write is acknowledged at once and the last
value written is sent after release.

7.3 Throttle
------------

``eng_throttle`` is high while the last fresh code is greater than
``THRESHOLD``. While ``STALE`` is set it keeps its last value. It is low in
reset. With ``STALE`` clear, ``eng_throttle`` takes the new comparison at
the edge at which the write's ``reg_ack`` is high.

8. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer on its own clock. Both clocks must run
during a reset. The minimum lengths below are long enough to clear every
pipeline and handshake of the domain, counted in cycles of the slower clock.

.. table:: Resets

   ================  ===============  =======================================
   Reset             Minimum          Effect
   ================  ===============  =======================================
   ``rst_n``         4 sensor_clk     The core domain returns to its reset
                     cycles (40 ns)   state. ``op_ready``, ``ld_ready``,
                                      ``res_ready``, ``opnd_valid``,
                                      ``st_valid``, ``reg_ack`` and
                                      ``eng_throttle`` fall with ``rst_n``,
                                      before any edge. Every tile reads
                                      zero, every block is free, registers
                                      take their reset values.
   ``sensor_rst_n``  4 sensor_clk     The sensor domain returns to its reset
                     cycles (40 ns)   state. The core keeps running, sets
                                      ``STALE`` and holds ``eng_throttle``.
   ================  ===============  =======================================

``rst_n`` is the core's reset: commit, the L1 row streams and the engine are
reset with it, so no row from before the reset arrives after its release.
A request on any port can be offered in the first cycle after release. It
is held by the requester and completes once the port's ready rises.
``op_ready`` rises at the third edge after release, because the release
passes the two-stage synchronizer and a registered ready, so a request
offered in the first cycle after release completes at the fourth.
``ld_ready`` rises no earlier.

9. Partition interface
======================

The top drives every partition with the same command word, registered in
the top's broadcast register at edge b and in each partition's command
register at edge b+1. Reads capture the macro address at edge b+2 and load
their destination at edge b+3. Writes capture data in the macro at edge b+2.

.. table:: Partition ports of ``trf_part``

   ==========================  ======  =====  =========================================
   Port                        Dir     Width  Function
   ==========================  ======  =====  =========================================
   ``clk``, ``rst_n``          in      1      clock and synchronized reset
   ``scan_en``                 in      1      scan shift enable
   ``test_mode``               in      1      test mode
   ``scan_in``, ``scan_out``   in/out  4      scan chains
   ``cmd_rd_a_en``             in      1      port A read
   ``cmd_rd_a_zero``           in      1      port A reads zeros, no macro access
   ``cmd_rd_a_store``          in      1      port A loads the store buffer, not operand A
   ``cmd_rd_a_bank``           in      2      port A bank
   ``cmd_rd_a_addr``           in      6      port A word
   ``cmd_rd_b_en``             in      1      port B read
   ``cmd_rd_b_zero``           in      1      port B reads zeros
   ``cmd_rd_b_bank``           in      2      port B bank
   ``cmd_rd_b_addr``           in      6      port B word
   ``cmd_cp_en``               in      1      copy read into the copy buffer
   ``cmd_cp_bank``             in      2      copy read bank
   ``cmd_cp_addr``             in      6      copy read word
   ``cmd_wr_en``               in      4      write bank k
   ``cmd_wr_addr``             in      24     bank k word at [6k+5:6k]
   ``cmd_wr_src``              in      8      bank k source at [2k+1:2k]: 0 result, 1 copy, 2 load
   ``ld_push``                 in      1      ``ld_data`` enters the load buffer
   ``ld_data``                 in      256    load row column
   ``st_pop``                  in      1      the store buffer head leaves
   ``st_data``                 out     256    store buffer head
   ``opnd_a_data``             out     256    operand A register
   ``opnd_b_data``             out     256    operand B register
   ``res_valid``               in      1      ``res_data`` enters the result pipeline
   ``res_data``                in      256    result row column
   ==========================  ======  =====  =========================================

The command's reads (port A, port B and the copy read) go to different
banks, and a read with ``zero`` set touches no bank. The copy read path has
its own data select into the copy buffer, so a copy read takes no operand
port and goes out in any cycle in which its bank is not read by port A or
B. A port whose ``en`` is low leaves its operand register unchanged. The
load and copy buffers are first-in first-out, and a write whose source is
``load`` or ``copy`` takes the oldest entry, so at most one bank in a
command takes the copy source and at most one the load source. The load
buffer has four entries, the copy buffer three and the store buffer six.
The top never pushes into a full buffer nor pops an empty one.

Fixed latencies tie the command to the data streams:

* Result: ``res_data`` captured at edge r is written by the command that the
  partition registers at edge r+2.
* Load: ``ld_push`` high before edge a puts ``ld_data`` into the load buffer
  at edge a; its write command is registered by the partition at edge a or
  later.
* Copy: a copy read registered by the partition at edge p puts its row in
  the copy buffer at edge p+2; its write command is registered at edge p+2 or
  later.
* Store: a store read registered by the partition at edge p puts its row in
  the store buffer at edge p+2; ``st_data`` shows it from then on, once the
  rows ahead of it have left. ``st_pop`` high before an edge removes the head
  at that edge.
