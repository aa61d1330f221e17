# Clock slew repair on a routed database

# Each list is a ladder of one cell family, and a driver steps one rung up. Every clock net
# with an input pin over clock_slew_limit (ps at ss, set by the caller) counts.
set clock_sizes {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
proc clock_slew_drivers {} {
  global clock_slew_limit
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $clock_slew_limit} {
        lappend drivers [$driver getInst]
        break
      }
    }
  }
  return $drivers
}

proc upsize_clock_drivers {} {
  global clock_sizes
  set upsized 0
  foreach inst [clock_slew_drivers] {
    set master [[$inst getMaster] getName]
    set next ""
    foreach ladder $clock_sizes {
      set index [lsearch $ladder $master]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        set next [lindex $ladder [expr {$index + 1}]]
        break
      }
    }
    if {$next eq ""} {
      puts "clock slew: [$inst getName] ($master) is not upsized"
      continue
    }
    replace_cell [$inst getName] $next
    incr upsized
  }
  puts "clock slew: $upsized drivers upsized"
  return $upsized
}


# Give a clock net that stays over the limit with its driver at the top of its ladder a
# repeater for its far half of loads, halfway between the driver and their centre, so that
# each wire is about half as long. At the loads' centre the driver's own wire kept its length,
# and six rounds left the lane's port repeater over the limit (run R43).
proc split_slow_clock_nets {master prefix} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [clock_slew_drivers] {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    lassign [pin_center $output] x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_center $iterm] x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
      }
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
    set x [expr {($x + $x0) / 2.0}]
    set y [expr {($y + $y0) / 2.0}]
    add_buffer $master ${prefix}_$split $net [lmap load $far {lindex $load 3}] $x $y
    puts "clock slew: [$net getName] split, [llength $far] of [llength $loads] loads behind ${prefix}_$split"
    incr split
  }
  return $split
}
