# Farandole-VRF top level, scan shift

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name dbg_clk -period 10000 [get_ports dbg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk dbg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk dbg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode holds every chain in shift
set_case_analysis 1 [get_ports scan_en]

# test_mode stays free here, although the tester holds it at 1. Held at 1 it holds the enable of
# the debug core's field gate at 0, and the timer then takes the gate's output as a constant even
# though scan_en opens the gate. The field registers and the chain stages after them were left
# untimed that way (76 endpoints in flat timing).

# debug crossings
# No chain crosses between the domains, and the tester does not phase the two clocks, so the
# functional crossings keep the bound of the functional mode and have no hold check.
set crossing_bound 1111
# bound the request and field registers into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks dbg_clk] -to [get_clocks clk]
# bound the acknowledge and read data into the debug side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dbg_clk]
# no hold check into the asynchronous core clock
set_false_path -hold -from [get_clocks dbg_clk] -to [get_clocks clk]
# no hold check into the asynchronous debug clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks dbg_clk]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# The cells' libraries limit slew to 320 ps, but the partitions' timing views give their
# pins no limit, so repair left a 360 um scan feed into lane 0 with 1.37 ns of slew at
# u_lane0/scan_in[13] after global routing (run R17). The limit holds at every pin.
set_max_transition 320 [current_design]
# The tree is built and repaired at ss to 60 ps, which keeps every pin within 60 ps at tt
# (Partition budgets, Clock slew).
set_max_transition -clock_path 60 [all_clocks]

# every port takes 40% of the shift period of its clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set debug_outside [at_mean_arrival dbg_clk]
set shift_budget [expr {0.4 * 10000}]

# debug port and chain 10 on dbg_clk
set debug_chain 10
set debug_inputs [get_ports [list dbg_rst_n dbg_req dbg_write dbg_addr* dbg_wdata* scan_in\[$debug_chain\]]]
set debug_outputs [get_ports [list dbg_ack dbg_rdata* scan_out\[$debug_chain\]]]
set_input_delay {*}$debug_outside -max $shift_budget $debug_inputs
set_input_delay {*}$debug_outside -min 0 $debug_inputs
set_output_delay {*}$debug_outside -max $shift_budget $debug_outputs
set_output_delay {*}$debug_outside -min 0 $debug_outputs

# every other port on clk
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $debug_inputs} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $debug_outputs} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$outside -max $shift_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $shift_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
