R14 Partition routing trials, grid stacks and the top's grid halo
===================================================================

Detailed routing of both partitions had not finished in R11, and the sign-off runs of R13 found
the top's V6 via arrays and drop at a few rails. This run tries placement and grid changes on
copies of the partitions, each from the floorplan to the first iterations of detailed routing,
and keeps what lowered the router's violations. The trials ran outside ``make``, in
``/var/cache/farandole/trials/NAME`` with ``BUILD_DIR`` and a file of changed settings named in
``SETTINGS_TRIAL``, at 4 threads. Their logs are ``3_gpl.log`` to ``5_route.log`` in each folder.

Diagnosis
---------

The mask's R11 markers name mostly the nets of the read selects' buffer trees (inputs of
``OA222x2``, ``AO21x1`` and ``AND2x2``) and the scan enable, spread over the whole register
array. The grid's stacks from the rails to the M5 straps use via arrays as wide as the strap:

::

   VIA23_1_6_36_36 M2 M3 rows 1 cols 6   6010
   VIA34_1_4_58_52 M3 M4 rows 1 cols 4   6010

so every strap's column of stacks closes about six vertical M3 tracks over the whole height,
two columns every 3.888 um, while a stack carries a few microamperes.

Global placement of the mask ran with one site of padding on each side, which raised its
utilization to 79% (``GPL-0302``, uniform density 0.80). In the lane, the density of 0.68 against
a utilization of 0.54 packed the channel mouths under the macro rows, where R11's markers were.

In the top's grid, the partition grid's halo of 0.27 um cut the stacks of the first VSS rail
beside each partition (6 of 49 along the north strip), and the clock delay buffers on that rail
read 43.8 mV (6.26%) in R13, against 4.3 mV one row up. The lane's macro grid halo of 1.08 um
did the same to the rails under the macro rows, where its clock root read 10.2 mV (1.45%),
while 99.9% of its cells read under 2.8 mV. The top's stacks to M7 held V6 arrays of 1 x 8 cuts
34 nm apart (``via6_7_544_36_1_8_66_66``), the 22,103 markers of V6.S.1-2-3.

Trials
------

Violations are those after the iteration named, or at the fraction of iteration 0 that was
reached before the trial was stopped.

========= ========================================================= ==================================
Trial     Change against R11                                        Result
========= ========================================================= ==================================
lane_a    density 0.62, a 45% placement blockage under the macros   global route overflows in 860 places (853 on M4)
lane_b    as lane_a, no padding                                     setup -264.7 ps after global route
lane_c    density 0.62                                              17,526 / 8,647 / 8,753 / 4,046 after it. 0 to 3 (R11: 22,338 / 12,328)
lane_d    density 0.62, no padding                                  485 detour buffers, setup -179.5 ps before repair
lane_s    density 0.62, one cut a stack row                         M3 capacity +10.9%; 5,446 at half of it. 0 (lane_c 5,650)
mask_a    density 0.66, no padding                                  28,844 at 80% of it. 0 (R11: 27,815)
mask_b    as mask_a, adjustments M2 0.5, M3 0.35                    global route overflows in 10 places
mask_m1   as mask_a, M1 as a routing layer                          global route gives M1 no capacity
mask_r    as mask_a, adjustments read by the placer                 routability inflation of 0.5 to 0.8% only
mask_s    one cut a stack row                                       M3 capacity +11.5%; 29,828 after it. 0 (R11: 34,715)
mask_s2   as mask_s and mask_a                                      8,760 at half of it. 0 (mask_s 8,573)
========= ========================================================= ==================================

Two grid trials ran the power grid stage alone. The top with a partition grid halo of 0.1 um
puts 49 stacks on the first VSS rail of the north strip and 55 on the last of the south strip,
against 6 and 12. The lane with a macro grid halo of 0.3 um puts 55 VDD stacks on the rails
under the macro rows, against 28, with the same supply pins and M5 straps.

Changes
-------

* ``stack_columns`` limits the stacks to one cut a row in both partitions and to two at the top,
  where the stacks also take the V6 cut pitch of the partition grid.
* The lane places at a density of 0.62. The mask keeps its placement.
* The lane's macro grid halo is 0.5 um and the top's partition grid halo 0.1 um.
* The blockage, the unpadded mask and the placer's own adjustments are not kept.

What was not measured: no trial routed to the end, and the IR drop of the new grids is judged
only at sign-off on the full runs.
