R12 Top level on the frozen RTL, to GDS
=======================================

The top ran again from synthesis on the RTL of the freeze, with a new clock tree and its route
and final stages. It was built on clock-tree views of the partitions (their ``4_cts.odb``, one
session a corner, propagated clocks), written outside ``make`` and passed in by ``VIEW_DIR``,
because the partitions' routed views came only at the end of the pass. Logs are
``build/vrf_top/logs/*.log`` of a scratch checkout of the freeze commit with the top's flow
scripts of this record.

RTL changes
-----------

The first clock tree of this pass, on the RTL of run R09 with only the ``c1_kind`` change, put
three groups of paths from the debug core into the partitions past their budgets (after repair,
at ss):

::

   res_slot_q -> slot lookup -> compare with access_register -> u_lane0/wr_odd_dbg   -137.1 ps
   access_register[5] -> debug read select -> u_mask/c1_kind                         -90.4 ps
   access_register[5] -> debug write select -> u_mask/mw_data[15]                    -69.5 ps

Three RTL changes followed (see the specification's changes from the first plan). The mask
write port selects on the registered grant, the debug core compares its register with every
slot before the registered slot selects, and the mask target is decoded when the fields are
copied. One more attempt, to block a debug vector access on any granted result, failed the
testbench: in the case where the scheduler ignores ``iss_hold`` and results arrive every other
cycle, the access found no free cycle (``BENCH FAIL: debug command 23 got no dbg_ack while the
pipeline left its access free cycles``). It was withdrawn, and the case stays in the bench.
Synthesis had also merged ``rst_q`` into ``rst_mask_q`` despite the first keep attribute, so
both register blocks carry it now.

Clock tree
----------

The tree's root is a BUFx24 at the port. Leaves later than the 95th percentile plus 8 ps get a
branch from the root, gated trees move as a whole by a BUFx4 at their gate, and every leaf and
partition clock pin gets a chain of BUFx4 and one trim cell chosen among eleven (BUFx2 to BUFx10,
HB1 to HB4xp67). The partitions' pins are balanced against the insertion delay of their views.

============================== ================= =================
Figure                          R09               R12
============================== ================= =================
Top registers' latency ss / ff 567.4 / 351.2 ps  482.9 / 302.0 ps
Skew at ss / ff                174.8 / 127.0 ps  78.3 / 70.4 ps
Partition pins off target, ss  7 to 48 ps        -4.3 to +1.5 ps
Partition pins off target, ff  \-                -8.4 to -1.6 ps
WNS after repair at ss         -171.4 ps         -126.6 ps
TNS after repair at ss         -4,548 ps         -806.9 ps
Hold at ff                     +4.0 ps           +4.6 ps
Hold buffers                   2,951             2,898
============================== ================= =================

On the RTL before the last change the same tree gave a skew of 20.1 ps at ss and 37.1 ps at ff;
with the new netlist one leaf stays 71.5 ps off after balancing, which is where the skew of this
run comes from. The worst clock-tree pin has 267.8 ps of slew: the stock tree leaves long wires
(124 pins over 60 ps at tt on the earlier tree). ``repair_clock_nets -max_wire_length 30`` cured
that in a trial but raised the tree's target latency from about 450 to 620 ps, so it is not
used yet.

The paths still failing after the tree begin at the debug core's field registers, which the
field clock's gated tree clocks late, and run through the bypass-tag compare into the lanes'
debug write strobes (``access_register[3]`` to ``u_lane3/wr_odd_dbg``, -126.6 ps). The
register is loaded one cycle before the access can use it, so a settle cycle in the debug
state machine, with a multicycle path that an assertion proves, would take the path out; that
is an RTL change for the next pass.

Routing
-------

Global routing had no overflow (M2 24.9%, M3 19.5%, M4 25.5%, M5 12.0%, M6 17.4%, M7 1.0%).
Setup read -153.3 ps and hold -19.0 ps before repair, and -133.3 ps and -22.0 ps after 84
cells. An earlier route of the R09-RTL top in ``make`` ran detailed routing to 0 violations in
43 iterations (1 h 50 min); this one was capped at 14 iterations for the pass:

::

   14,817 5,515 6,252 2,984 2,125 1,780 1,410 1,347 1,180 1,035 716 506 383 253 209

Detailed routing took 104 minutes at 4 threads and stopped at 209 violations.

The earlier top's ECO on its clean route added 138 hold buffers, and its detailed route twice
stopped on ``DRT-1231`` (no access point on ``res_data_q[128]_reg/SE``) until the nets on cells
next to the touched ones were routed again too. On the capped route the ECO makes no repair.

Final stage
-----------

The final stage filled the rows, wrote the netlist and SPEF, and streamed a 180 MB GDS with
both partitions' GDS merged in (``partition_gds 2``). From ``build/vrf_top/reports/final_summary.txt``:

=============================== ==================
Figure                          Routed top
=============================== ==================
Cells (without fill and taps)   17,572
Router violations               209
WNS / TNS at ss                 -156.2 / -4,826.5 ps
Hold at ff / ss / tt            -28.5 / -26.9 / -24.8 ps
Top registers' latency at ss    493.1 ps
Skew at ss / tt / ff            138.3 / 96.5 / 73.0 ps
Clock-pin slew at ss / tt       124.6 / 121.8 ps
Partition clock pins at ss      172.4 to 201.6 ps
=============================== ==================

The skew grew from 78.3 ps after the tree to 138.3 ps on the extracted wires, and the clock-pin
slew is twice the specification's 60 ps at typical, both from the long unrepaired clock wires
above. The capped route had no ECO, so hold stays open.

What was not done
-----------------

* The top was not rebuilt on the partitions' routed views. Its partition pins were balanced
  against clock-tree views, which the closing notes of the sign-off command put about 40 ps
  apart from routed ones.
* The slot-lookup fence stays in the top's settings, not in the floorplan plan, since moving it
  reruns every level.
* The functional-mode path from ``u_lane0/scan_out`` to the top's ``scan_out[24]`` port read
  -84.7 ps at global routing on the earlier tree: lane 0 lies about 330 um from the scan ports
  on the east edge, so its 40% budget needs a reasoned change.
