// Debug port, clk side

module vrf_debug_core
  import vrf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_q,
  input  logic                       scan_en,
  input  logic                       test_mode,

  input  logic                       side_request,
  input  logic                       side_write,
  input  logic [10:0]                side_addr,
  input  logic [63:0]                side_wdata,
  output logic                       core_ack,
  output logic [63:0]                core_rdata,

  input  logic                       c0_busy,
  input  logic                       c1_busy,
  input  logic                       c2_busy,
  input  logic                       r1_granted,
  input  logic [BYPASS_DEPTH-1:0]    exec_valid,
  input  logic [7*BYPASS_DEPTH-1:0]  exec_tags,
  input  logic                       r0_holds_access,
  input  logic                       r1_holds_access,
  input  logic                       l0_holds_access,
  input  logic                       l1_holds_access,
  input  logic [BYPASS_DEPTH-1:0]    load_valid,
  input  logic [7*BYPASS_DEPTH-1:0]  load_tags,
  input  logic                       exec_write_next,
  input  logic                       load_write_next,
  input  logic [31:0]                error_value,
  input  logic [LANES*LANE_BITS-1:0] operand_a,
  input  logic [63:0]                operand_pred,

  output logic                       iss_hold,
  output logic                       vector_read_next,
  output logic                       inject_vector_read,
  output logic                       inject_mask_read,
  output logic [LANES-1:0]           debug_write_even,
  output logic [LANES-1:0]           debug_write_odd,
  output logic                       mask_write,
  output logic                       error_clear,
  output logic                       r1_hit,
  output logic                       l1_hit,
  output logic [6:0]                 access_register,
  output logic [2:0]                 access_chunk,
  output logic [63:0]                access_wdata
);

  localparam int WRITE_ENTRY = BYPASS_DEPTH - 3;
  localparam logic [BYPASS_DEPTH-1:0] READ_ENTRIES = BYPASS_DEPTH'((1 << WRITE_ENTRY) - 1);
  localparam logic [1:0] CORE_IDLE = 2'b00;
  localparam logic [1:0] CORE_WAIT = 2'b01;
  localparam logic [1:0] CORE_READ = 2'b11;
  localparam logic [1:0] CORE_ACK = 2'b10;

  (* fsm_encoding = "none" *)
  logic [1:0] state_q;
  logic [1:0] state_next;
  logic request_synced;
  logic request_seen;
  logic copy_fields;
  logic field_clk;
  logic access_write;
  logic [10:0] access_addr;
  logic access_mask;
  logic [2:0] read_stage_q;

  logic vector_target;
  logic mask_target;
  logic other_target;
  logic [BYPASS_DEPTH-1:0] exec_holds;
  logic [BYPASS_DEPTH-1:0] load_holds;
  logic exec_stage_holds;
  logic load_stage_holds;
  logic even_read_blocked;
  logic odd_read_blocked;
  logic even_write_blocked;
  logic odd_write_blocked;
  logic r1_read_hit_q;
  logic l1_read_hit_q;
  logic [LANES-1:0] write_even_q;
  logic [LANES-1:0] write_odd_q;
  logic vector_read_ok;
  logic vector_read_q;
  logic vector_write_ok;
  logic mask_ok;
  logic mask_read_next;
  logic mask_read_q;
  logic waiting;
  logic vector_write;
  logic [LANES-1:0] write_lane;
  logic vector_written;
  logic vector_met;
  logic other_access;
  logic read_done;
  logic take_data;
  logic data_clk;
  logic [63:0] chunk_value;
  logic [63:0] other_value;
  logic [63:0] read_value;

  // synchronize the request, ignored in test mode
  vrf_sync u_sync_request (
    .clk(clk),
    .rst_n(rst_q),
    .data_in(side_request),
    .data_out(request_synced)
  );

  assign request_seen = request_synced & ~test_mode;

  // copy the fields, stable since before the request rose
  assign copy_fields = (state_q == CORE_IDLE) & request_seen;

  vrf_clock_gate u_gate_field (
    .clk(clk),
    .enable(copy_fields),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    access_write <= side_write;
    access_addr <= side_addr;
    access_mask <= side_addr[10] & (side_addr[9:3] < 7'(MREGS));
    access_wdata <= side_wdata;
  end

  assign access_register = access_addr[9:3];
  assign access_chunk = access_addr[2:0];

  // sort the target
  assign vector_target = ~access_addr[10];
  // The mask target is decoded as the fields are copied, to keep the compare out of the C1 selects.
  assign mask_target = access_mask;
  assign other_target = access_addr[10] & ~access_mask;

  // find the register in the write pipelines
  for (genvar k = 0; k < BYPASS_DEPTH; k++) begin : g_holds
    assign exec_holds[k] = exec_valid[k] & (exec_tags[7*k +: 7] == access_register);
    assign load_holds[k] = load_valid[k] & (load_tags[7*k +: 7] == access_register);
  end

  assign exec_stage_holds = r1_holds_access;
  assign load_stage_holds = l1_holds_access;

  // a read waits out every write up to the entry that writes the bank on its read edge
  // A read is decided one cycle before it is injected, so these checks look at the entries as
  // they will stand in the read cycle. R1 and L1 then enter entry 0, and the result and load at
  // the pins, then in R1 and L1, cancel the read through their registered hits.
  assign even_read_blocked = exec_stage_holds | (|(exec_holds & READ_ENTRIES));
  assign odd_read_blocked = load_stage_holds | (|(load_holds & READ_ENTRIES));

  // a write waits out every entry that could still forward an older value, and a busy port
  // A write is decided one cycle before it is made, so that the strobes into the lanes come
  // straight from registers. These checks look at the entries as they will stand in the cycle of
  // the write. The result and load at the pins, which will then be in R1 and L1, and the issue
  // at the pins, which will then be in C1, clear each lane's strobe register at the same edge.
  assign even_write_blocked = exec_stage_holds | (|exec_holds[BYPASS_DEPTH-2:0]) | exec_write_next;
  assign odd_write_blocked = load_stage_holds | (|load_holds[BYPASS_DEPTH-2:0]) | load_write_next;

  assign vector_read_ok = ~(access_register[0] ? odd_read_blocked : even_read_blocked);
  assign vector_write_ok = ~(access_register[0] ? odd_write_blocked : even_write_blocked);
  // A mask access waits out every result grant, not only a compare's. The compare flag comes
  // from the slot lookup, which left too little time for the C1 selects into the mask partition.
  assign mask_ok = ~c1_busy & ~c2_busy & ~r1_granted;

  // make the access
  assign waiting = (state_q == CORE_WAIT) & request_seen;
  assign vector_write = waiting & vector_target & access_write & vector_write_ok;
  assign mask_write = waiting & mask_target & access_write & mask_ok;
  assign other_access = waiting & other_target;
  assign error_clear = other_access & access_write & (access_register == 7'd127);

  // decide a mask read one cycle ahead
  // The read flag drives every C1 select into the mask partition, so it comes from a register.
  // A decision needs C1 empty, which leaves C2 empty in the read cycle. An issue in C1 or a
  // granted result in the read cycle cancels the read, and the decision is then made again.
  // No decision is made in the cycle of a read, to avoid reading twice.
  assign mask_read_next = waiting & mask_target & ~access_write & ~c1_busy & ~inject_mask_read;

  always_ff @(posedge clk) begin
    if (!rst_q) mask_read_q <= 1'b0;
    else mask_read_q <= mask_read_next;
  end

  assign inject_mask_read = mask_read_q & ~(c1_busy | r1_granted);

  // decide a vector read one cycle ahead
  // The read drives the row and enable registers beside each lane. An issue in C1 or a hit in
  // R1 or L1 in the read cycle cancels it, and the decision is made again. No decision is made
  // in the cycle of a read, to avoid reading twice.
  assign vector_read_next = waiting & vector_target & ~access_write & vector_read_ok & ~inject_vector_read;

  always_ff @(posedge clk) begin
    if (!rst_q) vector_read_q <= 1'b0;
    else vector_read_q <= vector_read_next;
  end

  assign inject_vector_read = vector_read_q & ~(c1_busy | (access_register[0] ? l1_read_hit_q : r1_read_hit_q));

  // register the write strobes of the lane that holds the chunk
  // Each lane's strobes come from registers of their own, placed toward that lane's write pins.
  // A cancel after one shared register had to reach all four lanes and missed lane 3 by 116 ps
  // at placement, so the C1, R1 and L1 cancels are taken from the pins a cycle early instead.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_lane
    assign write_lane[lane] = vector_write & (access_chunk[2:1] == 2'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_even_q <= '0;
      write_odd_q <= '0;
    end else begin
      write_even_q <= write_lane & {LANES{~access_register[0] & ~(c0_busy | r0_holds_access)}};
      write_odd_q <= write_lane & {LANES{access_register[0] & ~(c0_busy | l0_holds_access)}};
    end
  end

  assign debug_write_even = write_even_q;
  assign debug_write_odd = write_odd_q;

  // register the read cancels
  always_ff @(posedge clk) begin
    r1_read_hit_q <= r0_holds_access;
    l1_read_hit_q <= l0_holds_access;
  end

  assign r1_hit = r1_read_hit_q;
  assign l1_hit = l1_read_hit_q;

  // step to the acknowledge once a write is made
  // The decision can repeat in the write cycle, while the state machine still waits. A cancelled
  // write is then retried, and a write that was made is repeated after the same checks, which is
  // harmless.
  assign vector_written = (|debug_write_even) | (|debug_write_odd);

  // find a result of the register at the pins beside the write or read
  // The strobes and read enables come from registers, so the access is made all the same, but an
  // operation issued before it may have taken that result, which reaches the bank only later. The
  // state machine then keeps waiting, with iss_hold at 1, and the access is made again once the
  // result has left R1 and the entries. Only the state, acknowledge and iss_hold registers take
  // this hit.
  assign vector_met = (vector_written | inject_vector_read) & r0_holds_access;

  // follow an injected read to its C4
  always_ff @(posedge clk) begin
    if (!rst_q) read_stage_q <= 3'd0;
    else read_stage_q <= {read_stage_q[1:0], inject_vector_read | inject_mask_read};
  end

  assign read_done = (state_q == CORE_READ) & read_stage_q[2];

  // step the handshake
  always_comb begin
    state_next = state_q;
    case (state_q)
      CORE_IDLE: begin
        if (request_seen) state_next = CORE_WAIT;
      end
      CORE_WAIT: begin
        if (!request_seen) state_next = CORE_IDLE;
        else if (vector_met) state_next = CORE_WAIT;
        else if (inject_vector_read || inject_mask_read) state_next = CORE_READ;
        else if (vector_written || mask_write || other_access) state_next = CORE_ACK;
      end
      CORE_READ: begin
        if (read_done) state_next = CORE_ACK;
      end
      CORE_ACK: begin
        if (!request_seen) state_next = CORE_IDLE;
      end
      default: begin
        state_next = CORE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state_q <= CORE_IDLE;
      core_ack <= 1'b0;
    end else begin
      state_q <= state_next;
      core_ack <= state_next == CORE_ACK;
    end
  end

  // hold the scheduler during reset and while an access waits
  always_ff @(posedge clk) begin
    iss_hold <= ~rst_n | (rst_q & (state_next == CORE_WAIT));
  end

  // capture the read data, a register above 39 reads zero except the error register
  assign chunk_value = access_addr[10] ? operand_pred : operand_a[64*access_chunk +: 64];
  assign other_value = (access_register == 7'd127) ? {32'd0, error_value} : 64'd0;
  assign read_value = read_done ? chunk_value : other_value;

  assign take_data = read_done | (other_access & ~access_write);

  vrf_clock_gate u_gate_data (
    .clk(clk),
    .enable(take_data),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    core_rdata <= read_value;
  end

`ifndef SYNTHESIS
  // check each registered write and read against the pipeline in its own cycle
  // The checks start at the first reset, since the strobes hold no known value before it. A
  // load's registered hit must equal the hit of that load in L1, so an odd read is cancelled
  // only for a write of its register.
  logic checks_armed = 1'b0;
  logic even_write_met;
  logic odd_write_met;
  logic read_met;

  assign even_write_met = c1_busy | exec_valid[WRITE_ENTRY] | r1_holds_access | (|exec_holds);
  assign odd_write_met = c1_busy | load_valid[WRITE_ENTRY] | l1_holds_access | (|load_holds);
  assign read_met = c1_busy | (access_register[0] ? l1_holds_access | (|load_holds[WRITE_ENTRY:0]) : r1_holds_access | (|exec_holds[WRITE_ENTRY:0]));

  always_ff @(posedge clk) begin
    if (!rst_q) checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed) begin
      assert (!((|debug_write_even) && even_write_met));
      assert (!((|debug_write_odd) && odd_write_met));
      assert (!(inject_mask_read && (c1_busy || c2_busy || r1_granted)));
      assert (!(inject_vector_read && read_met));
      assert (!(rst_q && vector_read_q && access_register[0] && l1_read_hit_q && !l1_holds_access));
    end
  end
`endif

endmodule
