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

Run T20 is the top rebuilt by make from synthesis, on the registered
store port (review finding DR-27) and the partition's views with wires
(DR-28), from the flow of commit fa929cb with `TOP_THREADS=8
TOP_BACK_THREADS=12 TOP_BACK_CPUS=0-14` (record
`runs/t20_top_rebuild.rst`). Its floorplan stops the rows two rows from
the partitions' pin edges (DR-29), since the strip under the notch was
full and the global route of the first attempt kept an overflow of
268,276. T20's global route ended with no overflow, and its final route
with no violation. The eco stage's clock sink buffers now sit beside
their driver (DR-30).

`signoff run signoff/trf_top.toml -j 14 --record` on T20 gave SIGNOFF
FAIL with 23 checks passed. DRC, LVS, the router check, signal slew
(worst 249.3 ps against 320 ps), clock pin slew (55.8 ps against 60 ps),
IR (0.52%), the grid, equivalence with the synthesized netlist, the
bench on both netlists, coverage and mutants passed. Open:
- setup -47.2 ps at SS on 21 `op_data` inputs, where the eco stage's hold
  repair put four HB4xp67 cells on each input path;
- hold -9.1 / -13.0 / -20.4 ps at SS / TT / FF, on 620 endpoints at FF;
- port skew 64.4 ps on 237 load row registers, which sit early behind
  their row clock gates;
- the check of the final netlist against the RTL (`rtl`), which finds 3
  registers that differ and 721 unmatched, with the cause not traced;
- `levels`, since the partition's run P14 predates the store port's RTL.
  The partition's RTL is unchanged, and its whole run on the current RTL
  (P15, `--record`) gave SIGNOFF PASS again; the top's `levels` check then
  passes (`--only levels`).

The first four stand in `signoff/pending` with their figures and causes.
Flat timing on T20 (`make flat-timing FLAT_SOURCE=final`) meets setup
across the partition edges (+8.2 ps at SS) and misses hold by 11.7 /
13.7 / 28.5 ps at SS / TT / FF, 3 to 8 ps worse than the top's own run;
`make top-crossings` and `make sensor-drop` (0.038%) pass on T20.

Flat timing now joins each net across a partition edge into one network
(DR-31). Before, a load beyond the edge got no wire delay, which made the
hold difference of about 30 ps between flat timing and the top's own run
that T19 left open. On T19 the joined figures are within 7 ps of the
top's own hold.

The RTL was frozen at commit 237e9a9. The store port of DR-27 is the one
change since, for the reason in its commit.

The figures below stand as of the commit that adds record T20. T20 was
built by make in a build folder whose stamps match the committed flow;
its first detailed route was killed by the kernel at 47 GB and run again
with the stop after 11 passes, on a machine with 40 GB of swap added.
Figures of runs P13 to P15 and T14 to T20 are sign-off's own, with
extracted parasitics. The others use estimated wires and are estimates.
Paths through the register file and the sensor rest on their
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
| Top cells                               | 26,500 (planned)     | 26,329 at synthesis, see below    | T20            |
| Partition die area                      | at most 13,600 um2   | 13,558 um2                        | P14            |
| Top die area (outline box)              | at most 141,000 um2  | 140,873 um2                       | T15            |
| Partition setup, SS / TT / FF           | WNS >= 0             | +9.9 / +164.1 / +232.6 ps         | P13, P14       |
| Partition hold, SS / TT / FF            | WNS >= 0             | +13.7 / +10.8 / +5.4 ps           | P13, P14       |
| Partition DRC, LVS (sign-off's)         | clean                | 0, pass                           | P13, P14       |
| Partition clock latency, skew, slew     | slew at most 60 ps   | 275.4 ps, 39.4 ps, 38.7 ps        | P13            |
| Partition static IR drop                | 1.0% of 2% per rail  | 0.62% (4.3 mV)                    | P13            |
| Partition power on the workload         | --                   | 109.7 mW, 103.8 mW of it macros   | P13            |
| Top setup, SS / TT / FF                 | WNS >= 0             | -47.2 / +171.6 / +256.9 ps        | T20            |
| Top hold, SS / TT / FF                  | WNS >= 0             | -9.1 / -13.0 / -20.4 ps           | T20            |
| Top port-register skew                  | at most 55.6 ps      | 64.4 ps, 237 of 2,171 over        | T20            |
| Top clock pin slew, TT                  | at most 60 ps        | 55.8 ps                           | T20            |
| Top signal slew                         | at most 320 ps       | 249.3 ps, none over               | T20            |
| Top nets across a partition             | none                 | 0 (22 in T14)                     | T20            |
| Static IR drop, top                     | 1.0% of 2% per rail  | 0.52% (3.6 mV)                    | T20            |
| Static IR drop at the sensor pins       | at most 1%           | 0.038% (0.26 mV at 1.0 mW assumed) | T20           |
| Flat timing across partition edges      | WNS >= 0             | setup +8.2 ps SS, hold -11.7 / -13.7 / -28.5 ps | T20 |
| Top DRC, LVS (sign-off's)               | clean                | clean                             | T20            |
| Top router check (sign-off's)           | clean                | clean                             | T20            |
| Top netlist against RTL (sign-off's)    | proved equal         | 3 registers differ, 721 unmatched | T20            |
| SLVT share of cells                     | at most 32%          | 0% on both final databases        | P13, T14       |

The top's placed cells are counted by kind with `scripts/cell_count.tcl`
in `runs/runs.rst`, section 3 (P13 and T14). T20's final database holds
49,991 placed cells: 24,402 logic and flops, 668 clock buffers, 12,767
hold buffers (11,019 BUFx2 from the tree stage and 1,748 HB4xp67 from the
eco stage), 5,258 port buffers and 6,896 other repair buffers.

![Routed partition, M2 to M5 (run P13)](doc/img/trf_part_routed.png)

![Routed top level, M2 to M5 (run T20)](doc/img/trf_top_routed.png)

Open items that are known (each with its figure in `signoff/pending`):
- Top setup at SS, -47.2 ps on 21 `op_data` inputs (T20). The eco stage's
  hold repair met the inputs' hold budget at FF with four HB4xp67 cells
  (about 420 ps at SS) on each path and read +6.7 ps of setup on its
  estimates.
- Top hold, -9.1 / -13.0 / -20.4 ps at SS / TT / FF (T20), on scan links
  from the load rows into the spare store row and on `st_data` into the
  spare row. The eco stage repaired to +15.0 ps at FF on the extraction
  with estimates on the changed nets and its new clock sink buffers, and
  the route took up to 35 ps.
- Port skew, 64.4 ps on 237 load row registers (T20). On the extraction
  the gated registers' mean led the free registers by 63 ps and the
  partitions by 76 ps at SS. The eco stage's tree delay step goes ahead
  of both top groups or neither, so it added none.
- The `rtl` check of T20's final netlist: 3 registers differ
  (`u_cow_seq.pair_delay_q`, `u_rename.count_q[0]` and `[1]`), 7 are
  undecided and 721 unmatched. The final netlist is proved equal to the
  synthesized one and the bench passes on both netlists; T19's netlist of
  the earlier RTL passed. The cause is not traced.
- Flat timing (T20): hold -11.7 / -13.7 / -28.5 ps at SS / TT / FF
  (`cmd_wr_addr[2]_reg` into `u_part0` at FF) and setup -66.0 ps at SS on
  the top's own `op_data` input paths, whose flat port budgets take the
  mean arrival over the partitions' registers too.
- The top's tree stage put 11,019 hold buffers on estimated wires. The
  clock groups' balance on global route parasitics moved by 58 to 94 ps on
  the extraction (the top's register tree faster than estimated), as in
  DR-24.
- The partitions' clock pins see 189 to 208 ps of slew in T20 (194.6 ps
  at `u_part0/clk` at TT, `make top-report`), which sign-off's clock pin
  check does not count. On the first extraction both partition branch
  nets passed 50 ps at both of their pins (275.2 and 117.0 ps), so the eco
  stage's sink rule replaced each branch buffer by a copy at the middle of
  its two pins, 80 um from each, and the trunk's wire to that copy reads
  249.3 ps at its input. Flat timing, which times the partitions' own
  trees from these pins, gives the hold figures above.
- `make top-report` (the top's own extracted report) and `make
  top-scan-sim` (chains 16 to 19, 0 mismatches) ran on T20 and passed.
- `eco_route.tcl` routes the whole top again (1 h 16 min on 12 threads in
  T20, with stubborn-tile passes at about 45 GB), since neither way of
  routing only an ECO's changed nets served.
- The partition's detailed route stage reports slack after an extraction
  that it does not read back (its own report only; no view comes from it).
- One partition mutant (95) survives the bank read bench. It only adds
  loads of a result stage whose write enable stays low (record b01).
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
| `make spef-join-selftest`   | the flat timing check's join of the nets across the partition edges, seen failing on bad inputs |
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
