// Farandole-VRF top-level testbench

`timescale 1ns / 1ps

module vrf_tb;

  // Case image written by model/make_cases.py
  localparam int WORD_BITS = 1664;
  localparam int IMAGE_WORDS = 16384;
  localparam int RESET_CORE = 1;
  localparam int RESET_DEBUG = 2;
  localparam int RESET_BOTH = 3;
  localparam int DEBUG_PERIOD_PS = 5000;
  localparam int TRANSFER_CYCLES = 256;
  localparam int DEBUG_TIMEOUT = 400;
  localparam int HOLD_NEVER = 3;

  typedef struct packed {
    logic [7:0] transfer_cover;
    logic [31:0] completions;
    logic [7:0] powerup_reset;
    logic [7:0] figure;
    logic [31:0] watchdog;
    logic [15:0] debug_phase_ps;
    logic [15:0] command_count;
    logic [15:0] command_base;
    logic [15:0] mask_count;
    logic [15:0] mask_base;
    logic [15:0] vector_count;
    logic [15:0] vector_base;
    logic [15:0] step_count;
    logic [15:0] step_base;
    logic [15:0] version;
  } header_t;

  typedef struct packed {
    logic [3:0] res_held_cycle;
    logic op_held;
    logic res_held;
    logic load_held;
    logic [15:0] repeat_count;
    logic [7:0] debug_reset;
    logic [7:0] core_reset;
    logic [15:0] wait_command;
    logic [1:0] wait_kind;
    logic [31:0] load_seed;
    logic [15:0] load_delay;
    logic [3:0] load_slot;
    logic load_valid;
    logic [31:0] res_seed1;
    logic [31:0] res_seed0;
    logic [15:0] res_delay;
    logic [3:0] res_slot1;
    logic [3:0] res_slot0;
    logic [1:0] res_grant;
    logic window;
    logic [1:0] expect_kind;
    logic [3:0] mask_op;
    logic [5:0] pd;
    logic [5:0] pm;
    logic [5:0] pn;
    logic zeroing;
    logic [1:0] esize;
    logic [5:0] pg;
    logic [3:0] slot;
    logic [6:0] dst;
    logic [6:0] src_c;
    logic [6:0] src_b;
    logic [6:0] src_a;
    logic [1:0] kind;
    logic valid;
  } step_t;

  typedef struct packed {
    logic [7:0] hold_cycles;
    logic reset_anchor;
    logic [3:0] debug_length;
    logic signed [3:0] reset_skew;
    logic [15:0] deadline_step;
    logic deadline_valid;
    logic [7:0] reset_length;
    logic [7:0] reset_offset;
    logic [1:0] reset_domain;
    logic [1:0] hold_extra;
    logic [63:0] expect1;
    logic [63:0] expect0;
    logic [1:0] check;
    logic [63:0] wdata;
    logic [10:0] address;
    logic write;
    logic [15:0] trigger_step;
    logic trigger_next;
  } command_t;

  typedef struct packed {
    logic [3:0] check;
    logic [63:0] pred;
    logic [511:0] c;
    logic [511:0] b;
    logic [511:0] a;
  } vector_expect_t;

  typedef struct packed {
    logic check;
    logic [2:0] flags;
  } mask_expect_t;

  typedef struct packed {
    logic [1:0] grant;
    logic [3:0] slot0;
    logic [3:0] slot1;
    logic [31:0] seed0;
    logic [31:0] seed1;
  } result_event_t;

  typedef struct packed {
    logic [3:0] slot;
    logic [31:0] seed;
  } load_event_t;

  typedef struct {
    int due;
    int issue;
    int index;
    int step;
    bit window;
  } pending_t;

  // Ports and the design
  `include "vrf_top_ports.svh"

  // Run set-up
  logic [WORD_BITS-1:0] image [IMAGE_WORDS];
  header_t header = '0;
  string test_name;
  string case_path;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real debug_phase_ns;
  bit ready = 0;
  bit trace = 0;

  // Shared state of the two clock domains
  typedef enum logic [1:0] {IDLE, WAIT_ACK, WAIT_DROP} master_state_t;
  master_state_t master = IDLE;
  int cycle = 0;
  int debug_cycle = 0;
  int step_position = 0;
  bit stream_started = 0;
  bit [0:4095] command_done = '0;
  bit [0:4095] command_reset_over = '0;
  bit [0:4095] command_core_over = '0;
  bit [0:4095] command_debug_over = '0;
  bit [0:4095] command_paired = '0;
  int active_command = -1;
  int hold_extra = 1;
  bit master_busy = 0;
  int debug_idle = 0;
  bit debug_in_reset = 1;
  int core_arm_count = -1;
  int core_arm_length = 0;
  int core_arm_owner = -1;
  int debug_reset_request = 0;
  int core_reset_left = 0;
  int clk_period_ps = 1111;
  int clk_low_ps = 555;

  // Place of each reset in the transfer of its command, counted from the debug side's first sample
  bit transfer_pending = 0;
  bit transfer_sampled = 0;
  bit transfer_disturbed = 0;
  bit transfer_reference = 0;
  int transfer_clk = 0;
  int transfer_dbg = 0;
  int longest_clk = 0;
  int longest_dbg = 0;
  bit [TRANSFER_CYCLES-1:0] core_hit = '0;
  bit [TRANSFER_CYCLES-1:0] debug_hit = '0;
  bit [TRANSFER_CYCLES-1:0] pair_hit = '0;

  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s (run %s, cycle %0d, step %0d)", reason, test_name, cycle, step_position);
    failed = 1;
    $finish;
  endtask

  initial begin
    integer handle;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    trace = $test$plusargs("trace");
    case_path = {"tests/cases/", test_name, ".hex"};
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: case file %s is missing (run python3 model/make_cases.py)", case_path);
      $finish;
    end
    $fclose(handle);
    $readmemh(case_path, image);
    header = header_t'(image[0][$bits(header_t)-1:0]);
    if (header.version != 16'd1 || header.step_count == 0 || header.command_base + header.command_count > IMAGE_WORDS) begin
      $display("BENCH FAIL: %s is not a case image of this testbench", case_path);
      $finish;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk_period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    clk_low_ps = clk_period_ps - int'($floor(period_ns * 500.0 + 0.5));
    debug_phase_ns = real'(header.debug_phase_ps) / 1000.0;
    core_reset_left = int'(header.powerup_reset) - 1;
    $display("run %s: %0d steps, %0d operand bundles, %0d mask results, %0d debug commands, clk %.3f ns, dbg_clk phase %.3f ns",
             test_name, header.step_count, header.vector_count, header.mask_count, header.command_count,
             period_ns, debug_phase_ns);
    ready = 1;
  end

  // Clocks
  initial begin
    wait (ready);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (ready);
    #(debug_phase_ns);
    forever begin
      dbg_clk = 1'b1;
      #2.5 dbg_clk = 1'b0;
      #2.5;
    end
  end

  // Data generator, as in the model
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [511:0] data512(input logic [31:0] seed);
    logic [511:0] data;
    logic [63:0] word;
    for (int index = 0; index < 8; index++) begin
      word = mix64(({32'd0, seed} * 64'd8 + 64'(index) + 64'd1) * 64'h9E3779B97F4A7C15);
      case (seed[31:28])
        4'd12: word = word & (word >> 7) & (word >> 13);
        4'd13: word = word & 64'h0000FFFF0000FFFF;
        4'd14: word = {8{seed[7:0]}};
        4'd15: word = '0;
        default: ;
      endcase
      data[64*index +: 64] = word;
    end
    return data;
  endfunction

  function automatic logic [511:0] noise512();
    return data512($urandom);
  endfunction

  // Core side: checks, resets and the issue stream
  pending_t vector_queue[$];
  pending_t mask_queue[$];
  result_event_t result_plan [int];
  load_event_t load_plan [int];
  bit [7:0] core_low = 8'hFF;
  int core_reset_owner = -1;
  int repeat_left = 0;
  step_t current = '0;
  int hold_count = 0;
  int vector_next = 0;
  int mask_next = 0;
  int completions = 0;
  int first_completion = -1;
  int last_completion = -1;
  real first_completion_ns = 0.0;
  real last_completion_ns = 0.0;
  int finish_count = 0;
  int issues_under_hold = 0;
  int paused_cycles = 0;
  int hold_cycles = 0;
  int core_resets = 0;
  int resets_before_ack = 0;
  int resets_after_ack = 0;
  int resets_when_idle = 0;
  int aborted_commands = 0;
  step_t held_op = '0;
  result_event_t held_result = '0;
  load_event_t held_load = '0;
  bit held_op_valid = 0;
  bit held_result_valid = 0;
  int held_result_cycle = 0;
  bit held_load_valid = 0;
  int access_hold = 0;
  int timed_accesses = 0;

  // record the cycle of its command's transfer in which a reset began
  function automatic void note_reset(input int owner, input bit core);
    int position;
    if (master != IDLE) transfer_disturbed = 1;
    if (owner < 0 || owner != active_command || !transfer_sampled) return;
    position = core ? cycle - transfer_clk - 1 : debug_cycle - transfer_dbg;
    if (position < 0 || position >= TRANSFER_CYCLES) return;
    if (command_paired[owner]) begin
      if (core) pair_hit[position] = 1'b1;
    end else if (core) begin
      core_hit[position] = 1'b1;
    end else begin
      debug_hit[position] = 1'b1;
    end
  endfunction

  task automatic start_core_reset(input int length, input int owner);
    if (trace) $display("%t cycle %0d: rst_n low for %0d cycles (command %0d)", $realtime, cycle, length, owner);
    core_resets++;
    note_reset(owner, 1'b1);
    if (owner >= 0 && !command_paired[owner]) begin
      if (master == WAIT_ACK) resets_before_ack++;
      else if (master == WAIT_DROP) resets_after_ack++;
      else resets_when_idle++;
    end
    core_reset_left = length;
    core_reset_owner = owner;
    while (vector_queue.size() > 0 && vector_queue[$].due >= cycle + 1) void'(vector_queue.pop_back());
    while (mask_queue.size() > 0 && mask_queue[$].due >= cycle + 1) void'(mask_queue.pop_back());
  endtask

  task automatic check_vector(input int judged);
    vector_expect_t wanted;
    pending_t head;
    if (vector_queue.size() > 0 && vector_queue[0].due < judged)
      fail($sformatf("operand bundle of the issue in cycle %0d never came", vector_queue[0].issue));
    if (!operand_valid) begin
      if (vector_queue.size() > 0 && vector_queue[0].due == judged)
        fail($sformatf("no operand bundle in cycle %0d for the issue of cycle %0d (step %0d)", judged,
                       vector_queue[0].issue, vector_queue[0].step));
      return;
    end
    if (vector_queue.size() == 0 || vector_queue[0].due != judged)
      fail($sformatf("operand_valid in cycle %0d with no operation in its C4", judged));
    head = vector_queue.pop_front();
    wanted = vector_expect_t'(image[header.vector_base + head.index][$bits(vector_expect_t)-1:0]);
    if (wanted.check[0] && operand_a !== wanted.a)
      fail($sformatf("operand_a of the issue in cycle %0d (step %0d): expected %h, got %h", head.issue, head.step,
                     wanted.a, operand_a));
    if (wanted.check[1] && operand_b !== wanted.b)
      fail($sformatf("operand_b of the issue in cycle %0d (step %0d): expected %h, got %h", head.issue, head.step,
                     wanted.b, operand_b));
    if (wanted.check[2] && operand_c !== wanted.c)
      fail($sformatf("operand_c of the issue in cycle %0d (step %0d): expected %h, got %h", head.issue, head.step,
                     wanted.c, operand_c));
    if (wanted.check[3] && operand_pred !== wanted.pred)
      fail($sformatf("operand_pred of the issue in cycle %0d (step %0d): expected %h, got %h", head.issue,
                     head.step, wanted.pred, operand_pred));
    if (head.window) count_completion(judged);
  endtask

  task automatic check_mask(input int judged);
    mask_expect_t wanted;
    pending_t head;
    if (mask_queue.size() > 0 && mask_queue[0].due < judged)
      fail($sformatf("mask result of the issue in cycle %0d never came", mask_queue[0].issue));
    if (!mask_test_valid) begin
      if (mask_queue.size() > 0 && mask_queue[0].due == judged)
        fail($sformatf("no mask_test_valid in cycle %0d for the issue of cycle %0d (step %0d)", judged,
                       mask_queue[0].issue, mask_queue[0].step));
      return;
    end
    if (mask_queue.size() == 0 || mask_queue[0].due != judged)
      fail($sformatf("mask_test_valid in cycle %0d with no mask operation in its C4", judged));
    head = mask_queue.pop_front();
    wanted = mask_expect_t'(image[header.mask_base + head.index][$bits(mask_expect_t)-1:0]);
    if (wanted.check && mask_test_flags !== wanted.flags)
      fail($sformatf("mask_test_flags of the issue in cycle %0d (step %0d): expected %b, got %b", head.issue,
                     head.step, wanted.flags, mask_test_flags));
    if (head.window) count_completion(judged);
  endtask

  task automatic count_completion(input int judged);
    completions++;
    if (first_completion < 0) begin
      first_completion = judged;
      first_completion_ns = $realtime;
    end
    last_completion = judged;
    last_completion_ns = $realtime;
  endtask

  task automatic judge_core(input int judged);
    bit must_be_zero;
    bit open;
    must_be_zero = core_low[3] || core_low[4];
    open = !must_be_zero && (core_low[1] || core_low[2]);
    if (judged < 3 || open) return;
    if (must_be_zero) begin
      if (operand_valid !== 1'b0) fail("operand_valid is not 0 during rst_n");
      if (mask_test_valid !== 1'b0) fail("mask_test_valid is not 0 during rst_n");
    end else begin
      check_vector(judged);
      check_mask(judged);
    end
    if (core_low[0] && core_low[3] && iss_hold !== 1'b1) fail("iss_hold is not 1 during rst_n");
    if (core_low[4:0] == 5'd0 && debug_idle >= 4 && iss_hold !== 1'b0)
      fail("iss_hold is 1 with no debug access pending");
  endtask

  task automatic drive_idle_issue();
    iss_valid <= 1'b0;
    iss_kind <= 2'($urandom);
    iss_src_a <= 7'($urandom);
    iss_src_b <= 7'($urandom);
    iss_src_c <= 7'($urandom);
    iss_dst <= 7'($urandom);
    iss_slot <= 4'($urandom);
    iss_pg <= 6'($urandom);
    iss_esize <= 2'($urandom);
    iss_zeroing <= 1'($urandom);
    iss_pn <= 6'($urandom);
    iss_pm <= 6'($urandom);
    iss_pd <= 6'($urandom);
    iss_mask_op <= 4'($urandom);
  endtask

  task automatic execute(input step_t step);
    int at;
    result_event_t result;
    load_event_t load;
    pending_t entry;
    if (step.valid && iss_hold === 1'b1 && core_reset_left == 0) issues_under_hold++;
    if (step.valid) begin
      iss_valid <= 1'b1;
      iss_kind <= step.kind;
      iss_src_a <= step.src_a;
      iss_src_b <= step.src_b;
      iss_src_c <= step.src_c;
      iss_dst <= step.dst;
      iss_slot <= step.slot;
      iss_pg <= step.pg;
      iss_esize <= step.esize;
      iss_zeroing <= step.zeroing;
      iss_pn <= step.pn;
      iss_pm <= step.pm;
      iss_pd <= step.pd;
      iss_mask_op <= step.mask_op;
    end else begin
      drive_idle_issue();
    end
    if (step.res_grant != 2'd0 && step.res_held) begin
      if (held_result_valid) fail("stimulus: two results held for one debug access");
      held_result.grant = step.res_grant;
      held_result.slot0 = step.res_slot0;
      held_result.slot1 = step.res_slot1;
      held_result.seed0 = step.res_seed0;
      held_result.seed1 = step.res_seed1;
      held_result_cycle = int'(step.res_held_cycle);
      held_result_valid = 1;
    end else if (step.res_grant != 2'd0) begin
      at = cycle + int'(step.res_delay);
      if (result_plan.exists(at)) fail($sformatf("two results planned for cycle %0d", at));
      result.grant = step.res_grant;
      result.slot0 = step.res_slot0;
      result.slot1 = step.res_slot1;
      result.seed0 = step.res_seed0;
      result.seed1 = step.res_seed1;
      result_plan[at] = result;
    end
    if (step.load_valid && step.load_held) begin
      if (held_load_valid) fail("stimulus: two loads held for one debug access");
      held_load.slot = step.load_slot;
      held_load.seed = step.load_seed;
      held_load_valid = 1;
    end else if (step.load_valid) begin
      at = cycle + int'(step.load_delay);
      if (load_plan.exists(at)) fail($sformatf("two loads planned for cycle %0d", at));
      load.slot = step.load_slot;
      load.seed = step.load_seed;
      load_plan[at] = load;
    end
    entry.due = cycle + 4;
    entry.issue = cycle;
    entry.step = step_position;
    entry.window = step.window;
    if (step.expect_kind == 2'd1) begin
      entry.index = vector_next++;
      vector_queue.push_back(entry);
    end
    if (step.expect_kind == 2'd2) begin
      entry.index = mask_next++;
      mask_queue.push_back(entry);
    end
    if (step.core_reset != 8'd0) start_core_reset(int'(step.core_reset), -1);
    if (step.debug_reset != 8'd0) debug_reset_request = int'(step.debug_reset);
  endtask

  task automatic advance_stream();
    step_t step;
    bit paused;
    if (!stream_started || step_position >= int'(header.step_count)) begin
      drive_idle_issue();
      return;
    end
    paused = hold_count > 0 && hold_count > hold_extra && hold_extra != HOLD_NEVER;
    if (paused && core_reset_left == 0) paused_cycles++;
    if (repeat_left == 0) begin
      step = step_t'(image[header.step_base + step_position][$bits(step_t)-1:0]);
      if (step.wait_kind == 2'd1 && !(command_done[step.wait_command] && command_reset_over[step.wait_command])) begin
        drive_idle_issue();
        return;
      end
      if (step.wait_kind == 2'd2 && !command_reset_over[step.wait_command]) begin
        drive_idle_issue();
        return;
      end
      if (paused && core_reset_left == 0) begin
        drive_idle_issue();
        return;
      end
      current = step;
      repeat_left = step.repeat_count == 16'd0 ? 1 : int'(step.repeat_count);
    end else if (paused && core_reset_left == 0) begin
      drive_idle_issue();
      return;
    end
    if (current.op_held) begin
      if (held_op_valid) fail("stimulus: two operations held for one debug access");
      held_op = current;
      held_op_valid = 1;
      drive_idle_issue();
    end else begin
      execute(current);
    end
    repeat_left--;
    if (repeat_left == 0) step_position++;
  endtask

  task automatic drive_returns();
    result_event_t result;
    load_event_t load;
    result_grant <= 2'd0;
    result0_slot <= 4'($urandom);
    result1_slot <= 4'($urandom);
    result0_data <= noise512();
    result1_data <= noise512();
    load_valid <= 1'b0;
    load_slot <= 4'($urandom);
    load_data <= noise512();
    if (result_plan.exists(cycle)) begin
      result = result_plan[cycle];
      result_plan.delete(cycle);
      result_grant <= result.grant;
      result0_slot <= result.slot0;
      result1_slot <= result.slot1;
      result0_data <= data512(result.seed0);
      result1_data <= data512(result.seed1);
    end
    if (load_plan.exists(cycle)) begin
      load = load_plan[cycle];
      load_plan.delete(cycle);
      load_valid <= 1'b1;
      load_slot <= load.slot;
      load_data <= data512(load.seed);
    end
  endtask

  // count the cycles of the longest undisturbed transfer in which each kind of reset began
  task automatic report_transfer_cover();
    int core_count;
    int debug_count;
    int pair_count_hit;
    core_count = 0;
    debug_count = 0;
    pair_count_hit = 0;
    for (int position = 0; position < longest_clk && position < TRANSFER_CYCLES; position++) begin
      core_count += int'(core_hit[position]);
      pair_count_hit += int'(pair_hit[position]);
    end
    for (int position = 0; position < longest_dbg && position < TRANSFER_CYCLES; position++)
      debug_count += int'(debug_hit[position]);
    $display("transfer: %0d clk and %0d dbg_clk cycles; rst_n alone began in %0d of its clk cycles, both resets in %0d, dbg_rst_n alone in %0d of its dbg_clk cycles",
             longest_clk, longest_dbg, core_count, pair_count_hit, debug_count);
    if (header.transfer_cover == 8'd0) return;
    if (longest_clk == 0 || longest_clk > TRANSFER_CYCLES) fail($sformatf("stimulus: no usable transfer length (%0d)", longest_clk));
    if (core_count < longest_clk) fail("stimulus: rst_n alone missed a clk cycle of the transfer");
    if (pair_count_hit < longest_clk) fail("stimulus: both resets missed a clk cycle of the transfer");
    if (debug_count < longest_dbg) fail("stimulus: dbg_rst_n alone missed a dbg_clk cycle of the transfer");
  endtask

  task automatic finish_run();
    real figure;
    if (failed) return;
    if (vector_next != int'(header.vector_count) || mask_next != int'(header.mask_count))
      fail($sformatf("issued %0d of %0d bundles and %0d of %0d mask results", vector_next, header.vector_count,
                     mask_next, header.mask_count));
    if (header.figure != 8'd0) begin
      if (completions != int'(header.completions))
        fail($sformatf("%0d completions in the window, %0d expected", completions, header.completions));
      figure = real'(completions) / real'(last_completion - first_completion + 1);
      $display("window: %0d completions from cycle %0d to %0d", completions, first_completion, last_completion);
      $display("FIGURE window_start_ns %.3f", first_completion_ns);
      $display("FIGURE window_end_ns %.3f", last_completion_ns);
      $display("FIGURE ops_per_cycle %.6f", figure);
    end
    $display("debug port: %0d commands, %0d abandoned by dbg_rst_n, %0d timed, %0d cycles of iss_hold, %0d issues accepted under iss_hold, %0d cycles paused",
             header.command_count, aborted_commands, timed_accesses, hold_cycles, issues_under_hold, paused_cycles);
    $display("resets: %0d of rst_n, %0d pairs of both resets; resets carried by debug commands fell %0d before dbg_ack, %0d after it, %0d after the transfer",
             core_resets, pairs, resets_before_ack, resets_after_ack, resets_when_idle);
    report_transfer_cover();
    if (failed) return;
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk) begin
    bit low_now;
    cycle++;
    judge_core(cycle - 1);

    // count cycles of iss_hold seen while an access is pending
    if (iss_hold === 1'b1 && core_low[2:0] == 3'd0) hold_cycles++;
    if (iss_hold === 1'b1 && master_busy && core_low[2:0] == 3'd0) hold_count++;
    else hold_count = 0;

    // rst_n carried by a debug command
    if (core_arm_count == 0) begin
      start_core_reset(core_arm_length, core_arm_owner);
      core_arm_count = -1;
    end else if (core_arm_count > 0) begin
      core_arm_count--;
    end

    // a rst_n that ended with the last edge
    if (core_reset_left == 0 && core_low[0]) begin
      if (core_reset_owner >= 0) begin
        if (command_paired[core_reset_owner] && !command_debug_over[core_reset_owner])
          fail($sformatf("stimulus: rst_n of command %0d ended before dbg_rst_n saw two dbg_clk edges", core_reset_owner));
        command_core_over[core_reset_owner] = 1;
        command_reset_over[core_reset_owner] = command_debug_over[core_reset_owner];
      end
      core_reset_owner = -1;
      hold_count = 0;
      stream_started = 1;
    end

    advance_stream();
    drive_returns();

    low_now = core_reset_left > 0;
    if (low_now) core_reset_left--;
    rst_n <= !low_now;
    core_low = {core_low[6:0], low_now};

    if (cycle % 4096 == 0)
      $display("cycle %0d: step %0d of %0d, %0d bundles and %0d mask results issued", cycle, step_position,
               header.step_count, vector_next, mask_next);
    if (cycle > int'(header.watchdog)) fail("watchdog: the run did not finish");
    if (master == WAIT_ACK && command.deadline_valid && step_position > int'(command.deadline_step))
      fail($sformatf("debug command %0d got no dbg_ack while the pipeline left its access free cycles", active_command));

    if (stream_started && step_position >= int'(header.step_count) && repeat_left == 0 && result_plan.size() == 0 &&
        load_plan.size() == 0 && !held_op_valid && !held_result_valid && !held_load_valid &&
        vector_queue.size() == 0 && mask_queue.size() == 0 && !master_busy &&
        core_reset_left == 0 && !debug_in_reset && (header.command_count == 0 || command_done[header.command_count - 1])) begin
      finish_count++;
      if (finish_count > 16) finish_run();
    end else begin
      finish_count = 0;
    end
  end

  // Timed debug accesses: the held operation, result or load, and the length of iss_hold
  // iss_hold is sampled halfway through each cycle. On an idle block its first cycle at 1 is the
  // cycle that decides the access. A held result waits for the cycle of iss_hold that its step
  // names, and whatever is held is driven for that cycle alone. The next clock edge samples it as
  // if it had been driven at the last one.
  always @(negedge clk) begin
    if (master == WAIT_ACK && core_low[2:0] == 3'd0 && iss_hold === 1'b1) begin
      if (access_hold == 0 && held_op_valid) begin
        if (iss_valid !== 1'b0) fail("stimulus: the held operation meets an issue");
        if (trace) $display("%t cycle %0d: held operation at the pins", $realtime, cycle);
        execute(held_op);
        held_op_valid = 0;
      end
      if (access_hold == held_result_cycle && held_result_valid) begin
        if (result_grant !== 2'd0) fail("stimulus: the held result meets a planned result");
        if (trace) $display("%t cycle %0d: held result at the pins", $realtime, cycle);
        result_grant <= held_result.grant;
        result0_slot <= held_result.slot0;
        result1_slot <= held_result.slot1;
        result0_data <= data512(held_result.seed0);
        result1_data <= data512(held_result.seed1);
        held_result_valid = 0;
      end
      if (access_hold == 0 && held_load_valid) begin
        if (load_valid !== 1'b0) fail("stimulus: the held load meets a planned load");
        if (trace) $display("%t cycle %0d: held load of slot %0d at the pins", $realtime, cycle, held_load.slot);
        load_valid <= 1'b1;
        load_slot <= held_load.slot;
        load_data <= data512(held_load.seed);
        held_load_valid = 0;
      end
      access_hold++;
    end
  end

  // Debug side: the four-phase master and dbg_rst_n
  bit [7:0] debug_low = 8'hFF;
  int debug_reset_left = 1;
  int debug_arm_count = -1;
  int debug_arm_length = 0;
  int debug_arm_owner = -1;
  int debug_reset_owner = -1;
  int pair_count = -1;
  int pair_owner = -1;
  int anchor_offset = -1;
  int pairs = 0;
  int next_command = 0;
  int wait_cycles = 0;
  logic [63:0] read_data = '0;
  command_t command = '0;

  task automatic drive_idle_debug();
    dbg_write <= 1'($urandom);
    dbg_addr <= 11'($urandom);
    dbg_wdata <= {$urandom, $urandom};
  endtask

  function automatic bit command_ready(input int number);
    command_t candidate;
    if (number >= int'(header.command_count)) return 0;
    // after both resets the next request goes out as soon as dbg_rst_n ends, while rst_n may still be low
    if (number > 0 && !(command_done[number - 1] &&
                        (command_paired[number - 1] ? command_debug_over[number - 1] : command_reset_over[number - 1])))
      return 0;
    candidate = command_t'(image[header.command_base + number][$bits(command_t)-1:0]);
    if (candidate.trigger_next) return 1;
    // a trigger at step 0 raises the request in the first cycle after dbg_rst_n, while rst_n may still be low
    if (candidate.trigger_step == 16'd0) return 1;
    return stream_started && step_position >= int'(candidate.trigger_step);
  endfunction

  // place rst_n relative to the dbg_clk edge after this one, at which dbg_rst_n falls
  task automatic arm_pair();
    longint now_ps;
    longint first;
    longint last;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    first = (now_ps - longint'(clk_low_ps)) / longint'(clk_period_ps) + 1;
    last = (now_ps + longint'(DEBUG_PERIOD_PS) - longint'(clk_low_ps) - 1) / longint'(clk_period_ps);
    debug_arm_length = int'(command.debug_length);
    debug_arm_owner = pair_owner;
    debug_arm_count = 0;
    core_arm_length = int'(command.reset_length);
    core_arm_owner = pair_owner;
    core_arm_count = int'(last - first + 1) + int'(command.reset_skew);
    pair_count = -1;
  endtask

  task automatic start_command(input int number);
    command = command_t'(image[header.command_base + number][$bits(command_t)-1:0]);
    active_command = number;
    hold_extra = int'(command.hold_extra);
    if (trace) $display("%t debug command %0d: write %0d address %h", $realtime, number, command.write, command.address);
    dbg_write <= command.write;
    dbg_addr <= command.address;
    dbg_wdata <= command.wdata;
    dbg_req <= 1'b1;
    master = WAIT_ACK;
    master_busy = 1;
    wait_cycles = 0;
    access_hold = 0;
    transfer_pending = 1;
    transfer_sampled = 0;
    transfer_disturbed = 0;
    // only a transfer on an idle block, out of reset, sets the length to cover
    transfer_reference = command.reset_domain == 2'd0 && !command.trigger_next && stream_started && core_reset_left == 0 &&
                         !debug_in_reset && vector_queue.size() == 0 && mask_queue.size() == 0 && result_plan.size() == 0 &&
                         load_plan.size() == 0;
    command_paired[number] = command.reset_domain == 2'(RESET_BOTH);
    command_core_over[number] = !(command.reset_domain inside {2'(RESET_CORE), 2'(RESET_BOTH)});
    command_debug_over[number] = !(command.reset_domain inside {2'(RESET_DEBUG), 2'(RESET_BOTH)});
    command_reset_over[number] = command.reset_domain == 2'd0;
    if (command.reset_domain == 2'(RESET_CORE)) begin
      core_arm_length = int'(command.reset_length);
      core_arm_owner = number;
      core_arm_count = command.reset_anchor ? -1 : int'(command.reset_offset);
      anchor_offset = command.reset_anchor ? int'(command.reset_offset) : -1;
    end
    if (command.reset_domain == 2'(RESET_DEBUG)) begin
      debug_arm_length = int'(command.reset_length);
      debug_arm_owner = number;
      debug_arm_count = int'(command.reset_offset);
    end
    if (command.reset_domain == 2'(RESET_BOTH)) begin
      pair_owner = number;
      pair_count = int'(command.reset_offset);
      if (pair_count == 0) arm_pair();
    end
  endtask

  task automatic check_read();
    if (command.write || command.check == 2'd0) return;
    if (dbg_rdata === command.expect0) return;
    if (command.check == 2'd2 && dbg_rdata === command.expect1) return;
    if (command.check == 2'd2)
      fail($sformatf("debug read %0d of address %h: expected %h or %h, got %h", active_command, command.address,
                     command.expect0, command.expect1, dbg_rdata));
    fail($sformatf("debug read %0d of address %h: expected %h, got %h", active_command, command.address,
                   command.expect0, dbg_rdata));
  endtask

  task automatic check_hold();
    if (command.hold_cycles == 8'd0) return;
    timed_accesses++;
    if (access_hold != int'(command.hold_cycles))
      fail($sformatf("debug command %0d of address %h: iss_hold lasted %0d cycles, %0d expected", active_command,
                     command.address, access_hold, command.hold_cycles));
  endtask

  task automatic start_debug_reset(input int length, input int owner);
    if (trace) $display("%t dbg_rst_n low for %0d cycles (command %0d, master %s)", $realtime, length, owner, master.name());
    note_reset(owner, 1'b0);
    debug_reset_left = length;
    debug_reset_owner = owner;
    if (owner >= 0 && command_paired[owner]) pairs++;
    if (owner >= 0 && master == WAIT_ACK) resets_before_ack++;
    else if (owner >= 0 && master == WAIT_DROP) resets_after_ack++;
    else if (owner >= 0) resets_when_idle++;
    if (master == WAIT_ACK) aborted_commands++;
    if (master != IDLE) begin
      command_done[active_command] = 1;
      master = IDLE;
      master_busy = 0;
    end
    dbg_req <= 1'b0;
  endtask

  always @(posedge dbg_clk) begin
    bit low_now;
    debug_cycle++;
    if (transfer_pending) begin
      transfer_clk = cycle;
      transfer_dbg = debug_cycle;
      transfer_sampled = 1;
      transfer_pending = 0;
      if (anchor_offset >= 0) core_arm_count = anchor_offset;
      anchor_offset = -1;
    end

    // judge dbg_ack of the cycle that ended
    if (debug_cycle > 1) begin
      if (debug_low[1] && dbg_ack !== 1'b0) fail("dbg_ack is not 0 during dbg_rst_n");
      // the first cycle of a reset is not judged: no edge has sampled it yet
      if (!debug_low[1] && !debug_low[0] && master == IDLE && dbg_ack !== 1'b0) fail("dbg_ack is 1 with no request");
    end

    // dbg_rst_n from a step or carried by a debug command
    if (debug_arm_count == 0) begin
      start_debug_reset(debug_arm_length, debug_arm_owner);
      debug_arm_count = -1;
    end else if (debug_arm_count > 0) begin
      debug_arm_count--;
    end
    if (debug_reset_request != 0) begin
      start_debug_reset(debug_reset_request, -1);
      debug_reset_request = 0;
    end
    if (pair_count > 0) begin
      pair_count--;
      if (pair_count == 0) arm_pair();
    end
    if (debug_reset_left == 0 && debug_low[0] && debug_reset_owner >= 0) begin
      command_debug_over[debug_reset_owner] = 1;
      command_reset_over[debug_reset_owner] = command_core_over[debug_reset_owner];
      debug_reset_owner = -1;
    end
    low_now = debug_reset_left > 0;

    // four-phase handshake
    if (!low_now) begin
      case (master)
        WAIT_ACK: begin
          wait_cycles++;
          if (dbg_ack === 1'b1) begin
            if (trace) $display("%t debug command %0d: dbg_ack", $realtime, active_command);
            check_read();
            check_hold();
            read_data = dbg_rdata;
            dbg_req <= 1'b0;
            drive_idle_debug();
            master = WAIT_DROP;
            wait_cycles = 0;
          end else if (wait_cycles > DEBUG_TIMEOUT) begin
            fail($sformatf("debug command %0d got no dbg_ack", active_command));
          end
        end
        WAIT_DROP: begin
          wait_cycles++;
          if (dbg_ack === 1'b1 && !command.write && dbg_rdata !== read_data)
            fail($sformatf("dbg_rdata of debug command %0d changed while dbg_ack was 1", active_command));
          if (dbg_ack === 1'b0) begin
            if (trace) $display("%t debug command %0d: done", $realtime, active_command);
            if (transfer_reference && !transfer_disturbed) begin
              if (cycle - transfer_clk > longest_clk) longest_clk = cycle - transfer_clk;
              if (debug_cycle - transfer_dbg > longest_dbg) longest_dbg = debug_cycle - transfer_dbg;
            end
            command_done[active_command] = 1;
            master = IDLE;
            master_busy = 0;
          end else if (wait_cycles > DEBUG_TIMEOUT) begin
            fail($sformatf("dbg_ack of debug command %0d never fell", active_command));
          end
        end
        default: ;
      endcase
      if (master == IDLE) begin
        if (command_ready(next_command)) begin
          start_command(next_command);
          next_command++;
        end else begin
          drive_idle_debug();
        end
      end
    end else begin
      drive_idle_debug();
    end

    if (low_now) debug_reset_left--;
    dbg_rst_n <= !low_now;
    debug_in_reset = low_now;
    debug_low = {debug_low[6:0], low_now};
    if (master == IDLE && !low_now) debug_idle++;
    else debug_idle = 0;
  end

endmodule
