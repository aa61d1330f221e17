Integration notes
=================

Farandole-VRF is delivered as one hard block, ``vrf_top``, with two kinds of hardened partition
inside it: ``vrf_lane``, placed four times, and ``vrf_mask``. This page is for you if you place
the block in the core. It gives the outline, the pins, the clocks, resets, power and test that
you must provide around the block, and the views that you take from it. The behaviour at the
ports is in :doc:`interface`, and the floorplan inside the block in :doc:`floorplan`.

The block is not signed off yet. Every figure below names the run that made it. The mask's
figures are those of its final stage of run R43, the lane's those of its final stage of run R38
(the lane has no final stage on the current flow), and the top's still those of runs R18 and R25,
since the top has no final stage on the current RTL. Figures that rest on the
register-file macro's typical-only timing and power view are estimates, and are marked so.

Outline and orientation
-----------------------

The block is a 2:1 rectangle with its long side to the south, 375.84 x 187.92 um (70,628 um2).
Place it in orientation N only. The south edge must face the execution units, whose lane order
(lane 0 in the west) the south pins follow, so a mirrored placement would reverse the lanes.

=================== ==============================================================
Item                Value
=================== ==============================================================
Outline             375.84 x 187.92 um, origin at the south-west corner
Signal layers       M2 to M7; pins on M5 and M7 (north, south), M4 and M6 (west, east)
Power layers        M8 and M9, bump sites on M9
Routing over it     none, the abstract blocks M1 to M9 over the whole outline
Pins                3,705 signal pins, 0.24 um deep from the edge
=================== ==============================================================

Pins
----

The pins of every edge are listed in ``doc/pins/vrf_top.txt``: edge, index along the edge, port,
layer, position and pin group. Positions are the pin centre in um from the south-west corner,
along x on the north and south edges and along y on the west and east edges, and indices run
west to east and south to north. ``doc/pins/vrf_lane.txt`` and ``doc/pins/vrf_mask.txt`` give
the same for the partitions, in their own outlines. The tables are written from the final
databases by ``flow/scripts/pin_table.py`` (``make pins``), and ``make pins-check`` fails on any
pin that has moved, changed layer or changed place in the order.

============ ================ ===== ========================================================
Edge         Group            Pins  Ports, in order along the edge
============ ================ ===== ========================================================
south        lane 0, lane 1   1,280 ``operand_a``, ``operand_b``, ``operand_c``,
                                    ``result0_data``, ``result1_data`` of bits 0 to 255,
                                    interleaved bit by bit under each lane's own pins
south        predicate         75   ``operand_pred[31:0]``, ``result0_slot``,
                                    ``result1_slot``, ``result_grant`` at the middle,
                                    ``operand_pred[63:32]``, ``operand_valid``
south        lane 2, lane 3   1,280 as lanes 0 and 1, bits 256 to 511
north        load             512   ``load_data[128k+127:128k]`` above lane k
north        issue, clock     78    ``iss_*``, ``clk`` and ``rst_n`` at the middle,
                                    ``iss_hold``, ``mask_test_*``, ``load_valid``, ``load_slot``
west         debug            144   ``dbg_ack``, ``dbg_rdata`` (low), ``dbg_clk``,
                                    ``dbg_rst_n``, ``dbg_req``, ``dbg_write``, ``dbg_addr``,
                                    ``dbg_wdata`` (high)
east         scan             336   chains 0 to 10 of the top, ``scan_en``, ``test_mode``,
                                    chains 11 to 166 of the partitions
============ ================ ===== ========================================================

Port budgets and loads
----------------------

The block was closed with these delays outside it, counted from the mean clock arrival at the
block's own registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded
with 5 fF. Slew must stay at or below 320 ps at every pin. Every delay in the table has a minimum
of 0.

==================================================== ====== ============ ====================== ========
Ports                                                Dir    Clock        Outside in func        In shift
==================================================== ====== ============ ====================== ========
``iss_*`` inputs, ``rst_n``                          in     ``clk``      500 ps                 4 ns
``iss_hold``                                         out    ``clk``      560 ps                 4 ns
``load_valid``, ``load_slot``, ``load_data``         in     ``clk``      610 ps                 4 ns
``mask_test_valid``, ``mask_test_flags``             out    ``clk``      560 ps                 4 ns
``operand_*``                                        out    ``clk``      440 ps                 4 ns
``result*``                                          in     ``clk``      440 ps                 4 ns
``dbg_*`` inputs                                     in     ``dbg_clk``  2,000 ps (40% of 5 ns) 4 ns
``dbg_ack``, ``dbg_rdata``                           out    ``dbg_clk``  2,000 ps               4 ns
``scan_en``, ``test_mode``                           in     ``clk``      444.4 ps               4 ns
``scan_in``, ``scan_out`` of chains other than 10    both   ``clk``      none (1,111 ps bound)  4 ns
``scan_in[10]``, ``scan_out[10]``                    both   ``dbg_clk``  none (1,111 ps bound)  4 ns
==================================================== ====== ============ ====================== ========

In func the scan inputs and outputs have no delay outside and no hold check. The path from each
scan input pin and to each scan output pin is bounded to 1,111 ps instead
(``set_max_delay -ignore_clock_latency``). The shift figure is 40% of the 10 ns shift period.

The constraints are ``sdc/vrf_top.func.sdc`` and ``sdc/vrf_top.shift.sdc`` among the views. They
read the sign-off helper procedures (``at_mean_arrival``), which place each delay at the mean
clock arrival of the block's registers, so you need that helper to read them as they are.

Clocks
------

``clk`` enters at the middle of the north edge and ``dbg_clk`` at the upper half of the west edge.
The block builds its own trees. The insertion delay below is the mean arrival at the block's
registers, partitions included, from the clock pin (sign-off of run R18), and a tree outside
should balance against it. Do not balance against the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty view's clock pins. The timer counts the partitions'
clock pins among their sinks and leaves out the partitions' own trees, so at SS they read 413.0
and 184.3 ps for ``clk`` (run R25).

=========== ========== =========== =========== =========== ====================
Clock       Period     SS          TT          FF          Skew at SS
=========== ========== =========== =========== =========== ====================
``clk``     1.111 ns   489.8 ps    374.2 ps    308.1 ps    89.0 ps
``dbg_clk`` 5.0 ns     237.9 ps    179.2 ps    146.6 ps    \-
=========== ========== =========== =========== =========== ====================

The two clocks are asynchronous and need no phase relation, because the block synchronizes
between them itself. The debug request and its acknowledge each cross in a two-flop
synchronizer, and the handshake holds the fields and the read data stable until the synchronized
signal that captures them. The constraints bound every crossing to one core period (1,111 ps) and
check no hold across it. The reset lengths below assume ``dbg_clk`` at its 5 ns period.

In scan shift both clocks run at 10 ns and need no phase relation, because no chain crosses
between them.

Resets
------

``rst_n`` resets the core side on ``clk`` and ``dbg_rst_n`` the debug side on ``dbg_clk``. Both
are synchronous and active low, and their register arrays (vector and mask registers, merge state,
bypass data) are not reset.

============= ===================== ===============================================================
Reset         Minimum length        What a reset of this domain alone does
============= ===================== ===============================================================
``rst_n``     12 ``clk`` cycles     Every operation, result and load in flight is lost, and the
                                    core side drops its acknowledge. A debug request that the debug
                                    side still holds is served again from the start.
``dbg_rst_n`` 2 ``dbg_clk`` cycles  The debug side drops its request. The core side abandons or
                                    completes its access and drops its acknowledge, and a new
                                    request is accepted only after that.
============= ===================== ===============================================================

At power-up assert both together, and let ``dbg_rst_n`` see two ``dbg_clk`` edges before ``rst_n``
is released. No port accepts a transfer while the logic behind it is in reset. During ``rst_n``
issues, results and loads are ignored, and during ``dbg_rst_n`` ``dbg_req`` is ignored and
``dbg_ack`` is 0. Control outputs are known from the third ``clk`` edge of a ``rst_n`` reset and the
first ``dbg_clk`` edge of a ``dbg_rst_n`` reset. The outcome of a write that is already past the
pins when ``rst_n`` falls is given in :doc:`interface`.

Power
-----

The block has one supply, VDD, with its return VSS. Its grid ends in M8 and M9 straps, 1.6 um wide
with VDD and VSS 4.644 um apart every 9.288 um, and takes its current only from bump sites on M9.
You must provide those sites, 50 for each rail, each a pad of about 16 um over two M9 straps of
its net:

====== ================================ ================================
Rail   x (um), i = 0 to 9               y (um), j = 0 to 4
====== ================================ ================================
VDD    18.576 + 37.152 i                9.288 + 37.152 j
VSS    18.576 + 37.152 i                27.864 + 37.152 j
====== ================================ ================================

The exact source points that sign-off's grid analysis uses are listed in
``signoff/vrf_top.bumps.toml``. The static drop allowed is 2% of the supply on each rail, shared
as 0.4% in each partition and 1.6% in the top, and that share holds only with these sites.

The abstract gives the M9 straps as the VDD and VSS pins. Run R18's grid made pins of the M8
strap ends only, so the view writer adds the M9 straps to the pins of the abstract. The grid
stage should make them pins itself at the release run.

Power on the sustained workload at the typical corner, from each level's sign-off run:

=================== ================= ==================== ===========================
Level               Power             Of which macros      Static drop VDD / VSS
=================== ================= ==================== ===========================
``vrf_lane``, each  99.6 mW (R38)     89.8 mW (estimate)   0.544% / 0.551% (R38)
``vrf_mask``        7.2 mW (R43)      \-                   0.16% / 0.21% (R43)
``vrf_top`` own     8.7 mW (R18)      \-                   3.15% / 3.17% (R18)
Block               409.9 mW (R18)    359.1 mW (estimate)  \-
=================== ================= ==================== ===========================

The whole current flows in VDD and returns in VSS. The macros' power comes from their typical-only
view, so the block's power and every drop figure are estimates. The lane's drop is over its 0.4%
share, because detailed routing dropped supply stacks in its hi channel's mouth (run R40); with
them in place the lane reads 0.329% and 0.321%. The top's own drop on the routed top of run R34
(with run R27's lanes) was 0.95% and 0.63% against its 1.6%.

Test
----

Scan shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` at 1. In functional mode
tie both to 0. With ``test_mode`` at 1 the core side ignores debug requests, so scan capture
cannot start an access. Every flip-flop is on one of 167 chains, none of which crosses a clock
domain. The chains invert at every stage, because the scan flops have an inverted output only, so
a pattern leaves a chain inverted when its length is odd.

============= ===================== =========== =========================================
Chains        Level                 Clock       Length (flip-flops)
============= ===================== =========== =========================================
0 to 9        ``vrf_top``           ``clk``     190 to 191 (R18)
10            ``vrf_top``           ``dbg_clk`` 146 (R18)
11 to 138     ``vrf_lane``, 32 each ``clk``     216 to 217 (R39, final stage of R38)
139 to 166    ``vrf_mask``          ``clk``     181 to 182 (R43, final stage)
============= ===================== =========== =========================================

The 34,805 scan flops of the assembled routed netlists shift a pattern through all 167 chains in
simulation (run R18, ``make scan-shift``).

Scheduler
---------

The block never stalls, so the scheduler alone keeps the rules that make an operand valid.

=============================================== ==========================================================
Rule                                            Value
=============================================== ==========================================================
Issue rate                                      one operation a cycle, any kind
Dependent of a vector result (kind 0)           may issue when the result is at the pins in its C2 or earlier
Dependent of a load                             may issue when the load is at the pins in its C1 or earlier
Dependent of a mask operation (kind 2)          may issue in the next cycle
Dependent of a vector compare (kind 3)          may issue in the cycle after its result is at the pins
Earliest result or load return                  C5 of its operation
Slot reuse                                      from the cycle after the grant (execution and load slots)
Result grants                                   at most one bus a cycle
Destinations                                    execution results even registers, loads odd registers
Stop after ``iss_hold`` rises                   within two cycles; later issues are accepted
=============================================== ==========================================================

The execution units must return a result only on a slot that is in flight. Sixteen execution
slots sustain one operation a cycle for execution pipelines of up to 10 stages.

Views
-----

``make views``, run after ``make signoff``, writes the views into ``build/views/LEVEL`` for each
of ``vrf_top``, ``vrf_lane`` and ``vrf_mask``, and then checks them. It reads only the final
databases and sign-off's extraction, so it never starts a level's flow again.

============================ ===================================================================
File                         Contents
============================ ===================================================================
``LEVEL.gds``                layout, the top's with the partitions' own layouts merged
``LEVEL.v``                  netlist of the level, partitions as instances
``vrf_top.flat.v``           netlist of the assembled block, every partition's netlist inside
``LEVEL.lef``                abstract: outline, pins, obstructions, VDD and VSS pins
``LEVEL_ss.lib`` and others  timing view of each corner
``spef/LEVEL_SS.spef``       parasitics of each corner, from sign-off's extraction
``sdc/LEVEL.func.sdc``       constraints of each mode
``sdc/LEVEL.hold.sdc``       a partition's minimum port delays, which both mode SDCs read
``LEVEL.pins.txt``           pin order, as in ``doc/pins``
============================ ===================================================================

The register-file macro has no layout in the PDK, so its 48 instances stay empty cells in the GDS.
The extraction rules of the platform have one corner, so the three SPEF files of a level hold the
same values.

The views were last written from these databases. They are not release views, because the
block is not signed off and the top has no final stage on the current RTL.

========== ================================== ============================ ==================
Level      Database                           Parasitics                   Constraints
========== ================================== ============================ ==================
vrf_lane   final stage, run R38 (R39 views)   sign-off extraction (R38)    ``vrf_lane.views.sdc``
vrf_mask   final stage, signed off, run R43   sign-off extraction (R43)    ``vrf_mask.views.sdc``
vrf_top    routed and filled, run R18         sign-off extraction (R18)    ``vrf_top.views.sdc``
========== ================================== ============================ ==================

Each timing view is written in a session of one corner, from constraints without a driving cell
or case analysis, so that one view serves both modes. The timer's model sets every timing derate
aside and checks each input at the slew of that session. The flow therefore takes each input's
setup and hold check from the timer's own margins with the derates of the functional constraints
(5% on every cell and wire, 10% on the register-file macros), at input slews of 10 to 640 ps, and
writes them as tables over the input pin's slew. The clock-to-output arcs carry no global derate,
because your own OCV derates them, but they do carry the macros' share above it. Before it writes
a view, ``flow/scripts/view_liberty.py`` checks that the margins without derates at zero slew are
exactly the model's own.

The partition views agree with flat timing of the assembled block within 5 ps. ``make views``
checks this at SS on the eight worst setup and eight worst hold ports of every partition instance
(``flow/checks/view_agreement.py``). It compares the required time at the top's driver of each
input and the arrival at the top's load of each output, so that no port budget enters.

=========================================== ============================ ==========================
Figure (SS, 80 ports, run R25)              Views of runs R16 and R17    Views of run R25
=========================================== ============================ ==========================
Lane 3 ``rd_row_a[5]``, setup slack         -89.9 ps (flat -193.1 ps)    -193.6 ps (flat -193.1 ps)
Largest difference, setup                   106.4 ps                     3.0 ps
Largest difference, hold at inputs          31.7 ps                      4.1 ps
Largest difference, hold at outputs         19.0 ps                      19.0 ps, not judged
=========================================== ============================ ==========================

Hold at a partition's outputs is the exception. A view's clock-to-output arc holds the longest
path only, so the top reads hold there up to 19.0 ps better than flat timing does (run R25). Take
hold across a partition's outputs from flat timing, which ``make signoff`` runs. The block's own
view has the same limit at its outputs, so take hold at them from timing with the block's netlist
and SPEF. The agreement has been checked at SS in functional mode only.

Estimates
---------

The register-file macro has a typical view only, which serves every corner with a 10% derate.
These figures rest on it and are estimates:

* every setup and hold figure of a path into or out of a macro, among them the block's worst
  setup path (lane 3's read address, -193.1 ps in flat timing, run R18) and the lanes' views;
* the macros' power and with it the block's power;
* every static drop figure.
