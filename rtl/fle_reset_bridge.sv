// FIFO reset handshake between the clock domains

module fle_reset_bridge (
  input  logic core_clk,
  input  logic core_srst_n,
  output logic core_hold,
  output logic core_flush,
  input  logic cfg_clk,
  input  logic cfg_srst_n,
  output logic cfg_hold,
  output logic cfg_flush
);

  logic core_req_q;
  logic cfg_req_q;
  logic core_flushed_q;
  logic cfg_flushed_q;
  logic cfg_sees_core_req;
  logic core_sees_cfg_req;
  logic core_sees_ack;
  logic cfg_sees_ack;

  // Carry each request across and return it as the acknowledge
  fle_sync u_core_req_sync (
    .clk     (cfg_clk),
    .async_in(core_req_q),
    .sync_out(cfg_sees_core_req)
  );

  fle_sync u_core_ack_sync (
    .clk     (core_clk),
    .async_in(cfg_sees_core_req),
    .sync_out(core_sees_ack)
  );

  fle_sync u_cfg_req_sync (
    .clk     (core_clk),
    .async_in(cfg_req_q),
    .sync_out(core_sees_cfg_req)
  );

  fle_sync u_cfg_ack_sync (
    .clk     (cfg_clk),
    .async_in(core_sees_cfg_req),
    .sync_out(cfg_sees_ack)
  );

  // Flush the pointers
  // A resetting side clears its own pointers only once the far side holds, and keeps its
  // request up one cycle longer, so that the far side cannot see a stale pointer.
  assign core_flush = (core_req_q && core_sees_ack) || core_sees_cfg_req;
  assign cfg_flush = (cfg_req_q && cfg_sees_ack) || cfg_sees_core_req;

  always_ff @(posedge core_clk) begin
    core_flushed_q <= core_req_q && core_sees_ack;
    core_req_q <= !core_srst_n || (core_req_q && !(core_sees_ack && core_flushed_q));
  end

  always_ff @(posedge cfg_clk) begin
    cfg_flushed_q <= cfg_req_q && cfg_sees_ack;
    cfg_req_q <= !cfg_srst_n || (cfg_req_q && !(cfg_sees_ack && cfg_flushed_q));
  end

  // Hold both ports closed from the first cycle of either request
  assign core_hold = !core_srst_n || core_req_q || core_sees_ack || core_sees_cfg_req;
  assign cfg_hold = !cfg_srst_n || cfg_req_q || cfg_sees_ack || cfg_sees_core_req;

endmodule
