.. ============================================================================
.. integration.rst    Notes for chip integration of the block
.. ============================================================================

============================
Phrae-TRF integration notes
============================

``trf_top`` is a hard block in ASAP7 of 672.360 x 209.520 um, shaped as an L
around a notch at its north-east corner that is left to the core's L1 data
cache. Four ``trf_part`` partitions sit in a row along the south edge, with
the top logic and the sensor ``u_sensor`` in a spine between ``u_part1`` and
``u_part2``. The block routes on M1 to M7 and brings its supply up to M7
straps, which are its supply pins. Outline, pins, keep-outs and grid are
made at the floorplan stage, and the coordinates below were read from the
final database of run T26. Coordinates are in um from the die's south-west
corner.

Run T26 was built by one ``make signoff`` from an empty build folder at
commit c5ac154, with the partition of run P16. Its threshold swap stage
changes 131 cells between LVT and RVT on the last timing misses with no wire
moved. Its final DEF and netlist are equal to those of run T25, the run
assembled by hand that first reached this database.

1. Resets
=========

``rst_n`` is the core's reset. Commit, the L1 data cache's row streams and
the matrix engine must be reset together with the block, so that no
operation, load row or result from before a core reset reaches the block
after its release (design review DR-6). The block cannot tell such a row from
a new one. While ``rst_n`` is asserted ``op_ready``, ``ld_ready``,
``res_ready``, ``opnd_valid``, ``st_valid``, ``reg_ack`` and ``eng_throttle``
are low, falling with ``rst_n`` before any edge. The first transfer on any
port can be made in the first cycle after release.

``sensor_rst_n`` resets the sensor domain alone, and the core keeps running.
Both resets are asserted asynchronously and must be held for at least 40 ns
with both clocks running (Phrae-TRF specification, section 5). The two
resets need no order between them. Each is released inside the block through
its own two-flop synchronizer, so the chip need not time the release against
either clock. The wire from each reset pin to its synchronizer is held within
one core period (1,111 ps) and has no hold check.

2. Outline and notch
====================

The outline and the blocks inside it are given in the table below.

.. table:: Outline and placed blocks

   ==========================  ===========  ====================================
   Item                        Orientation  Lower left to upper right (um)
   ==========================  ===========  ====================================
   Die box                     --           (0, 0) to (672.360, 209.520)
   Notch                       --           (354.180, 104.760) to
                                            (672.360, 209.520)
   ``u_part0``                 R0           (6.000, 8.100) to (159.090, 96.660)
   ``u_part1``                 R0           (165.120, 8.100) to (318.210, 96.660)
   ``u_part2``                 MY           (354.198, 8.100) to (507.288, 96.660)
   ``u_part3``                 MY           (513.270, 8.100) to (666.360, 96.660)
   ``u_sensor``                R0           (330.192, 9.990) to (342.192, 17.990)
   ==========================  ===========  ====================================

The notch carries a hard placement blockage and a routing obstruction on
every layer from M1 to M7, each over exactly the notch rectangle, and holds
no row, cell or wire of the block. It is left to the cache on every layer,
and the chip can route over the whole block on M8 and above. The block's
rows stop 1.08 um inside the west, south and north edges and the notch's
south face. On the east edge and the notch's west face the 0.054 um site
grid ends short, so the rows stop 1.086 um and 1.128 um inside them. Note
that the abstract covers the notch as well (section 12).

3. Pins
=======

Signal pins are 0.300 um deep from their edge and 0.024 um wide on M4 and
M5, 0.032 um on M6. The positions below are pin centres along the edge.

3.1 West edge
-------------

The west edge holds the clocks, resets, operations, register port and scan
in the north-west quarter. Every pin is on M4 at x = 0, 0.48 um apart, in the
order given below (187 pins).

.. table:: West edge pins, M4

   ============================================  ======  =======================
   Ports                                         Dir     y (um)
   ============================================  ======  =======================
   ``sensor_clk``                                in      108.780
   ``sensor_rst_n``                              in      109.260
   ``clk``                                       in      109.740
   ``rst_n``                                     in      110.220
   ``op_valid``                                  in      110.700
   ``op_ready``                                  out     111.180
   ``op_data[0]`` to ``op_data[63]``             in      111.660 to 141.900
   ``reg_req``, ``reg_we``                       in      142.380, 142.860
   ``reg_ack``                                   out     143.340
   ``reg_addr[0]`` to ``reg_addr[7]``            in      143.820 to 147.180
   ``reg_wdata[i]`` then ``reg_rdata[i]``,       in,     147.660 to 177.900
   i = 0 to 31                                   out
   ``scan_en``, ``test_mode``                    in      178.380, 178.860
   ``scan_in[i]`` then ``scan_out[i]``,          in,     179.340 to 198.060
   i = 0 to 19                                   out
   ============================================  ======  =======================

3.2 Notch west face
-------------------

The west face of the notch (x = 354.180) carries the handshakes of both row
streams at its south end and the load and store bits of ``u_part0`` and
``u_part1`` above them. Bit 511 is the lowest, and each ``st_data`` bit is
followed by the ``ld_data`` bit of the same index, 0.192 um per bit, so that
the rows turn south to the partitions without crossing. The pins are given
below.

.. table:: Notch west face pins

   ====================================  ======  ======  =====================
   Ports                                 Dir     Layer   y (um)
   ====================================  ======  ======  =====================
   ``ld_valid``                          in      M4      105.756
   ``ld_ready``                          out     M4      106.236
   ``st_valid``                          out     M4      106.716
   ``st_ready``                          in      M4      107.196
   ``st_data[511]`` to ``st_data[0]``    out     M4      108.156 to 206.268
   ``ld_data[511]`` to ``ld_data[0]``    in      M6      108.240 to 206.352
   ====================================  ======  ======  =====================

3.3 Notch south face
--------------------

The south face of the notch (y = 104.760) carries the load and store bits of
``u_part2`` and ``u_part3``, each on M5 straight above its partition pin.
Bits rise from west to east, and each ``st_data`` pin is followed 0.240 um
east by the ``ld_data`` pin of the same bit, 0.528 um per bit. The pins are
given below.

.. table:: Notch south face pins, M5

   ======================================  ======  =====================
   Ports                                   Dir     x (um)
   ======================================  ======  =====================
   ``st_data[512]`` to ``st_data[767]``    out     372.012 to 506.652
   ``ld_data[512]`` to ``ld_data[767]``    in      372.252 to 506.892
   ``st_data[768]`` to ``st_data[1023]``   out     531.084 to 665.724
   ``ld_data[768]`` to ``ld_data[1023]``   in      531.324 to 665.964
   ======================================  ======  =====================

3.4 South edge
--------------

The south edge (y = 0) carries the engine's operand and result rows, each bit
on M5 straight under its partition pin. A bit takes three pins 0.192 um
apart, 0.576 um per bit, with bits rising from west to east. Under
``u_part0`` and ``u_part1`` the order within a bit is ``opnd_a_data``,
``opnd_b_data``, ``res_data`` from west to east, and under the mirrored
``u_part2`` and ``u_part3`` it is reversed. The single-bit engine ports sit
in the spine beside the sensor. The pins are given below (3,076 pins).

.. table:: South edge pins, M5

   ========================================  ======  =====================
   Ports                                     Dir     x (um)
   ========================================  ======  =====================
   bits 0 to 255, under ``u_part0``          both    8.508 to 155.772
   bits 256 to 511, under ``u_part1``        both    167.628 to 314.892
   ``opnd_valid``                            out     323.292
   ``res_valid``                             in      324.252
   ``res_ready``                             out     325.212
   ``eng_throttle``                          out     347.196
   bits 512 to 767, under ``u_part2``        both    357.516 to 504.780
   bits 768 to 1023, under ``u_part3``       both    516.588 to 663.852
   ========================================  ======  =====================

4. Clocks and port timing
=========================

The block takes two clocks at its west edge, as listed below. They are
asynchronous to each other.

.. table:: Clock inputs

   ===============  =====================================  ==========  ===========
   Port             Source                                 ``func``    ``shift``
   ===============  =====================================  ==========  ===========
   ``clk``          the core clock                         900 MHz     100 MHz
   ``sensor_clk``   the sensor's reference                 100 MHz     100 MHz
   ===============  =====================================  ==========  ===========

4.1 Clock latency at the pins
-----------------------------

The block holds its own clock trees. Every port budget counts from the mean
register arrival of its clock, the average latency from the clock pin to the
active edge at the top's own registers (``at_mean_arrival`` in the SDC). The
partitions' flops are balanced to the same mean but are not counted in it.
Chip timing must take the ``clk`` pin as a sink whose insertion delay is
that mean, and balance the neighbours' registers to the pin's arrival plus
the mean, not to the pin.

The means of run T26 are given below, on the extracted parasitics of its
sign-off run. The pin columns take a sharp edge at the clock pin, as
``make handoff`` does when it writes the mean of every clock beside the
timing models. The BUFx4 columns drive the pin with ``BUFx4_ASAP7_75t_R``,
as the SDC does, and are the reference of the port budgets in sign-off. The
two differ by the driver alone. Chip timing must use the pin figures with
its own tree driving the pin, and note that a slower edge at the pin adds
to them.

.. table:: Mean register arrival in ps (run T26)

   ======  ==========  ==========  ================  ================
   Corner  ``clk``,    ``clk``,    ``sensor_clk``,   ``sensor_clk``,
           pin         BUFx4       pin               BUFx4
   ======  ==========  ==========  ================  ================
   SS      674.8       704.5       245.1             270.4
   TT      517.2       533.5       196.0             209.5
   FF      423.9       434.4       167.4             175.9
   ======  ==========  ==========  ================  ================

Every one of the 2,171 port registers on ``clk`` lies within 55.6 ps of the
mean, the worst by 38.0 ps at SS, 40.6 ps at TT and 40.1 ps at FF. The
Liberty models count their arcs from the clock pins, so a chip flow that
times the block on them sees the insertion already and needs the mean only
to compare arcs with budgets.

4.2 Port budgets
----------------

A budget is the delay that the chip may spend outside the block. An input
must arrive within its budget after the clock edge at the mean register
arrival, and the chip may take an output's budget from the pin to the next
such edge. Every minimum is 0, so an input must not change before that
edge. The budgets of the functional mode are given below, in ps. In shift
mode the functional ports keep them against the 10 ns shift clock.

.. table:: Port budgets

   ====================================================  ==============  ======  =======
   Ports                                                 Clock           Input   Output
   ====================================================  ==============  ======  =======
   ``op_valid``, ``op_data``, ``op_ready``               ``clk``         450     450
   ``reg_*``                                             ``clk``         550     550
   ``ld_*``, ``st_*``                                    ``clk``         500     500
   ``opnd_valid``, ``opnd_a_data``, ``opnd_b_data``,     ``clk``         --      390
   ``eng_throttle``
   ``res_valid``, ``res_data``, ``res_ready``            ``clk``         440     440
   ``scan_in[18:0]``, ``scan_out[18:0]``, ``func``       ``clk``         100     100
   ``scan_in[18:0]``, ``scan_out[18:0]``, ``shift``      ``clk``         3000    3000
   ``scan_in[19]``, ``scan_out[19]``, ``func``           ``sensor_clk``  100     100
   ``scan_in[19]``, ``scan_out[19]``, ``shift``          ``sensor_clk``  3000    3000
   ====================================================  ==============  ======  =======

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on
every output. Clock uncertainty is 35 ps for setup and 8 ps for hold on both
clocks, with 5% early and late derates. The reset pins and the crossings
between the two clocks carry a maximum delay of one core period with the
clock latency ignored, and no hold check.

5. Supply
=========

VDD and VSS enter on M7 straps that run north and south over the whole L,
and every strap is a supply pin of the block. The straps east of x = 354.180
stop at y = 104.688, below the notch. Regular pairs cover the L, and over
the centre of each partition and of the sensor a comb of narrow pairs brings
a strap of each net close to the point where static analysis enters the
macro's current. The straps are given below.

.. table:: M7 supply straps

   ==============  ==========  ==============  =====================================
   Straps          Width (um)  Pitch (um)      Place
   ==============  ==========  ==============  =====================================
   Regular pairs   0.544       5.4, VDD and    whole L outside the combs
                               VSS 2.7 apart
   Comb            0.288       0.8, VDD and    four pairs over the centre of each
                               VSS 0.4 apart   partition and of the sensor
   ==============  ==========  ==============  =====================================

The combs lie at the x ranges below.

.. table:: Comb positions

   ============  ======================
   Centre of     Comb x (um)
   ============  ======================
   ``u_part0``   80.457 to 83.545
   ``u_part1``   239.577 to 242.665
   ``u_sensor``  334.104 to 337.192
   ``u_part2``   428.655 to 431.743
   ``u_part3``   587.727 to 590.815
   ============  ======================

Each net has 141 strap pins. The chip's grid must land on the straps from M8
across the whole L, so that every strap is fed as sign-off assumes.

The static drop inside the block may be 2% of the supply on each rail, 1.0%
in the partition and 1.0% in the top (Phrae-TRF specification, section 7.4).
Sign-off feeds every M7 strap at the nominal supply, so these figures count
from the pins, and the drop of the chip's grid down to the pins comes on top
of them. The measured drops are given below, read from the voltage maps
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each level's sign-off
run.

.. table:: Static drop from the supply pins at TT, 0.70 V (estimates)

   ================================  ===============  ===============  =====
   Node                              VDD              VSS              Run
   ================================  ===============  ===============  =====
   Worst in the top                  2.53 mV, 0.36%   3.62 mV, 0.52%   T26
   Partition, from its own M6 pins   4.32 mV, 0.62%   4.20 mV, 0.60%   P16
   Sensor supply pins                0.13 mV, 0.019%  0.26 mV, 0.038%  T26
   ================================  ===============  ===============  =====

The top's worst VDD node is a port buffer in the south strip under
``u_part0``, and its worst VSS nodes are the partitions' supply nodes. The
top therefore leaves 0.64% of its 1.0% unused on VDD and 0.48% on VSS.
Added to the partition's own drop, the block loses at most 0.98% on VDD and
1.12% on VSS from its pins, within its 2%. The drop of the chip's grid is
in none of these figures and must be budgeted at chip level. The figures
rest on an activity estimate and on the register file's typical-only power,
and those of the top also on the sensor's assumed 1.0 mW, so they are
estimates.

6. Scan
=======

The block has 20 chains, listed below. Chain 4k+j is chain j of
``u_partk`` (k = 0 to 3). Reset synchronizers are on no chain. Five chains
leave their ``scan_out`` inverted, which pattern generation must take into
account.

.. table:: Scan chains

   =================  ===============  ========  ==============  ==============
   Chains             Registers        Length    Shift clock     ``scan_out``
   =================  ===============  ========  ==============  ==============
   4k, 4k+1, 4k+2     ``u_partk``      1,178     ``clk``         direct
   4k+3               ``u_partk``      1,179     ``clk``         inverted
   16, 17             top              1,714     ``clk``         direct
   18                 top              1,715     ``clk``         inverted
   19                 top, sensor      34        ``sensor_clk``  direct
                      domain
   =================  ===============  ========  ==============  ==============

The chains of the partitions come from the partition's stitch, and those of
the top from the top's stitch. They were traced in the final databases of
runs P16 and T26. Chain 19 holds every register on ``sensor_clk``, so it
shifts with ``sensor_clk`` and its ports are timed against that clock. The
scan shift simulation of chains 16 to 19 on the final netlist of T26
(``make top-scan-sim``, with the partitions and the sensor as empty
models) shifts 1,779 bits through each chain with no mismatch. Chains 0
to 15 are not simulated at this level.

The test pins set the mode as below. In shift mode the clock gates are held
open.

.. table:: Modes

   ==========  ===========  =============  ====================================
   Mode        ``scan_en``  ``test_mode``  Clocks
   ==========  ===========  =============  ====================================
   ``func``    0            0              ``clk`` 900 MHz, ``sensor_clk``
                                           100 MHz
   ``shift``   1            1              both at 100 MHz
   ==========  ===========  =============  ====================================

7. Row streams
==============

The handshakes seen from each neighbour are summarized below. The full rules
are in the Phrae-TRF interface specification, sections 2 and 3.

.. table:: Neighbour protocols

   ===========  ==========================  ====================================================
   Neighbour    Ports                       What the neighbour must do
   ===========  ==========================  ====================================================
   Commit       ``op_valid``, ``op_ready``  hold ``op_valid`` and ``op_data`` until the edge where
                                            ``op_ready`` is high
   L1, loads    ``ld_valid``, ``ld_ready``  send one row for each LOAD, in LOAD order, and hold it
                                            until ``ld_ready`` takes it
   L1, stores   ``st_valid``, ``st_ready``  take the rows in order, ``st_ready`` may toggle
   Engine       ``opnd_valid``, ``res_*``   see section 8
   ===========  ==========================  ====================================================

``ld_ready`` rises only after the block has issued a LOAD whose row has not
arrived and while the load buffer has room, so the L1 may present a row as
early as it likes. It must not wait for ``ld_ready`` before it takes a store
row, because a STORE may wait for a LOAD's row.

8. Matrix engine
================

The engine has the obligations below.

* It takes every operand pair. ``opnd_valid`` is a one-cycle pulse and there
  is no ready.
* It returns exactly one result row for each STEP with ``wr`` set, in STEP
  order, at most one per cycle, and no earlier than the edge at which its
  STEP's operand pair is sampled; a result at that edge is that STEP's. A
  result that arrives earlier, or with no such STEP outstanding, is dropped
  and sets ``ERROR.RES_ORPHAN``.
* It holds ``res_valid`` low while ``res_ready`` is low, which happens only
  in reset.
* It lowers its load on the core when ``eng_throttle`` is high.

9. Register port
================

A request is presented by raising ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata`` stable, and it ends at the edge where the one-cycle
``reg_ack`` is high, at least two cycles later. Read data are valid with
``reg_ack``. The requester lowers ``reg_req`` in the cycle after ``reg_ack``
and leaves it low for one cycle before the next request. A write to ``TRIM``
can take up to about 65 ns, because it waits for the previous trim transfer.
A request held through a core reset is served once after release. The
register map is in the Phrae-TRF interface specification, section 6.

10. Sensor
==========

The sensor sits low in the spine, 9.99 um above the south edge. It needs a
3 um cell-free halo, no signal routing on M1 to M5 above it and its M6 supply
pins joined to the M7 comb above it, and the static drop at those pins must
stay within 1%. Its placement, keep-outs, supply and interface timing are
given in Phrae-TRF thermal and voltage sensor, the note for the analog team.

11. Hand-off views
==================

``make handoff`` fills ``build/handoff`` from the final databases of both
levels, reading them as plain files so that no flow stage runs, and names
the run with ``HANDOFF_RUN`` (``make handoff HANDOFF_RUN=T26``). It writes
``manifest.json`` with the source, size and SHA-256 of every file, the
commit and the run. The files are listed below, by folder.

.. table:: Hand-off views

   =====================================  ==============================================
   File                                   Contents
   =====================================  ==============================================
   ``gds/trf_top.gds``                    top layout, with the partitions merged
   ``gds/trf_part.gds``                   partition layout
   ``netlist/trf_top.v``,                 routed netlists
   ``netlist/trf_part.v``
   ``lef/trf_top.lef``                    top abstract, the notch rectangle on M1 to M7,
                                          supply straps as M7 pins
   ``lef/trf_part.lef``                   partition abstract
   ``lib/trf_top_<corner>.lib``           top timing model at SS, TT and FF, from
                                          extracted parasitics
   ``lib/trf_top_<corner>.clock``         mean register arrival of each clock at that
                                          corner
   ``lib/trf_part_<corner>.lib``          partition timing model at SS, TT and FF
   ``spef/trf_top_<corner>.spef``,        parasitics of both levels at SS, TT and FF
   ``spef/trf_part_<corner>.spef``
   ``sdc/trf_top_func.sdc``,              constraints of both levels in both modes
   ``trf_top_shift.sdc``,
   ``trf_part_func.sdc``,
   ``trf_part_shift.sdc``
   ``sensor/trf_sensor.lef``,             sensor abstract, Liberty at SS, TT and FF,
   ``trf_sensor_<corner>.lib``,           behavioural model and black-box ports
   ``trf_sensor_model.sv``,
   ``trf_sensor.sv``
   =====================================  ==============================================

``make handoff-check`` builds the views if needed and then compares them. It
fails unless the ports, directions and bus widths of the top's LEF, its three
models and its netlist agree, the LEF's outline and notch match the final
DEF, and every interface's setup and clock-to-output arc, less or plus the
mean register arrival, meets its SDC budget at every corner.
``make handoff-check-selftest`` runs the check on copies with a LEF pin
dropped, an arc past its budget and the mean arrivals missing or garbled,
each of which must fail, and on a copy with an output arc just inside its
budget, which must pass. Note that ``make handoff-check`` writes the
manifest again, so it must be given the same ``HANDOFF_RUN``.

``make handoff`` ran inside ``make signoff`` on T26, and ``make
handoff-check HANDOFF_RUN=T26`` passes at every corner. It notes 37 ports with a budget and no arc in the
models, which are the constant ``reg_rdata[31:15]`` and the unread
``reg_wdata[31:12]``, and the two reset pins, whose arcs have no budget.

12. Limits of the block
=======================

The functional limits are those of the Phrae-TRF specification, section 9.
The block keeps no error code on its macros, has no memory self-test, gives
the engine no way to hold back operand pairs, takes results only in STEP
order and does not order loads against stores of the same address. The
limits of the hard block are listed below.

* The register file ``fakeregfile_64x64`` has a typical view only, and the
  sensor's three views carry the same arcs. Every timing figure of a path
  through either is an estimate, the timing models of both levels
  included.
* The SPEF files of the three corners come from the kit's one set of
  extraction rules.
* The top GDS holds the sensor and the register file as empty cells. Their
  layouts must be merged at chip level.
* The top abstract is bloated over the whole die box on M1 to M7, the notch
  included. A chip flow that reads it must let the L1 data cache overlap the
  block's box in the notch.
* The sensor's current is an assumption (Phrae-TRF specification,
  section 7.4), so the drop figures at its pins are estimates.

The top's sign-off on run T26 ends with the verdict below. The lock check
has no lock copy to compare in the clean clone, so it is not applicable
there.

::

   SIGNOFF PASS trf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup at SS passes by 4.8 ps and hold at FF by 0.2 ps, so the margins are
thin. Sign-off times the partitions and the sensor by their Liberty views.
Flat timing of T26 on the final netlists and parasitics of both levels
passes in both modes, with setup +4.8 ps at SS and hold +14.0, +10.8 and
+0.2 ps at SS, TT and FF. The sign-off run leaves the items below unchecked.

* Antenna rules, since the kit has none.
* DRC outside 286 of the die's 1,428 windows, and 313,467 markers in 16
  rules that stock blocks also break, which are not judged.
* Devices. ASAP7 has no LVS deck, so LVS traces the metal and vias to the
  cells' pins, and the partitions and the sensor only to their pins.
* Scan mode and the 20 ``scan_out`` ports in the equivalence and RTL
  checks, which compare with ``scan_en`` and ``test_mode`` at 0. Four of
  21,142 RTL compare points rest on 20,000 random cycles, not on a proof.
* Glitch power, since the activity comes from a run without cell delays.
* Dynamic drop, since the drop analysis is static with ideal supplies at
  the M7 pins.
