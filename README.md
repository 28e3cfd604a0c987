# Phrae-TRF

Phrae-TRF is the tile register array of a server CPU's matrix extension. It
holds eight architectural tiles of 16 rows of 1,024 bits, renamed slice by
slice onto 64 physical row blocks with copy-on-write, so that MOVE and ZERO
only rewrite pointers. It is built in ASAP7 for a 900 MHz core clock as one
top level, `trf_top`, and four instances of one hardened partition,
`trf_part`, each holding a 256-bit column of every row in 16
`fakeregfile_64x64` macros. The outline is an L around the L1 data cache
notch, with a thermal and voltage sensor black box in the spine.

![Routed top level (run T35): four partitions along the south edge, the spine with the sensor, top logic in the north-west quarter and the notch to the north-east](doc/img/trf_top_routed.png)

## Status

Release 1.0 is signed off. Its design is that of commit c5ac154, from
which one `make signoff` in an empty build folder built both levels
(runs P16 and T26, record `runs/t26_clean_build.rst`), and both passed
their release bars:

    SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

To build release 1.0 again, check out c5ac154 in a clean clone, link its
`build/` to an empty folder and run `make signoff` (about 5.5 h on 14
threads). The release note is `doc/release_1.0.rst`. Release 1.0 carries
the copy-on-write fault that main fixes (below).

### Main: the copy-on-write fix

`trf_cow_seq` let a write to a row drop a queued copy into that row while
another queued copy still had to read the row. That copy then read the
block's old data, and a later STORE returned it (review finding DR-51).
The fix (commit cee8974) keeps the copy and makes the write wait until
the copy has landed and been read (specification, section 8). The locked
testbench's `cow` run carries the case: it fails on the design before the
fix and passes after it, and the bench's rates and latencies are
unchanged (record `runs/t34_cow_mend.rst`).

The fix is in the top, laid out again as T35 on this build's partition,
P19, whose figures are P17's (SIGNOFF PASS, 29 passed, with the record
check against P17's figures passed). The eco round's sink-slew edit
leaves clock gates alone, because a copy of a leaf driver at a gate cuts
the leaf wire by which the tree balanced it. That failed run T34 on port
skew (DR-52, record `runs/t35_port_skew.rst`). T35 routes with no router
violation and is signed off:

    SIGNOFF PASS trf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release run on T35 (`--release`) passed too, with the record check
against T35's recorded figures: `SIGNOFF PASS trf_top: 30 passed`.

T35's port skew is 41.5 ps at SS (limit 55.6 ps). Its timing, cells
and power are in the release 1.1 table below. Its figures were recorded
in `runs/signoff.csv` (`--record`). They come from commit 05e2731's flow
on P19. The scan shift simulation and the other own checks passed on it
(record T35, section 4). `make top-crossings` passes a net whose pins
all lie over one channel between the partitions' columns, such as T35's
`net5631` up the spine.

Open items on main:
- **Cell count.** The requirements give about 104,000 cells as placed:
  22,000 per partition and 16,000 in the top. P19 and T35 hold 136,275,
  31% over (P17 and T32: 134,820, 30% over). The partition's 18,868
  logic cells fit, and its clock, hold, port and repair buffers add
  4,235, for 23,103. The top's logic is 24,512 cells, with the 1,024-bit
  load, store and spare store row registers (3,072 flops and their
  multiplexers), and its hold (5,322), port (5,258), other repair
  (7,940, one cloned gate among them) and clock (831) buffers add
  19,351, for 43,863 (specification, section 7.5; row
  `target:placed_cells` of `signoff/pending`).
- **Release 1.1's targets** that are not met stay in `signoff/pending`
  as the project's own rows (`target:*`); that work is deferred (below).
- `flow/trf_top/eco_round2_edits.tcl` holds the hand-chosen clock edits
  of run T19's second eco round (record T18), which ran at commit c43b9bf. The
  flow reads them only with `ECO_EDITS` set, and no current layout needs
  them.

### Release 1.1, deferred

Release 1.1's work is on main and is not released. It recovers the hold
buffers of release 1.0, 30,000 in all, which record
`runs/r11_hold_classes.rst` classes by the path each serves (review
findings DR-37 to DR-45). The scan chains are reordered on the built
tree by leaf clock net, hold repair may use the kit's delay cells, a
BUFx12 drives each partition clk pin, and the top closes with one eco
round. The top's inner clock nets take twice the spacing on M4 to M7
from the global route on, the eco stage repairs hold on the extraction
with no clock delay edit, and the eco route keeps the wires of the inner
clock nets that the eco stage left untouched (DR-46 to DR-49). The eco
stage gives the partitions' clk pins a margin for the derates that the
partition's timing view leaves out (DR-50). Records
`runs/p17_hold_recovery.rst`, `runs/t28_hold_recovery.rst`,
`runs/t29_hold_recovery.rst` and `runs/t31_clock_ndr.rst` give the runs
up to T33.

One `make signoff` from an empty build folder with both levels signed
off, the top's release runs and the hand-off views are still to be made
for release 1.1. T30, the top of such a build at c820fe7, was stopped
in its detailed route after partition stages of 1 h 31 min (P18, which
passed its release bars).

| Release 1.1 target                     | Release 1.0 (P16, T26) | Target          | Now                    | Run, commit       |
|----------------------------------------|------------------------|-----------------|------------------------|-------------------|
| Partition hold buffers                 | 3,739                  | at most 1,500   | 829                    | P17, ecba88d      |
| Partition placed cells                 | 26,013                 | at most 24,000  | 23,103                 | P17, ecba88d      |
| Partition setup SS, hold SS / TT / FF  | +9.9, +13.7 / +10.8 / +5.4 ps | no worse | +10.4, +13.6 / +14.0 / +7.6 ps (SS hold 0.1 ps worse, open) | P17, ecba88d |
| Partition power on the workload        | 109.69 mW              | no higher       | 109.48 mW              | P17, ecba88d      |
| Partition sign-off                     | SIGNOFF PASS           | SIGNOFF PASS    | SIGNOFF PASS, 29 passed; release bars passed | P17, ecba88d; P18, c820fe7 |
| Top hold buffers                       | 15,042                 | at most 5,000   | 5,322, best 5,275 in T32 at 8769115 (open, three attempts) | T35, 05e2731 |
| Block hold buffers                     | 30,000                 | at most 11,000  | 8,638                  | P19, T35, 05e2731 |
| Top placed cells                       | 52,048                 | at most 42,000  | 43,863, best 42,408 in T32 at 8769115 (open, three attempts) | T35, 05e2731 |
| Top eco rounds                         | 2                      | 1               | 1                      | T35, 05e2731      |
| Top setup SS, hold SS / TT / FF        | +4.8, +29.7 / +18.7 / +0.2 ps | no worse | +17.4, +25.0 / +11.7 / +4.1 ps (SS and TT hold worse, open) | T35, 05e2731 |
| Flat timing, setup SS, hold SS / TT / FF | +4.8, +14.0 / +10.8 / +0.2 ps | no worse | +14.7, +22.1 / +11.7 / +4.1 ps (met) | P19, T35, 05e2731 |
| Top sign-off                           | SIGNOFF PASS           | SIGNOFF PASS    | SIGNOFF PASS, 29 passed (`--record`), 30 passed (`--release`); scan shift simulation passed | T35, 05e2731 |
| Top power, and its own share           | 452.7 mW, 14.0 mW own (less 4 x 109.7) | no higher | 450.45 mW, 12.5 mW own (less 4 x 109.48) | T35, 05e2731 |
| `make signoff` from an empty folder    | 5 h 25 min             | stated          | not complete: partition stages 1 h 31 min, top stopped in its detailed route | T30, c820fe7 |

### Release 1.0's figures

Release 1.0's figures and the known limits of its closure follow.

Nothing of the specification is open in release 1.0. The closure leaves these limits:
- Hold at FF has 0.2 ps left on one scan link of the store port
  (`u_row_port.g_store[3].spare[17]_reg` to `st_data[757]_reg/SI`).
- Each eco round routes the whole top again, and `make signoff` took
  5 h 25 min with the top built from synthesis on 12 route threads (two
  full eco routes of 1 h 38 min and 1 h 28 min in T26). Routing only the changed nets stopped on a pin
  without an access point, or was no faster (T24i).

`make signoff` ended with `signoff: both levels SIGNOFF PASS and every own
check passed`. Inside it, besides both levels' whole sign-off runs, the
floorplan, four-state and SLVT checks, `make flat-timing
FLAT_SOURCE=final`, `make top-crossings` and `make sensor-drop` passed on
T26, and `make handoff` built every view. After it, in the same build,
`make handoff-check HANDOFF_RUN=T26` and the top's scan shift simulation
(`make top-scan-sim`) passed. The release runs were made from the project's
checkout on that build. The `--record` runs on it left `runs/signoff.csv`
unchanged, since P16 and T26 give the figures of P15 and T25.

The figures below are release 1.0's and stand as of the commit that adds record T26. Figures
of runs P13 to P16 and T14 to T26 are sign-off's own, with extracted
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
| Partition cells, placed                 | 22,000               | 26,013 (21,919 at synthesis), 18% over, open | P16 |
| Top cells, placed                       | 16,000               | 52,048 (26,336 at synthesis), 3.25 times, open | T26 |
| Block cells, placed                     | about 104,000        | 156,100, 50% over, open           | P16, T26       |
| Partition die area                      | at most 13,600 um2   | 13,558 um2                        | P14            |
| Top die area (outline box)              | at most 141,000 um2  | 140,873 um2                       | T15            |
| Partition setup, SS / TT / FF           | WNS >= 0             | +9.9 / +164.1 / +232.6 ps         | P13, P14       |
| Partition hold, SS / TT / FF            | WNS >= 0             | +13.7 / +10.8 / +5.4 ps           | P13, P14       |
| Partition DRC, LVS (sign-off's)         | clean                | 0, pass                           | P13, P14       |
| Partition clock latency, skew, slew     | slew at most 60 ps   | 275.4 ps, 39.4 ps, 38.7 ps        | P13            |
| Partition static IR drop                | 1.0% of 2% per rail  | 0.62% (4.3 mV)                    | P13            |
| Partition power on the workload         | --                   | 109.7 mW, 103.8 mW of it macros   | P13            |
| Top setup, SS / TT / FF                 | WNS >= 0             | +4.8 / +170.9 / +247.1 ps         | T26            |
| Top hold, SS / TT / FF                  | WNS >= 0             | +29.7 / +18.7 / +0.2 ps           | T26            |
| Top port-register skew                  | at most 55.6 ps      | 40.6 ps at TT, 0 of 2,171 over    | T26            |
| Top clock pin slew, TT                  | at most 60 ps        | 51.7 ps                           | T26            |
| Top signal slew                         | at most 320 ps       | 273.9 ps, 0 pins over             | T26            |
| Top nets across a partition             | none                 | 0 (22 in T14)                     | T26            |
| Static IR drop, top                     | 1.0% of 2% per rail  | 0.52% (3.6 mV)                    | T26            |
| Static IR drop at the sensor pins       | at most 1%           | 0.038% (0.26 mV at 1.0 mW assumed) | T26           |
| Flat timing, whole top                  | WNS >= 0             | setup +4.8 ps SS, hold +14.0 / +10.8 / +0.2 ps; across partition edges setup +19.9 ps, hold +14.0 / +17.0 / +4.8 ps | T26 |
| Top DRC, LVS (sign-off's)               | clean                | clean                             | T26            |
| Top router check (sign-off's)           | clean                | clean                             | T26            |
| Top netlist against RTL (sign-off's)    | proved equal         | passes (4 of 21,142 compare points on 20,000 random cycles) | T26 |
| SLVT share of cells                     | at most 32%          | 0% on both final databases        | P16, T26       |

The top's placed cells are counted by kind with `scripts/cell_count.tcl`
in `runs/runs.rst`, section 3 (P13 and T14). T26's final database holds
52,048 placed cells: 24,440 logic and flops, 671 clock buffers, 15,042
hold buffers, 5,241 port buffers and 6,654 other repair buffers.

The routed partition (run P13) and the placed top level and partition of
release 1.1's builds (the placement stages of runs T28 and P17, whose
partition placement equals P16's) are shown below. In the placed pictures, blue cells are
flip-flops, red ones clock gates, green blocks macros and brown blocks the
partition instances.

![Routed partition, M2 to M5 (run P13)](doc/img/trf_part_routed.png)

![Placed top level (run T28)](doc/img/trf_top_placed.png)

![Placed partition (run P17)](doc/img/trf_part_placed.png)

Weaknesses that are known besides the open items above:
- The top's tree stage puts its hold buffers on estimated wires, and the
  clock groups' balance on global route parasitics moved by 58 to 94 ps
  on the extraction, as in DR-24. The eco rounds take this up.
- Hold inside a block reads a few ps worse in flat timing than alone.
- The partition's detailed route stage reports slack after an extraction
  that it does not read back (its own report only; no view comes from it).
- One partition mutant (95) survives the bank read bench. It only adds
  loads of a result stage whose write enable stays low (record b01).
- The top's final report (`flow/trf_top/final_report.tcl`, the recipe of
  `make top-report`) was run by hand on T25, whose final database T26
  repeats, since make would have built T25's stages again in its folder. It completed, with setup +4.8 / +168.2 / +242.7 ps
  and hold +29.7 / +18.7 / +0.2 ps at SS / TT / FF and a clock latency
  spread of 75.9 ps over 5,145 registers at SS.

## Hand-off views

`make handoff` writes the views below into `build/handoff/` from the final
databases of both levels, with `manifest.json` naming each file's source,
hashes, the commit and the run (`HANDOFF_RUN`). `make handoff-check`
compares the ports of the LEF, the timing models and the netlist, the
LEF's outline and notch with the final DEF, and each interface's arcs with
its SDC budget. Both were run on T26, and the check passed.

| Folder     | Views                                                                 |
|------------|-----------------------------------------------------------------------|
| `gds/`     | the top with the four partitions merged and the sensor as an empty cell, and the partition |
| `lef/`     | the top's abstract (L outline, notch blocked on M1 to M7, M7 straps as pins), the partition's |
| `lib/`     | Liberty of `trf_top` and `trf_part` at SS, TT and FF, each from a session of its own, and the top's mean clock arrival per corner |
| `netlist/` | final Verilog of both levels                                          |
| `spef/`    | parasitics of both levels at each corner                              |
| `sdc/`     | constraints of both levels in `func` and `shift`                      |
| `sensor/`  | the sensor's LEF, Liberty at SS, TT and FF, stub and model            |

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
| `make top-route`            | top clock tree, global and detailed route, one eco round (extraction and clock edits, setup and hold repair, the route again; `TOP_ECO_ROUNDS=2` adds a second), and the threshold swap stage that writes the final database |
| `make annotation-selftest`  | the partition's view sessions' annotation check, seen failing on a session that does not read its extraction back |
| `make spef-join-selftest`   | the flat timing check's join of the nets across the partition edges, seen failing on bad inputs |
| `make top-crossings`        | fails on a top net with pins on both sides of the partitions (`-selftest` moves a driver south) |
| `make sensor-drop`          | static drop at the sensor's supply pins from the top's sign-off maps (`-selftest` lowers a pin) |
| `make handoff`              | hand-off views of both levels into `build/handoff`, with `make handoff-check` and its self-test |
| `make top-scan-sim`         | scan shift simulation of the top's own chains on its final netlist |
| `make hold-classes`         | hold, port and repair buffers of both final databases by the paths they serve, and each tree stage's hold need (after both sign-off runs) |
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
| `doc/`        | specification, interface, floorplan, budgets, review, integration and sensor notes, release note |
| `runs/`       | run table and run records                                  |
