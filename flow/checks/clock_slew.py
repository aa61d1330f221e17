#!/usr/bin/env python3
# Slew at every pin of the clock trees

import argparse
import collections
import concurrent.futures
import os

import common

LEVELS = ("vrf_lane", "vrf_mask", "vrf_top")
PARTITIONS = ("vrf_lane", "vrf_mask")


def measure(arguments, level, mode, sdc_files, corner):
    """Run one sta session and return the table it wrote."""
    netlist, spef = common.layout_files(arguments, level, corner)
    views = []
    if level == "vrf_top":
        views = [common.need_file(common.repository_path(f"build/{part}/abstract/{part}_{corner}.lib")) for part in PARTITIONS]
    os.makedirs(arguments.out, exist_ok=True)
    name = f"{level}_{mode}_{corner}"
    table = os.path.join(arguments.out, f"{name}.txt")
    environment = common.session_environment(corner, [netlist], [("-", spef)] if spef else [], views, sdc_files,
                                             common.clocks(arguments), os.path.join(arguments.out, name),
                                             level=level, mode=mode, table=table)
    print(f"  {level} {mode} {corner}", flush=True)
    common.run_sta("clock_slew.tcl", environment, os.path.join(arguments.out, f"{name}.log"))
    return table


def read_table(path):
    """{(level, mode, corner): [(slew, pin)]} of a table that the sta script wrote."""
    found = collections.defaultdict(list)
    with open(common.need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                level, mode, corner, pin, slew = fields
                found[(level, mode, corner)].append((float(slew), pin))
            except ValueError:
                raise common.CannotRun(f"{path} line {number}: cannot read {line.strip()!r}")
    if not found:
        raise common.CannotRun(f"{path} holds no clock pin")
    return found


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    sources = common.add_layout_sources(parser)
    sources.add_argument("--tables", nargs="+", help="tables written before, judged again")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--out", default="build/checks/clock_slew")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    targets = common.load_targets()["clock_slew"]

    # measure every level, mode and corner, or read the tables given
    tables = arguments.tables
    if not tables:
        runs = [(level, mode, sdc_files, corner) for level in arguments.levels
                for mode, sdc_files in common.signoff_modes(f"signoff/{level}.toml") for corner in targets["corners"]]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            tables = list(pool.map(lambda run: measure(arguments, *run), runs))
    slews = {}
    for path in tables:
        print(f"  reading {path}", flush=True)
        slews.update(read_table(path))

    # report each corner and judge the typical one
    limit = targets["max_ps"]
    judged = 0
    for (level, mode, corner), pins in sorted(slews.items()):
        worst, pin = max(pins)
        over = sum(slew > limit for slew, _ in pins)
        text = f"worst {worst:.1f} ps at {pin}, {len(pins)} clock pins, {over} over {limit} ps"
        if corner == targets["corner"]:
            check.item(f"{level} {mode} {corner}", worst <= limit, text)
            judged += 1
        else:
            check.note(f"{level} {mode} {corner}: {text} (reported, not judged)")
    if not judged:
        raise common.CannotRun(f"no table holds the {targets['corner']} corner")


if __name__ == "__main__":
    common.run("clock pin slew", main)
