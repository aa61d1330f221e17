// Issue register, checks and slot tables

module vrf_issue
  import vrf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_q,
  input  logic             scan_en,

  input  logic             iss_valid,
  input  logic [1:0]       iss_kind,
  input  logic [6:0]       iss_src_a,
  input  logic [6:0]       iss_src_b,
  input  logic [6:0]       iss_src_c,
  input  logic [6:0]       iss_dst,
  input  logic [3:0]       iss_slot,
  input  logic [5:0]       iss_pg,
  input  logic [1:0]       iss_esize,
  input  logic             iss_zeroing,
  input  logic [5:0]       iss_pn,
  input  logic [5:0]       iss_pm,
  input  logic [5:0]       iss_pd,
  input  logic [3:0]       iss_mask_op,

  input  logic [1:0]       res_grant_q,
  input  logic [3:0]       res_slot_q,
  input  logic             ld_valid_q,
  input  logic [3:0]       ld_slot_q,
  input  logic [1:0]       result_grant,
  input  logic [3:0]       result0_slot,
  input  logic [3:0]       result1_slot,
  input  logic             load_valid,
  input  logic [3:0]       load_slot,

  input  logic             read_next,
  input  logic             r1_hit,
  input  logic             l1_hit,
  input  logic             inject_vector_read,
  input  logic             inject_mask_read,
  input  logic [6:0]       inject_register,

  output logic             c0_busy,
  output logic             c1_busy,
  output logic [6*LANES-1:0] rd_row_a,
  output logic [6*LANES-1:0] rd_row_b,
  output logic [6*LANES-1:0] rd_row_c,
  output logic [2*LANES-1:0] rd_en_a,
  output logic [2*LANES-1:0] rd_en_b,
  output logic [2*LANES-1:0] rd_en_c,
  output logic             c1_valid,
  output logic [1:0]       c1_kind,
  output logic [5:0]       c1_pg,
  output logic [5:0]       c1_pn,
  output logic [5:0]       c1_pm,
  output logic [5:0]       c1_pd,
  output logic [3:0]       c1_mask_op,
  output logic [1:0]       c1_esize,
  output logic             c1_zeroing,
  output logic [3:0]       c1_slot,
  output logic [4:0]       error_cause,

  output logic             r1_vector,
  output logic             r1_mask_write,
  output logic [6:0]       r1_tag,
  output logic             l1_valid,
  output logic [6:0]       l1_tag,
  output logic             r1_holds_access,
  output logic             l1_holds_access,
  output logic             r0_holds_access,
  output logic             l0_holds_access,

  output logic             c2_valid,
  output logic             c2_bundle,
  output logic             c2_load,
  output logic [6:0]       c2_src_a,
  output logic [6:0]       c2_src_b,
  output logic [6:0]       c2_src_c,
  output logic [SLOTS-1:0] match_a,
  output logic [SLOTS-1:0] match_b,
  output logic [SLOTS-1:0] match_c,

  output logic             mb_write,
  output logic             lmb_write,
  output logic [3:0]       mb_slot,
  output logic             mb_zeroing,
  output logic             operand_valid
);

  logic issue_clk;
  logic iss_valid_q;
  logic [1:0] iss_kind_q;
  logic [6:0] iss_src_a_q;
  logic [6:0] iss_src_b_q;
  logic [6:0] iss_src_c_q;
  logic [6:0] iss_dst_q;
  logic [3:0] iss_slot_q;
  logic [5:0] iss_pg_q;
  logic [1:0] iss_esize_q;
  logic iss_zeroing_q;
  logic [5:0] iss_pn_q;
  logic [5:0] iss_pm_q;
  logic [5:0] iss_pd_q;
  logic [3:0] iss_mask_op_q;

  logic [SLOTS-1:0] slot_valid_q;
  logic [SLOTS-1:0] slot_mask;
  logic [6:0] slot_dst [SLOTS];
  logic [SLOTS-1:0] slot_set;
  logic [SLOTS-1:0] slot_clear;
  logic [LOAD_SLOTS-1:0] load_slot_valid_q;
  logic [6:0] load_slot_dst [LOAD_SLOTS];
  logic [LOAD_SLOTS-1:0] load_slot_set;
  logic [LOAD_SLOTS-1:0] load_slot_clear;
  logic [SLOTS-1:0] slot_holds_access;
  logic [LOAD_SLOTS-1:0] load_slot_holds_access;

  logic c1_bundle_kind;
  logic c1_vector_kind;
  logic c1_compare_kind;
  logic c1_load_kind;
  logic c1_mask_kind;
  logic exec_busy;
  logic load_busy;
  logic c1_good;
  logic c1_reads_ab;
  logic c1_reads_c;
  logic [6:0] c1_slot_dst;
  logic r1_good;
  logic [SLOTS-1:0] match_a_next;
  logic [SLOTS-1:0] match_b_next;
  logic [SLOTS-1:0] match_c_next;
  logic [SLOTS-1:0] match_a_q;
  logic [SLOTS-1:0] match_b_q;
  logic [SLOTS-1:0] match_c_q;

  logic c0_bundle_kind;
  logic c0_reads_ab;
  logic c0_reads_c;
  logic c0_debug_read;

  logic c2_clk;
  logic c2_vector;
  logic [3:0] c2_slot;
  logic c2_zeroing;
  logic c3_bundle;

  // register the issue valid, none while the reset pin is low
  always_ff @(posedge clk) begin
    iss_valid_q <= iss_valid & rst_n;
  end

  // register the issue fields
  vrf_clock_gate u_gate_issue (
    .clk(clk),
    .enable(iss_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_kind_q <= iss_kind;
    iss_src_a_q <= iss_src_a;
    iss_src_b_q <= iss_src_b;
    iss_src_c_q <= iss_src_c;
    iss_dst_q <= iss_dst;
    iss_slot_q <= iss_slot;
    iss_pg_q <= iss_pg;
    iss_esize_q <= iss_esize;
    iss_zeroing_q <= iss_zeroing;
    iss_pn_q <= iss_pn;
    iss_pm_q <= iss_pm;
    iss_pd_q <= iss_pd;
    iss_mask_op_q <= iss_mask_op;
  end

  assign c1_busy = iss_valid_q;

  // decode the kind
  assign c1_vector_kind = iss_kind_q == KIND_VEC;
  assign c1_compare_kind = iss_kind_q == KIND_VCMP;
  assign c1_load_kind = iss_kind_q == KIND_LOAD;
  assign c1_mask_kind = iss_kind_q == KIND_MASK;
  assign c1_bundle_kind = c1_vector_kind | c1_compare_kind;

  // look up the registered result and load
  assign r1_good = (res_grant_q[0] ^ res_grant_q[1]) & slot_valid_q[res_slot_q];
  assign r1_vector = r1_good & ~slot_mask[res_slot_q];
  assign r1_mask_write = r1_good & slot_mask[res_slot_q];
  assign r1_tag = slot_dst[res_slot_q];
  assign l1_valid = ld_valid_q & load_slot_valid_q[ld_slot_q];
  assign l1_tag = load_slot_dst[ld_slot_q];

  // match the debug register against every slot, then select by the registered slot
  // Comparing after the slot lookup left the debug write strobes into the lanes 137 ps late
  // after the top's clock tree. This order gives the same result with one bit to select.
  for (genvar s = 0; s < SLOTS; s++) begin : g_access_match
    assign slot_holds_access[s] = slot_valid_q[s] & ~slot_mask[s] & (slot_dst[s] == inject_register);
  end

  for (genvar s = 0; s < LOAD_SLOTS; s++) begin : g_load_access_match
    assign load_slot_holds_access[s] = load_slot_valid_q[s] & (load_slot_dst[s] == inject_register);
  end

  assign r1_holds_access = (res_grant_q[0] ^ res_grant_q[1]) & slot_holds_access[res_slot_q];
  assign l1_holds_access = ld_valid_q & load_slot_holds_access[ld_slot_q];

  // find the register in the result and load at the pins, the R1 and L1 of the next cycle
  // Only a slot select and an AND-OR sit between these pins and the debug port's register, and
  // either grant counts, to stay inside the pin budgets.
  assign r0_holds_access = (result_grant[0] & slot_holds_access[result0_slot]) | (result_grant[1] & slot_holds_access[result1_slot]);
  assign l0_holds_access = load_valid & load_slot_holds_access[load_slot];

  // clear the slots of the registered result and load
  for (genvar s = 0; s < SLOTS; s++) begin : g_clear
    assign slot_clear[s] = r1_good & (res_slot_q == 4'(s));
  end

  for (genvar s = 0; s < LOAD_SLOTS; s++) begin : g_load_clear
    assign load_slot_clear[s] = l1_valid & (ld_slot_q == 4'(s));
  end

  // check the slot, a slot cleared at this edge is free
  assign exec_busy = slot_valid_q[iss_slot_q] & ~slot_clear[iss_slot_q];
  assign load_busy = load_slot_valid_q[iss_slot_q] & ~load_slot_clear[iss_slot_q];

  // collect the protocol errors
  assign error_cause[ERR_BOTH_GRANTS] = res_grant_q[0] & res_grant_q[1];
  assign error_cause[ERR_SLOT_BUSY] = iss_valid_q & ((c1_bundle_kind & exec_busy) | (c1_load_kind & load_busy));
  assign error_cause[ERR_LOAD_EVEN] = iss_valid_q & c1_load_kind & ~iss_dst_q[0];
  assign error_cause[ERR_VEC_ODD] = iss_valid_q & c1_vector_kind & iss_dst_q[0];
  assign error_cause[ERR_MASK_OP] = iss_valid_q & c1_mask_kind & (iss_mask_op_q > MOP_PTEST);

  assign c1_good = iss_valid_q & ~(|error_cause[ERR_MASK_OP:ERR_SLOT_BUSY]);
  assign c1_reads_ab = iss_valid_q & c1_bundle_kind;
  assign c1_reads_c = iss_valid_q & (c1_bundle_kind | c1_load_kind);

  // set and clear the execution slot valids, the set wins
  for (genvar s = 0; s < SLOTS; s++) begin : g_set
    assign slot_set[s] = c1_good & c1_bundle_kind & (iss_slot_q == 4'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_q) slot_valid_q <= '0;
    else slot_valid_q <= slot_set | (slot_valid_q & ~slot_clear);
  end

  // write the execution slot entries, a compare names a mask register
  assign c1_slot_dst = c1_compare_kind ? {1'b0, iss_pd_q} : iss_dst_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic entry_clk;
    logic [6:0] dst_q;
    logic mask_q;

    vrf_clock_gate u_gate (
      .clk(clk),
      .enable(slot_set[s]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dst_q <= c1_slot_dst;
      mask_q <= c1_compare_kind;
    end

    assign slot_dst[s] = dst_q;
    assign slot_mask[s] = mask_q;
  end

  // set and clear the load slot valids, the set wins
  for (genvar s = 0; s < LOAD_SLOTS; s++) begin : g_load_set
    assign load_slot_set[s] = c1_good & c1_load_kind & (iss_slot_q == 4'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_q) load_slot_valid_q <= '0;
    else load_slot_valid_q <= load_slot_set | (load_slot_valid_q & ~load_slot_clear);
  end

  // write the load slot entries
  for (genvar s = 0; s < LOAD_SLOTS; s++) begin : g_load_slot
    logic [6:0] dst_q;

    always_ff @(posedge clk) begin
      if (load_slot_set[s]) dst_q <= iss_dst_q;
    end

    assign load_slot_dst[s] = dst_q;
  end

  // decode the read enables at the issue pins
  assign c0_busy = iss_valid & rst_n;
  assign c0_bundle_kind = (iss_kind == KIND_VEC) | (iss_kind == KIND_VCMP);
  assign c0_reads_ab = c0_busy & c0_bundle_kind;
  assign c0_reads_c = c0_busy & (c0_bundle_kind | (iss_kind == KIND_LOAD));
  assign c0_debug_read = read_next & ~c0_busy;

  // register the read rows and enables once per lane, a debug read uses copy a
  // One shared select drove all four lanes from the issue logic and was 193 ps late at lane 3.
  // Each lane's copy is placed beside its read pins instead, so that a register and one gate
  // drive them. The copies share their inputs, and the keep attribute stops synthesis from
  // merging them. A row matters only in a cycle whose enable is set, so the rows load at every
  // edge.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [5:0] row_a_q;
    logic [5:0] row_b_q;
    logic [5:0] row_c_q;
    logic [1:0] en_a_q;
    logic [1:0] en_b_q;
    logic [1:0] en_c_q;
    logic [1:0] debug_en_q;

    (* keep *)
    always_ff @(posedge clk) begin
      row_a_q <= c0_busy ? iss_src_a[6:1] : inject_register[6:1];
      row_b_q <= iss_src_b[6:1];
      row_c_q <= iss_src_c[6:1];
      en_a_q <= {2{c0_reads_ab}} & {iss_src_a[0], ~iss_src_a[0]};
      en_b_q <= {2{c0_reads_ab}} & {iss_src_b[0], ~iss_src_b[0]};
      en_c_q <= {2{c0_reads_c}} & {iss_src_c[0], ~iss_src_c[0]};
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_q) debug_en_q <= '0;
      else debug_en_q <= {2{c0_debug_read}} & {inject_register[0], ~inject_register[0]};
    end

    // drive the lane, a hit in R1 or L1 cancels the debug read
    assign rd_row_a[6*lane +: 6] = row_a_q;
    assign rd_row_b[6*lane +: 6] = row_b_q;
    assign rd_row_c[6*lane +: 6] = row_c_q;
    assign rd_en_a[2*lane +: 2] = en_a_q | (debug_en_q & ~{l1_hit, r1_hit});
    assign rd_en_b[2*lane +: 2] = en_b_q;
    assign rd_en_c[2*lane +: 2] = en_c_q;
  end

  // drive the mask partition, a debug read is a byte-element read of Pg
  assign c1_valid = c1_good | inject_mask_read;
  assign c1_kind = inject_mask_read ? KIND_VEC : iss_kind_q;
  assign c1_pg = inject_mask_read ? inject_register[5:0] : iss_pg_q;
  assign c1_esize = inject_mask_read ? 2'd0 : iss_esize_q;
  assign c1_pn = inject_mask_read ? 6'd0 : iss_pn_q;
  assign c1_pm = inject_mask_read ? 6'd0 : iss_pm_q;
  assign c1_pd = inject_mask_read ? 6'd0 : iss_pd_q;
  assign c1_mask_op = inject_mask_read ? 4'd0 : iss_mask_op_q;
  assign c1_zeroing = inject_mask_read ? 1'b0 : iss_zeroing_q;
  assign c1_slot = inject_mask_read ? 4'd0 : iss_slot_q;

  // match each source against the vector destinations in flight
  // A slot cleared at this edge is left out, so that a later grant on it, which is a protocol
  // error and dropped, can't reach an operand through the merge-now select.
  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    logic vector_slot;

    assign vector_slot = slot_valid_q[s] & ~slot_clear[s] & ~slot_mask[s];
    assign match_a_next[s] = vector_slot & (slot_dst[s] == iss_src_a_q);
    assign match_b_next[s] = vector_slot & (slot_dst[s] == iss_src_b_q);
    assign match_c_next[s] = vector_slot & (slot_dst[s] == iss_src_c_q);
  end

  // register the C2 stage
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      c2_valid <= 1'b0;
      c2_bundle <= 1'b0;
      c2_vector <= 1'b0;
      c2_load <= 1'b0;
    end else begin
      c2_valid <= c1_good;
      c2_bundle <= c1_good & c1_bundle_kind;
      c2_vector <= c1_good & c1_vector_kind;
      c2_load <= c1_good & c1_load_kind;
    end
  end

  vrf_clock_gate u_gate_c2 (
    .clk(clk),
    .enable(c1_good),
    .test_enable(scan_en),
    .gated_clk(c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_src_a <= iss_src_a_q;
    c2_src_b <= iss_src_b_q;
    c2_src_c <= iss_src_c_q;
    c2_slot <= iss_slot_q;
    c2_zeroing <= iss_zeroing_q;
  end

  // register the slot-match vectors of the sources that are read
  always_ff @(posedge clk) begin
    match_a_q <= {SLOTS{c1_good & c1_reads_ab}} & match_a_next;
    match_b_q <= {SLOTS{c1_good & c1_reads_ab}} & match_b_next;
    match_c_q <= {SLOTS{c1_good & c1_reads_c}} & match_c_next;
  end

  // Leave out in C2 the slot that this edge clears, whose result was at the pins in C1. It is free
  // from C2, so a grant on it there is dropped and must select no merge-now operand. The clear
  // comes from registers, so the result pins' path to the selects is unchanged.
  assign match_a = match_a_q & ~slot_clear;
  assign match_b = match_b_q & ~slot_clear;
  assign match_c = match_c_q & ~slot_clear;

  // register the C3 stage
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      c3_bundle <= 1'b0;
      mb_write <= 1'b0;
      lmb_write <= 1'b0;
    end else begin
      c3_bundle <= c2_bundle;
      mb_write <= c2_vector;
      lmb_write <= c2_load;
    end
  end

  always_ff @(posedge clk) begin
    mb_slot <= c2_slot;
    mb_zeroing <= c2_zeroing;
  end

  // register the operand valid at edge 4
  always_ff @(posedge clk) begin
    if (!rst_q) operand_valid <= 1'b0;
    else operand_valid <= c3_bundle;
  end

`ifndef SYNTHESIS
  // check every lane's rows and enables against the issue register and the injected read
  // The checks start at the first reset, since the registers hold no known value before it.
  logic checks_armed = 1'b0;
  logic [1:0] expected_en_a;
  logic [1:0] expected_en_b;
  logic [1:0] expected_en_c;

  assign expected_en_a = inject_vector_read ? {inject_register[0], ~inject_register[0]} : {2{c1_reads_ab}} & {iss_src_a_q[0], ~iss_src_a_q[0]};
  assign expected_en_b = {2{c1_reads_ab}} & {iss_src_b_q[0], ~iss_src_b_q[0]};
  assign expected_en_c = {2{c1_reads_c}} & {iss_src_c_q[0], ~iss_src_c_q[0]};

  always_ff @(posedge clk) begin
    if (!rst_q) checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (rd_en_a[2*lane +: 2] == expected_en_a);
        assert (rd_en_b[2*lane +: 2] == expected_en_b);
        assert (rd_en_c[2*lane +: 2] == expected_en_c);
        assert (!(|expected_en_a) || rd_row_a[6*lane +: 6] == (inject_vector_read ? inject_register[6:1] : iss_src_a_q[6:1]));
        assert (!(|expected_en_b) || rd_row_b[6*lane +: 6] == iss_src_b_q[6:1]);
        assert (!(|expected_en_c) || rd_row_c[6*lane +: 6] == iss_src_c_q[6:1]);
      end
    end
  end
`endif

endmodule
