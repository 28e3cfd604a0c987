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
`signoff run signoff/trf_part.toml` gave SIGNOFF PASS (run P13). The top
`trf_top` is routed to GDS with 0 router violations, and its whole run
`signoff run signoff/trf_top.toml` gave SIGNOFF FAIL (run T14). DRC, LVS,
equivalence with the synthesized netlist and the RTL, gate-level
simulation, crossings and setup at every corner passed there. It failed on
hold (up to 32.0 ps at FF), on the slew of 17 nets that cross a partition,
on static IR drop (2.54% against 1%) and on the port registers' clock skew
and one clock pin's slew. Each miss stands in `signoff/pending` with its
cause. Both runs are recorded in `runs/signoff.csv`.

The RTL is frozen at commit 237e9a9, the last change to `rtl/`. From here
on, an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit.

The figures below stand as of the commit that adds run record T14. The
top's layout was made at commit 6739099 and signed off with the SDC and
configuration of the T14 commit, whose only change to the layout's inputs
is the functional budget of the sensor scan chain's ports. The bench
figures come from
`signoff run signoff/trf_top.toml --only lock,design,bench,coverage,mutants`
at commit 42085c9, which passed every item, and were repeated by the
whole runs P13 and T14. Figures of runs P12, P13 and T14 are sign-off's
own, with extracted parasitics. The others use estimated wires and are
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
| Top cells                               | 16,000 (planned)     | 23,185 at synthesis, 41,163 placed | T14           |
| Partition utilization                   | 54%                  | 54% placed, 57.8% routed          | P08, P13       |
| Partition setup, SS / TT / FF           | WNS >= 0             | +9.9 / +164.1 / +232.6 ps         | P13            |
| Partition hold, SS / TT / FF            | WNS >= 0             | +13.7 / +10.8 / +5.4 ps           | P13            |
| Partition DRC, LVS (sign-off's)         | clean                | 0, pass                           | P13            |
| Partition clock latency, skew, slew     | slew at most 60 ps   | 275.4 ps, 39.4 ps, 38.7 ps        | P13            |
| Partition static IR drop                | 1.0% of 2% per rail  | 0.62% (4.3 mV)                    | P13            |
| Partition power on the workload         | --                   | 109.7 mW, 103.8 mW of it macros   | P13            |
| Top setup, SS / TT / FF                 | WNS >= 0             | +2.6 / +150.6 / +229.3 ps         | T14            |
| Top hold, SS / TT / FF                  | WNS >= 0             | -23.6 / -25.8 / -32.0 ps          | T14            |
| Top clock latency, skew, port skew      | port skew at most 55.6 ps | 526.8 ps, 142.6 ps, 83.1 ps  | T14            |
| Top channels                            | at most 12 um        | 6.0 um, 8.1 um under the notch    | T09            |
| SLVT share of cells                     | at most 32%          | 0% on both final databases        | P13, T14       |
| Static IR drop, top                     | 1.0% of 2% per rail  | 2.45% VDD, 2.54% VSS              | T14            |
| Static IR drop at the sensor pins       | at most 1%           | about 0.001%, without sensor current | T09         |
| Flat timing across partition edges      | WNS >= 0             | setup -116.9 ps SS, hold -66.0 ps SS, -51.2 ps FF (DR-11) | T14 |
| Top DRC, LVS (sign-off's)               | clean                | 0, pass                           | T14            |

The top's cell count is over the plan's 16,000 because the 1,024-bit load
and store row registers sit in the top, and placement adds port and repair
buffers. The synthesized count stays under 1.5 times the limit file's
32,000 that the size check allows. IR figures rest on an activity estimate
and on the typical-only macro view.

![Routed partition, M2 to M5 (run P13)](doc/img/trf_part_routed.png)

![Routed top level, M2 to M5 (run T14)](doc/img/trf_top_routed.png)

Open items that are known (each with its figure in `signoff/pending`):
- Top hold. The top's hold was repaired at the tree stage on placement
  parasitics only; a post-route hold repair of the top, as the partition
  has (`flow/trf_part/eco.tcl`), is the next step.
- Top static IR drop. The top grid over the partitions was sized on an
  estimate of 36 mW a partition, against 109.7 mW from the partition's
  own run.
- Slew on 17 nets that repair buffers in the south strip drive across a
  partition, and the clock skew of the store path's port registers.
- Flat timing across the partition edges (DR-11): setup -116.9 ps at SS
  and hold -66.0 ps, where the flat clock arrivals differ from the
  partition's views.
- The path from `st_ready` through the store pop logic to the partitions'
  `st_pop` pins is combinational across the top and met setup by 2.6 ps.
- Three mutants of the partition survive its mutation check. They add
  bank reads that no port sees (`cmd_cp_en_q` and the A/B read hit stuck
  at 1) or hold a stale stage-3 result that no write uses; they are
  equivalent at the top's ports, and the specification's rule that a zero
  read touches no bank has no check.
- The top's own extracted report (`make top-report`) stopped with a
  segmentation fault after extraction.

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
