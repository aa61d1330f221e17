#!/usr/bin/env python3
# Clock skew and insertion at the partition boundaries

import argparse
import concurrent.futures
import os
import re
import statistics

import common

TOP = "vrf_top"
PARTITIONS = ("vrf_lane", "vrf_mask")
VIEW_INSERTION = re.compile(r'pin\("?clk"?\)\s*\{.*?timing_type\s*:\s*max_clock_tree_path\s*;\s*'
                            r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"', re.S)


def measure(arguments, level, corner):
    """Run one sta session on a level and return the table it wrote."""
    netlist, spef = common.layout_files(arguments, level, corner)
    views, sdc_files = [], [f"flow/sdc/{level}.views.sdc"]
    if level == TOP:
        views = [common.need_file(view_path(arguments, part, corner)) for part in PARTITIONS]
        sdc_files = common.signoff_modes(f"signoff/{TOP}.toml")[0][1]
    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, f"{level}_{corner}.txt")
    environment = common.session_environment(corner, [netlist], [("-", spef)] if spef else [], views, sdc_files,
                                             common.clocks(arguments), os.path.join(arguments.out, f"{level}_{corner}"),
                                             level=level, clock="clk", table=table)
    print(f"  {level} {corner}", flush=True)
    common.run_sta("clock_arrivals.tcl", environment, os.path.join(arguments.out, f"{level}_{corner}.log"))
    return table


def view_path(arguments, level, corner):
    return common.repository_path(arguments.views.format(level=level, corner=corner))


def view_insertion(path):
    """The late insertion that a partition's timing view gives its clock pin, in ps."""
    with open(common.need_file(path)) as handle:
        match = VIEW_INSERTION.search(handle.read())
    if not match:
        raise common.CannotRun(f"{path} gives the clock pin no max_clock_tree_path")
    return float(match.group(1))


def read_arrivals(path):
    """Registers, partition clock pins and the clock port of a table that clock_arrivals.tcl wrote."""
    found = {"register": {}, "block": {}, "port": {}}
    with open(common.need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in found:
                raise common.CannotRun(f"{path} line {number}: cannot read {line.strip()!r}")
            try:
                found[fields[0]][fields[1]] = (float(fields[2]), fields[3])
            except ValueError:
                raise common.CannotRun(f"{path} line {number}: cannot read {line.strip()!r}")
    if not found["register"] or len(found["port"]) != 1:
        raise common.CannotRun(f"{path} needs registers and one clock port")
    return found


def summary(values):
    return statistics.mean(values), min(values), max(values)


def judge_corner(check, arguments, corner, tables, bar):
    top = read_arrivals(tables[TOP])
    top_mean, top_low, top_high = summary([time for time, _ in top["register"].values()])
    check.note(f"{corner}: top registers {len(top['register'])}, insertion mean {top_mean:.1f} ps, "
               f"{top_low:.1f} to {top_high:.1f} ps, skew {top_high - top_low:.1f} ps")
    if not top["block"]:
        raise common.CannotRun(f"{tables[TOP]} has no partition clock pin")

    # each partition's own insertion from its pin to its registers
    own = {}
    for level in PARTITIONS:
        table = read_arrivals(tables[level])
        port = next(iter(table["port"].values()))[0]
        own[level] = summary([time - port for time, _ in table["register"].values()])
        view = view_insertion(view_path(arguments, level, corner))
        mean, low, high = own[level]
        check.note(f"{corner}: {level} own insertion mean {mean:.1f} ps, {low:.1f} to {high:.1f} ps, "
                   f"skew {high - low:.1f} ps; its view gives {view:.1f} ps")

    # the partitions' registers against the top's mean
    totals = {}
    for pin, (arrival, master) in sorted(top["block"].items()):
        if master not in own:
            raise common.CannotRun(f"{pin} belongs to {master}, which has no table")
        mean, low, high = own[master]
        totals[pin] = arrival + mean
        offset = arrival + mean - top_mean
        check.item(f"{corner} {pin}", abs(offset) <= bar,
                   f"pin {arrival:.1f} ps + own {mean:.1f} ps = {arrival + mean:.1f} ps, {offset:+.1f} ps from the "
                   f"top's mean (at most {bar:.1f}); registers {arrival + low:.1f} to {arrival + high:.1f} ps")
    spread = max(totals.values()) - min(totals.values())
    check.note(f"{corner}: partitions' mean arrivals lie within {spread:.1f} ps of each other")


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    sources = common.add_layout_sources(parser)
    sources.add_argument("--tables-dir", help="folder of tables LEVEL_CORNER.txt written before, judged again")
    parser.add_argument("--views", default="build/{level}/abstract/{level}_{corner}.lib",
                        help="partition timing views, with {level} and {corner}")
    parser.add_argument("--out", default="build/checks/clock_boundary")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    targets = common.load_targets()["clock_boundary"]
    bar = max(targets["share_of_period"] * targets["period_ps"], targets["least_ps"])

    # measure the top and each partition at every corner, or read the tables given
    runs = [(level, corner) for corner in targets["corners"] for level in (TOP,) + PARTITIONS]
    if arguments.tables_dir:
        tables = {run: os.path.join(arguments.tables_dir, f"{run[0]}_{run[1]}.txt") for run in runs}
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            tables = dict(zip(runs, pool.map(lambda run: measure(arguments, *run), runs)))
    for corner in targets["corners"]:
        judge_corner(check, arguments, corner, {level: tables[(level, corner)] for level in (TOP,) + PARTITIONS}, bar)


if __name__ == "__main__":
    common.run("clock boundary", main)
