R07 Partition clock trees and routing under make
================================================

The partitions ran through ``make`` from placement to detailed routing, with the clock tree of
run R06 (gate copies in each channel, detour buffers at the channel mouths, balance buffers
under the gates, macro clock pins on the register tree) and global routing split from detailed
routing (``5_1_global.odb``, then ``5_route.odb``). Neither partition finished detailed routing
in the time of the pass, so there is no routed database, GDS, routed view or sign-off run of a
partition yet. Logs are ``build/LEVEL/logs/4_cts.log``, ``5_1_global.log`` and ``5_route.log``.

Global routing settings
-----------------------

The layer adjustments were chosen by global routes of the R06 tree databases, read by layer:

=================================================== ======== ======== ======= ======= ========
Global route                                        M2       M3       M4      M5      Overflow
=================================================== ======== ======== ======= ======= ========
Mask, 0.1 on every layer, clock from M2 (R06)       94.7k    169.6k   58.6k   81.1k   0
Mask, 0.35 / 0.2 / 0 / 0, clock from M4             68.2k    144.7k   83.5k   107.1k  0
Mask, 0.45 / 0.35 / 0.1 / 0.1                       \-       \-       \-      \-      6,611
Lane, 0.1 on every layer (R06)                      91.9k    221.5k   76.1k   102.5k  0
Lane, 0.25 / 0.05 / 0 / 0                           73.3k    210.2k   91.7k   112.8k  0
Lane, 0.3 on M3                                     \-       \-       \-      \-      2,204
=================================================== ======== ======== ======= ======= ========

Demand is in global-routing units. The second row of each partition went into its settings.

Clock tree
----------

=============================== ================ ================
Figure (after the tree)         vrf_lane         vrf_mask
=============================== ================ ================
WNS at ss                       +6.8 ps          +3.8 ps
Worst hold at ff                -6.6 ps          -3.7 ps
Hold buffers                    2,972            1,595
Latency at ss / ff              319.8 / 187.8 ps 315.3 / 184.0 ps
Skew at ss / ff                 23.2 / 20.1 ps   32.1 / 28.2 ps
Clock-pin slew at ss / ff       45.3 / 26.3 ps   61.9 / 44.5 ps
=============================== ================ ================

Most hold buffers sit on scan links (QN to SI), not on the macro inputs: 2,590 of the lane's
2,972 and 1,538 of the mask's 1,595 drive a scan input, and 61 in the lane drive macro pins.
Clock-pin slew at the typical corner was not measured.

Routing
-------

Global routing had no overflow at either level (lane M2 39%, M3 60%, M4 27%, M5 40%; mask 65%,
75%, 38%, 54%). Before repair it read -114.7 ps of setup and -143.7 ps of hold in the lane, and
-45.7 and -18.3 ps in the mask. Repair with a hold margin of 5 ps added 2,947 cells to the lane,
against 901 in R06 without the margin, and took 58 minutes.

Detailed routing was stopped with the pass, still far from clean (violations after each
iteration):

::

   vrf_lane  27,205  13,536  15,043  7,283  5,692  5,060  4,900  4,427  4,144  3,507  2,513  2,071  1,661  1,564
   vrf_mask  iteration 4: 12,295, iterations 8 to 11: 8,901  8,199  6,151  5,124

The markers are not spread over the partitions. In the mask, 7,096 of 8,901 lie in one hot spot
at x 10 to 30 um, y 80 to 100 um, mostly end-of-line keep-out (3,721), shorts (2,544) and
spacing (889) on M2 and M3. In the lane, 1,578 of 1,661 lie at x 20 to 60 um, y 60 to 80 um,
just below the macro rows where the detour buffers stand at the channel mouths. The lane's count
after 13 iterations is worse than R06's 627, because the hold margin's cells went into that spot.

With global-routing parasitics, the lane's macros are clocked about 110 ps after its registers at
ff, against 19 ps with placement estimates: one unbuffered long wire drives ``clkbal_1_54``
(100 ps of delay and 301 ps of slew).

With the global-routing hold margin at zero the lane's repair added 402 cells, from -74.7 ps of
setup at ss and -42.8 ps of hold at ff, and the mask's 341. The lane's detailed route then began
at 24,257 violations, against 27,205 with the margin, and was stopped with the pass.

Next
----

* Hold margin at global routing back to zero (done in the settings), the 5 ps margin left to the
  ECO on the routed database (``flow/scripts/eco.tcl``, not yet run).
* Relieve the two hot spots: cell padding or a partial placement blockage over the mask's band,
  and the lane's detour buffers moved off the channel mouths.
* Buffer the long wire into the lane's macro clock branch.
