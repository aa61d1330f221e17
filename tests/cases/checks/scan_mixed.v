module vrf_top (clk, dbg_clk, d, scan_en, scan_in, scan_out);
 input clk;
 input dbg_clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 SDFHx1_ASAP7_75t_L core_a_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(core_a));
 SDFHx1_ASAP7_75t_L core_b_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(core_a), .QN(core_b));
 SDFHx1_ASAP7_75t_L side_a_reg (.CLK(dbg_clk), .D(d), .SE(scan_en), .SI(core_b), .QN(side_a));
 assign scan_out[0] = side_a;
 SDFHx1_ASAP7_75t_L side_b_reg (.CLK(dbg_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
