// Flow lookup engine top level

module fle_top
  import fle_top_pkg::*;
(
  input  logic            core_clk,
  input  logic            cfg_clk,
  input  logic            core_rst_n,
  input  logic            cfg_rst_n,

  input  logic [7:0]      key_valid,
  output logic [7:0]      key_ready,
  input  logic [2559:0]   key_flow,
  input  logic [127:0]    key_tag,
  output logic [7:0]      res_valid,
  output logic [7:0]      res_hit,
  output logic [103:0]    res_flow_id,
  output logic [127:0]    res_tag,

  input  logic [63:0]     cfg_in_tdata,
  input  logic            cfg_in_tvalid,
  input  logic            cfg_in_tlast,
  output logic            cfg_in_tready,
  output logic [63:0]     cfg_out_tdata,
  output logic            cfg_out_tvalid,
  output logic            cfg_out_tlast,
  input  logic            cfg_out_tready,

  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [35:0]     scan_in,
  output logic [35:0]     scan_out
);

  logic [4:0]   core_srst_n;
  logic         cfg_srst_n;
  logic         core_hold;
  logic         core_flush;
  logic         cfg_hold;
  logic         cfg_flush;

  command_t     cmd_load;
  command_t     cmd_wdata;
  logic         cmd_push;
  logic         cmd_full;
  logic         cmd_pop;
  logic         cmd_empty;
  command_t     cmd_rdata;

  logic         rsp_push;
  logic [63:0]  rsp_wdata;
  logic         rsp_full;
  logic         rsp_pop;
  logic         rsp_empty;
  logic [63:0]  rsp_rdata;

  logic [639:0] seed_value;
  logic         engine_busy;
  logic         req_valid;
  logic [1:0]   req_slice;
  logic [2:0]   req_op;
  logic [31:0]  req_addr;
  logic [19:0]  req_offset;
  logic [3:0]   req_mask;
  logic [511:0] req_wdata;

  logic         loc_valid;
  logic [1:0]   loc_slice;
  logic         loc_write;
  logic [10:0]  loc_addr;
  locator_t     loc_wdata;
  logic         loc_rdata_valid;
  locator_t     loc_rdata;
  logic         seq_start;
  logic         seq_march;
  logic [3:0]   seq_mask;
  logic         seq_done;
  logic [1:0]   seq_fail;

  // Gated clocks of the bus and result registers
  logic         request_clk;
  logic         answer_clk;
  logic [3:0]   slice_open_q;
  logic [3:0]   slice_request_clk;
  logic [3:0]   slice_answer_clk;

  // Request stage beside the engine
  logic         req_valid_q;
  logic [1:0]   req_slice_q;
  logic [2:0]   req_op_q;
  logic [31:0]  req_addr_q;
  logic [19:0]  req_offset_q;
  logic [3:0]   req_mask_q;
  logic [511:0] req_wdata_q;

  // Slice request registers, north side
  // Arrays with a gated clock per element are packed, so that they are not
  // inferred as a memory with several write clocks.
  logic [3:0]   upd_valid_q;
  logic [3:0][2:0]   upd_op_q;
  logic [3:0][31:0]  upd_addr_q;
  logic [3:0][19:0]  upd_offset_q;
  logic [3:0][3:0]   upd_mask_q;
  logic [3:0][511:0] upd_wdata_q;

  // Slice answers and their registers
  logic [3:0]   upd_ready;
  logic [3:0]   upd_rsp_valid;
  logic [15:0]  upd_rsp_counter [4];
  logic [463:0] upd_rsp_ptr [4];
  logic [15:0]  upd_rsp_fail [4];
  logic [3:0]   upd_ready_q;
  logic [3:0]   upd_rsp_valid_q;
  logic [3:0][15:0]  upd_rsp_counter_q;
  logic [3:0][463:0] upd_rsp_ptr_q;
  logic [3:0][15:0]  upd_rsp_fail_q;
  logic [3:0]   agent_ready_q;
  logic         agent_rsp_valid_q;
  logic [15:0]  agent_counter_q;
  logic [463:0] agent_ptr_q;
  logic [15:0]  agent_fail_q;

  logic [1:0]   slice_res_valid [4];
  logic [1:0]   slice_res_hit [4];
  logic [21:0]  slice_flow_id [4];
  logic [31:0]  slice_res_tag [4];
  logic [1:0]   result_valid_q [4];
  logic [3:0][1:0]   result_hit_q;
  logic [3:0][21:0]  result_flow_id_q;
  logic [3:0][31:0]  result_tag_q;

  // Reset synchronizers, core copy 0 for the top and copies 1 to 4 for the slices
  fle_reset_sync #(.COPIES(5)) u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .srst_n     (core_srst_n)
  );

  fle_reset_sync #(.COPIES(1)) u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_async(cfg_rst_n),
    .srst_n     (cfg_srst_n)
  );

  fle_reset_bridge u_fifo_reset (
    .core_clk   (core_clk),
    .core_srst_n(core_srst_n[0]),
    .core_hold  (core_hold),
    .core_flush (core_flush),
    .cfg_clk    (cfg_clk),
    .cfg_srst_n (cfg_srst_n),
    .cfg_hold   (cfg_hold),
    .cfg_flush  (cfg_flush)
  );

  // Configuration side
  fle_cfg_decoder u_decoder (
    .clk      (cfg_clk),
    .srst_n   (cfg_srst_n),
    .hold     (cfg_hold),
    .tdata    (cfg_in_tdata),
    .tvalid   (cfg_in_tvalid),
    .tlast    (cfg_in_tlast),
    .tready   (cfg_in_tready),
    .fifo_load(cmd_load),
    .fifo_data(cmd_wdata),
    .fifo_push(cmd_push),
    .fifo_full(cmd_full)
  );

  fle_fifo_async #(.WIDTH(COMMAND_BITS), .DEPTH(4)) u_cmd_fifo (
    .wr_clk  (cfg_clk),
    .wr_flush(cfg_flush),
    .wr_load (cmd_load),
    .wr_data (cmd_wdata),
    .wr_push (cmd_push),
    .wr_full (cmd_full),
    .rd_clk  (core_clk),
    .rd_flush(core_flush),
    .rd_pop  (cmd_pop),
    .rd_empty(cmd_empty),
    .rd_data (cmd_rdata)
  );

  fle_fifo_async #(.WIDTH(64), .DEPTH(4)) u_rsp_fifo (
    .wr_clk  (core_clk),
    .wr_flush(core_flush),
    .wr_load ({64{rsp_push}}),
    .wr_data (rsp_wdata),
    .wr_push (rsp_push),
    .wr_full (rsp_full),
    .rd_clk  (cfg_clk),
    .rd_flush(cfg_flush),
    .rd_pop  (rsp_pop),
    .rd_empty(rsp_empty),
    .rd_data (rsp_rdata)
  );

  fle_cfg_output u_output (
    .clk       (cfg_clk),
    .srst_n    (cfg_srst_n),
    .hold      (cfg_hold),
    .fifo_empty(rsp_empty),
    .fifo_data (rsp_rdata),
    .fifo_pop  (rsp_pop),
    .tdata     (cfg_out_tdata),
    .tvalid    (cfg_out_tvalid),
    .tready    (cfg_out_tready)
  );

  assign cfg_out_tlast = cfg_out_tvalid;

  // Update engine and locators
  fle_engine u_engine (
    .clk              (core_clk),
    .srst_n           (core_srst_n[0]),
    .hold             (core_hold),
    .scan_en          (scan_en),
    .busy             (engine_busy),
    .slice_open       (slice_open_q),
    .cmd_empty        (cmd_empty),
    .cmd_data         (cmd_rdata),
    .cmd_pop          (cmd_pop),
    .rsp_full         (rsp_full),
    .rsp_push         (rsp_push),
    .rsp_data         (rsp_wdata),
    .seed_value       (seed_value),
    .req_valid        (req_valid),
    .req_slice        (req_slice),
    .req_op           (req_op),
    .req_addr         (req_addr),
    .req_offset       (req_offset),
    .req_mask         (req_mask),
    .req_wdata        (req_wdata),
    .agent_ready      (agent_ready_q),
    .agent_rsp_valid  (agent_rsp_valid_q),
    .agent_rsp_counter(agent_counter_q),
    .agent_rsp_ptr    (agent_ptr_q),
    .agent_rsp_fail   (agent_fail_q),
    .loc_valid        (loc_valid),
    .loc_slice        (loc_slice),
    .loc_write        (loc_write),
    .loc_addr         (loc_addr),
    .loc_wdata        (loc_wdata),
    .loc_rdata_valid  (loc_rdata_valid),
    .loc_rdata        (loc_rdata),
    .seq_start        (seq_start),
    .seq_march        (seq_march),
    .seq_mask         (seq_mask),
    .seq_done         (seq_done),
    .seq_fail         (seq_fail)
  );

  fle_locator u_locator (
    .clk            (core_clk),
    .srst_n         (core_srst_n[0]),
    .scan_en        (scan_en),
    .access_open    (engine_busy),
    .access_valid   (loc_valid),
    .access_slice   (loc_slice),
    .access_write   (loc_write),
    .access_addr    (loc_addr),
    .access_wdata   (loc_wdata),
    .rdata_valid    (loc_rdata_valid),
    .rdata          (loc_rdata),
    .seq_start      (seq_start),
    .seq_march      (seq_march),
    .seq_mask       (seq_mask),
    .seq_done       (seq_done),
    .seq_fail       (seq_fail)
  );

  // Register the request beside the engine
  // The slices are up to 400 um away, so the request takes a cycle of its own
  // to cross the north strip.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n[0]) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
    end
  end

  // Gate the request and answer registers beside the engine
  // The engine raises requests and reads answers only outside S_IDLE, so both
  // gates follow engine_busy.
  fle_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  fle_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  // Load without an enable, which would fan out across the whole request
  always_ff @(posedge request_clk) begin
    req_slice_q <= req_slice;
    req_op_q <= req_op;
    req_addr_q <= req_addr;
    req_offset_q <= req_offset;
    req_mask_q <= req_mask;
    req_wdata_q <= req_wdata;
  end

  // Register requests per slice
  always_ff @(posedge core_clk) begin
    if (!core_srst_n[0]) begin
      upd_valid_q <= '0;
    end else begin
      upd_valid_q <= req_valid_q ? 4'b0001 << req_slice_q : 4'b0000;
    end
  end

  // Open each slice's bus registers from a register beside the slice
  // The engine is up to 400 um away, too far for a clock gate enable. A request reaches
  // upd_*_q two edges after the engine raises it, so this copy of the state, one edge old,
  // still opens the gate in time. Reset also opens it, so that the seed copies load
  // the cleared seed_q.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_open_q[s] <= !core_srst_n[0] || (engine_busy && req_slice == 2'(s));
    end
  end

  always_ff @(posedge core_clk) begin
    upd_ready_q <= upd_ready;
    upd_rsp_valid_q <= upd_rsp_valid;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice_bus
    // Gate each slice's request registers
    fle_clock_gate u_request_gate (
      .clk         (core_clk),
      .enable      (slice_open_q[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_request_clk[s])
    );

    // Load without an enable, because a slice reads the data only with its valid bit
    always_ff @(posedge slice_request_clk[s]) begin
      upd_op_q[s] <= req_op_q;
      upd_addr_q[s] <= req_addr_q;
      upd_offset_q[s] <= req_offset_q;
      upd_mask_q[s] <= req_mask_q;
      upd_wdata_q[s] <= req_wdata_q;
    end

    // Register the answers beside each slice
    // The gate opens for the response pulse, for the cycle after it to load the zeros
    // back for the OR beside the engine, and during reset.
    fle_clock_gate u_answer_gate (
      .clk         (core_clk),
      .enable      (upd_rsp_valid[s] || upd_rsp_valid_q[s] || !core_srst_n[s + 1]),
      .test_enable (scan_en),
      .gated_clk   (slice_answer_clk[s])
    );

    always_ff @(posedge slice_answer_clk[s]) begin
      upd_rsp_counter_q[s] <= upd_rsp_counter[s];
      upd_rsp_ptr_q[s] <= upd_rsp_ptr[s];
      upd_rsp_fail_q[s] <= upd_rsp_fail[s];
    end
  end

  // Merge the answers beside the engine
  // A slice drives zero data outside its response pulse, so the four are ORed.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n[0]) begin
      agent_rsp_valid_q <= 1'b0;
    end else begin
      agent_rsp_valid_q <= |upd_rsp_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    agent_ready_q <= upd_ready_q;
  end

  always_ff @(posedge answer_clk) begin
    agent_counter_q <= upd_rsp_counter_q[0] | upd_rsp_counter_q[1] | upd_rsp_counter_q[2] | upd_rsp_counter_q[3];
    agent_ptr_q <= upd_rsp_ptr_q[0] | upd_rsp_ptr_q[1] | upd_rsp_ptr_q[2] | upd_rsp_ptr_q[3];
    agent_fail_q <= upd_rsp_fail_q[0] | upd_rsp_fail_q[1] | upd_rsp_fail_q[2] | upd_rsp_fail_q[3];
  end

  // Slices
  fle_slice u_slice0 (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n[1]),
    .key_valid      (key_valid[1:0]),
    .key_ready      (key_ready[1:0]),
    .key_flow       (key_flow[639:0]),
    .key_tag        (key_tag[31:0]),
    .res_valid      (slice_res_valid[0]),
    .res_hit        (slice_res_hit[0]),
    .res_flow_id    (slice_flow_id[0]),
    .res_tag        (slice_res_tag[0]),
    .seed_value     (seed_value[159:0]),
    .upd_valid      (upd_valid_q[0]),
    .upd_ready      (upd_ready[0]),
    .upd_op         (upd_op_q[0]),
    .upd_addr       (upd_addr_q[0]),
    .upd_offset     (upd_offset_q[0]),
    .upd_mask       (upd_mask_q[0]),
    .upd_wdata      (upd_wdata_q[0]),
    .upd_rsp_valid  (upd_rsp_valid[0]),
    .upd_rsp_counter(upd_rsp_counter[0]),
    .upd_rsp_ptr    (upd_rsp_ptr[0]),
    .upd_rsp_fail   (upd_rsp_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  fle_slice u_slice1 (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n[2]),
    .key_valid      (key_valid[3:2]),
    .key_ready      (key_ready[3:2]),
    .key_flow       (key_flow[1279:640]),
    .key_tag        (key_tag[63:32]),
    .res_valid      (slice_res_valid[1]),
    .res_hit        (slice_res_hit[1]),
    .res_flow_id    (slice_flow_id[1]),
    .res_tag        (slice_res_tag[1]),
    .seed_value     (seed_value[319:160]),
    .upd_valid      (upd_valid_q[1]),
    .upd_ready      (upd_ready[1]),
    .upd_op         (upd_op_q[1]),
    .upd_addr       (upd_addr_q[1]),
    .upd_offset     (upd_offset_q[1]),
    .upd_mask       (upd_mask_q[1]),
    .upd_wdata      (upd_wdata_q[1]),
    .upd_rsp_valid  (upd_rsp_valid[1]),
    .upd_rsp_counter(upd_rsp_counter[1]),
    .upd_rsp_ptr    (upd_rsp_ptr[1]),
    .upd_rsp_fail   (upd_rsp_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  fle_slice u_slice2 (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n[3]),
    .key_valid      (key_valid[5:4]),
    .key_ready      (key_ready[5:4]),
    .key_flow       (key_flow[1919:1280]),
    .key_tag        (key_tag[95:64]),
    .res_valid      (slice_res_valid[2]),
    .res_hit        (slice_res_hit[2]),
    .res_flow_id    (slice_flow_id[2]),
    .res_tag        (slice_res_tag[2]),
    .seed_value     (seed_value[479:320]),
    .upd_valid      (upd_valid_q[2]),
    .upd_ready      (upd_ready[2]),
    .upd_op         (upd_op_q[2]),
    .upd_addr       (upd_addr_q[2]),
    .upd_offset     (upd_offset_q[2]),
    .upd_mask       (upd_mask_q[2]),
    .upd_wdata      (upd_wdata_q[2]),
    .upd_rsp_valid  (upd_rsp_valid[2]),
    .upd_rsp_counter(upd_rsp_counter[2]),
    .upd_rsp_ptr    (upd_rsp_ptr[2]),
    .upd_rsp_fail   (upd_rsp_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  fle_slice u_slice3 (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n[4]),
    .key_valid      (key_valid[7:6]),
    .key_ready      (key_ready[7:6]),
    .key_flow       (key_flow[2559:1920]),
    .key_tag        (key_tag[127:96]),
    .res_valid      (slice_res_valid[3]),
    .res_hit        (slice_res_hit[3]),
    .res_flow_id    (slice_flow_id[3]),
    .res_tag        (slice_res_tag[3]),
    .seed_value     (seed_value[639:480]),
    .upd_valid      (upd_valid_q[3]),
    .upd_ready      (upd_ready[3]),
    .upd_op         (upd_op_q[3]),
    .upd_addr       (upd_addr_q[3]),
    .upd_offset     (upd_offset_q[3]),
    .upd_mask       (upd_mask_q[3]),
    .upd_wdata      (upd_wdata_q[3]),
    .upd_rsp_valid  (upd_rsp_valid[3]),
    .upd_rsp_counter(upd_rsp_counter[3]),
    .upd_rsp_ptr    (upd_rsp_ptr[3]),
    .upd_rsp_fail   (upd_rsp_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // Register the results above each slice
  // The results cross about 200 um of north strip to their ports, more than the wire's
  // share of a cycle allows, so the spare cycle of the latency limit is spent here. The
  // fields are reset by the slice's own reset copy, because a lane's fields must be 0
  // whenever its valid bit is 0.
  for (genvar s = 0; s < 4; s++) begin : g_result_regs
    always_ff @(posedge core_clk) begin
      if (!core_srst_n[s + 1]) begin
        result_valid_q[s] <= '0;
      end else begin
        result_valid_q[s] <= slice_res_valid[s];
      end
    end

    // Keep the result fields on the free clock. A gate enabled by the slice's
    // result valid missed setup at its enable by 29 ps in run top-25, because
    // that valid leaves the slice late in the cycle.
    always_ff @(posedge core_clk) begin
      if (!core_srst_n[s + 1]) begin
        result_hit_q[s] <= '0;
        result_flow_id_q[s] <= '0;
        result_tag_q[s] <= '0;
      end else begin
        result_hit_q[s] <= slice_res_hit[s];
        result_flow_id_q[s] <= slice_flow_id[s];
        result_tag_q[s] <= slice_res_tag[s];
      end
    end
  end

  // Drive the result lanes, flow IDs with the slice number on a hit
  for (genvar n = 0; n < 8; n++) begin : g_result
    assign res_valid[n] = result_valid_q[n / 2][n % 2];
    assign res_hit[n] = result_hit_q[n / 2][n % 2];
    assign res_tag[16*n +: 16] = result_tag_q[n / 2][16*(n % 2) +: 16];
    assign res_flow_id[13*n +: 13] = {res_hit[n] ? 2'(n / 2) : 2'b00, result_flow_id_q[n / 2][11*(n % 2) +: 11]};
  end

  // The top's own scan chains are stitched in the layout
  assign scan_out[35:32] = '0;

endmodule
