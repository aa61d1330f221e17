R34 Partitions under make again, the lane's hi channel mouth, the top routed on R27's views
=========================================================================================

This run takes both partitions through ``make`` on commit ``24cb4a5``, whose global-routing stage
takes balance cells off the lane's late macro feeds (R31's trial), and routes the top in detail
on the partitions' views of R27 (``VIEW_DIR``). The mask signs off again. The lane's route did
not finish within the session, and the top's ECO ran on R27's lane views only.

Mask
----

Synthesis, floorplan and placement were kept (inputs unchanged), and the tree, global routing,
detailed routing, ECO and final stages ran again. Every count matches R31: detailed routing went
174, 39, 1, 1, 1 and 1 over its six rounds and left the same M2 short between ``net2434`` and
``net2310`` at the pins of ``_33933_``. The routing stage now leaves up to 20 markers to the ECO,
so ``make`` ran through. The ECO mirrored ``_33933_``, put in 8 cells and routed 21 nets to 0
markers. The final netlist and DEF are byte for byte those of R31.

``signoff run signoff/vrf_mask.toml --record`` ended:

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
           note: activity is counted from 272.75 to 1409.3 ns of the run's 1490.41
   SIGNOFF PASS vrf_mask: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +24.9 ps at ss and hold +5.1 ps at ff, as in R31. Power is now taken over the workload
run's window of sustained issue (run R33), 7.10 mW against 6.46 mW without activity from the
bench. A first run of the same command failed its size, equivalence and gate-level checks,
because the synthesis stage rewrote ``synth.v`` (the design file of the top had changed, the
netlist had not) while that run read it. The own checks (``make checks-partitions
PARTITION_LEVELS=vrf_mask``) pass.

Lane
----

Global routing ended as R31's trial did: +0.2 ps of setup, -15.1 ps of hold at ff on
``ld_data[19]`` into ``load_entry[19]``, 1,114 repair cells and no overflow. Detailed routing
ended its first round at 601 markers (R27: 382, R31's two routes 687 and 748). After 12
iterations about 900 of its 1,302 markers lay in one 15 x 15 um window, the mouth of the hi
channel (x 44 to 60 um, y 60 to 75 um), and most of the rest beside it or in the lo channel's mouth:

::

   route_drc.rpt-12.rpt   1302 markers   M3 542, M2 307, M4 258, M5 93, vias 102
   (45, 65) 307   (50, 65) 273   (50, 70) 154   (45, 70) 151   (55, 75) 99   (55, 70) 72

The markers in the window are end-of-line keep-outs (513), shorts (324), spacing (250) and cut
spacing (72) on ordinary logic and buffer nets, 175 of them on the nets of the channel's detour
buffers. The mouth carries every wire between the logic below the macro rows and the six hi
macros, and the lane routes on M2 to M5 only, so its vertical capacity there is M3 and the M5
tracks between the grid's straps. The global routes cross the line y = 72 um inside the
channel's 19.1 um on 593 M3 and 289 M5 guides, against 520 and 274 in R27. A trial of the
global-routing stage with M3 derated by 0.20 in place of 0.05, to move the long vertical wires
to M5, overflowed in 45 places, all at the two mouths (x 40 to 65 um and x 10 to 15 um, y 70 to
80 um), so both vertical layers are full there and the trial was dropped.

What fills the mouth more than in R27 is cells, in the same placement and tree structure:

=============================== ================ ================
Hi mouth, x 44.2-63.3, y 60-80  R27              R34
=============================== ================ ================
Cell area / window area         0.508            0.544
Hold buffers                    128              178
Repair buffers of placement     48               91
Balance cells of the tree       4                15
Detour buffers                  118              123
=============================== ================ ================

Across the lane, hold buffers went from 3,778 to 5,235, placement's repair buffers from 1,187
to 1,796 and the tree's balance cells from 102 to 337. Of the hold buffers, 3,882 chains sit on
scan links (register QN to the next register's SI) against 3,141 in R27, so 56% of the 6,918 links
carry one. The chains are stitched by location before the tree is built, and a link between two
leaves loses its hold slack to the derates below their common branch (run R35 measured it).
Run R35 stitches them again after the tree, which takes about half of those buffers out of the
mouth at global routing. It was not routed in detail in this run.

Detailed routing's second round (24 iterations) ended at 212 markers (R27: 3), 167 of them in
the same mouth (x 40 to 55 um, y 65 to 75 um), and its third round stood at 183 after 12
iterations, so the route does not converge on this placement and tree. It was stopped there, and
its database after round 2 was kept outside the repository for the next run. The lane has no ECO,
final stage or sign-off in this run.

Top
---

The top's tree and global route are R32's (``VIEW_DIR=/var/cache/farandole/s9/views_r27``):
+0.0 ps of setup after two passes of repair and 143 repair cells. Detailed routing, under
``make``, went 36, 1, 1 and 1 over four rounds (R18 needed a reroute that stood at 99 markers).
Round 2 started once more without the wires of ``u_issue.iss_src_a_q[3]_reg/SE``, a pin
without an access point. The last marker is an M2 spacing between a wire and the mask
partition's obstruction:

::

   violation type: Metal Spacing
           srcs: inst:u_mask net:net4753
           bbox = (169.3310, 158.6700) - (169.3440, 158.6880) on Layer M2

The stage failed there, since only the partitions' routes left their last markers to the ECO.
The top's ECO (``top_eco.tcl``) now routes the nets of up to 20 markers again with its repairs,
and the top's routing stage passes such a route on to it (``flow/top.mk``). The ECO then ran by
hand on the mask's views of this run and R27's lane views. On the routed top it read:

::

   routed: setup at ss -79.9 ps, hold at ff -13.7 ps
   routed: 154 pins over their slew limit

The worst path runs from the debug core's ``access_register[3]`` into
``u_issue.g_read[3].debug_en_q[0]``. It loses its time on one net: ``place5000`` (BUFx5) drives 33
loads spread over 57 um in x, 60.4 fF, and reaches ``_10246_/A1`` with 415.7 ps of slew after
134.6 ps of wire. Global routing had left +0.0 ps on the top, so this net's routed wire came out
far longer than its global route. The ECO's slew repair takes it in. The ECO changed 149 cells
and the threshold of 41, and routed 293 nets again. Its first round of routing ended at 81
markers, and its second stood at 11 when the session ended.

The markers of the top's first round (36) and of the ECO's rounds lie in one place, the north
strip above the mask partition (x 180 to 205 um, y 175 to 187.9 um), 13 um between the mask's
north edge and the die's. The strip's cell density there is no higher than beside it (0.46 to
0.56), but a 25 x 16 um window holds 80 of the tree's delay cells (``clkdelay_*``) and 46 of its
buffers, against 125 cells of the issue logic, with 52 of the die's pins on the edge above them.
The delay chains that bring the top's registers to the partitions' insertion delay start at the
root beside the clock pin, so they stand in this strip, and the ECO's new buffers for the debug
path's slew joined them there. Spreading those chains along their branches, or building them
from fewer cells of more delay, is the next change to the top's tree; it was not made in this run.

Top sign-off trial
------------------

The ECO's third round of routing ended at 0 markers, and its report step read -28.6 ps of
setup at ss (TNS -124.0 ps), -4.0 ps of hold at ff and 42 pins over their slew limit. The final
stage (``top_final.tcl``) then ran by hand with R27's lane GDS and this run's mask GDS, and
``signoff run`` ran on a copy of the top's configuration that names R27's lane views and GDS,
with the layout checks only (``--only placement,macros,grid,routing,power,ir,lvs,corners,
parasitics,slack,clocks,electrical,levels``; DRC, the bench and the logic checks were left
out). Its lines:

::

   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   FAIL  ir           2 of 3 items passed
           0.946 % (at most 1.6), 6.62 mV at clkbuf_9181_gate_port (187.758, 185.22)
           0.62629 % (at most 1.6), 4.38 mV at clkdelay_23165_trim (323.082, 0.81)
           fail pending/*: nothing fails under the pending row vrf_top:ir: remove the row
   FAIL  clocks       16 of 17 items passed
           36.275 ps (at most 60), u_issue.c2_slot[0]_reg/CLK; 0 of 2157 pins over
           0.042646 ns (at most 0.05555), res_data_q[86]_reg/CLK at 0.5215, mean 0.5641
           fail pending/*: nothing fails under the pending row vrf_top:clocks: remove the row
   OPEN  slack        25 of 30 items passed
           fail setup/func/SS: -0.030808 ns, load_slot[2] to debug_write_odd[0]_reg/D; 15 of 6343 endpoints
           fail hold/func/FF: -0.004036 ns, u_issue.iss_src_c_q[3]_reg/QN to c2_src_c[3]_reg/D; 1 of 6035
           fail hold/shift/FF: -0.036802 ns, scan_in[135] to u_lane3/scan_in[28]; 8 of 6202
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 42 pins over; worst output9661/A 0.3479 ns (at most 0.32)
   FAIL  macros       10 of 11 items passed
           fail lef/vrf_mask: 2 differences from the LEF that the layout was made with

The top's grid of R22 meets the top's share of static drop on a routed top for the first time
(0.95% on VDD and 0.63% on VSS against 1.6%; R18 3.15% and 3.17%), and its tree meets the
clock-pin slew (36.3 ps at tt) and the port-register window (42.6 ps of 55.6 ps at ss) at every
corner, so both pending rows were removed. The setup miss is a hold buffer of the ECO
(``hold13636``, HB4xp67, 149.4 ps) on the path from ``load_slot[2]`` into
``debug_write_odd[0]``, and the shift hold misses are the scan inputs that run straight into
lane 3's scan inputs, which the top's ECO, timing the functional mode, does not see. The macros
check compares the mask's views of this run with those of R27 that the top was placed on. These
figures stand on R27's lane, not on a final one.

Not done
--------

The lane was not routed to the end, so it has no ECO, final stage, sign-off, own checks or views
from this run, and the top has no routed run on the lane's final views. The mouth's load is
measured and its largest part named (the scan links' hold buffers), but no fix for it was routed.
The top's ECO ran outside ``make``, on views that are not the final ones, and its routing did not
end within the session. The top's new stage rule that passes a route with 20 markers or fewer to
the ECO has not yet run under ``make``.
