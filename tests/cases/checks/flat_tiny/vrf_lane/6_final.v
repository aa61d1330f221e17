module vrf_lane (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire stored;

 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(d),
    .QN(stored));
 INVx1_ASAP7_75t_L out_inv (.A(stored),
    .Y(q));
endmodule
