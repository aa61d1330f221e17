module vrf_lane (a, y);
 input a;
 output y;

 BUFx2_ASAP7_75t_SL u_buf (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L u_inv2 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u_inv3 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u_inv4 (.A(n4), .Y(y));
endmodule
