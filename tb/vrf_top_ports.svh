// Farandole-VRF ports and design under test

logic clk = 1'b0;
logic dbg_clk = 1'b0;
logic rst_n = 1'b0;
logic dbg_rst_n = 1'b0;
logic iss_valid = 1'b0;
logic [1:0] iss_kind = '0;
logic [6:0] iss_src_a = '0;
logic [6:0] iss_src_b = '0;
logic [6:0] iss_src_c = '0;
logic [6:0] iss_dst = '0;
logic [3:0] iss_slot = '0;
logic [5:0] iss_pg = '0;
logic [1:0] iss_esize = '0;
logic iss_zeroing = 1'b0;
logic [5:0] iss_pn = '0;
logic [5:0] iss_pm = '0;
logic [5:0] iss_pd = '0;
logic [3:0] iss_mask_op = '0;
logic iss_hold;
logic load_valid = 1'b0;
logic [3:0] load_slot = '0;
logic [511:0] load_data = '0;
logic mask_test_valid;
logic [2:0] mask_test_flags;
logic operand_valid;
logic [511:0] operand_a;
logic [511:0] operand_b;
logic [511:0] operand_c;
logic [63:0] operand_pred;
logic [511:0] result0_data = '0;
logic [3:0] result0_slot = '0;
logic [511:0] result1_data = '0;
logic [3:0] result1_slot = '0;
logic [1:0] result_grant = '0;
logic dbg_req = 1'b0;
logic dbg_write = 1'b0;
logic [10:0] dbg_addr = '0;
logic [63:0] dbg_wdata = '0;
logic dbg_ack;
logic [63:0] dbg_rdata;
logic scan_en = 1'b0;
logic test_mode = 1'b0;
logic [166:0] scan_in = '0;
logic [166:0] scan_out;

vrf_top dut (
  .clk(clk),
  .rst_n(rst_n),
  .dbg_clk(dbg_clk),
  .dbg_rst_n(dbg_rst_n),
  .iss_valid(iss_valid),
  .iss_kind(iss_kind),
  .iss_src_a(iss_src_a),
  .iss_src_b(iss_src_b),
  .iss_src_c(iss_src_c),
  .iss_dst(iss_dst),
  .iss_slot(iss_slot),
  .iss_pg(iss_pg),
  .iss_esize(iss_esize),
  .iss_zeroing(iss_zeroing),
  .iss_pn(iss_pn),
  .iss_pm(iss_pm),
  .iss_pd(iss_pd),
  .iss_mask_op(iss_mask_op),
  .iss_hold(iss_hold),
  .load_valid(load_valid),
  .load_slot(load_slot),
  .load_data(load_data),
  .mask_test_valid(mask_test_valid),
  .mask_test_flags(mask_test_flags),
  .operand_valid(operand_valid),
  .operand_a(operand_a),
  .operand_b(operand_b),
  .operand_c(operand_c),
  .operand_pred(operand_pred),
  .result0_data(result0_data),
  .result0_slot(result0_slot),
  .result1_data(result1_data),
  .result1_slot(result1_slot),
  .result_grant(result_grant),
  .dbg_req(dbg_req),
  .dbg_write(dbg_write),
  .dbg_addr(dbg_addr),
  .dbg_wdata(dbg_wdata),
  .dbg_ack(dbg_ack),
  .dbg_rdata(dbg_rdata),
  .scan_en(scan_en),
  .test_mode(test_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
