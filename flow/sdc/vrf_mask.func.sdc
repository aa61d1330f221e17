# Mask partition, functional mode

# core clock
create_clock -name clk -period 1111 [get_ports clk]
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

# The timing views (vrf_mask.views.sdc) leave out the case analysis, so that one view serves
# both modes of the top, and the drivers, which write_timing_model would count into every arc.
if {![info exists timing_views]} {
  # functional operation holds scan shift off
  set_case_analysis 0 [get_ports scan_en]

  # drive inputs as a buffer of the top does
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# load outputs with a buffer input and about 25 um of wire
set_load 5 [all_outputs]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset from the top's mask reset register
set reset_budget 160
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]

# operation in C1
set operation_budget 200
set_input_delay {*}$outside -max $operation_budget [get_ports {c1_kind* c1_pg* c1_pn* c1_pm* c1_pd* c1_mask_op* c1_esize* c1_zeroing c1_slot*}]
set valid_budget 380
set_input_delay {*}$outside -max $valid_budget [get_ports c1_valid]

# mask write from a result or the debug port (R1)
set write_slot_budget 200
set_input_delay {*}$outside -max $write_slot_budget [get_ports mw_slot*]
set write_target_budget 380
set_input_delay {*}$outside -max $write_target_budget [get_ports {mw_valid mw_pd*}]
set write_direct_budget 360
set_input_delay {*}$outside -max $write_direct_budget [get_ports mw_direct]
set write_data_budget 330
set_input_delay {*}$outside -max $write_data_budget [get_ports mw_data*]

# byte enables to the lanes (C3)
set enable_budget 380
set_output_delay {*}$outside -max $enable_budget [get_ports be*]

# predicate (C4)
set predicate_budget 510
set_output_delay {*}$outside -max $predicate_budget [get_ports operand_pred*]

# mask-test flags (C4)
set flag_budget 630
set_output_delay {*}$outside -max $flag_budget [get_ports mask_test_*]

# scan, 40% of the period
set scan_budget [expr {0.4 * 1111}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]

# hold budgets, shared with the shift SDC
source [file join [file dirname [info script]] vrf_mask.hold.sdc]
