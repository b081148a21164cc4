// Small slice for the flat timing tests

module mini_slice (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire d_buf;
  wire slice_qn;

  BUFx2_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R in_buf (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R slice_q (.CLK(clk_leaf), .D(d_buf), .QN(slice_qn));
  INVx2_ASAP7_75t_R out_inv (.A(slice_qn), .Y(q));
endmodule
