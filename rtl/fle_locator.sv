// Locator SRAMs, clear sequencer and march test

module fle_locator
  import fle_top_pkg::*;
(
  input  logic       clk,
  input  logic       srst_n,
  input  logic       scan_en,
  input  logic       access_open,
  input  logic       access_valid,
  input  logic [1:0] access_slice,
  input  logic       access_write,
  input  logic [10:0] access_addr,
  input  locator_t   access_wdata,
  output logic       rdata_valid,
  output locator_t   rdata,
  input  logic       seq_start,
  input  logic       seq_march,
  input  logic [3:0] seq_mask,
  output logic       seq_done,
  output logic [1:0] seq_fail
);

  localparam logic [10:0] LAST_ADDR = 11'h7FF;

  logic        access_clk;
  logic [3:0]  pair_open_q;
  logic [3:0]  pair_clk;
  logic [3:0]  pair_rdata_clk;
  logic        rdata_clk;
  logic        access_valid_q;
  logic [1:0]  access_slice_q;
  logic        access_write_q;
  logic [10:0] access_addr_q;
  locator_t    access_wdata_q;
  logic [3:0]  ce_q;
  logic        we_q;
  // Packed, since each pair's registers have their own gated clock
  logic [3:0][10:0] addr_q;
  locator_t [3:0] wdata_q;
  logic [77:0] ram_rdata [4];
  logic [3:0]  read_sel_q;
  logic [3:0][77:0] pair_rdata_q;
  logic [3:0]  pair_sel_q;
  logic        read_func_q;
  logic        pair_func_q;
  logic        rdata_valid_q;
  locator_t    rdata_q;

  logic        start_q;
  logic        start_march_q;
  logic [3:0]  start_mask_q;
  logic        busy_q;
  logic        march_q;
  logic [3:0]  mask_q;
  logic [2:0]  element_q;
  logic [10:0] step_addr_q;
  logic        phase_q;
  logic [2:0]  drain_q;
  logic        done_q;
  logic [1:0]  fail_q;

  logic        bist_en_q;
  logic [3:0]  bist_pairs_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [10:0] bist_addr_q;
  logic        bist_wbit_q;
  logic [3:0]  expect_valid_q;
  logic [3:0]  expect_bit_q;

  logic has_read;
  logic has_write;
  logic read_bit;
  logic write_bit;
  logic descending_q;
  logic next_descending;
  logic op_read;
  logic op_write;
  logic element_end;
  logic last_element;
  logic [2:0] next_element;

  // Register functional accesses beside the engine
  // The locator pairs are up to 400 um away, so an access takes a cycle of its own
  // to cross the north strip.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= access_valid;
    end
  end

  // Gate the access registers while the engine is idle
  fle_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_open),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_slice_q <= access_slice;
    access_write_q <= access_write;
    access_addr_q <= access_addr;
    access_wdata_q <= access_wdata;
  end

  // Register functional accesses per locator pair
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ce_q <= '0;
    end else begin
      ce_q <= access_valid_q ? 4'b0001 << access_slice_q : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid_q) begin
      we_q <= access_write_q;
    end
  end

  // Open each pair's registers from a register beside the pair
  // The engine's slice select is 400 um away, too far for a clock gate enable, so
  // pair_open_q copies the engine's state a cycle ahead of the access.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_open_q[p] <= !srst_n || (access_open && access_slice == 2'(p));
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_regs
    fle_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_open_q[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );

    always_ff @(posedge pair_clk[p]) begin
      if (access_valid_q && access_slice_q == p) begin
        addr_q[p] <= access_addr_q;
        wdata_q[p] <= access_wdata_q;
      end
    end
  end

  // Eight macros, with entry bits 38:0 in locator 0 and bits 77:39 in locator 1
  for (genvar p = 0; p < 4; p++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      fle_sram_2048x39 u_sram (
        .clk       (clk),
        .scan_en   (scan_en),
        .ce        (ce_q[p]),
        .we        (we_q),
        .addr      (addr_q[p]),
        .wdata     (wdata_q[p][39*h +: 39]),
        .rdata     (ram_rdata[p][39*h +: 39]),
        .bist_en   (bist_en_q && bist_pairs_q[p]),
        .bist_ce   (bist_ce_q),
        .bist_we   (bist_we_q),
        .bist_addr (bist_addr_q),
        .bist_wdata({39{bist_wbit_q}})
      );
    end
  end

  // Capture read data beside the pair that was read, then a cycle later
  // beside the engine
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_sel_q <= '0;
      pair_sel_q <= '0;
      read_func_q <= 1'b0;
      pair_func_q <= 1'b0;
      rdata_valid_q <= 1'b0;
    end else begin
      read_sel_q <= (ce_q & {4{!we_q}}) | (bist_pairs_q & {4{bist_en_q && bist_ce_q && !bist_we_q}});
      pair_sel_q <= read_sel_q;
      read_func_q <= |ce_q && !we_q;
      pair_func_q <= read_func_q;
      rdata_valid_q <= pair_func_q;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_rdata
    fle_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (read_sel_q[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_rdata_clk[p])
    );

    always_ff @(posedge pair_rdata_clk[p]) begin
      pair_rdata_q[p] <= ram_rdata[p];
    end
  end

  fle_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (|pair_sel_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= (pair_sel_q[0] ? pair_rdata_q[0] : 78'b0)
             | (pair_sel_q[1] ? pair_rdata_q[1] : 78'b0)
             | (pair_sel_q[2] ? pair_rdata_q[2] : 78'b0)
             | (pair_sel_q[3] ? pair_rdata_q[3] : 78'b0);
  end

  assign rdata_valid = rdata_valid_q;
  assign rdata = rdata_q;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign has_read = element_q != 3'd0;
  assign has_write = element_q != 3'd5;
  assign read_bit = element_q == 3'd2 || element_q == 3'd4;
  assign write_bit = element_q == 3'd1 || element_q == 3'd3;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;
  assign op_read = busy_q && has_read && !phase_q;
  assign op_write = busy_q && has_write && (phase_q || !has_read);
  assign element_end = descending_q ? step_addr_q == 11'h000 : step_addr_q == LAST_ADDR;
  assign last_element = !march_q || element_q == 3'd5;
  assign next_element = element_q + 3'd1;

  // Register the start
  // Its condition comes from the engine state and the agents' ready bits, and it
  // enables the whole sequencer.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= seq_start;
    end
  end

  always_ff @(posedge clk) begin
    start_march_q <= seq_march;
    start_mask_q <= seq_mask;
  end

  // Step through the elements, one operation a cycle
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy_q <= 1'b0;
      drain_q <= '0;
      done_q <= 1'b0;
      element_q <= '0;
      step_addr_q <= '0;
      phase_q <= 1'b0;
      march_q <= 1'b0;
      mask_q <= '0;
      descending_q <= 1'b0;
    end else begin
      done_q <= drain_q == 3'd1;
      if (drain_q != 3'd0) begin
        drain_q <= drain_q - 3'd1;
      end
      if (start_q) begin
        busy_q <= 1'b1;
        march_q <= start_march_q;
        mask_q <= start_mask_q;
        element_q <= '0;
        step_addr_q <= '0;
        phase_q <= 1'b0;
        descending_q <= 1'b0;
      end else if (busy_q) begin
        if (op_read && has_write) begin
          phase_q <= 1'b1;
        end else begin
          phase_q <= 1'b0;
          if (element_end) begin
            if (last_element) begin
              busy_q <= 1'b0;
              drain_q <= 3'd6;
            end else begin
              element_q <= next_element;
              descending_q <= next_descending;
              step_addr_q <= next_descending ? LAST_ADDR : 11'h000;
            end
          end else begin
            step_addr_q <= descending_q ? step_addr_q - 11'd1 : step_addr_q + 11'd1;
          end
        end
      end
    end
  end

  // Register the test port next to the macros
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bist_en_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_pairs_q <= '0;
      expect_valid_q <= '0;
    end else begin
      bist_en_q <= busy_q;
      bist_ce_q <= op_read || op_write;
      bist_pairs_q <= mask_q;
      expect_valid_q <= {expect_valid_q[2:0], op_read};
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q <= op_write;
    bist_addr_q <= step_addr_q;
    bist_wbit_q <= write_bit;
    expect_bit_q <= {expect_bit_q[2:0], read_bit};
  end

  // Compare each locator of the pair against the background
  always_ff @(posedge clk) begin
    if (!srst_n || start_q) begin
      fail_q <= '0;
    end else if (expect_valid_q[3]) begin
      fail_q[0] <= fail_q[0] || (rdata_q[38:0] != {39{expect_bit_q[3]}});
      fail_q[1] <= fail_q[1] || (rdata_q[77:39] != {39{expect_bit_q[3]}});
    end
  end

  assign seq_done = done_q;
  assign seq_fail = fail_q;

endmodule
