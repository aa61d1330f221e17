# Farandole-VRF

Farandole-VRF is the predicated 512-bit vector and mask register file of one server core's vector
unit, in ASAP7 at 900 MHz. It holds 128 physical vector registers in four 128-bit lane partitions
(48 register-file macros) and 40 mask registers in a mask partition, takes one masked operation a
cycle, delivers its three operands and byte enables four cycles later, and writes every execution
result and load return as a merge under the byte enables of its operation.

![Routed top level with its five partitions (run R34 trial, with the lanes of run R27)](runs/vrf_top_route.png)

The design is **not signed off**. The RTL is **frozen** at commit `413d3a7`: any later RTL
change needs a reason from a report, a review or a failing test, recorded in the specification's
changes from the first plan. Four have been made since, all in the top's debug access: the
vector write strobes into the lanes (`94c4581`) and the mask read's control of the C1 selects
(`9bc1dd4`), both for setup misses of run R13; the debug read decided a cycle ahead with each
lane's read rows registered over its pins (`944638d`), for the worst path of run R18's flat
timing; and each lane's debug write strobes registered with their own cancel (`8c7fc4d`), for
run R27's placement. The partitions' RTL is unchanged since the freeze.

The mask partition **signs off**: `signoff run signoff/vrf_mask.toml` ends `SIGNOFF PASS` on
its route and ECO of run R31 (commit `61b7681`), with every check passing, and again on run R34,
where `make` rebuilt its tree, routes, ECO and final stages from the committed files of commit
`24cb4a5` into the same netlist and layout (commit `323f1ec` records it), and again on run R37
on the partitions' changed ECO (setup +24.6 ps, hold +2.8 ps), and again on run R38's ECO, which keeps its netlist and DEF. The lane and the top do not yet: the lane's sign-off of run R38 passes every layout check and setup, and leaves hold (-1.7 ps), IR drop and port-register skew open. The last complete pass of every level to GDS and `signoff run` is that of runs R16
to R18, whose figures the table gives where no later run replaces them.

Runs R19 to R29 took each class of miss apart and changed the flow at its cause: the mask's
clock gates beside their registers (R19), the lane's global routing kept off the macros' pin
edges (R20) and its nets kept from crossing the double macro columns (R27), every stage timed
with sign-off's wire values and the partitions' hold budgets derived from the top (R21), new
grids (R22), two RTL changes in the debug access (R23, R28), the top's tree (R24, R29), hand-off
views that carry the derates and input slews and agree with flat timing within 3 ps (R25), reset
tests in every cycle of a transfer between the clocks (R26), and an ECO that routes its changes
in rounds. Run R30 added a test of the debug access's timing that catches the last surviving
control mutant. Run R31 gave the partitions their hold budgets in scan shift too, moved the
mask's hold and scan-enable margins ahead of detailed routing, gave the lane a VDD strap over its
lo macro columns and kept its tree cells off the macros' sides, and let the ECO finish a route's
last markers. Run R32 kept the top's tree and its cells' mirroring through the repair at global
routing, which then meets setup and hold on the partitions' views of run R27. Global routing now also
takes balance cells off the feeds of macros that its routes clock late, which leaves the lane one
hold miss there (R31's trial). Run R33 checked the requirements' test items against the bench
and added requests around each reset in traffic and transfers in the first cycle of `rst_n`, and
takes power over the workload's window of sustained issue. Run R34 routed the lane again, whose
detailed routing keeps its markers at the hi channel's mouth, and routed the top in detail on
R27's partition views to one marker, which its ECO now routes again. Run R35 found that the
lane's scan links take hold buffers where their two registers sit on different clock leaves, and
tried stitching the chains again after the tree: at a cost for each expected hold miss, global
routing passes and the hi channel's mouth holds 90 hold buffers against 178. Run R36 turned
that setting (`scan_restitch`) on for the lane, whose detailed routing then went 320, 19, 5, 4
and 4 markers over its five rounds (R34: 601 and 212, then stopped). The partitions' ECO now
repairs hold to zero on every path and to the flat-timing margin only on the paths through the
partition's ports, which took the lane's ECO from 660 hold buffers to 62; its routes ended at 7
markers, two of them M5 spacings that no route can clear, between the middle VDD straps of run
R31 and two south-edge port pins right below them, so the lane has no final stage from R36.
The lane's pins now keep clear of those straps, as of the regular ones (not yet routed). The top's ECO now repairs hold
with the smallest hold cell only, repairs the scan inputs' hold in shift, and repairs slew with
a margin; it has not yet run on routed wires. Run R37 routed the lane on those pins in six
rounds (176, 11, 2, 2, 2, 2 markers), the last two in the 0.1 um strip between a macro's outline
and its obstruction, where every last marker since R27 has stood; the ECO now closes that strip
to routing where it holds no pin, takes only the smallest hold cell, keeps its hold buffers off
paths short of setup and buffers the remaining hold misses at their own endpoints. The top,
started on the lane's new pins with views from the lane's global route, routed in detail to
0 markers in three rounds (R34: 36, 1, 1, 1). Run R38 found the cause of the lane's last markers
in the M4-M5 vias whose M4 pad crosses or crowds a macro's M4 obstruction, and the cause of the
ECO's timing losses in the repair's incremental global route, which dropped the detailed wires
of nets that the repair had left as they were: the ECO now closes those via tracks and the M4
tracks along the macros' feet and heads, keeps every untouched wire, and ends with threshold
swaps on the routed wires, which change no wire. The lane's ECO routes end without markers, and
on its final stage sign-off passes routing, LVS, DRC, the electrical checks and setup for the
first time; hold (-1.7 ps on one scan link), IR drop and port-register skew stay open. Every open item stands in
`signoff/pending` with its reason and best figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns, setup at SS with OCV | sign-off: mask +24.9 ps, met (R31); lane -25.6 ps without ECO repair (R27); top -89.9 ps on its worst register path (R18); the top at global route on R27's partition views +0.9 ps, TNS 0 (R32), routed -79.9 ps before its ECO (R34); mask again +24.9 ps under make (R34); lane at global route +0.8 ps, routed -73.0 ps before its ECO (R36); mask +24.6 ps again on the changed ECO (R37); lane routed -40.4 ps before its ECO (R37); top at global route on the lane's new pins -23.2 ps (R37); lane sign-off after its ECO +0.6 ps, met, mask +24.6 ps again (R38) | R18, R27, R31, R32, R34, R36, R37, R38, open |
| Throughput | one operation a cycle | `ops_per_cycle` 1.000, at D = 3, 4, 5 and 6 | R02, R03, R12 |
| Operand latency | at the south edge by C4 | C4, checked on every bundle by the testbench | R02 |
| Result to dependent | next cycle, merged | merge-now path, checked at every bypass distance | R02 |
| Size | about 114,000 cells, 48 macros | routed: 4 x 25,072 lane, 24,225 mask (R15), 18,100 top (R18): 142,613 cells, 48 macros (D = 6) | R15, R18 |
| Starting utilization | lanes 56%, mask 60% | 55.9%, 59.5% | R10, R13 |
| Outline | 2:1, long side south | 375.84 x 187.92 um | R05 |
| Channels | at most 10 um | 8.64 um | R10 |
| Scan chains | at most 250 flops | lane 216 to 217, mask 181 to 182, top 181 to 217 on `clk` and 146 on `dbg_clk`; all 167 chains (34,805 flops) shift correctly on the routed netlists | R18 |
| SLVT share | at most 28% of cells | lane 0.01%, mask 0.01% (R16), top 1.71%, die 0.23% (R18), routed | R16, R18 |
| Line and branch coverage | 90%, in CI | 100% and 100% at every level, run by `make ci` | R02, R12, R28, R33 |
| Mutants caught | 85% and 70% (control) | top 100% and 100% (29 of 30 and 19 of 20 in a second draw), lane 93%, mask 100% and 95% | R12, R28, R30, R33 |
| Resets | each alone and both at their minimum length, in every cycle of a transfer between the clocks | `reset_cross` from random and all-ones starts, `resets` from a random start with requests around each reset in traffic and transfers in the first cycle of `rst_n`, four-state check through each reset | R26, R33 |
| Hold | SS and FF, 8 ps uncertainty | sign-off: mask +5.1 ps at ff, met (R31); lane -12.5 ps at ff without ECO repair (R27), top -16.7 ps at ff and -11.6 ps at ss (R18); the top at global route +0.6 ps at ff (R32), routed -13.7 ps before its ECO (R34); lane at global route 0.0 ps, routed -6.6 ps at ff before its ECO (R36); mask +2.8 ps at ff (R37); lane routed -23.3 ps at ff before its ECO (R37); lane sign-off after its ECO -1.7 ps at ff on a scan link, mask +2.8 ps (R38) | R18, R27, R31, R32, R34, R36, R37, R38, open |
| Clock-pin slew | 60 ps at typical | sign-off at tt: mask 44.7 ps, and 51.9 ps on every tree pin in the own check, met (R31); lane passes (R16); top 82.5 ps on 7 pins of the debug clock (R18), tree slew 75.6 ps at ss on the global routes (R32), 36.3 ps on the routed top and port registers within 42.6 ps of 55.6 ps (R34 trial, R27's lane) | R16, R18, R31, R32, R34, open |
| Static IR drop | 2% per rail (0.4% a partition, 1.6% top) | mask 0.16% on VDD and 0.19% on VSS (R31); lane 0.78% and 0.60% (R16), 0.33% and 0.32% with R31's grid and tree on R16's layout, not yet on a route of its own; top 3.15% and 3.17% from the bump sites (R18), 0.82% and 0.70% with R22's grid on R18's layout, stack 1.60% and 1.30%; sign-off on the top routed with R22's grid (R34 trial, R27's lane) 0.95% and 0.63%; lane sign-off on its own route with R31's grid 0.544% and 0.551% (R38) | R16 to R18, R22, R31, R34, R38, open |
| Routing, DRC, LVS | clean | mask: no router violation, routing, LVS and DRC pass in sign-off (R31, R34, R37); lane: R34's route kept 212 markers at the hi channel's mouth after two rounds and did not converge; R36's (chains stitched after the tree) went 320, 19, 5, 4 and 4 over five rounds, the last four left to its ECO; R37's went 176, 11, 2, 2, 2 and 2, the last two at the macros' pin edges; its ECO's routes 2 and 0, and routing, LVS and DRC pass in the lane's sign-off (R38); top on R27's partition views: 1 marker after four rounds (R34); top on the lane's new pins 21, 6, 0 (R37); lane 1 router violation and no short, but two supply opens from dropped stacks (R27); top: no router violation, LVS passes (R18); DRC in the sampled windows: top 800, all inside the lanes' register-file macro columns (R18), the lane grid's via pads, legal alone since R22 | R18, R22, R27, R31, R34, R37, R38, open |
| Flat timing | SS and FF, every mode | func setup -193.1 ps at ss, from `ld_slot_q[1]` into lane 3's macro read address, a path that the RTL change of R23 removes; hold -11.6 ps at ss, -18.0 ps at ff; shift: setup met, hold as func; six SPEF files read, every driver annotated; the partitions' views agree with it within 3.0 ps of setup (R25) | R18, R23, R25, open |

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
| `flow/` | synthesis, constraints by level and mode, floorplan plan, OpenROAD stages and settings |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records and layout pictures |
