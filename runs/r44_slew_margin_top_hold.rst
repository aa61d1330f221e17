R44 Clock-slew margins, a full route between the repairs, the top's hold repair off setup paths
================================================================================================

This run started on R43's build results and reran, under ``make``, the lane from its floorplan,
the mask from its tree stage and the top from its floorplan to global routing. Thread counts as
the levels fix them (lane stages 8, mask stages 6, both routes 8, top stages 4). The top ran on
lane views written from this run's lane tree stage with its tree built (``ABSTRACT_TREE=1``,
one corner a session) and on the mask's views of R43's final stage, through ``VIEW_DIR``.

Changes
-------

- The tree stages build to 4 ps under the SDCs' clock-path limits (58 ps in the partitions, 56 ps
  at the top) and the ECOs repair to 2 ps under them (60 and 58 ps). An ECO whose clock driver
  is at the top of its ladder gives the net a repeater for its far loads, as the tree stages do.
  R43's mask final stage read 63.1 ps at ss behind the ICGx5 gate copy
  ``g_reg[33].u_gate.u_icg_group3``, which the ECO could not upsize.
- The routing stage legalizes and routes every net again between the setup and the hold repair.
  R43's lane hold repair had stopped on ``DRT-9419`` (inverter ``_15272_`` not found in the
  router's instance set) in its first parasitics update on the setup repair's incremental routes.
- The top's gated trees take their delay ahead of their gates in rounds (each counts a cell at
  40 ps, so none passes the target). In one round the load data's gates came out about 120 ps
  early, their leaves took chains of five cells below the gates, and ``load_valid`` missed the
  gates' enables by 108.6 ps at R43's global routing.
- The top's tree and routing stages repair hold with HB1xp67 and HB2xp67 only, keep 30 ps of
  setup where they buffer, leave every net on a path under 150 ps of setup slack at ss alone (by
  the slack at the net's driver), and give the endpoints that this leaves a buffer at their pins,
  as the partitions' ECO does (``flow/scripts/hold_repair.tcl``).
- The lane's clock port feeds its tree through repeaters every 45 um, not 30 um.

Lane tree
---------

A first tree without the tree builder's latency balance between the clock gates' trees and the
register tree (``clock_tree_synthesis -no_insertion_delay``) was stopped in its repair:

============================================== ============== ========== =========== =============
Tree stage                                     Registers at   Balance    Target      Setup before
                                               ss after       buffers    at ss       repair at ss
                                               balance
============================================== ============== ========== =========== =============
R43, builder's balance, 3 port repeaters       494.6-552.1    449        512.2       not recorded
R44 trial, no builder's balance                446.5-621.2    848        458.9       -208.0
R44, builder's balance, 2 port repeaters       453.1-505.3    348        470.6       -137.2
============================================== ============== ========== =========== =============

Without the builder's balance the registers started from 126.4 to 477.4 ps at ss, so the
builder's balance stays (``clock_gate_balance 1`` in the lane's settings), which again inserted
30 delay buffers. The slew step split the second port repeater's net, so the port feed has three
stages again.

The tree stage (commit ``93a3156``): mean latency 468.5 ps at ss and 300.2 ps at ff (R43: 511.9
and 324.6 ps), skew 47.7 and 54.0 ps, clock-pin slew 49.1 ps at ss, 3,308 hold buffers, setup
-10.0 ps at ss (TNS -326.7 ps), hold -35.0 ps at ff at ``u_sram_a_even_lo.u_macro/wdata_in[41]``
(``RSZ-0066``, setup would break). The macros' clocks lie 12.1 ps before the registers' mean at
ss and 23.7 ps after it at ff.

Lane global routing
-------------------

No overflow. Before repair setup read -51.6 ps at ss and hold -77.7 ps at ff. On the global
routes the lo columns' macro clocks came out late, up to +77.6 ps at ff (``u_sram_c_even_lo``),
against -12.1/+23.7 ps at the tree stage; taking 7 balance cells off their feeds brought hold to
-59.0 ps. The setup repair reached +25.2 ps on its incremental routes; the full route that now
follows it read -15.9 ps, and the stage ran on without ``DRT-9419``. The hold repair of 151
endpoints ended at -9.6 ps (``RSZ-0066``). Result: 234 repair cells, setup -15.8 ps at ss
(``dbg_wdata[13]`` into ``u_sram_b_even_lo``), hold -9.6 ps at ff (``dbg_wdata[63]`` into the same
macro).

Lane detailed routing
---------------------

Round 1 of the detailed route (16 iterations) went from 23,469 markers to 10,636, 9,728, 4,221,
3,266, 2,787, 2,519, 2,319, 2,150, 1,827, 1,483 and 1,092. At iterations 4 and 8, 2,060 of
3,266 and 1,764 of 2,150 markers lay in the 17 x 17 um window at x 44 to 61 um, y 64 to 81 um:
the mouth of the hi channel between the a copies' even and odd hi columns (x 44.2 to 63.3 um,
rows from y 73.44 um). Their nets there are mostly synthesis nets, the channel detours'
buffers (356 of the markers' net names), and ``u_sram_a_odd_hi``'s read data (234). The window
holds 114 detour buffers and 29 hold buffers (cell area 143 um2 of 289 um2). Iterations took
about 10 minutes each with under two of the eight threads busy. Round 1 continued to 749, 647,
574 and 546 markers, 541 of them in that window; round 2 went on to 538, 527, 488 (484 in the
window) and 453 after ten of its iterations, when the runs were stopped, so that
window does not clear by more iterations.
The global route, with no overflow, does not show the shortage there; what the router is given
at that mouth has to change before the lane is routed again. On the global-route database, 715
signal nets have pins both in the hi channel above y 73.44 um and below the macro rows. They pass
the mouth, whose 19.1 um hold 531 vertical M3 tracks and 398 on M5 before the supply straps and
the pin access of the a copies beside it, or cross the macros on M5: 118 of them are the channel
detours' nets and 11 the routing stage's detours, 10 are clock nets (probe on
``5_1_global.odb``).

Mask
----

Tree stage: mean latency 277.7 ps at ss, skew 60.4 ps, clock-pin slew 54.4 ps at ss, no clock
net over 58 ps at ss after upsizing, setup +21.1 ps, hold -1.4 ps. Global routing: no overflow,
setup -0.1 ps before repair, +50.7 ps after the setup repair and the full route, hold +6.5 ps
after the hold repair, 754 repair cells. Detailed routing: 24,570 markers to 0 in two rounds.

The ECO's first run stopped on ``invalid command name "pin_center"``: the split of a slow clock
net uses two procedures of ``flow/scripts/channels.tcl``, which the ECOs did not read. On its
routes it found setup +36.2 ps at ss, hold +2.4 ps at ff and one clock net over 60 ps at ss, the
ICGx5 copy's. With ``channels.tcl`` read, the ECO put 4 of that net's 9 loads behind a BUFx16f
(``clkslew_eco_0``) and ended at +36.3 ps of setup and -8.6 ps of hold at ff, on the scan link
``g_reg[7].value[26]_reg`` into ``g_reg[33].value[27]_reg/SI``: its capture clock now arrived at
200.5 ps at ff. A probe on the routed database showed why the repair had not seen it. With the
extraction read and the net split, the moved loads' clock came 6.9 ps later and their hold read
+1.9 ps, since the extraction still holds the split net's wires to the moved loads and none to
the repeater; with every net on placement estimates it came 18.4 ps later and hold read -8.4 ps.
The ECO now copies such a gate instead (``flow/scripts/clock_gate_copy.tcl``): the copy
``clkgate_eco_0`` shares the gate's clock, enable and test-enable nets and takes the far 4 loads,
so they keep their arrival. That ECO (commit ``b8ef1a5``): 5 changed cells, routes to 0 markers,
setup +36.1 ps at ss, hold +2.4 ps at ff, no pin over its slew limit.

Top
---

On the lane's tree-stage views the top's balance target is 704.5 ps at ss, set by its own
registers' tree (no cell ahead of it), with 713 delay cells; the lanes' clock pins take 235.9 ps
and the mask's 444.4 ps. The gated trees took their delay in up to four rounds.

================================================= ========== ============================================
Tree stage hold repair                            Hold at ff Worst setup at ss apart from scan outputs
================================================= ========== ============================================
Every HB cell, no guard                           +1.6       -132.7 ``result_grant[0]`` into the result
                                                             data's gates (two HB4xp67, 190 ps);
                                                             -117.4 ``load_slot[1]`` into
                                                             ``debug_write_odd`` (an HB4xp67, 136 ps)
Guard on each endpoint's worst path               -23.0      -86.6 ``load_slot[0]`` (an HB4xp67, 139.9 ps)
HB1/HB2 only, 30 ps kept                          -23.0      -48.2 ``load_slot[0]`` (an HB2xp67, 106.5 ps)
Guard by driver slack (committed)                 -27.6      -4.0 ``load_valid`` into ``u_load``'s gate
================================================= ========== ============================================

The committed form keeps 2,972 nets off the repair, puts 206 buffers at endpoints' pins and
leaves 25 endpoints under 5 ps whose own setup slack is under the guard (``l1_hit``, the match
registers ``u_issue.match_*_q``, ``iss_hold``). Its tree stage has 5,502 hold buffers.

A first routing stage with the buffers at the loads made between its own ``global_route
-start_incremental`` and ``-end_incremental`` stopped on ``EST-0104`` (inconsistent parasitics
state) at the next incremental route. They are now made inside the routing stage's incremental
route of the repair. That global route: no overflow, setup -577.9 ps before repair and -329.6 ps
after two passes (TNS -5,930.0 ps), hold -5.2 ps at ff (``load_slot[3]`` into ``l1_hit``), 298
repair cells.

The worst paths are the lanes' scan outputs in func against their one-period bound, which
``set_max_delay -ignore_clock_latency`` counts from the chain end's clock pin. On the lane's
view the clock-to-output arc holds the lane's internal clock latency (468.5 ps at ss), so the
top's own run counts that latency as data delay. This is a reasoned difference, not yet measured
in flat timing. After those come paths from the result pins: ``result1_slot[0]`` into
``debug_write_even[3]`` -120.3 ps and ``r1_hit`` -84.7 ps, whose logic after the slot lookup runs
through about fifteen gates and a long wire (``_12507_``, 216.5 ps of slew), and ``res_slot_q``
into the issue slots' clock gates, -83.0 ps.

Not run or not met
------------------

- The lane has no final stage: its detailed routing stood at 453 markers in round 2, nearly all
  in the hi channel's mouth. No lane ECO, final stage, sign-off or views.
- A detailed route of the top's global route above (lane views from the tree stage) ran beside the
  others for its figures only: 17,820 markers after the first iteration and 1,120 after ten of
  round 1, when it was stopped.
- The mask's sign-off (commit ``b8ef1a5``): ``SIGNOFF PASS vrf_mask: 28 passed``, setup +35.6 ps
  at ss, hold +2.4 ps at ff, IR 0.164% on VDD and 0.200% on VSS, port-register skew 51.7 ps at ss
  (at most 55.6 ps), clock-pin slew 43.0 ps at tt, 7.2 mW. The own checks on its final stage:
  clock slew at every corner and mode passes (59.6 ps at ss at most, 0 of 6,963 pins over 62 ps),
  SLVT 0.00%, 28 chains of 181 to 182 flops with every scan flop on a chain, utilization 0.674,
  and its pin table (305 pins) passes. The mask's views were written again from this final stage,
  whose layout picture is ``runs/vrf_mask_route.png``.
  The own IR-share check, the shift simulation and the view agreement were not run on it.
- The top ran only to global routing, on lane views from the tree stage. No top detailed route,
  ECO, final stage, sign-off, flat timing or hand-off views.
- The paths from the result pins into the debug core and the issue's clock gates miss setup at
  the top's global routing by up to 120.3 ps.
