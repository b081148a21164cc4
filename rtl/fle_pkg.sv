// Flow lookup engine package

package fle_pkg;

  // Slice geometry
  parameter int PIPES = 2;
  localparam int KEY_BITS = 320;
  localparam int TAG_BITS = 16;
  localparam int BANKS = 4;
  localparam int INDEX_BITS = 11;
  localparam int FP_BITS = 12;
  localparam int WORD_BITS = 128;
  localparam int ADDR_BITS = 8;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 29;
  localparam int PTR_BITS = SLOTS * SLOT_BITS;

  // Table agent operations
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_READ_STAGE = 3'd2;
  localparam logic [2:0] OP_RAISE = 3'd3;
  localparam logic [2:0] OP_WRITE_PTR = 3'd4;
  localparam logic [2:0] OP_CLEAR = 3'd5;
  localparam logic [2:0] OP_BIST = 3'd6;
  localparam logic [2:0] OP_WRITE_CTR = 3'd7;

  // Hash constants, entry 0 in the low bits
  localparam logic [159:0] CRC_POLY = {
    32'hA833982B, 32'h814141AB, 32'h741B8CD7, 32'h1EDC6F41, 32'h04C11DB7
  };
  localparam logic [63:0] SBOX = 64'h2174_8FE3_DA09_B65C;

  // Key bits feeding one CRC output bit
  function automatic logic [KEY_BITS-1:0] crc_mask(input logic [31:0] poly, input logic [4:0] crc_bit);
    logic [31:0] state;
    state = poly;
    for (int i = 0; i < KEY_BITS; i++) begin
      crc_mask[i] = state[crc_bit];
      state = {state[30:0], 1'b0} ^ (state[31] ? poly : 32'h0);
    end
  endfunction

  // S-box layer and bit permutation
  function automatic logic [31:0] mix_round(input logic [31:0] x);
    logic [31:0] substituted;
    for (int j = 0; j < 8; j++) begin
      substituted[4*j +: 4] = SBOX[4*x[4*j +: 4] +: 4];
    end
    for (int i = 0; i < 32; i++) begin
      mix_round[(7*i) % 32] = substituted[i];
    end
  endfunction

endpackage
