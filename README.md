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

The design is not signed off. Both levels are placed at 1.111 ns on their
designed floorplans. No clock tree, routing or GDS exists yet, and no whole
sign-off run has been made at either level, so every layout, timing and
deck check is still open.

The targets of the specification are compared below with what has been
measured. The bench figures come from
`signoff run signoff/trf_top.toml --only lock,design,bench,coverage,mutants`
at commit 237e9a9, which passed every item. The layout figures come from the
runs named in `runs/runs.rst`, at placement with estimated wires and ideal
clocks.

| Target                                  | Specification        | Measured                          | Run            |
|-----------------------------------------|----------------------|-----------------------------------|----------------|
| Renames per cycle, steady window        | 1.0                  | 1.0 (512 in 512 cycles)           | bench workload |
| Row reads per cycle                     | 2.0                  | 2.0 (1,024)                       | bench workload |
| Row writes per cycle                    | 1.0                  | 1.0 (512)                         | bench workload |
| Operand latency without conflict        | at most 7 cycles     | 7                                 | bench workload |
| Loads and stores per cycle, streaming   | 1.0                  | 1.0 each                          | bench workload |
| Line and branch coverage                | 90%                  | passed                            | bench          |
| Mutants caught                          | 26 of 30, 14 of 20   | passed                            | bench          |
| Partition cells                         | 22,000 (planned)     | 21,935 at synthesis               | P08            |
| Top cells                               | 16,000 (planned)     | 37,341 after placement            | T08            |
| Partition utilization                   | 54%                  | 54%                               | P08            |
| Partition setup at SS, placed           | WNS >= 0             | +199.1 ps (estimate)              | P08            |
| Top setup at SS, placed on the abstract | WNS >= 0             | -2.8 ps (estimate)                | T08            |
| SLVT share of cells                     | at most 32%          | 0% at synthesis, both levels      | P08, T08       |
| Static IR drop, partition               | 1.0% of 2% per rail  | 0.67% VDD, 0.65% VSS (estimate)   | P08            |
| Static IR drop, top and sensor pins     | 1.0%, 1% at sensor   | not measured                      | --             |
| Hold at FF, routed, flat                | WNS >= 0             | not measured                      | --             |
| DRC, LVS                                | clean                | not run                           | --             |

The cell count of the top is well over the plan's 16,000 because the
1,024-bit load and store row registers, the scan swap and the repair
buffers of the long spine wires are counted there. It stays under 1.5
times the limit file's 32,000 that the size check allows. IR figures at
placement rest on an activity estimate and on the typical-only macro view,
so they are estimates.

Open items that are known:
- clock trees, routing, GDS and the whole sign-off run of both levels
- scan stitching and the scan shift simulation
- flat timing across both levels (design review DR-11)
- gate-level simulation, equivalence and crossings on final netlists
- the sensor supply drop from the top's voltage map

## Building and testing

The tools are the machine's: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command,
which is the project's sign-off. The flow uses the ASAP7 platform of the
installed OpenROAD flow scripts in `$FLOW_HOME`. Protocol models use the
Debian package rumur.

| Command                     | What it does                                                     |
|-----------------------------|------------------------------------------------------------------|
| `make ci`                   | the test command: function checks, partition flow to global placement, early sign-off of both levels, floorplan checks |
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
