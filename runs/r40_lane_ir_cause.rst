R40 Lane IR drop: supply stacks dropped in the hi channel's mouth
=================================================================

This run takes apart the lane's static drop at the sign-off of run R38 (0.544% on VDD and
0.551% on VSS against the lane's 0.4% share) and tries three grid changes at its cause. It ran
on copies of R38's final stage outside the flow, in ``/var/cache/farandole/s14/build_ir``,
with the probes in ``flow/trials/lane_ir``. Nothing in the flow was changed, and no level was
placed, routed or signed off whole.

Sign-off's lines on R38's final stage::

   fail drop/VDD: 0.54443 % (at most 0.4), 3.81 mV at _23509_ (45.684, 74.52)
   fail drop/VSS: 0.55129 % (at most 0.4), 3.86 mV at _23508_ (45.684, 74.25)

The probe
---------

``ir_probe.tcl`` runs OpenROAD's ``analyze_power_grid`` on a copy of a database with the layer
resistances, instance power (99.63 mW at 0.7 V) and sources of sign-off's analysis of R38, which
``signoff_setup.py`` reads from sign-off's IR folder of that run. The sources are the lane's M5
pin shapes (460 of VDD, 437 of VSS). On R38's final database the probe writes voltage maps that
are identical to sign-off's on both nets. ``layer_drop.py`` solves the same network, as
``write_pg_spice`` writes it, at every node. It agrees with the tool within 0.001 mV at every
terminal and lists the drop layer by layer along the worst rail.

Note that the tool holds every node inside a source shape at the supply. In the lane's own
check the M5 straps, which are the lane's pins over their whole length, are therefore ideal,
and no drop is taken in M5, in the top's straps or at the pins. Straps on M6 inside the lane
cannot lower the lane's figure for that reason, so they were not tried.

Where the drop is taken
-----------------------

The 59 VDD terminals over the 2.8 mV share all lie on one rail, y = 74.52 um, between x = 45.36
and 51.46 um, and the 50 VSS terminals on the rail below it (y = 74.25 um, x = 45.36 to 51.73
um). These rails cross the hi channel's mouth 0.81 and 1.08 um above the foot of
``u_sram_a_even_hi`` (y = 73.44 um). Along the worst rail of each net (R38, ``layer_drop.py``):

=========================================== ==================== ====================
Part of the path                            VDD (mV)             VSS (mV)
=========================================== ==================== ====================
Worst terminal on the rail                  3.811 at x 45.324    3.859 at x 45.540
M1 and M2 rail to the nearest stack         2.936 over 11.12 um  2.761 over 10.09 um
V2, M2 to M3 (one cut)                      0.420                0.540
V3, M3 to M4 (one cut)                      0.419                0.514
V4, M4 to the M5 strap                      0.036                0.044
M5 strap, top straps and pins               0                    0
=========================================== ==================== ====================

The stack at x = 56.448 um carries 24.4 uA of VDD into that rail, and the one at x = 55.632 um
29.9 uA of VSS (sign-off's current files). Three quarters of the drop is in the rail.

The current drawn in the mouth is not unusual. The lo channel's mouth draws as much and drops
about a quarter as much. The rows below are those from y = 72.36 to 75.06 um (R38, cell power of
sign-off's analysis over the area):

=================================== ============ ================ ====================
Area                                Power (uW)   Density (uA/um2) Worst VDD, VSS (mV)
=================================== ============ ================ ====================
hi mouth rows, x 45.3 to 62.3 um    69.3         2.16             3.81, 3.86
hi mouth rows, x 45.3 to 50.0 um    23.5         2.64
lo mouth rows, x 9.4 to 26.4 um     84.5         2.64             0.99, 1.10
lane logic outside the macros       9,834        1.59
lane with its 12 macros             99,627       12.2
=================================== ============ ================ ====================

The rails of the hi channel end at x = 45.306 um, at the keep-out 1.09 um east of
``u_sram_a_even_hi`` (x = 44.216 um). The VDD strap west of them (x = 44.676 to 44.892 um) lies
over the keep-out and has no stack on them, so every rail of the channel is fed from the east
only. In the grid stage's database the first stacks of the mouth's rails stood 3.37 um (VDD,
x = 48.672 um) and 2.55 um (VSS, x = 47.856 um) from that end. In R38's final database they are
gone (``rail_spans.py``)::

   reading ../vrf_lane/2_pdn.odb
   920 rail segments, 0 without a stack, 0 with an end more than 3.888 um from its nearest stack
     longest end: VDD y 162.000 x 0.000 to 71.712, 3.600 um; largest gap 3.888 um
   reading ../vrf_lane/6_final.odb
   920 rail segments, 0 without a stack, 9 with an end more than 3.888 um from its nearest stack
     longest end: VDD y 74.520 x 45.306 to 62.262, 11.142 um; largest gap 7.776 um
     VDD y 74.520 x 45.306 to 62.262: end 11.142 um, largest gap 3.888 um
     VSS y 74.250 x 45.306 to 62.262: end 10.326 um, largest gap 3.888 um

The other seven are the rails at y = 73.44, 73.98 and 75.06 um (VDD) and 73.17, 73.71, 74.79 and
75.33 um (VSS), with ends 6.4 to 11.1 um from their nearest stack.

Cause
-----

Detailed routing dropped the stacks. From its second round on, the routing stage drops every
supply stack within 1 um of the markers that the round before left, when there are 20 markers
or fewer, and keeps a stack only if it is the last one of its rail. R37's route, on which R38's
ECO ran, ended round 2 on 11 markers, nine of them in the hi mouth, among them::

   Metal Spacing  net:_00800_ net:VDD   (48.6540, 73.9630) - (48.6630, 73.9970) on Layer M3
   Metal Spacing  net:_02068_ net:VSS   (47.8650, 74.2330) - (47.8800, 74.2670) on Layer M3
   Short          net:_00108_ net:u_sram_a_odd_hi.read_data\[7\]  (48.9600, 74.0110) - (48.9780, 74.1410) on Layer M3

and round 3 began with::

   dropped 76 supply vias and patches beside 11 markers

The ECO's second round dropped 2 more beside its own two markers. Between the grid stage's
database and the final one, exactly these 78 supply vias are missing: 23 rail stacks of three
vias at x = 47.856, 48.672, 51.744 and 52.560 um, y = 71.0 to 75.3 um, and 9 VSS stripe vias of
``u_sram_a_even_hi`` and ``u_sram_a_odd_lo``. Each rail kept its stacks further east, so the
rule for a rail's last stack did not hold them, and the mouth's rails lost the two stacks
nearest to their open end. The stripe vias cost little (``u_sram_a_odd_lo`` 1.835 mV of VSS
without them, 1.816 mV with them).

The grid that the power-grid stage builds is not the cause. Put back as it was built, it meets
the share (variant A below).

Grid changes
------------

Each change was made with ``grid_variant.py`` on a copy of R38's final database, and the copy
went through the probe. Signal wires that the new shapes would clash with were left in place
for the estimate, and are counted as the routing cost.

A. Stacks kept. The 78 dropped vias are put back where the grid stage had them. In the flow
   this means that the routing stage's stack drop must keep a stack whose loss leaves an end of
   its rail more than one strap pitch (3.888 um) from the nearest stack of its net, and must
   leave the macros' stripe vias alone. That rule alone, applied to R37's drop, keeps 9 of the
   23 rail stacks (the one nearest the open end of each of the nine rails) and the 9 stripe
   vias, which the table gives as a row of its own.
B. Strap pair at the rail ends. A VSS strap at x = 45.600 um and a VDD strap at x = 46.416 um,
   0.216 um wide and 0.6 um apart as the grid's own pairs, from y = 72.09 to 80.73 um, which is
   long enough to cross one of the top's M6 straps of each net. Each strap is a supply pin and
   has a one-cut stack on every rail of its net below it (15 of VSS, 16 of VDD). The dropped
   stacks are not put back, so B is judged against the route's loss as it happened.
C. Halved pitch over the channels. A strap pair halfway between each pair of the grid wherever
   it lies over a channel's rails (8 straps over the lo channel, 9 over the hi channel), from
   y = 72.09 to 158.95 um, with their stacks. The dropped stacks are not put back.

The table gives the probe's figures (R40) on copies of R38's final stage, the worst cell (no
macro) of the lane and of the hi mouth, the signal shapes overlapped with their nets, and the
tracks taken in the hi mouth.

=================== ======== ======== ============ ============ ============== ==========================
Grid                VDD      VSS      Cells (mV)   Mouth (mV)   Overlaps       Tracks in the mouth
=================== ======== ======== ============ ============ ============== ==========================
R38 as signed off   0.544%   0.551%   3.81, 3.86   3.81, 3.86   none           none
A, stacks kept      0.329%   0.321%   1.86, 1.85   0.89, 0.93   13 (6 nets)    as built: 8 M3 and 32 M4
                                                                               crossed by pads
A, by the rule      0.329%   0.321%   1.86, 1.85   1.14, 1.41   4 (1 net)      as built: 4 M3 and 17 M4
                                                                               crossed by pads
B, strap pair       0.329%   0.321%   1.86, 1.85   1.45, 1.56   92 (46 nets)   12 M5 over 8.6 um, 4 M3
                                                                               and 32 M4 crossed by pads
C, halved pitch     0.329%   0.321%   1.43, 1.63   0.93, 0.82   3,792 (1,353   54 M5, 18 M3 and 32 M4
                                                                nets)          crossed by pads
=================== ======== ======== ============ ============ ============== ==========================

With each change the lane's worst node moves to the macros, ``u_sram_a_even_hi`` at 2.30 mV of
VDD and ``u_sram_c_even_lo`` at 2.25 mV of VSS, which none of the changes touch and which stand
0.5 mV inside the 2.8 mV share. These are the figures of R31's estimate on R16's lane (0.33%
and 0.32%), so R31's grid and tree meet the share on the lane's own route once its stacks stay.

The overlaps fall on these layers: A on M3 (6) and M4 (7), all in the hi mouth, which are the
wires the route laid where the stacks had been, and by the rule on M3 (2) and M4 (2). B on M3
(5), M4 (17) and M5 (70), 55 of them in the hi mouth. C on M3 (712), M4 (1,188) and M5 (1,892),
over the whole height of both channels. A strap takes the M5 tracks on which a wire would come
within the layer's spacing of it, over its length. A stack's pads cross M3 and M4 tracks at one
point each. The mouth is x = 44.216 to 63.342 um, y = 70.20 to 76.68 um.

Sign-off's own IR check was run on the copies of A and B (``signoff run --only ir`` with a copy
of the lane's configuration that names the copy's database, output under ``build_ir``)::

   A  pass drop/VDD: 0.329 % (at most 0.4), 2.3 mV at u_sram_a_even_hi.u_macro (40.036, 87.36)
      pass drop/VSS: 0.32143 % (at most 0.4), 2.25 mV at u_sram_c_even_lo.u_macro (4.18, 143.52)
   B  pass drop/VDD: 0.329 % (at most 0.4), 2.3 mV at u_sram_a_even_hi.u_macro (40.036, 87.36)
      pass drop/VSS: 0.32143 % (at most 0.4), 2.25 mV at u_sram_c_even_lo.u_macro (4.18, 143.52)

Its voltage maps on A are identical to the probe's, and on B they differ from them by 0.016 mV
at most. Its power is R38's on both. Both runs end ``SIGNOFF FAIL`` on the pending row
``vrf_lane:ir``, under which nothing fails any more.

For the next closure run, A is the change at the cause. It takes no new metal, and the route has
to clear its markers in the mouth without dropping those stacks. Kept by the rule only, the
mouth stands at 1.41 mV of VSS in the 7.8 um gaps that the second stacks leave, which is still
1.4 mV inside the share. B is a guard for a stack that is dropped anyway. It takes 12 M5 tracks
in front of copy a's pin edge, 1.3 um from the macro, and keeps the mouth at 1.56 mV without the
dropped stacks. C meets the share as well, but takes 54 of the mouth's M5 tracks and overlaps
the wires of 1,353 nets, which the lane's routing cannot spare.

Stacks put back after the routes
--------------------------------

A step after the ECO that puts the dropped stacks back where the routed wires leave room was
tried as well, on the lane's ECO database of R38 (``restore_stacks.py``, which puts a stack back
whole when every shape of its three vias clears every signal shape on its layer). It cannot
mend the mouth::

   restore_stacks: vrf_lane has 27635 of the grid's 27713 supply vias, 78 missing
   restore_stacks: VDD stack at (48.672, 74.520) stays out, a signal wire is within its clearance
   restore_stacks: put back 9 of 32 stacks, 23 kept out by signal wires

================== ============== ==============================
Clearance          Stacks back    Rail stacks of the mouth back
================== ============== ==============================
0.072 um (metal)   9 of 32        0 of 23
0.036 um           9 of 32        0 of 23
none (overlap)     26 of 32       17 of 23
================== ============== ==============================

The nine are the stripe vias of the two macros. Every one of the mouth's rail stacks has a wire
of the later rounds on a track next to it (within one 36 nm pitch of M3 or M4), and six lie under
one. The stacks can go back only with those nets routed again, so the change belongs in the
routing stage's stack drop (A), not after it. The step is not in the flow.

Running the probes
------------------

You run them from the worktree, whose ``build`` holds the copies. The variants' names are
``kept``, ``rule``, ``pair`` and ``channels``::

   trials=$PWD/flow/trials/lane_ir
   python3 $trials/signoff_setup.py build/signoff_lane_ir/ir build/probe/setup
   openroad -python $trials/grid_variant.py build/vrf_lane/6_final.odb kept \
     build/probe/variants/kept.odb --pdn build/vrf_lane/2_pdn.odb
   cd build/probe && THREADS=3 $trials/run_probes.sh kept
   python3 $trials/drop_table.py base=base kept=variants/kept
   openroad -python $trials/rail_spans.py ../vrf_lane/2_pdn.odb variants/kept.odb

The ``base`` folder is the probe of the final database itself (``ir_probe.tcl`` with
``DB=../vrf_lane/6_final.odb OUT=base SPICE=1``). A probe of one net takes about 30 s on three
threads.

Files
-----

All under ``/var/cache/farandole/s14/build_ir``:

==================================================== ==========================================
File                                                 Holds
==================================================== ==========================================
``probe/base/VDD.layers.txt``, ``VSS.layers.txt``    breakdown along the worst rails (R38)
``probe/rail_spans.txt``                             rail ends and gaps of the grid stage, R38,
                                                     A, B and C
``probe/variants/*.cost.txt``                        overlaps and tracks of A (``kept``, and
                                                     ``rule`` by the rule), B (``pair``) and C
                                                     (``channels``)
``probe/variants/*/VDD.voltage.csv``, ``VSS``        the probe's voltage maps of each variant
``probe/drop_table.txt``                             the results table above
``signoff_kept_ir/report.json``                      sign-off's IR check on A
``signoff_pair_ir/report.json``                      sign-off's IR check on B
==================================================== ==========================================

Not checked
-----------

* Every figure was made on copies outside the flow. No variant was routed, so their routes,
  DRC, LVS and timing are unknown, and the signal wires they overlap were ignored.
* Whether the route closes the hi mouth's markers with every stack kept (A) is not known. R37's
  round 2 left nine markers at those stacks.
* The change to the routing stage's stack drop was not written or run.
* The top's share was not run with B or C, whose new pins the top's M6 straps would land on.
* Two-cut stacks were not tried, because the vias take a quarter of the drop and the rail the
  rest. Straps on M6 were not tried, for the reason given under The probe.
* The power is sign-off's of R38, on the register file's typical-only view, so every figure is
  an estimate.
