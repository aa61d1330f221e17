#!/usr/bin/env python3
"""Sign-off IR setup as data"""

import argparse
import os
import re
import sys


def tcl_list(script, name):
    for line in script.splitlines():
        if line.startswith(f"set ::so::{name} "):
            # Tcl takes the backslashes off an instance's brackets, so they are dropped here
            return [item.replace("\\", "") for item in re.findall(r'"([^"]*)"', line)]
    sys.exit(f"no {name} in the analysis script")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder of the run")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    # read the layer resistances and instance power that sign-off gave the solver
    with open(os.path.join(args.ir_dir, "VDD.tcl")) as handle:
        script = handle.read()
    ohms = tcl_list(script, "ohms")
    watts = tcl_list(script, "watts")
    volts = tcl_list(script, "volts")

    # write them one item a line
    with open(os.path.join(args.out_dir, "ohms.txt"), "w") as handle:
        for layer, value in zip(ohms[0::2], ohms[1::2]):
            handle.write(f"{layer} {value}\n")
    with open(os.path.join(args.out_dir, "power.txt"), "w") as handle:
        for inst, value in zip(watts[0::2], watts[1::2]):
            handle.write(f"{inst} {value}\n")
    with open(os.path.join(args.out_dir, "volts.txt"), "w") as handle:
        handle.write(f"{volts[0]}\n")
    total = sum(float(value) for value in watts[1::2])
    print(f"{len(ohms) // 2} layers, {len(watts) // 2} instances, {total * 1e3:.2f} mW at {volts[0]} V")


if __name__ == "__main__":
    main()
