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

