# Floorplan

source [file join [file dirname [info script]] platform.tcl]

# read the netlist
read_platform_lefs
read_platform_libs
set netlist $build_dir/synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
read_verilog $netlist
link_design $level

# Take the outline from the plan: a partition's own size, or the die at the top. The rows
# stop one row short of the north and south edges, so that the outer rails and their vias
# stay inside the outline.
if {[dict exists $level_plan size]} {
  lassign [dict get $level_plan size] width height
} else {
  lassign [dict get $plan die size] width height
}
lassign $core_margin margin_x margin_y
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# record the routing limits for later stages and the plan check
set block [ord::get_db_block]
odb::dbStringProperty_create $block flow_min_routing_layer $min_routing_layer
odb::dbStringProperty_create $block flow_max_routing_layer $max_routing_layer
# the macros that the grid puts a strap over, which the pins keep clear of
if {[info exists macro_middle_straps]} {
  odb::dbStringProperty_create $block flow_middle_strap_macros [lindex $macro_middle_straps 1]
}
save_stage 1_0_init

# place macros or partitions and pins, then swap in the scan flops
run_python place_macros.py $build_dir/1_0_init.odb $build_dir/1_1_macros.odb
run_python place_pins.py $build_dir/1_1_macros.odb $build_dir/1_2_pins.odb $build_dir/pin_order.txt
run_python scan_swap.py $build_dir/1_2_pins.odb $build_dir/1_floorplan.odb
