R18 Fourth pass: the top routed clean, the partitions' markers taken apart
==========================================================================

This run takes the top from its floorplan to a GDS again with three changes from R17's reports:
a slew limit in the top's SDCs, no cells under the M7 straps, and the tree stage's fix for
load-less repeaters. Its detailed routing ends without a marker for the first time, after a
fourth round that drops the supply stacks beside the last markers. The partitions' remaining
markers (lane 13, mask 123) were taken apart on their routed databases, and neither yielded to an
ECO on those databases.

The top ran under ``make`` from floorplan to detailed routing, with ``VIEW_DIR`` naming the copy
of the partitions' R16 views (``/var/cache/farandole/views_r16``), on 4 threads up to global
routing and 8 in detailed routing. The ECO, final stage and sign-off ran outside ``make`` as
listed at the end, with the lane of R16 and the mask of R17.

The scan feed's slew
--------------------

R17's worst setup path was the scan feed from ``scan_in[24]`` to ``u_lane0/scan_in[13]``
(-227.3 ps at sign-off). The repair after global routing had seen it already:

::

   1   94.4   23.8   41.9 1095.8 v wire1185/Y (BUFx24_ASAP7_75t_SL)
            1368.6  454.5 1550.3 v u_lane0/scan_in[13] (vrf_lane)
                          -241.2   slack (VIOLATED)

A 360 um wire from one buffer reached the lane's pin with 1.37 ns of slew, and nothing repaired
it: the cells' libraries limit slew to 320 ps, but the lane's timing view gives its pins no
limit, so ``repair_design`` found no violation there. Both top SDCs now set that limit on the
whole design. A first run with only this change (placed and routed globally under ``make``, then
replaced by the run below) buffered the feed and read -45.4 ps at global routing against R17's
-241.2 ps.

Cells off the stacks
--------------------

30 of the 33 markers that R17's router left were M3 shorts to VSS or VDD at the grid's stacks
from the rails to M7, e.g.

::

   violation type: Short  srcs: net:_04776_ net:VSS
     bbox = (172.9440, 181.1530) - (172.9620, 181.1870) on Layer M3

They stood under the VSS straps at x = 172.744 and 180.52 um and the VDD straps between them, in
the issue logic's corner of the north strip. Each stack takes M2 and M3 at every rail under its
strap, and the pins of the cells placed under it had to reach past it. Legalization now meets a
placement blockage under each M7 strap in the strips and channels (315 of them), which stops at
the fences and the well taps. Global placement runs without them: with them, it counted their
area into each fence region, found a negative utilization there and diverged (``GPL-0304``).

=========================================== ============= =============
Figure                                      SDC only      R18
=========================================== ============= =============
Setup at ss after placement (ps)            -14.4         -46.8
Hold buffers at the tree                    3,022         3,078
Setup at ss after the tree (ps)             -74.9         -74.5
Skew at ss after the tree (ps)              63.2          71.2
Setup at ss after global route repair (ps)  -45.4         -88.5
Hold at ff after global route repair (ps)   -14.0         -3.3
Overflow at global route                    0             0
=========================================== ============= =============

Legalization moves the cells from under the straps, which costs 32 ps after placement, and the
tree's repair takes it back. Both columns ran the tree stage with its fix for load-less repeaters
(``4a8f2a0``): no clock driver was left without a load, and the top's SPEF now annotates every
driver. The worst path after global routing moved to the lanes' scan outputs, which keep the 40%
budget in functional mode (``u_lane0/scan_out[13]`` to ``scan_out[24]``).

Detailed routing
----------------

Markers after each iteration on 8 threads, 130 minutes in all:

::

   round 1: 11670 4336 4451 1475 963 763 728 595 537 488 186 146 144 86 60 60 43
   round 2: 32 32 32 31 31 26 25 25 24 24 24 24 24 23
   round 3: 23 ... 21 ... 16
   round 4: 10 ... 0

R17's first round had begun at 13,175 and ended at 137. All that R18's rounds 2 and 3 left lay
within 2 x 5 um around the VSS stack at x = 173.016 um, y = 179 to 185 um. ``top_route.tcl`` now
drops, before each round after the first, the supply stacks between M2 and M7 within 1 um of the
markers of the round before. The rails there keep the stacks under the straps on either side,
7.8 um away. Rounds 1 to 3 ran before that change; round 4 ran with its first version, which
dropped 45 vias of 9 stacks and ended at 0 markers. That version dropped via by via, and the
sign-off run's grid check then found the stacks' 18 patches on M5 and M6 without a connection
(``PSM-0038``, ``VSS is not in one piece``). The committed version drops each stack whole with
its patches, and the 18 patches were dropped from R18's routed database by a one-off script
(``/var/cache/farandole/s7/stack_fix.tcl``). A run of the committed flow drops stacks from round
2 on, so it will not repeat R18's rounds exactly.

The same sign-off run found 2,476 n-wells without a tap: fill is not placed in a blockage, so the
rows under the straps had gaps. The final stage now removes the blockages before fill, and R18's
final stage ran again that way.

ECO
---

The ECO stage found, on the extracted route, setup -163.1 ps at ss (the scan output path above),
hold -16.7 ps at ff and 206 pins over the slew limit. It changed 113 cells and swapped the
threshold of 116. Its first version then also rerouted every other net of the changed cells, a
rule from R13 for a register's SE pin without an access point. That took in clock and
scan-enable nets, 4,190 nets for 113 cells, and its router stood at 821 markers after 9
iterations, so it was stopped. ``top_eco.tcl`` now reroutes the changed cells' 223 nets only and
drops the wires of any pin that the router names without an access point, as the routing rounds
do. That run stood at 99 markers after 12 iterations (5653, 1415, 1185, 666, 533, 439, 376, 338,
333, 314, 232, 99) when it was stopped to leave the cores to sign-off. R18's top was therefore
finished from its clean route without repair.

Sign-off
--------

``signoff run`` on the top (6 jobs), on the clean route with the patches dropped and the final
stage's fill, against R17:

=============================== ==================== ====================
Check                           R17                  R18
=============================== ==================== ====================
Verdict                         OPEN, 21 passed      FAIL, 21 passed     
Routing violations (router)     33                   0
LVS                             4 shorts             passes
Setup at ss, func (ps)          -227.3               -89.9
Output setup at ss (ps)         -21.2                -150.0
Hold, worst corner (ps)         -24.7 (ss)           -16.7 (ff)
Pins over the slew limit at ss  207                  206
Clock-pin slew at tt            63.9 ps, 3 pins      82.5 ps, 7 pins
Static drop VDD / VSS           3.15% / 3.17%        3.15% / 3.17%
DRC markers judged              781 in 145 windows   800 in 145 windows  
=============================== ==================== ====================

The run ended FAIL only on its routing and LVS checks, whose every item passed but whose pending
rows from R17 no longer matched a miss (``nothing fails under the pending row vrf_top:routing:
remove the row``). Both rows are removed, and a run of those two checks alone
(``--only routing,lvs``) then passed both, so the top stands OPEN with 23 checks passed.
The DRC's 800 markers are 792 M4.W.3 (lane 0 93, lane 1 164, lane 2 394, lane 3 141), 6
M4.AUX.3 in lane 1 and 2 M4.W.5 in lane 3, all inside the lanes' register-file macro columns
as in R17. None lies in the top's own layout.

The worst setup path is ``ld_slot_q[1]`` into ``u_lane3/rd_row_a[5]`` (-89.9 ps), 125 of 6,133
endpoints at ss. The scan outputs of lanes 0 and 1 miss their 40% budget in functional mode
(``u_lane0/scan_out[13]`` to ``scan_out[24]``, -150.0 ps): the lane's view gives 642 ps from its
clock pin to that output. Hold misses by up to 16.7 ps at ff (``access_chunk[2]`` into
``u_debug_core.write_odd_q[1]``) and 11.6 ps at ss on the debug inputs (``dbg_addr[4]`` into
``side_addr[4]``). The clock-pin slew at tt is that of the debug side's write-data registers on
``dbg_clk`` (``side_wdata[61]_reg/CLK``, 82.5 ps). None of these had an ECO, since the ECO's
route did not finish.

Own checks, flat timing and scan shift
--------------------------------------

``make checks CHECKS_JOBS=4`` and ``make scan-shift`` ran on R18's top with the lane of R16 and
the mask of R17:

* SLVT share passes: top 309 of 18,100 cells (1.71%), die 323 of 142,613 (0.23%).
* Chains, utilization and channels pass as in R17. ``make scan-shift`` shifts a pattern through
  all 167 chains (34,805 flops) of the assembled routed netlists: all pass.
* Clock boundary passes: the partitions' clock pins plus their own insertion land 1.1 to 22.9 ps
  after the top's mean arrival (at most 55.6 ps).
* Clock-pin slew runs again, now that every driver is annotated, and fails. It judges every clock
  pin of the tree at tt, buffers included: lane 148.1 ps (``clkbuf_leaf_28_clk_regs/A``, 86 pins
  over 60 ps), mask 103.6 ps (``clkbuf_0_clk/A``, 8 pins), top 137.4 ps (``clkrep_51/A``, 65
  pins). Sign-off's own item judges the registers' clock pins only (top 82.5 ps on 7).
* IR shares fail as in R17: lane 0.78% and 0.60% against 0.4%, top 3.15% and 3.17% against
  1.6%, stacked 3.93% and 3.77% against 2%. The mask passes.
* Flat timing (six SPEF files, ``read_spef -path`` for each partition instance, every driver
  annotated):

  ============ ===================== =====================
  Mode, corner Setup WNS (ps)        Hold WNS (ps)
  ============ ===================== =====================
  func ss      -193.1 (1,316 ends)   -11.6 (113 ends)
  func ff      +51.3                 -18.0 (1,687 ends)
  shift ss     +754.8                -11.6 (113 ends)
  shift ff     +897.1                -18.0 (1,687 ends)
  ============ ===================== =====================

  R17 read -562.8 ps, on the scan feed that the slew limit has now buffered. The worst path is
  ``ld_slot_q[1]`` into the read address of lane 3's a-copy macro ``u_sram_a_odd_hi``, where the
  top's own sign-off reads -89.9 ps on the lane's view.

Lane: the 13 markers at the macros' pin edges
---------------------------------------------

Three more rounds of R16 left the lane's 13 markers exactly where they were, so they were taken
apart on R16's routed database (``/var/cache/farandole/s7/lane_markers``). Every one but one lies
at the pin edge of ``u_sram_a_even_hi`` (mirrored, pins on its east edge at x = 44.192 um) or
``u_sram_a_odd_lo`` (pins on its west edge at x = 27.486 um), just above the bottom macro row's
south edge:

* The macro's M4 blockage ends 0.1 um inside its edge, and as a wide shape it carries the 72 nm
  wide-metal spacing. A VIA45 pad of 46 nm is legal only with its centre 95 nm from the blockage,
  outside the macro, so the router found one planar access point for each pin and none by via
  (``#macroValidPlanarAp = 416``, ``#macroValidViaAp = 0``).
* East of ``u_sram_a_even_hi``'s pin edge, 0.5 um bins hold 11 to 13 nets crossing on M3 against
  about 14 tracks, and M5 is squeezed between the macro's VSS strap (x = 43.86 to 44.076 um) and
  the lane grid's VDD strap (x = 44.676 to 44.892 um). The routing cell that straddles the edge
  counts tracks that only 0.244 um of it, outside the macro, can use: ``even_write_data[64]``
  got an M3 guide at x = 43.89 to 44.46 um.
* Nets sent up that column come down into the macro on its own supply stripes
  (``Short net:_00107_ inst:u_sram_a_even_hi.u_macro ... on Layer M4``, 6 markers), put a
  VIA45 or VIA34 pad within 72 nm of the blockage (5), or step one track out of the pin
  (``rdata_out[0]``, 1). The thirteenth, ``_14988_``, passes a VSS stack whose M3 pad lies 3 nm
  off the M3 track grid at x = 24.528 um.

An ECO on the routed database cannot make that room. Five variants were run, each dropping the
marked nets' wires and rerouting them with temporary blockages over the unusable tracks; all
ended worse than 13 (markers after each iteration, the last where it had settled):

=================================================== ======================================
Variant                                             Markers
=================================================== ======================================
10 nets rerouted, wide blockages                    298, 154, 142, 106, 102, 98, 96, 96
10 nets rerouted, minimum-width blockages           240, 85, 74, 66, 66
as above, guides widened by two routing cells       289, 164, 106, 103, 88
blockages only, no net rerouted                     30, 27
3 nets at the bottom corners rerouted               130, 50, ..., 30
=================================================== ======================================

The fix belongs before detailed routing: less vertical capacity in the routing cells along each
pin edge, so that global routing spreads those nets east. A trial of global routing with
``set_global_routing_region_adjustment`` over those cells (0.5 on M3 and M5, over 0.5 um on
either side of the edge, then on the outer side only) did not route: the router's M3 resource
rose from 392,959 to 29,551,529 and then 19,656,028, and M5's likewise, and global routing
overflowed in 1 and then 149 places. The command is not used, and the lane's item stays open
with its cause.

Mask: the two spots of the register array
-----------------------------------------

The mask's 123 markers were taken apart the same way (``/var/cache/farandole/s7/mask_markers``).
92 lie in two rows of the register array, x = 10 to 30 um at y = 118 to 130 um and y = 90 to
105 um. Cells fill 0.78 to 0.88 of those 5 um bins against 0.675 over the core, while their pin
density (13 to 21 pins/um2) is ordinary. What fills them is the clock tree: 149 and 145
clock-driving cells (96 ``BUFx16f``, 32 ``ICGx1``), where a typical bin holds up to 6. The
clock-tree stage splits each register's gate into one copy for every 30 um of its registers'
height and places each copy at its registers' centre. The 40 registers span the same rows, so
the 40 copies of a band land on one spot, and each copy, driving 21 or 22 registers, gets a root
and two leaf buffers from the tree builder there. Track use on M3 to M5 is about 75% in those
bins against about 45% elsewhere, and the markers are shorts, end-of-line keep-outs and spacing
on M2 to M5, mostly on the read-select nets of the register muxes.

Rerouting on the routed database did not help: dropping and rerouting the 36 marked nets inside
the spots settled at 169, and spreading the spots' own cells with two sites of padding stood at
1,773 after 8 iterations. The fix belongs to the clock-tree stage. Four trials of that stage on
R17's placement measured the spots (clock cells in spot A, the upper one):

======================================================= ========= ========= =========== ========
Trial                                                   Clock     Hold      Clock-pin   Fullest
                                                        cells     buffers   slew ss     bin
======================================================= ========= ========= =========== ========
as routed (R16's tree)                                  149       1,076     61.2 ps     0.88
copies on a grid over each band                         122       1,984     60.2 ps     0.86
as R17, clusters of 24 within 40 um                     125       1,292     68.0 ps     0.88
copies on the grid as ICGx5, tree under them dropped    52        1,451     207.7 ps    0.80
as above, one copy for every 15 um                      34        957       165.7 ps    0.84
======================================================= ========= ========= =========== ========

The fullest bin is that of the spots' row (y = 120 um) in the first three trials, and lies
elsewhere in the last two. Spreading the gate copies leaves the tree builder's buffers where their
registers' centre is, and clock gates that drive their registers directly clear the spots but
miss the clock-pin slew by far. Neither
went to routing, and the clock-tree stage is unchanged. The next step is to keep the tree's
buffers apart in legalization (padding on the clock cells of those rows) or to place the
registers of one band in fewer columns, so that a copy's registers lie close together.

Hold buffers at the top
-----------------------

3,022 of the top's cells after the tree stage of the first run above were hold buffers
(``HB4xp67``). 555 sit on the load data register (``ld_data_q``) and 520 on the result data
register (``res_data_q``): those registers take their data straight from the ports, whose
minimum input delay is 0 at the registers' mean clock arrival, and they are clocked at or after
that mean. They are the latest leaves of the tree, in the south strip, so the tree cannot clock
them earlier without delaying the rest. Clocking the port registers early (within the 5% that
sign-off allows them from the mean) would save most of these buffers and about 500 um2 of cells,
and is the next change to the top's tree.

What the next pass takes up
---------------------------

* The ECO on the clean route: its reroute of 223 nets did not converge in 12 iterations.
* The lanes' scan outputs into the east edge in functional mode (-150.0 ps).
* The debug clock's tree (82.5 ps of clock-pin slew at tt on 7 pins).
* The port registers' early clock (above), and the lane's and the mask's markers (above).

Commands
--------

All from ``/work/main``, with ``build`` a link to ``/var/cache/farandole/build``.

::

   make build/vrf_top/5_route.odb VIEW_DIR=/var/cache/farandole/views_r16
   env LEVEL=vrf_top VIEW_DIR= THREADS=8 openroad -no_init -threads 8 -exit flow/scripts/top_eco.tcl
   # the final stage and sign-off on the clean route, without repair, in a folder of their own
   cp build/vrf_top/5_route.odb DIR/6_1_eco.odb
   env FIX_IN=DIR/6_1_eco.odb FIX_OUT=DIR/6_1_eco.odb openroad -no_init -exit stack_fix.tcl
   env LEVEL=vrf_top BUILD_DIR=DIR VIEW_DIR= THREADS=4 \
     PARTITION_GDS="build/vrf_lane/6_final.gds build/vrf_mask/6_final.gds" \
     openroad -no_init -threads 4 -exit flow/scripts/top_final.tcl
   signoff run DIR/vrf_top.toml -j 6 --record --out DIR/signoff

``DIR/vrf_top.toml`` is ``signoff/vrf_top.toml`` with a name and the final database and GDS of
``DIR``. The final files and the sign-off outputs were then copied into ``build/vrf_top`` and
``build/signoff/vrf_top`` without stamps for the own checks.

``make views`` was not run for R18. Started with ``-o`` on the final files, it began to rebuild
the lane from its floorplan, because the partitions' stamps predate the platform script's
changes of R17, and it was stopped in the lane's tree stage. ``build/views`` still holds R17's
hand-off views.
