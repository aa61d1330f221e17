#!/usr/bin/env python3
# Slew at every pin of the clock trees

import argparse
import collections
import concurrent.futures
import os
import re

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

    # judge every corner and mode against its SDC's clock-path limit, and tt also against the
    # specification's figure
    limits = {}
    judged = 0
    for (level, mode, corner), pins in sorted(slews.items()):
        if (level, mode) not in limits:
            limits[(level, mode)] = sdc_clock_limit(level, mode)
        limit = limits[(level, mode)]
        if corner == targets["corner"]:
            limit = min(limit, targets["max_ps"])
        worst, pin = max(pins)
        over = sum(slew > limit for slew, _ in pins)
        text = f"worst {worst:.1f} ps at {pin}, {len(pins)} clock pins, {over} over {limit:g} ps"
        check.item(f"{level} {mode} {corner}", worst <= limit, text)
        judged += 1
    levels = sorted({level for level, _, _ in slews})
    missing = [f"{level} {mode} {corner}" for level in levels
               for mode, _ in common.signoff_modes(f"signoff/{level}.toml") for corner in targets["corners"]
               if (level, mode, corner) not in slews]
    if missing:
        raise common.CannotRun(f"no table holds {', '.join(missing)}")
    if not judged:
        raise common.CannotRun("no table holds a clock pin")


def sdc_clock_limit(level, mode):
    """The clock-path slew limit in ps that the level's SDCs set for the mode."""
    pattern = re.compile(r"^\s*set_max_transition\s+(?:-clock_path\s+([\d.]+)|([\d.]+)\s+-clock_path)\s+\[all_clocks\]")
    found = []
    for name, sdc_files in common.signoff_modes(f"signoff/{level}.toml"):
        if name != mode:
            continue
        for sdc in sdc_files:
            with open(common.repository_path(sdc)) as handle:
                for line in handle:
                    match = pattern.match(line)
                    if match:
                        found.append(float(match.group(1) or match.group(2)))
    if not found:
        raise common.CannotRun(f"the {mode} SDCs of {level} set no clock-path slew limit")
    return min(found)


if __name__ == "__main__":
    common.run("clock pin slew", main)
