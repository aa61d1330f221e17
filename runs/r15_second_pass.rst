R15 Second pass: partitions on the R14 settings, top on the retimed debug access
==================================================================================

This run takes every level again from the floorplan with the changes of R14, the two RTL
changes after freeze (the debug write strobes and the debug mask read, see the specification's
changes from the first plan) and the top's clock repeaters. The partitions ran under ``make``
to detailed routing with ``ROUTE_ITERATIONS=45`` (the lane on 4 threads, the mask on 8). The top
ran under ``make`` with ``VIEW_DIR`` naming a copy of the partitions' R13 views, since the
partitions were routed at the same time, and its ECO and final stages read the partitions'
views that stand when they run. Logs are in ``build/LEVEL/logs``.

Placement, clock tree and global route
--------------------------------------

========================================= ============ ============ ============
Figure                                    vrf_lane     vrf_mask     vrf_top
========================================= ============ ============ ============
Placed utilization                        0.583        0.609        \-
Placed WNS at ss, ideal clocks (ps)       +11.1        +111.5       +5.1
Hold buffers at the clock tree            3,228        1,076        3,527
WNS at ss after the tree (ps)             +8.3         +5.9         -64.9
Skew at ss (ps)                           33.6         31.0         82.1
Clock-pin slew at ss (ps)                 43.6         61.2         \-
M3 usage at global route                  60.1%        74.6%        \-
Overflow at global route                  0            0            0
WNS at ss after global route (ps)         -45.5        -27.8        -116.1
========================================= ============ ============ ============

The lane's ten macro feeds got one or two clock repeaters each, and the macros' clock stayed
within 12.2 ps of the registers' mean at ff. The top's 87 clock repeaters took the worst slew in
its tree at ss from 249.8 to 181.1 ps. What is left there is the fanout of the delay chains'
drivers (``clkdelay_*_trim/A``, 194 ps) and the debug field registers' gated tree
(``access_wdata[27]_reg/CLK``, 179 ps).

The top's first misses after global route are the mask partition's C1 inputs from ``c1_busy_reg``
(-86.0 ps) and the merge-now selects from ``result0_slot`` (-73.6 ps). The first path is now two
gates long and misses against the R13 view of the mask, whose own C1 path missed by 134 ps; it is
judged again on the new view in the ECO. The second has 135 ps of wire and 408 ps of slew from
the south pins to a slot decode that the merge-now selects now share with the debug write's
cancel register (``u_debug_core.r1_hit_q_reg``), which placement put away from the pins. Fencing
that register with the merge-now selects is the next change there.

Detailed routing
----------------

Violations after each iteration:

::

   vrf_lane  16830 7433 7722 3557 2489 1885 1777 1724 1406 1007 672 516 469 381 363 330 307 450
   vrf_mask  29467 20176 22112 12139 8661 6839 5754 4993 4368 3736 2300 1852 1634 1497
   vrf_top   12663 6374 7218 4195 3124 2688 2375

In R11 the lane stood at 3,312 after 7 iterations and the mask at 11,664 after 6. Neither
partition converged in the session: the later iterations ran 8 to 10 minutes each on two to three
cores. Both routers were stopped, and copies from the same global route ran with a cap of 16 and
13 (17 and 14 iterations, ``/var/cache/farandole/lane_capped`` and ``mask_capped``). They repeated
the stopped routers' counts exactly at the same thread counts. The ECO (no repair on a route with
violations), final and view stages then ran on the copies outside ``make``, and their results
were copied into ``build/LEVEL``, without stamps, so that ``make`` routes both again.

The top's router was still running when this record was written, at 209 violations after 17
iterations. Its sign-off stands at R13, on the frozen RTL.

Sign-off of the capped partitions
---------------------------------

``signoff run signoff/LEVEL.toml -j 4 --record``. Both end OPEN, with 20 checks passed each.

=============================== ======================== ========================
Check                           vrf_lane R13 to R15      vrf_mask R13 to R15
=============================== ======================== ========================
Routing violations              3,312 to 307             11,664 to 1,471
LVS shorts                      120 to 30                117 to 149
Setup at ss (ps)                -133.9 to -104.9         -134.0 to -116.9
Hold at ff (ps)                 -123.4 to -15.9          -13.3 to -14.6
Pins over the slew limit at ss  219 to 143               385 to 301
Static drop VDD / VSS           1.45% / 0.55% to         passed, passed
                                0.78% / 0.60%
Clock-pin slew at tt            passed, passed           60.7 to 61.8 ps
=============================== ======================== ========================

The lane's clock-pin slew passes on every corner, the macro feed's 452 ps wire being gone, and its
worst drop moved from the clock root under the macro rows to the macro clock buffers of the top
row. The mask's worst slews are still the scan enable at the split clock gates (0.60 ns), which
the enable repair after the gate copies did not reach: at placement it found no net to mend.
The mask's shorts rose with fewer, denser violations left after the longer route.

What was not run: the ECO's repair (no route is clean), the own checks and flat timing on the new
partitions, and the top's ECO, final stage and sign-off on this RTL.
