# Farandole-VRF

Farandole-VRF is the predicated 512-bit vector and mask register file of one server core's vector
unit, in ASAP7 at 900 MHz. It holds 128 physical vector registers in four 128-bit lane partitions
(48 register-file macros) and 40 mask registers in a mask partition, takes one masked operation a
cycle, delivers its three operands and byte enables four cycles later, and writes every execution
result and load return as a merge under the byte enables of its operation.

![Placed top level with its five partitions](runs/vrf_top_place.png)

The design is **not signed off**. The RTL is **frozen** at commit `413d3a7`: any later RTL
change needs a reason from a report, a review or a failing test, recorded in the specification's
changes from the first plan. Two have been made since, both for setup misses of run R13 in the
debug access: the vector write strobes into the lanes (`94c4581`) and the mask read's control of
the C1 selects (`9bc1dd4`). Every level has been taken through clock tree, routing and final
stages to a GDS, and the top's GDS holds both partitions' (runs R11 and R12). Detailed routing
now runs in rounds, each restarting the router on the wires of the round before (run R16): the
partitions' routes on the current RTL are down to 13 violations in the lane and 687 in the mask,
and both sign-off runs end OPEN (lane 21 checks passed, mask 20). The top on the current RTL was
still in detailed routing (2,251 violations after 16 iterations, in the north strip's middle)
when this was written, so its sign-off and flat timing still stand at run R13 on the frozen RTL.
Every open item stands in `signoff/pending` with its reason and figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns, setup at SS with OCV | sign-off on routes with violations, no ECO: lane -106.6 ps, mask -112.8 ps (R16), top -187.9 ps (R13, frozen RTL); top global route on the new RTL -110.0 ps (R16) | open |
| Throughput | one operation a cycle | `ops_per_cycle` 1.000, at D = 3, 4, 5 and 6 | R02, R03, R12 |
| Operand latency | at the south edge by C4 | C4, checked on every bundle by the testbench | R02 |
| Result to dependent | next cycle, merged | merge-now path, checked at every bypass distance | R02 |
| Size | about 114,000 cells, 48 macros | routed: 4 x 25,072 lane, 24,225 mask (R15), 17,572 top (R12): 142,085 cells, 48 macros (D = 6) | R12, R15 |
| Starting utilization | lanes 56%, mask 60% | 55.9%, 59.5% | R10, R13 |
| Outline | 2:1, long side south | 375.84 x 187.92 um | R05 |
| Channels | at most 10 um | 8.64 um | R10 |
| Scan chains | at most 250 flops | lane 216 to 217, mask 181 to 182, top 181 to 217 on `clk` and 146 on `dbg_clk`; all 167 chains (34,810 flops) shift correctly on the routed netlists | R13 |
| SLVT share | at most 28% of cells | lane 0.01%, mask 0.01% (routed, R16), top 1.9% (placed, R13) | R13, R16 |
| Line and branch coverage | 90%, in CI | 100% and 100% at every level, run by `make ci` | R02, R12 |
| Mutants caught | 85% and 70% (control) | top 100% and 100%, lane 93%, mask 100% and 95% | R02, R12 |
| Hold | SS and FF, 8 ps uncertainty | sign-off at ff, routes with violations, no ECO: lane -18.5 ps, mask -12.6 ps (R16), top -70.1 ps (R13) | open |
| Clock-pin slew | 60 ps at typical | sign-off at tt: lane passes, mask 62.1 ps on 4 pins (R16), top 121.9 ps (R13) | open |
| Static IR drop | 2% per rail (0.4% a partition, 1.6% top) | mask passes, lane 0.78% on VDD and 0.60% on VSS (R16), top 3.06% on VDD and 6.26% on VSS from the bump sites (R13; the grid halo of R14 restores the stacks under the worst VSS rail) | R13, R16, open |
| Routing, DRC, LVS | clean | lane 13, mask 687 violations after the routing rounds (R16), top 209 (R12, frozen RTL); LVS shorts 3 (lane), 78 (mask) | R12, R16, open |
| Flat timing | SS and FF, every mode | on the frozen RTL: func setup -282.3 ps at ss, hold -123.4 ps at ff; shift: setup met, hold -123.4 ps at ff; all six SPEF files annotated; not run on the current RTL | R13, open |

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
| `make build/<level>/6_final.gds` | a level through clock tree, routing, ECO and fill to its GDS (the top merges the partitions' GDS); the partitions' detailed routing runs in the rounds of their settings (`flow/scripts/route_rounds.sh`); `ROUTE_ITERATIONS=N` caps detailed routing at one round, keeps the database with its violations for the later stages; the ECO repairs only a route without violations |
| `make signoff` | every level to GDS, `signoff run` on each, then `make checks flat-timing scan-shift`; fails where any fails |
| `make views` | the hand-off views in `build/views`: merged GDS, the top's LEF and Liberty per corner, the assembled netlist, SPEF of each level, the SDC and the pin order |
| `make checks-placed`, `make scan-shift-placed` | the own checks and the shift simulation on the placed levels |
| `make checks-cts`, `make checks-partitions` | the own checks on the clock-tree databases, and on the routed partitions before the top is routed |
| `make bumps-check` | the top's bump sites for the grid analysis against the committed list |
| `make vectors` | the testbench's stimulus and expected values in `tests/cases/` |
| `make bench` | the top-level testbench under `signoff` |

A stage is run again only when the content of its inputs changes (`flow/stage.py`). To try
settings without touching the build, run a stage's script by hand with `BUILD_DIR` set to a
folder of your own and `SETTINGS_TRIAL` naming a Tcl file of changed settings, which is read after
the level's own (run R14 did so).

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
