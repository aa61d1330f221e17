include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.bumps.toml"]
design = "designs/vrf_top.json"

[files]
synth = "build/vrf_top/synth.v"
odb = "build/vrf_top/6_final.odb"
gds = "build/vrf_top/6_final.gds"

# Power is taken over the workload run's window of sustained issue, the window that
# ops_per_cycle counts, so that register set-up and the final drain are left out.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/vrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vrf_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "vrf_lane"
lef = "build/vrf_lane/abstract/vrf_lane.lef"
gds = "build/vrf_lane/6_final.gds"
lib = { slow = "build/vrf_lane/abstract/vrf_lane_ss.lib", typical = "build/vrf_lane/abstract/vrf_lane_tt.lib", fast = "build/vrf_lane/abstract/vrf_lane_ff.lib" }

[[macro]]
name = "vrf_mask"
lef = "build/vrf_mask/abstract/vrf_mask.lef"
gds = "build/vrf_mask/6_final.gds"
lib = { slow = "build/vrf_mask/abstract/vrf_mask_ss.lib", typical = "build/vrf_mask/abstract/vrf_mask_tt.lib", fast = "build/vrf_mask/abstract/vrf_mask_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location during placement, so the RTL only ties the chain outputs low"

# debug request into the core, and acknowledge back to the debug side
[[crossing]]
scheme = "synchroniser"
from = ["side_request*", "core_ack*"]
gated_by = ["rst_q*"]
reason = "two-flop synchronizers (vrf_sync); the core side's is reset by the registered core reset rst_q"

# request fields, copied by the core once the synchronized request rises
[[crossing]]
scheme = "qualified"
from = ["side_write*", "side_addr*", "side_wdata*"]
reason = "held by the four-phase handshake from before the request rises; the core's copy is clock-gated by the synchronized request"

# read data, captured by the debug side once the synchronized acknowledge rises
[[crossing]]
scheme = "qualified"
from = ["core_rdata*"]
reason = "held by the four-phase handshake from before the acknowledge rises; the debug side's capture is clock-gated by the synchronized acknowledge"
