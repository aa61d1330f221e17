#!/usr/bin/env python3
# Flat timing across the levels, one sta session for each mode and corner

import argparse
import concurrent.futures
import os
import re
import subprocess

import common

TOP = "vrf_top"
PARTITIONS = ("vrf_lane", "vrf_mask")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
FIGURE = re.compile(r"^(\w+) (-?\d+(?:\.\d+)?)$")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_violations", "hold_violations", "unconstrained")


def partition_instances(path):
    """{instance: level} of the partitions that the top's netlist places."""
    found = {}
    pattern = re.compile(rf"^\s*({'|'.join(PARTITIONS)})\s+\\?(\S+)\s*\(", re.M)
    with open(path) as handle:
        for level, instance in pattern.findall(handle.read()):
            found[instance] = level
    if not found:
        raise common.CannotRun(f"{path} places no partition")
    return found


def inputs(arguments, corner):
    """Netlists, parasitics and clocks of one corner, from the sign-off runs or the placed netlists."""
    if arguments.placed:
        netlists = [os.path.join(arguments.placed, f"{level}.v") for level in PARTITIONS + (TOP,)]
        return [common.need_file(path) for path in netlists], [], arguments.clocks or "ideal"
    folder = arguments.signoff_dir
    netlists = [common.need_file(os.path.join(folder, level, "layout", "final.v")) for level in PARTITIONS + (TOP,)]
    spef = [("-", common.need_file(os.path.join(folder, TOP, "parasitics", f"{corner.upper()}.spef")))]
    for instance, level in sorted(partition_instances(netlists[-1]).items()):
        spef.append((instance, common.need_file(os.path.join(folder, level, "parasitics", f"{corner.upper()}.spef"))))
    return netlists, spef, arguments.clocks or "propagated"


def session(arguments, mode, corner):
    """Run one corner of one mode and return its figures and worst endpoints."""
    netlists, spef, clocks = inputs(arguments, corner)
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_REPORT_DIR=folder,
                       CHECK_NETLISTS=" ".join(netlists), CHECK_CLOCKS=clocks,
                       CHECK_LIBRARY_DIR=os.path.join(folder, "liberty"),
                       CHECK_SPEF=";".join(f"{path} {file}" for path, file in spef))
    log = os.path.join(folder, "sta.log")
    print(f"  {mode} {corner}: sta running, log {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 os.path.join(common.ROOT, "flow/checks/flat_timing.tcl")],
                                cwd=common.ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("Error") or "not found" in line]
    if result.returncode or errors:
        raise common.CannotRun(f"sta {mode} {corner} stopped (exit {result.returncode}): {errors[:2]}; see {log}")
    return read_session(folder, arguments.paths) + (len(spef),)


def read_session(folder, paths):
    """Figures and worst endpoints of one session's reports."""
    figures = {}
    with open(common.need_file(os.path.join(folder, "figures.txt"))) as handle:
        for line in handle:
            match = FIGURE.match(line.strip())
            if not match:
                raise common.CannotRun(f"{folder}/figures.txt: cannot read {line.strip()!r}")
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise common.CannotRun(f"{folder}/figures.txt lacks {missing}")
    worst = {}
    for kind in ("setup", "hold"):
        rows = []
        with open(common.need_file(os.path.join(folder, f"{kind}_ends.rpt"))) as handle:
            for line in handle:
                match = ENDPOINT.match(line.strip())
                if match:
                    rows.append((float(match.group(5)), match.group(1)))
        if not rows and figures[f"{kind}_violations"]:
            raise common.CannotRun(f"{folder}/{kind}_ends.rpt lists no endpoint")
        worst[kind] = sorted(rows)[:paths]
    return figures, worst


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff-dir", help="folder of the levels' whole sign-off runs")
    source.add_argument("--placed", help="folder of placed netlists LEVEL.v, timed with ideal clocks and no wires")
    source.add_argument("--reports-dir", help="folder of sessions MODE_CORNER run before, judged again")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="ideal clocks for netlists without a tree; default propagated, ideal with --placed")
    parser.add_argument("--threads", type=int, default=1, help="threads of each sta session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--paths", type=int, default=3, help="worst endpoints to print")
    arguments = parser.parse_args()
    targets = common.load_targets()["flat_timing"]
    if arguments.placed:
        check.note("placed netlists: ideal clocks and no parasitics, so these figures are no sign-off")
    elif arguments.clocks == "ideal":
        check.note("ideal clocks, so these figures are no sign-off")

    # run every mode and corner
    runs = [(mode, corner) for mode in targets["modes"] for corner in targets["corners"]]
    results = {}
    if arguments.reports_dir:
        for mode, corner in runs:
            folder = os.path.join(arguments.reports_dir, f"{mode}_{corner}")
            print(f"  reading {folder}", flush=True)
            results[(mode, corner)] = read_session(folder, arguments.paths) + (None,)
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {run: pool.submit(session, arguments, *run) for run in runs}
        for run, future in futures.items():
            try:
                results[run] = future.result()
            except common.CannotRun as error:
                check.item(f"{run[0]} {run[1]}", False, f"cannot run, {error}")

    # judge setup and hold of each session
    for (mode, corner), (figures, worst, spef_count) in results.items():
        if spef_count is not None:
            check.note(f"{mode} {corner}: {spef_count} parasitics files")
        for kind in ("setup", "hold"):
            for slack, endpoint in worst[kind]:
                check.note(f"{mode} {corner} {kind} {slack:8.1f} ps at {endpoint}")
            check.item(f"{mode} {corner} {kind}", figures[f"{kind}_wns"] >= 0,
                       f"WNS {figures[f'{kind}_wns']:.1f} ps, TNS {figures[f'{kind}_tns']:.1f} ps, "
                       f"{figures[f'{kind}_violations']:.0f} endpoints violated")
        check.item(f"{mode} {corner} constrained", figures["unconstrained"] == 0,
                   f"{figures['unconstrained']:.0f} unconstrained endpoints")


if __name__ == "__main__":
    common.run("flat timing", main)
