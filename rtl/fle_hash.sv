// Flow key hash

module fle_hash
  import fle_pkg::*;
(
  input  logic                clk,
  input  logic                load_part,
  input  logic                load_hash,
  input  logic [KEY_BITS-1:0] key,
  input  logic [159:0]        seed,
  output logic [4*13-1:0]     idx,
  output logic [FP_BITS-1:0]  fp
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = KEY_BITS / GROUPS;
  localparam int PARTS = 5 * 32 * GROUPS;

  logic [PARTS-1:0] part_d;
  logic [PARTS-1:0] part_q;
  logic [31:0]      hash [5];

  // Form partial parities per key group
  for (genvar h = 0; h < 5; h++) begin : g_crc
    for (genvar j = 0; j < 32; j++) begin : g_bit
      localparam logic [KEY_BITS-1:0] MASK = crc_mask(CRC_POLY[32*h +: 32], j);

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign part_d[(32*h+j)*GROUPS+g] = ^(key[GROUP_BITS*g +: GROUP_BITS] & MASK[GROUP_BITS*g +: GROUP_BITS]);
      end
    end

    // Finish the CRC, add the seed and mix
    always_comb begin
      logic [31:0] crc;
      for (int j = 0; j < 32; j++) begin
        crc[j] = ^part_q[(32*h+j)*GROUPS +: GROUPS];
      end
      hash[h] = mix_round(mix_round(crc ^ seed[32*h +: 32]));
    end
  end

  always_ff @(posedge clk) begin
    if (load_part) begin
      part_q <= part_d;
    end
  end

  // Register bank indices and fingerprint
  always_ff @(posedge clk) begin
    if (load_hash) begin
      for (int b = 0; b < 4; b++) begin
        idx[13*b +: 13] <= hash[b][12:0];
      end
      fp <= hash[4][FP_BITS-1:0];
    end
  end

endmodule
