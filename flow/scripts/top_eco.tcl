# Top timing repair on the routed wires

source [file join [file dirname [info script]] platform.tcl]

# Extraction drops the router's patches, so it runs in a session of its own on a saved
# database, and this session reads the SPEF that it writes.
set eco_script [info script]
if {[info exists ::env(EXTRACT_ODB)]} {
  read_db $::env(EXTRACT_ODB)
  read_platform_libs
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  exit
}

# Extract a saved database and read its wires for both corners.
proc read_extracted {odb_file name} {
  global build_dir level eco_script
  set spef_file $build_dir/$name.spef
  puts "extracting $odb_file"
  exec env LEVEL=$level EXTRACT_ODB=$odb_file EXTRACT_SPEF=$spef_file \
    openroad -no_init -threads $::env(THREADS) -exit $eco_script >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
}

# The ECO runs in steps (flow/scripts/eco.sh): ECO_STEP=repair repairs the routed database and
# writes 6_0_eco.odb with the changed nets unrouted, route_rounds.sh routes them in rounds into
# 6_1_eco.odb with top_route.tcl, and ECO_STEP=report times the result.
set eco_step repair
if {[info exists ::env(ECO_STEP)]} {
  set eco_step $::env(ECO_STEP)
}

# Report the repaired and routed timing against the figures before the repair.
proc report_eco {} {
  global report_dir constant_ports
  set handle [open $report_dir/eco_before.txt]
  lassign [gets $handle] setup_before hold_before slew_before repaired swapped
  close $handle
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_hold_ff.rpt
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_setup_ss.rpt
  unset_case_analysis $constant_ports
  set slew_after [sta::max_slew_violation_count]
  set_case_analysis 0 $constant_ports
  set summary [open $report_dir/eco_summary.txt w]
  foreach {name value} [list \
    setup_ss_before_ps $setup_before \
    hold_ff_before_ps $hold_before \
    slew_pins_before $slew_before \
    changed_cells $repaired \
    threshold_swaps $swapped \
    wns_ss_ps [format %.1f [sta::worst_slack -max -scene ss]] \
    tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene ss]] \
    hold_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
    hold_ss_ps [format %.1f [sta::worst_slack -min -scene ss]] \
    slew_pins $slew_after] {
    puts $summary "$name $value"
    puts "$name $value"
  }
  close $summary
}

# every net's pins, by cell and pin name
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Detach every signal net's detailed wire and return the wires by net name.
proc set_wires_aside {} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $wire detach
      lappend kept [$net getName] $wire
    }
  }
  return $kept
}

set ::clock_tree_built 1
if {$eco_step in {report threshold}} {
  open_stage $build_dir/6_1_eco.odb later
} else {
  open_stage $build_dir/5_route.odb later
}
set_detail_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set constant_ports [get_ports -quiet {scan_en test_mode}]
if {$eco_step eq "report"} {
  read_extracted $build_dir/6_1_eco.odb eco_after
  time_stage
  report_eco
  exit
}
# ECO_STEP=threshold swaps thresholds on the routed ECO database for the setup that its routes
# left, as the partitions' ECO does (flow/scripts/eco.tcl): a cell and its SLVT twin share
# their layout, so the swapped cells keep their wires, and the step fails if any cell moved,
# turned, or changed other than in its threshold. The top's step skips the repair's last gasp,
# which on a trial on the routed top (before its ECO) sized two cells up and swapped the pins of
# two, and the step stopped on place4514.
if {$eco_step eq "threshold"} {
  read_extracted $build_dir/6_1_eco.odb eco_after
  time_stage
  proc cell_form {inst} {
    global lvt_suffix slvt_suffix
    list {*}[$inst getLocation] [$inst getOrient] \
      [string map [list $slvt_suffix $lvt_suffix] [[$inst getMaster] getName]]
  }
  set forms {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set forms [$inst getName] [cell_form $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]
  puts [format "routed ECO: setup at ss %.1f ps" [sta::worst_slack -max -scene ss]]
  # A swap drops the detailed wires of the swapped cell's nets, so every wire is set aside
  # first and put back after it. The swaps report their nets to an incremental global route,
  # which must be open, and which never ends here.
  set kept_wires [set_wires_aside]
  global_route -start_incremental
  # Cells on paths with less hold slack at ff than the guard keep their threshold, since a swap
  # speeds the short paths through the cell as well.
  set hold_kept {}
  foreach path [find_timing_paths -path_delay min -scenes ff -slack_max 25 \
                  -group_path_count 100000 -endpoint_path_count 5] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        dict set hold_kept [get_full_name $cell] $cell
      }
    }
  }
  puts "threshold step: [dict size $hold_kept] cells on paths under 25 ps of hold slack at ff keep their threshold"
  set hold_kept [dict values $hold_kept]
  set_dont_touch $hold_kept
  allow_slvt
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
  set_flow_dont_use
  unset_dont_touch $hold_kept
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $forms $name] || [dict get $forms $name] ne [cell_form $inst]} {
      error "the threshold step changed $name beyond its threshold"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $forms]} {
    error "the threshold step removed cells"
  }
  if {[net_pins] ne $pins_before} {
    error "the threshold step changed the pins of a net"
  }
  foreach {name wire} $kept_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "the threshold step changed the net $name"
    }
    $wire attach $net
  }
  puts [format "threshold step: %d cells swapped, setup at ss %.1f ps on the routed wires" \
    $swapped [sta::worst_slack -max -scene ss]]
  set handle [open $report_dir/eco_threshold.txt w]
  puts $handle $swapped
  close $handle
  if {$swapped} {
    save_stage 6_1_eco
  }
  exit
}
file delete -force $report_dir/eco_drc.rpt $build_dir/6_0_eco.odb
read_extracted $build_dir/5_route.odb eco_before
time_stage

# judge the routed timing
set setup_before [sta::worst_slack -max -scene ss]
set hold_before [sta::worst_slack -min -scene ff]
puts [format "routed: setup at ss %.1f ps, hold at ff %.1f ps" $setup_before $hold_before]
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_hold_ff_before.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_setup_ss_before.rpt

# A database that detailed routing left with violations, as an iteration cap does, still has
# open nets, which the incremental global router can't rebuild (RSZ-0074 in the mask), so it
# is kept as it is, without repair. A route that its rounds left with a few markers gets the
# wires of the marked nets dropped with those of the repair, and the ECO's rounds route them
# again: run R34's top ended its four rounds on one M2 spacing marker between a wire and the
# mask partition's obstruction.
set drc_report ""
foreach report [glob -nocomplain $report_dir/route_drc.rpt $report_dir/route_drc_round*.rpt] {
  if {$drc_report eq "" || [file mtime $report] > [file mtime $drc_report]} {
    set drc_report $report
  }
}
# The report must give the count of markers that the routing stage's log ends with. Dates
# can't tie it to the database: a routing stage whose inputs are unchanged keeps its database
# and renews its date, which stopped the mask's ECO in run R37.
# ROUTE_LOG names the log of rounds run outside make.
set route_log $build_dir/logs/5_route.log
if {[info exists ::env(ROUTE_LOG)] && $::env(ROUTE_LOG) ne ""} {
  set route_log $::env(ROUTE_LOG)
}
set logged ""
if {[file exists $route_log]} {
  set handle [open $route_log]
  foreach line [split [read $handle] \n] {
    regexp {^route_rounds: detailed routing ends with (\d+) violations} $line -> logged
  }
  close $handle
}
if {$drc_report eq "" || $logged eq ""} {
  error "no report of the routing rounds, or no count of their markers in $route_log"
}
if {[router_markers $drc_report] != $logged} {
  error "$drc_report gives [router_markers $drc_report] markers, the rounds' log $route_log ends with $logged"
}
puts "routing markers from $drc_report"
set markers [router_markers $drc_report]
set capped [expr {$markers > 20}]
if {$capped} {
  puts "detailed routing left $markers violations: no repair"
}
set marked_nets {}
if {$markers && !$capped} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked_nets [$net getName] $net
      }
    }
  }
  close $handle
  puts "detailed routing left $markers violations on [dict size $marked_nets] nets, which are routed again"
}
unset_case_analysis $constant_ports
set slew_before [sta::max_slew_violation_count]
set_case_analysis 0 $constant_ports
puts "routed: $slew_before pins over their slew limit"

# 2 ps under the clock-path limit of the top's SDCs (Partition budgets, Clock slew), as the
# partitions' ECO works
set clock_slew_limit 58
source [file join [file dirname [info script]] clock_slew_repair.tcl]
# pin_center, and the copies of clock gates that the slew repair makes
source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] clock_gate_copy.tcl]
set clock_slew_before [llength [clock_slew_drivers]]
puts "routed: $clock_slew_before clock nets with a pin over $clock_slew_limit ps at ss"
set repaired 0
set swapped 0
if {!$capped && ($setup_before < 0 || $hold_before < $eco_hold_margin || $slew_before || $clock_slew_before
    || [dict size $marked_nets])} {
  # Keep every cell where it is. A cell and its SLVT twin share their layout, so a change
  # of threshold alone keeps the cell's wires.
  proc cell_place {inst} {
    global lvt_suffix slvt_suffix
    set master [string map [list $slvt_suffix $lvt_suffix] [[$inst getMaster] getName]]
    return [list {*}[$inst getLocation] $master]
  }
  set places {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_place $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]

  # The incremental global route drops the detailed wires of every net that the repair
  # touched, also of those that it put back as they were, and a threshold swap drops the wires
  # of the swapped cell's nets (run R38's lane: 50 nets rerouted that the repair left alone, one
  # of them from 50 um to 106 um). So every detailed wire is set aside before the repair, whose
  # timing reads the extracted wires, and put back after it on every net whose cells and pins
  # are unchanged, as the partitions' ECO does.
  set kept_wires [set_wires_aside]
  global_route -start_incremental

  # Repair slew and load, scan_en's net too, with a margin for the wires that the repair's
  # own nets and their neighbours get once they are routed again. Without it the trial of run
  # R34 came back from its ECO routes with 42 pins over 320 ps at ss, up to 347.9 ps, on nets
  # that the repair had left just under the limit.
  unset_case_analysis $constant_ports
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set_case_analysis 0 $constant_ports
  if {![upsize_clock_drivers]} {
    copy_slow_clock_gates clkgate_eco
  }

  # Setup misses left after global routing are logic in the debug paths, which sizing and
  # buffers did not mend there, so setup only swaps thresholds. Hold then gets buffers with
  # the margin that flat timing needs.
  allow_slvt
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
  # The routed misses are a few ps, so hold takes only the settings' smallest delay cells.
  # With every HB cell free, the trial of run R34 put an HB4xp67 (83 ps at ff, 171 ps at ss
  # on its routed wire) on load_slot[2]'s way into debug_write_odd[0] for the 0.9 ps that
  # l1_hit_reg's path lacked of the 5 ps margin, and left setup at -30.8 ps there.
  set_flow_dont_use
  unset_dont_use [get_lib_cells $eco_hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent

  # Scan shift times the feeds from the scan inputs into the partitions' chains for hold at
  # a minimum input delay of 0, which the functional constraints leave out (a scan input
  # has only a maximum delay there). The trial of run R34 missed hold by up to 36.8 ps at ff in
  # shift on scan_in[135] into lane 3. Those inputs take the shift constraints' minimum
  # here, the debug chain's on the debug clock, and hold is repaired once more.
  set handle [open flow/sdc/vrf_top.shift.sdc]
  set shift_sdc [read $handle]
  close $handle
  if {![regexp -line {^set debug_chain (\d+)$} $shift_sdc -> debug_chain]} {
    error "no debug chain in flow/sdc/vrf_top.shift.sdc"
  }
  set debug_scan_in [get_ports "scan_in\[$debug_chain\]"]
  if {![llength $debug_scan_in]} {
    error "no port scan_in\[$debug_chain\]"
  }
  # the references that the constraints take, the registers nearest each clock's mean arrival
  set core_reference [at_mean_arrival clk]
  set debug_reference [at_mean_arrival dbg_clk]
  foreach port [get_ports scan_in*] {
    if {$port eq $debug_scan_in} {
      set_input_delay {*}$debug_reference -min 0 $port
    } else {
      set_input_delay {*}$core_reference -min 0 $port
    }
  }
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  set_flow_dont_use

  # Place only the new and resized cells. The others are locked so that their wires stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  # Keep a site free on each side of a new cell. Abutted to a hold buffer, a register's SE pin
  # lost its last access point and detailed routing stopped (DRT-1231).
  set_placement_padding -global -left 1 -right 1
  global_connect
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net with a new, moved or resized cell on it.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]} {
      if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr swapped
      }
      continue
    }
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Only the touched nets lose their wires. Routing every other net of their cells again as
  # well, for a register's SE pin that had lost its access point (DRT-1231), took in the clock
  # and scan-enable nets: 4,190 nets for 113 changed cells, and the router still stood at 821
  # markers after 9 iterations (run R18). Pins without an access point now lose their nets'
  # wires when the router names them, as in the routing rounds.
  # and every net whose pins changed, as a pin swap changes them
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set touched [dict merge $touched $marked_nets]
  puts "repair changed $repaired cells on [dict size $touched] nets and swapped the threshold of $swapped"

  # Route the touched nets globally, and put back the wires of the others. The rounds of
  # detailed routing follow in processes of their own, as in the routing stage, where pins
  # without an access point lose their nets' wires and the supply stacks beside the markers
  # are dropped.
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  set restored 0
  foreach {name wire} $kept_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name]} {
      odb::dbWire_destroy $wire
    } elseif {[$net getWire] ne "NULL"} {
      error "$name has a detailed wire after the incremental global route"
    } else {
      $wire attach $net
      incr restored
    }
  }
  puts "put back the detailed wires of $restored nets that the repair left alone"
  save_stage 6_0_eco
}

# write the outcome and the routed figures for the report step
set handle [open $report_dir/eco_repair.txt w]
puts $handle [expr {$repaired || $swapped || [dict size $marked_nets] ? "changed [expr {$repaired + $swapped}]" : "none"}]
close $handle
set handle [open $report_dir/eco_before.txt w]
puts $handle [list [format %.1f $setup_before] [format %.1f $hold_before] $slew_before $repaired $swapped]
close $handle
