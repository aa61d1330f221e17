# Clock arrival at registers and partition clock pins

source [file join [file dirname [info script]] session.tcl]
set level $::env(CHECK_LEVEL)
set clock $::env(CHECK_CLOCK)
puts "clock arrivals: $level, clock $clock, corner $::env(CHECK_CORNER)"

# one corner of the level in its main mode
open_check_session $level
require_annotation $::env(CHECK_TABLE).parasitics

# Take the arrivals from sign-off's ::clock_arrival procedures, which the SDC has sourced.
# Macros and partitions are left out, as sign-off leaves them out of a level's latency.
set latencies [::clock_arrival::latencies {fakeregfile_64x64 vrf_lane vrf_mask}]
if {![dict exists $latencies $clock]} {
  error "no register is clocked by $clock"
}

# write the registers
set table [open $::env(CHECK_TABLE) w]
puts $table "# kind pin arrival_ps master"
set registers 0
dict for {pin corners} [dict get $latencies $clock] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $table "register [get_full_name $pin] [format %.2f [expr {1e12 * [lindex [dict values $corners] 0]}]] $master"
  incr registers
}

# write each partition's clock pin, and the clock port
set blocks 0
set pins {}
foreach cell [get_cells -quiet -filter "ref_name == vrf_lane || ref_name == vrf_mask"] {
  lappend pins block [get_pins [get_full_name $cell]/clk] [get_property $cell ref_name]
}
lappend pins port [sta::get_port_pin [get_ports $clock]] -
foreach {kind pin master} $pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    error "$clock does not reach [get_full_name $pin]"
  }
  puts $table "$kind [get_full_name $pin] [format %.2f [expr {1e12 * [lindex [dict values [dict get $times $clock]] 0]}]] $master"
  incr blocks [expr {$kind eq "block"}]
}
close $table
puts "wrote $registers registers and $blocks partition clock pins to $::env(CHECK_TABLE)"
