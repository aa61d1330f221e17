#!/usr/bin/env python3
# Static drop of each level against its share

import argparse
import json
import os
import re

import common

DROP = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")
VOLTS = re.compile(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) mV")


def level_drops(folder, level):
    """{rail: (percent, text)} from a level's sign-off report."""
    path = common.need_file(os.path.join(folder, level, "report.json"))
    print(f"  reading {path}", flush=True)
    with open(path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise common.CannotRun(f"{path} has no ir check; run the level's whole sign-off first")
    drops = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP.match(item["text"])
        if item["status"] == "error" or not match:
            raise common.CannotRun(f"{level} {item['name']} was not measured: {item['text']}")
        volts = VOLTS.search(item["text"])
        drops[rail] = (float(match.group(1)), volts.group(0) if volts else "")
    if not drops:
        raise common.CannotRun(f"{level}'s ir check measured no rail (status {ir.get('status')})")
    return drops


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--top", default="vrf_top")
    arguments = parser.parse_args()
    targets = common.load_targets()["ir"]

    # each level against its own share
    drops = {}
    for level in targets["levels"]:
        share = common.level_limits(level)["limits"]["ir_drop_pct"]
        drops[level] = level_drops(arguments.signoff_dir, level)
        for rail, (percent, volts) in sorted(drops[level].items()):
            check.item(f"{level} {rail}", percent <= share, f"{percent:.4g}% ({volts}), share {share}%")

    # the top's drop and the worst partition's add up on each rail
    rails = set(drops[arguments.top])
    for level, found in drops.items():
        if set(found) != rails:
            raise common.CannotRun(f"{level} has rails {sorted(found)}, the top {sorted(rails)}")
    for rail in sorted(rails):
        partitions = {level: found[rail][0] for level, found in drops.items() if level != arguments.top}
        worst = max(partitions, key=partitions.get)
        total = drops[arguments.top][rail][0] + partitions[worst]
        check.item(f"stack {rail}", total <= targets["total_pct"],
                   f"top {drops[arguments.top][rail][0]:.4g}% + {worst} {partitions[worst]:.4g}% = {total:.4g}%, "
                   f"at most {targets['total_pct']}%")


if __name__ == "__main__":
    common.run("IR drop shares", main)
