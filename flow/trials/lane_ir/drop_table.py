#!/usr/bin/env python3
"""Drop table of probe runs"""

import argparse
import csv

MOUTH = (44.216, 70.20, 63.342, 76.68)


def worst(path, supply, keep):
    best = (-1.0, "", 0.0, 0.0)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["X location"]), float(row["Y location"])
            if keep(row["Instance"], x, y):
                drop = abs(float(row["Voltage"]) - supply) * 1e3
                best = max(best, (drop, row["Instance"].replace("\\", ""), x, y))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="label=folder of an ir_probe.tcl run")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    def in_mouth(inst, x, y):
        return MOUTH[0] <= x <= MOUTH[2] and MOUTH[1] <= y <= MOUTH[3]

    def cell(inst, x, y):
        return ".u_macro" not in inst

    print("run net lane_mV lane_% at cell_mV at mouth_mV at")
    for run in args.runs:
        label, folder = run.split("=")
        for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
            path = f"{folder}/{net}.voltage.csv"
            lane = worst(path, supply, lambda inst, x, y: True)
            cells = worst(path, supply, cell)
            mouth = worst(path, supply, in_mouth)
            print(f"{label} {net} {lane[0]:.3f} {lane[0] / args.volts / 10:.3f} {lane[1]} "
                  f"{cells[0]:.3f} {cells[1]} {mouth[0]:.3f} {mouth[1]}")


if __name__ == "__main__":
    main()
