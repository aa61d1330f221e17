# Flat timing across the levels

source [file join [file dirname [info script]] session.tcl]
set report_dir $::env(CHECK_REPORT_DIR)
file mkdir $report_dir
puts "flat timing: mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"

# one corner, every level's netlist and parasitics, one mode
open_check_session vrf_top

# The top's SDC has no macro. The lanes' register-file macros have only a typical view, so they
# take the lanes' own 10% derate here as well.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# count the drivers that the parasitics leave out
set spef_files [llength [split $::env(CHECK_SPEF) ";"]]
set gaps {-1 -1}
if {$spef_files} {
  set gaps [parasitic_gaps $report_dir/parasitics.rpt]
}

# count the unconstrained endpoints
set unconstrained 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  regexp {There (?:is|are) (\d+) unconstrained endpoint} [lindex $error 0] -> unconstrained
}
check_setup -unconstrained_endpoints -verbose > $report_dir/unconstrained.rpt

# report the worst paths and every missed endpoint
set path_options {-group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
report_checks -path_delay max {*}$path_options > $report_dir/setup.rpt
report_checks -path_delay min {*}$path_options > $report_dir/hold.rpt
report_checks -path_delay max -format end -sort_by_slack -slack_max 0 -group_path_count 100000 > $report_dir/setup_misses.rpt
report_checks -path_delay min -format end -sort_by_slack -slack_max 0 -group_path_count 100000 > $report_dir/hold_misses.rpt

# write the figures in ps
set figures [open $report_dir/figures.txt w]
foreach {name value} [list \
  setup_wns [format %.1f [sta::worst_slack -max]] \
  setup_tns [format %.1f [sta::total_negative_slack -max]] \
  hold_wns [format %.1f [sta::worst_slack -min]] \
  hold_tns [format %.1f [sta::total_negative_slack -min]] \
  setup_violations [sta::endpoint_violation_count max] \
  hold_violations [sta::endpoint_violation_count min] \
  unconstrained $unconstrained \
  parasitics_files $spef_files \
  unannotated_drivers [lindex $gaps 0] \
  partially_annotated_drivers [lindex $gaps 1]] {
  puts $figures "$name $value"
  puts "figure $name $value"
}
close $figures
