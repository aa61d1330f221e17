# Top level settings

# Floorplan. Rows stop one row short of each partition's north and south edges. A rail on
# the edge itself gets no stack to M7, since the stack would reach into the partition's
# blockage, and the cells on it drew their supply along the rail from the channels.
set core_margin {0.0 0.27}
set macro_halo {0.0 0.27}
# The partition grid keeps the core grid this far off the partitions. At the rows' own 0.27 um
# it cut the stacks of the first VSS rail beside a partition (6 of 49 on the north strip),
# and the clock buffers on that rail saw 6.26% of drop (run R13).
set partition_grid_halo {0.0 0.1}

# power grid
set tap_distance 25
set followpin_width 0.018
set stack_columns 2
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
# extra M7 straps in the channels and edge margins, candidates a step apart
set channel_strap_layer M7
set channel_strap_reach 6.0
set channel_strap_step 0.108
set channel_strap_clearance 0.5

# Placement. The top's cells fill under a fifth of the strips and channels, and routability
# inflation spread the issue and debug logic along the north strip for 51 ps of setup, so
# placement is driven by timing alone, at a density that keeps those cones together.
set place_density 0.80
# Padding spreads the cones that the density keeps together. At 0.80 and one site of padding
# the issue logic filled the north strip's middle to 60% of its area (bins of 6.5 x 4.3 um up to
# 0.67), and detailed routing stood at 2,251 markers after 15 iterations, almost all there (run
# R16). Four sites of padding in global placement and one in legalization take the fullest bin
# to 0.53 and 22 bins over half full to 2, at -7.3 ps after placement against -113.6 (run R17).
# A lower density does not place: the slot lookup's fence stalls global placement (GPL-0305).
set place_padding 4
set detail_padding 1
# Cells stay out from under the M7 straps, where the stacks to the rails take M2 and M3 (run
# R18).
set stack_keepout 1

# Fence the slot tables' copy of the result slot beside the slot tables in the north strip.
# Left free, timing-driven placement put it by the result pins in the south strip, and every
# path from it then crossed the die twice (south to the slot lookup, back to the mask
# partition's write pins), for -158 ps.
# The registered grants join it, because they start the same lookup (r1_good, the slot clears
# and C1's slot check). Left free, they were placed in the channel west of the mask partition
# at y 146 um, and the C1 cone was then split across the top of the mask partition. Its wires
# over the mask partition ran four to six times their length on the global routes, and the
# slot entries' clock gates fell to -83.0 ps and c1_kind to -65.9 ps at ss (run R44).
dict lappend level_plan fences [dict create name slot_lookup cells {res_slot_q*_reg res_grant_q*_reg} \
  box {186.84 180.90 191.16 182.52}]
# Fence the registers that take the debug register's hit at the result pins (r0_holds_access)
# beside the slot lookup, above the mask partition: the read's cancel (r1_hit) and the debug
# state machine with its acknowledge and iss_hold. The hit selects one of the slot tables'
# match bits by the slot at the pins, so it is formed in the north strip. With r1_hit fenced by
# the result pins and the state machine in the channel west of the mask partition, the hit
# crossed the die twice and the top of the mask partition once more on its way to the write
# strobes: -84.7 ps into r1_hit and -120.3 ps into debug_write_even[3] at ss (run R44).
dict lappend level_plan fences [dict create name debug_state \
  cells {r1_hit_reg u_debug_core.state_q*_reg core_ack_reg iss_hold_reg} \
  box {192.24 175.23 196.56 176.85}]
# Fence each lane's read rows and enables (rd_row_*, rd_en_*) in the north strip over the
# lane's read pins, which lie 29.8 to 33.6 um from the lane's west edge. One shared select had
# driven all four lanes from the issue logic, and reached lane 3's macros 193.1 ps late at ss
# (flat timing of run R18).
foreach partition [dict get $plan partitions] {
  if {![regexp {^u_lane(\d)$} [dict get $partition instance] -> lane]} {
    continue
  }
  # The database writes brackets in a name as \[ and \], hence two characters each.
  set cells [list "u_issue.g_read??$lane??.*_reg"]
  foreach {port width} {rd_row_a 6 rd_row_b 6 rd_row_c 6 rd_en_b 2 rd_en_c 2} {
    for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
      lappend cells "$port??$bit??_reg"
    }
  }
  set x [lindex [dict get $partition origin] 0]
  dict lappend level_plan fences [dict create name read_lane$lane cells $cells \
    box [list [format %.3f [expr {$x + 27.648}]] 175.23 [format %.3f [expr {$x + 36.288}]] 178.47]]
}
# Fence each lane's debug write strobes (debug_write_even, debug_write_odd) in the north strip
# between the slot lookup and that lane's write pins, 37 um from the pins for lanes 1 and 2 and
# 107 um for lanes 0 and 3. From one cancel register by the result pins the strobes reached
# lane 3 at -116.0 ps after placement (run R27). Fenced over the write pins, the registers took
# their cancel from the result pins at -43.3 ps, with 172 ps or more to spare at the pins (run
# R28).
foreach {lane x} {0 150.336 1 160.704 2 211.680 3 222.048} {
  set cells [list "debug_write_even??$lane??_reg" "debug_write_odd??$lane??_reg"]
  dict lappend level_plan fences [dict create name write_lane$lane cells $cells \
    box [list $x 175.23 [format %.3f [expr {$x + 3.456}]] 178.47]]
}
set timing_driven 1
set routability_driven 0
set max_routing_layer M7
set min_routing_layer M2
set setup_margin 0.0
set slvt_share_max 0.28

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_port_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 25
# The tree's own nets route on M6 and M7, which no partition blocks and which the signals
# leave nearly free (2% of M7 used). From M4 they shared the channels' M4 and M5 with the wires
# between the strips, and the first global route already put the slot registers' gated tree
# 27 ps later at ff than the tree stage had it (run R32). The router keeps the nets that drive
# registers on the signal layers.
set min_clock_routing_layer M6
set partition_clock_buffer BUFx12f_ASAP7_75t_L
# Repeaters on the clock wires, one every this many um at most. These slews are set by the
# wire and read nearly the same at every corner. A BUFx12f repeater that drove 75 um to the next
# one saw 83.7 ps after global routing (clkrep_101, run R18), and at 60 um a tree buffer with ten
# leaves and repeaters up to 62 um away still gave them 79 ps at tt (clkrep_33, run R24).
set clock_repeat_distance 45

# Balance. Leaves later than 95% of the registers get a branch from the port, and every other
# leaf and partition pin is delayed to the latest leaf. A chain of BUFx4 (20 to 25 ps each at
# ss) takes the bulk, and its last cell is picked from cells of 15 to 64 ps. A gated tree as a
# whole moves by BUFx4 only. In front of a clock gate a BUFx4 adds up to 37 ps, so those steps
# are counted at 40 ps, and the tree never passes the target.
set clock_late_quantile 0.95
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 24
set clock_gate_step 40
set clock_trim_delay 15
set clock_trim_cells {BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_balance_tolerance 8
# The gated trees whose registers all take their data from input ports (load data, results and
# the issue fields) come from branches of their own and arrive this many ps at ss ahead of the
# target. They hold 57% of the top's registers, so the registers' mean arrival moves with them.
# The specification holds port registers within 30 ps of the mean. With the tree on M6 and M7
# those branches come out faster on the global routes than the tree stage estimates them, and
# at 45 ps the result data registers lay 44.8 ps before the mean at ss (run R32). At 30 ps the
# port registers lie -35.1 to +28.6 ps from it at ss and -21.9 to +17.8 ps at ff after global
# routing, and the tree stage adds 2,930 hold buffers against 3,124.
set port_register_advance 30
set clock_balance_rounds 4
set hold_margin 5
set hold_buffer_percent 50

# routing
set route_first_iterations 16
set route_round_iterations {16 16 16}
set routing_adjustments {M2 0.1 M3 0.05 M4 0.1 M5 0.05 M6 0.05 M7 0.05}
set route_hold_margin 0
set eco_hold_margin 5
# The ECO repairs slew and load to this share under the limits, and hold with these cells
# only (flow/scripts/top_eco.tcl says why).
set eco_slew_margin 10
set eco_hold_cells {HB1xp67_ASAP7_75t_L}

# fill
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
