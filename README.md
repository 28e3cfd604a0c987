# Phrae-TRF

Phrae-TRF is the tile register array of a server CPU's matrix extension. It
holds eight architectural tiles of 16 rows of 1,024 bits, renamed slice by
slice onto 64 physical row blocks with copy-on-write, so that MOVE and ZERO
only rewrite pointers. It is built in ASAP7 for a 900 MHz core clock as one
top level, `trf_top`, and four instances of one hardened partition,
`trf_part`, each holding a 256-bit column of every row in 16
`fakeregfile_64x64` macros. The outline is an L around the L1 data cache
notch, with a thermal and voltage sensor black box in the spine.

![Placed top level: four partitions along the south edge, the spine with the sensor, top logic in the north-west quarter and the notch in grey](doc/img/trf_top_placed.png)

The placed top level (run T08) is shown above and the placed partition (run
P08) below. Blue cells are flip-flops, red ones clock gates, green blocks
macros and brown blocks the partition instances.

![Placed partition](doc/img/trf_part_placed.png)

## Status

The partition `trf_part` is signed off: its whole run
`signoff run signoff/trf_part.toml` gave SIGNOFF PASS (run P13, recorded in
`runs/signoff.csv`). The top `trf_top` is not signed off. It is placed,
scan-stitched, has its redesigned clock tree and a global route with setup
-38.6 ps and hold -10.1 ps on estimated parasitics (run T13), and is being
detail-routed.

The RTL is frozen at commit 237e9a9, the last change to `rtl/`. From here
on, an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit.

The figures below stand as of commit 6739099. The bench figures come from
`signoff run signoff/trf_top.toml --only lock,design,bench,coverage,mutants`
at commit 42085c9, which passed every item, and were repeated by the
partition's whole run P13. Figures of runs P12 and P13 are sign-off's own,
with extracted parasitics. The others use estimated wires and are
estimates. Paths through the register file rest on its typical-only view.

| Target                                  | Specification        | Measured                          | Run            |
|-----------------------------------------|----------------------|-----------------------------------|----------------|
| Renames per cycle, steady window        | 1.0                  | 1.0 (512 in 512 cycles)           | bench workload |
| Row reads per cycle                     | 2.0                  | 2.0 (1,024)                       | bench workload |
| Row writes per cycle                    | 1.0                  | 1.0 (512)                         | bench workload |
| Operand latency without conflict        | at most 7 cycles     | 7                                 | bench workload |
| Loads and stores per cycle, streaming   | 1.0                  | 1.0 each                          | bench workload |
| Line and branch coverage                | 90%                  | 100% lines, 99.7% branches        | bench          |
| Mutants caught                          | 26 of 30, 14 of 20   | 28 of 30, 19 of 20 (top)          | bench          |
| Partition cells                         | 22,000 (planned)     | 21,919 at synthesis, 26,013 placed | P13           |
| Top cells                               | 16,000 (planned)     | 23,190 at synthesis               | T09            |
| Partition utilization                   | 54%                  | 54% placed, 57.8% routed          | P08, P13       |
| Partition setup, SS / TT / FF           | WNS >= 0             | +9.9 / +164.1 / +232.6 ps         | P13            |
| Partition hold, SS / TT / FF            | WNS >= 0             | +13.7 / +10.8 / +5.4 ps           | P13            |
| Partition DRC, LVS (sign-off's)         | clean                | 0, pass                           | P13            |
| Partition clock latency, skew, slew     | slew at most 60 ps   | 275.4 ps, 39.4 ps, 38.7 ps        | P13            |
| Partition static IR drop                | 1.0% of 2% per rail  | 0.62% (4.3 mV)                    | P13            |
| Partition power on the workload         | --                   | 109.7 mW, 103.8 mW of it macros   | P13            |
| Top setup / hold, global route          | WNS >= 0             | -38.6 / -10.1 ps                  | T13            |
| Top clock groups, spread of the means   | --                   | 12 ps SS, 14 ps FF at global route | T13           |
| Top channels                            | at most 12 um        | 6.0 um, 8.1 um under the notch    | T09            |
| SLVT share of cells                     | at most 32%          | 0% on both placed databases       | P08, T09       |
| Static IR drop, top                     | 1.0% of 2% per rail  | 0.80% VDD, 0.83% VSS              | T09            |
| Static IR drop at the sensor pins       | at most 1%           | about 0.001%, without sensor current | T09         |
| Hold across partition edges at FF       | WNS >= 0             | +4.4 ps, placed, flat (DR-11)     | flat-timing    |
| Top DRC, LVS                            | clean                | not run                           | --             |

The top's cell count is over the plan's 16,000 because the 1,024-bit load
and store row registers sit in the top, and placement adds port and repair
buffers. The synthesized count stays under 1.5 times the limit file's
32,000 that the size check allows. IR figures rest on an activity estimate
and on the typical-only macro view.

![Routed partition, M2 to M5 (run P13)](doc/img/trf_part_routed.png)

Open items that are known:
- The top's detailed route, GDS and whole sign-off run.
- The worst top path runs from `st_ready` through the store pop logic to
  the `st_pop` pins of the outer partitions, which the RTL keeps
  combinational across the top (-38.6 ps at global route).
- Hold on the top is repaired at the tree stage only; about 10 ps of hold
  miss remains on the global route's parasitics (run T13).
- Flat timing on routed netlists. On the placed databases it gives hold
  -6.6 ps at FF into the macros before any clock tree (signoff/pending).
- Three mutants of the partition survive its mutation check. They add
  bank reads that no port sees (`cmd_cp_en_q` and the A/B read hit stuck
  at 1) or hold a stale stage-3 result that no write uses; they are
  equivalent at the top's ports, and the specification's rule that a zero
  read touches no bank has no check.

## Building and testing

The tools are the machine's: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command,
which is the project's sign-off. The flow uses the ASAP7 platform of the
installed OpenROAD flow scripts in `$FLOW_HOME`. Protocol models use the
Debian package rumur.

| Command                     | What it does                                                     |
|-----------------------------|------------------------------------------------------------------|
| `make ci`                   | the test command: function checks, partition flow to global placement, early sign-off of both levels, floorplan, four-state and SLVT checks |
| `make signoff`              | both levels to GDS, the whole sign-off of each, and the project's own checks (hours, outside CI) |
| `make part-place`           | partition from RTL to a placed database                          |
| `make top-place`            | top level placed on the partition's abstract                     |
| `make part-abstract`        | partition LEF and Liberty per corner for the top                 |
| `make part-final`           | partition routed, hold-repaired on the routed layout (`part-eco`), GDS, scan shift simulation, views and clock report |
| `make top-route`            | top clock tree, global and detailed route                        |
| `make top-scan-sim`         | scan shift simulation of the top's own chains on its final netlist |
| `make model`                | Murphi models of the row streams and the rename pipeline (not in CI) |
| `make pictures`             | the layout pictures above                                        |

Outputs go to `build/`, which is best made a link to a folder under
`/var/cache`. Every stage reruns when the content of its inputs changes.

## Contents

| Folder        | Contents                                                   |
|---------------|------------------------------------------------------------|
| `rtl/`        | SystemVerilog, one module per file                         |
| `tb/`         | top-level testbench and architectural reference model      |
| `views/`      | macro and sensor models, sensor LEF and Liberty            |
| `constraints/`| SDC by level and mode                                      |
| `syn/`, `flow/`, `mk/` | Yosys and OpenROAD scripts and make fragments     |
| `signoff/`    | sign-off configurations and limits                         |
| `model/`      | Murphi models                                              |
| `doc/`        | specification, interface, floorplan, budgets, review, integration and sensor notes |
| `runs/`       | run table and run records                                  |
