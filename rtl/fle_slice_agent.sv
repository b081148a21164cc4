// Slice table agent

module fle_slice_agent
  import fle_pkg::*;
(
  input  logic                       clk,
  input  logic                       gated_clk,
  input  logic                       scan_en,
  input  logic                       reset_early,
  input  logic                       reset,

  input  logic                       upd_valid,
  input  logic [2:0]                 upd_op,
  input  logic [BANKS*ADDR_BITS-1:0] upd_addr,
  input  logic [BANKS*5-1:0]         upd_offset,
  input  logic [BANKS-1:0]           upd_mask,
  input  logic [BANKS*WORD_BITS-1:0] upd_wdata,
  output logic                       upd_ready,
  output logic [PIPES-1:0]           key_ready,

  output logic                       upd_rsp_valid,
  output logic [BANKS*4-1:0]         upd_rsp_counter,
  output logic [BANKS*PTR_BITS-1:0]  upd_rsp_ptr,
  output logic [15:0]                upd_rsp_fail,

  output logic [15:0]                agent_ce,
  output logic                       agent_we,
  output logic [BANKS*ADDR_BITS-1:0] agent_addr,
  output logic [BANKS*WORD_BITS-1:0] agent_wdata,
  output logic                       agent_capture,
  input  logic [BANKS*WORD_BITS-1:0] counter_words,
  input  logic [BANKS*WORD_BITS-1:0] pointer_words,

  output logic                       march_start,
  output logic                       march_bist,
  input  logic                       march_busy,
  input  logic                       march_done,
  input  logic                       march_report,
  input  logic                       march_report_bist,
  input  logic [15:0]                march_fail,

  output logic                       busy,
  output logic                       accepted
);

  logic                       request_clk;
  logic [BANKS-1:0]           wdata_clk;
  logic                       valid_a;
  logic [2:0]                 op_a;
  logic [BANKS*ADDR_BITS-1:0] addr_a;
  logic [BANKS*5-1:0]         offset_a;
  logic [BANKS-1:0]           mask_a;
  logic [BANKS*WORD_BITS-1:0] wdata_a;

  logic                       valid_b;
  logic [2:0]                 op_b;
  logic [BANKS*ADDR_BITS-1:0] addr_b;
  logic [BANKS*5-1:0]         offset_b;
  logic [BANKS-1:0]           mask_b;
  logic [BANKS*WORD_BITS-1:0] wdata_b;

  logic                       valid_c;
  logic [2:0]                 op_c;
  logic [BANKS*ADDR_BITS-1:0] addr_c;
  logic [BANKS*5-1:0]         offset_c;
  logic [BANKS-1:0]           mask_c;
  logic [BANKS*WORD_BITS-1:0] wdata_c;

  logic                       valid_d;
  logic [2:0]                 op_d;
  logic [BANKS*ADDR_BITS-1:0] addr_d;
  logic [BANKS*5-1:0]         offset_d;
  logic [BANKS-1:0]           mask_d;
  logic [BANKS*WORD_BITS-1:0] wdata_d;

  logic                       valid_e;
  logic                       read_e;
  logic                       stage_e;
  logic [BANKS*5-1:0]         offset_e;
  logic                       read_f;
  logic                       stage_f;
  logic [BANKS*5-1:0]         offset_f;
  logic                       read_g;
  logic                       stage_g;
  logic [BANKS*5-1:0]         offset_g;

  logic [BANKS*WORD_BITS-1:0] staged;
  logic [BANKS*WORD_BITS-1:0] raised;
  logic [15:0]                touched;
  logic                       table_write_a;
  logic                       table_read_a;
  logic                       march_pending;

  function automatic logic is_write(input logic [2:0] op);
    return op == OP_RAISE || op == OP_WRITE_PTR || op == OP_WRITE_CTR;
  endfunction

  function automatic logic is_read(input logic [2:0] op);
    return op == OP_READ || op == OP_READ_STAGE;
  endfunction

  function automatic logic is_march(input logic [2:0] op);
    return op == OP_CLEAR || op == OP_BIST;
  endfunction

  assign accepted = valid_a;
  assign busy = valid_a || valid_b || valid_c || valid_d || valid_e || read_f || read_g || upd_rsp_valid;

  // Take a request (a)
  // The request registers use one gate for the command and one per bank of write
  // data. A single gate for all 571 bits sat high in the clock tree, and its
  // enable from upd_valid missed setup by 26 ps in run slice-15.
  fle_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (upd_valid && upd_ready),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    op_a <= upd_op;
    addr_a <= upd_addr;
    offset_a <= upd_offset;
    mask_a <= upd_mask;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_wdata_gate
    fle_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (upd_valid && upd_ready),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk[bank])
    );

    always_ff @(posedge wdata_clk[bank]) begin
      wdata_a[WORD_BITS*bank +: WORD_BITS] <= upd_wdata[WORD_BITS*bank +: WORD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      valid_a <= 1'b0;
    end
    else begin
      valid_a <= upd_valid && upd_ready;
    end
  end

  // Delay the request to its SRAM cycle (b, c, d)
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end
    else begin
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_a) begin
      op_b <= op_a;
      addr_b <= addr_a;
      offset_b <= offset_a;
      mask_b <= mask_a;
    end
    if (valid_a && is_write(op_a)) begin
      wdata_b <= wdata_a;
    end
    if (valid_b) begin
      op_c <= op_b;
      addr_c <= addr_b;
      offset_c <= offset_b;
      mask_c <= mask_b;
    end
    if (valid_b && is_write(op_b)) begin
      wdata_c <= wdata_b;
    end
    if (valid_c) begin
      op_d <= op_c;
      addr_d <= addr_c;
      offset_d <= offset_c;
      mask_d <= mask_c;
    end
    if (valid_c && is_write(op_c)) begin
      wdata_d <= wdata_c;
    end
  end

  // Decode the SRAMs touched, bit 8*copy + 4*kind + bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      touched[b] = is_read(op_d) || op_d == OP_RAISE || (op_d == OP_WRITE_CTR && mask_d[b]);
      touched[BANKS+b] = is_read(op_d) || (op_d == OP_WRITE_PTR && mask_d[b]);
      touched[8+b] = op_d == OP_RAISE || (op_d == OP_WRITE_CTR && mask_d[b]);
      touched[8+BANKS+b] = op_d == OP_WRITE_PTR && mask_d[b];
    end
  end

  // Raise the staged counter of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 32; k++) begin
        raised[WORD_BITS*b + 4*k +: 4] = staged[WORD_BITS*b + 4*k +: 4] + {3'b000, offset_d[5*b +: 5] == 5'(k)};
      end
    end
  end

  // Drive the SRAMs (e)
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_e <= 1'b0;
      agent_ce <= '0;
      read_e <= 1'b0;
    end
    else begin
      valid_e <= valid_d;
      agent_ce <= valid_d ? touched : '0;
      read_e <= valid_d && is_read(op_d);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_d) begin
      agent_we <= is_write(op_d);
      agent_addr <= addr_d;
      stage_e <= op_d == OP_READ_STAGE;
      offset_e <= offset_d;
    end
    if (valid_d && is_write(op_d)) begin
      agent_wdata <= (op_d == OP_RAISE) ? raised : wdata_d;
    end
  end

  // Follow a read to its response (f, g)
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_f <= 1'b0;
      read_g <= 1'b0;
    end
    else begin
      read_f <= read_e;
      read_g <= read_f;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_e) begin
      stage_f <= stage_e;
      offset_f <= offset_e;
    end
    if (read_f) begin
      stage_g <= stage_f;
      offset_g <= offset_f;
    end
  end

  assign agent_capture = read_f;

  // Keep the counter words of READ_STAGE
  // They are kept at the response edge, so a RAISE must be taken after the READ_STAGE response.
  always_ff @(posedge gated_clk) begin
    if (read_g && stage_g) begin
      staged <= counter_words;
    end
  end

  // Register the response, all zero between pulses
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      upd_rsp_valid <= 1'b0;
      upd_rsp_counter <= '0;
      upd_rsp_ptr <= '0;
      upd_rsp_fail <= '0;
    end
    else if (read_g || march_done || upd_rsp_valid) begin
      upd_rsp_valid <= read_g || march_report;
      upd_rsp_fail <= march_report_bist ? march_fail : '0;
      for (int b = 0; b < BANKS; b++) begin
        upd_rsp_counter[4*b +: 4] <= read_g ? counter_words[WORD_BITS*b + 4*offset_g[5*b +: 5] +: 4] : 4'h0;
        upd_rsp_ptr[PTR_BITS*b +: PTR_BITS] <= read_g ? pointer_words[WORD_BITS*b +: PTR_BITS] : '0;
      end
    end
  end

  // Start CLEAR and BIST in their SRAM cycle
  assign march_start = valid_d && is_march(op_d);
  assign march_bist = op_d == OP_BIST;

  // Free the SRAM cycle of each table access
  // A key accepted two edges after a request would read the SRAMs in the request's cycle, so its
  // acceptance slot is closed. upd_ready falls only one edge after CLEAR or BIST is taken, so the
  // sender must wait for the response.
  assign table_write_a = valid_a && (is_write(op_a) || is_march(op_a));
  assign table_read_a = valid_a && is_read(op_a);
  assign march_pending = (valid_a && is_march(op_a)) || (valid_b && is_march(op_b)) || (valid_c && is_march(op_c)) || march_start;

  // Launch key_ready from the free clock
  // This is ahead of the root gate, so key_ready leaves the slice early in the cycle.
  // Its terms change only on gated edges and the root gate stays open one cycle past
  // the work, so it takes the same values as on the gated clock.
  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      key_ready <= '0;
    end
    else begin
      for (int lane = 0; lane < PIPES; lane++) begin
        key_ready[lane] <= !(march_busy || march_pending || table_write_a || (lane == 0 && table_read_a));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_early || reset) begin
      upd_ready <= 1'b0;
    end
    else begin
      upd_ready <= !(march_busy || march_pending);
    end
  end

endmodule
