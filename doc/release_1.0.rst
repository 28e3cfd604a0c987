.. ============================================================================
.. release_1.0.rst    Phrae-TRF release 1.0
.. ============================================================================

=====================
Phrae-TRF release 1.0
=====================

Release 1.0 of Phrae-TRF is the tile register array ``trf_top`` in ASAP7 at
900 MHz, with four instances of the hardened partition ``trf_part`` and the
sensor black box ``trf_sensor``. Its design is that of commit c5ac154. Both
levels were built from that commit by one ``make signoff`` in an empty
build folder (runs P16 and T26, record ``runs/t26_clean_build.rst``), and
both passed their release bars.

1. Contents
===========

The release holds the sources below. Every layout, netlist and view is
built from them by make, and none is committed.

.. table:: Contents of release 1.0

   ============================  ==================================================
   Folder                        Contents
   ============================  ==================================================
   ``rtl/``                      SystemVerilog of both levels and the sensor stub
   ``tb/``, ``model/``           testbench, reference model and Murphi models
   ``views/``                    register file and sensor models, sensor LEF and
                                 Liberty at SS, TT and FF
   ``constraints/``              SDC of both levels in ``func`` and ``shift``
   ``syn/``, ``flow/``, ``mk/``  synthesis, layout stages and make fragments
   ``signoff/``                  sign-off configurations and the locked limits
   ``doc/``                      specification, interface, floorplan, budgets,
                                 design review, integration and sensor notes
   ============================  ==================================================

2. Sign-off
===========

The release bars were applied to both levels of the make build with the
commands below, from the project's checkout, which also compares the
locked limits. Their record check compares the figures with
``runs/signoff.csv``, which ``--record`` runs on the same build left
unchanged.

.. code-block:: text

   signoff run signoff/trf_part.toml --release
   SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/trf_top.toml --release
   SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the top are listed below, from its sign-off run.

.. table:: Main figures of run T26

   ==========================  ======================  ==================================
   Item                        Limit                   Run T26
   ==========================  ======================  ==================================
   Setup, SS / TT / FF         WNS >= 0                +4.8 / +170.9 / +247.1 ps
   Hold, SS / TT / FF          WNS >= 0                +29.7 / +18.7 / +0.2 ps
   Port-register skew          at most 55.6 ps         40.6 ps at TT
   Clock pin slew, TT          at most 60 ps           51.7 ps
   Signal slew                 at most 320 ps          273.9 ps
   Static drop, VDD / VSS      1.0% of 2% per rail     0.36% / 0.52%
   Drop at the sensor pins     at most 1%              0.038% at 1.0 mW assumed
   DRC, LVS, router check      clean                   clean
   Die area                    at most 141,000 um2     140,873 um2
   Placed cells                --                      52,048, 15,042 of them hold buffers
   ==========================  ======================  ==================================

The partition's figures are those of P15: setup +9.9 ps at SS, hold
+5.4 ps at FF, drop 0.62%, 26,013 placed cells. Paths through the register
file and the sensor rest on their typical-only views, and power and drop
on an activity estimate, so those figures are estimates.

The project's own checks ran inside ``make signoff`` on the same build,
with the results below.

.. table:: Own checks of release 1.0

   ==========================================  ===================================================
   Check                                       Result on P16 and T26
   ==========================================  ===================================================
   ``make flat-timing FLAT_SOURCE=final``      PASS in func and shift at SS, TT and FF, setup
                                               +4.8 ps at SS, hold +14.0 / +10.8 / +0.2 ps
   ``make top-crossings``                      PASS, no net across a partition
   ``make sensor-drop``                        PASS, 0.0377%
   floorplan, four-state and SLVT checks       PASS, SLVT share 0.0% at both levels
   ``make handoff-check HANDOFF_RUN=T26``      PASS at SS, TT and FF
   ``make top-scan-sim``                       PASS, chains 16 to 19, 0 mismatches
   ==========================================  ===================================================

3. Hand-off views
=================

``make handoff`` builds the views into ``build/handoff/`` from the final
databases, and ``make signoff`` builds them too. The manifest names each
file's source, size and SHA-256, the commit and the run. The views of
release 1.0 come from run T26 and P16 at commit c5ac154, as listed below.

.. table:: Hand-off views of release 1.0

   ============================  ==============================================  ==================================
   View                          Files                                           Source
   ============================  ==============================================  ==================================
   GDS                           ``gds/trf_top.gds``, ``gds/trf_part.gds``       final top, partition eco stage
   Abstract                      ``lef/trf_top.lef``, ``lef/trf_part.lef``       final top database, routed
                                                                                 partition's abstract
   Timing model, SS / TT / FF    ``lib/trf_top_<corner>.lib``,                   one session a corner, SDC
                                 ``lib/trf_part_<corner>.lib``                   without driving cells
   Mean clock arrival            ``lib/trf_top_<corner>.clock``                  final top, extracted
   Netlists                      ``netlist/trf_top.v``, ``netlist/trf_part.v``   final databases
   Parasitics                    ``spef/<level>_<corner>.spef``                  extraction of each level
   Constraints                   ``sdc/<level>_<mode>.sdc``                      ``constraints/``
   Sensor views                  ``sensor/``                                     ``views/``, ``rtl/``
   ============================  ==============================================  ==================================

``make handoff-check HANDOFF_RUN=T26`` compared the views with each other
and with the final DEF and the SDC budgets, and passed at every corner.
The manifest names commit c5ac154 and run T26. Figures of the timing
models for paths through the register file or the sensor are estimates.

4. Open items
=============

No item of the specification is open, and ``signoff/pending`` is empty.
The limits of the release are these:

* Hold at FF has 0.2 ps left on one scan link of the store port
  (``u_row_port.g_store[3].spare[17]_reg`` to ``st_data[757]_reg/SI``),
  and setup at SS has 4.8 ps.
* The register file and the sensor have typical-only views, and the
  sensor's current (1.0 mW) is an assumption. Figures that rest on them
  are estimates.
* The top GDS holds the register file and the sensor as empty cells, to be
  merged at chip level.
* Each eco round routes the whole top again, so ``make signoff`` takes
  about five and a half hours.

The integration notes and the sensor note carry T26's figures.
