// Malformed packets

module test_malformed;

  import fle_model_pkg::*;
  import model_test_pkg::*;

  localparam int SLICE = 3;

  task automatic expect_status(input test_log log, input fle_model model, input logic [63:0] beats [$],
                               input logic lasts [$], input logic [7:0] status, input string what);
    slice_snapshot initial_state [SLICES];
    logic [159:0] seeds [SLICES];
    logic [63:0] response;
    int table_writes;
    int changed = 0;

    for (int s = 0; s < SLICES; s++) begin
      initial_state[s] = new(model, s);
      seeds[s] = model.seeds(s);
    end
    response = model.packet(beats, lasts, table_writes);
    for (int s = 0; s < SLICES; s++) begin
      slice_snapshot final_state = new(model, s);
      changed += initial_state[s].differences(final_state);
      if (model.seeds(s) != seeds[s]) changed++;
    end
    $display("  %s: response %h, table writes %0d, %0d words differ", what, response, table_writes, changed);
    log.check(response == {32'h0, beats[0][47:32], status, beats[0][7:0]},
              $sformatf("%s is answered with status %0d, its opcode and tag", what, status));
    log.check(table_writes == 0 && changed == 0, $sformatf("%s changes nothing", what));
  endtask

  task automatic run();
    test_log log = new("test_malformed");
    key_source source = new(64'd4);
    fle_model model = new();
    logic [63:0] beats [$];
    logic lasts [$];
    logic [7:0] status;
    int moved;
    int bank;
    int table_writes;

    model.set_seeds(SLICE, source.seeds());
    for (int i = 0; i < 200; i++)
      status = model.insert(SLICE, 11'(i), source.key(), moved, bank, table_writes);
    $display("  slice %0d holds %0d flows", SLICE, model.flows(SLICE));

    // Early tlast on an INSERT
    for (int early = 0; early < 5; early++) begin
      insert_beats(SLICE, 500 + early, source.key(), 16'(16'h1100 + early), beats);
      lasts_for(6, lasts);
      lasts[early] = 1'b1;
      while (beats.size() > early + 1) begin
        void'(beats.pop_back());
        void'(lasts.pop_back());
      end
      expect_status(log, model, beats, lasts, ST_MALFORMED, $sformatf("INSERT with tlast on beat %0d", early));
    end

    // Early tlast on SEED and PRESET
    beats = '{header(OP_SEED, SLICE, 0, 16'h1200), 64'h1, 64'h2};
    lasts = '{0, 0, 1};
    expect_status(log, model, beats, lasts, ST_MALFORMED, "SEED with tlast on beat 2");
    beats = '{header(OP_PRESET, SLICE, 0, 16'h1300), 64'hFFFF_FFFF_FFFF_FFFF};
    lasts = '{0, 1};
    expect_status(log, model, beats, lasts, ST_MALFORMED, "PRESET with tlast on beat 1");

    // Missing tlast, which also drops the next packet
    insert_beats(SLICE, 600, source.key(), 16'h1400, beats);
    lasts_for(6, lasts);
    lasts[5] = 1'b0;
    beats.push_back(header(OP_CLEAR, SLICE, 0, 16'h1401));
    lasts.push_back(1'b1);
    expect_status(log, model, beats, lasts, ST_MALFORMED, "INSERT without tlast, CLEAR dropped");
    beats = '{header(OP_DELETE, SLICE, 5, 16'h1500), header(OP_DELETE, SLICE, 6, 16'h1501),
              64'h0, header(OP_CLEAR, SLICE, 0, 16'h1502)};
    lasts = '{0, 0, 0, 1};
    expect_status(log, model, beats, lasts, ST_MALFORMED, "DELETE without tlast, three beats dropped");

    // Unknown opcodes
    begin
      logic [7:0] unknown [4] = '{8'h00, 8'h09, 8'h7F, 8'hFF};
      foreach (unknown[i]) begin
        beats = '{header(unknown[i], SLICE, 7, 16'(16'h1600 + i)), 64'h0, header(OP_CLEAR, SLICE, 0, 16'h0)};
        lasts = '{0, 0, 1};
        expect_status(log, model, beats, lasts, ST_BAD_OPCODE, $sformatf("opcode %h", unknown[i]));
      end
      beats = '{header(8'h42, SLICE, 7, 16'h1700)};
      lasts = '{1};
      expect_status(log, model, beats, lasts, ST_BAD_OPCODE, "opcode 42 with tlast on its header");
    end

    // Check that a well-formed packet still works
    beats = '{header(OP_DELETE, SLICE, 5, 16'h1800)};
    lasts = '{1};
    log.check(model.packet(beats, lasts, table_writes)[15:8] == ST_OK && table_writes == 1,
              "a well-formed DELETE after the malformed packets is executed");

    log.finish();
    if (!log.ok()) $fatal(1, "test_malformed failed");
  endtask

  initial
    if ($test$plusargs("test=malformed")) begin
      run();
      $finish;
    end

endmodule
