# Farandole-VRF

Farandole-VRF is the predicated 512-bit vector and mask register file of one server core's vector
unit, in ASAP7 at 900 MHz. It holds 128 physical vector registers in four 128-bit lane partitions
(48 register-file macros) and 40 mask registers in a mask partition, takes one masked operation a
cycle, delivers its three operands and byte enables four cycles later, and writes every execution
result and load return as a merge under the byte enables of its operation.

![Routed top level with its five partitions (run R34 trial, with the lanes of run R27)](runs/vrf_top_route.png)

The design is **not signed off**, and release 1.0 has not been made. The mask partition signs off, and the lane's sign-off on its final stage leaves three classes open (hold on one scan link, static IR drop and port-register skew). The top has been routed on the final partitions' pins and its ECO started on their final views (run R39), but it has no final stage, sign-off, flat timing or hand-off views on them yet, so no `make signoff` run has given the figures below as one release. Every open item stands in `signoff/pending` with its best figure and cause.

The RTL is frozen at commit `413d3a7`. Four changes have been made since, all in the top's debug
access and each with the report that asked for it in the specification's changes from the first
plan (`94c4581`, `9bc1dd4`, `944638d`, `8c7fc4d`). The partitions' RTL is unchanged since the
freeze.

## Targets and results

Each figure names its run (records in `runs/`, table of runs in `runs/index.rst`) and the commit
whose files made it. Figures that rest on the register-file macros' typical-only view are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` at every level | mask PASS, 27 checks passed; lane OPEN (ir, slack, clocks), 25 passed; top not run on the final partitions (its last sign-off, R34's trial on R27's lanes, passed routing, LVS, grid, power and corners) | R38 `da163a1`, R34, R39 `8c2e1de` |
| Core clock, setup at SS with OCV | 1.111 ns | mask +24.6 ps, lane +0.6 ps, met; top -77.2 ps on its routed wires before its ECO, -20.7 ps after the ECO's repair on `scan_out[46]` (func bound of one period on an unsampled scan output), routes stopped | R38 `da163a1`, R34, R39 `8c2e1de` |
| Hold at SS and FF, 8 ps uncertainty | met | mask +2.8 ps at ff, met; lane -1.7 ps at ff on one scan link (3 endpoints); top -16.0 ps at ff before its ECO | R38 `da163a1`, R34, R39 `8c2e1de` |
| Throughput | one operation a cycle | `ops_per_cycle` 1.000 on the sustained workload, at D = 3, 4, 5 and 6 | R12, R33 |
| Operand latency | at the south edge by C4 | C4, checked on every bundle by the testbench | R02, R33 |
| Result to dependent | next cycle, merged | merge-now path, checked at every bypass distance | R02, R33 |
| Outline (goal `die_area_um2`) | lane 71.712 x 162.54 um, mask 37.152 x 162.54 um, die 375.84 x 187.92 um | as specified at every level | R38 `da163a1` |
| Size | about 114,000 cells, 48 macros | routed: lane 25,818 cells (4 copies), mask 24,357, top 27,179 instances in its routed database with taps, before its ECO; 48 macros | R38 `da163a1`, R34, R39 `8c2e1de` |
| Utilization | lanes 56%, mask 60% at the start | final: lane 64.9%, mask 67.2% | R38 `da163a1` |
| Channels | at most 10 um | 8.64 um | R10 |
| Scan chains | at most 250 flops | lane 216 to 217, mask 181 to 182, top 181 to 217 on `clk` and 146 on `dbg_clk`; all 167 chains shift on the routed netlists | R18 |
| SLVT share | at most 28% of cells | lane 0.10% (26 of 25,818 cells), mask 0.00% | R39 on R38's final stages |
| Line and branch coverage | 90%, in CI | 100% and 100% at every level | R33, R38 `da163a1` |
| Mutants caught | 85%, and 70% of control mutants | lane 93.3%, mask 100%, top 100% and 100% | R33, R38 `da163a1` |
| Resets | each alone and both at minimum length, in every cycle of a transfer between the clocks | `reset_cross` and `resets` from random starts, requests around each reset in traffic, transfers in the first cycle of `rst_n`, four-state check through each reset | R26, R33 |
| Clock-pin slew at registers | 60 ps at TT | lane 37.3 ps, mask 44.7 ps; the own check of every tree pin: mask 51.9 ps, lane 144.4 ps at `clkbuf_0_clk/A` (77 of 9,230 pins over 60 ps) | R38 `da163a1`, R31 |
| Port-register skew | 55.6 ps from the mean at SS | mask 22.1 ps; lane 73.5 ps on 12 of 5,276 port registers | R38 `da163a1` |
| Static IR drop | 2% per rail, 0.4% a partition, 1.6% the top | mask 0.20%; lane 0.544% on VDD and 0.551% on VSS (cause: supply stacks dropped by detailed routing, 0.329% and 0.321% with them back on a copy); top 0.95% and 0.63% on R27's lanes | R38 `da163a1`, R40, R34 |
| Routing, DRC, LVS | clean | lane and mask: no router marker, DRC and LVS pass; top: routed to 0 markers in three rounds (R37), its ECO's routes stopped at 58 markers after round 1 (50 with half the hold buffers), all in the north strip above the mask | R38 `da163a1`, R34, R39 `8c2e1de` |
| Power at TT on the workload | estimate | lane 99.6 mW each (89.8 mW of macros), mask 7.1 mW | R38 `da163a1` |
| Flat timing | SS and FF, every mode | not run on the final partitions; on R16 to R18's routed levels func setup -193.1 ps at ss on a path that the RTL change of R23 takes off, hold -11.6 ps at ss and -18.0 ps at ff | R18, R23, R25 |
| Hand-off views | `make views` | partition views (LEF, Liberty at SS, TT, FF, GDS, netlist, SPEF, SDC, pin tables) written and checked from the final stages; the top's views need its final stage | R39 |

## Closed and open

Closed: the mask partition (every check passes), and for the lane its routing, LVS, DRC,
electrical checks and setup, its outline and its utilization. The classes that stay open are
listed in `signoff/pending` with their best figure and cause:

| Item | Best figure | Cause and next step |
|---|---|---|
| `vrf_lane:slack` | hold -1.7 ps at ff, 3 endpoints (R38) | the ECO's routes take 1.7 ps from three scan links that the repair left at 0 on its estimate; a hold step on the routed ECO database mends them but its routes move 74 untouched wires (R42 trial) |
| `vrf_lane:clocks` | 73.5 ps against 55.6 ps, 12 port registers (R38) | port registers on the channel mouths' leaves; build their leaves to the bound |
| `vrf_lane:ir` | 0.544% and 0.551% against 0.4% (R38) | supply stacks dropped by detailed routing in the hi mouth (R40); keeping the stack that a rail end needs leaves no rail end beyond the strap pitch and reads 0.33% in the probe (R41 trial, route at 5 markers, not through its ECO) |
| `clock_slew` (own check) | lane 144.4 ps at tt on tree pins (R38) | ICGx1-driven clock nets that the ECO does not size |
| `vrf_top:slack`, `:electrical`, `:levels` | top ECO -20.7 ps setup after repair, 253 slew pins before it (R39) | the ECO's routes stop at 50 to 58 markers in the north strip above the mask; hold at the strip's port registers by clock arrival rather than buffers; the scan outputs' functional bound |
| `flat_timing`, `view_agreement`, `ir_shares` | R18, R25, R34 figures | need the top's final stage on the final partitions |
| `vrf_top:drc` | 792 M4.W.3 in R18's lane columns, legal alone since R22 | to be confirmed by the top's DRC on its final stage |

## Using the repository

You need the machine's tools where they are installed: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, and Python 3
with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Make `build/` a link
to a folder under `/var/cache` if you want results to outlive the checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's unit tests, checks that the committed vectors are what the model
generates, runs the four-state reset check, the directed tests of the debug read's and write's cancels and the own checks' tests on their failing inputs, runs `signoff run --only lock,design,bench,coverage,mutants`
on every level, takes the lane through global placement and holds it to the floorplan and scan
targets, and runs `signoff run --early` on every level.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | each level's netlist, `build/<level>/synth.v` |
| `make place` | each level through detailed placement, `build/<level>/3_place.odb` |
| `make build/<level>/6_final.gds` | a level through clock tree, routing, ECO and fill to its GDS (the top merges the partitions' GDS); every level's detailed routing runs in the rounds of its settings (`flow/scripts/route_rounds.sh`); `ROUTE_ITERATIONS=N` caps detailed routing at one round, keeps the database with its violations for the later stages; a route whose rounds end on 20 markers or fewer is left to the ECO (`flow/scripts/eco.sh`), which routes the marked nets again with its repairs, in rounds as the routing stage does; a route with more is kept without repair |
| `make signoff` | every level to GDS, `signoff run` on each, then `make checks flat-timing scan-shift`; fails where any fails |
| `make views` | the hand-off views of every level in `build/views/<level>` from the final databases and sign-off's extraction (GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode, pin table, and the flat netlist of the top), then checks them and compares the partitions' views with flat timing |
| `make pins`, `make pins-check` | the pin tables of every edge in `doc/pins/`, written from the final databases, and their check against them |
| `make read-cancel`, `make write-cancel` | the directed tests of the debug read's and write's cancels (`tb/vrf_cancel_tb.sv`), also run by `make ci` |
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
| `flow/` | synthesis, constraints by level and mode, floorplan plan, OpenROAD stages and settings; `flow/trials/` holds probes and patches that ran outside the flow, each named in its run record |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records and layout pictures |
