// Slice lookup pipeline

module fle_slice_lane
  import fle_pkg::*;
(
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      scan_en,
  input  logic                      reset_early,
  input  logic                      reset,

  input  logic                      key_valid,
  input  logic                      key_ready,
  input  logic [KEY_BITS-1:0]       key_flow,
  input  logic [TAG_BITS-1:0]       key_tag,
  input  logic [159:0]              seed,

  input  logic [2*BANKS-1:0]        agent_ce,
  input  logic                      agent_we,
  input  logic [BANKS*ADDR_BITS-1:0] agent_addr,
  input  logic [BANKS*WORD_BITS-1:0] agent_wdata,
  input  logic                      agent_capture,

  input  logic                      march_sel,
  input  logic                      march_ce,
  input  logic                      march_we,
  input  logic [ADDR_BITS-1:0]      march_addr,
  input  logic                      march_data,
  input  logic                      march_capture,

  output logic [BANKS*WORD_BITS-1:0] counter_words,
  output logic [BANKS*WORD_BITS-1:0] pointer_words,
  output logic                      busy,
  output logic                      accepted,

  output logic                      res_valid,
  output logic                      res_hit,
  output logic [INDEX_BITS-1:0]     res_flow_id,
  output logic [TAG_BITS-1:0]       res_tag
);

  localparam int KEY_GROUPS = 8;
  localparam int KEY_GROUP_BITS = KEY_BITS / KEY_GROUPS;

  logic [KEY_GROUPS-1:0]     key_clk;
  logic                      tag_clk;
  logic [KEY_BITS-1:0]       key_e0;
  logic [TAG_BITS-1:0]       tag_e0;
  logic                      valid_e0;

  logic [TAG_BITS-1:0]       tag_e1;
  logic                      valid_e1;

  logic [4*13-1:0]           idx_e2;
  logic [FP_BITS-1:0]        fp_e2;
  logic [TAG_BITS-1:0]       tag_e2;
  logic                      valid_e2;

  logic [BANKS*5-1:0]        offset_e3;
  logic [FP_BITS-1:0]        fp_e3;
  logic [TAG_BITS-1:0]       tag_e3;
  logic                      valid_e3;

  logic [BANKS*WORD_BITS-1:0] counter_rdata;
  logic [BANKS*WORD_BITS-1:0] pointer_rdata;
  logic [BANKS*5-1:0]        offset_e4;
  logic [FP_BITS-1:0]        fp_e4;
  logic [TAG_BITS-1:0]       tag_e4;
  logic                      valid_e4;

  logic [BANKS*4-1:0]        bucket_count;
  logic [BANKS-1:0]          bank_hit;
  logic [BANKS*INDEX_BITS-1:0] bank_index;
  logic [BANKS*4-1:0]        count_e5;
  logic [BANKS-1:0]          hit_e5;
  logic [BANKS*INDEX_BITS-1:0] index_e5;
  logic [TAG_BITS-1:0]       tag_e5;
  logic                      valid_e5;

  logic [BANKS-1:0]          lowest;
  logic                      chosen_hit;
  logic [INDEX_BITS-1:0]     chosen_index;
  logic                      hit_e6;
  logic [INDEX_BITS-1:0]     index_e6;
  logic [TAG_BITS-1:0]       tag_e6;
  logic                      valid_e6;

  assign accepted = valid_e0;
  assign busy = valid_e0 || valid_e1 || valid_e2 || valid_e3 || valid_e4 || valid_e5 || valid_e6 || res_valid;

  // Gate the key register on acceptance, one gate per group of bits
  // A single gate for all 336 bits sat high in the clock tree, where its enable check
  // came early, and key_valid missed setup at the top. A gate per small group can be
  // placed at the leaf level beside it.
  for (genvar group = 0; group < KEY_GROUPS; group++) begin : g_key_gate
    fle_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_valid && key_ready),
      .test_enable (scan_en),
      .gated_clk   (key_clk[group])
    );

    always_ff @(posedge key_clk[group]) begin
      key_e0[KEY_GROUP_BITS*group +: KEY_GROUP_BITS] <= key_flow[KEY_GROUP_BITS*group +: KEY_GROUP_BITS];
    end
  end

  fle_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (key_valid && key_ready),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_e0 <= key_tag;
  end

  // Keep the e0 valid on the free clock, so that it drains before the root gate closes
  always_ff @(posedge clk) begin
    if (reset_early) begin
      valid_e0 <= 1'b0;
    end
    else begin
      valid_e0 <= key_valid && key_ready;
    end
  end

  // Hash the key (e1, e2)
  fle_hash u_hash (
    .clk       (gated_clk),
    .load_part (valid_e0),
    .load_hash (valid_e1),
    .key       (key_e0),
    .seed      (seed),
    .idx       (idx_e2),
    .fp        (fp_e2)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
    end
    else begin
      valid_e1 <= valid_e0;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
    end
  end

  // Carry tag, offsets and fingerprint
  always_ff @(posedge gated_clk) begin
    if (valid_e0) begin
      tag_e1 <= tag_e0;
    end
    if (valid_e1) begin
      tag_e2 <= tag_e1;
    end
    if (valid_e2) begin
      tag_e3 <= tag_e2;
      fp_e3 <= fp_e2;
      for (int b = 0; b < BANKS; b++) begin
        offset_e3[5*b +: 5] <= idx_e2[13*b +: 5];
      end
    end
    if (valid_e3) begin
      tag_e4 <= tag_e3;
      fp_e4 <= fp_e3;
      offset_e4 <= offset_e3;
    end
  end

  // Read the tables (e3)
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ADDR_BITS-1:0] counter_addr;
    logic [ADDR_BITS-1:0] pointer_addr;

    assign counter_addr = agent_ce[b] ? agent_addr[ADDR_BITS*b +: ADDR_BITS] : idx_e2[13*b+5 +: ADDR_BITS];
    assign pointer_addr = agent_ce[BANKS+b] ? agent_addr[ADDR_BITS*b +: ADDR_BITS] : idx_e2[13*b+5 +: ADDR_BITS];

    fle_sram_256x128 u_counter_ram (
      .clk        (gated_clk),
      .scan_en    (scan_en),
      .func_ce    (agent_ce[b] || valid_e2),
      .func_we    (agent_ce[b] && agent_we),
      .func_addr  (counter_addr),
      .func_wdata (agent_wdata[WORD_BITS*b +: WORD_BITS]),
      .march_sel  (march_sel),
      .march_ce   (march_ce),
      .march_we   (march_we),
      .march_addr (march_addr),
      .march_data (march_data),
      .rdata      (counter_rdata[WORD_BITS*b +: WORD_BITS])
    );

    fle_sram_256x128 u_pointer_ram (
      .clk        (gated_clk),
      .scan_en    (scan_en),
      .func_ce    (agent_ce[BANKS+b] || valid_e2),
      .func_we    (agent_ce[BANKS+b] && agent_we),
      .func_addr  (pointer_addr),
      .func_wdata (agent_wdata[WORD_BITS*b +: WORD_BITS]),
      .march_sel  (march_sel),
      .march_ce   (march_ce),
      .march_we   (march_we),
      .march_addr (march_addr),
      .march_data (march_data),
      .rdata      (pointer_rdata[WORD_BITS*b +: WORD_BITS])
    );
  end

  // Capture the macro outputs (e4)
  always_ff @(posedge gated_clk) begin
    if (valid_e3 || agent_capture || march_capture) begin
      counter_words <= counter_rdata;
      pointer_words <= pointer_rdata;
    end
  end

  // Select counters and match slots per bank (e5)
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bucket_count[4*b +: 4] = counter_words[WORD_BITS*b + 4*offset_e4[5*b +: 5] +: 4];
      bank_hit[b] = 1'b0;
      bank_index[INDEX_BITS*b +: INDEX_BITS] = '0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        logic [SLOT_BITS-1:0] slot;
        slot = pointer_words[WORD_BITS*b + SLOT_BITS*j +: SLOT_BITS];
        if (slot[28] && slot[27:23] == offset_e4[5*b +: 5] && slot[22:11] == fp_e4) begin
          bank_hit[b] = 1'b1;
          bank_index[INDEX_BITS*b +: INDEX_BITS] = slot[10:0];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_e4) begin
      count_e5 <= bucket_count;
      hit_e5 <= bank_hit;
      index_e5 <= bank_index;
      tag_e5 <= tag_e4;
    end
  end

  // Pick the bank with the lowest counter, lower bank on a tie (e6)
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lowest[b] = 1'b1;
      for (int other = 0; other < BANKS; other++) begin
        if (other < b && count_e5[4*other +: 4] <= count_e5[4*b +: 4]) begin
          lowest[b] = 1'b0;
        end
        if (other > b && count_e5[4*other +: 4] < count_e5[4*b +: 4]) begin
          lowest[b] = 1'b0;
        end
      end
    end
    chosen_hit = 1'b0;
    chosen_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen_hit = chosen_hit | (lowest[b] & hit_e5[b]);
      chosen_index = chosen_index | ({INDEX_BITS{lowest[b] & hit_e5[b]}} & index_e5[INDEX_BITS*b +: INDEX_BITS]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_e5) begin
      hit_e6 <= chosen_hit;
      index_e6 <= chosen_index;
      tag_e6 <= tag_e5;
    end
  end

  // Register the result, all zero without a key (e7)
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_flow_id <= '0;
      res_tag <= '0;
    end
    else if (valid_e6 || res_valid) begin
      res_valid <= valid_e6;
      res_hit <= valid_e6 && hit_e6;
      res_flow_id <= (valid_e6 && hit_e6) ? index_e6 : '0;
      res_tag <= valid_e6 ? tag_e6 : '0;
    end
  end

endmodule
