.. ============================================================================
.. sensor_note.rst    Sensor placement, keep-outs, supply and interface timing
.. ============================================================================

=====================================
Phrae-TRF thermal and voltage sensor
=====================================

The thermal and voltage sensor ``trf_sensor`` is an analog black box of
12 x 8 um. It converts every 16 cycles of its 100 MHz reference
``sensor_clk`` and gives a 12-bit code. It is placed once in ``trf_top`` as
``u_sensor``, low in the spine between ``u_part1`` and ``u_part2``, which is
the hot spot of the block. The layout figures below were read from the
final database of run T26, in um from the die's south-west corner. Run T26
was built by one ``make signoff`` from an empty build folder at commit
c5ac154. Its threshold swap stage changes 131 cells between LVT and RVT with
no wire moved. Its final DEF and netlist are equal to those of run T25, the
run assembled by hand that first reached this database.

1. Placement
============

The placement is given in the table below.

.. table:: Placement of ``u_sensor``

   ===================  ============================================
   Item                 Value
   ===================  ============================================
   Cell                 ``trf_sensor``
   Orientation          R0, fixed
   Outline              (330.192, 9.990) to (342.192, 17.990)
   Centre               (336.192, 13.990)
   Spine                ``u_part1`` east edge at x = 318.210,
                        ``u_part2`` west edge at x = 354.198
   ===================  ============================================

The block is centred in the spine, and its south edge lies on the row
boundary nearest 10 um above the south edge of the die. Its signal pins face
north. The x origin is a multiple of 0.048 um, so the signal pins lie on the
top's M5 tracks. A mirrored placement would move them off those tracks, so
the block must stay in R0.

The trim and capture registers and the throttle register sit at the north
end of the spine, about 80 um north of the pins (y = 96 to 101 um), so the
22 signal nets run up the spine. In T26 no net of the top has pins on both
sides of a partition (``make top-crossings``). The engine's pins
``opnd_valid``, ``res_valid`` and ``res_ready`` lie on the south edge west
of the sensor (x = 323.292 to 325.212), and ``eng_throttle`` east of it
(x = 347.196).

2. Keep-outs
============

The keep-outs as built are given below.

.. table:: Sensor keep-outs

   ===================  ==========================================================
   Keep-out             Extent
   ===================  ==========================================================
   Placement halo       hard placement blockage from (327.192, 6.990) to
                        (345.192, 20.990), the outline plus 3 um on every side
   Rows                 cut at the halo, no row and no cell in it
   Routing, M1 to M4    obstruction over the outline
   Routing, M5          obstruction from (330.192, 9.990) to (342.192, 17.798),
                        leaving the north 0.192 um open for the signal pins
   Routing, M6 and M7   none, the top's signals may pass over the block
   ===================  ==========================================================

The M5 obstruction stops one M5 pitch (0.048 um) short of the pins, which
are reached from the north. In T26 the halo holds no row and no cell, and no
signal wire crosses the block on any layer. The only signal shapes inside its
outline are the M5 ends of the 22 nets on their own pins. The abstract
carries the same obstructions on M1 to M5. The top has no M6 supply of its
own outside the partitions, so the sensor's pins are the only M6 supply
shapes over the block.

3. Supply
=========

VDD and VSS are four M6 strips of 0.288 um across the whole width of the
block. Their place in the die is given below.

.. table:: Supply pins on M6

   ======  =====================  ======================
   Net     y (um)                 x (um)
   ======  =====================  ======================
   VSS     10.886 to 11.174       330.192 to 342.192
   VDD     12.806 to 13.094       330.192 to 342.192
   VSS     14.726 to 15.014       330.192 to 342.192
   VDD     16.646 to 16.934       330.192 to 342.192
   ======  =====================  ======================

The top's M7 straps that cross the block are joined to every strip of their
net by V6 arrays at a cut pitch of 80 nm. Over the centre of the block the
grid places a comb of four narrow pairs, between the regular pairs. The
straps above the block are listed below.

.. table:: M7 straps over the block

   ======  ======================  ==========  ==========
   Net     x (um)                  Width (um)  Kind
   ======  ======================  ==========  ==========
   VDD     332.049 to 332.593      0.544       regular
   VSS     334.104 to 334.392      0.288       comb
   VDD     334.504 to 334.792      0.288       comb
   VSS     334.904 to 335.192      0.288       comb
   VDD     335.304 to 335.592      0.288       comb
   VSS     335.704 to 335.992      0.288       comb
   VDD     336.104 to 336.392      0.288       comb
   VSS     336.504 to 336.792      0.288       comb
   VDD     336.904 to 337.192      0.288       comb
   VSS     337.476 to 338.020      0.544       regular
   VDD     340.176 to 340.720      0.544       regular
   ======  ======================  ==========  ==========

Each VDD strip is joined to six straps and each VSS strip to five, 22 joins
in all. The nearest VDD strap is centred 0.056 um from the block's centre
and the nearest VSS strap 0.344 um from it. Static analysis enters the
block's current at its centre on each M6 strip, so these short lengths of M6
carry the whole current.

For the drop analysis the sensor is taken to draw 1.0 mW (1.43 mA at
0.70 V), as in the Phrae-TRF specification, section 7.4. The figure doubles
an estimate of 0.5 mW for a reference, its bias, a front end and a 12-bit
converter, and the analog team must confirm it or give its own. The Liberty
views carry no power, so the top's sign-off configuration
(``signoff/trf_top.toml``, ``power.macro_mw``) adds the figure to
``u_sensor``. The static drop at the pins must stay within 1% of the supply
(7.0 mV), which sets the sensor's accuracy. ``make sensor-drop`` reads it
from the voltage maps of the top's sign-off run and fails above 1%. The
figures of run T26 are given below. They rest on the assumed current, so
they are estimates.

.. table:: Static drop at the sensor pins at TT, 0.70 V (run T26, estimates)

   ======  =========================  ==========  ==========
   Net     Node                       Drop (mV)   Share
   ======  =========================  ==========  ==========
   VDD     (336.192, 14.870) on M1    0.131       0.019%
   VSS     (336.192, 12.950) on M1    0.264       0.038%
   ======  =========================  ==========  ==========

4. Signal pins
==============

The 22 signal pins are M5 stubs of 0.024 x 0.144 um along the north edge,
from y = 17.846 to 17.990, ten M5 tracks (0.480 um) apart. Their centres
are given below, from west to east.

.. table:: Signal pins on M5

   ================================  =====  =====================
   Pins                              Dir    x (um)
   ================================  =====  =====================
   ``trim[0]`` to ``trim[7]``        in     331.164 to 334.524
   ``sensor_clk``                    in     335.004
   ``code_valid``                    out    335.484
   ``code[0]`` to ``code[11]``       out    335.964 to 341.244
   ================================  =====  =====================

5. Interface timing
===================

The sensor starts a conversion every 16 cycles of ``sensor_clk`` with the
trim that it samples at that edge, and presents the result on ``code`` with
``code_valid`` high for one cycle 16 cycles later. The views give the pin
timing below, the same at SS, TT and FF.

.. table:: Pin timing and loads

   ===============  =====  ==============================================  ========
   Pin              Dir    Timing to the rising edge of ``sensor_clk``     Load
   ===============  =====  ==============================================  ========
   ``sensor_clk``   in     reference                                       1 fF
   ``trim[7:0]``    in     setup 300 ps, hold 0 ps                         1 fF
   ``code[11:0]``   out    valid 1.2 ns after the edge, 50 ps slew         20 fF max
   ``code_valid``   out    valid 1.2 ns after the edge, 50 ps slew         20 fF max
   ===============  =====  ==============================================  ========

``trim`` is driven from registers on ``sensor_clk`` with only buffering
between, so it changes just after an edge and is stable for the rest of the
10 ns cycle. ``code`` and ``code_valid`` are captured at the edge after the
one that raised ``code_valid``, which leaves 8.8 ns after the output delay
for the wire and the register's setup. The code pins drive about 80 um of
wire up the spine, and sign-off's electrical check holds them to their
20 fF limit.

The final slack of both paths is given below. The trim path runs from the
trim registers to the sensor's pins, and the code path from the sensor's
pins to the capture registers. The figures come from an OpenROAD session on
the final database of run T26, with the parasitics and libraries of its
sign-off run and the functional SDC. The sign-off run's own endpoint list
gives the same trim slacks and code setup slacks. The timing applies a 10%
derate to the sensor's arcs, because its three views are the same, so these
figures are estimates.

.. table:: Sensor path slack in ps (run T26, estimates)

   ======  ========  ========  ========  ========
   Path    Setup SS  Setup FF  Hold SS   Hold FF
   ======  ========  ========  ========  ========
   trim    9,434     9,538     146       74
   code    8,251     8,445     1,051     1,056
   ======  ========  ========  ========  ========

6. Crossing into the core clock
===============================

Trim and code cross between ``sensor_clk`` and ``clk`` under four-phase
handshakes, each request and acknowledge through a two-flop synchronizer,
and the sensor domain's reset state crosses through one more. A handshake
takes 45 to 65 ns (Phrae-TRF specification, section 6).

A write of ``TRIM`` is held in the core domain with a new epoch bit, and is
acknowledged only once the previous transfer is idle. The sensor domain
loads it into the trim register at the third ``sensor_clk`` edge after the
request at the earliest, and the sensor samples it at the start of its next
conversion. The capture logic then ignores ``code_valid`` for 17 edges,
which covers a conversion started on the load edge itself.

A code with ``code_valid`` high is captured with the epoch of the trim in
use, and a request is raised. Codes that come while the code handshake is
busy are dropped, never queued. A handshake is far shorter than the 160 ns
between codes, so in normal operation every code crosses. The steps in the
core domain are given below, counted in ``clk`` edges after the capture,
at the earliest.

.. table:: Code into the core domain

   ============  ===============================================================
   ``clk`` edge  Step
   ============  ===============================================================
   1 and 2       request through the synchronizer
   3             code and epoch taken into the core domain, acknowledge raised
   4             ``CODE`` loaded if the code is fresh, ``STALE`` cleared
   5             ``eng_throttle`` follows the new code
   ============  ===============================================================

A code is fresh when its epoch is that of the last trim sent, no trim is
waiting or in transfer, and the sensor domain is out of reset.
``eng_throttle`` is high while the last fresh code is greater than
``THRESHOLD``. While ``STALE`` is set it keeps its value. The sensor's
registers on the register port are listed below (Phrae-TRF interface
specification, section 6).

.. table:: Sensor registers

   =====  =============  ======  ========  ====================================
   Index  Name           Access  Reset     Fields
   =====  =============  ======  ========  ====================================
   0x00   ``STATUS``     RO      --        [0] ``STALE``, [1] ``THROTTLE``,
                                           [2] ``TRIM_BUSY``
   0x02   ``TRIM``       RW      0x00      [7:0] sensor trim
   0x03   ``THRESHOLD``  RW      0xFFF     [11:0] throttle threshold
   0x04   ``CODE``       RO      0x000     [11:0] last fresh code
   =====  =============  ======  ========  ====================================

No code exceeds the reset threshold, so the engine is never throttled until
software writes ``THRESHOLD``.

7. Resets
=========

The sensor has no reset pin, and it keeps converting through either reset.
Each domain's reset is released through its own two-flop synchronizer and
must last at least 40 ns with both clocks running. The effect of each reset
on the sensor is given below.

.. table:: Resets seen by the sensor

   ================  ==============================  ==============================
   Reset             Sensor side                     Core side
   ================  ==============================  ==============================
   ``rst_n``         trim pins keep their value      ``TRIM`` 0x00, ``THRESHOLD``
                     through the reset, then take    0xFFF, ``CODE`` 0, ``STALE``
                     ``TRIM`` (0x00 unless           set, ``eng_throttle`` low from
                     rewritten) once it is sent      the assertion
                     after release
   ``sensor_rst_n``  trim pins at 0x00 from the      ``STALE`` set, ``CODE`` and
                     first ``sensor_clk`` edge of    ``eng_throttle`` held, ``TRIM``
                     the reset, codes dropped, the   sent again after release
                     current ``TRIM`` applied after
                     release
   ================  ==============================  ==============================

After either reset, codes are refused until one converted with the trim of
the new epoch arrives, and ``STALE`` clears with it.

8. Views
========

The views are listed below. The LEF and Liberty files are generated by
``views/gen_sensor_views.tcl`` and must not be edited by hand.

.. table:: Sensor views

   ==================================  ==============================================
   File                                Contents
   ==================================  ==============================================
   ``views/trf_sensor.lef``            abstract, CLASS BLOCK
   ``views/trf_sensor_ss.lib``         timing at SS, 0.63 V, 100 C
   ``views/trf_sensor_tt.lib``         timing at TT, 0.70 V, 25 C
   ``views/trf_sensor_ff.lib``         timing at FF, 0.77 V, 0 C
   ``rtl/trf_sensor.sv``               ports only, a black box for synthesis
   ``views/trf_sensor_model.sv``       behavioural model for simulation
   ==================================  ==============================================

The model converts the level that the testbench sets in the package
``trf_sensor_env``, and returns ``level + trim`` modulo 4096. Its conversion
counter has no reset and starts from any value. The top GDS holds the sensor
as an empty cell.

9. Assumptions to confirm
=========================

The specification sets the 100 MHz reference, the trim setup of 300 ps and
the output delay of 1.2 ns. The other figures of the views and of the drop
analysis are assumptions, and the analog team must confirm each one below
or give its own. The top's sign-off on run T26 passes, but it sees the
sensor only through these views. DRC and LVS take the block as its LEF pins
and timing as its Liberty arcs, so nothing inside the block is checked at
this level.

.. table:: Assumptions of the views

   ==========================  ==============================================
   Item                        Assumed
   ==========================  ==============================================
   Trim hold                   0 ps after the edge
   Output slew                 50 ps at any load up to 20 fF
   Input pin loads             1 fF on ``sensor_clk`` and each ``trim`` bit
   Output load                 at most 20 fF on ``code`` and ``code_valid``
   Corners                     the same arcs at SS, TT and FF
   Supply current              1.0 mW (1.43 mA at 0.70 V), constant
   Routing over the block      free on M6 and M7, apart from the supply joins
   Supply drop                 accuracy held with up to 1% (7.0 mV) at the pins
   ==========================  ==============================================
