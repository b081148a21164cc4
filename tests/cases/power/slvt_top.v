// Bad case for the threshold share: the top's own cells, one of two SLVT
module fle_top (core_clk, a, y);
 input core_clk;
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_L u_inv1 (.A(n1), .Y(y));
 fle_slice u_slice0 (.core_clk(core_clk), .a(a), .y());
endmodule
