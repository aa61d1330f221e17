Floorplan
=========

The die is a 2:1 rectangle with its long side to the south. The five partitions stand in one row
in lane order (lane 0, lane 1, mask, lane 2, lane 3) between a north strip and a south strip of
the top. The mask partition sits in the middle because it talks to all four lanes and to both
edges. Every level reads its outline, pin sides and macro places from ``flow/plan.json``, and the
scripts find the objects they place by name and type in the database.

.. code-block:: text

   y 187.92 +------------------------------------------------------------------------------+
            | north strip: load entry registers, issue register, bypass tags and selects   |
   y 174.96 +------+---------+----+---------+----+--------+----+---------+----+---------+-----+
            | edge | lane 0  | ch | lane 1  | ch |  mask  | ch | lane 2  | ch | lane 3  | edge|
            |      | 71.712  |    | 71.712  |    | 37.152 |    | 71.712  |    | 71.712  |     |
   y  12.42 +------+---------+----+---------+----+--------+----+---------+----+---------+-----+
            | south strip: result entry, slot table, merge-now select, port buffers       |
   y   0    +------------------------------------------------------------------------------+
            x 0                                                                    x 375.84

======================= =============== ============================================
Item                    Size (um)       Note
======================= =============== ============================================
Die                     375.84 x 187.92 2:1, long side south
Partition height        162.54          lanes and mask partition alike
Lane                    71.712 wide     four instances, all in orientation N
Mask partition          37.152 wide
Channel                 8.640           between neighbouring partitions
Edge margin             8.640           west of lane 0 and east of lane 3
South strip             12.42
North strip             12.96
======================= =============== ============================================

================ ======== ====================
Instance         Level    Origin (um)
================ ======== ====================
``u_lane0``      vrf_lane (8.64, 12.42)
``u_lane1``      vrf_lane (88.992, 12.42)
``u_mask``       vrf_mask (169.344, 12.42)
``u_lane2``      vrf_lane (215.136, 12.42)
``u_lane3``      vrf_lane (295.488, 12.42)
================ ======== ====================

Sizes
-----

A partition's core is its synthesized standard-cell area, counted with the scan flops' larger
area, plus its macros, divided by the starting utilization: 0.56 in the lanes and 0.60 in the
mask partition. Each macro is 8.36 x 28.0 um (234.1 um2). The partitions share one height, which
is chosen so that the die comes out 2:1 with channels and edge margins of at most 10 um and
strips of 10.8 to 14 um.

========== ======= ====== ============= =========== ============ =========== ================
Level      Cells   Flops  Cells (um2)   Macros      Utilization  Core (um2)  Outline (um)
========== ======= ====== ============= =========== ============ =========== ================
vrf_lane   18,071  6,918  3,689.7       2,809.0     0.56         11,604.8    71.712 x 162.54
vrf_mask   22,396  5,081  3,581.6       0           0.60         5,969.4     37.152 x 162.54
========== ======= ====== ============= =========== ============ =========== ================

Outlines are rounded up to the placement grid. Widths and x origins are multiples of 0.432 um,
the smallest step that is a whole number of sites (0.054 um) and of M3 and M5 tracks (0.036 and
0.048 um), so a partition's pins stay on the top's tracks. Heights and y origins are multiples
of 0.54 um (two rows). Macro y positions are multiples of 2.16 um, which puts the macros' M4 pins
on M4 tracks. The rows stop 0.27 um short of the north and south edges to keep the outer rails
and their vias inside the partition, so the core is 162.00 um tall. At that core the starting
utilization is 0.559 in the lane and 0.595 in the mask partition.

When a synthesis changes the cell area, run::

   python3 flow/scripts/plan_sizes.py vrf_lane=build/vrf_lane/synth.v vrf_mask=build/vrf_mask/synth.v --write

It prints the table above, solves the partition height, channel and margins again, and rewrites
the outlines, origins, strips and macro places of the plan.

Lane partition
--------------

The lane's datapath is cut into a lo half (bits 63:0) in the west and a hi half (bits 127:64) in
the east. Each half holds six macros in two columns of three, one row per read copy, with the
even bank in the west column and the odd bank in the east one. The west column is mirrored (FN),
so that both columns' pins, which are all on the macro's west edge on M4, face the logic channel
of 19.13 um between them. The backs of the lo odd and hi even columns meet in the middle of the
lane, and the outer columns stand on the lane's west and east edges, so no short row is left
beside a macro. Macros are placed in N and FN only, because their pins and supply stripes are on
M4.

.. code-block:: text

     north edge: ld_data[63:0], dbg_wdata | controls, clk in the middle | ld_data[127:64]
    +------------------------------------------------------------------------+ 162.54
    |               pin and buffer rows                                      |
    +------+-----------------+------+------+-----------------+------+        + 155.44
    |c even|                 |c odd |c even|                 |c odd |
    +------+   lo channel    +------+------+   hi channel    +------+        + 127.44
    |b even|   read muxes,   |b odd |b even|                 |b odd |
    +------+   operand regs, +------+------+                 +------+        +  99.36
    |a even|   hold buffers  |a odd |a even|                 |a odd |
    |  FN  |                 |  N   |  FN  |                 |  N   |
    +------+-----------------+------+------+-----------------+------+        +  71.28
    |   operand muxes and output registers, merge state, execution and       |
    |   load entries                                                         |
    +------------------------------------------------------------------------+ 0
     south edge: operand_a[i], operand_b[i], operand_c[i], res_data[i] for i = 0..63,
                 res_slot, then i = 64..127

=========== ====== ====== =========== ===========
Column      Half   Bank   x (um)      Orientation
=========== ====== ====== =========== ===========
1           lo     even   0.0         FN
2           lo     odd    27.486      N
3           hi     even   35.856      FN
4           hi     odd    63.342      N
=========== ====== ====== =========== ===========

Copy a is placed at y = 71.28 um, copy b at 99.36 um and copy c at 127.44 um. The macros are
named ``u_sram_<copy>_<bank>_<half>`` in the RTL, and ``flow/scripts/place_macros.py`` takes
column and row from that name. A keep-out of 1.08 um around each macro holds no row, which leaves
the pins reachable while the hold buffers on the macro inputs can still sit next to them. The
rows between the stack and the north edge (7.1 um) take the north pins' buffers, the buffers of
the nets that leave the channels upward, and the wires from the lo half's north pins to the hi
channel (every ``dbg_wdata`` bit feeds both halves). With 4.9 um there, a global route that took
more nets through the upper mouths overflowed and crossed the middle macro column with 31 nets
(run R45). The rows move in steps of 2.16 um, which keeps the macros' M4 pins on the M4 tracks.
One step higher, detailed routing stood at 797 markers late in its first round, most in the hi
channel's lower mouth, against 220 at these rows (run R46). At these rows the write-data paths
missed setup at the macros while the debug write data was timed in one cycle (run R46); timed
over two cycles, the global route meets them (run R47, see Partition budgets, Debug write data).
The south region, 71 um tall, holds the operand muxes and output registers directly above the
south pins, together with the merge state and the entries, which take most of the lane's flops.

Every macro pin is a 24 nm M4 square on the macro's edge, and the macro's M4 blockage starts
0.1 um inside that edge. Because of the blockage's wide-metal spacing, a pin can only be left on
M4, with its via to M3 or M5 placed outside the macro. Global routing works on routing cells of
0.57 um. The cell that straddles a pin edge and the one next to it can be filled with passing
M3 and M5 wires, which leaves no track for those vias. For that reason the lane's global route
places temporary obstructions on M3 and M5 over a strip of 0.5 um outside each pin edge, running
the macro's height plus its keep-out (``pin_edge_strip_width`` and ``pin_edge_strip_layers`` in
the lane's settings). They are removed before ``5_1_global.odb`` is written, so detailed routing
can still use the strip for the pins' vias. If you change the macro columns, check the pin edges
against the routing cells again. In run R20 the passing M3 wires in the two cells beside the hi
even pin edge of copy a fell from 217 to 32, summed over the 16 rows of cells from y = 73.53 to 82.65 um.

Mask partition
--------------

The mask partition has no macros. Its mask registers, mask logic and byte-enable expansion fill
one block of rows. Byte enables for the west lanes (``be[31:0]``) leave at the north-west
corner and those for the east lanes (``be[63:32]``) at the north-east corner, on the north edge
rather than the west and east edges. The lanes take ``be`` on their north edge, partitions keep
their pins on the vertical layers M3 and M5, and the top then runs the bus in its north strip
straight to each lane without a turn in a channel.

Pins
----

Partition pins lie on the north and south edges only, on M3 and M5, alternating along the edge.
Each group spreads its ports evenly over its span of the edge, given as fractions of the width
from the west. ``flow/scripts/place_pins.py`` puts each pin on the nearest free track in that
order and keeps pins clear of the M5 supply straps. The pins move at most 1.6 um from their even
spread.

=============== ============== ============== ================================================
Edge            Group          Span           Ports, west to east
=============== ============== ============== ================================================
lane north      load lo        0.02 to 0.40   ``ld_data[i]``, ``dbg_wdata[i]`` for i = 0..63
lane north      control        0.40 to 0.60   ``rd_*``, ``wr_*``, ``ld_slot``, ``scan_en``,
                                              ``sel_exec_*``, ``sel_load_*``, ``mb_*``,
                                              ``lmb_write``, ``be``
lane north      clock          0.50           ``clk``
lane north      load hi        0.60 to 0.98   ``ld_data[127:64]``
lane north      scan           0.02 to 0.98   ``scan_in[i]``, ``scan_out[i]`` for i = 0..31
lane south      datapath lo    0.01 to 0.485  ``operand_a[i]``, ``operand_b[i]``,
                                              ``operand_c[i]``, ``res_data[i]``, i = 0..63
lane south      result slot    0.485 to 0.515 ``res_slot[3:0]``, ``sel_now_a``, ``sel_now_b``,
                                              ``sel_now_c``
lane south      datapath hi    0.515 to 0.98  as datapath lo, i = 64..127
mask north      enables west   0.02 to 0.26   ``be[31:0]``
mask north      issue          0.30 to 0.70   ``c1_*``, ``rst_n``, ``scan_en``,
                                              ``mask_test_valid``, ``mask_test_flags``
mask north      clock          0.50           ``clk``
mask north      enables east   0.71 to 0.95   ``be[63:32]``
mask north      scan           0.02 to 0.95   ``scan_in[i]``, ``scan_out[i]`` for i = 0..27
mask south      predicate      0.03 to 0.95   ``operand_pred[i]``, ``mw_data[i]``, i = 0..63
mask south      mask write     0.45 to 0.55   ``mw_valid``, ``mw_direct``, ``mw_slot``, ``mw_pd``
=============== ============== ============== ================================================

The lane's south pins follow the order of the top's south pins, bit by bit. The merge-now
selects enter beside ``res_slot`` on the south edge, because their registers stand in the top's
south strip next to the result pins. The plan lists the selects with ``BYPASS_DEPTH`` bits each
(6), so a change of the depth must be made in the plan too. The lane places 363 pins on its north
edge and 519 on its south edge, and the mask partition 165 and 140. The top's own pins are described below.

Top level
---------

The top holds no macros of its own. Its five partitions are placed as fixed blocks at the
origins of the table above, all in orientation N, and the top's standard cells take the rows
that are left: the south strip, the north strip, the four channels and the two edge margins.
The rows run over the whole core and are cut at the partitions' outlines, with one row (0.27 um)
of halo above and below each partition and none beside it. A rail on a partition's north or south
edge gets no stack to M7, because the stack would reach into the partition's blockage, and the
cells on it drew their supply along the rail from the nearest channel. The power grid keeps off
the partitions by 0.1 um only, so that the first rail of the rows beside them has its stacks (run
R14). A partition's rows lie on
the same 0.27 um grid and start with the same orientation, so a top rail that meets a partition
rail at its west or east edge carries the same net.

=================== ============ =============== ============================================
Region              Rows (um2)   Placed cells    Holds
=================== ============ =============== ============================================
South strip         4,629        0.13            result entry, merge-now selects, slot decode,
                                                 port buffers of the operands and results
North strip         4,830        0.15            load entry, issue register and checks, slot
                                                 tables, bypass tags and selects
Channels (each)     1,445        0.03 to 0.17    wires between the strips, the issue logic
                                                 beside the mask partition
Edge margins (each) 1,514        0.04 to 0.06    debug side (west), scan port buffers (east)
=================== ============ =============== ============================================

Placed cells are the area of cells and taps over the area of rows in each region, after repair.
The strips are mostly wire: the 2,635 south pins and the operand and result buses above them set
their size, not the cells.

Signals route on M2 to M7. The partitions' abstracts block M1 to M5 over their whole outline, so
over a partition the top routes on M6 and M7 only, and the channels carry the vertical wires
between the strips on M3 and M5. The clock tree's own nets route on M6 and M7, so they never
compete with those wires in the channel mouths, and only the nets that drive registers use the
signal layers (run R32).

The twelve merge-now select registers (``sel_now_*``, one copy a lane) are fenced into an
exclusive region of 12.96 x 4.32 um at x = 181.44 um, y = 4.32 um, just above the result slot
pins in the middle of the south strip. Only the slot decode and an AND-OR lie between those pins
and the registers, and each register drives its lane's ``sel_now`` pin on the lane's south edge,
63 um away for lanes 1 and 2 and 141 um for lanes 0 and 3. The slot-match vectors that the
AND-OR reads are registered in C1 by the issue logic in the north strip and are not fenced. Fenced
beside the selects, they drew the result slot register south with them, and its path into the
issue checks lost 96 ps. The debug read's cancel register (``r1_hit``) shares the selects'
slot decode and stands in the same fence (run R23). A cancel register placed away from the pins
had pulled the decode along, for 408 ps of slew from ``result0_slot`` to the selects (run R15).

Each lane's read rows and enables (``rd_row_*``, ``rd_en_*``, 26 registers) are fenced in a
region of 8.64 x 3.24 um in the north strip over that lane's read pins, 27.6 um from the lane's
west edge (run R23).

Each lane's debug write strobes (``debug_write_even``, ``debug_write_odd``) are fenced in a region
of 3.456 x 3.24 um in the north strip at x = 150.336, 160.704, 211.680 and 222.048 um for lanes 0
to 3, between the slot lookup and that lane's write pins. The registers take the cancel from the
result pins through the slot lookup, which is placed at the top of the channel east of the mask
partition. They stand 37 um from the write pins of lanes 1 and 2 and 107 um from those of lanes 0
and 3. Fenced over the write pins, they met the pins with 172 ps or more to spare and missed their
own input by 43.3 ps, and a single cancel register by the result pins had left lane 3's strobe
116.0 ps late (runs R28 and R27, after placement).

Placement is driven by timing alone, at a target density of 0.80. The cells fill under a fifth of
the rows, and routability-driven placement, which inflates cells where the pin-dense south strip
looks crowded, spread the issue and debug logic along the north strip and lost 51 ps on the debug
write enables. A global route of the placed top (M2 to M7, 0.25 adjustment) shows no overflow.
At that density alone, though, the issue logic filled the north strip's middle to 60% of its
area, and detailed routing did not converge there (run R16). Global placement therefore pads
every cell by four sites on each side, and legalization, the tree's and the repairs' included,
by one; the partitions and the well taps beside them keep no padding. The fullest bin of 6.5 x
4.3 um then holds 50% of cell area, where a placement with R16's settings filled 22 bins past
half and the fullest to 67%, and setup after placement stands at -4.0 ps (run R17). A lower target density does not place: the slot lookup's small fence stalls global
placement until it diverges (``GPL-0305``).

No cell is placed under the top's M7 straps in the strips and channels. The stacks from the
rails to M7 take M2 and M3 at every rail under a strap, and 30 of the 33 markers that the router
left in run R17 were M3 shorts to them beside pins of the issue logic. Legalization therefore
meets a placement blockage under each strap, 0.544 um wide every 3.888 um, which leaves the
fences and the well taps clear. Global placement runs without them, because it counts their area
into every fence region and then diverges (``GPL-0304``), so legalization moves the cells from
under the straps, for 32 ps of setup after placement that the tree's repair takes back (run
R18).

Top pins
~~~~~~~~

``flow/scripts/place_pins.py`` places the die pins in the plan's order along each edge, west to
east on the north and south edges and south to north on the west and east edges. A group either
spreads its ports over a span of the edge, or follows a partition: each port then aims at the
partition pin that it connects to, so the die pin lies directly below (or above) the lane pin of
the same bit. The pins take the next free track in that order, alternating between the edge's two
layers, and keep 0.3 um clear of the M7 straps, whose power stacks reach down to the outermost
rail. No pin lies more than 2.0 um from its aim.

=========== ================ ============== ==================================================
Edge        Group            Layers         Ports, in order along the edge
=========== ================ ============== ==================================================
south       lane 0 to lane 1 M5, M7         ``operand_a[i]``, ``operand_b[i]``,
                                            ``operand_c[i]``, ``result0_data[i]``,
                                            ``result1_data[i]`` for bit i of the lane, under
                                            the lane's pins of bit i
south       predicate        M5, M7         ``operand_pred[31:0]`` under the mask partition's
                                            pins, ``result0_slot``, ``result1_slot``,
                                            ``result_grant`` packed at the middle of the die,
                                            ``operand_pred[63:32]``, ``operand_valid``
south       lane 2 to lane 3 M5, M7         as lanes 0 and 1
north       load             M5, M7         ``load_data[128k+127:128k]`` above lane k's
                                            ``ld_data`` pins
north       issue            M5, M7         ``iss_valid`` to ``iss_zeroing`` (0.455 to 0.496),
                                            ``clk``, ``rst_n`` at the middle, ``iss_pn`` to
                                            ``iss_mask_op``, ``iss_hold``, ``mask_test_*``,
                                            ``load_valid``, ``load_slot`` (0.504 to 0.545)
west        debug            M4, M6         ``dbg_ack``, ``dbg_rdata`` (0.10 to 0.45), then
                                            ``dbg_clk``, ``dbg_rst_n``, ``dbg_req``,
                                            ``dbg_write``, ``dbg_addr``, ``dbg_wdata`` (0.55 to
                                            0.90)
east        scan             M4, M6         ``scan_in[i]``, ``scan_out[i]`` of the top's chains
                                            0 to 10 (0.05 to 0.25), ``scan_en``,
                                            ``test_mode``, then chains 11 to 166 (0.32 to 0.98)
=========== ================ ============== ==================================================

The read data leaves low on the west edge because it comes from the lanes' south pins, and the
debug request enters high because its data goes to the lanes' north pins. The pin order handed
to integration is ``doc/pins/LEVEL.txt`` (edge, index, port, layer, position), written from the
final database by ``make pins`` and checked against it by ``make pins-check``.

Power
-----

Both partitions have followpins on M1 and M2 and straps on M5, 0.216 um wide, with VDD and VSS
0.6 um apart in pairs every 3.888 um. The straps run the full height of the partition and are its
supply pins, so the top can land on them from M6 anywhere over the partition. The stacks from the
rails to the straps have one cut a row, because arrays as wide as the strap closed six M3 tracks
at every strap for a current of a few microamperes a stack (run R14). Signals route on M2 to M5.

In the lane, a macro grid connects the straps to every M4 VDD and VSS stripe of the macros that
they cross. Each crossing gets two vias of one bar cut, whose M4 pads (0.216 x 0.024 um) lie on
the stripe's bottom and top edges. The power-grid stage splits the via that ``pdngen`` draws,
because its single pad of 0.216 x 0.096 um is twice the minimum width and breaks M4.W.3 wherever
the macro's stripe is not drawn. The kit has no layout for the register file, so the lane's GDS
holds the macro as an empty cell, and the top's GDS holds it the same way. A pad of one cut is
legal on its own and lies inside the stripe. The core grid keeps 0.5 um off the macros, so that
the rails under the macro rows keep their stacks.

The power-grid stage writes each strap's supply pin as segments of 7.776 um, the pitch of the
top's M6 straps of one net. The top's grid analysis draws a partition's current from the middle
of each rectangle of its supply pins, so with one rectangle a strap it drew the whole lane from
three points of each strap (its ends and its middle). The segments spread the current along the
strap, where the lane's stacks and macro vias draw it.

Loads
~~~~~

The static drop is judged at the typical corner, 0.7 V, with the workload's power. Each macro
counts at 2.5 mW on top of its own Liberty power, which the workload puts at 4.99 mW, so a macro
draws 7.49 mW. The figures below are from the sign-off power of runs R16 (lane), R17 (mask) and
R18 (top), and they rest on the macro's typical-only view, so they are estimates.

=================================== ============ ============== ===========================
Load                                Power (mW)   Current (mA)   Density (uA/um2)
=================================== ============ ============== ===========================
Register-file macro                 7.49         10.7           45.6 over the macro
Lane, 12 macros                     89.8         128.3
Lane, logic                         9.1          13.0
Lane                                98.9         141.3          12.1 over the lane
Mask partition                      5.7          8.1            1.3
Top logic                           8.7          12.4
Die                                 409.9        585.6
=================================== ============ ============== ===========================

The first estimate of the grid counted each macro at 2.5 mW alone, which gave 54.2 mW for a lane
and 251 mW for the die, and it put 1.72 mV over a lane's macro and 2.81 mV in the top. The shares
at 0.7 V are 2.8 mV in each partition, 11.2 mV in the top and 14 mV for the two together.

Drop in the partitions
~~~~~~~~~~~~~~~~~~~~~~

The partition's own analysis feeds every strap over its whole length, so its drop is taken
below M5. In the lane the worst cells are the clock buffers of the macros, which stand at the
macros' pin edges. A channel's rails start 1.08 um from the macro, and the first strap of one
net lies up to 3.3 um further in, so the rail's end is fed from one side only. At the worst cell
the rail takes 3.9 mV of its 5.44 mV and the stack 1.5 mV (run R16). A macro draws its current from the
middle of each of its 16 stripes a net, along the stripe to the straps and through two V4 cuts
at each crossing. The lo even column, whose nearest VDD strap lies 1.7 um from the middle, sees
3.11 mV (run R16).

The grids below were run through the sign-off's analysis on the routed lane of R16, with its
sources and currents (run R22).

========================================= ======= ======= =====================================
Lane grid                                 VDD     VSS     Note
========================================= ======= ======= =====================================
R16 grid, split pads (this grid)          0.78%   0.60%   macros 3.11 mV (VDD), 2.25 mV (VSS)
Two cuts in every stack                   0.69%   0.53%   one more M3 track at every stack
VDD strap over the lo columns' middle     0.78%   0.60%   macros 2.30 mV, cells unchanged
Strap pitch halved (1.944 um)             0.33%   0.27%   twice the M5 of the grid
========================================= ======= ======= =====================================

Only the halved pitch meets the 0.4% share, because it puts a strap on the rail ends beside the
macros' pin edges. It doubles the M5 that the grid takes, beside the pin edges too, where the
lane's routing does not close. The lane therefore keeps its pitch and misses its share, while
the drop of the whole stack meets 2% (see below). The mask partition passes with 0.15% on VDD
and 0.18% on VSS (run R17).

Top grid
~~~~~~~~

The top's grid carries the whole die's current from bump sites on M9 down to the partitions' M5
straps. Its rails are M1 and M2 followpins in the strips and channels, and its mesh is M7, M8 and
M9 over the whole die, with M6 straps over the partitions.

========= =========== ========== ============ ==========================================
Layer     Direction   Width (um) Pitch (um)   Placement
========= =========== ========== ============ ==========================================
M9        vertical    1.32       4.644        whole die, VDD and VSS 2.322 apart
M8        horizontal  1.32       4.644        whole die, VDD and VSS 2.322 apart
M7        vertical    0.544      7.776        whole die, VDD and VSS 3.888 apart, and
                                              channel straps
M6        horizontal  0.544      7.776        over each partition, VDD and VSS 3.888 apart
M1, M2    horizontal  0.018      rows         strips, channels and edge margins
========= =========== ========== ============ ==========================================

The pitch is that of one net's straps. M8 and M9 carry only power, so they are dense: a pad
covers three straps of its net, and the 1.0 um between the nets is the wide-metal spacing of
both layers. M6 crosses every partition with each net at most 7.776 um apart and lands on the
partition's M5 supply pins by vias at every crossing. M6 stays off the strips and channels
because a strap wide enough for the current always covers a rail of the other net, whose stacks
to M7 it would cut. The rails there reach M7 through stacks under the M7 straps instead. The M6
to M7 vias, in the partition grid and in the stacks from the rails, use a cut pitch of 0.34 by
0.08 um and the M8 to M9 vias one of 0.114 um, because the default via arrays break the cut
spacing rules. The stacks from the rails have two cuts a row. M8 and M9 have no resistance in
the platform, so the power-grid stage sets them to 8.4 and 8.9 ohm/um at their 0.04 um minimum
width (0.34 and 0.36 ohm per square) before it checks the grid.

A rail in a channel or an edge margin ends at the partitions, and the M7 strap next to that end
can straddle the partition's edge, where it gets no stack. Wherever a rail's end lies more than
6 um from a stack of its net, the power-grid stage adds an M7 strap of that net a third of the
way from the end to the stack and prints it. The floorplan of R18 gets six of them. Before them a
VSS rail in the east margin ran 7.7 um from its only stack, and the buffer at its end saw
11.6 mV (run R22).

Each rail has its bump sites 37.152 um apart in both directions, 50 sites a rail: VDD at x =
18.576 + 37.152 i and y = 9.288 + 37.152 j, VSS at the same x and at y = 27.864 + 37.152 j.
A 16 um pad covers three M9 straps of its own net. The integration notes state this pitch as a
requirement. ``make bumps`` writes the sites as the sign-off's sources, and ``make bumps-check``
compares the committed list with the grid.

Drop in the top
~~~~~~~~~~~~~~~

With one pin rectangle a strap, 124 mA of lane 2's 141 mA entered its straps through the V5 vias
at three heights (run R18, sign-off current report): 18 mA at 18 um, 42 mA at 88 to 96 um and
40 mA at 166 to 174 um, and under 1 mA at each of the other M6 crossings. The current crowded
into the M6 and M7 around those rows, and the lane stood 22.1 mV below the supply. With the
segments, the same grid gives 5.9 mV at the lane. The table shows where that drop is taken: how
much of it goes when one layer alone is given no resistance, on the grid of R18 with channel
straps at every rail end over 3.9 um from a stack (5.87 mV at the lane, run R22).

========= ==================
Layer     Drop removed (mV)
========= ==================
M9        2.31
M7        1.56
M5        1.12
M8        0.89
M6        0.59
V6        0.46
V8        0.38
V7        0.22
V5        0.20
========= ==================

M9 takes the most, because the current spreads from the pad's few straps, and M8 and M9 were
made dense for it. M7 and M6 route signals over the partitions and keep their width.

Results
~~~~~~~

The figures below are the sign-off's drop analysis, with the bump sites and the partitions'
pins as sources and the workload's currents, on the routed databases of R16 (lane) and R18 (top)
with the grid of this section (run R22). The top's is the sign-off command's own run, on the
partitions' views with segmented pins.

============================ ================ ================ ==========
Level                        VDD              VSS              Share
============================ ================ ================ ==========
vrf_lane                     0.78% (5.44 mV)  0.60% (4.23 mV)  0.4%
vrf_mask (run R17)           0.15%            0.18%            0.4%
vrf_top, R18 grid            3.15% (22.1 mV)  3.17% (22.2 mV)  1.6%
vrf_top, this grid           0.82% (5.75 mV)  0.70% (4.93 mV)  1.6%
Top and lane together        1.60%            1.30%            2%
============================ ================ ================ ==========

The top's worst cells are clock buffers on its north strip's last row (VDD) and a clock repeater
in the channel west of lane 3 (VSS). The lanes stand at 3.6 to 3.8 mV on VDD and 3.7 to
4.2 mV on VSS.

Taps
~~~~

Tap cells (``TAPCELL_ASAP7_75t_L``) stand at most 25 um apart in every row and close each row
segment, also the rows that the keep-outs cut short beside the macros. The power-grid stage
stops when a row segment has a cell farther than 25 um from a tap.

Scan
----

After the floorplan, every ``DFFHQNx<n>`` is replaced by ``SDFHx<n>`` with its D, CLK and QN on
the same nets, SE on ``scan_en``, and SI left open. After global placement the flops are cut
into as many vertical strips of equal count as the level has chains, from west to east. Chain i
takes the strip that lies i-th from the west among the chains' scan inputs, runs down the
strip's west half and back up its east half, and ends on ``scan_out[i]``, whose tie cell is then
removed. Each stage inverts, since SDFH has only QN. ``build/<level>/scan_chains.txt`` lists
chain, index and instance for the shift simulation.

At the top the flops are first sorted by the clock port that reaches them through clock gates
and buffers, and each clock gets chains of its own: chains 0 to 9 on ``clk`` and chain 10 on
``dbg_clk``, so that no chain crosses between the domains. The scan ports are on the east edge,
so strip k goes to the chain whose scan input is k-th from the south. The first stage of each
two-flop synchronizer (``u_sync_*.meta_reg``) is stitched directly ahead of its second stage,
which it feeds through the reset gate, so a chain never ends on it and its output reaches no other
flop. The partitions' chains 11 to 166 pass through the top's ports to the partitions' own pins.

========== ====== ====== ================
Level      Flops  Chains Length
========== ====== ====== ================
vrf_lane   6,406  32     200 to 201
vrf_mask   5,081  28     181 to 182
vrf_top    1,809  10     180 to 181 (``clk``)
vrf_top    146    1      146 (``dbg_clk``)
========== ====== ====== ================

Checks
------

``flow/scripts/check_plan.py`` holds a placed database and the flow's settings to this plan::

   openroad -no_init -exit -python flow/scripts/check_plan.py vrf_lane build/vrf_lane/3_gpl.odb

It prints one line for each item and exits with 1 when any item fails:

* the outline against the plan
* the starting utilization within 0.01 of the plan, and the utilization now at most 0.66 in the
  lane and 0.70 in the mask partition
* each macro's orientation (N or FN), place, grid and status, and no overlap
* no row in a macro's keep-out, and once the placement is legal no cell there
* every port on its group's edge, layer and span, in the group's order
* every flop a scan flop on exactly one chain, the plan's chain count, and lengths of at most 250
  that differ by 1 at most
* M5 as the highest routing layer in the database and the settings, and no pin or supply shape
  above it
* every supply pin on VDD or VSS, and the supply pins on M5

For the top, run ``make check-plan-vrf_top`` on the placed database. It checks instead:

* the die against the plan
* each partition's master, origin, size, orientation N and fixed status, no block outside the plan,
  and no standard cell on a partition
* the channels and edge margins, each at most 10 um wide
* every port on its edge and layer, in the plan's order along the edge, each following port
  within 5 um of the partition pin that it follows and each other port within its span
* chains 0 to 9 and chain 10 each on one clock only (``clk`` and ``dbg_clk``), at most 250 long
  and within 1 of the other chains of the clock, no chain ending on a synchronizer's first
  stage, every flop on a chain, and ports 11 to 166 reaching every scan pin of the partitions
* M7 as the highest signal layer in the database and the settings, and no signal pin above it
* every supply pin on VDD or VSS, the followpins and the M7 to M9 straps present, and no supply
  shape above M9
