module vrf_top (clk, dbg_clk, d, scan_en, scan_in, scan_out);
 input clk;
 input dbg_clk;
 input d;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire [1:0] lane_out;

 SDFHx1_ASAP7_75t_L core_a_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(core_a));
 SDFHx1_ASAP7_75t_L core_b_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(core_a), .QN(scan_out[0]));
 INVx2_ASAP7_75t_L dbg_inv (.A(dbg_clk), .Y(dbg_clk_n));
 SDFHx1_ASAP7_75t_L side_a_reg (.CLK(dbg_clk_n), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 BUFx4_ASAP7_75t_L clkbuf_lane (.A(clk), .Y(lane_clk));
 vrf_lane u_lane0 (.clk(lane_clk), .d(d), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]}), .scan_out(lane_out));
 BUFx2_ASAP7_75t_L scan_out_2 (.A(lane_out[0]), .Y(scan_out[2]));
 assign scan_out[3] = lane_out[1];
endmodule
