// Full slice after a preset rebuild

module test_preset;

  import fle_model_pkg::*;
  import model_test_pkg::*;

  localparam int RUNS = 20;
  localparam int BUCKETS = 8192;
  localparam logic [3:0] CHOSEN = 4'd0;
  localparam logic [3:0] SHARED_CHOSEN = 4'd2;
  localparam logic [3:0] UNCHOSEN = 4'd8;

  // Give each flow a bucket that no other flow hashes to and steer it there with the
  // starting counters. This works because the control plane knows every flow of the slice.
  task automatic run_once(input test_log log, input key_source source, input int run_number,
                          output int stored);
    fle_model model = new();
    logic [159:0] seeds = source.seeds();
    logic [319:0] keys [FLOWS];
    logic [12:0] idx [FLOWS][BANKS];
    int sharers [BANKS][BUCKETS];
    int chosen_in_word [BANKS][WORDS];
    logic [3:0] start [BANKS][BUCKETS];
    int choice [FLOWS];
    bit shared [FLOWS];
    int order [$];
    int shared_flows = 0;
    int failed_shared = 0;
    logic [63:0] indices;
    logic [63:0] beats [$];
    logic [63:0] response;
    int table_writes;
    int refusals [logic [7:0]];

    model.set_seeds(0, seeds);

    // Hash every flow
    foreach (sharers[b, x]) sharers[b][x] = 0;
    foreach (chosen_in_word[b, w]) chosen_in_word[b][w] = 0;
    for (int f = 0; f < FLOWS; f++) begin
      keys[f] = source.key();
      indices = fle_indices(keys[f], seeds);
      for (int b = 0; b < BANKS; b++) begin
        idx[f][b] = indices[13*b +: 13];
        sharers[b][idx[f][b]]++;
      end
    end

    // Visit flows with the fewest private buckets first
    for (int options = 0; options <= BANKS; options++)
      for (int f = 0; f < FLOWS; f++) begin
        int count = 0;
        for (int b = 0; b < BANKS; b++)
          if (sharers[b][idx[f][b]] == 1) count++;
        if (count == options) order.push_back(f);
      end

    // Choose a private bucket in the least loaded word
    for (int i = 0; i < FLOWS; i++) begin
      int f = order[i];
      int best = -1;
      for (int b = 0; b < BANKS; b++) begin
        int load = chosen_in_word[b][idx[f][b][12:5]];
        if (sharers[b][idx[f][b]] != 1 || load >= SLOTS) continue;
        if (best < 0 || load < chosen_in_word[best][idx[f][best][12:5]]) best = b;
      end
      shared[f] = best < 0;
      choice[f] = best;
      if (best >= 0) chosen_in_word[best][idx[f][best][12:5]]++;
    end

    // Otherwise take the bucket with the fewest sharers in a word with room
    for (int f = 0; f < FLOWS; f++) begin
      int best = -1;
      if (!shared[f]) continue;
      shared_flows++;
      for (int b = 0; b < BANKS; b++) begin
        if (chosen_in_word[b][idx[f][b][12:5]] >= SLOTS) continue;
        if (best < 0 || sharers[b][idx[f][b]] < sharers[best][idx[f][best]]) best = b;
      end
      choice[f] = best;
      if (best >= 0) chosen_in_word[best][idx[f][best][12:5]]++;
    end

    // Set the starting counters
    foreach (start[b, x]) start[b][x] = UNCHOSEN;
    for (int f = 0; f < FLOWS; f++)
      if (choice[f] >= 0)
        start[choice[f]][idx[f][choice[f]]] = shared[f] ? SHARED_CHOSEN : CHOSEN;

    // Preset every counter word
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WORDS; w++) begin
        logic [127:0] word;
        for (int k = 0; k < 32; k++)
          word[4*k +: 4] = start[b][32*w + k];
        preset_beats(0, b, w, word, 16'(w), beats);
        response = model.command(beats, table_writes);
        if (response[15:8] != ST_OK || table_writes != 1) $display("  PRESET %0d/%0d: %h", b, w, response);
      end

    // Insert every flow in random order
    order.delete();
    for (int f = 0; f < FLOWS; f++) order.push_back(f);
    for (int i = FLOWS - 1; i > 0; i--) begin
      int j = source.below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    stored = 0;
    foreach (order[i]) begin
      int f = order[i];
      insert_beats(0, f, keys[f], 16'(i), beats);
      response = model.command(beats, table_writes);
      if (response[15:8] == ST_OK) stored++;
      else begin
        refusals[response[15:8]]++;
        if (shared[f]) failed_shared++;
      end
    end

    $display("  run %0d: %0d flows on a shared bucket, %0d of %0d stored", run_number,
             shared_flows, stored, FLOWS);
    foreach (refusals[s])
      $display("  run %0d: %0d refused with status %0d (%0d of them on a shared bucket)", run_number,
               refusals[s], s, failed_shared);

    // Look every flow up
    begin
      int misses = 0;
      logic hit;
      logic [12:0] flow_id;
      for (int f = 0; f < FLOWS; f++) begin
        model.lookup(0, keys[f], hit, flow_id);
        if (model.locator(0, f[10:0])[0] && (!hit || flow_id != {2'b00, 11'(f)})) misses++;
      end
      log.check(misses == 0, $sformatf("run %0d: every stored flow hits", run_number));
    end
  endtask

  task automatic run();
    test_log log = new("test_preset");
    key_source source = new(64'd7);
    int stored;
    int least = FLOWS;

    for (int r = 0; r < RUNS; r++) begin
      run_once(log, source, r, stored);
      if (stored < least) least = stored;
    end
    $display("FIGURE fill_with_preset_min %0d", least);
    log.check(least == FLOWS, "every run stores all 2048 flows");

    log.finish();
    if (!log.ok()) $fatal(1, "test_preset failed");
  endtask

  initial
    if ($test$plusargs("test=preset")) begin
      run();
      $finish;
    end

endmodule
