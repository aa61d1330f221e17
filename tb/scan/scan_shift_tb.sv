// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 167;
  parameter int MAX_CYCLES = 1024;

  localparam real PERIOD = 10.0;
  localparam int LENGTH_BITS = 12;
  localparam int PARITY_BIT = 12;
  localparam int DOMAIN_BIT = 13;

  logic clk = 1'b0;
  logic dbg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [15:0] chain_table [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES + 2];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;
  int margin;
  int seed;
  bit clk_done;
  bit dbg_done;

  // Resets stay asserted and functional inputs stay low, since shift ignores both.
  vrf_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .dbg_clk(dbg_clk),
    .dbg_rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .iss_valid(1'b0),
    .iss_kind('0),
    .iss_src_a('0),
    .iss_src_b('0),
    .iss_src_c('0),
    .iss_dst('0),
    .iss_slot('0),
    .iss_pg('0),
    .iss_esize('0),
    .iss_zeroing(1'b0),
    .iss_pn('0),
    .iss_pm('0),
    .iss_pd('0),
    .iss_mask_op('0),
    .result_grant('0),
    .result0_slot('0),
    .result0_data('0),
    .result1_slot('0),
    .result1_data('0),
    .load_valid(1'b0),
    .load_slot('0),
    .load_data('0),
    .dbg_req(1'b0),
    .dbg_write(1'b0),
    .dbg_addr('0),
    .dbg_wdata('0),
    .iss_hold(),
    .operand_valid(),
    .operand_a(),
    .operand_b(),
    .operand_c(),
    .operand_pred(),
    .mask_test_valid(),
    .mask_test_flags(),
    .dbg_ack(),
    .dbg_rdata()
  );

  // shift clocks, the debug clock a quarter period behind
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) dbg_clk = ~dbg_clk;
  end

  function automatic int chain_length(int chain);
    return int'(chain_table[chain][LENGTH_BITS-1:0]);
  endfunction

  // check the outputs of one domain after an edge, then drive its next input bits
  task automatic shift_step(bit domain, int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[chain][DOMAIN_BIT] == domain) begin
        if (edges >= chain_length(chain)) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - chain_length(chain) + 1] ^ chain_table[chain][PARITY_BIT])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = edges;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges + 1];
      end
    end
  endtask

  // load the chain table and draw the pattern
  initial begin
    string table_file;
    int longest;
    logic [31:0] state;
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains= table given");
    if (!$value$plusargs("margin=%d", margin)) margin = 16;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) chain_table[chain] = 16'hffff;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[chain] === 16'hffff || chain_length(chain) == 0) $fatal(1, "chain %0d has no length in %s", chain, table_file);
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
    state = 32'h9e3779b9 ^ 32'(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < MAX_CYCLES + 2; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][index] = state[0];
      end
    end
    $display("scan_shift_tb: %0d chains, longest %0d, %0d shift cycles a clock", CHAINS, longest, cycles);
  end

  // shift the core clock chains
  initial begin
    #(PERIOD / 8);
    shift_step(1'b0, 0);
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);
      shift_step(1'b0, edges);
      if (edges % 100 == 0) $display("scan_shift_tb: %0d clk cycles", edges);
    end
    clk_done = 1'b1;
  end

  // shift the debug clock chain
  initial begin
    #(PERIOD / 8);
    shift_step(1'b1, 0);
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge dbg_clk);
      shift_step(1'b1, edges);
    end
    dbg_done = 1'b1;
  end

  // report every chain
  initial begin
    int failed;
    wait (clk_done && dbg_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = chain_table[chain][DOMAIN_BIT] ? "dbg_clk" : "clk";
      if (mismatches[chain] != 0 || compared[chain] < margin) failed++;
      $display("CHAIN %0d length %0d inverted %0d clock %0s compared %0d mismatches %0d first %0d", chain,
               chain_length(chain), chain_table[chain][PARITY_BIT], clock_name,
               compared[chain], mismatches[chain], mismatches[chain] != 0 ? first_mismatch[chain] : -1);
    end
    if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  // stop a hung run
  initial begin
    #(PERIOD * (MAX_CYCLES + 16));
    $fatal(1, "watchdog: shift did not finish");
  end

endmodule
