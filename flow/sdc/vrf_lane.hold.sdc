# Lane partition, hold budgets
#
# The earliest arrival of each input and the hold need of each output, against the
# partition's mean clock arrival (Partition budgets, Hold budgets). The same registers and
# wires of the top drive and receive the ports in functional operation and in scan shift,
# and hold does not depend on the period, so the functional and shift SDCs both read this
# file after their maximum delays. Both set 'outside' first.

# read rows and banks (C1)
set read_earliest 20
set_input_delay {*}$outside -min $read_earliest [get_ports {rd_row_* rd_en_*}]

# operand selects (C3)
set select_earliest 20
set_input_delay {*}$outside -min $select_earliest [get_ports {sel_exec_* sel_load_*}]
set now_select_earliest 40
set_input_delay {*}$outside -min $now_select_earliest [get_ports sel_now_*]

# merge-state writes (C3)
set merge_earliest 80
set_input_delay {*}$outside -min $merge_earliest [get_ports {mb_* lmb_write}]

# byte enables from the mask partition (C3)
set enable_earliest 110
set_input_delay {*}$outside -min $enable_earliest [get_ports be*]

# registered result (R1)
set result_data_earliest -20
set_input_delay {*}$outside -min $result_data_earliest [get_ports res_data*]
set result_slot_earliest 20
set_input_delay {*}$outside -min $result_slot_earliest [get_ports res_slot*]

# registered load (L1)
set load_data_earliest -40
set_input_delay {*}$outside -min $load_data_earliest [get_ports ld_data*]
set load_slot_earliest 70
set_input_delay {*}$outside -min $load_slot_earliest [get_ports ld_slot*]

# bank writes (W)
set write_earliest 50
set_input_delay {*}$outside -min $write_earliest [get_ports {wr_even_* wr_odd_*}]
set debug_data_earliest -20
set_input_delay {*}$outside -min $debug_data_earliest [get_ports dbg_wdata*]

# operands (C4)
set operand_hold 30
set_output_delay {*}$outside -min $operand_hold [get_ports {operand_a* operand_b* operand_c*}]

# scan ports: the chains are stitched at each level and their links timed flat at the top
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
