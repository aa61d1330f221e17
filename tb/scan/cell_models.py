#!/usr/bin/env python3
"""Functional cell models from Liberty"""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

import netlist

LIBRARY_GROUPS = ("SEQ", "SIMPLE", "AO", "OA", "INVBUF")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
NO_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.MULTILINE)

CLOCK_GATE_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
"""


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_files(library_dir, vts):
    """Slow-corner Liberty files of the cell groups in each threshold flavor that the netlist uses."""
    files = []
    for vt in sorted(vts):
        for group in LIBRARY_GROUPS:
            pattern = os.path.join(library_dir, f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_SS_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if not found:
                sys.exit(f"cell_models: no Liberty file matches {pattern}")
            files.append(found[0])
    return files


def split_modules(text):
    return {match.group(1): match.group(0) + "\n"
            for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose cells need models")
    parser.add_argument("--macro-model", action="append", default=[], help="model file of a macro")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                  "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # collect the cells that the netlist uses
    with open(args.netlist) as handle:
        modules = netlist.parse(handle.read())
    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules and instance.cell != netlist.ASSIGN:
                used.setdefault(instance.cell, []).append(instance)
    macros = {}
    for path in args.macro_model:
        for name in split_modules(read_text(path)):
            macros[name] = path
    cells = sorted(set(used) - set(macros))
    vts = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match is None or match.group(1) not in VT_NAMES:
            sys.exit(f"cell_models: {cell} is neither a macro with a model nor an ASAP7 cell")
        vts.add(match.group(1))
    print(f"cell_models: {len(cells)} cell types in flavors {', '.join(sorted(vts))}, "
          f"{len(set(used) & set(macros))} macro types with models", flush=True)

    # The Liberty reader skips integrated clock gates, so their model is written here.
    files = liberty_files(args.library_dir, vts)
    clock_gates = set()
    for path in files:
        clock_gates.update(name for name in CELL.findall(read_text(path)) if name.startswith("ICG"))

    # read every other cell's model from Liberty
    with tempfile.TemporaryDirectory() as work:
        models = os.path.join(work, "models.v")
        commands = []
        for path in files:
            local = path
            if path.endswith(".gz"):
                local = os.path.join(work, os.path.basename(path)[:-3])
                with open(local, "w") as handle:
                    handle.write(read_text(path))
            commands.append(f"read_liberty -ignore_miss_func {local}")
        commands.append(f"write_verilog -noattr {models}")
        script = os.path.join(work, "models.ys")
        with open(script, "w") as handle:
            handle.write("\n".join(commands) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")
        with open(models) as handle:
            library = split_modules(handle.read())

    # keep the used cells only
    written = []
    missing = []
    for cell in cells:
        if cell in clock_gates:
            written.append(CLOCK_GATE_MODEL.format(name=cell))
        elif cell in library:
            written.append(library[cell])
        elif NO_FUNCTION.match(cell) and all(not instance.pins for instance in used[cell]):
            written.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")
    with open(args.out, "w") as out:
        out.write("// ASAP7 cell models\n\n")
        out.write("\n".join(written))
    print(f"cell_models: wrote {len(written)} models to {args.out}")


if __name__ == "__main__":
    main()
