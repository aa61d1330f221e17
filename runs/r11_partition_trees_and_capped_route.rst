R11 Partition clock gates, mouth buffers, padding and a capped route to GDS
===========================================================================

Run R07 left both partitions in detailed routing with their violations gathered in one hot spot
each. This run reads those spots, changes the clock tree and the placement, and, since detailed
routing still does not finish in a session, takes both partitions to GDS with an iteration cap,
so that the ECO, final, view and sign-off stages run for the first time. The same run also
carries the RTL changes that the top's clock tree called for (see the specification's changes
from the first plan). Logs are ``build/LEVEL/logs/4_cts.log``, ``5_1_global.log``,
``5_route.log``, ``6_1_eco.log`` and ``6_final.log``.

Diagnosis
---------

In the mask, the R07 hot spot (x 10 to 30 um, y 80 to 100 um) held 96 BUFx12 and 49 BUFx16f
clock buffers in 400 um2. Each of the 40 register gates stood beside the write decode at y 70 um
and drove 64 registers spread over y 55 to 162 um, so the builder put each gate's subtree of two
or three levels next to the gate:

::

   gate g_reg[0].u_gate.u_icg   at 22.9 73.4 sinks 64 x 2.7-26.9 y 55.6-159.6
   inst clkbuf_3_0__f_g_reg[23].gated_clk BUFx16f_ASAP7_75t_L ... fo=9 at 6.588 78.3

In the lane, 96 of the 198 detour buffers stood in one 10 um square at the mouth of the east
channel (x 45 to 55 um, y 70 to 75 um), placed at their loads' centre, where 1,578 of the
1,661 markers of R07's iteration 12 lay.

Changes
-------

* A clock gate whose registers spread over more than 30 um of height is split into one copy a
  band (``gate_band`` in the mask's settings): 128 gate copies in the mask.
* Each mouth's detour buffers are spread over the channel's width and four rows, with two sites
  of padding.
* One site of padding in detailed placement for every cell of both partitions.
* ``ROUTE_ITERATIONS`` caps the detailed router; the capped database is kept, unstamped, for
  the later stages, and the ECO makes no repair on it (its incremental global route stopped
  with ``RSZ-0074 ... found route to 1 pins, expected 61`` on an open net of the mask).

Results
-------

=================================== ============ ============ ============ ============
After the clock tree                lane R07     lane R11     mask R07     mask R11
=================================== ============ ============ ============ ============
Gate copies                         21           21           0            128
Hold buffers                        2,972        3,209        1,595        1,076
Skew at ss / ff                     23.2 / 20.1  32.9 / 28.8  32.1 / 28.2  31.0 / 19.7
Clock-pin slew at ss / ff (ps)      45.3 / 26.3  44.9 / 25.7  61.9 / 44.5  61.2 / 43.3
WNS at ss, hold at ff (ps)          +6.8 / -6.6  +2.6 / -3.7  +3.8 / -3.7  +5.9 / -1.9
=================================== ============ ============ ============ ============

The mask's gate split alone, without the padding, gave 723 hold buffers, skew 30.1 / 20.7 ps
and +19.2 / -1.3 ps.

Detailed routing (violations after each iteration, 4 threads, about 8 to 14 minutes an
iteration):

::

   lane, uncapped, stopped at iteration 18:
     26,438 12,597 12,642 5,857 4,196 3,775 3,312 3,158 2,782 2,422 1,779 1,385 1,137 998 934 828 698 1,322 668
   mask, with padding:     37,904 29,484 29,257 19,447 14,682 12,954 (capped, final 11,664)
   mask, without padding:  34,664 23,567 24,756 15,071 (trial in a scratch checkout, stopped)

The lane's mouth spot is thinner (R07 had 4,900 after six iterations, this run 3,312) but is
still where most markers lie (x 10 to 60 um, y 60 to 80 um at iteration 4). The lane's
uncapped route was still falling, by about 15% an iteration at 7 to 14 minutes each, when it
was stopped to let the pass reach GDS. In the mask the clock hot spot is gone, and the markers
now fill the whole register array (x 10 to 30 um, y 60 to 150 um, M3 4,063, M2 3,069, M4 2,698
at the cap). The padding made the mask's route slower, so it should come off the mask.
