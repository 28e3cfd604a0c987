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

The partition `trf_part` is signed off. Its whole run
`signoff run signoff/trf_part.toml` and its release run (`--release`)
both gave SIGNOFF PASS (run P14, the P13 layout with the bank read bench
added to its configuration). The top `trf_top` is **not signed off**.

Run T16 is T15's routed top written again before extraction. T15's final
database had been written after `extract_parasitics`, which drops the
router's patches, and that alone gave the tens of thousands of DRC and
router-check markers and the four M2 shapes missing from the GDS. T16's
whole run `signoff run signoff/trf_top.toml -j 3 --record` gave
SIGNOFF FAIL with 24 checks passed. The deck's DRC and the GDS
against the database are clean, and the router check finds only the one
violation that the detailed route left (an M3 spacing at (545.8, 101.0)
um). DRC and LVS failed only on the pending rows of T15's markers, which
this commit removes. It still misses hold (up to 51.2 ps at
FF, on the partitions' `res_data` and `ld_data` inputs), setup by 25.0
ps at SS on one `u_cow_seq` path, and clock pin slew on the sensor
clock's registers (112.4 ps against 60). Each miss stands in
`signoff/pending` with its cause.

Run T17 is the ECO that aims at those three misses
(`flow/trf_top/eco_extract.tcl`, `eco.tcl` and `eco_route.tcl`, record
`runs/t16_top_eco.rst`). On the T15 extraction it takes one delay buffer
out ahead of the partitions' clock pins, buffers the six clock nets whose
sinks pass 55 ps at TT, repairs setup and then hold with 1,922 hold cells
(SS +15.6 ps, TT +14.4 ps, FF +8.0 ps on the extraction with estimates on
the changed nets), and routes the top again. Its global route had no
overflow, and its detailed route was left with 169 violations after 17
passes when the run was stopped at the end of the session, so no figure of T17 stands in the table below.
`make top-route` routes it again from the eco stage's database.

The RTL is frozen at commit 237e9a9, the last change to `rtl/`. From here
on, an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit.

The figures below stand as of the commit that adds run record T16. The
T15 and T16 layout was routed by the flow at commit 8865c0a (detailed route
from c9b71db's stages). T16's database was written from it by a
one-off session outside make that reads the routed database and writes
it with no extraction, and signed off with the configuration of this
commit. A make rebuild now runs the ECO stages of T17 instead. Figures
of runs P13, P14, T14, T15 and T16 are sign-off's own, with extracted
parasitics. The others use estimated wires and are estimates. Paths
through the register file and the sensor rest on their typical-only
views, and power and drop figures on an activity estimate, so those are
estimates too.

| Target                                  | Specification        | Measured                          | Run            |
|-----------------------------------------|----------------------|-----------------------------------|----------------|
| Renames per cycle, steady window        | 1.0                  | 1.0 (512 in 512 cycles)           | bench workload |
| Row reads per cycle                     | 2.0                  | 2.0 (1,024)                       | bench workload |
| Row writes per cycle                    | 1.0                  | 1.0 (512)                         | bench workload |
| Operand latency without conflict        | at most 7 cycles     | 7                                 | bench workload |
| Loads and stores per cycle, streaming   | 1.0                  | 1.0 each                          | bench workload |
| Line and branch coverage                | 90%                  | 100% lines, 99.7% branches        | bench          |
| Mutants caught, design's bench          | 26 of 30, 14 of 20   | 30 of 30, 17 of 20 (partition), 29 of 30, 19 of 20 (top) | P14, T15 |
| Mutants caught with the bank read bench | --                   | 19 of 20 (partition control)      | P14            |
| Partition cells                         | 22,000 (planned)     | 21,919 at synthesis, 26,013 placed | P13           |
| Top cells                               | 23,000 (planned)     | 23,185 at synthesis, see below    | T15            |
| Partition die area                      | at most 13,600 um2   | 13,558 um2                        | P14            |
| Top die area (outline box)              | at most 141,000 um2  | 140,873 um2                       | T15            |
| Partition setup, SS / TT / FF           | WNS >= 0             | +9.9 / +164.1 / +232.6 ps         | P13, P14       |
| Partition hold, SS / TT / FF            | WNS >= 0             | +13.7 / +10.8 / +5.4 ps           | P13, P14       |
| Partition DRC, LVS (sign-off's)         | clean                | 0, pass                           | P13, P14       |
| Partition clock latency, skew, slew     | slew at most 60 ps   | 275.4 ps, 39.4 ps, 38.7 ps        | P13            |
| Partition static IR drop                | 1.0% of 2% per rail  | 0.62% (4.3 mV)                    | P13            |
| Partition power on the workload         | --                   | 109.7 mW, 103.8 mW of it macros   | P13            |
| Top setup, SS / TT / FF                 | WNS >= 0             | -25.0 / +168.4 / +246.0 ps        | T15, T16       |
| Top hold, SS / TT / FF                  | WNS >= 0             | -37.5 / -42.5 / -51.2 ps          | T15, T16       |
| Top port-register skew                  | at most 55.6 ps      | passed                            | T15            |
| Top clock pin slew, TT                  | at most 60 ps        | 112.4 ps, 32 of 4,180 pins over   | T15, T16       |
| Top signal slew                         | at most 320 ps       | passed (599 ps in T14)            | T15            |
| Top nets across a partition             | none                 | 0 (22 in T14)                     | T15            |
| Static IR drop, top                     | 1.0% of 2% per rail  | 0.26% VDD, 0.52% VSS              | T15            |
| Static IR drop at the sensor pins       | at most 1%           | 0.038% (0.26 mV at 1.0 mW assumed) | T15           |
| Flat timing across partition edges      | WNS >= 0             | setup -71.6 ps SS, hold -63.9 / -57.4 / -55.4 ps | T16 |
| Top DRC, LVS (sign-off's)               | clean                | clean                             | T16            |
| Top router check (sign-off's)           | clean                | 1 M3 spacing marker               | T16            |
| SLVT share of cells                     | at most 32%          | 0% on both final databases        | P13, T14       |

The top's placed cells are counted by kind with `scripts/cell_count.tcl`
in `runs/runs.rst`, section 3 (P13 and T14). T15 and T16 hold 7,281 hold buffers
from the tree stage. The repaired placement of T17 holds 42,754 placed
cells, 9,203 of them hold buffers (1,922 from its eco stage).

![Routed partition, M2 to M5 (run P13)](doc/img/trf_part_routed.png)

![Routed top level, M2 to M5 (run T15)](doc/img/trf_top_routed.png)

Open items that are known (each with its figure in `signoff/pending`):
- Top hold. The result inputs and the load rows into the partitions miss
  hold at every corner. On the extraction the top's register tree came
  out 51 ps faster at SS than on the global route, and the partitions'
  flops trail the free registers by 38 ps at SS and 44 ps at FF (DR-24).
  The ECO of run T17 aims at it.
- Top setup at SS, -25.0 ps on a `u_cow_seq` path with a weak cell on a
  long wire. T17 resizes six cells.
- Clock pin slew of the sensor clock's registers (a leaf of 197 um) and
  of `u_part1/clk`. T17 buffers the six clock nets whose sinks pass 55 ps.
- The router check finds the one M3 spacing violation that T15's
  detailed route left.
- The global route finds no clock net, because the SDC is read after it,
  so the clock layers M4 to M7 never applied (DR-25). T17 keeps that
  routing so as not to move the clock that its hold repair was made on.
- Neither way of routing only an ECO's changed nets served at the top
  (record T16), so `eco_route.tcl` routes the whole top again, which
  takes about as long as the detailed route stage.
- The M7 combs over the partitions run the full die height, and their via
  stacks slowed the detailed route to 3.5 hours. They should stop at their
  macro's edges.
- The path from `st_ready` through the store pop logic to the partitions'
  `st_pop` pins is combinational across the top. The top's own run reads
  +62.3 ps of setup at SS in T16, but flat timing reads -71.6 ps to the
  enable of a partition's store clock gate, and the bypass of T17 takes
  about 28 ps more. By the closure plan it is to be registered, which
  changes the RTL and the interface and was not done.
- One partition mutant (95) survives the bank read bench. It only adds
  loads of a result stage whose write enable stays low (record b01).
- The release runs of 1.0, the hand-off views from the final databases
  and `make signoff` from an empty build folder were not run, since the top
  is not signed off.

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
| `make top-place`            | top level placed on the routed partition's abstract              |
| `make part-abstract`        | partition LEF and Liberty per corner for the top                 |
| `make part-final`           | partition routed, hold-repaired on the routed layout (`part-eco`), GDS, scan shift simulation, views and clock report |
| `make top-route`            | top clock tree, global and detailed route, and the eco stages: extraction and clock edits, setup and hold repair, and the route again that writes the final database |
| `make top-crossings`        | fails on a top net with pins on both sides of the partitions (`-selftest` moves a driver south) |
| `make sensor-drop`          | static drop at the sensor's supply pins from the top's sign-off maps (`-selftest` lowers a pin) |
| `make handoff`              | hand-off views of both levels into `build/handoff`, with `make handoff-check` and its self-test |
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
