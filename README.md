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

The partition's timing views and clock report had carried no wire
(review finding DR-28). Their sessions ran `extract_parasitics`, which
left every driver unannotated, so that the partitions' insertion read
186.2 ps at SS against 267.1 ps with wires (sign-off's own run of the
partition: 275.4 ps), and the views' input hold arcs were 43 to 71 ps
short. Every top run from T15 to T17 was balanced and repaired against
those views. The sessions now read their extraction back and stop unless
every driver with loads is annotated; `make annotation-selftest` sees
the old sequence fail. The partition's layout is unchanged.

Runs T18 and T19 are two rounds of the top's ECO on T15's routed layout,
made on the corrected views (`flow/trf_top/eco_extract.tcl`, `eco.tcl`,
`eco_route.tcl`; record `runs/t18_top_views.rst`):
- T18 took both delay buffers out ahead of the partitions' clock pins,
  put three BUFx4 ahead of the top's register roots, buffered seven clock
  nets at their sinks, repaired hold with 2,583 cells, removed the comb
  via stacks outside the macros and routed the top again. Its whole run
  gave SIGNOFF FAIL with 25 checks passed.
- T19 starts from T18's routed database (`ECO_SOURCE`, `ECO_TAG`,
  `ECO_EDITS`). It takes out the first round's sink buffer on the row
  port's clock gates (`flow/trf_top/eco_round2_edits.tcl`), buffers a
  sensor clock leaf, mends 53 pins over 300 ps, repairs hold with 356
  cells and routes again (1 router violation left after 55 passes).
  Its whole run, `signoff run signoff/trf_top.toml -j 14 --record` on
  commit c43b9bf, gave SIGNOFF FAIL with 24 checks passed. DRC, LVS, IR,
  the grid, power, clock pin slew, equivalence, the bench, coverage and
  mutants passed. It misses setup by 30.9 ps at SS on `st_ready` to
  `st_pop`, hold by 9.9 ps at FF (SS and TT met), port skew by 11.8 ps on
  24 register port registers, the 320 ps slew limit on 72 pins of the
  ECO's hold cells, and has one M3 spacing marker. Each miss stands in
  `signoff/pending` with its cause; with these rows, a run of the four
  checks (`--only slack,clocks,electrical,routing`) reads all four OPEN.

The store port is now registered (review finding DR-27, merged at commit
1fa0796): a spare row beside the output row, so that `st_pop` comes from
registers and `st_ready` no longer reaches the partitions. The top's
bench, coverage and mutants pass on it, and it synthesizes to 26,334
cells. **It is not laid out yet**: T18 and T19 are built from the RTL
before it, and the next top build starts from synthesis. The same rebuild
takes the comb stacks out in the grid stage and reads the SDC before the
global route (DR-25), which then finds the clock nets.

The RTL was frozen at commit 237e9a9. The store port of DR-27 is the one
change since, for the reason in its commit.

The figures below stand as of the commit that adds record T19. T18 and
T19 were made by hand with make's settings from the flow of commit
c43b9bf on T15's routed database (routed by the flow at commit 8865c0a
on the views without wire), because the corrected views change the
stamps of every top stage from the floorplan on; a make rebuild starts
the top again. Figures of runs P13, P14 and T14 to T19 are sign-off's
own, with extracted parasitics. The others use estimated wires and are
estimates. Paths through the register file and the sensor rest on their
typical-only views, and power and drop figures on an activity estimate,
so those are estimates too.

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
| Top cells                               | 26,500 (planned)     | 23,185 at synthesis (26,334 with DR-27), see below | T15   |
| Partition die area                      | at most 13,600 um2   | 13,558 um2                        | P14            |
| Top die area (outline box)              | at most 141,000 um2  | 140,873 um2                       | T15            |
| Partition setup, SS / TT / FF           | WNS >= 0             | +9.9 / +164.1 / +232.6 ps         | P13, P14       |
| Partition hold, SS / TT / FF            | WNS >= 0             | +13.7 / +10.8 / +5.4 ps           | P13, P14       |
| Partition DRC, LVS (sign-off's)         | clean                | 0, pass                           | P13, P14       |
| Partition clock latency, skew, slew     | slew at most 60 ps   | 275.4 ps, 39.4 ps, 38.7 ps        | P13            |
| Partition static IR drop                | 1.0% of 2% per rail  | 0.62% (4.3 mV)                    | P13            |
| Partition power on the workload         | --                   | 109.7 mW, 103.8 mW of it macros   | P13            |
| Top setup, SS / TT / FF                 | WNS >= 0             | -30.9 / +139.7 / +228.9 ps        | T19            |
| Top hold, SS / TT / FF                  | WNS >= 0             | +22.7 / +8.6 / -9.9 ps            | T19            |
| Top port-register skew                  | at most 55.6 ps      | 67.4 ps, 24 of 2,175 over         | T19            |
| Top clock pin slew, TT                  | at most 60 ps        | 42.7 ps                           | T19            |
| Top signal slew                         | at most 320 ps       | 448.4 ps, 72 pins over            | T19            |
| Top nets across a partition             | none                 | 0 (22 in T14)                     | T19            |
| Static IR drop, top                     | 1.0% of 2% per rail  | 0.52% (3.6 mV)                    | T19            |
| Static IR drop at the sensor pins       | at most 1%           | 0.038% (0.26 mV at 1.0 mW assumed) | T19           |
| Flat timing across partition edges      | WNS >= 0             | setup -77.2 ps SS, hold -23.3 / -27.9 / -30.4 ps | T19 |
| Top DRC, LVS (sign-off's)               | clean                | clean                             | T19            |
| Top router check (sign-off's)           | clean                | 1 M3 spacing marker               | T19            |
| SLVT share of cells                     | at most 32%          | 0% on both final databases        | P13, T14       |

The top's placed cells are counted by kind with `scripts/cell_count.tcl`
in `runs/runs.rst`, section 3 (P13 and T14). T19's final database holds
43,759 placed cells: 21,468 logic and flops, 637 clock buffers, 10,177
hold buffers (7,281 from the tree stage and 2,896 from the two ECO
rounds), 5,241 port buffers and 6,236 other repair buffers.

![Routed partition, M2 to M5 (run P13)](doc/img/trf_part_routed.png)

![Routed top level, M2 to M5 (run T19)](doc/img/trf_top_routed.png)

Open items that are known (each with its figure in `signoff/pending`):
- Top setup at SS on `st_ready` through the store pop logic to the
  partitions' `st_pop` (-30.9 ps in T19, -75.5 ps in T18). The store port
  of DR-27 takes `st_ready` off that path; it is merged and not laid out.
- Top hold at FF, -9.9 ps on 429 result inputs into the partitions (T19).
  The eco stage repairs to 8 ps on the extraction with estimates on the
  nets that it changes, which left too little after the route.
- Port skew, 67.4 ps on the register port's 24 registers (T19). The first
  ECO round's clock sink rule buffered their leaf for a slew of 55 to
  60 ps and so delayed them; T18 did the same to the load rows. The rule
  does not yet weigh port skew.
- Signal slew on 72 pins of the ECO's hold cells at SS (T19), where HB
  cells are strung together. The eco stage mends pins over 300 ps only
  before its hold repair.
- One M3 spacing marker that T19's detailed route left.
- Flat timing (T19): setup -77.2 ps at SS on `st_ready` to
  `st_pop` (DR-27), and hold -23.3 / -27.9 / -30.4 ps at SS / TT / FF from
  `u_part1`'s `st_data` registers into the top's `st_data` row registers,
  which the top's own run, timed with the partition's views, reads as met.
  That difference of about 30 ps between the views and flat timing is not
  yet traced.
- The top is not rebuilt on the corrected views and the new store port.
  A rebuild in a separate build folder reached the global route stage in
  this work: the tree stage needed the wider legalisation search (82.6 um
  of largest displacement, setup -50.9 ps after it), and the global route,
  which found 690 clock nets, was still removing overflow after three
  hours when it was stopped. The clock nets' rule on M4 to M7 and the
  spare rows in the south strip are the likely causes, not yet read from
  its congestion map. It gives no figure here.
- The legaliser's wider search in the eco stage moves some new cells up
  to 70 um.
- `eco_route.tcl` routes the whole top again (1 h 38 min on 12 threads in
  T18), since neither way of routing only an ECO's changed nets served.
- The partition's detailed route stage reports slack after an extraction
  that it does not read back (its own report only; no view comes from it).
- One partition mutant (95) survives the bank read bench. It only adds
  loads of a result stage whose write enable stays low (record b01).
- The top's scan shift simulation was not run on T18 or T19 (its make
  target would rebuild the top from the floorplan on the new views).
- The release runs of 1.0, the hand-off views from the final databases
  and `make signoff` from an empty build folder were not run, since the
  top is not signed off.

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
| `make annotation-selftest`  | the partition's view sessions' annotation check, seen failing on a session that does not read its extraction back |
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
