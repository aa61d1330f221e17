# Scan chains stitched again on the clock tree

# Find where a scan net leads: the scan input of a register, a scan output port, or either of
# them behind up to depth buffers, with the buffer's input that leads there.
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list register $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth == 0} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set found [scan_next [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
    if {[lindex $found 0] ne "none"} {
      return [list [lindex $found 0] [lindex $found 1] $iterm]
    }
  }
  return none
}

# clock nets from the port down to a register's own leaf
proc clock_path {net} {
  set path [list [$net getName]]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set path [linsert $path 0 [$net getName]]
  }
  return $path
}

# Order items {registers arrival in_x in_y out_x out_y clock_path} below one clock net. The
# subtrees are walked from the latest to the earliest, taking next the nearest subtree whose
# mean arrival lies within scan_restitch_window ps of the latest one left, and a leaf's
# registers by nearest neighbour. Returns the order and where it ends.
proc restitch_order {items depth x y} {
  global scan_restitch_window
  set groups {}
  foreach item $items {
    dict lappend groups [lindex $item 6 $depth] $item
  }
  set left {}
  dict for {net members} $groups {
    set sum 0.0
    foreach item $members {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    lappend left [list [expr {$sum / [llength $members]}] $members]
  }
  set left [lsort -real -decreasing -index 0 $left]
  set order {}
  while {[llength $left]} {
    set latest [lindex $left 0 0]
    set best 0
    set best_distance ""
    set index 0
    foreach group $left {
      if {[lindex $group 0] < $latest - $scan_restitch_window} {
        break
      }
      foreach item [lindex $group 1] {
        set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set members [lindex $left $best 1]
    set left [lreplace $left $best $best]
    set below {}
    set here {}
    foreach item $members {
      if {[llength [lindex $item 6]] > $depth + 1} {
        lappend below $item
      } else {
        lappend here $item
      }
    }
    if {[llength $below]} {
      lassign [restitch_order $below [expr {$depth + 1}] $x $y] part x y
      lappend order {*}$part
    }
    while {[llength $here]} {
      set best 0
      set best_distance ""
      set index 0
      foreach item $here {
        set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $here $best]
      set here [lreplace $here $best $best]
      lappend order $item
      lassign [lrange $item 4 5] x y
    }
  }
  return [list $order $x $y]
}

# Order items by nearest neighbour from x y, where a link counts scan_restitch_slack_cost um
# more for each ps of hold it is expected to miss at ff. Within one leaf a link had at least
# 14 ps of hold slack. Across leaves the early launch and late capture lose 5% of each
# register's latency below their common branch.
proc restitch_greedy {items x y} {
  global scan_restitch_slack_cost net_arrivals
  set order {}
  set last ""
  set dbu [ord::microns_to_dbu 1.0]
  while {[llength $items]} {
    set best 0
    set best_cost ""
    set index 0
    foreach item $items {
      set cost [expr {double(abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)) / $dbu}]
      if {$last ne "" && [lindex $item 6 end] ne [lindex $last 6 end]} {
        set base 0.0
        foreach a [lindex $item 6] b [lindex $last 6] {
          if {$a ne $b} {
            break
          }
          if {[dict exists $net_arrivals $a]} {
            set base [dict get $net_arrivals $a]
          }
        }
        set launch [lindex $last 1]
        set capture [lindex $item 1]
        set slack [expr {14.0 + $launch - $capture - 0.05 * ($launch + $capture - 2 * $base)}]
        if {$slack < 0} {
          set cost [expr {$cost - $scan_restitch_slack_cost * $slack}]
        }
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign [lrange $item 4 5] x y
    set last $item
  }
  return [list $order $x $y]
}

sta::worst_slack -min -scene ff

# clock arrival of each scan register at ff
set scan_arrivals {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners ff]} {
      dict set scan_arrivals [[$iterm getInst] getName] [expr {1e12 * [dict get $corners ff]}]
    }
  }
}

# clock arrival at ff at the driver of each clock net, 0 at the port
set net_arrivals {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict set net_arrivals [$net getName] 0.0
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners ff]} {
      dict set net_arrivals [$net getName] [expr {1e12 * [dict get $corners ff]}]
    }
  }
}

# The buffers that drive a scan input from the register before it. Placement repair puts
# them on long links; once the chains are stitched again they drive nothing and are removed.
# On the lane's placement of commit 058e0e4 one stood on the link into load_entry[583].
proc link_buffers {si_iterm} {
  set found {}
  set net [$si_iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# trace each chain from its scan input
set synchronizer_first ""
if {[dict exists $level_plan scan synchronizer_first]} {
  set synchronizer_first [dict get $level_plan scan synchronizer_first]
}
set chains {}
set old_link_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set found [scan_next [$bterm getNet] 4]
  if {[lindex $found 0] ne "register"} {
    error "[$bterm getName] reaches no scan register"
  }
  set head [[lindex $found 1] getNet]
  set registers {}
  while {[lindex $found 0] eq "register"} {
    set inst [[lindex $found 1] getInst]
    if {[llength $registers] && [llength $found] > 2} {
      lappend old_link_buffers {*}[link_buffers [lindex $found 1]]
    }
    if {[lsearch -exact $registers $inst] >= 0} {
      error "chain $chain loops at [$inst getName]"
    }
    lappend registers $inst
    set found [scan_next [[$inst findITerm QN] getNet] 4]
  }
  if {[lindex $found 0] ne "port"} {
    error "chain $chain ends at [[lindex $registers end] getName] without a scan output"
  }
  dict set chains $chain [list $head [lindex $found end] $registers]
}

# re-order and reconnect each chain
set wire_before 0
set wire_after 0
set shared_before 0
set shared_after 0
set listing [open $build_dir/scan_chains.txt w]
puts $listing "chain index instance"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] head tail registers

  # Keep a synchronizer's first stage just ahead of its second, so no chain ends on it.
  set items {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    set members [list [lindex $registers $index]]
    if {$synchronizer_first ne "" && [regexp $synchronizer_first [[lindex $members 0] getName]]} {
      incr index
      lappend members [lindex $registers $index]
    }
    set first [lindex $members 0]
    lappend items [list $members [dict get $scan_arrivals [$first getName]] \
      {*}[pin_center [$first findITerm SI]] {*}[pin_center [[lindex $members end] findITerm QN]] \
      [clock_path [[$first findITerm CLK] getNet]]]
  }

  # start beside the chain's scan input
  set driver [$head getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [[lindex [$head getBTerms] 0] getBPins] 0] getBBox]
    set start [list [$box xMin] [$box yMin]]
  } else {
    set start [pin_center $driver]
  }
  # Walk the tree, or take the nearest register at a cost for the hold it is expected to miss.
  # The walk gave the chains 3.5 times the wire, and global routing overflowed (run R35).
  if {[info exists scan_restitch_slack_cost]} {
    set order [lindex [restitch_greedy $items {*}$start] 0]
  } else {
    set order [lindex [restitch_order $items 0 {*}$start] 0]
  }

  # link lengths and links within one leaf, as stitched and as re-ordered
  foreach {sequence wire shared} {items wire_before shared_before order wire_after shared_after} {
    set previous ""
    foreach item [set $sequence] {
      if {$previous ne ""} {
        incr $wire [expr {abs([lindex $item 2] - [lindex $previous 4]) + abs([lindex $item 3] - [lindex $previous 5])}]
        if {[lindex $item 6 end] eq [lindex $previous 6 end]} {
          incr $shared
        }
      }
      set previous $item
    }
  }

  # reconnect the scan inputs and the scan output
  foreach inst $registers {
    [$inst findITerm SI] disconnect
  }
  $tail disconnect
  set net $head
  set index 0
  foreach item $order {
    foreach inst [lindex $item 0] {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      puts $listing "$chain $index [$inst getName]"
      incr index
    }
  }
  $tail connect $net
}
close $listing

# remove the old links' buffers, which now drive nothing
set removed_buffers 0
foreach inst $old_link_buffers {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed_buffers
}
puts "removed $removed_buffers of [llength $old_link_buffers] buffers on the old scan links"
puts [format "scan chains stitched again: %d chains, links %d um before and %d um after, within one clock leaf %d before and %d after" \
  [dict size $chains] [expr {round([ord::dbu_to_microns $wire_before])}] [expr {round([ord::dbu_to_microns $wire_after])}] \
  $shared_before $shared_after]
estimate_parasitics -placement
