// Small block for the hand-off checks

module mini_block (clk, d, q, scan_en);
  input clk;
  input [1:0] d;
  output q;
  input scan_en;

  wire d_and;
  wire q_n;

  AND2x2_ASAP7_75t_R join_and (.A(d[0]), .B(d[1]), .Y(d_and));
  SDFHx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d_and), .SE(scan_en), .SI(1'b0), .QN(q_n));
  INVx2_ASAP7_75t_R q_inv (.A(q_n), .Y(q));
endmodule
