.. ============================================================================
.. integration.rst    Notes for chip integration of the block
.. ============================================================================

============================
Phrae-TRF integration notes
============================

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
resets need no order between them.

2. Clocks
=========

The block takes two clocks at its west edge, as listed below.

.. table:: Clock inputs

   ===============  =====================================  ==========  ===========
   Port             Source                                 ``func``    ``shift``
   ===============  =====================================  ==========  ===========
   ``clk``          the core clock                         900 MHz     100 MHz
   ``sensor_clk``   the sensor's reference, asynchronous   100 MHz     100 MHz
   ===============  =====================================  ==========  ===========

Every port of the core domain is timed against ``clk`` at the west edge. The
block holds its own clock tree, with the macros clocked ahead of the
partitions' flops, so the integrator balances only to the ``clk`` pin.

3. Scan
=======

The block has 20 chains. Chains 0 to 15 run through the partitions (chain
4k+j is chain j of ``u_partk``), chains 16 to 18 through the top's ``clk``
registers and chain 19 through the ``sensor_clk`` registers, so chain 19 is
shifted with ``sensor_clk``. In shift mode ``scan_en`` and ``test_mode`` are
both 1 and both clocks run at 100 MHz. Reset synchronizers are not on the
chains. The chains are stitched after placement, so their lengths are given
by the run records of the flow and not here.

4. Row streams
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
   Engine       ``opnd_valid``, ``res_*``   see section 5
   ===========  ==========================  ====================================================

``ld_ready`` rises only after the block has issued a LOAD whose row has not
arrived and while the load buffer has room, so the L1 may present a row as
early as it likes. It must not wait for ``ld_ready`` before it takes a store
row, because a STORE may wait for a LOAD's row.

5. Matrix engine
================

The engine has the obligations below.

* It takes every operand pair. ``opnd_valid`` is a one-cycle pulse and there
  is no ready.
* It returns exactly one result row for each STEP with ``wr`` set, in STEP
  order, at most one per cycle, and only after that STEP's operand pair has
  left. A result that arrives earlier, or with no such STEP outstanding, is
  dropped and sets ``ERROR.RES_ORPHAN``.
* It holds ``res_valid`` low while ``res_ready`` is low, which happens only
  in reset.
* It lowers its load on the core when ``eng_throttle`` is high.

6. Register port
================

A request is presented by raising ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata`` stable, and it ends at the edge where the one-cycle
``reg_ack`` is high, at least two cycles later. Read data are valid with
``reg_ack``. The requester lowers ``reg_req`` in the cycle after ``reg_ack``
and leaves it low for one cycle before the next request. A write to ``TRIM``
can take up to about 65 ns, because it waits for the previous trim transfer.
A request held through a core reset is served once after release. The
register map is in the Phrae-TRF interface specification, section 6.

7. Hand-off views
=================

The views of both levels are built by make into ``build/``. They are listed
below with the target that builds each, where one exists.

.. table:: Hand-off views

   ====================  ===============================================  ===============================
   View                  Contents                                         Target
   ====================  ===============================================  ===============================
   SDC                   ``constraints/trf_top_func.sdc`` and             committed with the design
                         ``trf_top_shift.sdc``, and those of
                         ``trf_part``
   Netlist               synthesized ``trf_top`` and ``trf_part``         ``make top-synth``,
                                                                          ``make part-synth``
   LEF                   abstract of ``trf_part``                         ``make part-abstract``
   LEF                   abstract of ``trf_top``                          to be provided by the flow
   Liberty               timing model of ``trf_part`` at SS, TT and FF,   ``make part-abstract``
                         from the placed partition
   Liberty               timing model of ``trf_top``                      to be provided by the flow
   GDS                   both levels                                      to be provided by the flow
   SPEF                  both levels, routed                              to be provided by the flow
   Routed netlist        both levels                                      to be provided by the flow
   Sensor views          ``views/trf_sensor.lef``, Liberty at SS, TT      committed, written by
                         and FF, and ``trf_sensor_model.sv``              ``views/gen_sensor_views.tcl``
   ====================  ===============================================  ===============================

The ``fakeregfile_64x64`` macro has a typical view only, so every timing
figure of the block is an estimate until the macro has views at the slow
and fast corners.

8. Sensor
=========

The sensor sits in the spine about 10 um above the south edge. It needs a
3 um cell-free halo, no signal routing on M1 to M5 above it, and its M6
supply pins tied to the grid, and the static drop at those pins must stay
within 1%. Its placement, keep-outs, supply and interface timing are given
in the note Phrae-TRF thermal and voltage sensor, written for the analog
team.
