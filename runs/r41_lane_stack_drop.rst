R41 Lane route with the stack drop kept off the rail ends and the macros' stripe vias
=================================================================================

The lane's IR drop of run R38 (0.544% on VDD and 0.551% on VSS against the lane's 0.4% share)
comes from the routing stage's stack drop. Run R40 found that R37's third round dropped 23 rail
stacks and 9 macro stripe vias in the hi channel's mouth, so the mouth's M2 rails were fed from
the east only, with their ends up to 11.1 um from a stack. This run changes the stack drop and
routes the lane again in detail from the current global route.

Every step ran by hand outside ``make``, in a build folder of its own
(``/var/cache/farandole/s14/build_stack``), on four threads (``make`` gives the lane's routing
eight). The change is not in the flow: it is kept as a patch against the routing stage's
``flow/scripts/stacks.tcl`` in ``flow/trials/stack_drop/stacks.diff``, since it starts every
level's routes again under ``make``. The route ran with ``flow/scripts/route_rounds.sh``
on a copy of the lane's ``5_1_global.odb`` and was stopped at the start of its fourth round
because of the session's deadline.

Change
------

With the patch, ``drop_stacks_near_markers`` (``flow/scripts/stacks.tcl``)

* never drops a ``macro_stripe_v45`` via,
* keeps the stack nearest each end of an M1 or M2 rail when the nearest stack that would remain
  of its net on that rail is more than 3.888 um (one strap pitch) from that end, and
* keeps the last stack of every rail, as before.

Only stacks with a via from M2 count as a rail's stacks. A marker that only a kept stack can
cure stays for the later rounds and for the ECO. The proc prints what it kept::

   dropped 42 supply vias and patches beside 11 markers
   kept 9 stacks at rail ends and 7 macro stripe vias beside the markers

R37's drop at the same point took 76. The 9 rail stacks are the ones that R40 found the rule
would keep, one for each of the nine rails of the mouth.

Route
-----

====== ======= ======= ======= ======= ======= =======
Run    Round 1 Round 2 Round 3 Round 4 Round 5 Round 6
====== ======= ======= ======= ======= ======= =======
R37    176     11      2       2       2       2
R41    176     11      5       \-      \-      \-
====== ======= ======= ======= ======= ======= =======

Rounds 1 and 2 came out as R37's. Round 2 ran again four times without the wires of a pin that
had no access point, as in R37. Round 3 started on the changed drop and left five markers
(``reports/route_drc_round3.rpt``)::

   Short          inst:u_sram_a_odd_lo.u_macro net:net2903   (27.5860, 80.1600) - (27.5870, 80.1840) on Layer M4
   Metal Spacing  inst:u_sram_a_even_hi.u_macro net:u_load_merge.gen_entry\[2\].u_gate.enable  (44.1160, 80.2560) - (44.1490, 80.2800) on Layer M4
   Metal Spacing  net:_02068_ net:VSS  (47.8650, 74.2330) - (47.8800, 74.2670) on Layer M3
   Metal Spacing  net:_00800_ net:VDD  (48.6540, 73.9630) - (48.6630, 73.9970) on Layer M3
   Metal Spacing  net:_00800_ net:VDD  (48.6540, 74.5030) - (48.6630, 74.5370) on Layer M3

The first two are R37's last two, the M4-M5 vias at the macros' pin edges that the ECO's closed
via tracks clear (run R38). The other three are M3 spacings between a signal wire and the M3 pad
of a kept rail stack: VSS at x = 47.856 um and VDD at x = 48.672 um, the stacks nearest the open
end of the mouth's rails. The same three stood in round 2's report, so they are the markers that
the rule holds. Two rounds were not run, so it is not known whether the router moves
``_02068_`` and ``_00800_`` off those pads. Five markers is a route that the flow's ECO takes.

Rail spans and IR drop
----------------------

``rail_spans.py`` on round 3's database against the grid stage's::

   reading ../vrf_lane/2_pdn.odb
   920 rail segments, 0 without a stack, 0 with an end more than 3.888 um from its nearest stack
     longest end: VDD y 162.000 x 0.000 to 71.712, 3.600 um; largest gap 3.888 um
   reading ../vrf_lane/5_route.odb
   920 rail segments, 0 without a stack, 0 with an end more than 3.888 um from its nearest stack
     longest end: VDD y 162.000 x 0.000 to 71.712, 3.600 um; largest gap 7.776 um

The 7.776 um gaps are those that the dropped second stacks leave inside the mouth's rails.

The probe (``ir_probe.tcl``) ran with sign-off's resistances, sources and instance power of R38
on round 3's database. R38's power belongs to its ECO and final stage. 175 of its 25,830
instances are not on this route, so their power is left out, and the cells that both share
take R38's figures. The figures are an estimate for that reason, and because the macros' power rests
on their typical-only view.

=========================== =============== =============== ==========================
Database                    VDD             VSS             Worst cell of the hi mouth
=========================== =============== =============== ==========================
R38 final (sign-off)        0.544%, 3.81 mV 0.551%, 3.86 mV 3.81, 3.86 mV
R40, stacks by the rule     0.329%, 2.30 mV 0.321%, 2.25 mV 1.14, 1.41 mV
R41 route, round 3 (probe)  0.33%, 2.30 mV  0.32%, 2.25 mV  1.21, 1.52 mV
=========================== =============== =============== ==========================

The lane's share is 0.4% (2.8 mV). The worst nodes are the macros again, ``u_sram_a_even_hi``
(2.30 mV of VDD, x 40.036 um, y 87.36 um) and ``u_sram_c_even_lo`` (2.25 mV of VSS, x 4.18 um,
y 143.52 um). In the mouth the worst cells are ``clkbuf_2_0__f_u_operand_a.operand_clk``
(1.21 mV of VDD) and ``clock_detour_0`` (1.52 mV of VSS).

Not run
-------

* Rounds 4 to 6 of detailed routing were not run. The route was stopped as round 4 loaded, and
  its database is round 3's.
* No ECO, final stage or sign-off ran on this route, and its timing was not read.
* Everything ran outside ``make`` on four threads, so the stage has no stamp.
* The IR figures use R38's power on a different route, so they are estimates.
