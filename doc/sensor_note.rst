.. ============================================================================
.. sensor_note.rst    Sensor placement, keep-outs and interface timing
.. ============================================================================

=====================================
Phrae-TRF thermal and voltage sensor
=====================================

1. Placement
============

The sensor ``trf_sensor`` is placed once in ``trf_top`` as ``u_sensor``. It
sits in the spine between ``u_part1`` and ``u_part2``, about 10 um above the
south edge, which is the hot spot of the block. It is placed in R0, so its
signal pins face north towards its trim and capture registers, which sit
just outside its halo.

The block outline is 12 x 8 um. Its origin is placed on a multiple of
0.048 um in x and 0.064 um in y, so that the signal pins lie on the top's M5
tracks and the supply straps on its M6 tracks. A mirrored placement would
move the pins off the M5 tracks.

2. Keep-outs
============

The keep-outs below hold around and above the block.

.. table:: Sensor keep-outs

   ===================  ==========================================================
   Keep-out             Extent
   ===================  ==========================================================
   Placement halo       3 um on every side, hard, no cells
   Routing, M1 to M4    whole outline
   Routing, M5          whole outline except a strip 0.192 um deep at the north
                        edge, which holds the signal pins
   Routing, M6 and M7   free, apart from the supply straps
   ===================  ==========================================================

The abstract carries the M1 to M5 obstructions. A routing blockage that the
top adds over the outline must leave the M5 pin strip open, or the pins
cannot be reached.

3. Supply
=========

VDD and VSS are M6 straps that run across the whole width of the block.
The top's M7 straps that cross the block connect to them with V6 vias. The
top's own M6 straps are cut at the halo, because they would otherwise meet
the block's straps on the same layer. The static drop at these pins must
stay within 1% of the supply, which sets the sensor's accuracy, and it is
read from the top's voltage map.

The straps are listed below, in block coordinates.

.. table:: Supply straps on M6

   ======  =========  ==============  ==========
   Net     Centre y   Width           Length
   ======  =========  ==============  ==========
   VSS     1.040 um   0.288 um        12.000 um
   VDD     2.960 um   0.288 um        12.000 um
   VSS     4.880 um   0.288 um        12.000 um
   VDD     6.800 um   0.288 um        12.000 um
   ======  =========  ==============  ==========

For the drop analysis the sensor is taken to draw 1.0 mW (1.43 mA at
0.70 V), as in the Phrae-TRF specification, section 7.4. The figure is an
assumption that covers a reference, its bias, a front end and a 12-bit
converter with a margin of two, and the analog team must confirm it or give
its own. ``make sensor-drop`` reads the drop at the pins of ``u_sensor`` from
the voltage maps of the top's sign-off run, and fails above 1% (7.0 mV).

4. Signal pins
==============

The 22 signal pins are M5 rectangles of 0.024 x 0.144 um at the north edge,
ten M5 tracks (0.480 um) apart, from ``trim[0]`` at x = 0.972 um to
``code[11]`` at x = 11.052 um. Their order from west to east is
``trim[0]`` to ``trim[7]``, ``sensor_clk``, ``code_valid``, then ``code[0]``
to ``code[11]``.

5. Interface timing
===================

The sensor runs on ``sensor_clk`` at 100 MHz. It starts a conversion every
16 cycles with the trim that it samples at that edge, and presents the
result on ``code`` with ``code_valid`` high for one cycle 16 cycles later.
The Liberty views give the same figures at SS, TT and FF.

.. table:: Pin timing and loads

   ===============  =====  ==============================================  ========
   Pin              Dir    Timing to the rising edge of ``sensor_clk``     Load
   ===============  =====  ==============================================  ========
   ``sensor_clk``   in     reference                                       1 fF
   ``trim[7:0]``    in     setup 300 ps, hold 0 ps                         1 fF
   ``code[11:0]``   out    valid 1.2 ns after the edge, 50 ps slew         20 fF max
   ``code_valid``   out    valid 1.2 ns after the edge, 50 ps slew         20 fF max
   ===============  =====  ==============================================  ========

The setup and the output delay are the specification's. The hold time, the
output slew and the pin loads are assumptions of these views, and must be
confirmed by the analog team.

``trim`` is driven straight from a register on ``sensor_clk``, so it changes
only just after an edge and is stable for the rest of the 10 ns cycle. The
core domain loads that register under a request and acknowledge handshake,
once after each core reset, once after each sensor-domain reset and once
after every write of the ``TRIM`` register. The sensor therefore sees a new
trim at most once per handshake, several cycles apart.

``code`` and ``code_valid`` are captured at the edge after the one that
raised ``code_valid``. After the 1.2 ns output delay, 8.8 ns remain for the
wire and the register's setup.
The sensor has no reset pin. While ``sensor_rst_n`` is asserted its trim
input is held at 0x00, and its codes are discarded.

6. Codes after a trim change
============================

A conversion that is running when a new trim is loaded was started with the
old trim. The capture logic ignores ``code_valid`` for 17 edges after each
trim load, which covers a conversion started on the load edge itself, and
then forwards codes to the core. The core takes a code as fresh only when it
carries the epoch of the last trim sent, and when no trim is waiting or in
transfer.

7. Views
========

The views are listed below. The LEF and Liberty files are generated by
``views/gen_sensor_views.tcl`` and must not be edited by hand.

.. table:: Sensor views

   ==================================  ==============================================
   File                                Content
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
counter has no reset and starts from any value.
