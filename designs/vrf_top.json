{
  "top": "vrf_top",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sram_64x64.sv",
    "rtl/vrf_lane_merge.sv",
    "rtl/vrf_lane_operand.sv",
    "rtl/vrf_lane.sv",
    "rtl/vrf_mask.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_result_entry.sv",
    "rtl/vrf_load_entry.sv",
    "rtl/vrf_issue.sv",
    "rtl/vrf_bypass_ctrl.sv",
    "rtl/vrf_debug_side.sv",
    "rtl/vrf_debug_core.sv",
    "rtl/vrf_error_reg.sv",
    "rtl/vrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "dbg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "dbg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vrf_tb",
    "files": [
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=merge",
      "+test=mask",
      "+test=debug",
      "+test=errors",
      "+test=latency",
      "+test=r0_c2",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cross +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_cross +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model.py",
  "platform": "asap7",
  "macros": [
    "fakeregfile_64x64",
    "vrf_lane",
    "vrf_mask"
  ],
  "flow": {
    "config": "flow/settings/vrf_top.tcl",
    "sdc": [
      "flow/sdc/vrf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
