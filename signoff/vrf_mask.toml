include = "signoff/vrf_mask.limits.toml"
design = "designs/vrf_mask.json"

[files]
synth = "build/vrf_mask/synth.v"
odb = "build/vrf_mask/6_final.odb"
gds = "build/vrf_mask/6_final.gds"

# Power is taken over the top's workload run's window of sustained issue, the window that
# ops_per_cycle counts, so that register set-up and the final drain are left out.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/vrf_mask.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vrf_mask.shift.sdc"]

# the lanes' macros, simulated where the top's bench tests this partition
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
name = ["rst_n"]
modes = ["func"]
input_ns = [0.02, 0.16]

[[timing.port]]
name = ["c1_kind", "c1_pg", "c1_pn", "c1_pm", "c1_pd", "c1_mask_op", "c1_esize", "c1_zeroing", "c1_slot"]
modes = ["func"]
input_ns = [0.01, 0.20]

[[timing.port]]
name = ["mw_slot"]
modes = ["func"]
input_ns = [0.01, 0.20]

[[timing.port]]
name = ["c1_valid"]
modes = ["func"]
input_ns = [0.06, 0.38]

[[timing.port]]
name = ["mw_valid", "mw_pd"]
modes = ["func"]
input_ns = [0.08, 0.38]

[[timing.port]]
name = ["mw_direct"]
modes = ["func"]
input_ns = [0.08, 0.36]

[[timing.port]]
name = ["mw_data"]
modes = ["func"]
input_ns = [0.09, 0.33]

[[timing.port]]
name = ["be"]
modes = ["func"]
output_ns = [0.06, 0.38]

[[timing.port]]
name = ["operand_pred"]
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["mask_test_valid", "mask_test_flags"]
modes = ["func"]
output_ns = [0.04, 0.63]

# In scan shift every port takes 40% of the shift period, and keeps its functional hold
# budget: the same registers and wires of the top drive and receive it in both modes
# (Partition budgets, Hold budgets). The first figure is the largest of those budgets, as a
# share of the shift period, and the entries below tighten it port by port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.9, 40.0]
output_pct = [0.6, 40.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["c1_kind", "c1_pg", "c1_pn", "c1_pm", "c1_pd", "c1_mask_op", "c1_esize", "c1_zeroing", "c1_slot"]
modes = ["shift"]
input_ns = [0.01, 4.0]

[[timing.port]]
name = ["mw_slot"]
modes = ["shift"]
input_ns = [0.01, 4.0]

[[timing.port]]
name = ["c1_valid"]
modes = ["shift"]
input_ns = [0.06, 4.0]

[[timing.port]]
name = ["mw_valid", "mw_pd"]
modes = ["shift"]
input_ns = [0.08, 4.0]

[[timing.port]]
name = ["mw_direct"]
modes = ["shift"]
input_ns = [0.08, 4.0]

[[timing.port]]
name = ["mw_data"]
modes = ["shift"]
input_ns = [0.09, 4.0]

[[timing.port]]
name = ["be"]
modes = ["shift"]
output_ns = [0.06, 4.0]

[[timing.port]]
name = ["operand_pred"]
modes = ["shift"]
output_ns = [0.00, 4.0]

[[timing.port]]
name = ["mask_test_valid", "mask_test_flags"]
modes = ["shift"]
output_ns = [0.04, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
