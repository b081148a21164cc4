// Flow lookup slice

module fle_slice
  import fle_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_srst_n,

  input  logic [PIPES-1:0]             key_valid,
  output logic [PIPES-1:0]             key_ready,
  input  logic [PIPES*KEY_BITS-1:0]    key_flow,
  input  logic [PIPES*TAG_BITS-1:0]    key_tag,

  output logic [PIPES-1:0]             res_valid,
  output logic [PIPES-1:0]             res_hit,
  output logic [PIPES*INDEX_BITS-1:0]  res_flow_id,
  output logic [PIPES*TAG_BITS-1:0]    res_tag,

  input  logic [159:0]                 seed_value,

  input  logic                         upd_valid,
  output logic                         upd_ready,
  input  logic [2:0]                   upd_op,
  input  logic [BANKS*ADDR_BITS-1:0]   upd_addr,
  input  logic [BANKS*5-1:0]           upd_offset,
  input  logic [BANKS-1:0]             upd_mask,
  input  logic [BANKS*WORD_BITS-1:0]   upd_wdata,
  output logic                         upd_rsp_valid,
  output logic [BANKS*4-1:0]           upd_rsp_counter,
  output logic [BANKS*PTR_BITS-1:0]    upd_rsp_ptr,
  output logic [15:0]                  upd_rsp_fail,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);

  logic                          gated_clk;
  logic                          reset_early;
  logic                          reset;
  logic [159:0]                  seed_q;

  logic [PIPES-1:0]              lane_busy;
  logic [PIPES-1:0]              lane_accepted;
  logic                          busy_q;
  logic [PIPES*BANKS*WORD_BITS-1:0] counter_words;
  logic [PIPES*BANKS*WORD_BITS-1:0] pointer_words;

  logic [15:0]                   agent_ce;
  logic                          agent_we;
  logic [BANKS*ADDR_BITS-1:0]    agent_addr;
  logic [BANKS*WORD_BITS-1:0]    agent_wdata;
  logic                          agent_capture;
  logic                          agent_busy;
  logic                          agent_accepted;

  logic                          march_start;
  logic                          march_bist;
  logic                          march_active;
  logic                          march_we;
  logic [ADDR_BITS-1:0]          march_addr;
  logic                          march_data;
  logic                          march_capture;
  logic                          march_done;
  logic                          march_report;
  logic                          march_report_bist;
  logic [15:0]                   march_fail;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register the reset, first stage on the free clock
  always_ff @(posedge core_clk) begin
    reset_early <= !core_srst_n;
  end

  always_ff @(posedge gated_clk) begin
    reset <= reset_early;
  end

  // Hold the gate open while any stage is busy
  // The root gate sees the clock a whole tree ahead of the registers, so its enable is a
  // register of the last cycle's busy terms plus the free-clock flags that start new work.
  // A busy term is set only from another busy term, so the gate stays open one cycle past
  // the work.
  always_ff @(posedge core_clk) begin
    busy_q <= reset_early || reset || (|lane_busy) || agent_busy || march_active || march_done;
  end

  // Gate the slice clock at its root
  fle_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (reset_early || (|lane_accepted) || agent_accepted || busy_q || test_mode),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold the seeds beside the hash units
  always_ff @(posedge gated_clk) begin
    seed_q <= seed_value;
  end

  // Run one lookup pipeline per lane on its own table copy
  for (genvar lane = 0; lane < PIPES; lane++) begin : g_lane
    fle_slice_lane u_lane (
      .clk           (core_clk),
      .gated_clk     (gated_clk),
      .scan_en       (scan_en),
      .reset_early   (reset_early),
      .reset         (reset),
      .key_valid     (key_valid[lane]),
      .key_ready     (key_ready[lane]),
      .key_flow      (key_flow[KEY_BITS*lane +: KEY_BITS]),
      .key_tag       (key_tag[TAG_BITS*lane +: TAG_BITS]),
      .seed          (seed_q),
      .agent_ce      (agent_ce[8*lane +: 8]),
      .agent_we      (agent_we),
      .agent_addr    (agent_addr),
      .agent_wdata   (agent_wdata),
      .agent_capture (lane == 0 && agent_capture),
      .march_sel     (march_active),
      .march_ce      (march_active),
      .march_we      (march_we),
      .march_addr    (march_addr),
      .march_data    (march_data),
      .march_capture (march_capture),
      .counter_words (counter_words[BANKS*WORD_BITS*lane +: BANKS*WORD_BITS]),
      .pointer_words (pointer_words[BANKS*WORD_BITS*lane +: BANKS*WORD_BITS]),
      .busy          (lane_busy[lane]),
      .accepted      (lane_accepted[lane]),
      .res_valid     (res_valid[lane]),
      .res_hit       (res_hit[lane]),
      .res_flow_id   (res_flow_id[INDEX_BITS*lane +: INDEX_BITS]),
      .res_tag       (res_tag[TAG_BITS*lane +: TAG_BITS])
    );
  end

  // Serve the update engine
  fle_slice_agent u_agent (
    .clk               (core_clk),
    .gated_clk         (gated_clk),
    .scan_en           (scan_en),
    .reset_early       (reset_early),
    .reset             (reset),
    .upd_valid         (upd_valid),
    .upd_op            (upd_op),
    .upd_addr          (upd_addr),
    .upd_offset        (upd_offset),
    .upd_mask          (upd_mask),
    .upd_wdata         (upd_wdata),
    .upd_ready         (upd_ready),
    .key_ready         (key_ready),
    .upd_rsp_valid     (upd_rsp_valid),
    .upd_rsp_counter   (upd_rsp_counter),
    .upd_rsp_ptr       (upd_rsp_ptr),
    .upd_rsp_fail      (upd_rsp_fail),
    .agent_ce          (agent_ce),
    .agent_we          (agent_we),
    .agent_addr        (agent_addr),
    .agent_wdata       (agent_wdata),
    .agent_capture     (agent_capture),
    .counter_words     (counter_words[BANKS*WORD_BITS-1:0]),
    .pointer_words     (pointer_words[BANKS*WORD_BITS-1:0]),
    .march_start       (march_start),
    .march_bist        (march_bist),
    .march_busy        (march_active),
    .march_done        (march_done),
    .march_report      (march_report),
    .march_report_bist (march_report_bist),
    .march_fail        (march_fail),
    .busy              (agent_busy),
    .accepted          (agent_accepted)
  );

  // Clear the tables after reset and on request, test them on request
  fle_slice_march u_march (
    .clk           (gated_clk),
    .reset         (reset),
    .start         (march_start),
    .bist          (march_bist),
    .active        (march_active),
    .access_we     (march_we),
    .access_addr   (march_addr),
    .access_data   (march_data),
    .capture       (march_capture),
    .counter_words (counter_words),
    .pointer_words (pointer_words),
    .done          (march_done),
    .report        (march_report),
    .report_bist   (march_report_bist),
    .fail          (march_fail)
  );

endmodule
