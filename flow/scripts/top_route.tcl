# Top global and detailed routing

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] stacks.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# The two routing stages share this script. ROUTE_STEP=global writes 5_1_global.odb with
# the repaired netlist and its guides, and ROUTE_STEP=detail routes that database.
set route_step global
if {[info exists ::env(ROUTE_STEP)]} {
  set route_step $::env(ROUTE_STEP)
}

# Budgets count from the tree's mean arrival, so the constraints are read with the tree built.
set ::clock_tree_built 1
if {$route_step eq "detail"} {
  open_stage $build_dir/$route_db.odb
} else {
  open_stage $build_dir/4_cts.odb
}
set_propagated_clock [all_clocks]
set_detail_padding
set_wire_rc -clock -layer M5

# Signals route on M2 to M7 and M8 and M9 carry only power. The partitions' abstracts block
# M1 to M5 over them, so the top crosses them on M6 and M7 alone.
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
  puts [format "after global routing: setup at ss %.1f ps, hold at ff %.1f ps" $setup_global $hold_global]
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_setup_ss_before.rpt

  # Legalize the new cells and route their nets again, and no others. After the repair of run
  # R32 the router took up 695 of the 1,486 clock nets again, and the top tree's head net grew
  # from 74 to 184 um of guides, down M7 over the mask partition and back up its channel: the
  # slot registers' gated tree came 35 ps later at ff (hold -35.0 ps against -19.9 ps before the
  # repair).
  # A hold prefix also gives the hold misses that the repair left buffers at their loads, made in
  # the database inside the incremental routes so that those follow them.
  proc route_repaired {report {hold_prefix ""}} {
    global route_hold_margin lvt_suffix
    # Legalization sets every cell it visits to its row's orientation, and undid the tree
    # stage's mirroring on 9,185 cells that it did not move (run R32). Each of their nets was
    # routed again. The cells that stay in place get their mirrored orientation back.
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    set orients {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set orients $inst [list [$inst getLocation] [$inst getOrient]]
    }
    file delete -force $report
    global_route -start_incremental
    if {$hold_prefix ne ""} {
      hold_buffers_at_loads $route_hold_margin 150 HB1xp67$lvt_suffix 3 $hold_prefix
    }
    global_connect

    # Keep the tree's cells where the tree stage put them. A clock net whose cell moves is
    # routed again among the repaired nets and can go round a channel mouth as well.
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
      }
    }
    detailed_placement
    foreach inst $fixed {
      $inst setPlacementStatus PLACED
    }
    set restored 0
    dict for {inst placement} $orients {
      lassign $placement location orient
      if {[$inst getLocation] eq $location && [dict exists $mirror [$inst getOrient]]
          && [dict get $mirror [$inst getOrient]] eq $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
      }
    }
    puts "mirroring restored on $restored cells that legalization did not move"

    # No other net is ripped up, so that the clock keeps its first routes. The stage stops on
    # an overflow, as the first routing does.
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
      set handle [open $report]
      set overflow [regexp -all -line {^violation type} [read $handle]]
      close $handle
    }
    if {$overflow} {
      error "global routing of the repaired netlist overflows in $overflow places, see $report"
    }
    estimate_parasitics -global_routing
  }
  set cells_before [llength [get_cells *]]
  repair_design

  # Repair in passes until a pass's routes keep what its repair won, three at most. Each pass
  # after the first works on the routes of the cells that the pass before added and
  # legalization moved: in run R32 they took setup from -1.8 to -59.5 ps (the lanes' scan
  # outputs), and the second pass brought it back to -5.4 ps.
  set cells_pass $cells_before
  foreach pass {1 2 3} {
    # No buffer is removed here. A removed buffer joins two nets into one that has no global
    # route, and its estimate runs straight over the partitions: the scan feed from scan_in[16]
    # to u_lane0 lost its buffer in the north strip, was routed again over 664 um, and fell
    # from -115.3 to -398.8 ps (run R16).
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
    if {[sta::worst_slack -max -scene ss] < 0} {
      puts "setup still negative in LVT, allowing SLVT"
      allow_slvt
      repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
      set_flow_dont_use
    }
    # hold off the setup-critical nets and with the smaller hold buffers, as in the tree stage
    unset_dont_use [get_lib_cells "HB1xp67$lvt_suffix HB2xp67$lvt_suffix"]
    set protected [setup_critical_nets 150 1]
    set_dont_touch $protected
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin [expr {$setup_margin + 30}] \
      -max_buffer_percent $hold_buffer_percent
    unset_dont_touch $protected
    set_flow_dont_use
    set added [expr {[llength [get_cells *]] - $cells_pass}]
    puts "repair pass $pass added $added cells"
    if {!$added} {
      break
    }
    set repaired_setup [sta::worst_slack -max -scene ss]
    set repaired_hold [sta::worst_slack -min -scene ff]
    route_repaired $report_dir/congestion_repair.rpt route_hold_$pass

    # The new nets' routes can run longer than their estimates: repair slew and load on them.
    set cells_routed [llength [get_cells *]]
    repair_design
    if {[llength [get_cells *]] > $cells_routed} {
      puts "repair on the new routes added [expr {[llength [get_cells *]] - $cells_routed}] cells"
      route_repaired $report_dir/congestion_repair.rpt
    }
    set cells_pass [llength [get_cells *]]
    set setup_kept [expr {[sta::worst_slack -max -scene ss] >= min(0.0, $repaired_setup) - 1.0}]
    set hold_kept [expr {[sta::worst_slack -min -scene ff] >= min(0.0, $repaired_hold) - 1.0}]
    puts [format "pass %d: setup at ss %.1f ps after repair, %.1f ps on its routes" $pass \
      $repaired_setup [sta::worst_slack -max -scene ss]]
    if {$setup_kept && $hold_kept} {
      break
    }
  }
  set repair_cells [expr {[llength [get_cells *]] - $cells_before}]
  puts "repair after global routing added $repair_cells cells"

  check_placement -verbose
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_hold_ff.rpt

  # write the figures
  set summary [open $report_dir/global_summary.txt w]
  foreach {name value} [list \
    overflow $overflow \
    setup_ss_before_repair_ps [format %.1f $setup_global] \
    hold_ff_before_repair_ps [format %.1f $hold_global] \
    repair_cells $repair_cells \
    wns_ss_ps [format %.1f [sta::worst_slack -max -scene ss]] \
    tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene ss]] \
    hold_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
    hold_ss_ps [format %.1f [sta::worst_slack -min -scene ss]]] {
    puts $summary "$name $value"
    puts "$name $value"
  }
  close $summary
  save_stage 5_1_global
  exit
}

# Drop the supply stacks within a micron of the markers that the round before left. In the
# issue logic's corner the router kept 23 markers around one VSS stack to M7 through a round
# of 16 iterations (run R18).
if {$::env(ROUTE_ROUND) > 1 && [router_markers $report_dir/${route_report}_drc.rpt]} {
  drop_stacks_near_markers $report_dir/${route_report}_drc.rpt 1.0
}

# Route in detail, one round in this process (detail_route_round in platform.tcl), on the
# database of the round before; flow/scripts/route_rounds.sh runs the rounds.
detail_route_round
