// Bad case for the threshold share: 3 of 5 cells are SLVT
module fle_slice (core_clk, a, y);
 input core_clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(n3), .QN(y));
 TAPCELL_ASAP7_75t_L u_tap ();
 BUFx2_ASAP7_75t_L u_buf1 (.A(a), .Y());
endmodule
