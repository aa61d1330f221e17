R47: debug write data over two cycles, and the lane's mouths in detailed routing
================================================================================

This run took the lane from its floorplan to detailed routing under ``make`` (8 threads), and
the top from its floorplan to global routing under ``make`` (4 threads) on the lane views of R46
(``VIEW_DIR``). Both ran on the constraints of commit ``918499e``, which times the debug write
data over two cycles. The lane's macro rows are back at a 71.28, b 99.36 and c 127.44 um, the
rows whose detailed routing ended at 4 markers in R46.

Cause
-----

On R46's routed lane the worst setup paths ended at the macros' write data. The path from
``dbg_wdata[53]`` into ``u_sram_a_even_lo`` read -105.5 ps at ss before the ECO, and the path
from ``wr_even_dbg`` into ``u_sram_c_even_lo`` -94.7 ps. Both ran through hold buffers that the
repair had put after each port's NAND2 and after the OAI21 that takes the write data to the
macros, on nets that the strobe shares with the data:

.. code-block:: text

   480.0  957.0 v input external delay
    47.2 1007.6 v input5394/Y (BUFx2_ASAP7_75t_L)
    41.5 1078.5 ^ _25846_/Y (NAND2x2_ASAP7_75t_L)
   132.1 1211.3 ^ hold9392/Y (HB4xp67_ASAP7_75t_L)
   116.0 1328.9 ^ hold6595/Y (HB4xp67_ASAP7_75t_L)
    45.7 1375.2 v _25977_/Y (OAI21x1_ASAP7_75t_L)
   141.7 1519.1 v hold6596/Y (HB4xp67_ASAP7_75t_L)
         1519.8   data arrival time (required 1414.4, slack -105.5)

The buffers answer ``dbg_wdata``'s minimum input delay of -20 ps. The top's access field
register that drives the port loads when a debug access starts and holds until the access ends,
so the constraints now time the path over two cycles and move its hold check to the edge before
the launch (Partition budgets, Debug write data). An assertion bound into the debug core
(``make wdata-hold``, in ``make ci``) checks on every run of the top-level testbench that the
register keeps its value across both edges of every debug vector write cycle: 515 even-bank and
289 odd-bank write cycles, no miss. It fails on two copies of the debug core that load the data a
cycle late or clear it at the end of the write, which both pass the testbench without it. A debug
mask write can come in the first cycle after the register loads, so the top's path into the mask
partition keeps one cycle.

Sign-off's constraint check rejected a false path on the port's hold in scan shift ("64 ports
are timed against a clock for setup, with hold cut", in an early run on the lane's placement), so
shift keeps the one-cycle check. The routing stage and the ECO now give each ``dbg_wdata`` port
that misses it a delay cell on its own net, after its input buffer, which delays no other input.

Lane
----

================================================= ========== ==========
Lane, macro rows at 71.28 um                      R45        R47
================================================= ========== ==========
Tree stage, setup at ss after repair (ps)         -12.1      -6.7
Tree stage, hold at ff after repair (ps)          -8.6       -5.0
Global route, setup at ss after repair (ps)       -60.5      -4.1
Global route, hold at ff after repair (ps)        -19.6      -8.5
Cells added by the global route's repair          741        532
Delay cells on the dbg_wdata nets                 \-         64
Overflow                                          0          0
================================================= ========== ==========

The global route's worst setup path is now ``sel_exec_c[2]`` into the load merge (-4.1 ps), and
no write-data path is among the worst. The one-cycle hold check at the ``dbg_wdata`` ports reads
+29.8 ps at ff at worst after the delay cells (HB4xp67, about 92 ps at ff on placement estimates).

Detailed routing did not follow. Round 1 counted 27,348, 12,795, 12,914, 6,564 and, at its
ninth and tenth counts, 3,966 and 3,729 markers, where R45's route of the same rows stood at
691 and 220 at the ninth and eleventh. At the ninth count 2,713 markers stood in the hi
channel's lower mouth and 1,252 in the lo one (x 40 to 64 and 8 to 32 um, y 52 to 82 um), on M2
to M4, with detour nets named 960 times among their sources. The stage was stopped there. The 10 um under each mouth
held more cells after global routing than R45's: 675 and 660 against 577 and 552, among them 42
and 35 clock balance cells against 13 and 7 and 73 and 49 hold buffers against 27 and 18, and the
global routes through the window around each mouth's foot grew by about a fifth on every layer.

Top
---

The top ran to global routing on the same constraints, with the debug write data over two cycles
into the lanes and one cycle into the mask partition.

=============================================== ============= ==============
Top                                             R46           R47
=============================================== ============= ==============
Placement setup at ss (ps)                      -23.7         -29.4
Tree stage setup at ss / hold at ff (ps)        -10.9 / -25.1 -8.1 / -28.4
Tree stage hold buffers                         5,059         5,387
Global route, setup at ss after repair (ps)     -57.2         -134.7
Worst path other than a lane scan output (ps)   -26.0         -4.3
Global route, hold at ff after repair (ps)      -4.2          -4.3
Overflow                                        0             0
=============================================== ============= ==============

The worst paths are still the lanes' scan outputs against their functional bound (lane 0's
``scan_out[41]``, -134.7 ps), the view artefact that ``signoff/pending`` describes. The worst
other path runs from ``u_issue.g_slot[7].dst_q[0]`` into the mask partition (-4.3 ps), and
``access_wdata`` no longer appears among them. The top was not routed in detail.

A density cap on the north strip over the mask partition, tried in global placement with
partial blockages beside the fences, stopped the placer in the write strobes' fence regions
(``GPL-0304``, with the target density adjusted to zero in each region), so it was taken out
again.

Lane trial: half the sites under the mouths kept free
------------------------------------------------------

The trial capped global placement at half the sites in the 14 um under each channel's mouth
(x 8.36 to 27.49 and 44.22 to 63.34 um, y 56.0 to 70.2 um) with partial blockages, which are
removed before legalization (``flow/trials/lane_mouth_density/mouth_density.diff``, which applies
at ``918499e``). It ran from the floorplan under ``make`` in a worktree on 8 threads.

=============================================== ================= =================
Lane after the tree stage                       R47               trial
=============================================== ================= =================
Cells under the lo / hi mouth (y 56 to 71.28)   992 / 972         539 / 502
Cells in the north rows (lo / middle / hi)      336 / 265 / 308   517 / 350 / 444
Cells in the south under the outer columns      901 / 907         1,364 / 1,287
Clock balance cells                             963               495
Hold buffers                                    2,194             2,933
Setup at ss / hold at ff after repair (ps)      -6.7 / -5.0       -0.9 / -7.3
=============================================== ================= =================

The cells left the mouths for the south region under the outer macro columns, as intended, but
the tree stage then added 739 more hold buffers and the north rows took about 400 more cells.
Global routing overflowed in 36 places, all over the middle column's upper end and the north rows
(x 24 to 44 um, y 152 to 164 um), on nets of the load merge's clock gates, ``sel_load_c`` and
upper detours, and the stage stopped. The cap stays out of the flow.

Lane trial: the debug write data's pins over the middle column
--------------------------------------------------------------

Of the hi mouth's markers, most stood where the bottom detours from the lo channel enter the hi
channel. On R46's trial route 116 of the 133 such nets came from the NAND2 gates of the hi half's
debug write data, which the placer had put in the lo channel near the ``dbg_wdata`` pins on the
lo half's part of the north edge. The trial moved the 64 ``dbg_wdata`` pins into the middle group
of the north edge, over the middle macro column
(``flow/trials/lane_debug_pins/debug_pins_middle.diff``, which applies at ``918499e``), and ran
from the floorplan under ``make`` in a worktree on 8 threads.

The tree stage read -7.1 ps of setup at ss and -4.6 ps of hold at ff after repair, with 2,969 hold
buffers and 480 clock balance cells. The bottom detours from the lo channel into the hi one fell
from 139 to 83 against this run's tree stage, and those the other way rose from 34 to 62. The cells under the mouths stayed as
many (988 and 945 from y 56 to 71.28 um). The first global route overflowed in one place, at the
hi mouth's foot beside the hi odd column (x 60.42 to 60.99 um, y 71.82 to 72.39 um, 26 vertical
wires for 25 tracks), and the stage stopped. The pins stay where the plan has them.

Not run
-------

The lane's ECO, final stage, sign-off, own checks and views; the top's detailed routing to its
end, ECO, final stage, sign-off, DRC and flat timing; the lane's minimum input delays from an
extracted routed top; the mask's rerun (its stamps were written with an earlier plan).

The lane's placement of this run is in ``r47_lane_place.png`` (macros dark, flops red, buffers
blue), written by the placement stage.

Next
----

- Lane: the lower mouths are at their capacity on the lower rows as well now, and the three
  layouts of this run moved the congestion rather than removed it. A net between the channels can
  only pass under or over the macro stack, because the macros obstruct M1 to M4 and M5, the
  lane's top layer, runs north and south. The next step is to cut the traffic through the
  mouths' feet (139 bottom detours into the hi channel here), for example by letting the lane
  cross its macro columns on M6, which the plan now leaves to the top, judged at global routing
  with the congestion of the mouths' routing cells read before detailed routing starts.
- Then the lane's ECO, final stage, sign-off and views, and the top's detailed routing, ECO, final
  stage, sign-off and flat timing on them.
