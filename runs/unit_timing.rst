.. ============================================================================
.. unit_timing.rst    Unit timing of the top-level control units
.. ============================================================================

=============================================
U01 Unit timing of rename and the sequencer
=============================================

1. Run
======

Each control unit was synthesized and timed alone with the command below,
for ``trf_op_queue``, ``trf_rename`` and ``trf_cow_seq``.

.. code-block:: text

   syn/unit/run_unit.sh trf_rename

The script runs Yosys 0.69 with ``read_slang``, maps flops to the RVT SS
sequential library (``DFFHQx4`` barred, so every flop is
``DFFHQNx1_ASAP7_75t_R``) and logic to the RVT SS libraries with the stock
ABC speed script at 1,111 ps. OpenROAD then reads the netlist on an empty
floorplan, buffers nets over a fanout of 16 with ``repair_design`` and
reports setup with ideal wires and clock. The clock is 1,111 ps with 35 ps
setup uncertainty. Inputs arrive 80 ps after the edge, which stands for the
clock-to-output of the neighbouring register (the queue output register for
``queue_op``, the rename register for the ``rename_`` fields), except
``res_valid`` (440 ps) and ``ld_accept`` and ``st_pop`` (560 ps), which come
from top ports through a gate. Outputs are required 80 ps before the edge.
The script fails on a negative slack or a missing report. It was seen to fail
with the period set to 400 ps (``UNIT_PERIOD=400``, slack -211.8 ps on
``trf_op_queue``).

The aim was 150 ps of slack before placement, since wires and placement will
take part of it.

2. Results
==========

The final figures are given below. Cells are the Yosys count before
buffering, instances the count after ``repair_design``.

.. table:: Unit timing, final RTL

   ================  ======  =========  ========  ===========  ================
   Unit              Cells   Instances  Flops     Worst slack  Reg-to-reg slack
   ================  ======  =========  ========  ===========  ================
   ``trf_op_queue``  1,671   1,811      333       +496.6 ps    +496.6 ps
   ``trf_rename``    9,926   11,498     927       +202.5 ps    +234.5 ps
   ``trf_cow_seq``   5,338   6,067      631       +142.8 ps    +142.8 ps
   ================  ======  =========  ========  ===========  ================

The worst path of ``trf_rename`` starts at the one-hot destination tile of
the queue word (``queue_op[27]``) and runs through the destination slice
select (two buffers, AND-OR), the block decoder, the AND-OR lookup of the
shared flag, the allocation decision and the write of the new block into
``block_q``, arriving at 844.8 ps.

The worst path of ``trf_cow_seq`` starts at ``skid_valid_q`` and runs
through the skid select of the head record (four buffers, 151 ps), the
256-bit scoreboard lookup, the issue decision ``start`` and the result queue
tail, arriving at 903.8 ps. It is 7 ps short of the aim.

3. Changes on the way
=====================

The first rename RTL read the table with binary tile selects, looked up the
shared flag after the slice select, updated counts with an adder and counted
free blocks in the same cycle. The fixes, in order, were these:

* The op queue hands rename a decoded word: kind flags, the destination
  tile and row already chosen (row C for a STEP, tile A otherwise).
* A newly claimed block is merged into its count one cycle late, with the
  claim held in ``claim_block_q``. The stored flags of a free block (not
  shared) are already right for the next table read, and the free vector and
  count are corrected from the held claim, so the allocation decision no
  longer fans out to all 64 counts.
* Count updates flip precomputed bit masks instead of adding.
* The free-block count for ``STATUS`` is pipelined over two cycles.
* The destination tile is one-hot in the queue word, and a MOVE carries its
  source tile one-hot in the row fields it does not use. Block decoders are
  split into two octal halves, and the shared flag is read through them.

In the sequencer, the queue tail entries are written every cycle while the
queue is not full, so the issue decision only moves the tail, and a new
pending bit is written one edge late while its row is held and compared.
No write can clear a pending bit earlier than two edges after it is set, so
the late write never meets a clear.

The table below follows the worst slack through these steps.

.. table:: Worst slack per step

   ==============================================  ==============  ===================
   Step                                            ``trf_rename``  ``trf_cow_seq``
   ==============================================  ==============  ===================
   First RTL                                       -240.0 ps       +57.1 ps
   Decoded queue word                              -73.4 ps        --
   Late claim, popcount still in one cycle         -137.7 ps       --
   Popcount over two cycles                        +48.7 ps        --
   One-hot destination, split decoders             +113.1 ps       --
   Decoded shared lookup, one-hot source select    +129.8 ps       --
   MOVE source in the row fields                   +202.5 ps       --
   Tail entries and late pending bit               --              +142.6 ps
   ==============================================  ==============  ===================

Three attempts on the sequencer made it worse and were dropped: a scoreboard
lookup through a full 256-way decoder (+52.1 ps), one through a decoded low
nibble and a 16-way mux (+125.6 ps), and separate lookups for the skid and
rename registers with the skid select last (+137.9 ps, 1,312 more
instances).

4. Not checked
==============

These figures use RVT cells only, no placement and ideal wires, so they are
estimates for the flow's own synthesis. Hold was not checked. The sequencer
misses the 150 ps aim by 7 ps. LVT cells on its scoreboard lookup were not
tried here, since the cell mix is chosen by the flow's synthesis.

==============================================
U02 Sequencer with the separate copy read path
==============================================

1. Cause and fix
================

Copy reads now leave on the copy read fields (``cmd_cp_*``) instead of port
B. They are queued per copy-causing operation in four copy jobs and go out
beside later operations, so ``trf_cow_seq`` gained the job queue, lookups of
the head's target rows in the jobs, and a copy decision that depends on the
head's banks. The first version of this RTL fell to +28.4 ps. Its worst path
ran from ``skid_valid_q`` through the head's copy mask, the issue decision
``start`` and the copy read decision into the job count.

The fixes, in order, were these:

* The copy read yields its bank to an operation fresh from rename whether or
  not that operation issues, and goes ahead of one waiting in the skid
  register, so the copy decision no longer follows ``start``. Job occupancy
  is one bit per entry, and the head's copy flag is registered with the skid
  entry.
* A copy dropped by a later write to its target row leaves its job one edge
  late and is masked from the lookups meanwhile.
* Free job entries load the head's job every cycle, so a push only marks the
  tail entry used.
* The result, load and store counters and ``ld_ready`` take ``start``
  through a final select.

The command and settings are those of U01 (``syn/unit/run_unit.sh
trf_cow_seq``).

2. Results
==========

The table below follows the sequencer through every run of this change, in
order. The first row is the U01 result, with copy reads on port B.

.. table:: ``trf_cow_seq`` unit timing per step

   ================================================  ======  =========  ===========
   Step                                              Cells   Instances  Worst slack
   ================================================  ======  =========  ===========
   U01, copy reads on port B                         5,338   6,067      +142.8 ps
   Copy read path, first RTL                         6,756   7,813      +28.4 ps
   Copy decision off ``start``, job occupancy bits   6,588   7,631      +91.0 ps
   Dropped copy leaves its job one edge late         7,008   8,081      +26.0 ps
   Free job entries loaded every cycle               6,612   7,674      +55.8 ps
   ``ld_ready`` takes ``start`` last                 6,541   7,609      +100.8 ps
   Counters take ``start`` last                      6,649   7,734      +140.0 ps
   ================================================  ======  =========  ===========

The final netlist has 705 flops, against 631 in U01. Its worst path is also
the worst register-to-register path. It starts at a control flop that Yosys
renamed (``_12467_``) and ends at ``res_fill_q[1]``, arriving at 907.4 ps
against 1,047.3 ps required. The head select and its fanout buffers take it
to 476.8 ps, the scoreboard and job lookups to 716.9 ps, the issue decision
to 805.7 ps, and the result count select the rest.

.. code-block:: text

   Endpoint: res_fill_q[1]$_SDFF_PN0_
       1   23.8  907.4 ^ _10846_/Y (AO21x1_ASAP7_75t_R)
                1047.3   data required time
                -907.4   data arrival time
                 140.0   slack (MET)

Three variants were worse and were dropped: a direct compare of the copy row
against the head's write row alone (-7.2 ps), the dropped copy masked before
the copy head's scoreboard lookup (-13.8 ps), and a target check without the
test for a head that reads its own target (+120.0 ps). Small RTL changes moved
the slack by up to 100 ps through the ABC mapping, so a single figure carries
that much noise.

3. Not checked
==============

The limits of U01 apply. The sequencer ends 2.8 ps below its U01 figure and
10 ps below the 150 ps aim.
