# Timing repair on the routed wires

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
# 6_1_eco.odb, and ECO_STEP=report times the result.
set eco_step repair
if {[info exists ::env(ECO_STEP)]} {
  set eco_step $::env(ECO_STEP)
}

# Report the repaired and routed timing against the figures before the repair.
proc report_eco {} {
  global report_dir constant_ports
  set handle [open $report_dir/eco_before.txt]
  lassign [gets $handle] setup_before hold_before slew_before repaired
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

# Upsize the driver of every clock net with a pin over the tree's slew limit at ss. The tree is
# built on placement estimates, and three register clock pins of the mask's R27 route read
# 77.3 ps at ss (65.3 ps at tt) against 61.1 ps at the tree stage. The repair works to 2 ps under
# the SDCs' 62 ps, since the final stage's routes read a little higher: the mask's final stage of
# run R43 read 63.1 ps at ss behind an ICGx5 gate copy.
set clock_slew_limit 60
source [file join [file dirname [info script]] clock_slew_repair.tcl]
# pin_center, and the copies of clock gates that the slew repair makes
source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] clock_gate_copy.tcl]

# Close the macros' pin edges to routing where they hold no pin. The register file's abstract
# leaves a strip of 0.1 um between its outline and its M1-M4 obstruction along the pin edge, and
# its M4 supply stripes end 4 nm short of the obstruction. Between the pin groups that strip is a
# track that only a wire breaking the spacing to the obstruction or a stripe can use, and the
# lane's last markers stood there in runs R27, R36 and R37 (at y 79.7 to 80.8 um of the a-copies,
# between rdata_out[63] and wdata_in[0]). No wire of R36's routed lane lay in these spans besides
# the marked ones. The obstructions on M3 and M4 keep 0.15 um from every signal pin.
# On M5 the tracks where an M4-M5 via can't stand are closed over the macro's height: those whose
# via would put its M4 pad across the obstruction's edge or within the wide-metal spacing of it
# (72 nm in ASAP7), two per edge (27.516 and 27.564 um at the lo R0 copies, whose obstruction
# starts at 27.586; 44.124 and 44.172 um at the hi MY copies). Every last marker of the lane's
# ECO in run R37 was such a via on the nearer track: _15005_ at u_sram_a_odd_lo, x 27.586 um,
# through six rounds, and the route's own net2903 at the same x; with that track closed, the
# next route put net5344's via on the other one, 47 nm from the obstruction (run R38). Each
# closure is one wire wide, so its neighbours keep the minimum spacing: the strip's whole width
# closed on M5 is a wide shape, which asks 72 nm of every M5 wire beside it and put R37's trials
# into shorts and spacings at the a copies' lower corners. M5 wires and vias of other nets
# already on those tracks keep their place with 0.3 um on either side; the nets to be routed
# again (a dict by name) keep no place. The M4 track right below and right above each macro lies
# within the same 72 nm of the obstruction's foot and head, and is closed along it and 72 nm
# beyond its ends: a trial of run R38 kept an M4 wire of even_write_data[82] there, y 73.416 um
# under u_sram_a_even_hi, through its last three rounds.
proc block_pin_free_edges {rerouted} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 0.15]
  set shortest [ord::microns_to_dbu 0.3]
  set tech [[ord::get_db] getTech]
  set layers [lmap name {M3 M4} {$tech findLayer $name}]
  set m5 [$tech findLayer M5]
  set half_wire [expr {[$m5 getWidth] / 2}]
  # half the x extent of the M4-M5 via's M4 pad
  set via [$tech findVia VIA45]
  if {$via eq "NULL"} {
    error "block_pin_free_edges: the technology has no via VIA45"
  }
  set half_pad ""
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set half_pad [expr {([$box xMax] - [$box xMin]) / 2}]
    }
  }
  set grid [$block findTrackGrid $m5]
  if {$half_pad eq "" || $grid eq "NULL"} {
    error "block_pin_free_edges: no M4 pad on VIA45 or no M5 track grid"
  }
  set tracks [$grid getGridX]
  set m4 [$tech findLayer M4]
  set half_wire4 [expr {[$m4 getWidth] / 2}]
  set grid4 [$block findTrackGrid $m4]
  if {$grid4 eq "NULL"} {
    error "block_pin_free_edges: no M4 track grid"
  }
  set rows [$grid4 getGridY]
  set closures {}
  set spans 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    # depth of the strip in the master's frame: to the obstruction or the first supply stripe;
    # and the obstruction's own edge on M4
    set depth ""
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M4" && ($depth eq "" || [$box xMin] < $depth)} {
        set depth [$box xMin]
      }
    }
    if {$depth eq ""} {
      error "block_pin_free_edges: [$master getName] has no M4 obstruction"
    }
    set obstruction $depth
    set wide ""
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set wide [$m4 getSpacing [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}] 0]
        set obs_x0 [$box xMin]
        set obs_x1 [$box xMax]
        set obs_y0 [$box yMin]
        set obs_y1 [$box yMax]
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] < $depth} {
              set depth [$box xMin]
            }
          }
        }
      }
    }
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 {
        set x0 [$box xMin]; set x1 [expr {[$box xMin] + $depth}]
        set edge [expr {[$box xMin] + $obstruction}]
      }
      MY {
        set x0 [expr {[$box xMax] - $depth}]; set x1 [$box xMax]
        set edge [expr {[$box xMax] - $obstruction}]
      }
      default {error "block_pin_free_edges: [$inst getName] is placed [$inst getOrient], which it does not handle"}
    }
    # the signal pins in the strip, bottom to top
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {$middle >= $x0 && $middle <= $x1} {
        lappend pins [list [$pin yMin] [$pin yMax]]
      }
    }
    if {![llength $pins]} {
      error "block_pin_free_edges: [$inst getName] has no signal pin in its edge strip"
    }
    set top [expr {[$box yMax] + $margin}]
    set below [expr {[$box yMin] - $margin}]
    foreach pin [concat [lsort -integer -index 0 $pins] [list [list $top $top]]] {
      lassign $pin pin_bottom pin_top
      set y0 [expr {$below + $margin}]
      set y1 [expr {$pin_bottom - $margin}]
      if {$y1 - $y0 >= $shortest} {
        foreach layer $layers {
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        }
        incr spans
      }
      set below [expr {max($below, $pin_top)}]
    }
    # the M5 tracks off the obstruction whose via pad reaches into its spacing
    if {[$inst getOrient] eq "R0"} {
      set closed_tracks [lmap x $tracks {
        if {$x < $edge && $x + $half_pad > $edge - $wide} {set x} else continue
      }]
    } else {
      set closed_tracks [lmap x $tracks {
        if {$x > $edge && $x - $half_pad < $edge + $wide} {set x} else continue
      }]
    }
    if {![llength $closed_tracks]} {
      error "block_pin_free_edges: [$inst getName] has no M5 track whose via pad reaches its obstruction's spacing"
    }
    foreach x $closed_tracks {
      lappend closures [list $m5 [expr {$x - $half_wire}] [$box yMin] [expr {$x + $half_wire}] [$box yMax]]
    }
    # the M4 tracks along the obstruction's foot and head within its spacing, out to the spacing
    # beyond its ends
    if {[$inst getOrient] eq "R0"} {
      set foot_x0 [expr {[$box xMin] + $obs_x0 - $wide}]
      set foot_x1 [expr {[$box xMin] + $obs_x1 + $wide}]
    } else {
      set foot_x0 [expr {[$box xMax] - $obs_x1 - $wide}]
      set foot_x1 [expr {[$box xMax] - $obs_x0 + $wide}]
    }
    set bottom [expr {[$box yMin] + $obs_y0}]
    set head [expr {[$box yMin] + $obs_y1}]
    set feet [lmap y $rows {
      if {($y < $bottom && $y + $half_wire4 > $bottom - $wide) || ($y > $head && $y - $half_wire4 < $head + $wide)} {
        set y
      } else continue
    }]
    if {[llength $feet] != 2} {
      error "block_pin_free_edges: [$inst getName] has [llength $feet] M4 tracks within its obstruction's spacing above and below, not two"
    }
    foreach y $feet {
      set foot [list $m4 $foot_x0 [expr {$y - $half_wire4}] $foot_x1 [expr {$y + $half_wire4}]]
      if {$foot ni $closures} {
        lappend closures $foot
      }
    }
  }
  # Wires and via pads of other nets already on the closed tracks keep their place, with 0.3 um
  # on either side along the track (y on M5, x on M4).
  set busy {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength $closures]
        || [dict exists $rerouted [$net getName]]} {
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            continue
          }
          set shape_layers [list [$via getTopLayer] [$via getBottomLayer]]
        } else {
          set shape_layers [list [$shape getTechLayer]]
        }
        set box [$shape getBox]
        set index 0
        foreach closure $closures {
          lassign $closure layer x0 y0 x1 y1
          if {$layer in $shape_layers
              && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$layer eq $m5} {
              dict lappend busy $index [list [expr {[$box yMin] - $shortest}] [expr {[$box yMax] + $shortest}]]
            } else {
              dict lappend busy $index [list [expr {[$box xMin] - $shortest}] [expr {[$box xMax] + $shortest}]]
            }
          }
          incr index
        }
      }
    }
  }
  set closed 0
  set index 0
  foreach closure $closures {
    lassign $closure layer x0 y0 x1 y1
    set intervals [expr {[dict exists $busy $index] ? [lsort -integer -index 0 [dict get $busy $index]] : {}}]
    set vertical [expr {$layer eq $m5}]
    set first [expr {$vertical ? $y0 : $x0}]
    set last [expr {$vertical ? $y1 : $x1}]
    set below $first
    foreach interval [concat $intervals [list [list $last $last]]] {
      lassign $interval start end
      set stop [expr {min($start, $last)}]
      if {$stop - $below >= $shortest} {
        if {$vertical} {
          odb::dbObstruction_create $block $layer $x0 $below $x1 $stop
        } else {
          odb::dbObstruction_create $block $layer $below $y0 $stop $y1
        }
        incr closed
      }
      set below [expr {max($below, $end)}]
    }
    incr index
  }
  puts "closed $spans pin-free spans of the macros' pin edges on M3 and M4, and $closed spans of [llength $closures] M5 tracks at their obstructions' edges and M4 tracks along their feet and heads, beside [dict size $busy] tracks' own wires"
  return {}
}

# setup_critical_nets and hold_buffers_at_loads
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] shift_hold.tcl]

# The pins on each signal net, by net name. The repair's pin swaps change these alone (six in the
# lane's ECO of run R38), and its buffers those of the nets that they split.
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
  report_correlation eco
  exit
}
# ECO_STEP=threshold swaps thresholds on the routed ECO database for the setup that its routes
# lost. The repair times the nets that it changes on global routes, and detailed routing
# lengthens them in the channel mouths: the lane's repair of run R38 left +1.0 ps of setup at
# ss and its routes -20.9 ps (ld_slot[1] into load_entry[83], behind place3835, which the
# repair had sized up and moved, and whose routed wires gave 40.5 and 51.3 ps). A cell and its
# SLVT twin share their layout, so the swapped cells keep their wires; the step fails if any
# cell moved, turned, or changed other than in its threshold. Another pass of repair and routes instead
# (a trial of R38) moved kept wires in the hi mouth and lost more than it mended.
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
  puts [format "routed ECO: setup at ss %.1f ps" [sta::worst_slack -max -scene ss]]
  # The swap drops the detailed wires of the swapped cells' nets (54 nets open in sign-off's
  # LVS on a trial of R38), so every wire is set aside first and put back after it. The swaps
  # report their nets to an incremental global route, which must be open (without it the swap
  # crashed in GlobalRouter::addDirtyNet), and which never ends here.
  set kept_wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $wire detach
      lappend kept_wires [$net getName] $wire
    }
  }
  global_route -start_incremental
  # Cells on paths with less hold slack at ff than the guard keep their threshold, since a swap
  # speeds the short paths through the cell as well: the setup path of R38's lane into
  # load_entry[83] shares its last gate, the AO21x1 _24405_, with ld_data[83]'s hold path.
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
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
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
report_correlation route

# A database that detailed routing left with violations, as an iteration cap does, still has
# open nets, which the incremental global router can't rebuild (RSZ-0074 in the mask), so it
# is kept as it is, without repair. A route that its rounds left with a few markers gets the
# wires of the marked nets dropped with those of the repair, and the ECO's rounds route them
# again: the mask's last short stood through three rounds of run R31.
# The rounds' last report is the newest of route_drc.rpt and its copies for each round, since a
# round past the level's list starts by deleting route_drc.rpt.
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
set marked_cells {}
if {$markers && !$capped} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked_nets [$net getName] $net
        lappend nets $net
      }
    }

    # A short between two pins of one cell stays however its nets are routed (the mask's
    # _33933_, OA222x2, between its A2 and B1 through run R31's rounds), so the cell is mirrored
    # in its row, which moves its pins' access points.
    if {[llength $nets] == 2} {
      foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        foreach other [[lindex $nets 1] getITerms] {
          if {[$other getInst] eq $inst} {
            dict set marked_cells [$inst getName] $inst
          }
        }
      }
    }
  }
  close $handle
  puts "detailed routing left $markers violations on [dict size $marked_nets] nets and [dict size $marked_cells] cells, which are routed again"
}
unset_case_analysis $constant_ports
set slew_before [sta::max_slew_violation_count]
set_case_analysis 0 $constant_ports
puts "routed: $slew_before pins over their slew limit"
set clock_slew_before [llength [clock_slew_drivers]]
puts "routed: $clock_slew_before clock nets with a pin over $clock_slew_limit ps at ss"
set repaired 0
if {!$capped && ($setup_before < 0 || $hold_before < $eco_hold_margin || $slew_before || $clock_slew_before
    || [dict size $marked_nets])} {
  # keep every cell where it is, and note every net's pins
  set pins_before [net_pins]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }

  # mirror the cells with a short between their own pins
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  dict for {name inst} $marked_cells {
    lassign [$inst getLocation] x y
    $inst setOrient [dict get $mirror [$inst getOrient]]
    $inst setLocation $x $y
    puts "mirrored $name to [$inst getOrient]"
  }

  # Repair slew and load first, with scan_en's case analysis lifted as in placement. Under it
  # repair leaves the constant net alone, and the mask's enable to its split clock gates kept
  # 0.58 ns of slew at ss on its routed wire (run R17).
  # The incremental global route of the repair drops the detailed wires of every net that the
  # repair touched, even of those that it put back as they were: in run R38 it dropped those of
  # 50 nets whose cells and pins the repair left unchanged, among them _14993_ from the NAND2 of
  # dbg_wdata[45] in the lo channel to its buffer in the hi mouth, whose new route took 106 um
  # against 50 um and its path from +32.9 ps to -45.5 ps of setup at ss. So the detailed wires
  # are set aside before the repair (whose timing reads the extracted wires) and put back
  # after it on every net whose cells and pins are unchanged.
  set kept_wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $wire detach
      lappend kept_wires [$net getName] $wire
    }
  }
  global_route -start_incremental
  unset_case_analysis $constant_ports
  repair_design
  set_case_analysis 0 $constant_ports
  # A clock gate that is already the largest of its ladder, as that ICGx5 was, gets a copy
  # for its far loads.
  if {![upsize_clock_drivers]} {
    copy_slow_clock_gates clkgate_eco
  }

  # Repair setup, then hold: to zero on every path, and to the margin that flat timing needs
  # on the paths through the partition's ports. A path between two of the partition's own
  # registers or macros sees the same tree and wires in flat timing, so it needs no margin.
  # Repaired to the margin everywhere, the lane's route of run R36 took 660 hold buffers for
  # 664 endpoints, 57 of which missed hold at all (53 of them scan links), and the ECO's routes
  # stood at 1,593 markers in both channel mouths after nine iterations.
  # The last gasp stays on: without it the lane's repair of run R38 stopped at -0.7 ps
  # (u_load_merge.gen_entry[9].keep_entry[39]_reg/D), with it at +1.0 ps.
  repair_timing -setup -setup_margin $setup_margin
  # Hold takes the smallest delay cell only, as the top's ECO does. With every HB cell free,
  # the lane's ECO of run R37 put in 160 hold buffers, all HB4xp67, among them hold10250 at
  # 202.5 ps at ss between dbg_wdata[62] and u_sram_a_odd_lo's wdata_in[62]: setup, which the
  # repair had left at -0.7 ps, read -123.0 ps on the ECO's routes.
  unset_dont_use [get_lib_cells HB1xp67$lvt_suffix]
  # Two HB1xp67 come to about 120 ps at ss on routed wires (R37), hence the guard.
  set protected [setup_critical_nets 150]
  puts "hold repair leaves [llength $protected] nets on paths under 150 ps of setup slack at ss alone"
  set_dont_touch $protected
  repair_timing -hold -hold_margin 0 -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  hold_buffers_at_loads 0 150 HB1xp67$lvt_suffix 3 eco_hold
  set internal [all_registers]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend internal [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
  }
  # The session ends after the repair, so these exceptions reach no later timing.
  set_false_path -hold -from $internal -to $internal
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
  hold_buffers_at_loads $eco_hold_margin 150 HB1xp67$lvt_suffix 3 eco_hold
  unset_dont_touch $protected
  set_flow_dont_use
  delay_shift_hold_ports $eco_hold_margin HB4xp67$lvt_suffix 4 eco_shift_hold {}

  # Place only the new and resized cells. The others are locked so that their wires stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net with a new, moved or resized cell on it
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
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
  # and of every net whose pins changed
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set touched [dict merge $touched $marked_nets]
  puts "repair changed $repaired cells, [dict size $touched] nets to route again"

  # Route the touched nets globally, and put back the wires of the others. The rounds of
  # detailed routing follow in processes of their own, as in the routing stage.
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
  block_pin_free_edges $marked_nets
  save_stage 6_0_eco
}

# write the outcome and the routed figures for the report step
set handle [open $report_dir/eco_repair.txt w]
puts $handle [expr {$repaired || [dict size $marked_nets] ? "changed $repaired" : "none"}]
close $handle
set handle [open $report_dir/eco_before.txt w]
puts $handle [list [format %.1f $setup_before] [format %.1f $hold_before] $slew_before $repaired]
close $handle
