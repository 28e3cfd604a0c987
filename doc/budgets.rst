.. ============================================================================
.. budgets.rst    Partition port budgets and their derivation
.. ============================================================================

==============================
Phrae-TRF partition budgets
==============================

1. Port windows
===============

Every port of ``trf_part`` is driven and loaded by a ``BUFx4_ASAP7_75t_L`` of
the top level, modelled as the driving cell of each input and as a 3 fF load
on each output. A budget is the delay spent outside the partition, counted
from the mean clock arrival at the partition's registers (``at_mean_arrival
clk``). One budget holds for all four instances, so it is a window: its
maximum comes from the farthest instance and its minimum from the nearest,
as Phrae-TRF architecture, section 4, and finding DR-11 of the Phrae-TRF
design review of the plan require.

The windows of the functional mode are listed below. Times are in ps at a
clock period of 1,111 ps.

.. table:: Partition port windows, functional mode

   ==============================  ======  =======  =======  ===========================
   Ports                           Dir     Max      Min      Farthest / nearest instance
   ==============================  ======  =======  =======  ===========================
   ``cmd_*``, ``rst_n``            in      611      20       ``u_part0``, ``u_part3`` /
                                                             ``u_part1``, ``u_part2``
   ``ld_push``, ``ld_data``,       in      611      35       ``u_part0`` / ``u_part3``
   ``st_pop``
   ``st_data``                     out     611      0        ``u_part0`` / ``u_part3``
   ``opnd_a_data``,                out     420      0        every instance alike
   ``opnd_b_data``
   ``res_valid``, ``res_data``     in      470      15       every instance alike
   ``scan_in``, ``scan_out``       in/out  611      20 / 0   as the command broadcast
   ==============================  ======  =======  =======  ===========================

In the shift mode the clock period is 10,000 ps. The data ports keep the
values above, and ``scan_in`` and ``scan_out`` take 3,000 ps (30% of the
period) at their maximum.

2. Maxima
=========

The command broadcast, the load rows and the store rows cross the top from
the spine or the notch to the far end of ``u_part0``. They are given 55% of
the period outside the partition at the farthest instance (611 ps). Inside
the partition there remain 1,111 - 611 - 35 = 465 ps, less the clock's setup
uncertainty, for the path from the pin to the first register, or from the
store head register to ``st_data``. Each of these paths has at most a few
gates between the pin and its register.

The operand and result rows reach the engine through a strip of buffers
along the south edge of the top. Their budgets at the top's pins are the
specification's 390 ps (operand out) and 440 ps (result in). At the
partition's pins the top's ``BUFx4_ASAP7_75t_L`` and a wire of at most 10 um
are added. The buffer's delay at SS with 3 fF is 30.3 ps (OpenSTA, kit
Liberty ``asap7sc7p5t_INVBUF_LVT_SS``), and the wire adds under 2 ps, so 30 ps
is taken.

.. table:: Maxima of the south edge

   ==================  ============  ============  =========
   Ports               Top budget    Buffer, wire  Partition
   ==================  ============  ============  =========
   ``opnd_*``          390 ps        30 ps         420 ps
   ``res_*``           440 ps        30 ps         470 ps
   ==================  ============  ============  =========

3. Minima
=========

A minimum must not exceed the shortest delay that the top can present at the
nearest instance at the fast corner, or hold inside the partition is
checked against a delay that does not occur. The figures below were read
from OpenSTA on the kit's FF Liberty with a 3 fF load and the 5% early
derate.

.. table:: Shortest outside paths at FF

   ==================================  ========  ============  =======
   Outside path                        At FF     Less 5%       Minimum
   ==================================  ========  ============  =======
   ``DFFHQNx1_ASAP7_75t_L`` alone      23.8 ps   22.6 ps       20 ps
   the same and one ``BUFx4``          41.2 ps   39.1 ps       35 ps
   one ``BUFx4`` from a top pin        19.1 ps   18.1 ps       15 ps
   ==================================  ========  ============  =======

The broadcast register in the spine may drive ``u_part1`` and ``u_part2``
with no repeater, so ``cmd_*`` and ``rst_n`` take the register alone. Load and
store rows pass at least one buffer between the notch and ``u_part3``, which
agrees with the 40 ps that DR-11 gives for that instance. The result
inputs arrive at the top's south pins with a minimum of 0 and pass one of
the top's port buffers on the way to the partition, which gives 15 ps. The
outputs take 0, the top's own minimum at its pins, with no credit for its
buffer.

4. Hold at the minima
=====================

A minimum is met by hold delay on the paths behind it. Inside the
partition only the result inputs need it, about 11 ps each at FF on the
extraction, because the 15 ps minimum does not cover the hold uncertainty,
the derates and the hold time at those registers. The load inputs and the
command broadcast carry enough delay of their own.

At the top, two more costs come on top of the windows. A path from a top
input counts from the reference register of the port budgets, and the
timer gives it no credit for the clock path that the reference register
shares with the capturing register. A path between the top and a
partition shares no clock path, because the partitions' trunk and the
top's tree part at the ``clk`` port. On both kinds the 5% early and late
derates act on the whole insertion of each side, about 400 ps at FF, which
costs about 40 ps. The table below gives the need of each interface at
the tree stage of release 1.0, before any repair (FF, placement estimate,
record R11), and the hold buffers that its final layout carried.

.. table:: Hold need of the top's interfaces, release 1.0

   ======================================  =====  =========  ============
   Paths                                   Count  Need mean  Hold buffers
   ======================================  =====  =========  ============
   ``ld_*`` inputs to the load rows        1,024  48 ps      5,595
   ``res_*`` inputs to the partitions      1,020  15 ps      2,699
   partitions' ``st_*`` to the store rows  439    10 ps      1,049
   load rows to the partitions' ``ld_*``   305    12 ps      998
   ``op_*`` and ``reg_*`` inputs           59     49 ps      336
   ======================================  =====  =========  ============

The insertion on both sides of a boundary path, and so the derates' cost,
follows the routed clock. In release 1.1 the top's inner clock nets take
twice the spacing on M4 to M7 (Phrae-TRF specification, section 5.1),
because their coupling changed from one route to the next and the eco
round repaired hold for a clock that the final layout did not keep. On the
extraction of run T31's detailed route, the partitions' flops are reached
at 636.8 ps at SS and 396.2 ps at FF, against 692.9 and 436.6 ps in run
T29, and the three group means lie within 23.4 ps at SS and 12.5 ps at FF
(record T31). The eco route of run T32 did not keep it: the trunk took
other layers, and the paths from the load rows into two partitions lost
24.7 ps of hold at FF between the eco stage's view and the final layout.
The eco route now keeps the untouched inner clock nets' wires.

A path into a partition has one more cost. The partition's timing view
holds the partition's own tree and input paths without the derates that
flat timing puts on them, so the top reads about 5% of the partition's
clock insertion less need than flat timing: 7.9 ps of hold at FF on run
T32's worst path into ``u_part3``, and at least 16.2 ps of setup at SS on
run T33's (review finding DR-50). The eco stage's repairs and the swap
stage therefore add 5% of the partition's mean flop insertion to the
uncertainty of the partitions' clk pins, at SS for setup and at FF for
hold: 13.3 ps and 8.2 ps on P17's clock report
(``flow/trf_top/part_margin.tcl``). The hold margin comes on top of the
eco stage's 5 ps for the paths that the partitions capture. Sign-off and
the final report read the top with the SDC's uncertainty alone, and flat
timing checks the result.

5. Flat timing
==============

The windows cover each level alone. Hold across the boundary at FF is
confirmed by flat timing of both levels, which these budgets do not replace.
