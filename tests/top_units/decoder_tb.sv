// Configuration decoder bench
`timescale 1ns/1ps

module decoder_tb;

  import fle_top_pkg::*;

  localparam int PACKETS = 3000;

  typedef enum int {GOOD, EARLY, MISSING, UNKNOWN} kind_t;

  logic clk = 1'b0;
  logic srst_n = 1'b0;
  logic hold = 1'b1;
  logic flush = 1'b1;
  logic [63:0] tdata = '0;
  logic tvalid = 1'b0;
  logic tlast = 1'b0;
  logic tready;
  command_t fifo_load;
  command_t fifo_data;
  logic fifo_push;
  logic fifo_full;
  logic fifo_pop;
  logic fifo_empty;
  command_t fifo_rdata;

  command_t expected [$];
  int unsigned seed;
  int errors = 0;
  int checked = 0;
  int kinds [4];
  int pop_share = 50;

  always #1 clk = !clk;

  fle_cfg_decoder u_decoder (
    .clk      (clk),
    .srst_n   (srst_n),
    .hold     (hold),
    .tdata    (tdata),
    .tvalid   (tvalid),
    .tlast    (tlast),
    .tready   (tready),
    .fifo_load(fifo_load),
    .fifo_data(fifo_data),
    .fifo_push(fifo_push),
    .fifo_full(fifo_full)
  );

  fle_fifo_async #(.WIDTH(COMMAND_BITS), .DEPTH(4)) u_fifo (
    .wr_clk  (clk),
    .wr_flush(flush),
    .wr_load (fifo_load),
    .wr_data (fifo_data),
    .wr_push (fifo_push),
    .wr_full (fifo_full),
    .rd_clk  (clk),
    .rd_flush(flush),
    .rd_pop  (fifo_pop),
    .rd_empty(fifo_empty),
    .rd_data (fifo_rdata)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // Read entries at a random pace and compare them in order
  always @(negedge clk) begin
    fifo_pop = !hold && !fifo_empty && $urandom_range(99) < pop_share;
  end

  always @(posedge clk) begin
    if (fifo_pop) begin
      command_t want;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected entry, opcode %h tag %h", fifo_rdata.opcode, fifo_rdata.tag));
      end else begin
        want = expected.pop_front();
        if (fifo_rdata.opcode !== want.opcode || fifo_rdata.tag !== want.tag || fifo_rdata.error !== want.error
            || fifo_rdata.slice !== want.slice || fifo_rdata.bank !== want.bank || fifo_rdata.index !== want.index) begin
          fail($sformatf("entry opcode %h tag %h error %0d, expected opcode %h tag %h error %0d",
                         fifo_rdata.opcode, fifo_rdata.tag, fifo_rdata.error, want.opcode, want.tag, want.error));
        end else if (want.error == ERR_NONE) begin
          for (int i = 0; i < int'(packet_beats(want.opcode)) - 1; i++) begin
            if (fifo_rdata.payload[64*i +: 64] !== want.payload[64*i +: 64]) begin
              fail($sformatf("tag %h: payload beat %0d is %h, expected %h", want.tag, i + 1,
                             fifo_rdata.payload[64*i +: 64], want.payload[64*i +: 64]));
            end
          end
        end
        checked++;
      end
    end
  end

  // Offer one beat and wait until it is taken
  task automatic send_beat(logic [63:0] data, logic last);
    while ($urandom_range(99) < 20) begin
      tvalid = 1'b0;
      @(negedge clk);
    end
    tdata = data;
    tlast = last;
    tvalid = 1'b1;
    do @(posedge clk); while (!tready);
    @(negedge clk);
    tvalid = 1'b0;
  endtask

  task automatic send_packet(kind_t kind, logic [15:0] tag);
    logic [7:0] opcode;
    int need;
    int sent;
    command_t entry;
    logic [63:0] header;

    if (kind == UNKNOWN) begin
      do opcode = 8'($urandom); while (packet_beats(opcode) != 3'd0);
    end else begin
      opcode = 8'($urandom_range(1, 8));
    end
    need = int'(packet_beats(opcode));
    header = {$urandom, $urandom};
    header[7:0] = opcode;
    header[47:32] = tag;

    entry = '0;
    entry.opcode = opcode;
    entry.slice = header[9:8];
    entry.bank = header[11:10];
    entry.index = header[26:16];
    entry.tag = tag;
    entry.error = kind == GOOD ? ERR_NONE : kind == UNKNOWN ? ERR_BAD_OPCODE : ERR_MALFORMED;
    if (kind == EARLY && need == 1) begin
      kind = MISSING;
    end

    case (kind)
      GOOD: begin
        for (int i = 0; i < need; i++) begin
          logic [63:0] beat = i == 0 ? header : {$urandom, $urandom};
          if (i > 0) entry.payload[64*(i-1) +: 64] = beat;
          if (i == need - 1) expected.push_back(entry);
          send_beat(beat, i == need - 1);
        end
      end
      EARLY: begin
        sent = $urandom_range(1, need - 1);
        for (int i = 0; i < sent; i++) begin
          if (i == sent - 1) expected.push_back(entry);
          send_beat(i == 0 ? header : {$urandom, $urandom}, i == sent - 1);
        end
      end
      MISSING: begin
        sent = need + $urandom_range(3);
        for (int i = 0; i < sent; i++) begin
          if (i == need - 1) expected.push_back(entry);
          send_beat(i == 0 ? header : {$urandom, $urandom}, i == sent - 1 && i >= need);
        end
        if (sent == need) send_beat({$urandom, $urandom}, 1'b1);
      end
      UNKNOWN: begin
        sent = 1 + $urandom_range(3);
        expected.push_back(entry);
        for (int i = 0; i < sent; i++) begin
          send_beat(i == 0 ? header : {$urandom, $urandom}, i == sent - 1);
        end
      end
      default: begin
      end
    endcase
  endtask

  // A hold between two beats of a packet drops the packet and empties the FIFO
  task automatic hold_mid_packet(logic [15:0] tag);
    logic [63:0] header = '0;
    header[7:0] = OP_INSERT;
    header[47:32] = tag;
    send_beat(header, 1'b0);
    send_beat(64'h1, 1'b0);
    hold = 1'b1;
    flush = 1'b1;
    expected.delete();
    repeat (6) @(negedge clk);
    hold = 1'b0;
    flush = 1'b0;
    for (int i = 2; i < 6; i++) send_beat(64'(i), i == 5);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("decoder_tb: seed %0d, %0d packets", seed, PACKETS);
    repeat (4) @(negedge clk);
    srst_n = 1'b1;
    hold = 1'b0;
    flush = 1'b0;

    for (int n = 0; n < PACKETS; n++) begin
      kind_t kind;
      kind = kind_t'($urandom_range(99) < 55 ? GOOD : $urandom_range(1, 3));
      kinds[kind]++;
      if (n % 500 == 0) begin
        pop_share = 5 + $urandom_range(95);
        $display("packet %0d, reader takes %0d%% of cycles", n, pop_share);
      end
      if (n % 700 == 350) begin
        hold_mid_packet(16'(n));
      end
      send_packet(kind, 16'(n));
    end

    pop_share = 100;
    repeat (40) @(negedge clk);
    if (expected.size() != 0) fail($sformatf("%0d entries never came out", expected.size()));
    $display("good %0d, early tlast %0d, missing tlast %0d, unknown opcode %0d, entries checked %0d",
             kinds[GOOD], kinds[EARLY], kinds[MISSING], kinds[UNKNOWN], checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
