# Lane partition settings

# floorplan
set core_margin {0.0 0.27}
set macro_halo {1.08 1.08}

# power grid
set tap_distance 25
set followpin_width 0.018
set stack_columns 1
set macro_grid_layers {M4 M5}
# The core grid keeps this far off the macros. At the rows' own 1.08 um the rails beside the
# macro rows lost half their stacks, and the clock root there saw 1.45% of drop (run R13).
set macro_grid_halo {0.5 0.5}
# a VDD strap over the middle of the lo columns, whose macros were fed from one side only
set macro_middle_straps {VDD *_lo.u_macro}

# placement
# Density a little over the utilization, so that the placer spreads the cells evenly. At 0.68
# the channel mouths below the macro rows packed tight and detailed routing began at 22,338
# violations, against 17,526 at 0.62 (run R14).
set place_density 0.62
set timing_driven 1
set detail_padding 1
set routability_driven 1
set max_routing_layer M5
set min_routing_layer M2
set setup_margin 0.0
set slvt_share_max 0.28

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The clock port feeds the tree through repeaters. Fed from the port alone over the wire to the
# tree's root, the root buffer saw 144.4 ps of slew at tt (run R38). Every 30 um, the three
# repeaters took 107 ps at ss, with 12.5 to 18.8 ps of slew at their outputs (run R43); every
# 45 um there are two.
set clock_port_buffer BUFx16f_ASAP7_75t_L
set clock_port_spacing 45
# The tree builder's latency balance between the clock gates' trees and the register tree puts
# seven delay buffers, 211 ps at ss, ahead of the whole register tree, after which the registers
# spread from 333 to 556 ps at ss and the tree stage's balance takes them to 512 ps with 449
# buffers (run R43). Without it the registers spread from 126 to 477 ps, the stage's balance took
# 848 buffers to a target of 459 ps and left them from 447 to 621 ps, and setup read -208.0 ps at
# ss before repair (run R44), so it stays.
set clock_gate_balance 1
set clock_cluster_size 20
set clock_cluster_diameter 25
set macro_clock_buffer BUFx16f_ASAP7_75t_L
# Each macro's buffer is fed this many tree levels above the nearest leaf, early enough for the
# balance to delay it to the registers' arrival. From three levels the macros came out about 40
# ps after the registers' mean at ff once the clock-slew step had split the nets above them, and
# hold at their write data missed by 21.6 ps (run R43).
set macro_clock_levels 5
# repeaters on a macro buffer's feed, one every this many um
set clock_repeat_distance 40
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 12
set clock_balance_rounds 4
set min_clock_routing_layer M4
set detour_buffer BUFx4_ASAP7_75t_L
set hold_margin 0
set hold_buffer_percent 50
# The scan chains are stitched again after the tree, each register taking next the nearest one at
# a cost of 2 um for each ps of hold its link is expected to miss. A link between two leaves
# loses its hold slack to the derates below their common branch; one within a leaf keeps at
# least 14.4 ps at ff. Global routing then placed 3,283 hold buffers instead of 5,235, and 90
# instead of 178 in the hi channel's mouth (run R35).
set scan_restitch 1
set scan_restitch_slack_cost 2

# routing
# The router's last iteration in each round of detailed routing (iterations count from 0).
# After 16, the router's own schedule went from 307 to 450 markers in its next iteration,
# and a second round started from the 307 ended at 34 after 24 (run R16).
set route_first_iterations 16
set route_round_iterations {24 16 16 16 16}
# M2 and M3 are derated most because pin access and the vertical trunks crowd them, so
# global routing moves horizontal wires to M4 and some vertical wires to M5.
set routing_adjustments {M2 0.25 M3 0.05 M4 0.0 M5 0.0}
# Global routing keeps passing M3 and M5 wires 0.5 um off each macro's pin edge, which leaves
# those tracks to the vias of the macros' M4 pins. Without the strip the routing cells astride
# the hi even macros' pin edge planned 86 M3 and 49 M5 crossings over their 0.244 um outside
# the macro in the 10 um above copy a's south edge, where detailed routing then ended with its
# last markers (runs R16 and R20).
set pin_edge_strip_width 0.5
set pin_edge_strip_layers {M3 M5}
# Hold is repaired to zero at global routing and to its margin by the ECO. At 5 ps there (run
# R31) global routing added 2,104 cells, 120 more hold buffers than run R27 stood in the hi
# channel at y 58 to 82 um, and detailed routing kept 643 markers there in its second round
# (R27: 382 after the first round, 3 after the second).
set route_hold_margin 0
# Setup is repaired at global routing to 25 ps. The route of run R27 read -25.6 ps at sign-off
# (ld_slot[0] into load_entry[80]) where global routing had left +1.9 ps.
set route_setup_margin 25

# timing repair on the routed database
set eco_hold_margin 5

# fill
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
