# Farandole-VRF

Farandole-VRF is the predicated 512-bit vector and mask register file of one server core's vector
unit, in ASAP7 at 900 MHz. It holds 128 physical vector registers in four 128-bit lane partitions
(48 register-file macros) and 40 mask registers in a mask partition, takes one masked operation a
cycle, delivers its three operands and byte enables four cycles later, and writes every execution
result and load return as a merge under the byte enables of its operation.

![Routed top level with its five partitions (run R34 trial, with the lanes of run R27)](runs/vrf_top_route.png)

The design is **not signed off**, and release 1.0 has not been made. Run R47 (record
`runs/r47_debug_wdata_two_cycles.rst`) found the cause of the lane's setup miss at its macros'
write data: hold buffers for `dbg_wdata`'s -20 ps minimum input delay, on nets that the debug
write strobes share. The debug write data is now timed over two cycles in the lane's and the top's
functional constraints, backed by an assertion on every run of the top-level testbench
(`make wdata-hold`), and scan shift's one-cycle hold at those ports is met by delay cells on each
port's own net. On the lower macro rows the lane's global route then reads -4.1 ps of setup at ss
and -8.5 ps of hold at ff after repair (R45 on the same rows: -60.5 and -19.6 ps), but its
detailed routing stood at 3,729 markers at the tenth count of round 1, in both channels' lower
mouths, and was stopped. A trial that kept half the sites under the mouths free in global
placement overflowed at global routing over the north rows, and one that moved the
`dbg_wdata` pins over the middle column overflowed at the hi mouth's foot. The top's global route on R46's lane views reads -4.3 ps of setup on its
worst path other than a lane scan output, and its detailed routing stopped in the north strip
above the mask partition in R46. So the lane and the top have no final stage, sign-off, flat
timing or hand-off views on the current RTL and flow, and their layout figures below come from
earlier runs or stop before the final stage. The mask's final stage is R45's, which signs off
(`SIGNOFF PASS vrf_mask`). Every open item stands in `signoff/pending`, keyed to the sign-off items
that it covers, with its best figure and cause.

The RTL is frozen at commit `413d3a7`. Changes since, all in the top and each with the report
that asked for it in the specification's changes from the first plan: `94c4581`, `9bc1dd4`,
`944638d`, `8c7fc4d`, and the mends of run R43 (a debug access beside a result of its register
at the pins in the access cycle waits and is made again, `0de7345`; the merge-now select leaves
out the slot that its registered grant clears, `e0b6167`). The partitions' RTL is unchanged since
the freeze.

## Targets and results

Each figure names its run (records in `runs/`, table of runs in `runs/index.rst`) and the commit
whose files made it. Figures that rest on the register-file macros' typical-only view are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` at every level | mask PASS, 28 checks passed (R45, as in R44); lane FAIL, no final stage on the current flow (R38's final stage ended OPEN on ir, slack and clocks); top not run on the current RTL | R44 `b8ef1a5`, R38 |
| Core clock, setup at SS with OCV | 1.111 ns | mask +35.6 ps; lane +0.6 ps on R38's final stage, -4.1 ps at R47's global routing after repair (R46's routed wires: -24.7 ps after the ECO's repair at the macros' write data); top -134.7 ps at R47's global routing on views (a lane scan output against its functional bound, see `signoff/pending`), -4.3 ps on the worst other path | R44 `b8ef1a5`, R38, R46, R47 `918499e` |
| Hold at SS and FF, 8 ps uncertainty | met | mask +2.4 ps at ff; lane -1.7 ps at ff on one scan link (R38), -8.5 ps at R47's global routing after repair; top -4.3 ps at ff at R47's global routing | R44 `b8ef1a5`, R38, R47 `918499e` |
| Throughput | one operation a cycle | `ops_per_cycle` 1.000 on the sustained workload, at D = 3, 4, 5 and 6 | R12, R33 |
| Operand latency | at the south edge by C4 | C4, checked on every bundle by the testbench | R02, R33 |
| Result to dependent | next cycle, merged | merge-now path, checked at every bypass distance | R02, R33 |
| Outline (goal `die_area_um2`) | lane 71.712 x 162.54 um, mask 37.152 x 162.54 um, die 375.84 x 187.92 um | as specified at every level | R38, R43 |
| Size | about 114,000 cells, 48 macros | mask 19,805 cells (sign-off's count, R44); lane 25,818 cells (R38); 48 macros | R44 `b8ef1a5`, R38 |
| Utilization | lanes 56%, mask 60% at the start | final: mask 67.4% (R44), lane 64.9% (R38) | R44 `b8ef1a5`, R38 |
| Channels | at most 10 um | 8.64 um | R10 |
| Scan chains | at most 250 flops | mask 28 chains of 181 to 182, all 5,081 scan flops on a chain (R44); lane 216 to 217 (R38); all 167 chains shifted on R18's routed netlists | R44, R38, R18 |
| SLVT share | at most 28% of cells | mask 0.00% (R44); lane 0.10% (R38) | R44, R38 |
| Line and branch coverage | 90%, in CI | 100% and 100% at every level | R43 `e0b6167`, R38 |
| Mutants caught | 85%, and 70% of control mutants | mask 100% and 95%, top passes (2 of 2 items); lane 93.3% (R38) | R43, R38 |
| Resets | each alone and both at minimum length, in every cycle of a transfer between the clocks | `reset_cross` and `resets` from random starts, requests around each reset in traffic, transfers in the first cycle of `rst_n`, four-state check through each reset | R26, R33 |
| Clock-pin slew at registers | 60 ps at TT | mask 43.0 ps at tt (R44); the own check of every tree pin at every corner against the SDCs' limits: see `clock_slew` in `signoff/pending` | R44 `b8ef1a5` |
| Port-register skew | 55.6 ps from the mean at SS | mask 51.7 ps (R44); lane 73.5 ps on 12 of 5,276 port registers (R38), 47.7 ps of skew at R44's tree stage | R44 `b8ef1a5`, R38 |
| Static IR drop | 2% per rail, 0.4% a partition, 1.6% the top | mask 0.164% on VDD and 0.200% on VSS (R44); lane 0.544% and 0.551% on R38 (0.33% and 0.32% in R41's probe with the stack rule that the flow now carries); top 0.95% and 0.63% on R27's lanes | R44, R38, R41, R34 |
| Routing, DRC, LVS | clean | mask: no router marker, DRC and LVS pass (R44); lane: R38's passed, R46's detailed routing 4 markers after six rounds, its ECO's routes 110 in round 2 (stopped), R47's detailed routing 3,729 markers at the tenth count of round 1 (stopped); top: R46's detailed routing 83 markers in round 1 (stopped) | R44 `b8ef1a5`, R38, R46, R47 |
| Power at TT on the workload | estimate | mask 7.2 mW (R44); lane 99.6 mW each (89.8 mW of macros) on R38 | R44 `b8ef1a5`, R38 |
| Flat timing | SS and FF, every mode | not run on the current RTL; on R16 to R18's routed levels func setup -193.1 ps at ss on a path that the RTL change of R23 takes off | R18, R23 |
| Hand-off views | `make views` | mask views written from R44's final stage and sign-off's extraction; lane and top views need their final stages | R44 |

## Closed and open

Closed: the mask partition, every sign-off check of it passing on run R44, and its clock pins within the
clock-path limit at every corner (own `clock_slew` check). The items that stay open are listed
in `signoff/pending`:

| Item | Best figure | Cause and next step |
|---|---|---|
| `vrf_lane:slack:hold/*/FF`, `vrf_lane:slack:setup/func/SS` | hold -1.7 ps at ff, 3 endpoints, setup +0.6 ps (R38) | no final stage of the lane on the current flow; R46's write-data misses are mended by timing the debug write data over two cycles (R47's global route: -4.1 ps and -8.5 ps after repair), but R47's detailed routing stood at 3,729 markers in the channels' lower mouths in round 1 and was stopped |
| `vrf_lane:clocks:port_skew/*/SS/clk` | 73.5 ps against 55.6 ps (R38) | port registers on the channel mouths' leaves; R44's tree stage reads 47.7 ps of skew at ss |
| `vrf_lane:ir:drop/*` | 0.544% and 0.551% against 0.4% (R38) | supply stacks dropped by detailed routing (R40); the routing stage keeps them since R43 (probe 0.33%) |
| `vrf_top:slack:*`, `vrf_top:electrical:slew/*`, `vrf_top:levels:vrf_lane` | -134.7 ps at ss at R47's global routing on views | the lanes' scan outputs against their functional bound, where the lane view's clock-to-output arc carries the lane's internal latency that flat timing leaves out; worst other path into the mask at -4.3 ps; hold -4.3 ps at ff; detailed routing stood at 83 markers in the north strip above the mask (R46), where R39's ECO routes stopped at 58 |
| `vrf_top:drc:rule/M4.W.3`, `rule/M4.AUX.3`, `rule/M4.W.5` | 792, 6 and 2 markers in R18's lane columns, at vias whose M4 pads are legal alone since R22 | rows to be removed if the top's DRC on its final stage finds none |
| `clock_slew` (own check) | mask passes (R44) | the lane and the top have no final stage on the current flow |
| `hold_budgets` (own) | lane `ld_data` -39.2 ps at ff (R43) | budgets taken from the top's global route with estimated wires; to be confirmed on a routed top |
| `flat_timing`, `view_agreement`, `ir_shares` | R18, R25, R38 figures | need the lane's and top's final stages |

The patch `flow/trials/lane_hold/eco_hold_step.diff` (run R42) applies to `flow/scripts/eco.tcl`
and `flow/scripts/eco.sh` at commit `2492f54`. It is not part of the flow or CI.
The patch `flow/trials/lane_mouth_density/mouth_density.diff` (run R47's lane trial) applies to
`flow/scripts/global_place.tcl` and `flow/settings/vrf_lane.tcl` at commit `918499e`, and
`flow/trials/lane_debug_pins/debug_pins_middle.diff` (the other trial) to `flow/plan.json` at the
same commit. Neither is part of the flow or CI.

## Using the repository

You need the machine's tools where they are installed: `signoff` (the project's sign-off
command), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, and Python 3
with pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Make `build/` a link
to a folder under `/var/cache` if you want results to outlive the checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's unit tests, checks that the committed vectors are what the model
generates, runs the four-state reset check, the directed tests of the debug read's and write's cancels, the debug write data's hold assertion (with its failing inputs) and the own checks' tests on their failing inputs, runs `signoff run --only lock,design,bench,coverage,mutants`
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
| `make wdata-hold` | the top-level testbench's runs with an assertion bound into the debug core that the debug write data holds across every debug vector write, and the same on two broken copies of the debug core, which must fail it; also run by `make ci` |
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
