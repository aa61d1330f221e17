# Top clock tree and timing repair

source [file join [file dirname [info script]] platform.tcl]

open_stage $build_dir/3_place.odb
set_detail_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, and the tree's wires are estimated with
# M5's figures instead. The tree's own nets route on M6 and M7 with a via stack at each end and
# its leaf nets on the signal layers. On the global routes the registers' mean arrival then
# came 10.8 ps before this estimate at ss, and 27.9 ps after an estimate with M6 and M7's own
# figures, which put the input ports' registers up to 36 ps short (run R32).
set_wire_rc -clock -layer M5

# Estimate the top's signal wires from its own routed nets. The partitions' fit (47.9 ohm/um,
# mostly pin-access vias on short nets) is nearly twice what the top's routed nets over 60 um
# show (25.6 ohm/um in R18's extraction). The tree builder and its clock-net repair take their
# longest unbuffered wire from it too, which fell from 151 to 114 um. The repair then put 15
# buffers on 8 of the tree's nets, and the builder 42 delay buffers after them (run R27).
set_wire_rc -signal -resistance 2.56e-02 -capacitance 1.81e-01

source [file join [file dirname [info script]] channels.tcl]

# the clock input of a tree cell: A of a buffer, CLK of a clock gate
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# Read a partition's insertion delay from its timing view: the midpoint of the clock pin's
# min and max clock-tree paths, in ps.
proc partition_insertion {partition corner} {
  set handle [open [view_dir $partition]/${partition}_$corner.lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clock pin in the $corner view of $partition"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set found [string first "timing_type : $kind" $text $start]
    if {$found < 0} {
      error "no $kind on the clock pin of the $corner view of $partition"
    }
    regexp -start $found {values\("([-0-9.eE]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# the clock arrival at a pin at one corner, in ps
proc pin_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk $corner]} {
    error "no clock arrival at $pin_name at $corner"
  }
  return [expr {1e12 * [dict get $arrival clk $corner]}]
}

# Each leaf of the tree is the cell that drives register clock pins. Return its name, the
# cell and the latencies of its registers at one corner, in ps. The early leaves are to arrive
# port_register_advance ahead of the others, so their latencies are returned that much later
# and every leaf is balanced to one target.
proc leaf_latencies {corner} {
  global early_leaves port_register_advance
  set leaves {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin values} [dict get $latencies clk] {
    if {![dict exists $values $corner]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[get_full_name $pin] hangs on the clock port without a tree"
    }
    set latency [expr {1e12 * [dict get $values $corner]}]
    if {[dict exists $early_leaves [$driver getName]]} {
      set latency [expr {$latency + $port_register_advance}]
    }
    dict lappend leaves [$driver getName] $latency
  }
  return $leaves
}

# the registers on paths from the input ports
proc input_port_registers {} {
  set names {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# the registers on paths from the input ports or to the output ports, as sign-off counts them
proc port_registers {} {
  set names [input_port_registers]
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Remove the clock buffers that drive nothing, and then those that drove only them.
proc remove_loadless_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [$net getBTerms]]
          || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the leaf cells below a clock gate through the buffers of its tree.
proc gated_leaves {gate leaf_names} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $leaf_names} {
        lappend found [$inst getName]
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# Put a chain of delay cells in front of a clock input. The cell next to the input is the
# trim cell, whose master is chosen later, and the others are plain delay cells.
proc add_chain {name load count} {
  global clock_delay_buffer
  lassign [pin_center $load] x y
  set trim [add_buffer $clock_delay_buffer ${name}_trim [$load getNet] [list $load] $x $y]
  set input [$trim findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [add_buffer $clock_delay_buffer ${name}_$index [$input getNet] [list $input] $x $y]
    set input [$buffer findITerm A]
  }
  return $trim
}

# Give a load a branch of its own from the clock port: a driver beside the port and a
# buffer beside the load.
proc add_port_branch {name load} {
  global partition_clock_buffer clock_net port_x port_y
  lassign [pin_center $load] x y
  set near [add_buffer $partition_clock_buffer ${name}_pin $clock_net [list $load] $x $y]
  add_buffer $partition_clock_buffer ${name}_port $clock_net [list [$near findITerm A]] \
    $port_x [expr {$port_y - [ord::microns_to_dbu 2.0]}]
  return $near
}

# legalize the new cells and estimate the wires again
proc settle {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# find the core clock's port net
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [pin_center [lindex [$clock_port getBPins] 0]] port_x port_y

# The tree builder puts hardened blocks on a macro tree of their own and balances it
# against the registers by its own estimate. The partitions' clock pins are taken off the
# clock net here and get a branch of their own once the registers' tree is built.
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend partition_pins $iterm
      $iterm disconnect
    }
  }
}
puts "took [llength $partition_pins] partition clock pins off the clock net"

# build the tree of the top's own registers
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Move each leaf buffer of the new trees onto its registers, to the one with the least total
# distance to the others. The tree builder put some leaves over the partitions, and legalization
# pushed them into the nearest channel. The debug core's field registers on the west edge then
# hung on leaves in the channel at x = 81 um, 80 to 135 um away, and the repeaters on those
# wires saw 160 ps of slew at ss (run R18).
proc place_leaf_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set points {}
        break
      }
      lappend points [pin_center $iterm]
    }
    if {![llength $points]} {
      continue
    }
    set best ""
    foreach point $points {
      set total 0
      foreach other $points {
        set total [expr {$total + abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
      }
      if {$best eq "" || $total < $best_total} {
        set best $point
        set best_total $total
      }
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $best 0] - [$master getWidth] / 2}] [expr {[lindex $best 1] - [$master getHeight] / 2}]
    incr moved
  }
  puts "moved $moved leaf buffers onto their registers"
}
place_leaf_buffers

# Give the registers on a net that also feeds tree cells a leaf buffer of their own. A balance
# chain goes in front of the cell that drives a group's registers, and on such a net it delayed
# the whole branch below as well: in front of clkbuf_2_0_1_clk_regs, which also clocked one
# register, seven cells put leaves 15, 16, 17, 34 and 35 up to 154 ps past the target (run R27).
# A split leaf stays early if its driver was an early leaf.
set mixed_splits 0
proc split_mixed_nets {} {
  global clock_leaf_buffer early_leaves mixed_splits
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    set cells 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        incr cells
      } elseif {![$master isBlock]} {
        lappend registers $iterm
      }
    }
    if {!$cells || ![llength $registers]} {
      continue
    }
    set points [lmap iterm $registers {pin_center $iterm}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set name [[$driver getInst] getName]
    set leaf [add_buffer $clock_leaf_buffer clkbuf_split_$mixed_splits $net $registers $x $y]
    if {[dict exists $early_leaves $name]} {
      dict set early_leaves [$leaf getName] 1
    }
    puts "[llength $registers] registers of $name moved to [$leaf getName]"
    incr mixed_splits
  }
}
set early_leaves {}
split_mixed_nets
global_connect
detailed_placement

# Budgets count from the registers' mean arrival, which only exists now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_level_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
estimate_parasitics -placement
save_stage 4_1_tree


# The port's driver sees one strong buffer only, which feeds the registers' tree through a
# tree head and every branch beside it. The port then adds no slew, and the root buffer is the
# common point of launch and capture.
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots $iterm
  }
}
set root [add_buffer $clock_port_buffer clkbuf_top_root $clock_net $tree_roots $port_x [expr {$port_y - [ord::microns_to_dbu 1.0]}]]
set clock_net [[$root findITerm Y] getNet]

# Drive the debug clock's tree from one strong buffer at its port as well. The port's driver
# fed the tree's root over the port's wire with 71 ps of slew at tt (run R24).
set debug_port [$block findBTerm dbg_clk]
set debug_roots [lmap iterm [[$debug_port getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set iterm
}]
lassign [pin_center [lindex [$debug_port getBPins] 0]] debug_x debug_y
add_buffer $clock_port_buffer clkbuf_debug_root [$debug_port getNet] $debug_roots $debug_x $debug_y
settle

# The tree builder balances the gated branches against the free ones only coarsely, and the
# leaves in the south strip, farthest from the port in the north edge's middle, come last.
# Every leaf is brought to one target instead. Leaves later than nearly all registers
# get a branch of their own from the root, and the rest are delayed to the latest of them.
set leaves [leaf_latencies ss]
set all_latencies [lsort -real [concat {*}[dict values $leaves]]]
set cutoff [expr {[lindex $all_latencies [expr {int($clock_late_quantile * [llength $all_latencies])}]] + $clock_balance_tolerance}]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gated {}
set gated_names {}
foreach gate $gates {
  set gate_inst [sta::sta_to_db_inst $gate]
  set below [gated_leaves $gate_inst [dict keys $leaves]]
  dict set gated [$gate_inst getName] $below
  lappend gated_names {*}$below
}
set late_leaves {}
dict for {name values} $leaves {
  set leaf_mean [mean $values]
  if {$leaf_mean > $cutoff && $name ni $gated_names} {
    lappend late_leaves $name
    puts [format "%s: %.1f ps, moved to a branch from the root" $name $leaf_mean]
    set leaf [$block findInst $name]
    add_port_branch clkbuf_[$leaf getId]_leaf [clock_input $leaf]
  }
}
puts [format "registers' tree: %d leaves, %.1f to %.1f ps at ss, %d moved to branches" \
  [dict size $leaves] [lindex $all_latencies 0] [lindex $all_latencies end] [llength $late_leaves]]

# Give each clock gate whose registers all take their data from input ports a branch from the
# root, so that its tree can arrive port_register_advance ahead of the others. The load data
# and result registers took about 1,500 hold buffers behind ports whose minimum input delay
# is 0 at the mean arrival (run R18). The issue registers' paths into the slot tables lose hold
# by the advance, but left on the tree those registers missed hold by up to 113 ps behind the
# issue ports before repair (run R24).
set early_gates 0
if {$port_register_advance > 0} {
  set input_registers [input_port_registers]
  dict for {gate below} $gated {
    set early [llength $below]
    foreach name $below {
      set leaf [$block findInst $name]
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $input_registers [[$iterm getInst] getName]]} {
          set early 0
        }
      }
    }
    if {$early} {
      set gate_inst [$block findInst $gate]
      add_port_branch clkbuf_[$gate_inst getId]_gate [clock_input $gate_inst]
      foreach name $below {
        dict set early_leaves $name 1
      }
      incr early_gates
    }
  }
  puts "$early_gates clock gates of input port registers moved to branches, [remove_loadless_buffers] buffers left without a load removed"
}

# Give each partition a branch from the root. Its clock pin must arrive earlier than the
# target by the partition's own insertion delay, read from its ss view on each run.
set insertion {}
set pin_buffers {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  dict set insertion $name [partition_insertion [[[$iterm getInst] getMaster] getName] ss]
  dict set pin_buffers $name [add_port_branch clkbuf_$name $iterm]
  puts [format "%s: insertion delay %.1f ps at ss from its view" $name [dict get $insertion $name]]
}
settle

# Feed every clock load that lies farther than clock_repeat_distance from its driver through
# repeaters on the straight line between them. The branches from the port ran up to 380 um
# unbuffered, and a leaf buffer at the far end saw 530 ps of slew at ss (run R15). Far loads that
# share a square of that side share one chain, whose last repeater stands at their centre: a
# chain for each of them put up to six repeaters and seven leaves on one tree buffer, and the
# repeaters saw 119 ps of slew at tt after global routing (clkrep_36, run R24).
proc repeat_long_clock_wires {} {
  global clock_repeat_distance partition_clock_buffer
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $clock_repeat_distance]
  set nets [lmap net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set net
  }]
  set added 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_center $driver] x0 y0
    set groups {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [pin_center $load] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) >= $step} {
        dict lappend groups [list [expr {$x1 / $step}] [expr {$y1 / $step}]] $load
      }
    }
    dict for {square loads} $groups {
      if {[llength $loads] == 1} {
        lassign [pin_center $loads] x1 y1
        set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $step)}]
        set last [expr {$count + 1}]
      } else {
        set x1 [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex [pin_center $load] 0}]] / double([llength $loads]))}]
        set y1 [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex [pin_center $load] 1}]] / double([llength $loads]))}]
        set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($step))))}]
        set last $count
      }
      set downstream $loads
      for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / $last}]
        set repeater [add_buffer $partition_clock_buffer clkrep_${added} $net $downstream \
          [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        set downstream [list [$repeater findITerm A]]
        incr added
      }
    }
  }
  puts "$added clock repeaters on wires over $clock_repeat_distance um"
  return $added
}
set clock_repeaters [repeat_long_clock_wires]

# The far registers of an early leaf, now behind repeaters, are early as well.
proc mark_early_below {} {
  global early_leaves
  set block [ord::get_db_block]
  set marked 0
  foreach name [dict keys [leaf_latencies ss]] {
    set inst [$block findInst $name]
    while {![dict exists $early_leaves $name] && [string match clkrep_* [$inst getName]]} {
      set driver [[[clock_input $inst] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $early_leaves [$inst getName]]} {
        dict set early_leaves $name 1
        incr marked
      }
    }
  }
  puts "$marked repeater groups below early leaves made early"
}
split_mixed_nets
settle
mark_early_below

# Upsize the driver of each clock net with a pin over the clock-path limit at ss, a step at a
# time, before the balance, and split a net whose driver is already the largest, as the
# partitions' tree stage does, 4 ps under the SDCs' limit as there.
set clock_slew_limit 56
source [file join [file dirname [info script]] clock_slew_repair.tcl]
for {set round 1} {$round <= 6} {incr round} {
  if {![upsize_clock_drivers] && ![split_slow_clock_nets BUFx16f_ASAP7_75t_L clkslew_$round]} {
    break
  }
  settle
}
puts "clock slew: [llength [clock_slew_drivers]] clock nets with a pin over $clock_slew_limit ps at ss after upsizing"

# the target: the latest leaf that stays on the tree
proc balance_target {} {
  global late_leaves
  set target 0.0
  dict for {name values} [leaf_latencies ss] {
    if {$name ni $late_leaves} {
      set target [expr {max($target, [mean $values])}]
    }
  }
  return $target
}

# Delay the whole registers' tree when a partition's branch cannot reach its pin in time:
# first by a head buffer, then by a chain in front of it.
proc partition_excess {target} {
  global partition_pins insertion
  set excess 0.0
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set excess [expr {max($excess, [pin_arrival $name/clk ss] + [dict get $insertion $name] - $target)}]
  }
  return $excess
}
# The registers' tree as it hangs on the root now: a tree root that the repeaters have put
# behind a chain is reached through the chain's first repeater. Moving the tree root itself
# left that repeater driving nothing (clkrep_29 in run R17) and the root's wire unrepeated.
# A slew split of the root's net (clkslew_*) also drives partition and port branches, which
# must not take the head's delay, so the tree root, or its first repeater, leaves the split
# instead. The walk used to stop with an error at such a split.
proc tree_loads {} {
  global tree_roots clock_net
  set loads {}
  foreach iterm $tree_roots {
    set load $iterm
    while {[$load getNet] ne $clock_net} {
      set driver [[$load getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clkslew_* [[$driver getInst] getName]]} {
        break
      }
      if {$driver eq "NULL" || ![string match clkrep_* [[$driver getInst] getName]]} {
        error "tree root [[$iterm getInst] getName] is not on the root's net or behind its repeaters"
      }
      set load [[$driver getInst] findITerm A]
    }
    if {$load ni $loads} {
      lappend loads $load
    }
  }
  return $loads
}
set target [balance_target]
set tree_delay 0
if {[partition_excess $target] > 0} {
  set tree_head [add_buffer $clock_root_buffer clkbuf_top_tree $clock_net [tree_loads] $port_x [expr {$port_y - [ord::microns_to_dbu 3.0]}]]
  incr tree_delay
  settle
  set target [balance_target]
  set excess [partition_excess $target]
  if {$excess > 0} {
    set count [expr {int(ceil($excess / $clock_delay_step))}]
    add_chain clkdelay_top_tree [clock_input $tree_head] [expr {$count - 1}]
    incr tree_delay $count
    settle
    set target [balance_target]
  }
}
puts [format "balance target %.1f ps at ss, %d cells ahead of the registers' tree" $target $tree_delay]

# Delay each gated tree as a whole so that its latest leaf stays at or below the target, in
# rounds. Each round counts its cells at clock_gate_step, which a cell never exceeds, so that the
# tree never passes the target, and the next round adds what that left. In one round the load
# data's gates took 9 or 10 cells for about 365 ps and came out about 120 ps early; their
# leaves then took chains of five cells below the gates, and load_valid missed setup at those
# gates' enables by up to 108.6 ps at global routing (run R43).
set leaves [leaf_latencies ss]
set gated {}
foreach gate $gates {
  set gate_inst [sta::sta_to_db_inst $gate]
  dict set gated [$gate_inst getName] [gated_leaves $gate_inst [dict keys $leaves]]
}
for {set round 1} {$round <= 6} {incr round} {
  set added 0
  dict for {gate below} $gated {
    if {![llength $below]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap name $below {mean [dict get $leaves $name]}]]
    set count [expr {int(($target - $latest) / $clock_gate_step)}]
    if {$count > 0} {
      set gate_inst [$block findInst $gate]
      set chain [add_chain clkdelay_[$gate_inst getId]_gate$round [clock_input $gate_inst] [expr {$count - 1}]]
      puts [format "%s: latest leaf %.1f ps, %d delay cells in round %d" $gate $latest $count $round]
      incr added $count
    }
  }
  settle
  if {!$added} {
    break
  }
  set leaves [leaf_latencies ss]
}

# The groups to balance: every leaf and every partition pin, each with the load that its
# chain drives and the arrival that it must reach.
proc group_arrivals {} {
  global partition_pins insertion
  set arrivals {}
  dict for {name values} [leaf_latencies ss] {
    dict set arrivals $name [mean $values]
  }
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    dict set arrivals $name [expr {[pin_arrival $name/clk ss] + [dict get $insertion $name]}]
  }
  return $arrivals
}

# Take the delay cell next to a chain's trim cell out of the chain.
proc drop_chain_cell {trim} {
  set input [$trim findITerm A]
  set net [$input getNet]
  set cell ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkdelay_* [[$iterm getInst] getName]]} {
      set cell [$iterm getInst]
    }
  }
  if {$cell eq ""} {
    return 0
  }
  set upstream [[$cell findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $input connect $upstream
  return 1
}

# Delay every group that arrives early by more than the tolerance. A chain of plain delay
# cells takes the bulk, and its trim cell is then chosen among cells of finer steps. A chain
# that overshoots loses a cell in the next round.
set trims {}
set balance_cells 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set changed 0
  dict for {name arrival} [group_arrivals] {
    set error [expr {$arrival - $target}]
    if {abs($error) <= $clock_balance_tolerance} {
      continue
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      set load [clock_input [dict get $pin_buffers $name]]
    } else {
      set load [clock_input $inst]
    }
    if {![dict exists $trims $name]} {
      if {$error < 0} {
        set count [expr {max(0, int((-$error - $clock_trim_delay) / $clock_delay_step))}]
        dict set trims $name [add_chain clkdelay_[$inst getId] $load $count]
        incr balance_cells [expr {$count + 1}]
        incr changed
      }
    } elseif {$error < 0} {
      set trim [dict get $trims $name]
      set input [$trim findITerm A]
      lassign [pin_center $input] x y
      add_buffer $clock_delay_buffer clkdelay_[$inst getId]_r$round [$input getNet] [list $input] $x $y
      incr balance_cells
      incr changed
    } elseif {[drop_chain_cell [dict get $trims $name]]} {
      incr balance_cells -1
      incr changed
    }
  }
  puts "balance round $round: $changed chains changed"
  if {!$changed} {
    break
  }
  settle

  # try each trim cell on every chain and keep the closest for each group
  set best {}
  foreach master $clock_trim_cells {
    foreach {name trim} $trims {
      $trim swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    dict for {name arrival} [group_arrivals] {
      if {![dict exists $trims $name]} {
        continue
      }
      set error [expr {abs($target - $arrival)}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $master $error]
      }
    }
  }
  dict for {name choice} $best {
    [dict get $trims $name] swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
  }
  settle
}

# report the groups against the target
set worst_offset 0.0
dict for {name arrival} [group_arrivals] {
  set offset [expr {$arrival - $target}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  if {[dict exists $insertion $name]} {
    puts [format "%s: clock pin %.1f ps, target %.1f ps" $name [expr {$arrival - [dict get $insertion $name]}] \
      [expr {$target - [dict get $insertion $name]}]]
  } elseif {abs($offset) > $clock_balance_tolerance} {
    puts [format "%s: %.1f ps off the target" $name $offset]
  }
}
puts [format "balance: %d delay cells, worst group %.1f ps off the target" $balance_cells $worst_offset]

# Budgets count from the registers' mean arrival, which moved with the balance.
read_level_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
estimate_parasitics -placement
# every clock buffer that the tree stage added still drives a load
proc loadless_clock_drivers {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set iterm
    }]]
    if {!$loads && ![llength [$net getBTerms]]} {
      lappend names [[[$net getFirstOutput] getInst] getName]
    }
  }
  return $names
}
set loadless [loadless_clock_drivers]
if {[llength $loadless]} {
  error "clock drivers without a load: $loadless"
}
save_stage 4_2_balanced
set setup_before [sta::worst_slack -max -scene ss]
set hold_before [sta::worst_slack -min -scene ff]
puts "before repair: setup at ss $setup_before, hold at ff $hold_before"

# repair setup at ss in LVT, then with SLVT if needed
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {[sta::worst_slack -max -scene ss] < 0} {
  puts "setup still negative in LVT, allowing SLVT"
  allow_slvt
  repair_timing -setup -setup_margin $setup_margin
  set_flow_dont_use
}

# Repair hold at both corners, ff binding. The two smaller hold buffers (HB1xp67, HB2xp67) are
# freed here because they give more delay in less area than a BUFx2. The repair keeps off the
# nets of paths under 150 ps of setup slack at ss, and 30 ps of setup slack wherever it buffers;
# what that leaves gets buffers at its loads, as in the partitions' ECO. Unguarded, with every HB
# cell, the repair of run R44 put an HB4xp67 (136 ps at ss) on load_slot[1] right behind its input
# buffer, ahead of its fan-out into the debug core, and two on result_grant[0] ahead of the result
# data's clock gates, where setup then read -117.4 and -132.7 ps at ss. The guard on the worst
# path of each endpoint alone left load_slot[0] with an HB4xp67 and -86.6 ps.
source [file join [file dirname [info script]] hold_repair.tcl]
set buffers_before [expr {[cell_count BUF*] + [cell_count HB*]}]
unset_dont_use [get_lib_cells "HB1xp67$lvt_suffix HB2xp67$lvt_suffix"]
set protected [setup_critical_nets 150 1]
puts "hold repair leaves [llength $protected] nets on paths under 150 ps of setup slack at ss alone"
set_dont_touch $protected
repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$setup_margin + 30}] \
  -max_buffer_percent $hold_buffer_percent
hold_buffers_at_loads $hold_margin 150 HB1xp67$lvt_suffix 3 tree_hold
estimate_parasitics -placement
unset_dont_touch $protected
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

# clock figures at the top's registers and at the partitions' clock pins
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_names [port_registers]
set clock_figures {}
foreach corner {ss ff} {
  set arrivals {}
  set port_arrivals {}
  dict for {pin values} [dict get $latencies clk] {
    if {[dict exists $values $corner]} {
      lappend arrivals [expr {1e12 * [dict get $values $corner]}]
      if {[dict exists $port_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend port_arrivals [expr {1e12 * [dict get $values $corner]}]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set port_arrivals [lsort -real $port_arrivals]
  set mean [mean_clock_arrival clk $corner]
  lappend clock_figures port_registers_${corner} [llength $port_arrivals] \
    port_register_earliest_${corner}_ps [format %.1f [expr {[lindex $port_arrivals 0] - $mean}]] \
    port_register_latest_${corner}_ps [format %.1f [expr {[lindex $port_arrivals end] - $mean}]]
  lappend clock_figures clock_latency_${corner}_ps [format %.1f $mean] \
    clock_skew_${corner}_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set master [[[$iterm getInst] getMaster] getName]
    set arrival [pin_arrival $name/clk $corner]
    set wanted [expr {$mean - [partition_insertion $master $corner]}]
    lappend clock_figures ${name}_clock_pin_${corner}_ps [format %.1f $arrival] \
      ${name}_clock_offset_${corner}_ps [format %.1f [expr {$arrival - $wanted}]]
  }
}

# the worst slew at a pin of the clock tree
set clock_slew 0.0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  foreach corner {ss ff} {
    foreach edge {rise fall} {
      set clock_slew [expr {max($clock_slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3])}]
    }
  }
}

# write the figures
set summary [open $report_dir/cts_summary.txt w]
foreach {name value} [list \
  balance_target_ss_ps [format %.1f $target] \
  balance_cells $balance_cells \
  balance_worst_offset_ps [format %.1f $worst_offset] \
  tree_delay_cells $tree_delay \
  port_branches [expr {[llength $late_leaves] + [llength $partition_pins]}] \
  clock_repeaters $clock_repeaters \
  mixed_net_splits $mixed_splits \
  clock_tree_slew_ps [format %.1f $clock_slew] \
  hold_buffers $hold_buffers \
  setup_ss_before_repair_ps [format %.1f $setup_before] \
  hold_ff_before_repair_ps [format %.1f $hold_before] \
  wns_ss_ps [format %.1f [sta::worst_slack -max -scene ss]] \
  tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene ss]] \
  hold_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
  hold_ss_ps [format %.1f [sta::worst_slack -min -scene ss]] \
  {*}$clock_figures] {
  puts $summary "$name $value"
  puts "$name $value"
}
close $summary
