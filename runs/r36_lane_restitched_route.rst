R36 Lane routed with its scan chains stitched after the tree; the top's ECO and tree reworked
==============================================================================================

This run takes the lane through ``make`` on commit ``7b7d4c0``, which turns on the scan
re-stitch of run R35 (``scan_restitch 1``, ``scan_restitch_slack_cost 2``) in the lane's
settings, through detailed routing and into its ECO, whose repair it changes
(``flow/scripts/eco.tcl``, commit ``38e2845``). It also changes the top's ECO
(``flow/scripts/top_eco.tcl``, commit ``baa2405``) on the evidence of R34's trial, and tries two
changes to the top's tree stage, which were not kept. The lane's ECO had not ended when the
session's runs were stopped, so there is no final lane, no lane sign-off and no new views, and
the top did not run again under ``make``.

Lane
----

The settings change ran the lane's stages again from synthesis. The tree stage's summary
(``reports/cts_summary.txt``) is that of R35's cost-2 trial on R34's placement, line for line: the chains keep their 32 chains and members,
their links grow from 14,870 to 24,420 um and the links within one clock leaf from 1,169 to
2,239; the tree stage put in 2,633 hold buffers. Global routing ended with no overflow, setup
+0.8 ps at ss (``wr_odd_dbg`` into ``u_sram_c_odd_hi``) and hold 0.0 ps at ff, and 712 repair
cells.

The hi channel's mouth, where R34's route stopped (window x 40 to 60 um, y 60 to 80 um, cell
area over the free area after global routing):

============================== ========== ============ ===========
Mouth after global routing     Density    Hold cells   All cells
============================== ========== ============ ===========
R34 (chains from placement)    0.521      163          1,298
R36 (chains after the tree)    0.503      84           1,224
============================== ========== ============ ===========

Detailed routing (five rounds of the settings' list, eight threads):

============ ============ ========= ========= ========= =========
Run          Round 1      Round 2   Round 3   Round 4   Round 5
============ ============ ========= ========= ========= =========
R27          382          3         1         1         1
R34          601          212       183 (stopped)
R36          320          19        5         4         4
============ ============ ========= ========= ========= =========

309 of round 1's 320 markers stood in the mouth (x 40 to 60 um, y 60 to 80 um). The four left
after round 5 are two at the macros' pin edges (an M4 short of ``_14962_`` at
``u_sram_a_odd_lo``, x 27.59 um, and M4 spacing of ``net5760`` at ``u_sram_a_even_hi``,
x 44.12 um), and two M5 spacings between the grid's VDD and the south-edge port nets
``res_data[57]`` and ``operand_b[6]`` at y 0.28 um. The routing stage leaves up to 20 markers to
the ECO, which routes their nets again.

The ECO read the routed lane at -73.0 ps of setup at ss (``dbg_wdata[57]`` into
``u_sram_c_even_hi``'s write data, through an NAND2x1 with 186 ps of slew and the hold buffer
``hold9357``, HB4xp67 at 149.4 ps) and -6.6 ps of hold at ff, with 14 pins over their slew limit.
Its first run repaired setup (84 cells sized up, 2 cloned) and then hold to the 5 ps margin on
every path: 660 hold buffers for 664 endpoints. A probe of the same routed wires found only 57
endpoints below zero at ff (53 of them scan links between two of the lane's registers, one from
a port into a macro and one from a port into a scan input) and 2 at ss; the rest lay between 0
and 5 ps. Those buffers went to both channel mouths, and the ECO's routes stood at 1,667
markers after nine iterations (500 at the lo mouth, x 20 to 30 um, y 70 to 80 um, and 1,071 at
the hi mouth, x 40 to 60 um, y 60 to 80 um) and 1,593 after ten. The run was stopped.

The margin is for flat timing, which sees a partition's ports against the top's wires and tree.
A path between two of the partition's own registers or macros sees the same tree and wires
flat, so it needs none. The ECO (``flow/scripts/eco.tcl``) now repairs hold to zero on every
path, and then to the margin with the paths between the partition's own registers and macros
set aside. On the same route it put in 57 and 5 hold buffers and changed 149 cells on 298
nets (against 747 cells on 1,494 nets).

The ECO's routes of the 298 nets went 6,388, 1,305 and down to 119 markers in round 1, 9 after
round 2, and 7 after rounds 3 and 4 (95 of round 2's 104 markers after eight iterations stood
at the two mouths again: x 45 to 55 um, y 65 to 75 um, and x 25 to 30 um, y 70 to 75 um). It
was stopped in round 5, since two of the seven cannot be routed away:

::

   Metal Spacing  net:VDD net:res_data[57]   (31.536, 0.275) - (31.560, 0.312) on M5
   Metal Spacing  net:VDD net:operand_b[6]   (4.128, 0.275) - (4.152, 0.312) on M5

Both ports are M5 pins on the lane's south edge (x 31.536 to 31.560 um and 4.128 to 4.152 um,
y 0 to 0.24 um), and the middle VDD straps over the lo macro columns that run R31 added
(``macro_middle_straps``) run on M5 at x 31.450 to 31.666 um and 3.964 to 4.180 um from
y 0.312 um to the top: straight over the two pins, 72 nm from their ends. R34's rounds kept
the same two markers. The pin placement keeps clear of the grid's regular straps, which the
grid stops 0.3 um short of an edge where a pin lies closer, but it did not know the middle
straps. It now keeps the same clearance from them (``flow/scripts/place_pins.py``, from the
macros that the floorplan stage records from ``macro_middle_straps``). On the lane's
floorplan and grid stages run by hand (outside ``make``), ``operand_b[6]`` moved to x 4.656 um
and ``res_data[57]`` to x 33.696 um; 108 of the lane's 882 pins moved (57 on the south edge, 51
on the north), by 2.4 um at most, and both middle
straps now run the lane's full height, 0 to 162.54 um, as the regular straps do.

Under ``make`` on the moved pins (commit ``058e0e4``), the lane's tree stage stopped: placement
repair had put a buffer on the scan link into ``load_entry[583]``, and the re-stitch took any
buffer on a link for an error. It now takes such buffers off once the chains are stitched
again, where they drive nothing (``flow/scripts/scan_restitch.tcl``); on that placement it
removed one of two (the other still drives a load). The tree stage then passed: setup -7.5 ps
at ss, hold -8.2 ps at ff, 3,406 hold buffers and 3,128 chains of scan-link hold buffers
(R36's placement: +0.8 ps, -13.5 ps, 2,633 and 2,307); the links within one leaf went from
1,176 to 1,695 (R36: 1,169 to 2,239). The re-stitch gains less on the new placement, which the
next run has to read. Global routing then ended with no overflow, setup +14.8 ps at ss and hold 0.0 ps at ff, with 351 repair cells (R36's placement: +0.8 ps, 0.0 ps, 712); the lane was not routed in detail on it. The other five are M4 spacings and a short at the lo odd and hi even macros' pin edges
(x 27.54 to 27.59 um and 44.05 to 44.15 um), the class of run R20. The ECO stage fails unless its
rounds end without markers, so the lane has no final stage, sign-off or views from this run.
The ECO's new cells still land in the mouths; placing them outside is the next step there.

Top ECO
-------

R34's sign-off trial of the top (R27's lane views, ECO by hand) left three classes, each of
which the ECO's own report showed before its routes:

* Setup -30.8 ps at ss, ``load_slot[2]`` into ``debug_write_odd[0]``, behind the ECO's hold
  buffer ``hold13636`` (HB4xp67: 83.5 ps at ff and 171.5 ps at ss on its routed 7.5 fF). On the
  routed wires before the ECO, the worst hold path through that input's buffer was
  ``l1_hit_reg`` at +4.1 ps at ff against the ECO's 5 ps margin; the four
  ``debug_write_odd`` registers had +32.8 to +51.5 ps. The repair bought 0.9 ps of hold with
  the platform's slowest hold cell, and sign-off then read at least +110.9 ps of hold on every path through it. The
  ECO now takes only the settings' hold cells (``eco_hold_cells``, HB1xp67 for the top): its
  misses on the routed wires are a few ps (-17.6 ps at most with the margin).
* Shift hold -36.8 ps at ff, ``scan_in[135]`` into ``u_lane3/scan_in[28]`` (and three more scan
  inputs into lane 3). The functional constraints give the scan inputs a maximum delay only, so
  the ECO, which times the functional mode, never saw them. After its functional hold repair
  the ECO now gives every scan input the shift constraints' minimum input delay (0 at the
  register nearest the mean arrival of ``clk``; the debug chain's input, named from the shift
  SDC's ``debug_chain``, at ``dbg_clk``'s) and repairs hold once more.
* 42 pins over the 320 ps slew limit at ss after the ECO's routes (up to 347.9 ps at
  ``output9661/A``; ``place5540/A`` at 346.6 ps behind an 82 um wire from a BUFx3), where the
  ECO's repair had found 23 nets over. The ECO now repairs slew and load with a 10% margin
  (``eco_slew_margin``).

The repair step of the changed ECO ran on R34's routed top (R27's lane views, six threads,
outside ``make``): 65 buffers on 59 nets for slew and load (23 nets before), 41 threshold
swaps for setup as before, 135 HB1xp67 hold buffers in the functional pass (R34: 123, of every
size) and 19 more on 9 endpoints in the shift pass, 222 cells on 422 nets in all. Its routes
were stopped in round 1: the 14th iteration alone took 90 min on one thread (69 to 50 markers),
and every marker after 12 iterations (152) stood in the north strip above the mask, x 180 to
210 um, y 170 to 190 um. So the change is not yet judged on routed wires.

Top tree stage (trials, not kept)
---------------------------------

Two changes to the top's tree stage were tried on R34's placement and R27's partition views
(``top_cts.tcl`` by hand, outside ``make``), to take clock cells out of that strip:

======================================== ======= ========= ========= ======== ======= ========
Tree stage, R34's placement              Target  Balance   Setup     TNS      Hold    Hold
                                         ss ps   cells     ss ps     ss ps    ff ps   buffers
======================================== ======= ========= ========= ======== ======= ========
R34 (BUFx4 chains, drivers at the port)  598.5   841       -19.2     -317.7   +0.7    2,930
HB4xp67 chains (56 ps step), reach 10 um 630.8   483       -50.8     -799.6   -10.8   3,323
Branch drivers 10 um toward their loads  602.8   845       -13.8     -257.9   +0.8    2,861
======================================== ======= ========= ========= ======== ======= ========

The HB4xp67 chains took 43% fewer delay cells, but their coarser step put the tree's head one
cell later (the target 32 ps later), the skew at ss from 43.7 to 53.8 ps and hold at ff to -10.8
ps after repair. Moving the branch drivers toward their loads changed the strip's clock cells
from 55 to 53 tree buffers and 98 to 96 delay cells (x 180 to 210 um, y 175 to 188 um, 1,364
cells, 0.54 of the area): the strip is filled by the issue stage's logic and slot registers
(about 170 of its 210 um2), not by the tree. Neither change is kept. The strip's own density,
and the detailed router's single-thread iterations there, are the next cause to take on.

Sign-off
--------

No sign-off ran in this run: the lane's ECO did not end, and the top did not run again. The
mask's ECO stage runs again at the next ``make`` (``eco.tcl`` changed), so it needs its
sign-off again too.
