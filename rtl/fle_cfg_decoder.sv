// Configuration packet decoder

module fle_cfg_decoder
  import fle_top_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,
  input  logic        hold,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,
  output command_t    fifo_load,
  output command_t    fifo_data,
  output logic        fifo_push,
  input  logic        fifo_full
);

  logic [2:0] beat_q;
  logic [2:0] length_q;
  logic       drop_q;
  logic [2:0] header_length;
  logic       take;
  logic       header;
  logic       final_beat;
  logic [1:0] error;

  // Take a beat outside a FIFO reset and while the FIFO has room
  assign tready = !hold && (drop_q || beat_q != 3'd0 || !fifo_full);
  assign take = tvalid && tready;
  assign header = beat_q == 3'd0;
  assign header_length = packet_beats(tdata[7:0]);
  assign final_beat = header ? header_length == 3'd1 : beat_q == length_q - 3'd1;

  // Classify the beat
  always_comb begin
    error = ERR_NONE;
    if (header && header_length == 3'd0) begin
      error = ERR_BAD_OPCODE;
    end else if (tlast != final_beat) begin
      error = ERR_MALFORMED;
    end
  end

  // Write header fields and payload beats straight into the slot
  always_comb begin
    fifo_load = '0;
    fifo_data = '0;
    fifo_data.opcode = tdata[7:0];
    fifo_data.slice = tdata[9:8];
    fifo_data.bank = tdata[11:10];
    fifo_data.index = tdata[26:16];
    fifo_data.tag = tdata[47:32];
    fifo_data.error = error;
    fifo_data.payload = {5{tdata}};
    if (take && !drop_q) begin
      fifo_load.error = '1;
      if (header) begin
        fifo_load.opcode = '1;
        fifo_load.slice = '1;
        fifo_load.bank = '1;
        fifo_load.index = '1;
        fifo_load.tag = '1;
      end else begin
        for (int beat = 1; beat <= 5; beat++) begin
          if (beat_q == 3'(beat)) begin
            fifo_load.payload[64*(beat-1) +: 64] = {64{1'b1}};
          end
        end
      end
    end
  end

  // Publish at the last beat or at the first error
  assign fifo_push = take && !drop_q && (final_beat || tlast || error != ERR_NONE);

  // Track beats and the dropped tail of a bad packet
  // A core reset flushes the entry being filled, so the rest of that packet is dropped too.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_q <= '0;
      length_q <= '0;
      drop_q <= 1'b0;
    end else if (hold) begin
      if (beat_q != 3'd0) begin
        beat_q <= '0;
        drop_q <= 1'b1;
      end
    end else if (take) begin
      if (drop_q) begin
        drop_q <= !tlast;
      end else if (fifo_push) begin
        beat_q <= '0;
        drop_q <= !tlast;
      end else begin
        beat_q <= beat_q + 3'd1;
        if (header) begin
          length_q <= header_length;
        end
      end
    end
  end

endmodule
