# Farandole-VRF

Farandole-VRF is the predicated 512-bit vector and mask register file of one server core's vector
unit, in ASAP7 at 900 MHz. It holds 128 physical vector registers in four 128-bit lane partitions
(48 register-file macros) and 40 mask registers in a mask partition, takes one masked operation a
cycle, delivers its three operands and byte enables four cycles later, and writes every execution
result and load return as a merge under the byte enables of its operation.

![Placed top level with its five partitions](runs/vrf_top_place.png)

The design is **not signed off**, and the RTL is **not frozen**. Every level is synthesized and
placed at full size on its floorplan, with the bypass depth set to 6. The partitions have clock
trees and route globally without overflow, but their detailed routing has not converged (run
R07), so no level has a routed database, GDS or sign-off run of its layout yet. The top's first
clock tree (run R09) exposed a path from the result slot lookup through the debug read select
into the mask partition's `c1_kind` that misses its 200 ps budget, which calls for an RTL or
budget change before the freeze. Every open item stands in `signoff/pending` with its reason.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns, setup at SS with OCV | after the clock tree at ss: lane +6.8 ps, mask +3.8 ps (R07); top -171.4 ps (R09); placed with ideal clocks: top -6.6 ps (R09) | R07, R09, open |
| Throughput | one operation a cycle | `ops_per_cycle` 1.000, at D = 3, 4, 5 and 6 | R02, R03, R09 |
| Operand latency | at the south edge by C4 | C4, checked on every bundle by the testbench | R02 |
| Result to dependent | next cycle, merged | merge-now path, checked at every bypass distance | R02 |
| Size | about 114,000 cells, 48 macros | placed: 4 x 19,916 lane, 21,871 mask, 13,167 top: 114,702 cells, 48 macros (D = 6) | R09, R10 |
| Starting utilization | lanes 56%, mask 60% | 55.9%, 59.5% | R10 |
| Outline | 2:1, long side south | 375.84 x 187.92 um | R05 |
| Channels | at most 10 um | 8.64 um | R10 |
| Scan chains | at most 250 flops | lane 216 to 217, mask 181 to 182, top 181 to 217 on `clk` (166 chains) and 146 on `dbg_clk`; all 167 shift correctly on the placed netlists | R08, R10 |
| SLVT share | at most 28% of cells | lane 0%, mask 0%, top 0.16% (placed) | R10 |
| Line and branch coverage | 90%, in CI | 100% and 100% at every level, run by `make ci` | R02, R09 |
| Mutants caught | 85% and 70% (control) | top 100% and 100%, lane 93%, mask 100% and 95% | R02, R09 |
| Hold | SS and FF, 8 ps uncertainty | after the clock tree at ff: lane -6.6 ps, mask -3.7 ps (R07), top +4.0 ps (R09) | open |
| Clock-pin slew | 60 ps at typical | lane 45.3 ps, mask 61.9 ps at ss after the tree; typical not measured | R07, open |
| Static IR drop | 2% per rail (0.4% a partition, 1.6% top) | not run; the top's sources are its bump sites (`signoff/vrf_top.bumps.toml`) | open |
| Routing, DRC, LVS | clean | detailed routing stopped at 1,564 (lane) and 5,124 (mask) violations | R07, open |
| Flat timing | SS and FF, every mode | script runs on the placed netlists only (R10); no extracted parasitics yet | open |

The run records are in `runs/`, and the table of runs in `runs/index.rst`. Figures that rest on
the register-file macros' typical-only timing view are estimates.

## Using the repository

You need the machine's tools where they are installed: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, and Python 3
with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Make `build/` a link
to a folder under `/var/cache` if you want results to outlive the checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's unit tests, checks that the committed vectors are what the model
generates, runs the four-state reset check and the own checks' tests on their failing inputs, runs `signoff run --only lock,design,bench,coverage,mutants`
on every level, takes the lane through global placement and holds it to the floorplan and scan
targets, and runs `signoff run --early` on every level.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | each level's netlist, `build/<level>/synth.v` |
| `make place` | each level through detailed placement, `build/<level>/3_place.odb` |
| `make build/<level>/6_final.gds` | a level through clock tree, routing, ECO and fill to its GDS (the top merges the partitions' GDS); no level has reached it yet |
| `make signoff` | every level to GDS, `signoff run` on each, then `make checks flat-timing scan-shift`; fails where any fails |
| `make views` | the hand-off views in `build/views`: merged GDS, the top's LEF and Liberty per corner, the assembled netlist, SPEF of each level, the SDC and the pin order |
| `make checks-placed`, `make scan-shift-placed` | the own checks and the shift simulation on the placed levels |
| `make bumps-check` | the top's bump sites for the grid analysis against the committed list |
| `make vectors` | the testbench's stimulus and expected values in `tests/cases/` |
| `make bench` | the top-level testbench under `signoff` |

A stage is run again only when the content of its inputs changes (`flow/stage.py`).

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, budgets, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the generator of the test vectors |
| `tb/`, `tests/` | testbench, macro model, four-state check, model tests, vectors |
| `flow/` | synthesis, constraints by level and mode, floorplan plan, OpenROAD stages and settings |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records and layout pictures |
