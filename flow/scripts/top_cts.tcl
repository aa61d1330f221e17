# Top clock tree and timing repair

source [file join [file dirname [info script]] platform.tcl]

open_stage $build_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and M5, so its
# wires are estimated with M5's resistance instead.
set_wire_rc -clock -layer M5

# Put a buffer in front of some loads, driven from a given net, at a given place.
proc add_buffer {master name driver_net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$driver_net getSigType]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the middle of a pin's shapes
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Gather the registers' tree behind one buffer beside the port, so that a delay chain in
# front of it can clock the registers later than the partitions.
set tree_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
set head [add_buffer $clock_root_buffer clkbuf_top_head $clock_net $tree_loads $port_x [expr {$port_y - [ord::microns_to_dbu 4.0]}]]
set tree_root [$head findITerm A]
lassign [pin_center $tree_root] root_x root_y
puts "the registers' tree has [llength $tree_loads] roots on the port net"
set delay_buffers 0

# Give each partition a branch from the port: a driver beside the port and a buffer beside
# the partition's clock pin.
set branch_heads {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [pin_center $iterm] x y
  set pin_buffer [add_buffer $partition_clock_buffer clkbuf_${name}_pin $clock_net [list $iterm] $x [expr {$y + [ord::microns_to_dbu 1.0]}]]
  set head [add_buffer $partition_clock_buffer clkbuf_${name}_port $clock_net [list [$pin_buffer findITerm A]] $port_x [expr {$port_y - [ord::microns_to_dbu 2.0]}]]
  dict set branch_heads $name [$pin_buffer findITerm A]
  puts "$name: clock pin at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Balance the branches. Each partition's clock pin must arrive earlier than the mean of the
# top's registers by the partition's own insertion delay, read from its ss view on each run.
set insertion {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set master [[$iterm getInst] getMaster]
  dict set insertion $name [partition_insertion [$master getName] ss]
  puts [format "%s: insertion delay %.1f ps at ss from its view" $name [dict get $insertion $name]]
}
set balance_buffers 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk ss]
  set early {}
  set late 0.0
  dict for {name pin} $branch_heads {
    set arrival [pin_arrival $name/clk ss]
    set wanted [expr {$mean - [dict get $insertion $name]}]
    dict set early $name [expr {$wanted - $arrival}]
    set late [expr {max($late, $arrival - $wanted)}]
    puts [format "balance round %d: %s pin %.1f ps, wanted %.1f ps" $round $name $arrival $wanted]
  }

  # Delay the registers' tree while some partition's pin comes too late, and the
  # partitions' branches only once none does, so that the two never chase each other.
  set added 0
  if {$late > $clock_balance_tolerance} {
    set count [expr {max(1, int(0.7 * $late / $clock_delay_step))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [add_buffer $clock_delay_buffer clkdelay_top_${round}_$index [$tree_root getNet] [list $tree_root] $root_x $root_y]
      set tree_root [$buffer findITerm A]
      incr added
      incr delay_buffers
    }
  } else {
    dict for {name shortfall} $early {
      if {$shortfall <= $clock_balance_tolerance} {
        continue
      }
      set count [expr {max(1, int(0.7 * $shortfall / $clock_delay_step))}]
      for {set index 0} {$index < $count} {incr index} {
        set load [dict get $branch_heads $name]
        lassign [pin_center $load] x y
        set buffer [add_buffer $clock_delay_buffer clkdelay_${name}_${round}_$index [$load getNet] [list $load] $x $y]
        dict set branch_heads $name [$buffer findITerm A]
        incr added
      }
    }
  }
  puts [format "balance round %d: registers' mean %.1f ps at ss, %d delay buffers added" $round $mean $added]
  incr balance_buffers $added
  if {!$added} {
    break
  }
  global_connect
  detailed_placement
}
estimate_parasitics -placement

# Budgets count from the registers' mean arrival, which only exists now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_level_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
estimate_parasitics -placement
save_stage 4_1_tree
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

# Repair hold at both corners, ff binding. The hold buffers (HB*xp67) are freed here
# because they give more delay in less area than a BUFx2.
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

# clock figures at the top's registers and at the partitions' clock pins
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_figures {}
foreach corner {ss ff} {
  set arrivals {}
  dict for {pin values} [dict get $latencies clk] {
    if {[dict exists $values $corner]} {
      lappend arrivals [expr {1e12 * [dict get $values $corner]}]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [mean_clock_arrival clk $corner]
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

# write the figures
set summary [open $report_dir/cts_summary.txt w]
foreach {name value} [list \
  balance_buffers $balance_buffers \
  top_delay_buffers $delay_buffers \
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
