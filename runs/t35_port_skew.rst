.. ============================================================================
.. t35_port_skew.rst    The top's port skew after the copy-on-write fix
.. ============================================================================

==========================================================
T35 The top's port skew after the copy-on-write fix
==========================================================

1. Cause of T34's port skew
===========================

T34 (record T34) failed sign-off's clock check on port skew: the store
row's registers were clocked up to 71.8 ps before the mean arrival at SS,
against 55.6 ps. The registers over the bar were the 256 behind the store
gate of ``g_store[2]`` (``u_row_port.g_store[2].u_store_gate``), and no
others. On T34's detailed route, with the eco round's extraction, that
gate's clock pin was reached at SS at 441.8 ps, within 10 ps of the other
row port gates (431.5 to 458.5 ps). On T34's final database, with
sign-off's SS extraction, it was reached at 378.3 ps, while the other
gates stayed at 424.6 to 433.3 ps. Both figures come from an OpenROAD
session outside the flow on each database, which read the arrival at each
gate's CLK pin with sign-off's ``clock_arrival`` procedures.

The gate's leaf driver, ``clkbuf_leaf_1_clk``, sits at (556.1, 100.7) um,
and the gate at (436.6, 101.0) um, 120 um west of it and beside the
driver's own source buffer ``clkbuf_1_1_0_clk`` at (450.4, 103.4) um. The
tree had reached the gate through that long leaf wire, which balanced its
group. Its slew there was 82.7 ps at TT, and the eco round's sink-slew edit
(``flow/trf_top/eco_extract.tcl``), which acts on sinks over 50 ps on a net
whose worst sink passes 55 ps, put a copy of the leaf driver on the
source net at the gate itself (``clock_sink_split clknet_leaf_1_clk``).
The copy cut the long wire, and with it the delay by which the group was
balanced.

The edit now leaves clock gates alone. Sign-off's slew bar holds the
registers' clock pins (5,181 pins, flops only), and a gate's pin is held to
Liberty's limit, which 82.7 ps at TT is far under. A gate's arrival is that
of every register behind it, so its wire must stay as the tree built it
(commit 05e2731, review finding DR-52). The edit on
``clknet_leaf_2_clk``, whose far sinks were four gates as well, went with
it. Between the two databases those four gates moved by 2.1 to 7.5 ps,
and the gates that no edit touched by 6.2 to 32.8 ps.

2. T35: from the eco round's extraction
=======================================

``make top-final TOP_ROUTE_THREADS=14 TOP_ROUTE_CPUS=0-13`` ran in T34's
build folder with the flow of commit 05e2731. Since only
``flow/trf_top/eco_extract.tcl`` had changed, it started at the eco
round's extraction (15:32) and ended at 16:47. The other stages ran on 10
threads (CPUs 0 to 9), the route on 14 (CPUs 0 to 13).

.. code-block:: text

   eco_extract: clock net clknet_2_2__leaf_sensor_clk_regs, worst sink slew 62.5 ps, 8 sinks over 50 ps get a BUFx12_ASAP7_75t_L beside driver at (336.63, 98.31) um
   eco_extract: clock net net17909, worst sink slew 137.2 ps, 2 sinks over 50 ps get a BUFx24_ASAP7_75t_L beside driver at (26.31, 140.94) um
   eco: after hold repair (func) SS setup 20.1 hold 38.6 TT setup 160.0 hold 23.1 FF setup 241.8 hold 15.0
   eco: 2593 new cells, 5169 nets to route again
   eco_route: 168 inner clock nets keep their detailed route's wires
   eco_route: final database written, 0 router violations left
   eco_vt: before (func and shift) setup SS 17.4 TT 167.8 FF 241.7 hold SS 25.0 TT 11.7 FF 4.1
   eco_vt: 0 cells swapped

The eco stage's repair is T34's, since it reads the extraction before the
clock edits are made: it gave the same slack, and two cells fewer, the two
sink buffers that the edit no longer makes. The eco route took 65 min, of
which 59 min 48 s of detailed route (peak 36.7 GB), and left no violation.
The swap stage found nothing to mend. The final report gives setup +17.4
/ +167.8 / +241.7 ps and hold +25.0 / +11.7 / +4.1 ps at SS / TT / FF, a
clock latency spread of 100.5 ps over 5,145 registers at SS (T34: 116.3
ps), clock pin slew at most 52.1 ps at TT, no slew or capacitance
violator, and 36.13 mW for the top's own cells at TT with the default
activity. ``scripts/cell_count.tcl`` counts 43,863 placed cells on the
final database: 24,512 logic and flops, 831 clock buffers and inverters,
5,322 hold buffers, 5,258 port buffers, 7,939 other repair buffers and 1
gate cloned by repair. The routed picture of the README is T35's.

3. Sign-off
===========

``signoff run signoff/trf_top.toml -j 12 --record --out
build/signoff/trf_top`` (17:14 to 17:35) gave:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 904 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote T35's figures to ``runs/signoff.csv``, in place of T32's.
``signoff run signoff/trf_top.toml -j 12 --release --out
build/signoff/trf_top_release`` (17:58 to 18:20), on the same database
and at commit 414d399, then compared them in its ``record`` check and
applied the release bars:

.. code-block:: text

   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are below (``report.json``).

.. table:: Sign-off of T34 and T35

   ===============================  ======================  ======================
   Figure                           T34                     T35
   ===============================  ======================  ======================
   verdict                          FAIL (clocks, record)   PASS, 29 passed
   setup SS / TT / FF (ps)          +9.9 / +145.6 /         +17.4 / +168.2 /
                                    +222.8                  +242.7
   hold SS / TT / FF (ps)           +32.6 / +16.4 / +1.1    +25.0 / +11.7 / +4.1
   port skew SS / TT / FF (ps)      71.8 / 56.6 / 48.1      41.5 / 28.5 / 23.1
   worst port register at SS        st_data[604]_reg,       u_row_port.st_full_reg,
                                    510.9 against 582.7     624.9 against 583.4
   clock pin slew at TT (ps)        46.0                    52.1
   clock skew at SS (ps)            116.3                   100.5
   cell area (um2)                  5,903.7                 5,903.5
   wire length (um)                 619,693                 619,548
   power on the workload (mW)       450.45                  450.45
   static drop (%)                  0.52                    0.52
   DRC, router violations           0, 0                    0, 0
   ===============================  ======================  ======================

Setup at SS and hold at FF rest on the register file's and the sensor's
typical-only views, so those figures are estimates.

4. Own checks
=============

Run on T35's final database and sign-off's parasitics, in the same build:

.. table:: Own checks of T35

   ==========================================  ============================================================
   Check                                       Result
   ==========================================  ============================================================
   ``make flat-timing FLAT_SOURCE=final``      PASS in func and shift at SS, TT and FF: setup +14.7 ps at
                                               SS, hold +22.1 / +11.7 / +4.1 ps, and across the partition
                                               edges setup +73.0 ps, hold +37.6 / +19.6 / +7.1 ps
   ``make top-scan-sim``                       PASS, chains 16 to 19, 1,779 bits each, 0 mismatches
   ``make top-crossings``                      FAIL on net5631, then PASS with the check's channel rule
                                               (below); ``make top-crossings-selftest`` PASS
   ``make top-check-floorplan``                PASS
   ``make slvt``                               PASS, 0.0% at both levels
   ``make sensor-drop``                        PASS, 0.264 mV (0.0377%) on VSS at 1.0 mW assumed
   ``make fourstate``                          PASS, 7 control outputs known in 628 sampled cycles
   ``make hold-classes``                       classes written for both levels, 5,322 hold cells in the top
   ``make handoff HANDOFF_RUN=T35``            31 files, manifest at commit 84bb339
   ``make handoff-check HANDOFF_RUN=T35``      PASS at SS, TT and FF
   ==========================================  ============================================================

.. code-block:: text

   flat_timing: func SS setup WNS +14.7 ps TNS 0.0 ps over 56289 endpoints, across partition edges +73.0 ps
   flat_timing: func SS hold WNS +22.1 ps TNS 0.0 ps over 56258 endpoints, across partition edges +37.6 ps
   flat_timing: func TT hold WNS +11.7 ps TNS 0.0 ps over 56258 endpoints, across partition edges +19.6 ps
   flat_timing: func FF hold WNS +4.1 ps TNS 0.0 ps over 56258 endpoints, across partition edges +7.1 ps

Against T34 (+8.8 ps setup, +22.1 / +14.0 / +1.1 ps hold), flat setup at
SS gains 5.9 ps and flat hold at FF 3.0 ps.

``make top-crossings`` first failed on one net, ``net5631``: the input
buffer ``input9854`` feeds an AND2 (``_40284_``) in the south strip under
the spine, whose output goes north through two placement buffers at x =
330.6 and 333.0 um, in the spine between u_part1 and u_part2. The net
crosses no partition. The check took every net with a pin south of the
partitions and one north of them as crossing; it now passes a net whose
pins all lie over one channel between the partitions' columns, and lists
each such net. Its self-test, which now moves a driver of a net with a pin
over a partition's columns, still fails as it must (4 nets cross). T34's
database was not checked, so whether the net was there too is not known.

5. Not run or not checked
=========================

- The partition was not built again: P19 stands (record T34).
- One ``make signoff`` from an empty build folder was not run for this
  build; T35 was built from T34's eco round on.
- ``.ci/run`` passed on a clean clone of commit 84bb339 (13 passed, 547
  s, empty ``HOME``); the commit that adds this line was not run again.
