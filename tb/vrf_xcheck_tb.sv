// Farandole-VRF control outputs through both resets, four-state

`timescale 1ns / 1ps

module vrf_xcheck_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real DEBUG_HALF = 2.5;
  localparam real DEBUG_PHASE = 1.7;
  localparam int CORE_RESET = 12;
  localparam int DEBUG_RESET = 2;
  localparam int TRAFFIC_CYCLES = 40;

  // Ports and the design
  `include "vrf_top_ports.svh"

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(DEBUG_PHASE);
    forever begin
      dbg_clk = 1'b1;
      #(DEBUG_HALF) dbg_clk = 1'b0;
      #(DEBUG_HALF);
    end
  end

  // +fault=no_core_reset or +fault=late_core must make the check fail
  string fault = "none";
  string phase = "power-up";
  int clk_edges = 0;
  int debug_edges = 0;
  int core_judged = 0;
  int debug_judged = 0;
  int core_reset_edges = 0;
  int debug_reset_edges = 0;
  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s in %s at %t", reason, phase, $realtime);
    failed = 1;
  endtask

  // Judge the core side from the third clk edge of the power-up rst_n on, and while rst_n is low
  // also its reset values. A sample at an edge shows what the edge before it left.
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > 3) begin
      if ($isunknown(iss_hold)) fail("iss_hold is unknown");
      if ($isunknown(operand_valid)) fail("operand_valid is unknown");
      if ($isunknown(mask_test_valid)) fail("mask_test_valid is unknown");
      core_judged++;
    end
    if (core_reset_edges >= 3) begin
      if (iss_hold !== 1'b1) fail("iss_hold is not 1 during rst_n");
      if (operand_valid !== 1'b0) fail("operand_valid is not 0 during rst_n");
      if (mask_test_valid !== 1'b0) fail("mask_test_valid is not 0 during rst_n");
    end
    core_reset_edges = rst_n === 1'b0 ? core_reset_edges + 1 : 0;
  end

  // judge dbg_ack from the first dbg_clk edge of the power-up dbg_rst_n on
  always @(posedge dbg_clk) begin
    debug_edges++;
    if (debug_edges > 1) begin
      if ($isunknown(dbg_ack)) fail("dbg_ack is unknown");
      debug_judged++;
    end
    if (debug_reset_edges >= 1 && dbg_ack !== 1'b0) fail("dbg_ack is not 0 during dbg_rst_n");
    debug_reset_edges = dbg_rst_n === 1'b0 ? debug_reset_edges + 1 : 0;
  end

  // Core inputs: unknown during rst_n, and every field unknown while its valid is 0
  task automatic core_unknown();
    iss_valid = 1'bx;
    iss_kind = 'x;
    iss_src_a = 'x;
    iss_src_b = 'x;
    iss_src_c = 'x;
    iss_dst = 'x;
    iss_slot = 'x;
    iss_pg = 'x;
    iss_esize = 'x;
    iss_zeroing = 1'bx;
    iss_pn = 'x;
    iss_pm = 'x;
    iss_pd = 'x;
    iss_mask_op = 'x;
    result_grant = 'x;
    result0_slot = 'x;
    result1_slot = 'x;
    result0_data = 'x;
    result1_data = 'x;
    load_valid = 1'bx;
    load_slot = 'x;
    load_data = 'x;
  endtask

  task automatic core_quiet();
    core_unknown();
    iss_valid = 1'b0;
    result_grant = 2'd0;
    load_valid = 1'b0;
  endtask

  // one cycle of random legal traffic: an issue, and sometimes a result or a load return
  task automatic core_traffic();
    core_quiet();
    iss_valid = 1'b1;
    iss_kind = 2'($urandom);
    iss_src_a = 7'($urandom);
    iss_src_b = 7'($urandom);
    iss_src_c = 7'($urandom);
    iss_dst = {6'($urandom), iss_kind == 2'd1};
    iss_slot = 4'($urandom);
    iss_pg = 6'($urandom);
    iss_esize = 2'($urandom);
    iss_zeroing = 1'($urandom);
    iss_pn = 6'($urandom);
    iss_pm = 6'($urandom);
    iss_pd = 6'($urandom);
    iss_mask_op = 4'($urandom % 9);
    if ($urandom % 3 == 0) begin
      result_grant = 2'd1 << ($urandom % 2);
      result0_slot = 4'($urandom);
      result1_slot = 4'($urandom);
      result0_data = {16{$urandom}};
      result1_data = {16{$urandom}};
    end
    if ($urandom % 3 == 0) begin
      load_valid = 1'b1;
      load_slot = 4'($urandom);
      load_data = {16{$urandom}};
    end
  endtask

  // Debug inputs: unknown during dbg_rst_n, fields unknown while no request is raised
  task automatic debug_unknown();
    dbg_req = 1'bx;
    dbg_write = 1'bx;
    dbg_addr = 'x;
    dbg_wdata = 'x;
  endtask

  task automatic debug_quiet();
    debug_unknown();
    dbg_req = 1'b0;
  endtask

  task automatic debug_raise(input bit write, input logic [10:0] address);
    @(negedge dbg_clk);
    dbg_write = write;
    dbg_addr = address;
    dbg_wdata = {$urandom, $urandom};
    dbg_req = 1'b1;
  endtask

  // finish a four-phase access from a raised request
  task automatic debug_finish();
    wait (dbg_ack === 1'b1);
    @(negedge dbg_clk) debug_quiet();
    wait (dbg_ack === 1'b0);
  endtask

  // Drive the core inputs and rst_n from one place: the reset first, then traffic, else quiet.
  // The power-up count is one short because rst_n is already low at the first edge.
  int core_reset_left = CORE_RESET - 1;
  int traffic_left = 0;
  bit core_late = 0;

  always @(negedge clk) begin
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_unknown();
      core_reset_left--;
      core_late = fault == "late_core";
    end else begin
      rst_n = 1'b1;
      if (core_late) begin
        core_late = 0;
      end else if (traffic_left > 0) begin
        core_traffic();
        traffic_left--;
      end else begin
        core_quiet();
      end
    end
  end

  // start rst_n at the next falling edge
  task automatic core_reset();
    @(posedge clk) core_reset_left = CORE_RESET;
  endtask

  task automatic traffic(input int cycles);
    @(posedge clk) traffic_left = cycles;
  endtask

  task automatic traffic_done();
    wait (traffic_left == 0 && core_reset_left == 0);
    @(posedge clk);
  endtask

  // dbg_rst_n for its minimum length, inputs unknown meanwhile
  task automatic debug_reset();
    @(negedge dbg_clk);
    dbg_rst_n = 1'b0;
    debug_unknown();
    repeat (DEBUG_RESET) @(negedge dbg_clk);
    dbg_rst_n = 1'b1;
    debug_quiet();
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    $display("four-state reset check, fault %s", fault);

    // power-up: both resets at their minimum lengths, every other input unknown
    core_unknown();
    debug_unknown();
    if (fault == "no_core_reset") begin
      rst_n = 1'b1;
      core_reset_left = 0;
    end
    traffic(TRAFFIC_CYCLES);
    repeat (DEBUG_RESET) @(posedge dbg_clk);
    @(negedge dbg_clk);
    dbg_rst_n = 1'b1;
    debug_quiet();
    wait (rst_n === 1'b1);
    $display("power-up: resets released at %t", $realtime);

    // traffic and a debug read on the running block
    phase = "traffic";
    debug_raise(1'b0, 11'h400);
    debug_finish();
    traffic_done();
    $display("traffic: %0d cycles and a debug read done at %t", TRAFFIC_CYCLES, $realtime);

    // rst_n alone in traffic, with a debug read waiting
    phase = "rst_n alone";
    traffic(TRAFFIC_CYCLES);
    debug_raise(1'b0, 11'h081);
    repeat (3) @(posedge clk);
    core_reset();
    debug_finish();
    traffic_done();
    $display("rst_n alone: %0d cycles with unknown inputs, the held read answered at %t", CORE_RESET, $realtime);

    // dbg_rst_n alone in traffic during a debug write, then a read in its first cycle after
    phase = "dbg_rst_n alone";
    traffic(TRAFFIC_CYCLES);
    debug_raise(1'b1, 11'h0c3);
    debug_reset();
    dbg_write = 1'b0;
    dbg_addr = 11'h400;
    dbg_req = 1'b1;
    debug_finish();
    traffic_done();
    $display("dbg_rst_n alone: %0d dbg_clk cycles with unknown inputs, the next read answered at %t", DEBUG_RESET,
             $realtime);

    // both resets in traffic with a debug read waiting, rst_n from the first clk edge after dbg_rst_n
    phase = "both resets";
    traffic(TRAFFIC_CYCLES);
    debug_raise(1'b0, 11'h082);
    fork
      debug_reset();
      begin
        @(negedge dbg_clk);
        core_reset();
      end
    join
    debug_raise(1'b0, 11'h400);
    debug_finish();
    traffic_done();
    $display("both resets: released and a read answered at %t", $realtime);

    $display("judged %0d clk edges and %0d dbg_clk edges", core_judged, debug_judged);
    if (core_judged == 0 || debug_judged == 0) fail("no edge was judged");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #3000;
    fail("watchdog: the run did not finish");
    $finish;
  end

endmodule
