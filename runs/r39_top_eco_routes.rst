R39 Top ECO on the final partition views
========================================

This run takes the top through its ECO on the partitions' views of their final stages (the
lane's of R38 after its threshold step, the mask's of R38), writes the partitions' hand-off
views from their final stages and sign-off's extraction, and runs the own checks that need no
top final. The top's stages up to detailed routing are those of R37, placed, clocked and routed
on views of the lane written from its global route (``VIEW_DIR``, outside the repository),
whose LEF is byte for byte the final lane's and whose Liberty differs in its timing tables only.
Its ECO ran under ``make`` on commit ``8c2e1de``'s scripts (the script was committed unchanged
during the run), with a trial beside it outside ``make``.

The ECO's repair
----------------

Two causes that R38 found in the partitions' ECO held for the top's too, and the top's ECO now
acts on both:

* The repair's incremental global route drops the detailed wires of every net that the repair
  touched, also where it put the net back as it was. The ECO now sets every detailed wire aside
  before the repair and puts it back on every net whose cells and pins are unchanged, and it
  routes again the nets whose pins changed.
* ``eco.sh`` runs a threshold step after the routes when setup is short at SS. The top's ECO
  script had no such step and would have repaired the routed database once more in its place.
  It now has its own, which skips the repair's last gasp. On a trial on the routed top (before
  any ECO) the step with the last gasp sized two cells up and swapped the pins of two more, and
  its guard stopped it::

     Error: top_eco.tcl, 10 the threshold step changed place4514 beyond its threshold

  Without the last gasp it swapped 63 cells and changed nothing else (setup -77.2 to -20.7 ps at
  SS on the routed wires, in one minute).

The repair on the routed top (R37's route, 0 markers)::

   routed: setup at ss -77.2 ps, hold at ff -16.0 ps
   routed: 253 pins over their slew limit
   [INFO RSZ-0038] Inserted 70 buffers in 61 nets.
   [INFO RSZ-0046] Found 236 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 249 hold buffers.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   repair changed 344 cells on 666 nets and swapped the threshold of 27
   put back the detailed wires of 22066 nets that the repair left alone

Setup stops at -20.7 ps at SS on ``scan_out[46]`` in functional mode, against the one-period
bound that the functional constraints give the unsampled scan outputs. The chain's end leaves
lane 1's ``scan_out[3]`` 727.3 ps after the lane's clock pin and crosses about 200 um of the die to
the east edge through eight buffers (BUFx12f and BUFx16f, SLVT already), with 165 ps of wire
delay. Threshold swaps cannot mend it. The bound is the project's own, and it is not changed in
this run, because the functional constraints are an input of every top stage.

Where the new cells go
----------------------

The ECO's 343 new and moved cells (271 of them HB1xp67 hold buffers) sit almost all in the
north strip between the partitions and the north pins (y above 174.96 um), the top's only room
for the port logic of the issue and load interfaces::

   bin (25 um x 16 um)   new cells
   x 175, y 176          62     (over the mask partition)
   x 200, y 176          33
   x 300, y 0            30     (south strip)
   x 225, y 176          28
   x 275, y 176          25

The strip over the mask already holds the tree's delay chains, where every marker of the top's
route and ECO has stood since R34.

The ECO's routes
----------------

The ECO's routes ran in the rounds of the top's settings (three rounds of 16 iterations, eight
threads). Round 1 stopped once on a pin without an access point (``match_c[1]_reg/D``, DRT-1231)
and ran again without that net's wires. A trial outside ``make`` ran the same ECO with the hold
margin of the top's settings at 0 ps instead of 5 ps (``SETTINGS_TRIAL``), which halves the
changes (86 and 12 hold buffers against 249 and 22)::

   repair changed 171 cells on 328 nets and swapped the threshold of 27

=================================== ============ ============ ==================================
ECO                                 Changed      Round 1      Round 2
=================================== ============ ============ ==================================
hold margin 5 ps (``make``)         344 cells    58 markers   58, 58, 58, 58 (stopped)
hold margin 0 ps (trial)            171 cells    50 markers   stopped at its start
=================================== ============ ============ ==================================

Round 1's markers after each of its 17 iterations, once it ran again without the net of the pin
without access, were::

   5795 2356 2095 1494 1231 1152 951 792 672 486 276 177 116 110 78 59 58    (margin 5 ps)
   5330 2090 1834 1413 1108 951 829 761 535 505 333 182 173 135 86 72 50     (margin 0 ps)

Every marker of both lies in the north strip between x = 175 and 225 um, above the mask
partition and the west end of lane 2 (46 and 11 of the 58 in the two 25 um bins, 20 and 29 of
the 50), among them::

   Short  net:_00845_ net:u_issue.iss_src_a_q\[2\]  (207.5760, 182.5390) - (207.5940, 182.5790) on Layer M3
   Short  net:_02665_ net:net4481                    (203.2510, 181.3140) - (203.3150, 181.3320) on Layer M2
   Short  net:mask_be\[37\] net:net5022             (203.6530, 180.8160) - (203.9390, 180.8400) on Layer M4

by type 14 M3 shorts, 12 M4 end-of-line keep-outs, 7 M2 and 7 M4 shorts and 6 M3 spacings. The
cell area there is not the cause: in 5 um bins it rose from 0.66 to 0.69 at most. Halving the
hold buffers moved the markers but kept their number, so the strip's wiring between the north
pins, the issue logic and the mask's north pins is what the routes cannot rebuild once the ECO
reroutes its nets there. Round 1's iterations 15 and 16 each took 40 to 70 min on one thread in
this spot, and round 2 held at 58 markers for four iterations, so both runs were stopped. The
next step acts on the strip before the ECO: hold at the port registers there mended by their
clock arrival in the tree stage rather than by buffers, and the strip's routing demand read from
the top's global route congestion map beside the mask's north pins.

What was not run
----------------

* No top final stage, no top sign-off, no flat timing and no scan shift on final netlists were
  run, because the top's ECO routes did not end in time. The top's views were not written.
* The partitions' own checks ran on their final stages (SLVT share and scan chains pass; the
  lane's clock-pin slew check fails as in R38). The partitions' views were written from their
  final stages and sign-off's extraction of R38 and pass the views check and the pin-table check
  (33 items). Their agreement with flat timing was not checked, because it needs the top final.
