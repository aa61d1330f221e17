R38 Lane ECO: via tracks at the macros' edges closed, untouched wires kept, a second pass
========================================================================================

This run takes the lane's ECO of R37 (on the routed lane of R37, kept in the build folder: six
rounds from 176 to 2 markers, -40.4 ps of setup at ss and -23.3 ps of hold at ff on its wires)
from one short that stood through six rounds to routes without markers, and changes the ECO at
three causes that its reports and a probe showed. Every lane ECO below ran by hand with
``flow/scripts/eco.sh`` on eight threads (the count that ``make`` gives it) in a folder of its
own, on a copy of the routed lane and with a copy of ``flow/scripts/eco.tcl`` beside the
committed platform, settings and constraints. The last of them ran the code of commits ``33fe2b7`` (repair and routes) and ``76ecf45``
(threshold step), comments aside; its outputs were put into the build folder with
the stamp that ``flow/stage.py`` computes for the stage's committed inputs and command, and the
final stage and sign-off ran on them under ``make``. The mask's ECO ran under ``make`` after
each change.

Via tracks at the macros' edges
-------------------------------

R37's last short (``_15005_`` at ``u_sram_a_odd_lo``, x 27.586 um) and the route's own last
markers (``net2903`` at x 27.586 um, ``u_load_merge.gen_entry[2].u_gate.enable`` at x 44.116 um)
are all M4-M5 vias in the macros' edge strips. The register file's abstract obstructs M4 from
0.1 um inside the pin edge, and ASAP7's M4-M5 via has an M4 pad 46 nm wide, so on the M5 track
at 27.564 um (lane coordinates, the lo R0 copies) the pad ends at 27.587 um, 1 nm into the
obstruction, and on the track at 27.516 um 47 nm short of it, where M4's wide-metal rule asks
72 nm (the obstruction is 8.16 um wide). The hi MY copies have the same two tracks at 44.124
and 44.172 um. Detailed routing reported these vias as markers and kept them, round after
round, where the channel mouths leave it no other way.

The ECO now closes those two M5 tracks along each macro's height, each with an obstruction one
wire wide (``block_pin_free_edges``), so that the wires beside them keep the minimum spacing
(R37's closure of the strip's whole width was a wide shape, and the M5 wires beside it took the
72 nm rule: 11 markers at the a copies' lower corners). On the same repair (189 changed cells):

============================================ ========================== ===============================
ECO                                          Routes (markers per round) Last markers
============================================ ========================== ===============================
R37: strip's M5 closed 2 um short of corners 1, 1, 1, 1, 1, 1           ``_15005_`` M4 short, x 27.586
nearer M5 track closed (12 tracks)           1 (stopped)                ``net5344`` M4 spacing, pad to 27.539
both M5 tracks closed (24 tracks)            0                          \-
+ untouched wires kept (below)               3, 1, 1, 1, 1 (stopped)    M4 spacing at the foot, y 73.416
+ M4 track at each foot and head closed      2, 0                       \-
============================================ ========================== ===============================

With both tracks closed, round 1 of the routes ended without markers. The M4 track directly
below and above each macro (y 73.404 um under the a copies) lies within the same 72 nm of the
obstruction's foot and head, and the fourth trial's routes stopped on an M4 wire there
(``even_write_data[82]`` under ``u_sram_a_even_hi``, rounds 3 to 5), so the ECO closes that
track too, along the obstruction and 72 nm beyond its ends (16 tracks on the lane, one track
shared between stacked copies). The last trial's round 1 left two shorts of ``net3674`` (a kept
net that round 1 had moved onto the M3 track that straddles ``u_sram_a_even_hi``'s right edge,
x 44.208 to 44.226 um), which round 2 cleared. A trial that also closed the M2 and M3 tracks
along the macros' edges was stopped in its first round when the run above had ended, and is not
in the flow.

Untouched wires kept
--------------------

The route with both tracks closed read -45.5 ps of setup at ss after the ECO (``dbg_wdata[45]``
into ``u_sram_c_even_hi``), worse than before it, although the repair had stopped at -0.7 ps.
The NAND2x1 of that path drove 21.3 fF against 12.6 fF before: its net ``_14993_`` (from the
lo channel at x 22.6 um to its buffer ``detour_136`` in the hi mouth) had been routed again in
106 um against 50 um. None of its three cells had changed. A probe of the repair step found
that the incremental global route at its end (``global_route -end_incremental``) dropped the
detailed wires of 50 nets besides the 371 that the ECO routes again, ``_14993_`` among them, and
also ``_15005_`` and ``net5344``, the nets of the markers above: nets that the repair had tried
to change and put back as they were. OpenROAD's incremental global route routes such nets
again and removes their detailed wires. The ECO now sets every detailed wire aside before the
repair (its timing reads the extracted wires of the routed database) and puts it back after
the incremental global route on every net whose cells and pins are unchanged (26,669 nets on the committed ECO);
the nets of new, moved, resized or mirrored cells, the nets whose pins changed (the repair's
pin swaps, which the ECO had not counted: 10 nets on the third trial's repair, 381 in all there, and 383 on the committed one's) and the marked nets are routed again. Setting
the wires aside inside the incremental session instead marked every net for routing and failed
(``GRT-0232``, congestion too high).

Setup repair
------------

Without its last gasp, the setup repair stopped at -0.7 ps
(``u_load_merge.gen_entry[9].keep_entry[39]_reg/D``, 3 endpoints); with it, at +1.0 ps (13
cells sized up, 6 pin swaps). The ECO now keeps the last gasp.

ECO result
----------

The committed ECO's routes end without markers in two rounds, and the routed lane reads:

=================== ========= ============= =========
                    Before    Both tracks   Committed
=================== ========= ============= =========
Setup at ss (ps)    -40.4     -45.5         -20.9
TNS at ss (ps)      \-        -160.7        -151.3
Hold at ff (ps)     -23.3     -1.1          -1.7
Hold at ss (ps)     \-        +5.7          +5.2
Pins over slew      16        0             0
=================== ========= ============= =========

("Both tracks" is the third trial above, without the kept wires.) The repair put in 11 slew
buffers on 7 nets, sized 13 cells up, swapped the pins of 6, and put in 132 and 23 hold buffers
(HB1xp67) and 3 and 6 more at the loads, with 3,659 nets of paths under 150 ps of setup kept from
the hold repair.

The -20.9 ps is ``ld_slot[1]`` into ``load_entry[83]``: the repair sized ``place3835`` up from
BUFx5 to BUFx12f, which moved it 2.3 um, and its routed output (121 um, 24 loads) and input gave
40.5 and 51.3 ps of wire, against the global-route estimate on which the repair had put the path
at +1.0 ps. The hold miss (-1.7 ps at ff) is ``load_entry[109]_reg`` into
``u_operand_c.operand_register[89]_reg``, a path inside the lane that the repair had taken to
zero. The repair times the nets it changes on global routes, and detailed routing lengthens
them in the channel mouths.

A second pass of the ECO on these routes was tried (a copy of ``flow/scripts/eco.sh`` that runs
the repair again on the first pass's routed database, with its marker report): its repair sized
2 cells, cloned 1, swapped 2 and added 3 hold buffers (8 cells, 20 nets, setup +0.2 ps at its
estimate), but its routes started at 503 markers in the hi mouth and went through 18 iterations
and two rounds to 0, moving kept wires there: -18.9 ps of setup at ss, TNS -441.6 ps, -1.8 ps of
hold at ff and 6 pins over their slew limit. It is not in the flow.

Threshold step
--------------

ASAP7's SLVT cells share their LVT twins' layout (the same pins and outline), so a swap of
threshold needs no new wire. The ECO now ends, when its routes miss setup, with a step that
swaps thresholds on the routed database with its extracted wires (``ECO_STEP=threshold``),
keeps the cells of paths under 25 ps of hold slack at ff as they are (6,270 cells; a swap speeds
the short paths through a cell too, and the setup path into ``load_entry[83]`` shares its last
gate with ``ld_data[83]``'s hold path), and fails if any cell moved, turned or changed beyond
its threshold; the result is timed again. The step needs the incremental global route open
(the swap reports its nets to it, and crashed in ``GlobalRouter::addDirtyNet`` without it), and
never ends it.

Its first two trials (12 swaps without the hold guard, 19 with it) read +3.3 and +3.5 ps of
setup, and the first -18.4 ps of hold at ff, but on databases whose swapped cells' nets had lost
their detailed wires: the swap drops them. Sign-off's LVS on the second found 54 nets open
(``ld_slot[1]``: ``_23673_/A on M1 ... does not reach port ld_slot[1]``), and its run was
stopped; those figures time nets without wires and are void. The step now sets every wire aside
before the swap and puts it back after it (commit ``76ecf45``); on the same routes its 19 swaps
give, with no net left without its wire:

=================== ========= ==========
                    Routes    Committed
=================== ========= ==========
Setup at ss (ps)    -20.9     +0.8
TNS at ss (ps)      -151.3    0
Hold at ff (ps)     -1.7      -1.7
Hold at ss (ps)     +5.2      +5.2
Pins over slew      0         0
=================== ========= ==========

The hold miss left is the scan link ``load_entry[109]_reg`` into
``u_operand_c.operand_register[89]``'s scan input.

Final stage and sign-off
------------------------

The final stage ran under ``make`` first on the ECO of ``33fe2b7`` (before the threshold step:
25,818 cells, 4,666.8 um2, utilization 0.649, 0 router violations), and
``signoff run signoff/vrf_lane.toml --record`` on it gave::

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row vrf_lane:lvs: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row vrf_lane:electrical: remove the row
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.021081 ns (at least 0), ld_slot[1] to load_entry[83]_reg/D; 32 of 14829 endpoints miss, by 0.156 ns in all
           fail hold/func/FF: -0.001715 ns (at least 0), load_entry[109]_reg/QN to u_operand_c.operand_register[89]_reg/SI; 3 of 14829 endpoints miss, by 0.001937 ns in all
           fail hold/shift/FF: -0.001715 ns (at least 0), load_entry[109]_reg/QN to u_operand_c.operand_register[89]_reg/SI; 3 of 14829 endpoints miss, by 0.001937 ns in all
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row vrf_lane:routing: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.54443 % (at most 0.4), 3.81 mV at _23509_ (45.684, 74.52)
           fail drop/VSS: 0.55129 % (at most 0.4), 3.86 mV at _23508_ (45.684, 74.25)
   PASS  drc          3 of 3 items passed
   OPEN  clocks       8 of 10 items passed
           fail port_skew/func/SS/clk: 0.073462 ns (at most 0.05555), u_operand_b.operand_register[59]_reg/CLK at 0.4785, mean 0.4051; 12 of 5276 port registers over
   SIGNOFF FAIL vrf_lane (not signed off): 22 passed; failed: routing, lvs, electrical; open: ir, slack, clocks

So routing, LVS, DRC and the electrical checks pass on the lane for the first time since its
first pass (R16), and their pending rows are removed; the run was repeated on the changed
pending list, which ended::

   SIGNOFF OPEN vrf_lane (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
 Setup at sign-off reads within 0.2 ps of the ECO's own report
(-21.1 against -20.9 ps). IR drop on the lane's own route with R31's grid and tree is 0.544% and
0.551%, worst in the hi channel's mouth at the foot of ``u_sram_a_even_hi`` (R31's estimate on
R16's lane 0.33% and 0.32%); port registers' clock arrival is 73.5 ps from the mean at ss
against 55.6 ps.

Then on the ECO with the threshold step (``76ecf45``; +0.8 ps of setup, -1.7 ps of hold at ff
in the final stage's own timing; picture ``vrf_lane_route.png``)::

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.001715 ns (at least 0), load_entry[109]_reg/QN to u_operand_c.operand_register[89]_reg/SI; 3 of 14829 endpoints miss, by 0.001937 ns in all
           fail hold/shift/FF: -0.001715 ns (at least 0), load_entry[109]_reg/QN to u_operand_c.operand_register[89]_reg/SI; 3 of 14829 endpoints miss, by 0.001937 ns in all
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.54443 % (at most 0.4), 3.81 mV at _23509_ (45.684, 74.52)
           fail drop/VSS: 0.55129 % (at most 0.4), 3.86 mV at _23508_ (45.684, 74.25)
   PASS  drc          3 of 3 items passed
   OPEN  clocks       8 of 10 items passed
           fail port_skew/func/SS/clk: 0.073462 ns (at most 0.05555), u_operand_b.operand_register[59]_reg/CLK at 0.4785, mean 0.4051; 12 of 5276 port registers over
   figures: ... cell_area_um2=4666.8 wire_length_um=3.1297e+05 power_mw=99.627 period_ns=1.111 setup_slack_ns=0.000621 hold_slack_ns=-0.001715 ...
   SIGNOFF OPEN vrf_lane (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at sign-off (+0.6 ps at ss, against +0.8 ps in the final stage's own timing); the
lane's open items are hold at ff (-1.7 ps on three scan inputs), IR drop and port-register skew,
each in ``signoff/pending``. The lane's SLVT share is 0.10% (26 of 25,818 cells).

``make checks-partitions PARTITION_LEVELS=vrf_lane`` fails its clock-pin slew check: 144.4 ps at
tt at ``clkbuf_0_clk/A``, 77 of 9,230 tree pins over 60 ps (SLVT share, scan chains and
utilization pass). The lane's pin table was written again from the final database
(``doc/pins/vrf_lane.txt``; 108 rows had moved since the pins of R37) and its check passes. The
lane's views for the top were written from this final stage (``make
build/vrf_lane/abstract/vrf_lane.lef``).

Mask
----

Each ECO change re-ran the mask's ECO under ``make``. With the wires set aside and put back,
its ECO and final stages give the netlist and DEF of R37 byte for byte, while the GDS, SPEF and
database differ in their order, so the mask was signed off again on them::

   SIGNOFF PASS vrf_mask: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures of R37 (setup +24.6 ps at ss, hold +2.8 ps at ff, 7.10 mW, 4,001.6 um2), and
``make checks-partitions PARTITION_LEVELS=vrf_mask`` passes (51.9 ps at tt on 6,909 tree pins).
Its views were written again.

Not done
--------

* The lane does not sign off: hold -1.7 ps at ff on three scan inputs, IR 0.544% and 0.551%
  against 0.4%, port-register skew 73.5 ps against 55.6 ps, and the own clock-pin slew check.
  The ECO's changed nets lose about 20 ps between the repair's global-route estimate and their
  detailed routes in the channel mouths; the threshold step takes it back for setup, and a
  second pass of repair and routes did not.
* The top's ECO started under ``make`` on the lane's views of its final stage before the
  threshold step (R37's routed top, ``VIEW_DIR`` as in R37 for the stages before it). On the routed wires and the lane's final views it read -77.2
  ps of setup at ss (a path inside the debug core's field clock branch), -16.0 ps of hold at ff
  and 253 pins over their slew limit; its repair put in 70 buffers on 61 nets, swapped the
  threshold of 30 cells (setup to -20.7 ps, ``scan_out[46]``), and 249 and 22 hold buffers: 344
  changed cells on 666 nets. Its routes stood at 97 markers after the twelfth iteration of
  round 1 when the session's runs were stopped; the top has no final stage or sign-off from
  this run.
* Flat timing, scan shift on the final assembled netlist and ``make views`` were not run.
* Noticed and left alone: the M2 and M3 tracks that straddle or touch the macros' edges
  (``net3674``'s shorts of the last trial's round 1) are not closed; the lane's 37 clock nets
  over 62 ps at ss are driven by ``ICGx1`` clock gates, which the ECO does not size.
