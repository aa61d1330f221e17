R17 Third pass: the top's placement padded, the top routed in rounds, the mask's fifth round
============================================================================================

This run places the top again with padding around every cell, routes it in detailed-routing
rounds as the partitions are routed, takes it through ECO and final stage to a GDS with both
partitions' GDS merged, and runs the sign-off command, flat timing, the own checks and the scan
shift on the result. It also finishes the mask partition from a fifth round of detailed routing.

The top ran under ``make`` from floorplan to detailed routing, with ``VIEW_DIR`` naming a copy
of the partitions' R16 views (``/var/cache/farandole/views_r16``; the LEFs are those of R15),
on 4 threads to global routing and 8 in detailed routing. The mask's round and its later stages,
and the trials, ran outside ``make`` on copies in ``/var/cache/farandole`` with ``BUILD_DIR``;
their results were copied into ``build/vrf_mask`` without stamps. The commands are listed at the
end.

Diagnosis: what stopped the top's detailed routing in R16
---------------------------------------------------------

R16's router stood at 2,251 markers after iteration 15, almost all in the north strip's middle,
where the issue logic filled 60% of the strip's area. The top's cells fill under a fifth of its
rows (17.4% of the north strip, 14.0% of the south strip, 1,825 um2 of cells), but
timing-driven placement at a target density of 0.80 kept the issue cones together at that
density. A short script (``/var/cache/farandole/s6/density.tcl``, not part of the repository)
sums the cell area of the placed top in bins of 6.48 x 4.32 um.

Trials: what places
-------------------

Each trial ran global and detailed placement from the top's power grid, on copies
(``/var/cache/farandole/s6/p*``), with the trial settings named:

========= ================================================ ============== ========== ===========
Trial     Settings                                         Fullest bin    Bins > 0.5 Setup (ps)
========= ================================================ ============== ========== ===========
p0        R16's: density 0.80, global padding 1            0.67           22         -113.6
pA        density 0.60, slot-lookup fence twice as wide    \-             \-         diverged in global placement (GPL-0305)
pB        density 0.50, global padding 2, legal padding 1  \-             \-         diverged in global placement (GPL-0305)
pC        density 0.80, global padding 4, legal padding 1  0.53           2          -7.3
pD        density 0.70, routability-driven                 \-             \-         -694.2 after global placement
========= ================================================ ============== ========== ===========

At a lower density the global placer's overflow in the slot-lookup fence stayed at 0.1296 from
iteration to iteration while its penalty grew, until:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

A fence twice as wide did not change it. Padding spreads the cells at the same density. Padding
in legalization first failed the placement check on the five partitions:

::

   [WARNING DPL-0011] Padding check failed (5).
   [ERROR DPL-0033] detailed placement checks failed.

At the top the partitions stand in the rows with no halo to the side, so the well taps beside
them abut them. The padding now stays off the partitions and the taps (``set_detail_padding`` in
``flow/scripts/platform.tcl``), and every legalization of the top (placement, tree, repairs after
global routing and ECO) uses it. The top's settings take pC's: four sites in global placement,
one in legalization.

Top: placement, tree and global route
-------------------------------------

=========================================== ============== ==============
Figure                                      vrf_top R16    vrf_top R17
=========================================== ============== ==============
Fullest bin after placement                 0.67 (p0)      0.50
Setup at ss after placement (ps)            \-             -4.0
Skew at ss after the tree (ps)              113.9          81.5
Worst group off the balance target (ps)     105.5          76.5
Hold buffers at the tree                    3,088          3,130
Setup at ss after the tree (ps)             -51.6          -59.2
Overflow at global route                    0              0
Setup at ss after global route repair (ps)  -110.0         -241.2
Hold at ff after global route (ps)          -2.2           -4.0
=========================================== ============== ==============

The tree's worst setup path is still the debug write's cancel register in the merge-now fence
(south strip) to the write strobes of lanes 3 and 0 on their north edges (-59.2 ps, 74.8 ps of
wire and 227 ps of slew on the way up the channel). After global routing the worst path is a
scan feed again, now to lane 0:

::

   Startpoint: scan_in[24] (input port clocked by clk)
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
     1   21.5   61.6   37.8 1053.9 v scan_in[24] (in)
     1   94.4   23.8   41.9 1095.8 v wire1185/Y (BUFx24_ASAP7_75t_SL)
              1368.6  454.5 1550.3 v u_lane0/scan_in[13] (vrf_lane)
                            -241.2   slack (VIOLATED)

The feed crosses the die from the east edge to lane 0's north edge, about 360 um, behind a
single buffer at the port. The other misses after global routing are ``ld_slot_q[1]`` into lane
3 (-44.8 ps), ``access_register[3]`` into lane 3 (-37.2 ps) and ``res_grant_q[1]`` into the mask
partition (-33.7 ps).

Top: detailed routing
---------------------

Detailed routing now runs in rounds at the top too (``route_rounds.sh`` with
``ROUTE_SCRIPT=flow/scripts/top_route.tcl``; round 1 of 16 iterations, then rounds of 16). Markers
after each iteration of round 1, on 8 threads (the first figure is iteration 0):

::

   R17: 13175 4933 5397 2075 1281 1060 918 891 781 637 433 263 209 180 167 149 137
   R16: 17367 9842 9803 6936 5701 5218 4910 4783 4433 4207 3779 3103 2688 2541 2397 2251

Round 1 took 1 h 41 min and ended at 137 markers. They lie where R16's lay, only fewer: after
iteration 12, 190 of 209 at x 170 to 190 um, y 175 to 190 um, over the mask partition's
north-west corner, as shorts and end-of-line spacing on M2 and M3, 82 of them against the VDD
and VSS rails. The padding spread the placed cells, but the tree stage filled that corner again:
the 20 x 10 um at x 170 to 190 um, y 178 to 188 um hold 119.5 um2 of cells (60% of the area),
among them 107 hold buffers (``HB4xp67``), 100 scan flops and 28 ``BUFx16f`` of the issue slots'
gated trees. The hold buffers sit on the D pins of the issue registers (``u_issue.iss_src_a_q``,
``iss_dst_q``, ``iss_pg_q``, ``iss_slot_q``, ``iss_kind_q``) and of ``rd_row_b`` and
``rd_row_c``, two to a pin: those registers take their data from the issue ports, whose minimum
input delay is 0 from the registers' mean clock arrival, so a register whose clock arrives later
than that mean needs the difference as delay on its input. On the final database at ff
(``/var/cache/farandole/s6/issue_clk.tcl``, the final SPEF), the budgets' reference register
(``ld_data_q[90]``) is clocked at 292.8 ps and ``u_issue.iss_src_a_q[0]`` at 328.0 ps, behind
the issue slots' clock gate; the hold buffers give its input 72.5 ps, for +34.8 ps of hold
slack. ``res_slot_mask_q[0]``, clocked at 354.4 ps on the late branch from the port, misses by
23.2 ps from ``result_grant[1]``.

The round-1 database was taken through the ECO and final stages and signed off (below), while
round 2 went on under ``make``.

Top: the second round
---------------------

The top's second round ran under ``make`` while the round-1 database was finished and signed
off, and ended at 33 markers after 1 h 19 min:

::

   round 2: 137 137 137 136 133 126 124 122 122 122 117 83 65 65 35 33 33

25 of the 33 lie at x 170 to 190 um, y 175 to 185 um, all but three of them shorts on M3. The ECO
(no repair), the final stage, the sign-off run, the own checks, flat timing and the scan shift
then ran again on the round-2 database (``/var/cache/farandole/s6/top_fin2``), which is the top's
result of this run; the round-1 figures are kept beside them below. Round 3 was stopped after
it had started, to leave the cores to the sign-off run; the round-2 database is kept in
``/var/cache/farandole/keep17``.

Mask partition: a fifth round
-----------------------------

R16's fourth round of the mask (135 markers, ``/var/cache/farandole/keep16/mask_round4.odb``)
ran one more round of 16 iterations on 4 threads (trial settings ``route_first_iterations 16``,
``route_round_iterations {16}``), stopped after it:

::

   135 135 135 133 133 133 127 126 126 126 126 126 126 126 126 126 123

92 of the 123 markers lie in two spots of the register array (x 10 to 20 um, y 120 to 130 um,
and x 20 to 30 um, y 90 to 110 um). The ECO (no repair), final stage and views then ran on it
(``scratch/finish_dir.sh``), and the results replaced R16's in ``build/vrf_mask``.

Sign-off
--------

``signoff run signoff/LEVEL.toml --record`` ran on the mask (4 jobs) and on the top (6 jobs, with
the lane of R16 and the mask above). The top ran twice: first on the database of its first round
of detailed routing, then on that of its second (below), each through the ECO (no repair, since
markers remain) and the final stage (``/var/cache/farandole/s6/top_fin.sh``: ``top_eco.tcl`` and
``top_final.tcl`` with ``BUILD_DIR``, copied into ``build/vrf_top`` without stamps). The second is
the top's result of this run.

=============================== ==================== ==================== ====================
Check                           vrf_mask R16 to R17  vrf_top, round 1     vrf_top, round 2
=============================== ==================== ==================== ====================
Verdict                         OPEN, 20 passed      OPEN, 21 passed      OPEN, 21 passed
Routing violations (router)     687 to 123           137                  33
LVS shorts                      78 to 28             11                   4
DRC markers judged              55 to 6              785                  781
Setup at ss, func (ps)          -112.8 to -110.9     -227.1               -227.3
Worst functional setup (ps)     as above             -70.4                -74.3
Hold, worst corner (ps)         -12.6 to -12.6 (ff)  -24.5 (ss)           -24.7 (ss)
Pins over the slew limit at ss  312 to 310           207                  207
Clock-pin slew at tt            62.1 ps, 4 pins      63.9 ps, 3 pins      63.9 ps, 3 pins
Static drop VDD / VSS           passed               3.15% / 3.17%        3.15% / 3.17%
=============================== ==================== ==================== ====================

R13's top, on the frozen RTL, had read -187.9 ps of setup, -70.1 ps of hold, 209 router
violations, 36 shorts, 22,103 V6 spacing markers in the grid's via arrays, 476 pins over the slew
limit, 121.9 ps of clock-pin slew on 68 pins and 3.06% and 6.26% of drop.

The top's worst setup path is the scan feed of the global route, ``scan_in[24]`` to
``u_lane0/scan_in[13]`` (-227.3 ps); the worst functional paths are ``u_issue.iss_slot_q[1]`` to
``match_b[9]`` (-74.3 ps) and ``access_register[3]`` into lane 2 (-70.2 ps), 108 of 6,134
endpoints at ss. Shift-mode setup is met. The hold misses start at ``result_grant[1]`` into
``res_slot_mask_q[0]``, on the late branch from the port (above).

The top's DRC ran on 145 of its 722 windows. In round 1, 2 of the 785 markers judged (M4.S.2)
were the top's own routing markers at x 180 um, y 186 um; in round 2 no window holds one of the
top's 33, so its GDS is not shown free of them. All other markers lie inside the lanes: 773
M4.W.3, vertical M4 edges 0.096 um long (twice the minimum width), in the register-file macro
columns, most at x 32 to 41 um of the lane across the backs of the lo odd and hi even columns,
and 6 M4.AUX.3 and 2 M4.W.5 beside them. Each sits at a via of the lane grid's M5 straps onto a
macro's M4 supply stripe: in lane 1 the marker at x 160.068 um, y 168.18 um is the M4 pad of the
VSS via at x 71.076 to 71.292 um, y 155.76 to 155.856 um of the lane, on ``u_sram_c_odd_hi``,
whose abstract draws its VDD and VSS stripes on M4 0.096 um tall. Alone, the pad is an M4 shape of
twice the minimum width; on the stripe it would not be. The lane's own run takes its black-box
macros as their LEF pins and reported none of these; the top's run gives no such note for the
macros inside the lanes' GDS.

A trial run of the top's DRC alone (``--only drc``, from a copy of the configuration in which
the register-file macro's entry also names its LEF and Liberty from the platform,
``/var/cache/farandole/s6/vrf_top_bb.toml``) found the same 773 M4.W.3 markers on the same 145
windows. Whether the top's run should take the macros inside a hardened block as their LEF pins,
as the block's own run does, or the lanes' GDS should carry the stripes, is left to the next pass.

Own checks, flat timing and scan shift
--------------------------------------

``make checks CHECKS_JOBS=4`` on the sign-off outputs, both times; the figures are round 2's:

* SLVT share passes: top 359 of 17,870 cells (2.01%), die 373 of 142,383 (0.26%).
* Chains pass: 167 chains of 146 to 217 flops, every one of the 34,805 scan flops on one chain.
* Utilization and channels pass (lane 0.641, mask 0.682; every channel and margin 8.64 um).
* Clock-pin slew and clock boundary could not run and fail: the top's SPEF from sign-off leaves
  one driver unannotated, ``clkrep_29/Y``, whose net has no load and no wire.
* IR shares fail: lane 0.78% and 0.60% against 0.4%, top 3.15% and 3.17% against 1.6%, the
  stacked drop 3.93% on VDD against 2%. The mask passes (0.15%, 0.18%).
* Flat timing (six SPEF files, ``read_spef -path`` for each partition instance):

  ============ ===================== ===================== =================
  Mode, corner Setup WNS (ps)        Hold WNS (ps)         Parasitics
  ============ ===================== ===================== =================
  func ss      -562.8 (3,415 ends)   -18.0 (113 ends)      1 unannotated
  func ff      -290.3 (2 ends)       -21.1 (1,716 ends)    1 unannotated
  shift ss     +836.1                -18.0 (113 ends)      1 unannotated
  shift ff     +969.9                -21.1 (1,716 ends)    1 unannotated
  ============ ===================== ===================== =================

  Round 1 read -561.3 and -289.7 ps of setup and -16.5 and -20.5 ps of hold. The worst path is
  the scan feed again, seen flat: the top's wire from ``wire1185`` ends on the lane's first input
  cell (``u_lane0/hold8219``), which takes 847 ps under its input slew. The worst functional path
  is ``access_register[3]`` into the read address of lane 3's a-copy macros, -176.8 ps, where
  the top's own sign-off, on the lane's timing view, reads -70.2 ps into lane 2.

``make scan-shift`` shifts a pattern through all 167 chains of the assembled routed netlists
(34,805 flops), on either round's top: all pass. ``make scan-shift-test`` (round 1) breaks chains
3, 10, 20 and 150 and the shift fails on exactly those, and on lanes 1 to 3's copies of chain 20
(52, 84, 116).

``make views``, told with ``-o`` that the final files copied in without stamps are current, then
wrote the hand-off views of R17's top into ``build/views``: the merged GDS, the assembled netlist,
the top's LEF and Liberty at ss, tt and ff (abstract stage, 1.2 min), each level's SPEF, the SDC
of both modes and the pin order.

The load-less clock repeater
----------------------------

``clkrep_29`` came from the tree stage: the tree head (``clkbuf_top_tree``) took the registers'
tree roots as they were listed before the clock repeaters went in, so a root that a repeater
already fed was moved off the repeater, which was left driving nothing and the root's long wire
unrepeated. ``top_cts.tcl`` now moves the first repeater in front of such a root instead, and
stops on any clock driver without a load before it saves the balanced tree; the same test on
R17's balanced database finds ``clkrep_29``. This change came after R17's databases, which keep
the repeater. A trial of the tree stage with it, on R17's placement
(``/var/cache/farandole/s6/cts_fix``), left no load-less driver and read:

=========================================== ============== ==============
Figure                                      R17            R17, tree fix
=========================================== ============== ==============
Balance target at ss (ps)                   509.8          483.1
Worst group off the target (ps)             76.5           81.0
Clock latency at ss (ps)                    507.5          480.4
Skew at ss (ps)                             81.5           87.7
Hold buffers                                3,130          3,107
Setup at ss after the tree (ps)             -59.2          -54.6
=========================================== ============== ==============

What the next pass takes up
---------------------------

* The top's north strip over the mask partition's north-west corner: the issue registers' hold
  buffers, which follow from the issue ports' minimum input delay of 0 against registers clocked
  up to 35 ps after the budgets' reference at ff, and the late branch from the port
  (``res_slot_mask_q``, 62 ps after it).
* The scan feeds from the east edge to lanes 0 and 1 (-227.1 ps at the top, -561.3 ps flat),
  which the repair after global routing leaves behind a single buffer at the port.
* The debug write's cancel register, fenced in the south strip, into the lanes' write strobes
  on their north edges (-59.2 ps after the tree).
* The tree stage's fix for load-less repeaters (above), and the top from its tree onwards.
* The partitions' remaining markers (lane 13 at the macros' pins, mask 123 in two spots of the
  register array), and their setup misses, which need an ECO on a clean route.
* The M4.W.3 markers that the top's deck finds at the grid's vias on the lanes' macros.
* The mask's scan-enable net to the split clock gates (0.58 ns of slew at ss): one BUFx24 drives
  129 loads over 87 um of height on 270 um of routed wire, and the repair after global routing
  keeps scan_en's case analysis, under which repair_design leaves the net alone.

Commands
--------

All from ``/work/main``, with ``build`` a link to ``/var/cache/farandole/build``.

::

   make build/vrf_top/5_1_global.odb VIEW_DIR=/var/cache/farandole/views_r16
   make build/vrf_top/5_route.odb VIEW_DIR=/var/cache/farandole/views_r16
   # top ECO and final stage on the round-1 database, in a folder of their own
   env LEVEL=vrf_top BUILD_DIR=DIR VIEW_DIR= THREADS=4 openroad -no_init -threads 4 -exit flow/scripts/top_eco.tcl
   env LEVEL=vrf_top BUILD_DIR=DIR VIEW_DIR= THREADS=4 \
     PARTITION_GDS="build/vrf_lane/6_final.gds build/vrf_mask/6_final.gds" \
     openroad -no_init -threads 4 -exit flow/scripts/top_final.tcl
   # mask round 5: a folder with R16's fourth round as 5_1_global.odb
   env LEVEL=vrf_mask BUILD_DIR=DIR SETTINGS_TRIAL=mask_r5.tcl THREADS=4 bash flow/scripts/route_rounds.sh
   scratch/finish_dir.sh vrf_mask ROUND_DIR FINISH_DIR
   python3 tb/scan/assemble_netlist.py --top build/vrf_top/6_final.v \
     --partition build/vrf_lane/6_final.v --partition build/vrf_mask/6_final.v --out build/vrf_top/assembled.v
   signoff run signoff/vrf_mask.toml -j 4 --record --out build/signoff/vrf_mask
   signoff run signoff/vrf_top.toml -j 6 --record --out build/signoff/vrf_top
   make checks CHECKS_JOBS=4
   make scan-shift scan-shift-test
   make views -o build/vrf_top/6_final.gds -o build/vrf_top/6_final.odb -o build/vrf_top/assembled.v \
     -o build/vrf_lane/6_final.spef -o build/vrf_mask/6_final.spef -o build/vrf_top/6_final.spef

The placement trials ran ``global_place.tcl`` and ``detail_place.tcl`` with ``BUILD_DIR`` and
``SETTINGS_TRIAL`` on copies of the top's power grid. ``scratch/finish_dir.sh`` and the probe
scripts under ``/var/cache/farandole/s6`` are not part of the repository.
