#!/usr/bin/env python3
# Flat timing across the levels, one sta session for each mode and corner

import argparse
import concurrent.futures
import os
import re

import common

TOP = "vrf_top"
PARTITIONS = ("vrf_lane", "vrf_mask")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
FIGURE = re.compile(r"^(\w+) (-?\d+(?:\.\d+)?)$")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_violations", "hold_violations", "unconstrained",
           "parasitics_files", "unannotated_drivers", "partially_annotated_drivers")


def partition_instances(path):
    """{instance: level} of the partitions that the top's netlist places, which must be the plan's."""
    found = {}
    pattern = re.compile(rf"^\s*({'|'.join(PARTITIONS)})\s+\\?(\S+)\s*\(", re.M)
    with open(path) as handle:
        for level, instance in pattern.findall(handle.read()):
            found[instance] = level
    planned = common.plan_partitions()
    if found != planned:
        raise common.CannotRun(f"{path} places {sorted(found.items())}, the plan {sorted(planned.items())}")
    return found


def inputs(arguments, corner):
    """Netlists and parasitics of one corner, the top's own parasitics first."""
    files = {level: common.layout_files(arguments, level, corner) for level in PARTITIONS + (TOP,)}
    netlists = [files[level][0] for level in PARTITIONS + (TOP,)]
    instances = partition_instances(files[TOP][0])
    if files[TOP][1] is None:
        return netlists, []
    spef = [("-", files[TOP][1])]
    for instance, level in sorted(instances.items()):
        spef.append((instance, files[level][1]))
    return netlists, spef


def session(arguments, mode, sdc_files, corner):
    """Run one corner of one mode and return its figures and missed endpoints."""
    netlists, spef = inputs(arguments, corner)
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = common.session_environment(corner, netlists, spef, [], sdc_files, common.clocks(arguments),
                                             os.path.join(folder, "liberty"), mode=mode, report_dir=folder)
    print(f"  {mode} {corner}: {len(spef)} parasitics files", flush=True)
    common.run_sta("flat_timing.tcl", environment, os.path.join(folder, "sta.log"), arguments.threads)
    return read_session(folder)


def read_session(folder):
    """Figures and missed endpoints of one session's reports."""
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
    misses = {}
    for kind in ("setup", "hold"):
        path = common.need_file(os.path.join(folder, f"{kind}_misses.rpt"))
        rows = []
        with open(path) as handle:
            for line in handle:
                match = ENDPOINT.match(line.strip())
                if match and match.group(6) == "VIOLATED":
                    rows.append((float(match.group(5)), match.group(1)))
        if bool(rows) != bool(figures[f"{kind}_violations"]):
            raise common.CannotRun(f"{path} lists {len(rows)} misses, the figures "
                                   f"{figures[f'{kind}_violations']:.0f}")
        misses[kind] = (sorted(rows), path)
    return figures, misses


def judge(check, name, figures, misses, paths):
    """Parasitics, setup, hold and constraints of one session."""
    if figures["parasitics_files"]:
        check.item(f"{name} parasitics", not figures["unannotated_drivers"] and not figures["partially_annotated_drivers"],
                   f"{figures['parasitics_files']:.0f} files, {figures['unannotated_drivers']:.0f} drivers unannotated, "
                   f"{figures['partially_annotated_drivers']:.0f} partially")
    else:
        check.note(f"{name}: no parasitics, so wires are not counted")
    for kind in ("setup", "hold"):
        rows, path = misses[kind]
        for slack, endpoint in rows[:paths]:
            check.note(f"{name} {kind} miss {slack:8.1f} ps at {endpoint}")
        if len(rows) > paths:
            check.note(f"{name} {kind}: {len(rows) - paths} more misses in {path}")
        check.item(f"{name} {kind}", figures[f"{kind}_wns"] >= 0,
                   f"WNS {figures[f'{kind}_wns']:.1f} ps, TNS {figures[f'{kind}_tns']:.1f} ps, "
                   f"{figures[f'{kind}_violations']:.0f} endpoints violated")
    check.item(f"{name} constrained", figures["unconstrained"] == 0,
               f"{figures['unconstrained']:.0f} unconstrained endpoints")


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    sources = common.add_layout_sources(parser)
    sources.add_argument("--reports-dir", help="folder of sessions MODE_CORNER run before, judged again")
    parser.add_argument("--config", default=f"signoff/{TOP}.toml", help="sign-off configuration that lists the modes")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=1, help="threads of each sta session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--paths", type=int, default=10, help="missed endpoints to list for each session")
    arguments = parser.parse_args()
    corners = common.load_targets()["flat_timing"]["corners"]
    modes = common.signoff_modes(arguments.config)
    check.note(f"modes {', '.join(name for name, _ in modes)} of {arguments.config}, corners {', '.join(corners)}")
    if arguments.netlists:
        check.note("netlists without parasitics, so these figures are no sign-off")
    elif arguments.clocks == "ideal":
        check.note("ideal clocks, so these figures are no sign-off")

    # run every mode and corner, or read the sessions run before
    runs = [(mode, sdc_files, corner) for mode, sdc_files in modes for corner in corners]
    results = {}
    if arguments.reports_dir:
        for mode, _, corner in runs:
            folder = os.path.join(arguments.reports_dir, f"{mode}_{corner}")
            print(f"  reading {folder}", flush=True)
            results[(mode, corner)] = read_session(folder)
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {(mode, corner): pool.submit(session, arguments, mode, sdc_files, corner)
                       for mode, sdc_files, corner in runs}
        for (mode, corner), future in futures.items():
            try:
                results[(mode, corner)] = future.result()
            except common.CannotRun as error:
                check.item(f"{mode} {corner}", False, f"cannot run, {error}")

    # judge each session
    for (mode, corner), (figures, misses) in results.items():
        judge(check, f"{mode} {corner}", figures, misses, arguments.paths)


if __name__ == "__main__":
    common.run("flat timing", main)
