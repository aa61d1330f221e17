Partition budgets
=================

The lane and mask partitions are hardened on their own, so each one's functional SDC stands in
for the logic and wire of the top around it. An input delay is the time from the clock edge to
the partition's pin, counted through the launching register in the top or in the other
partition, its logic and the wire across the top. An output delay is the time from the pin to the
capturing register's setup, or, where the signal leaves the die, the die's own output budget plus
the wire to the die pin. The budgets below are first estimates from the planned floorplan, and
each is written as a named variable in ``flow/sdc/vrf_lane.func.sdc`` or
``flow/sdc/vrf_mask.func.sdc`` and repeated as a ``[[timing.port]]`` entry of the partition's
sign-off configuration.

The top is timed against each partition's timing view, which carries the partition's real
internal delays, so the whole path across a boundary is checked at the top. The budgets steer
each partition's own synthesis and repair, and leave it the rest of the cycle. The minimum
delays come from the routed top and are derived in Hold budgets below.

Estimates
---------

Delays are for the slow corner (SS, LVT) with the 5% late derate. The flip-flop and buffer
figures come from OpenSTA on the LVT libraries. The wire figure is a BUFx4 every 100 um driving
that length of wire (about 17 fF), with the wire's own resistance on M4 and M5 added.

======================================================== =======
Item                                                     Delay
======================================================== =======
Flip-flop clock to output (DFFHQNx1)                     75 ps
One gate level                                           30 ps
Buffered wire                                            0.9 ps/um
Buffer of the top in front of a partition pin            30 ps
Flip-flop setup                                          25 ps
======================================================== =======

Distances are taken from the planned floorplan: partitions in one row (lane 0, lane 1, mask,
lane 2, lane 3) between the north and south strips, lanes about 69 x 157 um, the mask partition
about 37 x 157 um, and the pin sides of each partition.

========================================================== ========
Path                                                       Length
========================================================== ========
Strip register to the partition beside it                  30 um
Middle of a strip to the farthest lane's pins              150 um
Mask partition's pins to the farthest lane's pins          150 um
Result register below lane 0 to the mask partition         150 um
South strip to a lane's north pins, round the lane         310 um
Debug logic at the west edge to the mask partition         180 um
Debug logic at the west edge to lane 3                     320 um
Lane's south edge to its die pins                          30 um
========================================================== ========

Each budget is the estimate plus a fifth for wire that the floorplan has not yet fixed, rounded
up to 10 ps. Where a path leaves the die, only the part inside the die gets the fifth. A
partition's scan ports take 40% of the core period in func, and every port takes 40% of the 10 ns
period in shift. The top's own scan inputs and outputs are bounded in func instead (see
`Top scan outputs`_).

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Cycle
     - Other end
     - Outside
     - Budget
     - Variable
   * - ``rd_row_*``, ``rd_en_*``
     - in
     - C1
     - top issue register, row and bank decode, debug read select
     - 330 ps
     - 400 ps
     - ``read_budget``
   * - ``sel_exec_*``, ``sel_load_*``
     - in
     - C3
     - top bypass select registers (north strip)
     - 240 ps
     - 290 ps
     - ``select_budget``
   * - ``sel_now_*``
     - in
     - C3
     - top merge-now select registers (south strip), placed beside the result slot pins
     - 255 ps
     - 310 ps
     - ``now_select_budget``
   * - ``mb_write``, ``lmb_write``, ``mb_slot``, ``mb_zeroing``
     - in
     - C3
     - top C3 issue registers (north strip)
     - 240 ps
     - 290 ps
     - ``merge_budget``
   * - ``be``
     - in
     - C3
     - mask partition's byte-enable register
     - 260 ps
     - 320 ps
     - ``enable_budget``
   * - ``res_data``
     - in
     - R1
     - top result register below the lane
     - 130 ps
     - 160 ps
     - ``result_data_budget``
   * - ``res_slot``
     - in
     - R1
     - top result slot register, one copy for each lane
     - 270 ps
     - 330 ps
     - ``result_slot_budget``
   * - ``ld_data``
     - in
     - L1
     - top load entry register above the lane
     - 130 ps
     - 160 ps
     - ``load_data_budget``
   * - ``ld_slot``
     - in
     - L1
     - top load slot register, shared by every lane
     - 270 ps
     - 330 ps
     - ``load_slot_budget``
   * - ``wr_even_*``, ``wr_odd_*``
     - in
     - W
     - top write tag pipeline, debug write select
     - 270 ps
     - 330 ps
     - ``write_budget``
   * - ``dbg_wdata``
     - in
     - W
     - top debug field register (west edge)
     - 395 ps
     - 480 ps
     - ``debug_data_budget``
   * - ``operand_a``, ``operand_b``, ``operand_c``
     - out
     - C4
     - die south pins, 440 ps outside the die
     - 497 ps
     - 510 ps
     - ``operand_budget``

Each estimate is the launching register (75 ps), the logic behind it, the wire and the top's
buffer (30 ps). The read rows and banks were estimated with 90 ps of decode and select and
150 um of wire (135 ps). Since run R23 each lane's rows and enables come from registers of their
own over the lane's read pins, so that only the register, and for ``rd_en_a`` one cancel gate,
lies before the pin.
``be`` adds 20 ps inside the mask partition. The load slot register, shared by every lane, adds 30 ps of fan-out
buffering, and the write controls one gate. ``dbg_wdata`` crosses 320 um (290 ps).

The tightest inside path starts at ``res_slot``. The slot selects the merge state of its entry,
the result is merged under the byte enables, and the merged value passes the merge-now input of
the operand mux into the output register, all in R1. With the 330 ps budget the lane has about
700 ps for it. ``operand_a`` also feeds the top's debug read data at the west edge, but that
path (about 400 ps from lane 3) is shorter than the die budget and does not bind.

The merge-now selects enter at the lane's south edge beside ``res_slot``. Their registers are
fenced in the south strip next to the result slot pins, 141 to 143 um from the pins of lanes 0 and
3 and 63 um from those of lanes 1 and 2. The placed top (run R05) gives an arrival at the lane's
pin of 255 ps at most (lane 0), so the budget is 255 ps plus a fifth, rounded to 310 ps.

Debug write data
~~~~~~~~~~~~~~~~

``dbg_wdata`` is timed over two cycles. It comes from the top's access field register
(``access_wdata``), which loads in the cycle after a debug request is seen and holds until the
state machine has returned to idle. A lane's macros take the data at the edge that ends a cycle
with ``wr_even_dbg`` or ``wr_odd_dbg`` at 1, and the register changes neither at the edge that
starts such a cycle nor at the edge that ends it. An assertion bound into the debug core checks
both on every run of the top-level testbench (``make wdata-hold``, part of ``make ci``), and the
same target shows it failing on two copies of the debug core that break the rule. In some writes
the register changes exactly two edges before the macros take it, so two cycles is the limit.

The lane's functional SDC sets a multicycle of 2 for setup from ``dbg_wdata`` and moves the hold
check to the edge before the launch. The top's sets the same from ``access_wdata`` through the
lanes' ``dbg_wdata`` pins. The timing views leave the exception out, so the top applies it once.
The path into the mask partition keeps one cycle, because a debug mask write can come in the first
cycle after the register loads.

Scan shift keeps the one-cycle hold check at ``dbg_wdata``, with the minimum input delay of
the table below. The functional repair no longer sees it, so the lane's routing stage and ECO give
each port that misses it delay cells on the port's own net, between its input buffer and its
fan-out (``flow/scripts/shift_hold.tcl``), where they delay no other input's path.

With the one-cycle check in both modes, hold repair had put up to three HB4xp67 cells (101 to
150 ps each at ss) on the write-data nets for the -20 ps minimum input delay. They stood on nets
that the debug write strobes share, and setup at the macros' write data read -105.5 ps on the
routed lane of run R46 before its ECO.

Mask partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Cycle
     - Other end
     - Outside
     - Budget
     - Variable
   * - ``rst_n``
     - in
     - \-
     - top mask reset register
     - 130 ps
     - 160 ps
     - ``reset_budget``
   * - ``c1_kind``, ``c1_pg``, ``c1_pn``, ``c1_pm``, ``c1_pd``, ``c1_mask_op``, ``c1_esize``, ``c1_zeroing``, ``c1_slot``
     - in
     - C1
     - top issue register, debug read select
     - 160 ps
     - 200 ps
     - ``operation_budget``
   * - ``c1_valid``
     - in
     - C1
     - top issue register and C1 checks
     - 310 ps
     - 380 ps
     - ``valid_budget``
   * - ``mw_slot``
     - in
     - R1
     - top result slot register (the mask partition's copy), debug select
     - 160 ps
     - 200 ps
     - ``write_slot_budget``
   * - ``mw_valid``, ``mw_pd``
     - in
     - R1
     - top slot-table lookup of the result slot
     - 310 ps
     - 380 ps
     - ``write_target_budget``
   * - ``mw_direct``
     - in
     - R1
     - top debug control (west edge)
     - 300 ps
     - 360 ps
     - ``write_direct_budget``
   * - ``mw_data``
     - in
     - R1
     - top result register bits [63:0] (below lane 0), debug data select
     - 270 ps
     - 330 ps
     - ``write_data_budget``
   * - ``be``
     - out
     - C3
     - merge-state registers of the farthest lane
     - 310 ps
     - 380 ps
     - ``enable_budget``
   * - ``operand_pred``
     - out
     - C4
     - die south pins, 440 ps outside the die
     - 497 ps
     - 510 ps
     - ``predicate_budget``
   * - ``mask_test_valid``, ``mask_test_flags``
     - out
     - C4
     - die north pins, 560 ps outside the die
     - 617 ps
     - 630 ps
     - ``flag_budget``

The C1 checks (slot in flight, destination parity, reserved codes) take about 180 ps after the
issue register: a 16-way lookup of the slot valid bits and two gate levels. The slot-table lookup
of R1 is the same 16-way lookup of destination and kind. On the top's first clock tree (run R09) the lookup's
outputs left 392 ps after the registers' mean clock arrival, and the debug read select carried
them into ``c1_kind``, whose budget is 200 ps. A debug mask access now waits on the registered
result grant alone, so the lookup no longer reaches the C1 selects (run R11). The debug write
strobes (``wr_even_dbg``, ``wr_odd_dbg``) still miss their 330 ps: after the top's tree of run
R12 they left 188 ps late, through the field registers' late gated clock, the bypass-tag and
slot compares and the fan-out to four lanes. That budget is open. ``be`` counts 135 ps of wire, the top's
buffer and about 145 ps inside the lane (100 um of wire, fan-out to 16 merge-state entries and
setup).

Hold budgets
------------

A minimum input delay is the earliest time at which a new value can reach the partition pin,
counted from the partition's mean clock arrival like the maximum. At the top it is the launching
register's earliest clock arrival, its fastest clock to output and the shortest wire and buffers
to the pin, less the partition's own mean clock arrival. That is the top's arrival at the
partition's clock pin plus the partition's mean internal latency, which the timing view does
not show. That latency is taken from the partition's final database with the timing views'
constraints, whose clock port has no driving cell, as at the top: 201.0 ps at ff and 322.3 ps at
ss in the lane (run R16), 195.6 ps and 308.6 ps in the mask (run R17). The functional SDC's
driving cell on the clock port adds 12 to 36 ps to it. The arrivals are measured on the routed
top of run R18 with its extracted wires, at ff and ss and over every instance of the partition.
The least arrival of each group, rounded down to 10 ps, is the group's minimum delay. You don't add a margin for the top's skew, because
the partition's hold check takes the 8 ps of hold uncertainty on top of it.

An output's minimum delay is the hold need of the top's receiving registers seen at the pin. It
is the pin's earliest arrival against the mean less the 8 ps of uncertainty and less the top's
hold slack through the pin, with the sign reversed. The least of these over the group and both
corners, rounded down to 10 ps, is the group's minimum output delay.

The figures below are from run R21, on the top of run R18, except for the read rows, read
enables, write strobes and load data. Since runs R23 and R28 each lane's rows, enables and
strobes come from registers of the top beside its pins, where R21 measured them through the
issue logic and about 150 um of wire (77.4 ps and 56.8 ps at ff). Their figures, and the load
data's, are from run R43's top at global routing, on estimated wires and lane views written from
the lane's tree stage (lane latency 315.4 ps at ff and 494.8 ps at ss, mask 173.9 ps and 271.8
ps). On that top every other group arrives at or after its minimum. The figures have to be
confirmed on a routed and extracted top. The fast corner binds at every group. An input's figure is its earliest arrival against the mean, and an output's the latest
time that the top's receivers need it by.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Dir
     - At ff
     - At ss
     - Minimum
     - Variable
   * - lane
     - ``rd_row_*``, ``rd_en_*``
     - in
     - 24.4 ps
     - 50.9 ps
     - 20 ps
     - ``read_earliest``
   * - lane
     - ``sel_exec_*``, ``sel_load_*``
     - in
     - 25.8 ps
     - 35.5 ps
     - 20 ps
     - ``select_earliest``
   * - lane
     - ``sel_now_*``
     - in
     - 42.4 ps
     - 77.5 ps
     - 40 ps
     - ``now_select_earliest``
   * - lane
     - ``mb_write``, ``mb_slot``, ``mb_zeroing``, ``lmb_write``
     - in
     - 82.9 ps
     - 150.4 ps
     - 80 ps
     - ``merge_earliest``
   * - lane
     - ``be``
     - in
     - 113.5 ps
     - 198.0 ps
     - 110 ps
     - ``enable_earliest``
   * - lane
     - ``res_data``
     - in
     - -12.4 ps
     - 3.5 ps
     - -20 ps
     - ``result_data_earliest``
   * - lane
     - ``res_slot``
     - in
     - 21.1 ps
     - 38.6 ps
     - 20 ps
     - ``result_slot_earliest``
   * - lane
     - ``ld_data``
     - in
     - -39.2 ps
     - -9.7 ps
     - -40 ps
     - ``load_data_earliest``
   * - lane
     - ``ld_slot``
     - in
     - 74.1 ps
     - 129.9 ps
     - 70 ps
     - ``load_slot_earliest``
   * - lane
     - ``wr_even_*``, ``wr_odd_*``
     - in
     - 55.5 ps
     - 122.4 ps
     - 50 ps
     - ``write_earliest``
   * - lane
     - ``dbg_wdata``
     - in
     - -17.9 ps
     - -8.7 ps
     - -20 ps
     - ``debug_data_earliest``
   * - lane
     - ``operand_a``, ``operand_b``, ``operand_c``
     - out
     - need -38.3 ps
     - need -77.0 ps
     - 30 ps
     - ``operand_hold``
   * - mask
     - ``rst_n``
     - in
     - 28.6 ps
     - 52.2 ps
     - 20 ps
     - ``reset_earliest``
   * - mask
     - ``c1_kind`` to ``c1_slot`` (operation)
     - in
     - 15.2 ps
     - 40.4 ps
     - 10 ps
     - ``operation_earliest``
   * - mask
     - ``c1_valid``
     - in
     - 66.3 ps
     - 116.4 ps
     - 60 ps
     - ``valid_earliest``
   * - mask
     - ``mw_slot``
     - in
     - 13.7 ps
     - 22.6 ps
     - 10 ps
     - ``write_slot_earliest``
   * - mask
     - ``mw_valid``, ``mw_pd``
     - in
     - 85.5 ps
     - 143.7 ps
     - 80 ps
     - ``write_target_earliest``
   * - mask
     - ``mw_direct``
     - in
     - 82.7 ps
     - 138.6 ps
     - 80 ps
     - ``write_direct_earliest``
   * - mask
     - ``mw_data``
     - in
     - 97.0 ps
     - 166.5 ps
     - 90 ps
     - ``write_data_earliest``
   * - mask
     - ``be``
     - out
     - need -66.1 ps
     - need -107.9 ps
     - 60 ps
     - ``enable_hold``
   * - mask
     - ``operand_pred``
     - out
     - need -4.3 ps
     - need -30.5 ps
     - 0 ps
     - ``predicate_hold``
   * - mask
     - ``mask_test_valid``, ``mask_test_flags``
     - out
     - need -46.2 ps
     - need -92.5 ps
     - 40 ps
     - ``flag_hold``

The result and load data and the debug write data come from registers beside the lane, which the
top clocks ahead of the lane's own registers, so they reach the pin 12 to 18 ps before the lane's
mean at ff. For these ports a minimum of 0 was not on the safe side, and the partition now
repairs hold for them. The scan ports keep 0, because the chains are stitched at each level and
their links are timed flat at the top.

The same figures hold in scan shift. The shift SDC gives every port 40% of the shift period
as its maximum delay, but the registers and wires of the top that drive and receive the ports
are the same in both modes, and hold does not depend on the period. Both SDCs therefore read
one file of minimum delays for each partition. With a minimum of 0 in shift, sign-off of the
routed lane of run R27 read -61.7 ps of hold at ss (``be[15]`` into the load merge buffer) and
422 endpoints short at ff, and the mask -10.6 ps at ff (``c1_valid``). The sign-off
configurations hold each port group to its figure in both modes.

The partition's own hold check is the stricter one. It takes the early and late derates on the
whole tree inside the partition, while the top's check through the timing view gives back the
common part of the top's tree. On the R18 top, ``u_lane0/ld_data[13]`` holds by 2.5 ps at ff,
where the lane's own check with this budget reads about 30 ps less.

The mask's C1 operation inputs arrive 15 ps after the mask's mean at ff and take 10 ps. The hold
buffer that the R17 tree put in front of ``c1_kind[0]`` (``hold2957``, 83 ps at ss on the path
into ``c2_third_value[15]``) is not caused by the budget alone. The register behind the port,
``c2_kind[0]``, was clocked 37 ps after the register that the budgets count from at ff, and the
input buffer and its wires give only 18 ps, so the R17 tree needs about 24 ps of buffer even with
the new minimum. The tree stage of run R21 put that register nearer the mean and left the port
without a hold buffer. If one comes back, clock the C2 registers at the mean rather than
lowering the budget.

Clock slew
----------

The specification limits the clock-pin slew of the registers to 60 ps at the typical corner. The
same limit holds at every pin of the clock tree, buffer and clock-gate inputs as well as register
clock pins. The flow builds and repairs the tree at the slow corner, so the SDCs give the limit
as the slow corner's figure that keeps every pin within 60 ps at tt.

The ratio of ss to tt slew was measured on every input pin of the routed trees with their
extracted wires (``flow/scripts/clock_slew_ratio.tcl``, run R21). A pin behind a cell alone
slows by about a third from tt to ss. A pin at the end of a long wire slows much less, because
extraction uses one set of rules at every corner and the wire's own delay does not change. The
pins that come near the limit are of this kind.

================ ============ ================= ======= ============== ====== =======
Partition        Clock pins   At tt above 40 ps Least   5th percentile Median Most
================ ============ ================= ======= ============== ====== =======
lane (run R16)   8,033        73                1.035   1.042          1.315  1.489
mask (run R17)   6,294        50                1.047   1.051          1.249  1.490
================ ============ ================= ======= ============== ====== =======

The least ratio among the pins above 40 ps at tt is 1.035 (``clkbuf_leaf_28_clk_regs/A`` in the
lane, 153.3 ps at ss and 148.1 ps at tt). The slow-corner limit is therefore 60 ps times 1.035,
rounded down to 62 ps, which both SDCs set for every clock path with ``set_max_transition 62
-clock_path [all_clocks]``. Note that OpenSTA applies a clock-path limit only where the clock is
ideal. On a propagated tree it takes the pins as data pins, so neither the flow's repair nor
sign-off's electrical check sees the figure (run R21: no tree pin was reported against it). The
tree stage builds to the limit by its own settings, and the ECO of every level upsizes the
driver of each clock net with a pin over the limit at ss, buffers and clock gates alike
(``flow/scripts/clock_slew_repair.tcl``). The own ``clock_slew`` check reads every tree pin at
ss, tt and ff in both modes, and fails where a pin is over its SDC's limit, or over 60 ps at tt.
Against 62 ps the R16 lane has 54 tree pins over at ss (40 of them over 80 ps) and the R17 mask 24,
19 of them register clock pins.

The top's SDCs set 60 ps. No routed top tree of the current floorplan has been measured for its
ratios, and since a wire's delay is the same at every corner and every cell is slower at ss, no
pin's ratio is below 1. So 60 ps at ss keeps every pin within 60 ps at tt. Its long-wire pins
have ratios near 1 (the top's clock wires carry a repeater every 45 um at most), so a figure
above 60 ps, such as the earlier 80 ps, would let them exceed 60 ps at tt.

Drivers and loads
-----------------

A buffer of the top drives each partition input, so the functional and shift SDCs set
``BUFx4_ASAP7_75t_L`` as the driving cell. Each output is loaded with 5 fF, which is the input
of such a buffer (0.5 fF) and about 25 um of wire at 0.17 fF/um.

The top's SDCs also limit slew to 320 ps at every pin, which is the cells' own limit. The
partitions' timing views give their pins no limit, and without the SDC's the repair after global
routing left the scan feed from ``scan_in[24]`` to lane 0 with 1.37 ns of slew at the lane's pin
and -241 ps of setup (run R17). With the limit the same stage buffered it (run R18).

Top scan outputs
----------------

In functional mode ``scan_en`` and ``test_mode`` are held low, so no register captures a scan
input, and each scan output carries the last register of its chain, which nothing outside the die
samples then. The specification budgets the scan ports in scan shift only (40% of the shift
period, in the shift SDC). In the functional SDC they have no input or output delay and are
bounded to one core period (1,111 ps, ``set_max_delay -ignore_clock_latency``) from each scan
input and to each scan output, as the asynchronous crossings are, while ``scan_en`` and
``test_mode`` keep 40%. At 40% in functional mode the lanes' chain ends, which leave 642 ps after
the lane's clock pin at ss, missed by up to 150.0 ps (``u_lane0/scan_out[13]`` to
``scan_out[24]``, run R18), and the feed into ``u_lane0/scan_in[13]`` by 120.5 ps after global
routing (run R24). Within the bound the worst scan output has +8.0 ps after global routing
(``scan_out[41]``), and the worst scan input has about +750 ps (run R24).

Timing views
------------

The view writer sources ``flow/sdc/vrf_lane.views.sdc`` or ``flow/sdc/vrf_mask.views.sdc`` in
place of the functional SDC. Each sets ``timing_views`` and reads the functional SDC, which then
leaves out two things. The driving cells are left out because write_timing_model counts the clock
port's driver into every arc. The case analysis on ``scan_en`` is left out so that one view holds
the arcs of both modes of the top. Clocks and derates are those of the functional mode, and the
port delays are left out because the model sets them aside.

write_timing_model also sets every derate aside and writes each check at the session's input
slew of 0 ps. ``abstract.tcl`` therefore takes each input's setup and hold margin from the timer
with the derates, at input slews of 10 to 640 ps, and ``view_liberty.py`` writes them into the
view as tables over the pin's slew (run R25). On lane 3's ``rd_row_a[5]`` the old view read
-89.9 ps at the top against -193.1 ps in flat timing, and the new one -193.6 ps.

Updating the budgets
--------------------

When the top is placed, replace each estimate with the delay measured from the launching
register to the partition pin (or from the pin to the capturing register), add the fifth for
routing, and change the variable in the SDC and the entry in the configuration together.

To measure the minimum delays again, run ``flow/scripts/port_min_delays.tcl`` on the routed top
with each partition's mean latency, measured with the views' constraints on its final database
(``mean_clock_arrival clk CORNER``):

.. code-block:: sh

   env LEVEL=vrf_top THREADS=1 PARTITION_LATENCY="vrf_lane ff 201.0 vrf_lane ss 322.3 vrf_mask ff 195.6 vrf_mask ss 308.6" \
     openroad -no_init -threads 1 -exit flow/scripts/port_min_delays.tcl

It writes ``build/vrf_top/reports/port_min_delays.txt`` with each partition pin's earliest arrival
against the mean and, for outputs, the top's hold slack through the pin. Change each ``-min`` and
the first value of the matching ``[[timing.port]]`` entry together, because sign-off requires the
SDC's minimum to be at most that value.
