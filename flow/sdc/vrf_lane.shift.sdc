# Lane partition, scan shift

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock tree slew
# 62 ps at ss keeps every pin of the tree within 60 ps at tt (Partition budgets). OpenSTA
# holds a clock-path limit on ideal clocks only, so the built tree answers to the own
# clock_slew check at tt.
set_max_transition 62 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# register-file macros
# The macro has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# shift mode holds every chain in shift
set_case_analysis 1 [get_ports scan_en]

# drive inputs as a buffer of the top does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# load outputs with a buffer input and about 25 um of wire
set_load 5 [all_outputs]

# every port takes 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_budget [expr {0.4 * 10000}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $shift_budget $inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]

# hold budgets, as in the functional SDC
source [file join [file dirname [info script]] vrf_lane.hold.sdc]
