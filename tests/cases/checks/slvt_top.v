module vrf_top (a, y);
 input a;
 output y;

 BUFx2_ASAP7_75t_SL u_buf (.A(a), .Y(n1));
 INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L u_inv2 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u_inv3 (.A(n3), .Y(n4));
 TAPCELL_ASAP7_75t_L u_tap ();
 vrf_lane u_lane0 (.a(n4), .y(n5));
 vrf_lane u_lane1 (.a(n5), .y(y));
endmodule
