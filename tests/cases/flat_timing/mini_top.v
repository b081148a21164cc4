// Small top with two slices for the flat timing tests

module mini_top (core_clk, key_in, res_out);
  input core_clk;
  input key_in;
  output res_out;

  wire clk_root;
  wire key_qn;
  wire slice_d;
  wire result_0;
  wire result_1;
  wire both;
  wire res_qn;

  BUFx2_ASAP7_75t_R clk_buf (.A(core_clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R key_q (.CLK(clk_root), .D(key_in), .QN(key_qn));
  INVx2_ASAP7_75t_R key_inv (.A(key_qn), .Y(slice_d));
  mini_slice u_slice0 (.clk(clk_root), .d(slice_d), .q(result_0));
  mini_slice u_slice1 (.clk(clk_root), .d(slice_d), .q(result_1));
  AND2x2_ASAP7_75t_R join_and (.A(result_0), .B(result_1), .Y(both));
  DFFHQNx1_ASAP7_75t_R res_q (.CLK(clk_root), .D(both), .QN(res_qn));
  INVx2_ASAP7_75t_R res_inv (.A(res_qn), .Y(res_out));
endmodule
