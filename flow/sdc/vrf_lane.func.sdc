# Lane partition, functional mode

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

# register-file macros
# The macro has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# The timing views (vrf_lane.views.sdc) leave out the case analysis, so that one view serves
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

# read rows and banks (C1)
set read_budget 400
set_input_delay {*}$outside -max $read_budget [get_ports {rd_row_* rd_en_*}]

# operand selects (C3)
set select_budget 290
set_input_delay {*}$outside -max $select_budget [get_ports {sel_exec_* sel_load_*}]
set now_select_budget 310
set_input_delay {*}$outside -max $now_select_budget [get_ports sel_now_*]

# merge-state writes (C3)
set merge_budget 290
set_input_delay {*}$outside -max $merge_budget [get_ports {mb_* lmb_write}]

# byte enables from the mask partition (C3)
set enable_budget 320
set_input_delay {*}$outside -max $enable_budget [get_ports be*]

# registered result (R1)
set result_data_budget 160
set_input_delay {*}$outside -max $result_data_budget [get_ports res_data*]
set result_slot_budget 330
set_input_delay {*}$outside -max $result_slot_budget [get_ports res_slot*]

# registered load (L1)
set load_data_budget 160
set_input_delay {*}$outside -max $load_data_budget [get_ports ld_data*]
set load_slot_budget 330
set_input_delay {*}$outside -max $load_slot_budget [get_ports ld_slot*]

# bank writes (W)
set write_budget 330
set_input_delay {*}$outside -max $write_budget [get_ports {wr_even_* wr_odd_*}]
set debug_data_budget 480
set_input_delay {*}$outside -max $debug_data_budget [get_ports dbg_wdata*]
# Debug write data, two cycles (Partition budgets, Debug write data). dbg_wdata comes from the
# top's access field register, which loads when a debug access starts and holds until it ends. A
# lane's macros take it at the edge that ends a cycle with wr_even_dbg or wr_odd_dbg at 1, and the
# register changes neither at the edge that starts that cycle nor at the edge that ends it (an
# assertion of the top-level testbench). Its only loads in the lane are the macros' write data.
# Setup is timed over two cycles, and hold against the edge before the launch. The timing views
# leave the exception to the top, which sets it from the register.
if {![info exists timing_views]} {
  set_multicycle_path 2 -setup -from [get_ports dbg_wdata*]
  set_multicycle_path 2 -hold -from [get_ports dbg_wdata*]
}

# operands (C4)
set operand_budget 510
set_output_delay {*}$outside -max $operand_budget [get_ports {operand_a* operand_b* operand_c*}]

# scan, 40% of the period
set scan_budget [expr {0.4 * 1111}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]

# hold budgets, shared with the shift SDC
source [file join [file dirname [info script]] vrf_lane.hold.sdc]
