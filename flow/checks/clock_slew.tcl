# Slew at every pin of the clock tree

source [file join [file dirname [info script]] session.tcl]
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
puts "clock slew: $level, mode $mode, corner $corner"

# one corner of one level, with its own constraints
read_corner_libraries $corner $::env(CHECK_VIEWS)
read_level $::env(CHECK_NETLISTS) $level [split $::env(CHECK_SPEF) ";"]
read_mode_constraints flow/sdc/$level.$mode.sdc $::env(CHECK_CLOCKS)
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
  puts $table "$level $mode $corner [get_full_name $pin] [format %.2f $slew]"
  incr count
}
close $table
puts "wrote $count clock pins to $::env(CHECK_TABLE)"
