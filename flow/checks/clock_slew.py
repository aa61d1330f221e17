#!/usr/bin/env python3
# Slew at every pin of the clock trees

import argparse
import collections
import concurrent.futures
import os
import subprocess

import common

LEVELS = ("vrf_lane", "vrf_mask", "vrf_top")
PARTITIONS = ("vrf_lane", "vrf_mask")


def measure(arguments, level, mode, corner):
    """Run one sta session and return the table it wrote."""
    folder = os.path.join(arguments.signoff_dir, level)
    netlist = common.need_file(os.path.join(folder, "layout", "final.v"))
    spef = common.need_file(os.path.join(folder, "parasitics", f"{corner.upper()}.spef"))
    views = []
    if level == "vrf_top":
        views = [common.need_file(common.repository_path(f"build/{part}/abstract/{part}_{corner}.lib")) for part in PARTITIONS]
    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, f"{level}_{mode}_{corner}.txt")
    log = os.path.join(arguments.out, f"{level}_{mode}_{corner}.log")
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_TABLE=table,
                       CHECK_NETLISTS=netlist, CHECK_SPEF=f"- {spef}", CHECK_VIEWS=" ".join(views),
                       CHECK_CLOCKS="propagated", CHECK_LIBRARY_DIR=os.path.join(arguments.out, f"{level}_{mode}_{corner}"))
    print(f"  {level} {mode} {corner}: sta running, log {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(common.ROOT, "flow/checks/clock_slew.tcl")],
                                cwd=common.ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    if result.returncode or errors:
        raise common.CannotRun(f"sta stopped on {level} {mode} {corner} (exit {result.returncode}): {errors[:2]}")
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
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff-dir", help="folder of the levels' whole sign-off runs")
    source.add_argument("--tables", nargs="+", help="tables written before, judged again")
    parser.add_argument("--out", default="build/checks/clock_slew")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    targets = common.load_targets()["clock_slew"]

    # measure every level, mode and corner, or read the tables given
    tables = arguments.tables
    if not tables:
        runs = [(level, mode, corner) for level in LEVELS for mode in targets["modes"] for corner in targets["corners"]]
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
