// Clock-crossing FIFO and reset handshake bench
`timescale 1ns/1ps

module fifo_tb;

  localparam int WIDTH = 32;
  localparam int ROUNDS = 24;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real  core_half = 0.37;
  real  cfg_half = 1.0;

  logic core_srst_n;
  logic cfg_srst_n;
  logic core_hold;
  logic core_flush;
  logic cfg_hold;
  logic cfg_flush;

  logic             down_push;
  logic [WIDTH-1:0] down_wdata;
  logic             down_full;
  logic             down_pop;
  logic             down_empty;
  logic [WIDTH-1:0] down_rdata;
  logic             up_push;
  logic [WIDTH-1:0] up_wdata;
  logic             up_full;
  logic             up_pop;
  logic             up_empty;
  logic [WIDTH-1:0] up_rdata;

  int unsigned seed;
  int errors = 0;
  int down_sent = 0;
  int down_seen = 0;
  int up_sent = 0;
  int up_seen = 0;
  logic [WIDTH-1:0] down_next = 1;
  logic [WIDTH-1:0] down_last = 0;
  logic [WIDTH-1:0] up_next = 1;
  logic [WIDTH-1:0] up_last = 0;
  int push_share = 60;
  int pop_share = 60;

  always #(core_half) core_clk = !core_clk;
  always #(cfg_half) cfg_clk = !cfg_clk;

  fle_reset_sync #(.COPIES(1)) u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .srst_n     (core_srst_n)
  );

  fle_reset_sync #(.COPIES(1)) u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_async(cfg_rst_n),
    .srst_n     (cfg_srst_n)
  );

  fle_reset_bridge u_bridge (
    .core_clk   (core_clk),
    .core_srst_n(core_srst_n),
    .core_hold  (core_hold),
    .core_flush (core_flush),
    .cfg_clk    (cfg_clk),
    .cfg_srst_n (cfg_srst_n),
    .cfg_hold   (cfg_hold),
    .cfg_flush  (cfg_flush)
  );

  // Configuration to core, as the command FIFO
  fle_fifo_async #(.WIDTH(WIDTH), .DEPTH(4)) u_down (
    .wr_clk  (cfg_clk),
    .wr_flush(cfg_flush),
    .wr_load ({WIDTH{down_push}}),
    .wr_data (down_wdata),
    .wr_push (down_push),
    .wr_full (down_full),
    .rd_clk  (core_clk),
    .rd_flush(core_flush),
    .rd_pop  (down_pop),
    .rd_empty(down_empty),
    .rd_data (down_rdata)
  );

  // Core to configuration, as the response FIFO
  fle_fifo_async #(.WIDTH(WIDTH), .DEPTH(4)) u_up (
    .wr_clk  (core_clk),
    .wr_flush(core_flush),
    .wr_load ({WIDTH{up_push}}),
    .wr_data (up_wdata),
    .wr_push (up_push),
    .wr_full (up_full),
    .rd_clk  (cfg_clk),
    .rd_flush(cfg_flush),
    .rd_pop  (up_pop),
    .rd_empty(up_empty),
    .rd_data (up_rdata)
  );

  function automatic bit chance(int share);
    return $urandom_range(99) < share;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Drive both writers and readers away from the edges
  always @(negedge cfg_clk) begin
    down_push = !cfg_hold && !down_full && chance(push_share);
    down_wdata = down_next;
    up_pop = !cfg_hold && !up_empty && chance(pop_share);
  end

  always @(negedge core_clk) begin
    up_push = !core_hold && !up_full && chance(push_share);
    up_wdata = up_next;
    down_pop = !core_hold && !down_empty && chance(pop_share);
  end

  // Check that every word read is newer than the last
  always @(posedge cfg_clk) begin
    if (down_push) begin
      down_next <= down_next + 1;
      down_sent++;
    end
    if (up_pop) begin
      if (up_rdata <= up_last || up_rdata >= up_next) begin
        fail($sformatf("response FIFO gave %0d after %0d (next to send %0d)", up_rdata, up_last, up_next));
      end
      up_last <= up_rdata;
      up_seen++;
    end
  end

  always @(posedge core_clk) begin
    if (up_push) begin
      up_next <= up_next + 1;
      up_sent++;
    end
    if (down_pop) begin
      if (down_rdata <= down_last || down_rdata >= down_next) begin
        fail($sformatf("command FIFO gave %0d after %0d (next to send %0d)", down_rdata, down_last, down_next));
      end
      down_last <= down_rdata;
      down_seen++;
    end
  end

  // A reset must hold the port of the domain that did not reset too
  always @(posedge cfg_clk) begin
    if (core_flush && !cfg_hold) begin
      fail("core half flushed while the configuration half runs");
    end
  end

  always @(posedge core_clk) begin
    if (cfg_flush && !core_hold) begin
      fail("configuration half flushed while the core half runs");
    end
  end

  task automatic drain_and_compare(string when);
    int saved_push = push_share;
    push_share = 0;
    pop_share = 100;
    repeat (40) @(posedge cfg_clk);
    if (down_last != down_next - 1) fail($sformatf("%s: command FIFO lost words (%0d of %0d)", when, down_last, down_next - 1));
    if (up_last != up_next - 1) fail($sformatf("%s: response FIFO lost words (%0d of %0d)", when, up_last, up_next - 1));
    push_share = saved_push;
  endtask

  task automatic core_pulse();
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_pulse();
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Count flushes seen on each side
  int core_flushes = 0;
  int cfg_flushes = 0;
  logic core_flush_q = 1'b0;
  logic cfg_flush_q = 1'b0;

  always @(posedge core_clk) begin
    core_flush_q <= core_flush;
    if (core_flush && !core_flush_q) core_flushes++;
  end

  always @(posedge cfg_clk) begin
    cfg_flush_q <= cfg_flush;
    if (cfg_flush && !cfg_flush_q) cfg_flushes++;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("fifo_tb: seed %0d", seed);
    down_push = 1'b0;
    up_push = 1'b0;
    down_pop = 1'b0;
    up_pop = 1'b0;
    down_wdata = '0;
    up_wdata = '0;

    repeat (20) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      int kind;
      kind = round % 3;

      // Pick a new clock ratio for the round
      core_half = 0.3 + $urandom_range(1500) / 1000.0;
      cfg_half = 0.3 + $urandom_range(1500) / 1000.0;
      push_share = 20 + $urandom_range(80);
      pop_share = 20 + $urandom_range(80);
      $display("round %0d: core half %0.3f ns, cfg half %0.3f ns, reset kind %0d", round, core_half, cfg_half, kind);

      repeat (200 + $urandom_range(400)) @(posedge core_clk);
      drain_and_compare($sformatf("round %0d before reset", round));
      push_share = 50;

      // Reset one side or both under traffic
      if (kind == 0) core_pulse();
      else if (kind == 1) cfg_pulse();
      else fork
        core_pulse();
        cfg_pulse();
      join

      // Words written before the flush may be lost, later ones never
      repeat (100) @(posedge cfg_clk);
      repeat (100) @(posedge core_clk);
    end
    drain_and_compare("end");

    $display("command words %0d sent, %0d read; response words %0d sent, %0d read", down_sent, down_seen, up_sent, up_seen);
    $display("flushes: core half %0d, configuration half %0d", core_flushes, cfg_flushes);
    if (down_seen < 1000 || up_seen < 1000) fail("too little traffic");
    if (core_flushes < ROUNDS || cfg_flushes < ROUNDS) fail("a reset did not flush both halves");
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
