# Global and detailed routing

source [file join [file dirname [info script]] platform.tcl]

# The two routing stages share this script. ROUTE_STEP=global writes 5_1_global.odb with
# the repaired netlist and its guides, and ROUTE_STEP=detail runs one round of detailed
# routing on 5_route.odb, which route_rounds.sh starts as a copy of 5_1_global.odb.
set route_step global
if {[info exists ::env(ROUTE_STEP)]} {
  set route_step $::env(ROUTE_STEP)
}

# Budgets count from the tree's mean arrival, so the constraints are read with the tree built.
set ::clock_tree_built 1
if {$route_step eq "detail"} {
  open_stage $build_dir/5_route.odb
} else {
  open_stage $build_dir/4_cts.odb
}
set_propagated_clock [all_clocks]
if {[info exists detail_padding]} {
  set_placement_padding -global -left $detail_padding -right $detail_padding
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$route_step eq "global"} {
  # Route globally and stop on any overflow. The router is allowed to finish with
  # congestion only so that its report is written and can be read here.
  set congestion_report $report_dir/congestion.rpt
  file delete -force $congestion_report
  pin_access
  global_route -congestion_report_file $congestion_report -allow_congestion -verbose
  set overflow 0
  if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  if {$overflow} {
    error "global routing overflows in $overflow places, see $congestion_report"
  }
  puts "global routing has no overflow"

  # repair with the global routes' parasitics
  estimate_parasitics -global_routing
  set setup_global [sta::worst_slack -max -scene ss]
  set hold_global [sta::worst_slack -min -scene ff]
  puts "after global routing: setup at ss $setup_global, hold at ff $hold_global"
  set cells_before [llength [get_cells *]]
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  if {[sta::worst_slack -max -scene ss] < 0} {
    puts "setup still negative in LVT, allowing SLVT"
    allow_slvt
    repair_timing -setup -setup_margin $setup_margin
    set_flow_dont_use
  }
  unset_dont_use [get_lib_cells HB*$lvt_suffix]
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  set_flow_dont_use
  set repair_cells [expr {[llength [get_cells *]] - $cells_before}]
  puts "repair after global routing added $repair_cells cells"
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_hold_ff.rpt

  # legalize the new cells and route their nets again
  if {$repair_cells} {
    global_route -start_incremental
    global_connect
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    estimate_parasitics -global_routing
  }
  check_placement -verbose
  save_stage 5_1_global
  exit
}

# Route in detail, one round in this process. flow/scripts/route_rounds.sh runs the rounds,
# each in a process of its own on the database that the round before wrote: a second round
# started in the same process as the first read every wire twice, and its router began at
# twice the first round's markers. Round 1 runs route_first_iterations, or ROUTE_ITERATIONS
# when that is given, and the later rounds those of route_round_iterations. The outcome goes
# to route_round.txt: the markers left, a round that does not exist, or the pins without an
# access point (DRT-1231), whose nets lose their wires so that the round can run again.
set drc_report $report_dir/route_drc.rpt
set round_file $report_dir/route_round.txt
file delete -force $drc_report $round_file
set round $::env(ROUTE_ROUND)
set schedule [list 64]
if {[info exists route_first_iterations]} {
  set schedule [list $route_first_iterations]
}
if {[info exists route_round_iterations]} {
  lappend schedule {*}$route_round_iterations
}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set schedule [list $::env(ROUTE_ITERATIONS)]
}
if {$round > [llength $schedule]} {
  set handle [open $round_file w]
  puts $handle "none"
  close $handle
  exit
}
set iterations [lindex $schedule [expr {$round - 1}]]
puts "detailed routing round $round: $iterations iterations"
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $iterations \
    -output_maze $build_dir/maze.log -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]
  if {![llength $pins]} {
    error $message
  }
  puts "detailed routing stopped on [llength $pins] pins without access point"
  drop_pin_wires $pins
  save_stage 5_route
  set handle [open $round_file w]
  puts $handle "access $pins"
  close $handle
  exit
}
set violations [router_markers $drc_report]
puts "detailed routing round $round ends with $violations violations"
save_stage 5_route
set handle [open $round_file w]
puts $handle "violations $violations"
close $handle
