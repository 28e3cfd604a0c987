#!/usr/bin/env python3
"""Compare the capacitance of named nets between two SPEF files.

Reads the total and the coupling capacitance of every net in NETS (one net
name per line, first word) from two extractions of the same top, and
prints the sums, the per-net change and the nets that changed most. Used
on the clock nets of two routes (runs/t31_clock_ndr.rst).

    clock_coupling.py NETS FIRST.spef SECOND.spef
"""
import statistics
import sys


def unescape(name):
    return name.replace("\\", "")


def load(path, wanted):
    names = {}
    nets = {}
    current = None
    section = None
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = {"PF": 1000.0, "FF": 1.0}.get(parts[2].upper())
                if scale is None:
                    sys.exit(f"clock_coupling: {path}: unknown *C_UNIT {parts[2]}")
                unit = float(parts[1]) * scale
                continue
            if current is None:
                if line.startswith("*D_NET"):
                    parts = line.split()
                    name = unescape(names.get(parts[1], parts[1]))
                    if name in wanted:
                        if unit is None:
                            sys.exit(f"clock_coupling: {path}: no *C_UNIT before the nets")
                        current = name
                        total = float(parts[2]) * unit
                        coupling = 0.0
                        section = None
                elif line.startswith("*") and line[1:2].isdigit():
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = parts[1]
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                nets[current] = (total, coupling)
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                parts = line.split()
                if len(parts) == 4:
                    coupling += float(parts[3]) * unit
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    wanted = set()
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.strip():
                wanted.add(unescape(line.split()[0]))
    first = load(sys.argv[2], wanted)
    second = load(sys.argv[3], wanted)
    common = sorted(set(first) & set(second))
    print(f"clock_coupling: {len(wanted)} nets asked, {len(first)} and {len(second)} found, {len(common)} in both")
    if not common:
        sys.exit("clock_coupling: no net found in both files")
    for index, label in ((0, "total"), (1, "coupling")):
        deltas = [second[n][index] - first[n][index] for n in common]
        print("clock_coupling: %s capacitance %.0f fF and %.0f fF, change per net mean %.2f fF, sd %.2f, %.2f to %.2f"
              % (label, sum(first[n][index] for n in common), sum(second[n][index] for n in common),
                 statistics.mean(deltas), statistics.pstdev(deltas), min(deltas), max(deltas)))
    for nets, label in ((first, "first"), (second, "second")):
        print("clock_coupling: coupling share of the %s file %.2f"
              % (label, sum(nets[n][1] for n in common) / sum(nets[n][0] for n in common)))
    for name in sorted(common, key=lambda n: abs(second[n][0] - first[n][0]), reverse=True)[:15]:
        print("clock_coupling:   %s %.1f fF to %.1f fF (coupling %.1f fF to %.1f fF)"
              % (name, first[name][0], second[name][0], first[name][1], second[name][1]))


if __name__ == "__main__":
    main()
