#!/usr/bin/env python3
"""Scan shift simulation of the assembled design"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

import chains
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = os.path.join(HERE, "scan_shift_tb.sv")
MACRO_MODELS = [os.path.join(ROOT, "tb", "models", "fakeregfile_64x64.sv")]
CHAIN_MAX = 250


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log_path, cwd=None):
    """Run a tool with its output in a log, and stop on failure."""
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    seconds = time.time() - start
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-30:]
        print("\n".join(tail))
        sys.exit(f"scan_shift: {os.path.basename(command[0])} failed, log in {log_path}")
    return seconds


def package_values(path):
    values = {}
    with open(path) as handle:
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", handle.read()):
            values[name] = eval(expression, {"__builtins__": {}}, dict(values))
    return values


def chain_plan(package):
    """Top chain index to (level, chain of that level, instance path, clock), as the specification numbers them."""
    plan = {}
    top_clk = package["TOP_CLK_CHAINS"]
    top_dbg = package["TOP_DBG_CHAINS"]
    for index in range(top_clk):
        plan[index] = ("vrf_top", index, "", "clk")
    for index in range(top_clk, top_clk + top_dbg):
        plan[index] = ("vrf_top", index, "", "dbg_clk")
    base = top_clk + top_dbg
    for lane in range(package["LANES"]):
        for chain in range(package["LANE_CHAINS"]):
            plan[base + lane * package["LANE_CHAINS"] + chain] = ("vrf_lane", chain, f"u_lane{lane}/", "clk")
    base += package["LANES"] * package["LANE_CHAINS"]
    for chain in range(package["MASK_CHAINS"]):
        plan[base + chain] = ("vrf_mask", chain, "u_mask/", "clk")
    if len(plan) != package["TOP_CHAINS"]:
        sys.exit(f"scan_shift: {len(plan)} chains planned, the package has TOP_CHAINS {package['TOP_CHAINS']}")
    return plan


def read_chain_list(path):
    lists = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "index", "instance"]:
        sys.exit(f"scan_shift: {path} does not start with 'chain index instance'")
    for line in lines[1:]:
        chain, index, name = line.split()
        members = lists.setdefault(int(chain), [])
        if int(index) != len(members):
            sys.exit(f"scan_shift: {path} lists chain {chain} out of order at {index}")
        members.append(name.replace("\\", ""))
    return lists


def break_links(text, traced, requests):
    """Tie one scan input of each requested chain low, and return the edited text and the chains hit."""
    edits = []
    expected = set()
    for request in requests:
        chain_index, _, position = request.partition(":")
        chain = traced[int(chain_index)]
        if not chain.flops:
            sys.exit(f"scan_shift: chain {chain_index} has no traced flop to break")
        position = int(position) if position else len(chain.flops) // 2
        name, instance = chain.flops[position]
        start, end = instance.span
        statement = text[start:end]
        edited, count = re.subn(r"\.SI\((?:[^()]|\([^()]*\))*\)", ".SI(1'b0)", statement)
        if count != 1:
            sys.exit(f"scan_shift: no single SI connection in {name}")
        edits.append((start, end, edited))

        # A cell inside a partition is edited in its module, so every copy of the partition breaks.
        hit = [other.index for other in traced.values() if any(item is instance for _, item in other.flops)]
        expected.update(hit)
        say(f"break: scan input of {name} (chain {chain_index}, flop {position}) tied low, "
            f"chains {', '.join(str(index) for index in sorted(hit))} must fail")
    for start, end, edited in sorted(edits, reverse=True):
        text = text[:start] + edited + text[end:]
    return text, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=PATH",
                        help="netlist of vrf_top, vrf_lane and vrf_mask")
    parser.add_argument("--chain-list", action="append", required=True, metavar="LEVEL=PATH",
                        help="chain order that stitching wrote for each level")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "vrf_pkg.sv"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="breaks", action="append", default=[], metavar="CHAIN[:FLOP]",
                        help="tie one scan input of a chain low and expect that chain to fail")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    netlists = dict(item.split("=", 1) for item in args.netlist)
    lists = dict(item.split("=", 1) for item in args.chain_list)
    for level in ("vrf_top", "vrf_lane", "vrf_mask"):
        for table, kind in ((netlists, "netlist"), (lists, "chain list")):
            if level not in table or not os.path.isfile(table[level]):
                sys.exit(f"scan_shift: {kind} of {level} is missing ({table.get(level, 'not given')})")

    # assemble the flat netlist
    assembled = os.path.join(args.work, "assembled.v")
    say(f"assembling {netlists['vrf_top']} with {netlists['vrf_lane']} and {netlists['vrf_mask']}")
    seconds = run([sys.executable, os.path.join(HERE, "assemble_netlist.py"), "--top", netlists["vrf_top"],
                   "--partition", netlists["vrf_lane"], "--partition", netlists["vrf_mask"], "--out", assembled],
                  os.path.join(args.work, "assemble.log"))
    say(f"assembled netlist in {assembled} ({seconds:.0f} s)")

    # generate cell models
    models = os.path.join(args.work, "cells.v")
    command = [sys.executable, os.path.join(HERE, "cell_models.py"), "--netlist", assembled, "--out", models]
    for path in MACRO_MODELS:
        command += ["--macro-model", path]
    seconds = run(command, os.path.join(args.work, "cell_models.log"))
    say(f"cell models from Liberty in {models} ({seconds:.0f} s)")

    # trace every chain and check it against the stitching record
    start = time.time()
    with open(assembled) as handle:
        text = handle.read()
    modules = netlist.parse(text)
    tracer = chains.Tracer(modules, "vrf_top")
    package = package_values(args.package)
    plan = chain_plan(package)
    top = modules["vrf_top"]
    if top.width.get("scan_in") != len(plan) or top.width.get("scan_out") != len(plan):
        sys.exit(f"scan_shift: vrf_top has {top.width.get('scan_in')} scan inputs and "
                 f"{top.width.get('scan_out')} outputs, the package plans {len(plan)} chains")
    recorded = {level: read_chain_list(path) for level, path in lists.items()}
    traced = {}
    expected_length = {}
    inverted = {}
    trace_notes = {}
    owner = {}
    for index in sorted(plan):
        level, chain_number, prefix, clock = plan[index]
        chain = tracer.trace(index)
        traced[index] = chain
        record = [prefix + name for name in recorded[level].get(chain_number, [])]
        names = [name for name, _ in chain.flops]
        notes = list(chain.errors)
        if not record:
            notes.append(f"{level} lists no chain {chain_number}")
        elif not chain.errors and names != record:
            differ = next((position for position, pair in enumerate(zip(names, record)) if pair[0] != pair[1]),
                          min(len(names), len(record)))
            notes.append(f"netlist order differs from the {level} list at flop {differ} "
                         f"({len(names)} traced, {len(record)} listed)")
        if not chain.errors and chain.clocks != {clock}:
            notes.append(f"clocked by {', '.join(sorted(str(name) for name in chain.clocks))}, planned on {clock}")
        if len(record) > CHAIN_MAX:
            notes.append(f"longer than the specification's {CHAIN_MAX} flops")
        for name in names:
            if name in owner:
                notes.append(f"{name} is on chain {owner[name]} too")
            owner[name] = index
        expected_length[index] = len(record)
        inverted[index] = chain.inversions % 2 if not chain.errors else len(record) % 2
        trace_notes[index] = notes
    flops = tracer.flop_count()
    plain = tracer.plain_flops()
    say(f"traced {len(plan)} chains, {len(owner)} of {flops} scan flops on them ({time.time() - start:.0f} s)")
    design_notes = []
    if len(owner) != flops:
        design_notes.append(f"{flops - len(owner)} scan flops are on no chain")
    if plain:
        design_notes.append(f"{len(plain)} flops or latches are not scan flops, first {plain[0]}")

    # break links in a copy of the netlist
    expected_failures = set()
    simulated = assembled
    if args.breaks:
        text, expected_failures = break_links(text, traced, args.breaks)
        simulated = os.path.join(args.work, "assembled_broken.v")
        with open(simulated, "w") as handle:
            handle.write(text)
        say(f"broken copy in {simulated}")

    # write the chain table: length, inversion and clock of each chain
    table_path = os.path.join(args.work, "chains.hex")
    with open(table_path, "w") as handle:
        for index in sorted(plan):
            dbg = 1 if plan[index][3] == "dbg_clk" else 0
            handle.write(f"{expected_length[index] | inverted[index] << 12 | dbg << 13:04x}\n")

    # build and run the bench
    sim_dir = os.path.join(args.work, args.simulator)
    os.makedirs(sim_dir, exist_ok=True)
    sources = [models] + MACRO_MODELS + [simulated, BENCH]
    if args.simulator == "verilator":
        image = os.path.join(sim_dir, "obj", "scan_shift")
        build = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
                 f"-GCHAINS={len(plan)}", "--Mdir", os.path.join(sim_dir, "obj"), "-o", "scan_shift"] + sources
        simulate = [image]
    else:
        image = os.path.join(sim_dir, "scan_shift.vvp")
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={len(plan)}",
                 "-o", image] + sources
        simulate = ["vvp", "-n", image]

    # rebuild only when a source or the command has changed
    stamp = os.path.join(sim_dir, "build.sha256")
    digest = hashlib.sha256(" ".join(build).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    previous = open(stamp).read().strip() if os.path.isfile(stamp) else None
    if previous == digest.hexdigest() and os.path.isfile(image):
        say(f"sources unchanged, kept {image}")
    else:
        if os.path.isfile(stamp):
            os.remove(stamp)
        say(f"building with {args.simulator} on {args.jobs} jobs, log in {sim_dir}/build.log")
        seconds = run(build, os.path.join(sim_dir, "build.log"))
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest() + "\n")
        say(f"build took {seconds:.0f} s")
    log_path = os.path.join(sim_dir, "shift.log")
    seconds = run(simulate + [f"+chains={table_path}", f"+margin={args.margin}", f"+seed={args.seed}"], log_path)
    say(f"shift simulation took {seconds:.2f} s, log in {log_path}")

    # report each chain
    results = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) length (\d+) inverted (\d) clock\s+(\S+) compared (\d+) mismatches (\d+)", line)
            if match:
                results[int(match.group(1))] = (int(match.group(5)), int(match.group(6)))
    print(f"{'chain':>5} {'level':<9} {'flops':>5} {'inverted':>8} {'clock':<8} {'compared':>8} {'mismatches':>10}  "
          f"{'shift':<5} trace")
    shift_failed = set()
    trace_failed = set()
    for index in sorted(plan):
        level, chain_number, _, clock = plan[index]
        compared, mismatches = results.get(index, (0, -1))
        shift_ok = index in results and mismatches == 0 and compared >= args.margin
        if not shift_ok:
            shift_failed.add(index)
        if trace_notes[index]:
            trace_failed.add(index)
        trace_text = "ok" if not trace_notes[index] else "; ".join(trace_notes[index])
        print(f"{index:>5} {level:<9} {expected_length[index]:>5} {inverted[index]:>8} {clock:<8} {compared:>8} "
              f"{mismatches:>10}  {'pass' if shift_ok else 'FAIL':<5} {trace_text}")
    for note in design_notes:
        say(note)
    lengths = [expected_length[index] for index in plan]
    say(f"total: {len(plan)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops, "
        f"{len(plan) - len(shift_failed)} pass the shift, {len(shift_failed)} fail, "
        f"{len(trace_failed)} differ from the netlist trace ({time.time() - started:.0f} s in all)")

    # decide the verdict
    if args.breaks:
        unexpected = sorted(shift_failed - expected_failures)
        missed = sorted(expected_failures - shift_failed)
        if missed or unexpected:
            say(f"BREAK TEST FAIL: broken chains that passed {missed}, intact chains that failed {unexpected}")
            sys.exit(1)
        say(f"BREAK TEST PASS: the shift failed exactly on chains {sorted(expected_failures)}")
        return
    if shift_failed or trace_failed or design_notes:
        say("SCAN SHIFT FAIL")
        sys.exit(1)
    say("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
