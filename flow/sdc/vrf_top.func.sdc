# Farandole-VRF top level, functional mode

# core and debug clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name dbg_clk -period 5000 [get_ports dbg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk dbg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk dbg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The hand-off views (vrf_top.views.sdc) leave out the case analysis, so that one view serves
# both modes, and the drivers, which write_timing_model would count into every arc.
if {![info exists timing_views]} {
  # functional operation holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # test mode off, so that the core side serves debug requests
  set_case_analysis 0 [get_ports test_mode]
}

# debug crossings
# The request and the acknowledge each cross in a two-flop synchronizer. The field registers
# (dbg_clk to clk) and the read-data register (clk to dbg_clk) are held stable by the four-phase
# handshake from before the synchronized signal that enables their capture. The clocks are
# asynchronous, so each crossing is bounded to one core period and has no hold check.
set crossing_bound 1111
# bound the request and field registers into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks dbg_clk] -to [get_clocks clk]
# bound the acknowledge and read data into the debug side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dbg_clk]
# no hold check into the asynchronous core clock
set_false_path -hold -from [get_clocks dbg_clk] -to [get_clocks clk]
# no hold check into the asynchronous debug clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks dbg_clk]

# debug write data, two cycles
# access_wdata loads when a debug access starts and holds until the access ends. Every lane's
# macros take it at the edge that ends a cycle with one of the lane's debug write strobes at 1,
# and the register changes neither at the edge that starts that cycle nor at the edge that ends
# it (an assertion checked on the top-level testbench's runs). Setup is timed over two cycles,
# and hold against the edge before the launch. A debug mask write can come in the first cycle
# after the register loads, so the path into the mask partition keeps one cycle.
set_multicycle_path 2 -setup -from [get_cells access_wdata*_reg] -through [get_pins u_lane*/dbg_wdata*]
set_multicycle_path 2 -hold -from [get_cells access_wdata*_reg] -through [get_pins u_lane*/dbg_wdata*]

# port drivers and loads
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# The cells' libraries limit slew to 320 ps, but the partitions' timing views give their
# pins no limit, so repair left a 360 um scan feed into lane 0 with 1.37 ns of slew at
# u_lane0/scan_in[13] after global routing (run R17). The limit holds at every pin.
set_max_transition 320 [current_design]
# The tree is built and repaired at ss to 60 ps, which keeps every pin within 60 ps at tt
# (Partition budgets, Clock slew).
set_max_transition -clock_path 60 [all_clocks]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set debug_outside [at_mean_arrival dbg_clk]

# issue and reset
set issue_budget 500
set_input_delay {*}$outside -max $issue_budget [get_ports -filter "direction == input" {iss_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {iss_* rst_n}]
set hold_budget 560
set_output_delay {*}$outside -max $hold_budget [get_ports iss_hold]
set_output_delay {*}$outside -min 0 [get_ports iss_hold]

# load return
set load_budget 610
set_input_delay {*}$outside -max $load_budget [get_ports load_*]
set_input_delay {*}$outside -min 0 [get_ports load_*]

# mask test
set flag_budget 560
set_output_delay {*}$outside -max $flag_budget [get_ports mask_test_*]
set_output_delay {*}$outside -min 0 [get_ports mask_test_*]

# operands and predicate
set operand_budget 440
set_output_delay {*}$outside -max $operand_budget [get_ports operand_*]
set_output_delay {*}$outside -min 0 [get_ports operand_*]

# results
set result_budget 440
set_input_delay {*}$outside -max $result_budget [get_ports result*]
set_input_delay {*}$outside -min 0 [get_ports result*]

# debug port, on dbg_clk
set debug_budget [expr {0.4 * 5000}]
set_input_delay {*}$debug_outside -max $debug_budget [get_ports {dbg_rst_n dbg_req dbg_write dbg_addr* dbg_wdata*}]
set_input_delay {*}$debug_outside -min 0 [get_ports {dbg_rst_n dbg_req dbg_write dbg_addr* dbg_wdata*}]
set_output_delay {*}$debug_outside -max $debug_budget [get_ports {dbg_ack dbg_rdata*}]
set_output_delay {*}$debug_outside -min 0 [get_ports {dbg_ack dbg_rdata*}]

# scan and test mode
# scan_en and test_mode take 40% of the period of the core clock. The scan ports have no budget
# in this mode: with scan_en and test_mode held low no register captures a scan input, and each
# scan output carries the last register of its chain, which nothing outside samples in
# functional operation. They are bounded to one core period from and to the pin instead, as the
# asynchronous crossings are. The lanes' chain ends leave 642 ps after the lane's clock pin at ss,
# and the feeds from the scan inputs cross the die into lane 0. Scan shift holds them to 40%.
set scan_budget [expr {0.4 * 1111}]
set scan_bound 1111
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
# bound the scan inputs, which nothing captures in this mode
set_max_delay $scan_bound -ignore_clock_latency -from [get_ports scan_in*]
# bound the scan outputs, which nothing samples in this mode
set_max_delay $scan_bound -ignore_clock_latency -to [get_ports scan_out*]
