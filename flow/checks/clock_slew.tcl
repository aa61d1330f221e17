# Slew at every pin of the clock tree

source [file join [file dirname [info script]] session.tcl]
set level $::env(CHECK_LEVEL)
puts "clock slew: $level, mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"

# one corner of one level, with its own constraints
open_check_session $level
require_annotation $::env(CHECK_TABLE).parasitics
report_checks -path_delay max -group_path_count 1 > /dev/null

# write the worse edge of every pin on a clock net
set table [open $::env(CHECK_TABLE) w]
puts $table "# level mode corner pin slew_ps"
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $table "$level $::env(CHECK_MODE) $::env(CHECK_CORNER) [get_full_name $pin] [format %.2f $slew]"
  incr count
}
close $table
puts "wrote $count clock pins to $::env(CHECK_TABLE)"
