.. ============================================================================
.. trf_part_floorplan.rst    Bank partition floorplan, grid and flow
.. ============================================================================

=================================
Phrae-TRF partition floorplan
=================================

1. Design
=========

The hardened partition ``trf_part`` holds one 256-bit column of every
physical row in 16 ``fakeregfile_64x64`` macros (8.36 x 28 um, all signal
and supply pins on the west edge on M4). Its 16 macros stand in four column
groups, one for each 64-bit slice of the column, west to east in bit order.
The operand registers and the result pipeline lie in a band along the south
edge, where the operand and result pins are. The load, copy and store
buffers and the command register lie in a band along the north edge, where
the load and store pins are. The partition routes on M1 to M6.

2. Flow
=======

The flow is one Tcl script per stage, driven by make from the project root.
Each stage reruns when the content of its inputs changes (scripts, SDC, RTL,
upstream database), not their dates. Outputs are written to
``build/trf_part/STAGE/``.

.. table:: Partition make targets

   ============================  ===============================  =====================================
   Target                        Script                           Output
   ============================  ===============================  =====================================
   ``part-synth``                ``syn/synth.tcl``                ``synth/trf_part.v``, cell count
   ``part-floorplan``            ``flow/trf_part/floorplan.tcl``  ``floorplan/``, ``pdn/trf_part.odb``
                                 ``scan_swap.tcl``, ``pdn.tcl``
   ``part-place``                ``flow/trf_part/place.tcl``      ``place/trf_part.odb``, timing reports
   ``part-abstract``             ``flow/trf_part/abstract.tcl``   ``abstract/trf_part.lef``,
                                                                  ``trf_part_{SS,TT,FF}.lib``
   ``part-ci``                   ``flow/trf_part/ci.tcl``         ``ci/trf_part.odb``, ``.def``
                                 ``scripts/check_floorplan.tcl``
   ``check-floorplan-selftest``  ``scripts/check_floorplan.tcl``  ``selftest/`` (must see a failure)
   ``part-early``                ``signoff run --early``          ``build/h5/early``
   ============================  ===============================  =====================================

Synthesis reads the files of ``designs/trf_part.json`` with ``read_slang``
and maps them at SS with LVT and RVT cells. Flops are ``DFFHQNx1`` of the
first flavour, and clock gates stay the kit's ICG cells. The same script
serves the top, with the level, file list and black boxes given by make.

Before the outline is set, every ``DFFHQNxN`` is rebuilt as ``SDFHxN`` by an
odb script, because ``scan_replace`` fails on ASAP7. Both cells have only
QN, so the output net moves over unchanged. SE goes to ``scan_en`` and SI to
a tie-low net. After global placement each 10 um square of flops gets a tie
cell of its own, until the chains are stitched by location.

3. Outline
==========

The core area is the cell area after the scan swap plus the macro area,
divided by the target utilization of 54%, with the plan's aspect ratio of
152 to 87. The figures below were printed by the floorplan stage on the
first synthesis (run P01).

.. table:: Outline derivation

   =============================  ==================
   Item                           Value
   =============================  ==================
   Standard cells, scan flops     3,292.0 um2
   Macros                         3,745.3 um2
   Core                           150.876 x 86.400 um
   Die (1.08 um margin)           153.036 x 88.560 um
   =============================  ==================

The margin keeps the M5 straps, which end at the core, clear of the M5 pins
on the die edge.

4. Macros
=========

Each group fills a quarter of the core width (37.72 um). Its two pairs are
stacked, banks 0 and 1 below and banks 2 and 3 above. The even bank is
mirrored (MY) on the west side of the group and the odd bank (R0) sits on
the east side, so both pin edges face the channel between them. Neighbouring
groups meet back to back, which leaves no row between them shorter than a
tap interval. The west and east groups are flush with the core edge.

.. table:: Macro arrangement

   ===========================  ==========================================
   Item                         Value
   ===========================  ==========================================
   Channel between a pair       37.72 - 2 x 8.36 = 21.00 um
   Row halo around a macro      1.08 um on every side
   Channel rows                 about 18.8 um long
   Macro column height          2 x 28 = 56 um
   South band                   8.37 um
   North band                   22.03 um
   ===========================  ==========================================

The 30.4 um left above and below the macros are shared by the two bands in
proportion to their flops, found by name: 1,290 flops in the south band
(``opnd_*``, ``res_stage*``) and 3,382 in the north band (load, copy and store
entries, store head, command register).

The channels hold the write-data selects and the read selects, and must
leave room for hold buffers on the macros' inputs at the clock tree stage.
Each macro has 78 inputs that switch (64 write data, 12 address, 2 enables),
since the write mask is tied high. At five ``BUFx2`` (0.073 um2) on each, the
four macros of a channel need about 114 um2, against about 1,050 um2 of rows
in the channel.

5. Pins
=======

Pins are on M5, which is vertical, centred on its tracks (offset 0.012 um,
pitch 0.048 um). The pin groups are given below.

.. table:: Pin placement

   ===================================  ======  ============================================
   Ports                                Edge    Placement
   ===================================  ======  ============================================
   ``opnd_a_data``, ``opnd_b_data``,    south   bit k of each side by side, 12 tracks a
   ``res_data``                                 bit, bit 0 west
   ``res_valid``                        south   east end
   ``ld_data``, ``st_data``             north   bit k of each side by side, 11 tracks a
                                                bit, bit 0 west
   ``cmd_*``, ``ld_push``, ``st_pop``,  north   east end, 4 tracks apart
   ``rst_n``, ``clk``, ``scan_en``,
   ``test_mode``, ``scan_*``
   ===================================  ======  ============================================

6. Power grid
=============

The grid has M1 and M2 rails, M5 straps across the core and M6 straps that
are the partition's VDD and VSS pins. Over each macro, M5 straps of its own
are tied down to the macro's M4 supply bars and up to the M6 straps. The top
reaches the partition from M7.

.. table:: Partition grid

   ==============  =========  ========  ===========================
   Layer           Width um   Pitch um  Use
   ==============  =========  ========  ===========================
   M1, M2          0.018      0.54      rails on every row edge
   M5 (core)       0.120      2.70      straps, VDD and VSS 0.072 apart
   M5 (macros)     0.120      2.16      straps over each macro
   M6              0.288      5.40      straps, the supply pins
   ==============  =========  ========  ===========================

The partition's share of the static drop is 1.0%. The placement-stage
estimate of ``make part-ir`` (20% activity, 1.5 mW a macro, TT) was 0.62%
on VDD and 0.79% on VSS (run P07).

7. Checks
=========

``part-ci`` runs synthesis, floorplan, grid and global placement, and fails
on a name in either SDC that matches nothing, on an unconstrained endpoint
in the functional mode, on an illegal macro (outside the core, off the
grid, not fixed, or overlapping) and on a supply pin off its net or a grid
that fails ``check_power_grid``. In the shift mode OpenSTA passes no edge
through a clock gate whose SE is held at 1, so that mode is held to its
names in CI and timed in full by sign-off.

``scripts/check_floorplan.tcl`` holds the placed partition to the floorplan
and scan targets below.

.. table:: Floorplan checks

   ===================  ======================================================
   Item                 Rule
   ===================  ======================================================
   Utilization          54% +/- 3 points (cells, taps and macros over the core)
   Pin sides            ``opnd_*``, ``res_*`` south, ``ld_data``, ``st_data``
                        north, control ports north in the east fifth
   Pin order            every bus west to east, bit 0 west
   Pin layers           vertical layers only
   Macros               R0 or MY, fixed, in the core, on grid, no overlap
   Keep-outs            no standard cell within 1 um of a macro
   Routing layers       flow limit M6, no wire or pin above M6
   Scan                 every flop an SDFH scan flop, none listed as excepted
   ===================  ======================================================
