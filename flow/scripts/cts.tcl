# Clock tree and timing repair

source [file join [file dirname [info script]] platform.tcl]

open_stage $build_dir/3_place.odb
set_detail_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

source [file join [file dirname [info script]] channels.tcl]

# find the nets of the clock ports
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}

# The tree builder puts macros on a tree of their own, which it clocks far ahead of the
# registers. Their clock pins are taken off the clock net here and hung on the register
# tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "took [llength $macro_clock_pins] macro clock pins off the clock net"

find_channels

# Give each clock gate a copy in every other channel that holds some of its registers, and
# one for its registers outside the macro rows, so that no gated clock crosses a column.
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set home [channel_of {*}[$inst getLocation]]
  set away {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set channel [channel_of {*}[pin_center $iterm]]
      if {$channel != $home} {
        dict lappend away $channel $iterm
      }
    }
  }
  if {![llength $channels]} {
    set away {}
  }
  dict for {channel sinks} $away {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_region[expr {$channel + 1}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$gated getName]_region[expr {$channel + 1}]]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [pin_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "copied $gate_copies clock gates into the channels of their registers"

# Split a list of {x y iterm} into groups of at most size sinks, halving it across its
# longer side each time.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set index 1
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set index 0
  }
  set sinks [lsort -integer -index $index $sinks]
  set parts [expr {([llength $sinks] + $size - 1) / $size}]
  set half [expr {($parts / 2) * [llength $sinks] / $parts}]
  return [concat [split_sinks [lrange $sinks 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sinks $half end] $size]]
}

# Split every clock gate into copies that each drive at most gate_group registers lying
# close together, and let each copy drive its registers without a tree of its own. The
# registers of the mask's 40 register gates are interleaved bit by bit over the whole array,
# so copies placed at the centre of a band's registers all fell on one spot, each with the
# tree builder's root and leaf buffers beside it (149 clock cells in a 5 um bin, run R17).
# A copy is placed on the register nearest its group's centre, so that the copies are as
# spread as the registers, and legalization moves it beside that register.
set gated_nets {}
if {[info exists gate_group]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[pin_center $iterm] $iterm]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    $inst swapMaster $gate_master
    set index 0
    foreach group [split_sinks $sinks $gate_group] {
      if {$index == 0} {
        set copy $inst
        set net $gated
      } else {
        set copy [odb::dbInst_create $block $gate_master [$inst getName]_group$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block [$gated getName]_group$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr gate_copies
      }
      set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set nearest [lindex $group 0]
      foreach sink $group {
        lassign $sink x y
        if {abs($x - $center_x) + abs($y - $center_y) <
            abs([lindex $nearest 0] - $center_x) + abs([lindex $nearest 1] - $center_y)} {
          set nearest $sink
        }
      }
      $copy setLocation {*}[[[lindex $nearest 2] getInst] getLocation]
      $copy setPlacementStatus PLACED
      lappend gated_nets $net
      incr index
    }
  }
  puts "$gate_copies clock gate copies of at most $gate_group registers each"

  # Hand the gated nets to the tree builder as nets to skip. set_cts_config -skip_nets
  # cannot be used, because its Tcl fails on a malformed line in this OpenROAD build.
  foreach net $gated_nets {
    cts::set_skip_clock_nets $net
  }
}

# split the nets that run from one channel into another
set detours [split_channel_nets $detour_buffer detour]
if {$detours} {
  set_placement_padding -instances [get_cells detour_*] -left 2 -right 2
}

# Repair the enable and scan-enable nets that the gate copies joined after design repair,
# with scan_en's case analysis lifted as in the placement stage.
if {$gate_copies} {
  estimate_parasitics -placement
  set constant_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $constant_ports
  repair_design
  set_case_analysis 0 $constant_ports
}

# Build the tree. The tree builder moves clock gates toward its own branches, which put
# some gates in one channel and their registers in the other, so the gates are locked.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    $inst setPlacementStatus LOCKED
  }
}
repair_clock_inverters
# The tree builder's own latency balance between the clock gates' trees and the register tree
# is left out where the level's settings say so (clock_gate_balance 0); the balance below, which
# times every register, then does it alone.
set tree_options {}
if {[info exists clock_gate_balance] && !$clock_gate_balance} {
  lappend tree_options -no_insertion_delay
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load {*}$tree_options
foreach inst $gates {
  $inst setPlacementStatus PLACED
}

# Collect the last buffers of the tree above plain registers, walking down from the
# clock ports and stopping at clock gates, so that no macro ends up behind a gate.
set tree_buffers [concat $clock_buffers $clock_root_buffer]
set leaf_buffers {}
set frontier $clock_nets
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $tree_buffers} {
      lappend frontier [[$inst findITerm Y] getNet]
    } elseif {![string match ICG* $master]} {
      set leaf 1
    }
  }
  set driver [$net getFirstOutput]
  if {$leaf && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tree_buffers} {
    lappend leaf_buffers [$driver getInst]
  }
}
puts "found [llength $leaf_buffers] leaf buffers above plain registers"

# Feed a far clock load through repeaters spaced clock_repeat_distance apart on the
# straight line from its driver, taking it off the net. The macros' buffers are fed from
# high in the tree, and one of the lane's wires came out 452 ps slow at tt with the
# balancing buffer at its far end (run R13).
proc repeat_clock_wire {net load prefix} {
  global clock_repeat_distance macro_clock_buffer
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [pin_center $driver] x0 y0
  lassign [pin_center $load] x1 y1
  set step [ord::microns_to_dbu $clock_repeat_distance]
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $step)}]
  if {$count < 1} {
    return 0
  }
  # from the load back to the driver, each repeater driving the one after it
  set downstream [list $load]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    set repeater [add_buffer $macro_clock_buffer ${prefix}_$index $net $downstream $x $y]
    set downstream [list [$repeater findITerm A]]
  }
  puts "[[$load getInst] getName]/[[$load getMTerm] getName]: $count clock repeaters from [$net getName]"
  return $count
}

# Give each macro a buffer of its own beside its clock pins. The register tree reaches the
# macro rows by long wires, so a macro fed beside its nearest leaf buffer came out up to
# 50 ps late. The buffer is fed a few levels higher instead, which clocks the macro early,
# and the balancing below delays it to the registers' arrival.
set macros {}
foreach iterm $macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set source [[$nearest findITerm A] getNet]
  for {set step 0} {$step < $macro_clock_levels} {incr step} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set macro_buffer [add_buffer $macro_clock_buffer clkbuf_macro_[string map {. _} $name] $source $pins $x $y]
  puts "$name: clocked from [$source getName], [ord::dbu_to_microns $best] um from [$nearest getName]"
  repeat_clock_wire $source [$macro_buffer findITerm A] clkrep_[string map {. _} $name]
}

# Feed each clock port's loads through repeaters every clock_port_spacing um on the line from
# the port to its farthest load. The tree builder puts its root at the centre of the
# registers, and the port's own drive over the 80 um of wire to it gave the mask's root buffer
# 103.6 ps of slew at tt (run R18).
if {[info exists clock_port_spacing]} {
  set core [$block getCoreArea]
  foreach net $clock_nets {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x0 [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2.0])}]
    set y0 [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
    set loads {}
    set distance 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        lassign [pin_center $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) >= $distance} {
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          set x1 $x
          set y1 $y
        }
      }
    }
    set count [expr {max(1, int($distance / [ord::microns_to_dbu $clock_port_spacing]))}]
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index - 1) / $count}]
      set repeater [add_buffer $clock_port_buffer clkbuf_port_${index}_[$net getName] $net $loads \
        [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      set loads [list [$repeater findITerm A]]
    }
    puts "[$net getName]: $count repeaters from the port"
  }
}

# Move the tree's cells that sit within clock_edge_reach of a macro's side between the nearest
# pair of VDD and VSS straps inside their channel. A row beside a macro ends 1.08 um from it on
# a rail fed from one side, and the first stack of each net lies about 3 um further in, so the
# macros' clock buffers there drew 5.44 mV of VDD and 4.23 mV of VSS over the 0.018 um rails,
# against the lane's 2.8 mV share (run R22). Between a pair, on R22's lane with the middle
# straps, the worst drop was 0.33% of VDD and 0.32% of VSS.
set clock_edge_reach 2.5
proc strap_centers {net layer} {
  set centers {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $centers
}

proc move_off_macro_edges {} {
  global clock_edge_reach macro_halo max_routing_layer
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $clock_edge_reach]
  set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set power [strap_centers VDD $max_routing_layer]
  set ground [strap_centers VSS $max_routing_layer]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clkrep|clkbal|clock_detour|delaybuf)} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left ""
    set right ""
    foreach macro $macros {
      if {$y < [$macro yMin] || $y > [$macro yMax]} {
        continue
      }
      if {[$macro xMax] <= $x && ($left eq "" || [$macro xMax] > $left)} {
        set left [$macro xMax]
      }
      if {[$macro xMin] >= $x && ($right eq "" || [$macro xMin] < $right)} {
        set right [$macro xMin]
      }
    }
    if {$left eq "" || $right eq "" || min($x - $left, $right - $x) > $reach} {
      continue
    }

    # nearest pair of straps inside the channel's rows
    set width [expr {[$box xMax] - [$box xMin]}]
    set best ""
    foreach vdd $power {
      lassign $vdd vdd_x vdd_low vdd_high
      if {$y < $vdd_low || $y > $vdd_high} {
        continue
      }
      foreach vss $ground {
        lassign $vss vss_x vss_low vss_high
        if {$y < $vss_low || $y > $vss_high || abs($vdd_x - $vss_x) > $reach} {
          continue
        }
        set middle [expr {($vdd_x + $vss_x) / 2}]
        if {$middle - $width / 2 < $left + $halo || $middle + $width / 2 > $right - $halo} {
          continue
        }
        if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
          set best $middle
        }
      }
    }
    if {$best eq ""} {
      set best [expr {($left + $right) / 2}]
    }
    $inst setLocation [expr {(($best - $width / 2) / $step) * $step}] [$box yMin]
    incr moved
  }
  puts "moved $moved clock cells off the macros' sides"
}

# Split the tree's nets that run from one channel into another. The builder clusters sinks
# by distance, and three of the lane's clock nets crossed its double macro columns, where M4
# has no track (run R27).
set clock_detours [split_channel_nets [lindex $clock_buffers end] clock_detour CLOCK]

# Hang the registers that a detour buffer clocks alone on a leaf of the same clock inside their
# channel. The detour stands at the channel's mouth, and load_entry[73], the only register behind
# clock_detour_5, came 90 ps after the mean at the end of an 80 um wire (run R31).
proc clock_ancestor {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
          set registers 0
          break
        }
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set rehomed 0
set leaves [register_leaves]
foreach detour [[ord::get_db_block] getInsts] {
  if {![string match clock_detour_* [$detour getName]]} {
    continue
  }
  set output [[$detour findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 4 || [lsearch -exact $leaves $output] < 0} {
    continue
  }
  set ancestor [clock_ancestor [[$detour findITerm A] getNet]]
  set channel [pin_channel [lindex $loads 0]]
  lassign [pin_center [lindex $loads 0]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$leaf eq $output || [pin_channel $driver] != $channel || [clock_ancestor $leaf] ne $ancestor} {
      continue
    }
    lassign [pin_center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $best
  }
  puts "[llength $loads] registers of [$detour getName] moved to [$best getName], [ord::dbu_to_microns $best_distance] um away"
  odb::dbInst_destroy $detour
  odb::dbNet_destroy $output
  incr rehomed
}
puts "detours replaced by leaves in their channel: $rehomed"

# legalize the tree's buffers
move_off_macro_edges
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Upsize the driver of each clock net with a pin over the clock-path limit at ss, a step at a
# time, before the balance. The lane's clock gates (ICGx1) drove the root buffers of their
# subtrees with up to 158 ps of slew at ss, and some leaf buffers their leaves with 150 ps
# (run R43's first tree). After four steps six nets were still over, each with a BUFx24 driving
# a long wire. The tree is built 4 ps under the SDCs' 62 ps, since routing moves some pins up:
# the mask's final stage of run R43 read 63.1 ps at ss where its tree stage had none over 62 ps.
set clock_slew_limit 58
source [file join [file dirname [info script]] clock_slew_repair.tcl]
# A net whose driver is already the largest gets a repeater for its far loads instead.
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  if {![upsize_clock_drivers] && ![split_slow_clock_nets BUFx16f_ASAP7_75t_L clkslew_$round]} {
    break
  }
  move_off_macro_edges
  detailed_placement
}
estimate_parasitics -placement
puts "clock slew: [llength [clock_slew_drivers]] clock nets with a pin over $clock_slew_limit ps at ss after upsizing"

# The builder balances the subtrees below the clock gates by an estimate of their delay,
# and they came out up to 30 ps apart, which breaks hold on the scan links between them.
# Each group of registers behind one gate or one leaf buffer that is early against the
# latest registers at ss gets a buffer in front of it, for a few rounds.
set target ""
set balance_buffers 0
set clock_balance_step 24
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set groups {}
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set latency ""
    dict for {clock corners} $arrival {
      if {[dict exists $corners ss]} {
        set latency [expr {1e12 * [dict get $corners ss]}]
      }
    }
    if {$latency eq ""} {
      continue
    }
    set head ""
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set head [$inst findITerm CLK]
        break
      }
      if {$head eq ""} {
        set head [$inst findITerm A]
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$head ne ""} {
      dict lappend groups $head $latency
      lappend latencies $latency
    }
  }
  set latencies [lsort -real $latencies]
  if {$target eq ""} {
    set target [lindex $latencies [expr {int(0.95 * ([llength $latencies] - 1))}]]
  }
  # A group takes one buffer for each clock_balance_step ps that it lacks, at least one. With one
  # buffer a round, the clock gates upsized for slew stayed up to 97 ps early after four rounds
  # (run R43).
  set added 0
  dict for {head values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lack [expr {$target - $mean}]
    if {$lack > $clock_balance_tolerance} {
      set count [expr {max(1, int(($lack - $clock_balance_tolerance) / $clock_balance_step))}]
      for {set index 0} {$index < $count} {incr index} {
        add_buffer $clock_balance_buffer clkbal_${round}_$added [$head getNet] [list $head] {*}[pin_center $head]
        incr added
      }
    }
  }
  puts [format "balance round %d: %d groups, registers %.1f to %.1f ps at ss, target %.1f, %d buffers added" \
    $round [dict size $groups] [lindex $latencies 0] [lindex $latencies end] $target $added]
  incr balance_buffers $added
  if {!$added} {
    break
  }
}
move_off_macro_edges
detailed_placement
estimate_parasitics -placement

# Budgets count from the registers' mean arrival, which only exists now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_level_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
estimate_parasitics -placement

# Stitch the scan chains again, now that the clock arrives. They were stitched by location
# before the tree existed, and a link between two leaves of the tree loses about 5% of each
# register's latency below their common branch to the derates, so 3,813 of the lane's 6,918
# links took hold buffers here in run R34. A link within one leaf kept at least 14 ps of hold
# slack at ff (run R35).
if {[info exists scan_restitch] && $scan_restitch} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}
save_stage 4_1_tree
set setup_before [sta::worst_slack -max -scene ss]
set hold_before [sta::worst_slack -min -scene ff]
puts "before repair: setup at ss $setup_before, hold at ff $hold_before"

# repair setup in LVT, then with SLVT if needed
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {[sta::worst_slack -max -scene ss] < 0} {
  puts "setup still negative in LVT, allowing SLVT"
  allow_slvt
  repair_timing -setup -setup_margin $setup_margin
  set_flow_dont_use
}

# Repair hold at both corners. The margin covers the step from estimated to extracted
# parasitics, and the macros' own 50 ps of hold comes from their views. A scan link
# between two leaves of the tree can lose all its hold slack at ff to the derates, so a
# large share of the links take a buffer, and the repair's buffer limit is raised to allow
# for them. The platform bars the hold buffers (HB*xp67) with the other weak cells. They
# are freed here because they give more delay in less area than a BUFx2.
set buffers_before [expr {[cell_count BUF*] + [cell_count HB*]}]
unset_dont_use [get_lib_cells HB*$lvt_suffix]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_flow_dont_use
set hold_buffers [expr {[cell_count BUF*] + [cell_count HB*] - $buffers_before}]

# legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage 4_cts

# timing reports
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_hold_ff.rpt
report_clock_skew -setup -scenes ss > $report_dir/cts_clock.rpt
report_clock_skew -hold -scenes ff >> $report_dir/cts_clock.rpt
report_correlation cts

# clock arrival and slew at the registers' clock pins, and the macros' offset
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_figures {}
foreach corner {ss ff} {
  set arrivals {}
  dict for {clock pins} $latencies {
    dict for {pin values} $pins {
      if {[dict exists $values $corner]} {
        lappend arrivals [expr {1e12 * [dict get $values $corner]}]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [mean_clock_arrival clk $corner]
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3])}]
    }
  }
  set macro_offset 0.0
  foreach iterm $macro_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock values} $arrival {
      set offset [expr {1e12 * [dict get $values $corner] - $mean}]
      if {abs($offset) > abs($macro_offset)} {
        set macro_offset $offset
      }
    }
  }
  lappend clock_figures clock_latency_${corner}_ps [format %.1f $mean] \
    clock_skew_${corner}_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] \
    clock_pin_slew_${corner}_ps [format %.1f $slew] \
    macro_clock_offset_${corner}_ps [format %.1f $macro_offset]
}

# count the scan links that hold buffers drive
set scan_link_hold_chains 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [set net [$si getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  if {[string match hold* [[$driver getInst] getName]]} {
    incr scan_link_hold_chains
  }
}

# write the figures
set summary [open $report_dir/cts_summary.txt w]
foreach {name value} [list \
  gate_copies $gate_copies \
  detour_buffers $detours \
  balance_buffers $balance_buffers \
  hold_buffers $hold_buffers \
  setup_ss_before_repair_ps [format %.1f $setup_before] \
  hold_ff_before_repair_ps [format %.1f $hold_before] \
  wns_ss_ps [format %.1f [sta::worst_slack -max -scene ss]] \
  tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene ss]] \
  hold_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
  hold_ss_ps [format %.1f [sta::worst_slack -min -scene ss]] \
  scan_link_hold_chains $scan_link_hold_chains \
  {*}$clock_figures] {
  puts $summary "$name $value"
  puts "$name $value"
}
close $summary
