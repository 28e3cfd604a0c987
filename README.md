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
added to its configuration), and its whole run on the current RTL gave
SIGNOFF PASS again (P15). The top `trf_top` is **not signed off**.

The best top layout is run T21, a second eco round on T20's final
database with the eco stages of commit 1d4103f (review finding DR-33),
run by hand with `ECO_SOURCE` and `ECO_TAG=_r2` (record
`runs/t21_t22_closure.rst`). Each partition clk pin now has a buffer of
its own (20.0 to 22.4 ps of slew, against 189 to 208 ps in T20), the
gated and free register groups take their delay steps apart, and a hold
cell comes off a path that misses setup where hold keeps its margin.

`signoff run signoff/trf_top.toml -j 5 --record` on T21 gave SIGNOFF
FAIL with 25 checks passed. Hold passed at every corner for the first
time (+20.9 / +9.7 / +1.4 ps at SS / TT / FF). DRC, LVS, the router
check, clock pin slew (51.1 ps), IR (0.52%), the grid, equivalence with
the synthesized netlist, the bench on both netlists, coverage, mutants
and the partition's level passed. Open:
- setup -16.4 ps at SS on 6 sequencer paths
  (`u_cow_seq.skid_valid_q_reg` to `u_cow_seq.load_tail_q[0]_reg`);
- one pin over the signal slew limit, `clk_sink_eco_5/A` at 440.2 ps,
  on a sensor clock net that both eco rounds split;
- port skew 57.4 ps on 15 load row registers (T20: 64.4 ps on 237);
- the check of the final netlist against the RTL (`rtl`).

The `rtl` failure is traced (DR-32). Yosys's memory passes joined
`u_rename.count_q`'s 64 words into two of 192 bits and moved 24
read-address registers into unnamed copies, so the check could not pair
the flops with the RTL. Synthesis now maps register arrays word by word
(`memory -nordff -nowiden`). The check passes on the new netlist, and
equivalence proves T20's final netlist equal to it. T21 keeps T20's
synthesis, so its check still fails.

Run T22 rebuilt the top by make from the new synthesis and was stopped
at global route. The netlist builds `ld_valid & ld_ready` once for the
load clock gates and the sequencer, and placement put that gate 160 um
west of the load port, so the enable missed setup by 194.6 ps (DR-34).
Placement now gives the load gates their own copy of the enable and
sets the row clock gates' clock pins early by their depth in the tree.
Run T22b, the same stages by hand from commit 0d612e5, met setup after
the tree stage (+10.3 ps) and at global route (+4.7 ps), and was routed
with one eco round. It is the first routed top whose netlist passes
`rtl` (3,111 of 3,111 outputs, 5,228 of 5,232 registers proved). Port
skew (35.3 ps), clock pin slew (45.3 ps), signal slew (249.1 ps), IR,
DRC, LVS and the router check pass on it. Hold misses by 38.8 / 33.9 /
30.2 ps at SS / TT / FF and setup by 5.5 ps at SS, since its one eco
round timed its clock edits on the estimate. Its own sign-off run
stopped in the netlist checks, because placement had named each enable
copy's net as its cell, so those checks were run again on a copy with
the two nets renamed (now fixed in placement). A second eco round on
T22b (T23) crashed in its repair and was not completed.

The items above stand in `signoff/pending` with their figures and
causes. Flat timing on T21 (`make flat-timing FLAT_SOURCE=final`) gives
setup -16.4 ps at SS (+29.0 ps across the partition edges) and hold
+4.4 / -2.9 / -5.0 ps at SS / TT / FF, within 7 ps of the top's own run.
`make top-crossings`, `make sensor-drop` (0.038%) and the scan shift
simulation of chains 16 to 19 (`scripts/scan_shift_sim` on T21's final
netlist, 0 mismatches) pass on T21.

The figures below stand as of the commit that adds record T21. Figures
of runs P13 to P15 and T14 to T21 are sign-off's own, with extracted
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
| Top cells                               | 26,500 (planned)     | 26,329 at synthesis, see below    | T20            |
| Partition die area                      | at most 13,600 um2   | 13,558 um2                        | P14            |
| Top die area (outline box)              | at most 141,000 um2  | 140,873 um2                       | T15            |
| Partition setup, SS / TT / FF           | WNS >= 0             | +9.9 / +164.1 / +232.6 ps         | P13, P14       |
| Partition hold, SS / TT / FF            | WNS >= 0             | +13.7 / +10.8 / +5.4 ps           | P13, P14       |
| Partition DRC, LVS (sign-off's)         | clean                | 0, pass                           | P13, P14       |
| Partition clock latency, skew, slew     | slew at most 60 ps   | 275.4 ps, 39.4 ps, 38.7 ps        | P13            |
| Partition static IR drop                | 1.0% of 2% per rail  | 0.62% (4.3 mV)                    | P13            |
| Partition power on the workload         | --                   | 109.7 mW, 103.8 mW of it macros   | P13            |
| Top setup, SS / TT / FF                 | WNS >= 0             | -16.4 / +179.3 / +262.6 ps        | T21            |
| Top hold, SS / TT / FF                  | WNS >= 0             | +20.9 / +9.7 / +1.4 ps            | T21            |
| Top port-register skew                  | at most 55.6 ps      | 57.4 ps, 15 of 2,171 over         | T21            |
| Top clock pin slew, TT                  | at most 60 ps        | 51.1 ps                           | T21            |
| Top signal slew                         | at most 320 ps       | 440.2 ps, 1 pin over              | T21            |
| Top nets across a partition             | none                 | 0 (22 in T14)                     | T21            |
| Static IR drop, top                     | 1.0% of 2% per rail  | 0.52% (3.6 mV)                    | T21            |
| Static IR drop at the sensor pins       | at most 1%           | 0.038% (0.26 mV at 1.0 mW assumed) | T21           |
| Flat timing across partition edges      | WNS >= 0             | setup +29.0 ps SS, hold +4.4 / -2.9 / -5.0 ps | T21 |
| Top DRC, LVS (sign-off's)               | clean                | clean                             | T21            |
| Top router check (sign-off's)           | clean                | clean                             | T21            |
| Top netlist against RTL (sign-off's)    | proved equal         | fails on T20's synthesis (DR-32); proved on T22b's routed netlist | T21, T22b |
| SLVT share of cells                     | at most 32%          | 0% on both final databases        | P13, T14       |

The top's placed cells are counted by kind with `scripts/cell_count.tcl`
in `runs/runs.rst`, section 3 (P13 and T14). T21's final database holds
53,679 placed cells: 24,402 logic and flops, 674 clock buffers, 16,448
hold buffers (11,019 BUFx2 from the tree stage, 1,747 HB4xp67 from the
first eco round and 3,682 from the second), 5,258 port buffers and 6,897
other repair buffers.

![Routed partition, M2 to M5 (run P13)](doc/img/trf_part_routed.png)

![Routed top level, M2 to M5 (run T21)](doc/img/trf_top_routed.png)

Open items that are known (each with its figure in `signoff/pending`):
- Top setup at SS, -16.4 ps on 6 sequencer paths (T21). The second eco
  round's repair left them at +6.1 ps on its estimate, and the route
  took the rest. The `op_data` inputs of T20 (-47.2 ps) pass, since one
  HB4xp67 cell came off each path where hold kept its margin.
- One signal pin over 320 ps (T21): `clk_sink_eco_5/A`, 440.2 ps at SS,
  the input of the first round's copy beside a sensor clock buffer 190 um
  west of its driver. The second round split the same leaf's net again,
  so the net was timed on the estimate and no slew repair saw it.
- Port skew, 57.4 ps on 15 load row registers (T21). The delay step ahead
  of the gated registers gave 11.6 ps at SS against the 27 ps assumed.
- The `rtl` check: T21 keeps T20's synthesis (DR-32). T22b's routed
  netlist of the new synthesis passes it, but T22b misses hold by up to
  38.8 ps after one eco round, and its second round (T23) crashed in
  repair_timing (signal 11 in the global router's callbacks).
- Flat timing (T21): setup -16.4 ps at SS, the top's own sequencer paths,
  and hold +4.4 / -2.9 / -5.0 ps at SS / TT / FF across the partition
  edges. Hold inside a block reads a few ps worse flat than alone.
- Both eco rounds route the whole top again (1 h 15 min on 12 threads in
  T21, with stubborn-tile passes at about 48 GB and swap), since neither
  way of routing only an ECO's changed nets served. Each full route moves
  hold by up to 20 ps against the eco stage's estimate.
- The top's tree stage put 11,019 hold buffers on estimated wires, and
  the clock groups' balance on global route parasitics moved by 58 to 94
  ps on the extraction, as in DR-24.
- The partition's detailed route stage reports slack after an extraction
  that it does not read back (its own report only; no view comes from it).
- One partition mutant (95) survives the bank read bench. It only adds
  loads of a result stage whose write enable stays low (record b01).
- The release runs of 1.0, the hand-off views from the final databases,
  `make top-report` on T21 and `make signoff` from an empty build folder
  were not run, since the top is not signed off.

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
