#!/usr/bin/env python3
"""Clock group means in the eco stage's own view, with or without its clock edits.

Writes a copy of flow/trf_top/eco.tcl that stops before the repair, once
the eco stage has read the extraction and the SDC, and prints the clock
group means and the worst hold path to one endpoint at FF. It then runs
that copy in OpenROAD. The eco stage makes the clock edits of
eco_extract.tcl after its repair; with --edits-first the copy makes them
before the parasitics are read, as the eco stage of run T31 did, and so
gives the view that T31's repair worked on. Used in runs/t31_clock_ndr.rst.

    scripts/eco_clock_view.py [--edits-first] [--endpoint PIN] TOP_BUILD LOG

TOP_BUILD must hold droute/trf_top.odb and eco_extract/ (clock_edits.tcl
and trf_top.spef); the copy writes nothing there but an empty eco/ folder.
The environment must give what make gives the eco stage (TOP_SDC,
PART_LIB, PART_LEF, SENSOR_LIB, SENSOR_LEF, PART_CLOCKS).
"""
import argparse
import os
import subprocess
import sys
import tempfile

CUT = "report_checks -path_delay min -group_path_count 20 -format end -digits 1 \\\n  > $out_dir/hold_before.rpt"
EDITS = "source $extract_dir/clock_edits.tcl"
ESTIMATE = "estimate_parasitics -placement\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits-first", action="store_true")
    parser.add_argument("--endpoint", default="u_part1/ld_data[247]")
    parser.add_argument("--threads", default="3")
    parser.add_argument("top_build")
    parser.add_argument("log")
    args = parser.parse_args()

    with open("flow/trf_top/eco.tcl") as handle:
        text = handle.read()
    if text.count(CUT) != 1 or text.count(EDITS) != 1 or text.count(ESTIMATE) != 1 \
            or text.index(EDITS) < text.index(CUT) or text.index(ESTIMATE) > text.index(CUT):
        sys.exit("eco_clock_view: flow/trf_top/eco.tcl no longer has the lines this copy cuts at")
    text = text[:text.index(CUT)]
    if args.edits_first:
        text = text.replace(ESTIMATE, EDITS + "\n" + ESTIMATE)
    else:
        text += "puts \"eco_clock_view: clock edits left out\"\n"
    text += (
        "source flow/trf_top/clock_groups.tcl\n"
        "set gated_flops [find_gated_flops]\n"
        "show \"eco_clock_view\" [group_means]\n"
        "report_checks -path_delay min -to [get_pins {%s}] -corner FF "
        "-format full_clock_expanded -digits 1\n" % args.endpoint)

    for name in ("droute/trf_top.odb", "eco_extract/clock_edits.tcl", "eco_extract/trf_top.spef"):
        if not os.path.isfile(os.path.join(args.top_build, name)):
            sys.exit(f"eco_clock_view: {args.top_build}/{name} is missing")
    env = dict(os.environ, TOP_BUILD=args.top_build, ECO_ROUND="1", FLOW_THREADS=args.threads)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(text)
    with open(args.log, "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name], env=env,
                                stdout=log, stderr=subprocess.STDOUT)
    os.unlink(script.name)
    with open(args.log) as log:
        lines = [line.rstrip() for line in log if line.startswith(("eco:", "clock_groups: eco_clock_view"))]
    print("\n".join(lines))
    if result.returncode != 0 or not any("eco_clock_view" in line for line in lines):
        sys.exit(f"eco_clock_view: the run failed, see {args.log}")


if __name__ == "__main__":
    main()
