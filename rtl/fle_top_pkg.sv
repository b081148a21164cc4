// Top-level constants

package fle_top_pkg;

  // Command opcodes
  localparam logic [7:0] OP_INSERT = 8'h01;
  localparam logic [7:0] OP_DELETE = 8'h02;
  localparam logic [7:0] OP_CLEAR  = 8'h03;
  localparam logic [7:0] OP_SEED   = 8'h04;
  localparam logic [7:0] OP_BIST   = 8'h05;
  localparam logic [7:0] OP_NOP    = 8'h06;
  localparam logic [7:0] OP_QUERY  = 8'h07;
  localparam logic [7:0] OP_PRESET = 8'h08;

  // Response status
  localparam logic [7:0] ST_OK           = 8'h00;
  localparam logic [7:0] ST_COUNTER_FULL = 8'h01;
  localparam logic [7:0] ST_GROUP_FULL   = 8'h02;
  localparam logic [7:0] ST_DUPLICATE    = 8'h03;
  localparam logic [7:0] ST_INDEX_IN_USE = 8'h04;
  localparam logic [7:0] ST_NOT_FOUND    = 8'h05;
  localparam logic [7:0] ST_BIST_FAIL    = 8'h06;
  localparam logic [7:0] ST_MALFORMED    = 8'h07;
  localparam logic [7:0] ST_BAD_OPCODE   = 8'h08;

  // Table agent operations
  localparam logic [2:0] AGENT_READ       = 3'd1;
  localparam logic [2:0] AGENT_READ_STAGE = 3'd2;
  localparam logic [2:0] AGENT_RAISE      = 3'd3;
  localparam logic [2:0] AGENT_WRITE_PTR  = 3'd4;
  localparam logic [2:0] AGENT_CLEAR      = 3'd5;
  localparam logic [2:0] AGENT_BIST       = 3'd6;
  localparam logic [2:0] AGENT_WRITE_CTR  = 3'd7;

  // Decoder error codes carried with a command
  localparam logic [1:0] ERR_NONE       = 2'd0;
  localparam logic [1:0] ERR_MALFORMED  = 2'd1;
  localparam logic [1:0] ERR_BAD_OPCODE = 2'd2;

  // One command FIFO entry
  typedef struct packed {
    logic [319:0] payload;
    logic [1:0]   error;
    logic [15:0]  tag;
    logic [10:0]  index;
    logic [1:0]   bank;
    logic [1:0]   slice;
    logic [7:0]   opcode;
  } command_t;

  localparam int COMMAND_BITS = $bits(command_t);

  // Locator entry of 78 bits, {locator 1, locator 0}
  typedef struct packed {
    logic [10:0] zero;
    logic [11:0] fp;
    logic [12:0] idx3;
    logic [12:0] idx2;
    logic [12:0] idx1;
    logic [12:0] idx0;
    logic [1:0]  bank;
    logic        valid;
  } locator_t;

  // Packet length in beats, 0 for an unknown opcode
  function automatic logic [2:0] packet_beats(input logic [7:0] opcode);
    case (opcode)
      OP_INSERT: packet_beats = 3'd6;
      OP_DELETE: packet_beats = 3'd1;
      OP_CLEAR:  packet_beats = 3'd1;
      OP_SEED:   packet_beats = 3'd4;
      OP_BIST:   packet_beats = 3'd1;
      OP_NOP:    packet_beats = 3'd1;
      OP_QUERY:  packet_beats = 3'd1;
      OP_PRESET: packet_beats = 3'd3;
      default:   packet_beats = 3'd0;
    endcase
  endfunction

endpackage
