R37 Lane routed and repaired at its macros' pin edges; mask signed off again; top routed on the lane's new pins
================================================================================================================

This run takes the lane through ``make`` from its global route of R36's last commit (pins clear
of the middle VDD straps, chains stitched again after the tree) through detailed routing, its
ECO and the final stage; signs the mask off again on the partitions' changed ECO; and starts the
top on the lane's new pins. Commits: ``d6d1220`` (the ECO's check of the route's last report),
``19414aa`` (pin-free spans closed) and the commit that adds this record (the ECO's hold cells,
setup paths kept from hold buffers, hold buffers at the loads, M5 closure). The ECO's later
variants ran under ``make`` on the working copy, each after the one before had been stopped or
had failed.

Mask
----

The mask's stages up to detailed routing kept their results (their outputs are byte for byte
those of R34), and its ECO ran again on the partitions' changed hold repair (R36's
``38e2845``): the routed mask reads +25.2 ps of setup at ss and +2.8 ps of hold at ff, no pin
over its slew limit and no clock net over 62 ps, so the ECO only mirrors ``_33933_`` for the
route's last short, and its routes end at 0 markers in one round.

The ECO stage first stopped before any repair::

   Error: eco.tcl, 164 no report of the routing rounds that wrote build/vrf_mask/5_route.odb

It tied the route's last report to the database by date, and a routing stage whose inputs are
unchanged keeps its database and renews the date (``flow/stage.py``), so the report of the
kept route looked older than the route. The ECO (and the top's) now takes the report's count
of markers and requires the routing stage's log to end with the same count
(``route_rounds: detailed routing ends with N violations``); a copy of the mask's route with a
log that ends on 3 fails (``route_drc.rpt gives 1 markers, the rounds' log ... ends with 3``).

``signoff run signoff/vrf_mask.toml --record`` on the result::

   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS vrf_mask: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +24.6 ps at ss, hold +2.8 ps at ff (R34: +24.9 and +5.1, with hold repaired to the
margin on every path), 7.10 mW and 4,001.6 um2 of cells. ``make checks-partitions
PARTITION_LEVELS=vrf_mask`` passes (clock-pin slew 51.9 ps at tt on 6,909 tree pins). Its
mutation check names one surviving control mutant, ``rst_n`` stuck at 1 in ``c2_valid <= 1'b0``
(``rtl/vrf_mask.sv`` line 90): ``c2_valid`` takes ``c1_valid``, which is reset, at every edge, so
with the interface's minimum reset length the register is 0 by the end of reset either way;
run R33 found the same for this reset with the four-state check. No test here can tell the two
apart at the ports, and it is listed as a weakness, not fixed.

The ECO changes of this run below ran the mask's ECO again each time; its repair changes
nothing but the mirror, and the final stage kept the signed-off files (checked by their SHA-256
against those of the sign-off).

Lane
----

The lane's tree stage and global route are those of R36's last commit (setup -7.5 ps and hold
-8.2 ps at the tree; global routing no overflow, setup +14.8 ps at ss, hold 0.0 ps at ff, 351
repair cells). Detailed routing, under ``make`` on eight threads:

============ ============ ========= ========= ========= ========= =========
Run          Round 1      Round 2   Round 3   Round 4   Round 5   Round 6
============ ============ ========= ========= ========= ========= =========
R36          320          19        5         4         4
R37          176          11        2         2         2         2
============ ============ ========= ========= ========= ========= =========

174 of round 1's markers lay in the hi channel's mouth (x 40 to 60 um, y 60 to 80 um); round 2
ran again four times without the wires of a pin that had no access point. The last two:

::

   Short          inst:u_sram_a_odd_lo.u_macro net:net2903    (27.586, 80.208) on M4
   Metal Spacing  inst:u_sram_a_even_hi.u_macro net:u_load_merge.gen_entry[2].u_gate.enable (44.116, 80.304) on M4

No marker is left at the south-edge pins (R36's two M5 spacings to the middle straps).

Pin edges
~~~~~~~~~

Every marker that the lane's routes kept to their end since R27 lies at a macro's pin edge:
R27 x 44.13, y 80.17 um; R36 x 27.54 to 27.59, y 79.73 to 79.99 and x 44.12, y 80.78; R37 the two
above. The register file's abstract keeps a strip of 0.096 um between its outline and its
M1-M4 obstruction along the pin edge (0.1 um to the obstruction, its M4 supply stripes ending
4 nm short of it). The pins sit in that strip in groups at a pitch of 0.096 um, and between
the groups (for instance y 79.61 to 80.83 um of ``u_sram_a_odd_lo``, between ``rdata_out[63]``
and ``wdata_in[0]``) the strip is a track beside the obstruction and the stripes' ends, where
these markers stand. On R36's ECO database no wire of any net lay in those spans besides the
marked ones; on R37's route the strips hold 2,500 M4 shapes (the pins are reached on M4 from
outside), 4 M5 wires and 7 M4-M5 vias.

The ECO now closes, on every macro, the strip's pin-free spans (at least 0.3 um long, 0.15 um
from any signal pin) on M3 and M4: 72 spans on the lane. With that alone (the third ECO below)
its routes kept one short through five rounds::

   Short  net:_15005_ inst:u_sram_a_odd_lo.u_macro  (27.586, 79.152) - (27.587, 79.176) on M4

``_15005_`` runs from a NAND2 in the lo channel (x 23.0 um, y 86.4 um) to a channel-mouth buffer
in the hi mouth (x 52.8 um, y 73.2 um), and its route turned from M4 to M5 inside the strip
between two pins, with the via's M4 pad 1 nm into the obstruction; the rounds moved it from one
pin gap to the next (y 79.056, then 79.152 um). The strips hold 2,500 M4 shapes on R37's route
(the pins are reached on M4 from outside) against 4 M5 wires and 7 M4-M5 vias, so M5 was closed
over the strips too:

* over the whole strip, with the 5 nets that had M5 there routed again: 11 markers after two
  rounds, all at the a copies' lower corners (y 73.2 to 74.0 um), among them the rerouted
  ``u_load_merge.gen_entry[2].u_gate.enable`` and the M5 ends at the closure's lower edge;
* 2 um short of the corners and beside the M5 wires already there: ``_15005_`` again at
  y 79.056 um, in the span left open beside ``net2903``'s M5 wire, which the ECO routes again
  anyway as a marked net;
* as before, with the marked nets' wires given no place (commit ``0c16493``): ``_15005_`` at
  y 74.544 um after round 1 and 74.832 um after round 3, inside the 2 um left open at the
  corner, and 1 marker after each of the six rounds, so the ECO stage failed.

So the class is narrowed from the whole edge to one net that has to cross the macro column, and
is not closed: the closure at the corner and that net's way round the column are the next step.

ECO
~~~

The routed lane read -40.4 ps of setup at ss (``dbg_wdata[52]`` into ``u_sram_c_odd_lo``), -23.3
ps of hold at ff (``u_operand_b.operand_register[3]_reg/SI``), 16 pins over the slew limit and 37
clock nets with a pin over 62 ps at ss (clock gates ``ICGx1``, which the ECO does not size). The
ECO's setup repair took the setup miss to -0.7 ps (13 cells sized up, 5 pin swaps). Then:

===================================== ============= ========== ========== ========== ===================
ECO                                   Hold cells    Setup ss   Hold ff    Slew pins  Routes (markers)
===================================== ============= ========== ========== ========== ===================
every HB cell (``19414aa``)           160 HB4xp67   -123.0     -7.1       7          0 in round 1
HB1xp67 only                          171 HB1xp67   -150.9     -0.9       7          0 in round 1
HB1xp67, setup paths kept, loads      164 HB1xp67   not timed  not timed  \-         1, 1, 1, 1, 1
+ M5 closed over the whole strips     164 HB1xp67   not timed  not timed  \-         11, 11 (stopped)
+ M5 closed beside existing wires     164 HB1xp67   not timed  not timed  \-         1 (stopped)
+ marked nets given no place          164 HB1xp67   not timed  not timed  \-         1 in each of 6 rounds
===================================== ============= ========== ========== ========== ===================

The rows without timing were stopped or failed before the ECO's report step, which times only a
route without markers; their repair is the same (132 and 23 hold buffers from the repair, 3 and 6
at the loads).

* With every HB cell free, the repair put in 160 hold buffers, all HB4xp67; ``hold10250``
  (202.5 ps at ss) between ``dbg_wdata[62]`` and ``u_sram_a_odd_lo``'s ``wdata_in[62]`` took that
  path to -123.0 ps. The ECO now takes HB1xp67 only, as the top's does.
* With HB1xp67, three of them (178 ps at ss) stood in front of the NAND2 ``_25715_`` that feeds
  ``dbg_wdata[16]`` to all three copies of the odd lo and odd hi macros: the a copies were early
  at ff (``u_sram_a_odd_lo`` -8.9 ps, its write clock behind four balance cells at 265.7 ps
  against 230.2 ps at the input's register) and the c copies had 94.3 ps of setup, so
  ``u_sram_c_odd_hi`` read -150.9 ps. The hold repair now leaves the nets of paths with less
  than 150 ps of setup at ss alone (3,652 nets; two HB1xp67 come to about 120 ps at ss), and the
  misses it then cannot mend get a buffer of their own right in front of the early endpoint
  when that endpoint has the setup slack (``hold_buffers_at_loads``): there the a copy hangs on
  the same OAI21 output as the BUFx5 towards the b and c copies, so only its own pin can be
  buffered. On the same route: 132 and 23 hold buffers from the repair, 3 and 6 at the loads,
  no endpoint left under 0 ps, nor under 5 ps on the ports' paths.

Top
---

The top ran under ``make`` from its floorplan on the lane's new pins with ``VIEW_DIR`` naming
views of the lane written from its global route (``5_1_global.odb``), with the global routes'
estimated wires and propagated clocks, one corner a session, by a copy of the view writer
outside the repository, and R34's mask views (the mask's LEF is unchanged). Its tree stage:
balance target 581.2 ps at ss, setup 0.0 ps, hold +1.3 ps at ff, 2,069 hold buffers. Global
routing: no overflow, setup -23.2 ps at ss (TNS -64.5 ps) and hold +0.2 ps at ff after 171
repair cells; the worst path is ``load_valid`` into ``u_load.g_lane[3].u_gate.u_icg`` (45.5 ps
of wire and 138 ps of slew from ``rebuffer10731`` to the gate beside lane 3), then the lanes'
scan outputs into the east edge in func (``scan_out[46]`` -10.8 ps against its bound of one core
period). Detailed routing (eight threads) stood at 98 markers after 12 iterations of round 1
and 89 after 15, all in the north strip above the mask (x 180 to 210 um, y 170 to 188 um), 60
of 98 on M2; its 14th iteration ran on one thread for over an hour. That window (30 x 18 um)
holds 1,430 cells at 0.52 of its free area, 852 of them small unnamed logic cells of the issue
stage, 86 slot registers, 82 delay cells, 78 hold buffers and 51 tree buffers, beside the slot
lookup's fence (x 186.84 to 191.16 um, y 180.90 to 182.52 um).

Scan shift
----------

The scan re-stitch's removal of a link buffer (``5a10f07``) was checked by the scan shift
simulation on netlists written from the lane's global route, the top's placement and the mask's
placement, with the stitching lists of those stages::

   scan_shift: total: 167 chains of 146 to 217 flops, 34910 flops, 167 pass the shift, 0 fail, 0 differ from the netlist trace
   scan_shift: SCAN SHIFT PASS

Not done
--------

* The lane has no final stage, sign-off, own checks or views from this run: its ECO's routes
  keep the one short of ``_15005_`` at a macro's pin edge (see above). Its timing after the last
  repair is known only from the repair step (no endpoint under 0 ps of hold, nor under 5 ps on
  the ports' paths; setup -0.7 ps after the setup repair, before routes).
* The top has no ECO, final stage or sign-off on this route; its ECO reads the partitions'
  current views, and the lane has none from this run.
* Flat timing, scan shift on the final assembled netlist and ``make views`` were not run.
* Noticed and left alone: the lane's 37 clock nets over 62 ps at ss are driven by ``ICGx1``
  clock gates, which the ECO does not size; ``dbg_wdata`` reaches the b and c macro copies
  through the a copy's OAI21 and a BUFx5, with a NAND2x1 at 316 ps of slew and a global route's
  HB4xp67 hold buffer on the way (the -40.4 ps before the ECO); the top's north strip still
  holds its last markers' class (round 1's 21 all at x 180 to 210 um).

