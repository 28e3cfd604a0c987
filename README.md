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

The routed partition (run P12, M2 to M5) is shown below.

![Routed partition](doc/img/trf_part_routed.png)

## Status

The design is not signed off. The partition is routed to GDS and its whole
sign-off run (run P12) passed 26 checks. It failed on hold by at most
4.4 ps on 6 to 9 of 10,692 endpoints, and on the record check, which waits
for that repair. The top is placed, scan-stitched and has a clock tree and
a global route, but misses setup by 413 ps there (run T12), so it has not
been detail-routed and has no sign-off run.

The figures below stand as of commit 9539df9. The targets of the
specification are compared with what has been
measured. The bench figures come from
`signoff run signoff/trf_top.toml --only lock,design,bench,coverage,mutants`
at commit 42085c9, which passed every item. The layout figures come from the
runs named in `runs/runs.rst`. Figures of run P12 are sign-off's own, with
extracted parasitics. The others use estimated wires and are estimates.

| Target                                  | Specification        | Measured                          | Run            |
|-----------------------------------------|----------------------|-----------------------------------|----------------|
| Renames per cycle, steady window        | 1.0                  | 1.0 (512 in 512 cycles)           | bench workload |
| Row reads per cycle                     | 2.0                  | 2.0 (1,024)                       | bench workload |
| Row writes per cycle                    | 1.0                  | 1.0 (512)                         | bench workload |
| Operand latency without conflict        | at most 7 cycles     | 7                                 | bench workload |
| Loads and stores per cycle, streaming   | 1.0                  | 1.0 each                          | bench workload |
| Line and branch coverage                | 90%                  | 100% lines, 99.7% branches        | bench          |
| Mutants caught                          | 26 of 30, 14 of 20   | 28 of 30, 19 of 20                | bench          |
| Partition cells                         | 22,000 (planned)     | 21,935 at synthesis               | P08            |
| Top cells                               | 16,000 (planned)     | 23,190 at synthesis, 37,674 placed | T09           |
| Partition utilization                   | 54%                  | 54% after placement               | P08            |
| Partition setup, SS / TT / FF, routed   | WNS >= 0             | +35.2 / +181.4 / +246.6 ps        | P12            |
| Partition hold, SS / TT / FF, routed    | WNS >= 0             | -4.4 / -1.6 / -3.8 ps             | P12            |
| Partition router violations, DRC        | 0                    | 0, 0                              | P12            |
| Partition clock skew, pin slew at TT    | slew at most 60 ps   | 42.0 ps skew, 42.1 ps slew        | P12            |
| Macro clock ahead of partition flops    | 60 to 120 ps         | 94 to 110 ps at SS, placed estimate | P10          |
| Top setup at SS                         | WNS >= 0             | -2.8 ps placed, -413 ps at global route | T09, T12 |
| Top channels                            | at most 12 um        | 6.0 um, 8.1 um under the notch    | T09            |
| SLVT share of cells                     | at most 32%          | 0% on both placed databases       | P08, T09       |
| Static IR drop, partition               | 1.0% of 2% per rail  | 0.62% (4.3 mV), sign-off          | P12            |
| Static IR drop, top                     | 1.0% of 2% per rail  | 0.80% VDD, 0.83% VSS              | T09            |
| Static IR drop at the sensor pins       | at most 1%           | about 0.001%, without sensor current | T09         |
| Hold across partition edges at FF       | WNS >= 0             | +4.4 ps, placed, flat (DR-11)     | flat-timing    |
| Partition power on the workload         | --                   | 109.6 mW, 103.8 mW of it macros   | P12            |
| Top DRC, LVS                            | clean                | not run                           | --             |

The top's cell count is over the plan's 16,000 because the 1,024-bit load
and store row registers sit in the top, and placement adds port and repair
buffers. The synthesized count stays under 1.5 times the limit file's
32,000 that the size check allows. IR figures rest on an activity estimate
and on the typical-only macro view.

Open items that are known:
- The top's clock tree. Balancing the top's registers against the
  partitions' 349 ps of insertion delay spread them over 265 ps and cost
  13,400 hold buffers (run T11). The tree structure needs redesign before
  the top is routed.
- The functional SDC of the top gives the scan ports the shift budget, which
  fails the first scan input of each top chain once the chains are stitched
  (run T11).
- A post-route hold repair of the partition (signoff/pending).
- Detailed routing, GDS and the whole sign-off run of the top.
- Flat timing on routed netlists. On the placed databases it gives hold
  -6.6 ps at FF into the macros before any clock tree (signoff/pending).
- Gate-level simulation, equivalence and crossings on final netlists.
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
