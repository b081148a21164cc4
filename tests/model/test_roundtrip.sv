// Insert, lookup and delete round trip

module test_roundtrip;

  import fle_model_pkg::*;
  import model_test_pkg::*;

  localparam int SLICE = 2;
  localparam int COUNT = 300;

  task automatic run();
    test_log log = new("test_roundtrip");
    key_source source = new(64'd2);
    fle_model model = new();
    logic [319:0] keys [COUNT];
    logic [63:0] beats [$];
    logic lasts [$];
    logic [63:0] response;
    logic hit;
    logic [12:0] flow_id;
    int table_writes;
    int movers_total;
    int wrong;
    bit stored [COUNT];
    int count = 0;

    model.set_seeds(SLICE, source.seeds());

    // Insert through packets, leaving refused keys out
    wrong = 0;
    movers_total = 0;
    for (int i = 0; i < COUNT; i++) begin
      keys[i] = source.key();
      insert_beats(SLICE, i, keys[i], 16'(i), beats);
      lasts_for(6, lasts);
      response = model.packet(beats, lasts, table_writes);
      stored[i] = response[15:8] == ST_OK;
      if (response[7:0] != OP_INSERT || response[31:16] != 16'(i)) wrong++;
      if (stored[i] && table_writes < 2) wrong++;
      if (!stored[i] && (table_writes != 0 || response[15:8] != ST_GROUP_FULL)) wrong++;
      if (stored[i]) count++;
      movers_total += response[39:32];
    end
    $display("  %0d inserts, %0d stored, %0d residents moved", COUNT, count, movers_total);
    log.check(wrong == 0, "inserts answer with their tag and cost at least two writes, or GROUP_FULL and none");
    log.check(model.flows(SLICE) == count && count > COUNT / 2, "the slice holds every stored flow");
    log.check(movers_total > 0, "residents moved during the fill");

    // Look up every key
    wrong = 0;
    for (int i = 0; i < COUNT; i++) begin
      model.lookup(SLICE, keys[i], hit, flow_id);
      if (hit != stored[i] || flow_id != (stored[i] ? {2'(SLICE), 11'(i)} : 13'h0)) wrong++;
    end
    log.check(wrong == 0, "every stored flow hits with its flow ID and every refused key misses");

    wrong = 0;
    for (int i = 0; i < 1000; i++) begin
      model.lookup(SLICE, source.key(), hit, flow_id);
      if (hit || flow_id != 0) wrong++;
    end
    log.check(wrong == 0, "unknown keys miss with flow ID 0");

    // Check that query reports the stored bank
    wrong = 0;
    for (int i = 0; i < COUNT; i++) begin
      beats = '{header(OP_QUERY, SLICE, i, 16'h7000)};
      response = model.command(beats, table_writes);
      if (response[42] != stored[i] || response[41:40] != model.locator(SLICE, i[10:0])[2:1]
          || table_writes != 0) wrong++;
    end
    log.check(wrong == 0, "QUERY gives the locator's state and bank");

    // Delete every other flow
    wrong = 0;
    for (int i = 0; i < COUNT; i += 2) begin
      beats = '{header(OP_DELETE, SLICE, i, 16'h5000)};
      response = model.command(beats, table_writes);
      if (response[15:8] != (stored[i] ? ST_OK : ST_NOT_FOUND) || table_writes != int'(stored[i])) wrong++;
      if (stored[i]) count--;
      stored[i] = 0;
    end
    log.check(wrong == 0, "DELETE answers OK and costs one write, or NOT_FOUND and none");

    wrong = 0;
    for (int i = 0; i < COUNT; i++) begin
      model.lookup(SLICE, keys[i], hit, flow_id);
      if (hit != stored[i]) wrong++;
      if (hit && flow_id != {2'(SLICE), 11'(i)}) wrong++;
    end
    log.check(wrong == 0, "deleted flows miss and the others still hit");
    log.check(model.flows(SLICE) == count, "the slice holds the remaining flows");

    // Check that other slices are untouched
    wrong = 0;
    for (int s = 0; s < SLICES; s++)
      if (s != SLICE && model.flows(s) != 0) wrong++;
    for (int i = 0; i < COUNT; i++) begin
      model.lookup(0, keys[i], hit, flow_id);
      if (hit) wrong++;
    end
    log.check(wrong == 0, "other slices stay empty");

    // Directed migration of two keys sharing a bank 0 bucket
    begin
      fle_model pair_model = new();
      logic [319:0] first;
      logic [319:0] second;
      logic [63:0] indices;
      logic [7:0] status;
      int moved;
      int bank;
      bit found = 0;
      logic [319:0] by_bucket [logic [12:0]];

      while (!found) begin
        second = source.key();
        indices = fle_indices(second, '0);
        if (by_bucket.exists(indices[12:0])) begin
          first = by_bucket[indices[12:0]];
          found = 1;
        end else
          by_bucket[indices[12:0]] = second;
      end
      $display("  keys %h... and %h... share bank 0 bucket %h", first[319:288], second[319:288],
               indices[12:0]);

      status = pair_model.insert(1, 11'd100, first, moved, bank, table_writes);
      log.check(status == ST_OK && bank == 0 && moved == 0, "first key goes to bank 0");
      status = pair_model.insert(1, 11'd200, second, moved, bank, table_writes);
      $display("  second insert: status %0d, bank %0d, moved %0d, table writes %0d", status, bank,
               moved, table_writes);
      log.check(status == ST_OK && bank == 1 && moved == 1, "second key goes to bank 1 and moves the first");
      log.check(pair_model.locator(1, 11'd100)[2:1] == 2'd1, "the mover's locator names bank 1");
      pair_model.lookup(1, first, hit, flow_id);
      log.check(hit && flow_id == {2'd1, 11'd100}, "the moved resident still hits");
      pair_model.lookup(1, second, hit, flow_id);
      log.check(hit && flow_id == {2'd1, 11'd200}, "the new flow hits");
      begin
        logic [63:0] first_indices = fle_indices(first, '0);
        int words_in_bank1 = (first_indices[25:18] == fle_indices(second, '0)[25:18]) ? 1 : 2;
        log.check(table_writes == 1 + words_in_bank1, "the counter write and the bank 1 words are counted");
      end
    end

    log.finish();
    if (!log.ok()) $fatal(1, "test_roundtrip failed");
  endtask

  initial
    if ($test$plusargs("test=roundtrip")) begin
      run();
      $finish;
    end

endmodule
