R46: lane routed on the detours between the columns, top routed on its new fences
=================================================================================

This run took the lane from R45's global route (commit ``9f57bfd``) through detailed routing
and into its ECO under ``make`` (routes on 8 threads), and the top from its floorplan to
detailed routing under ``make`` on 4 threads (routes on 8) with the fences of commit
``7a2725a``. The top ran on lane views written from the lane's global route of this run
(``ABSTRACT_TREE=1``, one OpenROAD process a corner) and on the mask's views of R44's final
stage, which R45's mask rerun repeats (``VIEW_DIR``, outside the build folder). The mask did
not run: its tree and routing stamps were written before ``9f57bfd`` changed ``channels.tcl``,
which splits no net at a level without macro columns, so its final stage is R45's. The mask's
partition views for the top's ECO were written from that final stage with ``make -o`` on its
final database and extraction.

Lane
----

The detailed route ended with 4 markers, which the flow leaves to the ECO (R44: 546 after round
1, stopped in round 2 at 749). The rounds:

========= =========== ======= =======================================================
Round     Iterations  Markers Elapsed
========= =========== ======= =======================================================
1         16          10      67 min
2         24          5       35 min, after two restarts on a pin without access point
3         16          4       17 min
4 to 6    16 each     4       about 14 to 20 min each
========= =========== ======= =======================================================

The four markers stand at the macros' pin edges of column a (x 27.4 to 27.6 um and 44.1 um,
y 70.8 to 84.9 um): two shorts of signal nets with a macro's M4 obstruction or another net, and
two spacing markers, one on a detour buffer's net. The hi channel's mouth, where R44's markers
stood, holds none.

Timing on the routed wires, as the ECO reads them before repair: setup -105.5 ps at ss, hold
-14.0 ps at ff, 33 pins over their slew limit and 3 clock nets with a pin over 60 ps at ss. The
global route had read -60.5 ps and -19.6 ps after its repair. The worst setup endpoints are the
macros' write data (``u_sram_a_even_lo.u_macro/wdata_in[53]`` before repair). The ECO's repair
took setup to -24.7 ps at ss on 8 endpoints, all at macros' write-data pins
(``u_sram_a_even_lo.u_macro/wdata_in[61]``), and hold to -7.5 ps at ff
(``u_sram_b_even_hi.u_macro/wdata_in[28]``), with 215 cells changed and 420 nets to route again
(106 + 5 hold buffers, 13 at the loads). The repair leaves setup and hold at the same write-data
pins short of zero at once: the path from the write-data registers through the channel to a
macro's left edge is too long for setup, and its fast corner too short for hold.

The ECO's routes of those 420 nets stood at 131 markers at the end of round 1's iterations
(3,726 at iteration 0). Every one of the 130 markers of its twelfth iteration stands in the lower
mouths of the channels, 86 in the lo one (x 20 to 30 um) and 44 in the hi one (x 40 to 46 um),
at y 67.1 to 72.5 um, that is at the foot of the bottom macro row (its lower edge at y 71.28 um),
on M2 to M4. Their nets are the even write data, detour nets between the channels and the
repair's new nets, where the new hold buffers and sized cells of the write-data nets stand
beside the bottom macro row's pins. Round 1 ended at 115 markers; round 2 held at 110 from its
fourth iteration to its tenth (69 in the lo mouth, 41 in the hi one, none elsewhere), and the
stage was stopped as not converging. The cause is the room at the
channels' mouths below the bottom macro row, which the 2.16 um lower rows of R45 made smaller,
against the hold buffers that the macros' write-data inputs need there. The lane has no final
stage, sign-off or views on this run.

Top
---

With the fences of ``7a2725a`` the result pins' paths are met at global routing, where R44 read
-120.3 ps into the debug write strobes and -84.7 ps into ``r1_hit``:

============================================== ============= ==============
Top                                            R44           R46
============================================== ============= ==============
Placement setup at ss (ps)                     \-            -23.7
Tree stage hold buffers                        5,502         5,059
Global route, setup at ss before repair (ps)   \-            -366.0
Global route, setup at ss after repair (ps)    -329.6        -57.2
Worst path other than a lane scan output (ps)  -120.3        -26.0
Global route, hold at ff after repair (ps)     -5.2          -4.2
Overflow                                       0             0
============================================== ============= ==============

The worst paths after repair are still the lanes' scan outputs (``scan_out[44]`` from lane 1,
-57.2 ps), which the lane view's clock-to-output arc times with the lane's internal clock latency
that flat timing leaves out (see ``vrf_top:slack:setup/func/SS`` in ``signoff/pending``). The next
are ``access_wdata`` registers into lane 3 (-26.0 and -13.1 ps), ``ld_slot_q`` into
``sel_load_a[5]`` (-9.3 ps) and ``res_grant_q[0]`` into the mask (-5.7 ps). Hold: ``l1_hit``
-4.2 ps and ``res_grant_q[0]`` -0.6 ps at ff.

Detailed routing went from 14,675 markers at iteration 0 to 83 at iteration 15 of round 1.
Of the 200 markers of its twelfth iteration, 198 stand in the north strip above the mask
partition, x 169 to 225 um and y 174.7 to 184.9 um, 188 of them at x 175 to 225 um, most on M2
to M4: the place where R39's top ECO routes stopped at 58 markers. The fence of ``7a2725a`` for the debug
state machine, ``core_ack`` and ``iss_hold`` (x 192.24 to 196.56 um, y 175.23 to 176.85 um) lies
inside it, beside the slot lookup's fence (x 186.84 to 191.16 um) and the mask's north pins. The
route stood at 83 markers after the fifteenth of round 1's sixteen iterations and was stopped in
the sixteenth, 35 minutes later, to free its threads for the lane's trial below. No ECO, final
stage, sign-off or flat timing of the top ran.

Cell density alone does not mark the place. A probe of the top's global-route database counted
the standard cells in the north strip (y 174.96 to 187.38 um) in 8 um bins: the bins from x 144 to
248 um hold 0.42 to 0.59 of their area, the highest at x 168 to 192 um over the mask's west half,
but the bins over lane 2 at x 216 to 248 um hold as much (0.47 to 0.54) and have no marker. The
markers follow the nets between the mask's north pins, the slot lookup's and debug state's fences
and the lanes' north pins. The congestion map around them was not read. A second probe counted
the nets whose pins' bounding box crosses the markers' box (x 169 to 225 um, y 174.7 to 185 um):
2,983, of which 2,657 join top cells only, 133 top cells and the mask, 55 and 30 top cells and
lanes 1 and 2, 51 top cells and ports, 25 top cells and lanes 2 and 3, and 16 and 16 the mask and
lanes 1 and 2. The demand comes from the top's own logic packed into the strip over and beside
the mask (the bins from x 168 to 224 um hold about 2,700 cells), not from nets passing through. The top's placement is
in ``r46_top_place.png`` (macros dark, flops red, buffers blue): the north strip is full from
lane 1's east edge to lane 2's west half, over the mask and both channels beside it.

Lane trial: the macro rows back up
----------------------------------

The routed lane's misses and the ECO's markers stand at the bottom macro row's write-data pins
and at its foot, where R45 had taken 2.16 um from the south region. The trial put the macro rows
back where R44 had them (a 73.44, b 101.52, c 129.60 um; north rows 4.9 um) and kept the detours
between the columns of ``9f57bfd``. It ran from the floorplan to global routing under ``make`` in
a worktree of its own, on 8 threads, with the files that commit ``93f9ee0`` then committed.

=============================================== ========== ==========
Lane                                            R45 rows   R46 trial
=============================================== ========== ==========
Tree stage, setup at ss after repair (ps)       -12.1      -4.5
Tree stage, hold at ff after repair (ps)        -8.6       -8.3
Detour buffers                                  273        270
Global route, setup at ss after repair (ps)     -60.5      -0.9
Global route, hold at ff after repair (ps)      -19.6      -8.1
Cells added by the global route's repair        741        374
Overflow                                        0          0
=============================================== ========== ==========

The trial's worst setup path after repair ends at ``u_sram_c_even_hi``'s pins, and its worst hold
paths run from ``dbg_wdata[59]`` and ``dbg_wdata[49]`` into the c and b copies' lo macros (-8.1
and -6.8 ps at ff). The plan takes these rows again (commit ``93f9ee0``).

The trial's detailed routing (8 threads) was stopped in round 1 at the end of the run. At its
eleventh count it stood at 797 markers, against 220 for the lower rows at the same count, and at
its ninth (the last report written) 981 of its 1,217 markers stood in the hi channel's lower mouth
(x 40 to 62 um, y 60 to 82 um), the place where R44's routing stopped. So the higher rows give the
write-data paths their timing back at global routing but bring back the hi mouth's congestion,
which the lower rows had cleared. Which of the two the lane keeps is not settled; the plan's rows
stand until a routed lane decides it.

=================== ========================= =========================
Round 1, count      Lower rows (R45, routed)  Higher rows (trial)
=================== ========================= =========================
1st                 21,350                    23,136
4th                 2,350                     3,347
9th                 691                       1,217
11th                220                       797
end of round        10                        \-
=================== ========================= =========================

Not run
-------

The lane's final stage, sign-off, own checks and views; the top's ECO, final stage, sign-off,
DRC and flat timing; the derivation of the lane's minimum input delays (hold budgets) on an
extracted routed top; the mask's rerun. The mask's stages were stamped with the plan of
``9f57bfd``, so the plan of ``93f9ee0``, whose mask entries are unchanged, makes the next ``make``
run the mask again from its floorplan.

Next
----

- Lane: the bottom mouth's room decides both the write data's timing and the hi mouth's
  routing. Read the hi mouth's nets on the trial's routes against those of the lower rows, and
  the write-data paths on the lower rows' routed wires, before choosing the rows; then the ECO,
  final stage, sign-off and views.
- Top: spread the top logic of the north strip over the mask to the strip's bins over lanes 1
  and 2 (a density limit there, or wider fences), and judge it at global routing by the
  congestion map of the strip.
