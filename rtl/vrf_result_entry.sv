// Result entry register

module vrf_result_entry
  import vrf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 result_grant,
  input  logic [3:0]                 result0_slot,
  input  logic [LANES*LANE_BITS-1:0] result0_data,
  input  logic [3:0]                 result1_slot,
  input  logic [LANES*LANE_BITS-1:0] result1_data,
  output logic [1:0]                 res_grant_q,
  output logic [3:0]                 res_slot_q,
  output logic [3:0]                 res_slot_mask_q,
  output logic [4*LANES-1:0]         res_slot_lane_q,
  output logic [LANES*LANE_BITS-1:0] res_data_q
);

  logic any_grant;
  logic [LANES*LANE_BITS-1:0] granted_data;
  logic [3:0] granted_slot;

  // take bus 1 only when bus 0 is not granted
  assign any_grant = result_grant[0] | result_grant[1];
  assign granted_data = result_grant[0] ? result0_data : result1_data;
  assign granted_slot = result_grant[0] ? result0_slot : result1_slot;

  // register the grants, none while the reset pin is low
  always_ff @(posedge clk) begin
    res_grant_q <= result_grant & {2{rst_n}};
  end

  // register one copy of the slot for the slot tables, one for the mask partition and one per lane
  // The copies share input and enable, so they always hold the same slot. Each is placed
  // beside the logic or pins it drives, and the keep attribute stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (any_grant) res_slot_q <= granted_slot;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (any_grant) res_slot_mask_q <= granted_slot;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic [3:0] slot_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (any_grant) slot_q <= granted_slot;
    end

    assign res_slot_lane_q[4*lane +: 4] = slot_q;
  end

  // register the data, one clock gate per lane slice
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic data_clk;
    logic [LANE_BITS-1:0] data_q;

    vrf_clock_gate u_gate (
      .clk(clk),
      .enable(any_grant),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= granted_data[lane*LANE_BITS +: LANE_BITS];
    end

    assign res_data_q[lane*LANE_BITS +: LANE_BITS] = data_q;
  end

endmodule
