// Bypass tags, operand selects and write ports

module vrf_bypass_ctrl
  import vrf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_q,

  input  logic [1:0]                      result_grant,
  input  logic [3:0]                      result0_slot,
  input  logic [3:0]                      result1_slot,

  input  logic                            r1_vector,
  input  logic [6:0]                      r1_tag,
  input  logic                            l1_valid,
  input  logic [6:0]                      l1_tag,

  input  logic                            c2_bundle,
  input  logic                            c2_load,
  input  logic [6:0]                      c2_src_a,
  input  logic [6:0]                      c2_src_b,
  input  logic [6:0]                      c2_src_c,
  input  logic [SLOTS-1:0]                match_a,
  input  logic [SLOTS-1:0]                match_b,
  input  logic [SLOTS-1:0]                match_c,

  input  logic [LANES-1:0]                debug_write_even,
  input  logic [LANES-1:0]                debug_write_odd,
  input  logic [5:0]                      debug_row,
  input  logic                            debug_high_half,

  output logic [LANES*BYPASS_DEPTH-1:0]   sel_exec_a,
  output logic [LANES*BYPASS_DEPTH-1:0]   sel_exec_b,
  output logic [LANES*BYPASS_DEPTH-1:0]   sel_exec_c,
  output logic [LANES*BYPASS_DEPTH-1:0]   sel_load_a,
  output logic [LANES*BYPASS_DEPTH-1:0]   sel_load_b,
  output logic [LANES*BYPASS_DEPTH-1:0]   sel_load_c,
  output logic [LANES-1:0]                sel_now_a,
  output logic [LANES-1:0]                sel_now_b,
  output logic [LANES-1:0]                sel_now_c,

  output logic [BYPASS_DEPTH-1:0]         exec_valid,
  output logic [7*BYPASS_DEPTH-1:0]       exec_tags,
  output logic [BYPASS_DEPTH-1:0]         load_valid,
  output logic [7*BYPASS_DEPTH-1:0]       load_tags,
  output logic                            exec_write_next,
  output logic                            load_write_next,

  output logic [2*LANES-1:0]              wr_even_en,
  output logic [5:0]                      wr_even_row,
  output logic [LANES-1:0]                wr_even_dbg,
  output logic [2*LANES-1:0]              wr_odd_en,
  output logic [5:0]                      wr_odd_row,
  output logic [LANES-1:0]                wr_odd_dbg
);

  localparam int WRITE_ENTRY = BYPASS_DEPTH - 3;

  logic [6:0] exec_tag_q [BYPASS_DEPTH];
  logic [6:0] load_tag_q [BYPASS_DEPTH];
  logic [BYPASS_DEPTH-1:0] exec_candidate_valid;
  logic [6:0] exec_candidate_tag [BYPASS_DEPTH];
  logic [BYPASS_DEPTH-1:0] load_candidate_valid;
  logic [6:0] load_candidate_tag [BYPASS_DEPTH];

  logic [6:0] source [3];
  logic [2:0] source_read;
  logic [SLOTS-1:0] source_match [3];
  logic [BYPASS_DEPTH-1:0] exec_select [3];
  logic [BYPASS_DEPTH-1:0] load_select [3];
  logic [2:0] now_select;

  logic grant0_only;
  logic grant1_only;
  logic [SLOTS-1:0] now_slot0;
  logic [SLOTS-1:0] now_slot1;
  logic even_entry;
  logic odd_entry;
  logic [1:0] debug_half;

  // shift the execution and load tag pipelines
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      exec_valid <= '0;
      load_valid <= '0;
    end else begin
      exec_valid <= {exec_valid[BYPASS_DEPTH-2:0], r1_vector};
      load_valid <= {load_valid[BYPASS_DEPTH-2:0], l1_valid};
    end
  end

  always_ff @(posedge clk) begin
    exec_tag_q[0] <= r1_tag;
    load_tag_q[0] <= l1_tag;
    for (int k = 1; k < BYPASS_DEPTH; k++) begin
      exec_tag_q[k] <= exec_tag_q[k-1];
      load_tag_q[k] <= load_tag_q[k-1];
    end
  end

  for (genvar k = 0; k < BYPASS_DEPTH; k++) begin : g_tags
    assign exec_tags[7*k +: 7] = exec_tag_q[k];
    assign load_tags[7*k +: 7] = load_tag_q[k];
  end

  // line up the candidates as they will stand in C3
  for (genvar k = 0; k < BYPASS_DEPTH; k++) begin : g_candidate
    if (k == 0) begin : g_stage
      assign exec_candidate_valid[k] = r1_vector;
      assign exec_candidate_tag[k] = r1_tag;
      assign load_candidate_valid[k] = l1_valid;
      assign load_candidate_tag[k] = l1_tag;
    end else begin : g_entry
      assign exec_candidate_valid[k] = exec_valid[k-1];
      assign exec_candidate_tag[k] = exec_tag_q[k-1];
      assign load_candidate_valid[k] = load_valid[k-1];
      assign load_candidate_tag[k] = load_tag_q[k-1];
    end
  end

  // gather the sources of the operation in C2
  assign source[0] = c2_src_a;
  assign source[1] = c2_src_b;
  assign source[2] = c2_src_c;
  assign source_read[0] = c2_bundle;
  assign source_read[1] = c2_bundle;
  assign source_read[2] = c2_bundle | c2_load;
  assign source_match[0] = match_a;
  assign source_match[1] = match_b;
  assign source_match[2] = match_c;

  // decode the slots of both result buses
  // The grant joins only in the last gate, and no reset sits on this path: while rst_n is low no
  // operation reaches C3, so a merge-now select then selects nothing that is delivered.
  assign grant0_only = result_grant[0] & ~result_grant[1];
  assign grant1_only = result_grant[1] & ~result_grant[0];

  for (genvar s = 0; s < SLOTS; s++) begin : g_now_slot
    assign now_slot0[s] = (result0_slot == 4'(s));
    assign now_slot1[s] = (result1_slot == 4'(s));
  end

  // select the newest matching entry of each source
  for (genvar x = 0; x < 3; x++) begin : g_source
    logic [BYPASS_DEPTH-1:0] exec_hit;
    logic [BYPASS_DEPTH-1:0] load_hit;

    for (genvar k = 0; k < BYPASS_DEPTH; k++) begin : g_hit
      assign exec_hit[k] = source_read[x] & exec_candidate_valid[k] & (exec_candidate_tag[k] == source[x]);
      assign load_hit[k] = source_read[x] & load_candidate_valid[k] & (load_candidate_tag[k] == source[x]);
    end

    assign exec_select[x][0] = exec_hit[0];
    assign load_select[x][0] = load_hit[0];

    for (genvar k = 1; k < BYPASS_DEPTH; k++) begin : g_first
      assign exec_select[x][k] = exec_hit[k] & ~(|exec_hit[k-1:0]);
      assign load_select[x][k] = load_hit[k] & ~(|load_hit[k-1:0]);
    end

    // keep the merge-now path to a decode and an AND-OR behind the result pins
    assign now_select[x] = (grant0_only & (|(now_slot0 & source_match[x]))) | (grant1_only & (|(now_slot1 & source_match[x])));
  end

  // register one copy of the selects per lane
  // The keep attribute stops synthesis from merging the copies, which are placed beside their
  // lanes to split the fan-out.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic [BYPASS_DEPTH-1:0] exec_a_q;
    logic [BYPASS_DEPTH-1:0] exec_b_q;
    logic [BYPASS_DEPTH-1:0] exec_c_q;
    logic [BYPASS_DEPTH-1:0] load_a_q;
    logic [BYPASS_DEPTH-1:0] load_b_q;
    logic [BYPASS_DEPTH-1:0] load_c_q;
    logic [2:0] now_q;

    (* keep *)
    always_ff @(posedge clk) begin
      exec_a_q <= exec_select[0];
      exec_b_q <= exec_select[1];
      exec_c_q <= exec_select[2];
      load_a_q <= load_select[0];
      load_b_q <= load_select[1];
      load_c_q <= load_select[2];
      now_q <= now_select;
    end

    assign sel_exec_a[lane*BYPASS_DEPTH +: BYPASS_DEPTH] = exec_a_q;
    assign sel_exec_b[lane*BYPASS_DEPTH +: BYPASS_DEPTH] = exec_b_q;
    assign sel_exec_c[lane*BYPASS_DEPTH +: BYPASS_DEPTH] = exec_c_q;
    assign sel_load_a[lane*BYPASS_DEPTH +: BYPASS_DEPTH] = load_a_q;
    assign sel_load_b[lane*BYPASS_DEPTH +: BYPASS_DEPTH] = load_b_q;
    assign sel_load_c[lane*BYPASS_DEPTH +: BYPASS_DEPTH] = load_c_q;
    assign sel_now_a[lane] = now_q[0];
    assign sel_now_b[lane] = now_q[1];
    assign sel_now_c[lane] = now_q[2];
  end

  // tell the debug port whether the write entries will be busy in the next cycle
  assign exec_write_next = exec_candidate_valid[WRITE_ENTRY];
  assign load_write_next = load_candidate_valid[WRITE_ENTRY];

  // drive the bank write ports
  // The debug port checks the write entry one cycle ahead, so its strobes need no gate here.
  assign even_entry = exec_valid[WRITE_ENTRY];
  assign odd_entry = load_valid[WRITE_ENTRY];
  assign wr_even_row = even_entry ? exec_tag_q[WRITE_ENTRY][6:1] : debug_row;
  assign wr_odd_row = odd_entry ? load_tag_q[WRITE_ENTRY][6:1] : debug_row;
  assign wr_even_dbg = debug_write_even;
  assign wr_odd_dbg = debug_write_odd;

  assign debug_half = {debug_high_half, ~debug_high_half};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    assign wr_even_en[2*lane +: 2] = even_entry ? 2'b11 : {2{debug_write_even[lane]}} & debug_half;
    assign wr_odd_en[2*lane +: 2] = odd_entry ? 2'b11 : {2{debug_write_odd[lane]}} & debug_half;
  end

endmodule
