// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int    PREAMBLE = 8;
  localparam int    CYCLES   = PREAMBLE + 8 + 2 * LONGEST;
  localparam [7:0]  MARKER   = 8'b1011_0001;
  localparam real   PERIOD   = 10.0;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  logic [CHAINS-1:0]   driven  [CYCLES];
  logic [CHAINS-1:0]   sampled [CYCLES];
  logic [31:0]         lfsr    [CHAINS];
  int                  errors  [CHAINS];

  always #(PERIOD / 2) clock = !clock;

`ifdef FLE_TOP
  fle_top dut (
    .core_clk       (clock),
    .cfg_clk        (clock),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .key_valid      ('0),
    .key_ready      (),
    .key_flow       ('0),
    .key_tag        ('0),
    .res_valid      (),
    .res_hit        (),
    .res_flow_id    (),
    .res_tag        (),
    .cfg_in_tdata   ('0),
    .cfg_in_tvalid  (1'b0),
    .cfg_in_tlast   (1'b0),
    .cfg_in_tready  (),
    .cfg_out_tdata  (),
    .cfg_out_tvalid (),
    .cfg_out_tlast  (),
    .cfg_out_tready (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  fle_slice dut (
    .core_clk        (clock),
    .core_srst_n     (1'b1),
    .key_valid       ('0),
    .key_ready       (),
    .key_flow        ('0),
    .key_tag         ('0),
    .res_valid       (),
    .res_hit         (),
    .res_flow_id     (),
    .res_tag         (),
    .seed_value      ('0),
    .upd_valid       (1'b0),
    .upd_ready       (),
    .upd_op          ('0),
    .upd_addr        ('0),
    .upd_offset      ('0),
    .upd_mask        ('0),
    .upd_wdata       ('0),
    .upd_rsp_valid   (),
    .upd_rsp_counter (),
    .upd_rsp_ptr     (),
    .upd_rsp_fail    (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Preamble of zeros, the marker, then a pseudo-random tail that differs per chain
  function automatic logic next_bit(int chain, int cycle);
    logic [31:0] state;
    if (cycle < PREAMBLE)
      return 1'b0;
    if (cycle < PREAMBLE + 8)
      return MARKER[PREAMBLE + 7 - cycle];
    state = lfsr[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    lfsr[chain] = state;
    return state[0];
  endfunction

  // Find the delay at which the marker and the bits behind it come out
  function automatic int seen_delay(int chain, output logic inverted);
    for (int delay = 1; delay + PREAMBLE + 40 <= CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = PREAMBLE + delay; cycle < PREAMBLE + delay + 40; cycle++) begin
          if (sampled[cycle][chain] !== (driven[cycle - delay][chain] ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  initial begin
    int   failed;
    int   total;
    int   delay;
    int   compared;
    bit   pass;
    logic expected;
    logic inverted;

    foreach (lfsr[chain])
      lfsr[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    foreach (errors[chain])
      errors[chain] = 0;
    total = 0;
    foreach (CHAIN_LENGTH[chain])
      total += CHAIN_LENGTH[chain];
    $display("scan_shift: %0d chains, %0d flops, longest %0d, %0d shift cycles", CHAINS, total, LONGEST, CYCLES);

    // Sample at the falling edge, then drive the next bit for the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == 0)
        #1;
      else
        @(negedge clock);
      sampled[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = driven[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        if (cycle == CHAIN_LENGTH[chain] + PREAMBLE)
          $display("scan_shift: chain %0d, cycle %0d: marker %s at scan_out, %0d mismatches so far",
                   chain, cycle, scan_out[chain] === (1'b1 ^ CHAIN_INVERTED[chain]) ? "arrived" : "missing",
                   errors[chain]);
        driven[cycle][chain] = next_bit(chain, cycle);
      end
      scan_in = driven[cycle];
    end

    // Judge each chain on the bits compared and on the delay seen
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = seen_delay(chain, inverted);
      compared = CYCLES - CHAIN_LENGTH[chain];
      pass = errors[chain] == 0 && delay == CHAIN_LENGTH[chain] && inverted === CHAIN_INVERTED[chain];
      $display("scan_shift: chain %0d: length %0d, seen %0d, %s, %0d bits compared, %0d mismatches, %s",
               chain, CHAIN_LENGTH[chain], delay,
               inverted === 1'b1 ? "inverting" : inverted === 1'b0 ? "not inverting" : "polarity unknown",
               compared, errors[chain], pass ? "PASS" : "FAIL");
      if (!pass)
        failed++;
    end

    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan_shift: PASS, %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
