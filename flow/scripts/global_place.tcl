# Global placement

source [file join [file dirname [info script]] platform.tcl]

open_stage $build_dir/2_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fence the register groups that the plan keeps beside their pins. The merge-now selects
# stand next to the result slot pins, so that only the slot decode and an AND-OR lie
# between those pins and the registers. The region is exclusive, because an inclusive one
# a little larger lost 20 ps more on the same path.
if {[dict exists $level_plan fences]} {
  set block [ord::get_db_block]
  foreach fence [dict get $level_plan fences] {
    set region [odb::dbRegion_create $block [dict get $fence name]]
    lassign [lmap value [dict get $fence box] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region [dict get $fence name]]
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern [dict get $fence cells] {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} {
      error "fence [dict get $fence name] matches no cell"
    }
    puts "fence [dict get $fence name]: $members cells in ([dict get $fence box])"
  }
}

# place with timing and routability driving the cell density
if {![info exists place_padding]} {
  set place_padding 1
}
set place_args [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$timing_driven} {
  lappend place_args -timing_driven
}
if {$routability_driven} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args

# connect the supplies of the cells that timing-driven placement added
global_connect

estimate_parasitics -placement
report_wns
report_tns
save_stage 3_0_gpl

# stitch the chains on the placed flops
run_python scan_stitch.py $build_dir/3_0_gpl.odb $build_dir/3_gpl.odb $build_dir/scan_chains.txt
