R35 Lane scan chains stitched again after the clock tree (trial)
================================================================

This trial takes the lane's placement of run R34 through the tree stage with its scan chains
stitched again once the tree is built, and through global routing where the tree stage passed.
It ran on commit ``6df6683`` and its successor on this branch, with the level's settings and a
trial file. Both orders are behind settings and stay off in the committed flow.

Cause
-----

The chains are stitched by location in global placement, before the tree exists. In run R34's
tree stage 3,813 of the lane's 6,918 register-to-register links (a QN into the next SI) ended on
a hold buffer, and 3,901 after global routing. The tree stage's own comment put the hold slack of
such a link at about 2 ps at ff before skew. The links' hold slack before repair at ff on R34's
tree (``4_1_tree.odb``) shows that the cause is elsewhere:

======================================= ======= ====================== =========
Links, R34's tree, before hold repair   Count   Slack min / median     Below 0
======================================= ======= ====================== =========
Both registers on one leaf              1,169   +14.4 / +18.3 ps       0
Registers on different leaves           5,717   -58.5 / -4.1 ps        3,794
======================================= ======= ====================== =========

A link within one leaf never misses. Across leaves the functional SDC's derates (0.95 early,
1.05 late) launch early and capture late on every buffer below the two registers' common
branch, and path-based reconvergence credit covers only the common part. Below a branch 250 ps
above the registers, that costs about 25 ps. One such link at ff, in the first version below:

::

   u_exec_merge.gen_entry[14].keep_entry[74]_reg/CLK   251.2   (early, through clkbuf_1_0__f_clk)
   operand_c[72]_reg/CLK                               290.4   (late, through clkbuf_regs_0_clk)
   clock reconvergence pessimism                         0.0
   slack (VIOLATED)                                    -24.7

So the order that avoids hold buffers keeps each chain on one leaf as long as it can, and goes
from leaf to leaf close in the tree and from later to earlier.

Change
------

With ``scan_restitch`` set, the tree stage (``flow/scripts/scan_restitch.tcl``, sourced from
``cts.tcl`` after the balance rounds and before setup and hold repair) traces every chain from
its scan input, re-orders its registers, connects the SI pins again, moves the scan output's
load to the new last register and writes ``scan_chains.txt`` again. Each chain keeps its ports,
its members and its length. A synchronizer's first stage stays just ahead of its second, so no
chain ends on it. Two orders were tried:

* **Tree walk** (``scan_restitch_window``): subtrees from the latest to the earliest mean
  arrival, the nearest first among those within the window of the latest left, and each leaf's
  registers by nearest neighbour.
* **Cost-weighted nearest neighbour** (``scan_restitch_slack_cost``): the next register is the
  nearest one, where a link to another leaf counts that many um more for each ps of hold it is
  expected to miss (14 ps, plus the launch's lead, less 5% of both registers' latency below
  their common branch).

A first version sorted each chain by the registers' mean arrival alone (1 ps tolerance). It left
the links between leaves (2,567 below 0, 2,904 hold buffers) and was dropped.

Results
-------

Trial settings: ``scan_restitch 1`` with ``scan_restitch_window 5`` (walk), or with
``scan_restitch_slack_cost 2`` (cost). Tree-stage figures are from ``cts_summary.txt``, the
hi mouth (x 44.2 to 63.3 um, y 60 to 80 um) counts cell area clipped to the window, without taps.

================================== ============== ============== ==============
Lane tree stage                    R34            Walk           Cost 2
================================== ============== ============== ==============
Scan link wire (um)                14,870         51,468         24,420
Links within one leaf              1,169          3,714          2,239
Hold buffers                       4,156          837            2,633
Links ending on a hold buffer      3,813          514            2,307
Setup at ss before / after (ps)    -131.0 / -0.2  -131.0 / +0.5  -131.0 / +0.8
Hold at ff before / after (ps)     -58.5 / -10.8  -69.6 / -6.1   -57.7 / -13.5
Hold at ss after (ps)              -7.4           +0.3           -14.8
Hold buffers in the hi mouth       116            46             65
Hi mouth cell density              0.526          0.508          0.513
================================== ============== ============== ==============

The walk's worst hold before repair is a scan input port into its chain's first register, which
is now the chain's latest (``u_operand_c.operand_register[104]`` on ``scan_in[25]``, -77.1 ps as
hold repair starts, against -64.5 ps on an SI in R34).

Global routing of the walk stopped on overflow:

::

   M3    385342   276563   71.77%   0 / 3 / 335
   M5    273748   120795   44.13%   1 / 2 / 422
   Total 1174527  608474   51.81%   5 / 6 / 997
   Total wirelength: 423528 um
   Error: route.tcl, 313 global routing overflows in 861 places

against 357,608 um and no overflow in R34. The overflow lies along y 90 to 110 um across the
lane's width, away from the hi mouth. The walk's 36,600 um of added scan wire runs up and down
each chain's strip from leaf to leaf, since the registers of neighbouring leaves are interleaved.
The cost-weighted order adds 9,550 um.

Global routing of the cost-weighted order (``5_1_global.odb``) has no overflow, at 363,145 um
of wire, and its repair meets setup and hold:

================================== ============== ==============
Lane global routing, after repair  R34            Cost 2
================================== ============== ==============
Wire before repair (um)            357,608        363,145
Repair cells                       1,114          712
Hold buffers                       5,235          3,283
Links ending on a hold buffer      3,901          2,366
Setup at ss (ps)                   +0.2           +0.8
Hold at ff (ps)                    -15.1          0.0
Hold buffers in the hi mouth       178            90
Hi mouth cell density              0.546          0.524
================================== ============== ==============

Setup and hold are the stage's own reports after repair (``global_setup_ss.rpt``,
``global_hold_ff.rpt``). R34's ``ld_data[19]`` into ``load_entry[19]`` no longer misses, and the
worst hold path is ``u_operand_a.operand_register[101]`` into ``operand_a[101]`` at 0.0 ps. The
mouth density is measured here as above, which gives 0.546 on R34 where its record gives 0.544.

Checks
------

``flow/checks/scan_chains.py --top vrf_lane`` passes on netlists written from both trees' databases
(32 chains of 216 to 217 flops, 6,918 of 6,918 flops). Every chain keeps its members and length
against the stitching's list, and all 32 are re-ordered. On a copy of the walk's netlist with
``operand_register[104]``'s SI tied to its own QN, the check fails:

::

   FAIL vrf_lane chains traced: 31 of 32 chains end on a scan output; chain 25: net6357 reaches no scan input or output after 0 flops
   FAIL vrf_lane scan coverage: 6702 of 6918 scan flops on a chain, 0 on two; off every chain: exec_entry[104]_reg, ...

The scan shift simulation (``tb/scan/scan_shift.py``, Icarus) ran on each order's lane netlist
and list, with the top and mask netlists and lists of the main build. With the cost-weighted
order it ends ``SCAN SHIFT PASS``: all 167 chains shift, and the 128 lane chains (4 lanes x 32)
are found in the listed order. With the walk all 128 lane chains passed as well, but the 10 top
chains on ``clk`` failed, because the main build's top netlist then came from an earlier run than
its list (191 flops traced against 202 listed). That netlist has since been written again.

Worst hold into an SI pin in ``shift`` (``vrf_lane.shift.sdc``, placement parasitics, worse of ss
and ff): R34 -1.6 ps (``exec_entry[755]`` into ``load_entry[371]``, 4 pins below 0), walk -1.4 ps
(same link, 3 pins), cost 2 -0.8 ps (``exec_entry[755]`` into ``exec_entry[626]``, 5 pins). The
tree stage repairs hold in ``func`` only, so these links are left to the later stages. Shift setup
is not a concern at 10 ns.

Not checked
-----------

Neither order was routed in detail, so the effect on the hi mouth's markers is not known. The
ss hold after repair of the cost-weighted order (-14.8 ps) was not traced to its path. The
scan output's wire buffers stay where global placement put them, and the new last register can
be far from them. The synchronizer rule is written but not exercised, since neither partition
has a synchronizer.
