module vrf_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire to_lane1;
 wire to_mask;
 wire to_lane2;
 wire to_lane3;
 wire to_top;
 wire stored;

 vrf_lane u_lane0 (.clk(clk),
    .d(d),
    .q(to_lane1));
 vrf_lane u_lane1 (.clk(clk),
    .d(to_lane1),
    .q(to_mask));
 vrf_mask u_mask (.clk(clk),
    .d(to_mask),
    .q(to_lane2));
 vrf_lane u_lane2 (.clk(clk),
    .d(to_lane2),
    .q(to_lane3));
 vrf_lane u_lane3 (.clk(clk),
    .d(to_lane3),
    .q(to_top));
 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(to_top),
    .QN(stored));
 INVx1_ASAP7_75t_L out_inv (.A(stored),
    .Y(q));
endmodule
