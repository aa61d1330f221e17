module vrf_mask (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire held;

 DFFHQNx1_ASAP7_75t_L bit_reg (.CLK(clk),
    .D(d),
    .QN(held));
 BUFx2_ASAP7_75t_L out_buf (.A(held),
    .Y(q));
endmodule
