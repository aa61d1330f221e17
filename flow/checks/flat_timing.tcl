# Flat timing across the levels

source [file join [file dirname [info script]] session.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_dir $::env(CHECK_REPORT_DIR)
file mkdir $report_dir
puts "flat timing: mode $mode, corner $corner"

# one corner, every level's netlist and parasitics
read_corner_libraries $corner {}
read_level $::env(CHECK_NETLISTS) vrf_top [split $::env(CHECK_SPEF) ";"]
read_mode_constraints flow/sdc/vrf_top.$mode.sdc $::env(CHECK_CLOCKS)

# The top's SDC has no macro. The lanes' register-file macros have only a typical view, so they
# take the lanes' own 10% derate here as well.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# count the unconstrained endpoints
set unconstrained 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  regexp {There (?:is|are) (\d+) unconstrained endpoint} [lindex $error 0] -> unconstrained
}
check_setup -unconstrained_endpoints -verbose > $report_dir/unconstrained.rpt

# report the worst paths
set path_options {-group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
report_checks -path_delay max {*}$path_options > $report_dir/setup.rpt
report_checks -path_delay min {*}$path_options > $report_dir/hold.rpt
report_checks -path_delay max -format end -sort_by_slack -group_path_count 200 > $report_dir/setup_ends.rpt
report_checks -path_delay min -format end -sort_by_slack -group_path_count 200 > $report_dir/hold_ends.rpt

# write the figures in ps
set figures [open $report_dir/figures.txt w]
foreach {name value} [list \
  setup_wns [format %.1f [sta::worst_slack -max]] \
  setup_tns [format %.1f [sta::total_negative_slack -max]] \
  hold_wns [format %.1f [sta::worst_slack -min]] \
  hold_tns [format %.1f [sta::total_negative_slack -min]] \
  setup_violations [sta::endpoint_violation_count max] \
  hold_violations [sta::endpoint_violation_count min] \
  unconstrained $unconstrained] {
  puts $figures "$name $value"
  puts "figure $name $value"
}
close $figures
