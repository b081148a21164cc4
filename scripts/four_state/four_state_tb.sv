// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real CFG_PERIOD  = 2.0;
  localparam real SETTLE      = 0.05;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n  = 1'bx;
  logic core_checking = 1'b0;
  logic cfg_checking  = 1'b0;
  int   core_unknown = 0;
  int   cfg_unknown  = 0;
  int   core_reset_cycles;
  int   cfg_reset_cycles;
  int   run_cycles;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // Start the configuration clock out of phase, as the two clocks are asynchronous
  initial begin
    #0.3;
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

`ifdef FLE_TOP
  localparam int RUN_CYCLES = 2300;

  logic [7:0] key_ready, res_valid, res_hit;
  logic       cfg_in_tready, cfg_out_tvalid, cfg_out_tlast;

  fle_top dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .key_valid      (8'h00),
    .key_ready      (key_ready),
    .key_flow       ('x),
    .key_tag        ('x),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_flow_id    (),
    .res_tag        (),
    .cfg_in_tdata   ('x),
    .cfg_in_tvalid  (1'b0),
    .cfg_in_tlast   (1'bx),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       ()
  );

  wire [23:0] core_controls = {key_ready, res_valid, res_hit};
  wire [2:0]  cfg_controls  = {cfg_in_tready, cfg_out_tvalid, cfg_out_tlast};
  wire        ready         = &key_ready && cfg_in_tready;
  localparam string CORE_NAMES = "key_ready, res_valid, res_hit";
  localparam string CFG_NAMES  = "cfg_in_tready, cfg_out_tvalid, cfg_out_tlast";
  localparam string READY_NAMES = "key_ready and cfg_in_tready";
`else
  localparam int RUN_CYCLES = 400;

  logic [1:0] key_ready, res_valid, res_hit;
  logic       upd_ready, upd_rsp_valid;

  fle_slice dut (
    .core_clk        (core_clk),
    .core_srst_n     (core_rst_n),
    .key_valid       (2'b00),
    .key_ready       (key_ready),
    .key_flow        ('x),
    .key_tag         ('x),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_flow_id     (),
    .res_tag         (),
    .seed_value      ('x),
    .upd_valid       (1'b0),
    .upd_ready       (upd_ready),
    .upd_op          ('x),
    .upd_addr        ('x),
    .upd_offset      ('x),
    .upd_mask        ('x),
    .upd_wdata       ('x),
    .upd_rsp_valid   (upd_rsp_valid),
    .upd_rsp_counter (),
    .upd_rsp_ptr     (),
    .upd_rsp_fail    (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        ()
  );

  wire [7:0] core_controls = {key_ready, res_valid, res_hit, upd_ready, upd_rsp_valid};
  wire [0:0] cfg_controls  = 1'b0;
  wire       ready         = &key_ready && upd_ready;
  localparam string CORE_NAMES = "key_ready, res_valid, res_hit, upd_ready, upd_rsp_valid";
  localparam string CFG_NAMES  = "";
  localparam string READY_NAMES = "key_ready and upd_ready";
`endif

  // Check the control outputs of each clock once its reset has ended
  always @(negedge core_clk) begin
    if (core_checking && $isunknown(core_controls)) begin
      if (core_unknown < 5)
        $display("four_state: %0.3f ns: unknown core output {%s} = %b", $realtime, CORE_NAMES, core_controls);
      core_unknown++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking && $isunknown(cfg_controls)) begin
      if (cfg_unknown < 5)
        $display("four_state: %0.3f ns: unknown configuration output {%s} = %b", $realtime, CFG_NAMES, cfg_controls);
      cfg_unknown++;
    end
  end

  // Hold a reset low for a number of edges of its clock, from just after an edge
  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #SETTLE;
    if (cycles > 0) begin
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #SETTLE;
    end
    core_rst_n = 1'b1;
    core_checking = 1'b1;
    $display("four_state: %0.3f ns: core reset released after %0d core_clk cycles", $realtime, cycles);
  endtask

  task automatic pulse_cfg_reset(int cycles);
    @(posedge cfg_clk);
    #SETTLE;
    if (cycles > 0) begin
      cfg_rst_n = 1'b0;
      repeat (cycles) @(posedge cfg_clk);
      #SETTLE;
    end
    cfg_rst_n = 1'b1;
    cfg_checking = 1'b1;
    $display("four_state: %0.3f ns: configuration reset released after %0d cfg_clk cycles", $realtime, cycles);
  endtask

  initial begin
    int ready_cycle;

    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 16;
    if (!$value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles))
      cfg_reset_cycles = 8;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = RUN_CYCLES;

    // Run a few cycles from the unknown start before the reset falls
    repeat (3) @(posedge core_clk);
`ifdef FLE_TOP
    fork
      pulse_core_reset(core_reset_cycles);
      pulse_cfg_reset(cfg_reset_cycles);
    join
`else
    pulse_core_reset(core_reset_cycles);
`endif

    // Run on and note when the inputs first take transfers
    ready_cycle = -1;
    for (int cycle = 1; cycle <= run_cycles; cycle++) begin
      @(negedge core_clk);
      if (ready_cycle < 0 && ready === 1'b1)
        ready_cycle = cycle;
      if (cycle % 500 == 0)
        $display("four_state: %0d core_clk cycles after the reset, %0d unknown samples",
                 cycle, core_unknown + cfg_unknown);
    end

    if (ready_cycle < 0)
      $display("four_state: %s not all high within %0d cycles", READY_NAMES, run_cycles);
    else
      $display("four_state: %s all high %0d core_clk cycles after the reset", READY_NAMES, ready_cycle);

    if (core_unknown + cfg_unknown != 0) begin
      $display("four_state: FAIL, %0d core and %0d configuration samples unknown",
               core_unknown, cfg_unknown);
      $fatal(1, "unknown control output after reset");
    end
    $display("four_state: PASS, no control output unknown in %0d core_clk cycles after the reset", run_cycles);
    $finish;
  end

endmodule
