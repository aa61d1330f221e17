include = "signoff/vrf_lane.limits.toml"
design = "designs/vrf_lane.json"

[files]
synth = "build/vrf_lane/synth.v"
odb = "build/vrf_lane/6_final.odb"
gds = "build/vrf_lane/6_final.gds"

# Power is taken over the top's workload run's window of sustained issue, the window that
# ops_per_cycle counts, so that register set-up and the final drain are left out.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/vrf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vrf_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location during placement, so the RTL only ties the chain outputs low"

# port budgets, derived in Partition budgets and written in the functional SDC
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rd_row_*", "rd_en_*"]
modes = ["func"]
input_ns = [0.02, 0.40]

[[timing.port]]
name = ["sel_exec_*", "sel_load_*"]
modes = ["func"]
input_ns = [0.02, 0.29]

[[timing.port]]
name = ["mb_write", "mb_slot", "mb_zeroing", "lmb_write"]
modes = ["func"]
input_ns = [0.08, 0.29]

[[timing.port]]
name = ["sel_now_*"]
modes = ["func"]
input_ns = [0.04, 0.31]

[[timing.port]]
name = ["be"]
modes = ["func"]
input_ns = [0.11, 0.32]

[[timing.port]]
name = ["res_data"]
modes = ["func"]
input_ns = [-0.02, 0.16]

[[timing.port]]
name = ["ld_data"]
modes = ["func"]
input_ns = [-0.04, 0.16]

[[timing.port]]
name = ["res_slot"]
modes = ["func"]
input_ns = [0.02, 0.33]

[[timing.port]]
name = ["ld_slot"]
modes = ["func"]
input_ns = [0.07, 0.33]

[[timing.port]]
name = ["wr_even_*", "wr_odd_*"]
modes = ["func"]
input_ns = [0.05, 0.33]

[[timing.port]]
name = ["dbg_wdata"]
modes = ["func"]
input_ns = [-0.02, 0.48]

[[timing.port]]
name = ["operand_a", "operand_b", "operand_c"]
modes = ["func"]
output_ns = [0.03, 0.51]

# In scan shift every port takes 40% of the shift period, and keeps its functional hold
# budget: the same registers and wires of the top drive and receive it in both modes
# (Partition budgets, Hold budgets). The first figure is the largest of those budgets, as a
# share of the shift period, and the entries below tighten it port by port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [1.1, 40.0]
output_pct = [0.3, 40.0]

[[timing.port]]
name = ["rd_row_*", "rd_en_*"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["sel_exec_*", "sel_load_*"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["mb_write", "mb_slot", "mb_zeroing", "lmb_write"]
modes = ["shift"]
input_ns = [0.08, 4.0]

[[timing.port]]
name = ["sel_now_*"]
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = ["be"]
modes = ["shift"]
input_ns = [0.11, 4.0]

[[timing.port]]
name = ["res_data"]
modes = ["shift"]
input_ns = [-0.02, 4.0]

[[timing.port]]
name = ["ld_data"]
modes = ["shift"]
input_ns = [-0.04, 4.0]

[[timing.port]]
name = ["res_slot"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["ld_slot"]
modes = ["shift"]
input_ns = [0.07, 4.0]

[[timing.port]]
name = ["wr_even_*", "wr_odd_*"]
modes = ["shift"]
input_ns = [0.05, 4.0]

[[timing.port]]
name = ["dbg_wdata"]
modes = ["shift"]
input_ns = [-0.02, 4.0]

[[timing.port]]
name = ["operand_a", "operand_b", "operand_c"]
modes = ["shift"]
output_ns = [0.03, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
