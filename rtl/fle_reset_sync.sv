// Reset synchronizer and pipeline

module fle_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_async,
  output logic [COPIES-1:0] srst_n
);

  logic synced_n;
  logic pipe_n_q;
  logic [COPIES-1:0] copy_n_q;

  // Sample the raw reset
  fle_sync u_sync (
    .clk     (clk),
    .async_in(rst_n_async),
    .sync_out(synced_n)
  );

  // Pipeline to the loads, one last stage per load group
  always_ff @(posedge clk) begin
    pipe_n_q <= synced_n;
    copy_n_q <= {COPIES{pipe_n_q}};
  end

  assign srst_n = copy_n_q;

endmodule
