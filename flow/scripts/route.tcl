# Global and detailed routing

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] stacks.tcl]
source [file join [file dirname [info script]] shift_hold.tcl]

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
  open_stage $build_dir/$route_db.odb
  set_propagated_clock [all_clocks]
} else {
  open_stage $build_dir/4_cts.odb later
}
set_detail_padding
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

  # Split the nets that the tree stage's repair left running from one channel into another.
  # Its buffers and moves made 11 nets cross the lane's double macro columns, in routing
  # cells where M4 has no track, and global routing overflowed there in 308 places.
  find_channels
  if {[llength $channels]} {
    set route_detours [split_channel_nets $detour_buffer route_detour]
    if {$route_detours} {
      set_placement_padding -instances [get_cells route_detour_*] -left 2 -right 2
      detailed_placement
    }
  }
  pin_access

  # Global routing counts the tracks just outside a macro's pin edge as free for passing
  # wires, but detailed routing needs them for the vias that take each M4 pin up or down.
  # Obstructions over a strip of pin_edge_strip_width um on the layers of pin_edge_strip_layers
  # keep passing wires out of it. They are removed before the database is written, so detailed
  # routing can still use the strip for those vias.
  set edge_strips {}
  if {[info exists pin_edge_strip_width]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strip_width [ord::microns_to_dbu $pin_edge_strip_width]
    set strip_extension [ord::microns_to_dbu [lindex $macro_halo 1]]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set pin_xs {}
      set pin_ys {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        lappend pin_xs [$pin xMin] [$pin xMax]
        lappend pin_ys [$pin yMin] [$pin yMax]
      }
      if {![llength $pin_xs]} {
        continue
      }

      # find the edge that holds every pin
      set reach [dict create \
        west [expr {[tcl::mathfunc::max {*}$pin_xs] - [$box xMin]}] \
        east [expr {[$box xMax] - [tcl::mathfunc::min {*}$pin_xs]}] \
        south [expr {[tcl::mathfunc::max {*}$pin_ys] - [$box yMin]}] \
        north [expr {[$box yMax] - [tcl::mathfunc::min {*}$pin_ys]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
      set x0 [expr {[$box xMin] - $strip_extension}]
      set x1 [expr {[$box xMax] + $strip_extension}]
      set y0 [expr {[$box yMin] - $strip_extension}]
      set y1 [expr {[$box yMax] + $strip_extension}]
      switch $edge {
        west {set x1 [$box xMin]; set x0 [expr {$x1 - $strip_width}]}
        east {set x0 [$box xMax]; set x1 [expr {$x0 + $strip_width}]}
        south {set y1 [$box yMin]; set y0 [expr {$y1 - $strip_width}]}
        north {set y0 [$box yMax]; set y1 [expr {$y0 + $strip_width}]}
      }
      set x0 [expr {max($x0, [$die xMin])}]
      set y0 [expr {max($y0, [$die yMin])}]
      set x1 [expr {min($x1, [$die xMax])}]
      set y1 [expr {min($y1, [$die yMax])}]
      foreach layer_name $pin_edge_strip_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend edge_strips [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
    puts "pin-edge strips: [llength $edge_strips] obstructions of $pin_edge_strip_width um\
      on $pin_edge_strip_layers for global routing"
  }

  # route every net, and stop on any overflow
  proc route_globally {report} {
    file delete $report
    global_route -congestion_report_file $report -allow_congestion -verbose
    set overflow 0
    if {[file exists $report]} {
      set handle [open $report]
      set overflow [regexp -all -line {^violation type} [read $handle]]
      close $handle
    }
    if {$overflow} {
      error "global routing overflows in $overflow places, see $report"
    }
    puts "global routing has no overflow"
  }
  route_globally $congestion_report

  # repair with the global routes' parasitics
  estimate_parasitics -global_routing
  time_stage
  set setup_global [sta::worst_slack -max -scene ss]
  set hold_global [sta::worst_slack -min -scene ff]
  puts "after global routing: setup at ss $setup_global, hold at ff $hold_global"

  # Take balance cells off the feed of each macro that its global routes clock late. The tree
  # stage balances the macros' feeds on placement estimates at ss, and the feeds that cross a
  # channel mouth through a clock detour come out later on their global routes, most at ff,
  # where the wire's delay does not shrink with the cells' (u_sram_a_even_hi 79 ps after the
  # mean at ff in run R31, behind four balance cells). Taking 13 of them off brought the
  # macros' hold misses at global routing from -17.3 ps to none (run R31's trial).
  proc macro_clock_offsets {} {
    set offsets {}
    foreach corner {ss ff} {
      set mean [mean_clock_arrival clk $corner]
      foreach inst [get_cells clkbuf_macro_*] {
        set name [get_full_name $inst]
        set worst ""
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
          set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          dict for {clock corners} $arrival {
            if {[dict exists $corners $corner]} {
              set offset [expr {1e12 * [dict get $corners $corner] - $mean}]
              if {$worst eq "" || $offset > $worst} {
                set worst $offset
              }
            }
          }
        }
        dict set offsets $name $corner $worst
      }
    }
    return $offsets
  }
  if {[llength [get_cells -quiet clkbuf_macro_*]]} {
    set macro_late_limit 15
    set block [ord::get_db_block]
    set removed_balance 0
    global_route -start_incremental
    for {set pass 0} {$pass < 4} {incr pass} {
      set offsets [macro_clock_offsets]
      set removed_now 0
      set balance_cells {}
      dict for {name corners} $offsets {
        puts [format "macro clock %s: %+.1f ps at ss, %+.1f ps at ff from the mean" $name \
          [dict get $corners ss] [dict get $corners ff]]
        if {min([dict get $corners ss], [dict get $corners ff]) <= $macro_late_limit} {
          continue
        }
        set driver [[[$block findInst $name] findITerm A] getNet]
        set feed [$driver getFirstOutput]
        if {$feed eq "NULL" || ![string match clkbal_* [[$feed getInst] getName]]} {
          continue
        }
        lappend balance_cells [[$feed getInst] getName]
        incr removed_now
      }
      if {!$removed_now} {
        break
      }
      remove_buffers {*}$balance_cells
      incr removed_balance $removed_now
      global_route -end_incremental
      estimate_parasitics -global_routing
      global_route -start_incremental
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "balance cells taken off late macro feeds: $removed_balance"
    if {$removed_balance} {
      set setup_global [sta::worst_slack -max -scene ss]
      set hold_global [sta::worst_slack -min -scene ff]
      puts "after the macro feeds: setup at ss $setup_global, hold at ff $hold_global"
    }
  }
  set cells_before [llength [get_cells *]]

  # Repair slew and load with scan_en's case analysis lifted where the level gives a slew
  # margin for it. Under the case analysis repair_design leaves the net alone, and the mask's
  # scan-enable net came out of routing at 0.62 ns of slew on 129 loads (run R17). Only the
  # global routes show its real length, so it is repaired here. Legalization and the
  # incremental routes after repair add some wire, hence the margin.
  set repair_scan_enable [info exists route_scan_enable_slew_margin]
  if {$repair_scan_enable} {
    set constant_ports [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $constant_ports
    repair_design -slew_margin $route_scan_enable_slew_margin
    set_case_analysis 0 $constant_ports
  } else {
    repair_design
  }
  # A level whose global routes read optimistic against its extraction repairs setup here to
  # the margin that its settings give (route_setup_margin).
  set global_setup_margin $setup_margin
  if {[info exists route_setup_margin]} {
    set global_setup_margin $route_setup_margin
  }
  repair_timing -setup -setup_margin $global_setup_margin -skip_last_gasp
  if {[sta::worst_slack -max -scene ss] < $global_setup_margin} {
    puts "setup still under the margin in LVT, allowing SLVT"
    allow_slvt
    repair_timing -setup -setup_margin $global_setup_margin
    set_flow_dont_use
  }
  # Legalize the setup repair's cells and route every net again, so that the hold repair starts
  # on fresh routes and pin access. The lane's hold repair of run R43 (commit 3ba7848) stopped in
  # its first parasitics update on the incremental routes of the setup repair, with DRT-9419
  # (inverter _15272_ not found in the router's instance set).
  global_connect
  detailed_placement
  route_globally $report_dir/congestion_setup_repair.rpt
  estimate_parasitics -global_routing
  puts "after the setup repair: setup at ss [sta::worst_slack -max -scene ss], hold at ff [sta::worst_slack -min -scene ff]"
  unset_dont_use [get_lib_cells HB*$lvt_suffix]
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  set_flow_dont_use
  delay_shift_hold_ports 10 HB4xp67$lvt_suffix 4 shift_hold -global_routing
  set repair_cells [expr {[llength [get_cells *]] - $cells_before}]
  puts "repair after global routing added $repair_cells cells"
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/global_hold_ff.rpt
  report_correlation global

  # Legalize the new cells and route every net again. Routed incrementally, the nets of the
  # lane's repair and of the cells that legalization moved ended with congestion (GRT-0116, run
  # R43), where a full route of the same placement had no overflow.
  if {$repair_cells} {
    global_connect
    detailed_placement
    route_globally $report_dir/congestion_repair.rpt
    estimate_parasitics -global_routing
  }

  # lift the pin-edge strips
  foreach obstruction $edge_strips {
    odb::dbObstruction_destroy $obstruction
  }
  check_placement -verbose
  save_stage 5_1_global

  # Report the slew of the scan-enable tree on the global routes, from the port through its
  # buffers to the registers and clock gates.
  if {$repair_scan_enable} {
    set block [ord::get_db_block]
    set pins {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    set tree_nets 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      incr tree_nets
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    unset_case_analysis $constant_ports
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set summary [open $report_dir/global_scan_enable.txt w]
    foreach corner {ss ff} {
      set scene [list [sta::find_scene $corner]]
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        set slew 0.0
        foreach vertex [$pin vertices] {
          foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 3])}]
          }
        }
        if {$slew > 320} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      set line [format "scan_en %s: %d nets, %d pins, worst slew %.1f ps at %s, %d pins over 320 ps" \
        $corner $tree_nets [llength $pins] $worst $worst_pin $over]
      puts $summary $line
      puts $line
    }
    close $summary
    set_case_analysis 0 $constant_ports
  }
  exit
}

# Drop the supply stacks within a micron of the markers that the round before left. The mask's
# second and third rounds ended on 4 and 3 markers between signal wires and the M3 pads of its
# supply stacks (run R27).
if {$::env(ROUTE_ROUND) > 1 && [router_markers $report_dir/${route_report}_drc.rpt]} {
  drop_stacks_near_markers $report_dir/${route_report}_drc.rpt 1.0
}

# Route in detail, one round in this process (detail_route_round in platform.tcl), on the
# database of the round before; flow/scripts/route_rounds.sh runs the rounds.
detail_route_round
