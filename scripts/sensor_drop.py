#!/usr/bin/env python3
# ============================================================================
# sensor_drop.py    Static drop at the sensor's supply pins
# ============================================================================

import argparse
import csv
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The sources hold each net at its ideal level, so the best node of a map
# must sit there to within this tolerance, or the map was solved at another
# supply
SOURCE_TOLERANCE_V = 0.0001


class MapError(Exception):
    pass


def read_map(path, net, instance):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")

    rows = []
    voltages = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise MapError(f"{path} line 1: columns {header}, expected {HEADER}")

        for fields in reader:
            line = reader.line_num
            if len(fields) != len(HEADER):
                raise MapError(f"{path} line {line}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                x, y, volts = (float(value) for value in fields[3:])
            except ValueError:
                raise MapError(f"{path} line {line}: not a number in {fields[3:]}")
            voltages.append(volts)
            if fields[0] == instance and fields[1] == net:
                rows.append((fields[2], x, y, volts))

    if not voltages:
        raise MapError(f"{path} holds no nodes")
    if not rows:
        raise MapError(f"{path} holds no {net} rows of {instance}")
    return rows, min(voltages), max(voltages)


def check_supply(path, net, supply, lowest, highest):
    ideal = supply if net == "VDD" else 0.0
    best = highest if net == "VDD" else lowest
    if abs(best - ideal) > SOURCE_TOLERANCE_V:
        raise MapError(f"{path}: best node at {best:.6f} V, expected the {net} level {ideal:.6f} V")
    if lowest < -SOURCE_TOLERANCE_V or highest > supply + SOURCE_TOLERANCE_V:
        raise MapError(f"{path}: voltages from {lowest:.6f} to {highest:.6f} V, outside 0 to {supply:.6f} V")


def main():
    parser = argparse.ArgumentParser(description="Static drop at the sensor's supply pins")
    parser.add_argument("ir_dir", nargs="?", default="build/signoff/trf_top/ir",
                        help="ir folder of a sign-off run of trf_top")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--supply", type=float, default=0.70, help="V")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    args = parser.parse_args()

    limit_mv = args.supply * 1000.0 * args.limit_pct / 100.0

    pins = {}
    try:
        for net in ("VDD", "VSS"):
            path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
            rows, lowest, highest = read_map(path, net, args.instance)
            check_supply(path, net, args.supply, lowest, highest)
            pins[net] = rows
    except (MapError, OSError, csv.Error) as error:
        print(f"sensor_drop: FAIL, cannot read the map: {error}")
        return 2

    worst = None
    for net, rows in pins.items():
        for layer, x, y, volts in rows:
            drop_mv = ((args.supply - volts) if net == "VDD" else volts) * 1000.0
            drop_pct = drop_mv / (args.supply * 10.0)
            print(f"sensor_drop: {net} {args.instance} {layer} ({x:.3f}, {y:.3f}) "
                  f"{volts:.6f} V, drop {drop_mv:.3f} mV, {drop_pct:.4f}%")
            if worst is None or drop_mv > worst[0]:
                worst = (drop_mv, drop_pct, net)

    drop_mv, drop_pct, net = worst
    if drop_mv > limit_mv:
        print(f"sensor_drop: FAIL, {net} drop {drop_mv:.3f} mV ({drop_pct:.4f}%) "
              f"over {args.limit_pct:g}% of {args.supply:.2f} V ({limit_mv:.1f} mV)")
        return 1
    print(f"sensor_drop: PASS, worst {net} drop {drop_mv:.3f} mV ({drop_pct:.4f}%), "
          f"at most {args.limit_pct:g}% of {args.supply:.2f} V ({limit_mv:.1f} mV)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
