// Debug vector accesses against the pipeline in the deciding cycle

`timescale 1ns / 1ps

module vrf_cancel_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real DEBUG_HALF = 2.5;
  localparam real DEBUG_PHASE = 1.7;
  localparam int RESET_CYCLES = 12;
  localparam logic [6:0] MASK_ALL = 7'd5;
  localparam logic [6:0] LOAD_TARGET = 7'd21;
  localparam logic [6:0] RESULT_TARGET = 7'd36;
  localparam logic [6:0] ISSUE_TARGET = 7'd50;
  localparam logic [3:0] LOAD_SLOT = 4'd3;
  localparam logic [3:0] RESULT_SLOT = 4'd9;
  localparam logic [3:0] ISSUE_SLOT = 4'd12;
  localparam logic [3:0] READER_SLOT = 4'd13;
  localparam int SOURCE_RESULT0 = 0;
  localparam int SOURCE_RESULT1 = 1;
  localparam int SOURCE_LOAD = 2;
  localparam int SOURCE_ISSUE = 3;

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

  string test_name;
  int clk_edges = 0;
  int debug_edges = 0;
  int read_cancels = 0;
  int write_cancels = 0;
  logic write_decided = 1'b0;
  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s at %t", reason, $realtime);
    failed = 1;
  endtask

  always @(posedge clk) clk_edges++;
  always @(posedge dbg_clk) debug_edges++;

  // count decided reads that a hit in R1 or L1 cancels, and decided writes not made in the next cycle
  always @(posedge clk) begin
    if (rst_n && dut.u_debug_core.vector_read_q && !dut.u_debug_core.c1_busy && !dut.u_debug_core.inject_vector_read) begin
      read_cancels++;
      $display("read of register %0d cancelled at %t", dut.access_register, $realtime);
    end
    if (rst_n && write_decided && !dut.u_debug_core.vector_written) begin
      write_cancels++;
      $display("write of register %0d cancelled at %t", dut.access_register, $realtime);
    end
    write_decided = rst_n && dut.u_debug_core.vector_write;
  end

  // make one debug access and return the read data
  task automatic debug_access(input logic write, input logic [10:0] address, input logic [63:0] wdata, output logic [63:0] rdata);
    @(negedge dbg_clk);
    dbg_write = write;
    dbg_addr = address;
    dbg_wdata = wdata;
    dbg_req = 1'b1;
    wait (dbg_ack === 1'b1);
    rdata = dbg_rdata;
    @(negedge dbg_clk) dbg_req = 1'b0;
    wait (dbg_ack === 1'b0);
  endtask

  // issue one operation for a cycle
  task automatic issue(input logic [1:0] kind, input logic [6:0] dst, input logic [3:0] slot);
    @(negedge clk);
    iss_valid = 1'b1;
    iss_kind = kind;
    iss_dst = dst;
    iss_src_a = dst;
    iss_src_b = dst;
    iss_src_c = dst;
    iss_slot = slot;
    iss_pg = MASK_ALL[5:0];
    @(negedge clk);
    iss_valid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // put a result, a load or an issue at the pins in the cycle that decides the access
  task automatic meet_decision(input logic write, input int source, input logic [3:0] slot, input logic [511:0] data);
    @(negedge clk);
    while ((write ? dut.u_debug_core.vector_write : dut.u_debug_core.vector_read_next) !== 1'b1) @(negedge clk);
    case (source)
      SOURCE_RESULT0: begin
        result_grant = 2'b01;
        result0_slot = slot;
        result0_data = data;
      end
      SOURCE_RESULT1: begin
        result_grant = 2'b10;
        result1_slot = slot;
        result1_data = data;
      end
      SOURCE_LOAD: begin
        load_valid = 1'b1;
        load_slot = slot;
        load_data = data;
      end
      default: begin
        iss_valid = 1'b1;
        iss_kind = 2'd0;
        iss_dst = ISSUE_TARGET;
        iss_src_a = ISSUE_TARGET;
        iss_src_b = ISSUE_TARGET;
        iss_src_c = ISSUE_TARGET;
        iss_slot = ISSUE_SLOT;
      end
    endcase
    @(negedge clk);
    result_grant = 2'b00;
    load_valid = 1'b0;
    iss_valid = 1'b0;
  endtask

  // Read a register while its write reaches the pins in the cycle that decides the read. The
  // hit in R1 or L1 must cancel the read, which is then made after the write.
  task automatic read_against(input int source, input logic [6:0] register, input logic [3:0] slot, input logic [2:0] chunk);
    logic [511:0] data;
    logic [63:0] rdata;
    int cancelled_before;

    data = {16{$urandom()}};
    cancelled_before = read_cancels;
    fork
      debug_access(1'b0, {1'b0, register, chunk}, '0, rdata);
      meet_decision(1'b0, source, slot, data);
    join
    $display("source %0d, register %0d, chunk %0d: read %h, written %h", source, register, chunk, rdata, data[64*chunk +: 64]);
    if (read_cancels == cancelled_before) fail("the read was not cancelled");
    if (rdata !== data[64*chunk +: 64]) fail("the read did not see the write");
  endtask

  // Write a register while its result or load, or an issue, reaches the pins in the cycle that
  // decides the write. The write must be cancelled and then made after the result or load, so
  // that a read afterwards returns the debug data.
  task automatic write_against(input int source, input logic [6:0] register, input logic [3:0] slot, input logic [2:0] chunk);
    logic [511:0] data;
    logic [63:0] wdata;
    logic [63:0] rdata;
    int cancelled_before;

    data = {16{$urandom()}};
    wdata = {$urandom(), $urandom()};
    cancelled_before = write_cancels;
    fork
      debug_access(1'b1, {1'b0, register, chunk}, wdata, rdata);
      meet_decision(1'b1, source, slot, data);
    join
    debug_access(1'b0, {1'b0, register, chunk}, '0, rdata);
    $display("source %0d, register %0d, chunk %0d: read %h, written %h", source, register, chunk, rdata, wdata);
    if (write_cancels == cancelled_before) fail("the write was not cancelled");
    if (rdata !== wdata) fail("the read did not return the debug write");
  endtask

  // Issue a reader of the register in the cycle before the first decision, and put the register's
  // result at the pins in the cycle of the access, the reader's C2. The reader takes the result, so
  // the access must follow it: a read returns it, and a write replaces it.
  task automatic access_beside_reader(input logic write, input logic [6:0] register, input logic [3:0] slot, input logic [2:0] chunk);
    logic [511:0] data;
    logic [63:0] wdata;
    logic [63:0] rdata;

    data = {16{$urandom()}};
    wdata = {$urandom(), $urandom()};
    fork
      debug_access(write, {1'b0, register, chunk}, wdata, rdata);
      begin
        @(negedge clk);
        while (dut.u_debug_core.copy_fields !== 1'b1) @(negedge clk);
        iss_valid = 1'b1;
        iss_kind = 2'd0;
        iss_dst = ISSUE_TARGET;
        iss_src_a = register;
        iss_src_b = register;
        iss_src_c = register;
        iss_slot = READER_SLOT;
        iss_pg = MASK_ALL[5:0];
        @(negedge clk);
        iss_valid = 1'b0;
        @(negedge clk);
        if ((write ? dut.u_debug_core.vector_written : dut.u_debug_core.inject_vector_read) !== 1'b1)
          fail("the access was not made in the second cycle of iss_hold");
        result_grant = 2'b01;
        result0_slot = slot;
        result0_data = data;
        @(negedge clk);
        result_grant = 2'b00;
      end
      begin
        @(negedge clk);
        while (operand_valid !== 1'b1) @(negedge clk);
        if (operand_a !== data || operand_b !== data || operand_c !== data) fail("the reader did not take the result");
      end
    join
    if (write) debug_access(1'b0, {1'b0, register, chunk}, '0, rdata);
    $display("reader before the access, register %0d, chunk %0d: read %h, expected %h", register, chunk, rdata,
             write ? wdata : data[64*chunk +: 64]);
    if (rdata !== (write ? wdata : data[64*chunk +: 64])) fail("the access did not follow the result that the reader took");
    repeat (20) @(negedge clk);
  endtask

  // power-up: dbg_rst_n sees two dbg_clk edges, rst_n twelve clk edges
  initial begin
    wait (debug_edges == 2);
    @(negedge dbg_clk) dbg_rst_n = 1'b1;
  end

  initial begin
    logic [63:0] unused;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    wait (clk_edges == RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
    $display("run %s: resets released at %t", test_name, $realtime);

    // enable every byte through one mask register
    debug_access(1'b1, {1'b1, MASK_ALL, 3'd0}, '1, unused);

    // a load and a vector operation in flight, each to the register that is read
    if (test_name == "read") begin
      issue(2'd1, LOAD_TARGET, LOAD_SLOT);
      read_against(SOURCE_LOAD, LOAD_TARGET, LOAD_SLOT, 3'd5);
      issue(2'd0, RESULT_TARGET, RESULT_SLOT);
      read_against(SOURCE_RESULT0, RESULT_TARGET, RESULT_SLOT, 3'd2);
      issue(2'd0, RESULT_TARGET, RESULT_SLOT);
      access_beside_reader(1'b0, RESULT_TARGET, RESULT_SLOT, 3'd1);

    // a result on either bus, a load and an issue in the deciding cycle, one lane each
    end else if (test_name == "write") begin
      issue(2'd0, RESULT_TARGET, RESULT_SLOT);
      write_against(SOURCE_RESULT0, RESULT_TARGET, RESULT_SLOT, 3'd0);
      issue(2'd0, RESULT_TARGET, RESULT_SLOT);
      write_against(SOURCE_RESULT1, RESULT_TARGET, RESULT_SLOT, 3'd7);
      issue(2'd1, LOAD_TARGET, LOAD_SLOT);
      write_against(SOURCE_LOAD, LOAD_TARGET, LOAD_SLOT, 3'd3);
      write_against(SOURCE_ISSUE, RESULT_TARGET, 4'd0, 3'd4);
      issue(2'd0, RESULT_TARGET, RESULT_SLOT);
      access_beside_reader(1'b1, RESULT_TARGET, RESULT_SLOT, 3'd0);
    end else begin
      fail({"no test named '", test_name, "' (+test=read or +test=write)"});
    end

    $display("%0d reads and %0d writes cancelled", read_cancels, write_cancels);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #40000;
    fail("watchdog: a debug access was not answered");
    $finish;
  end

endmodule
