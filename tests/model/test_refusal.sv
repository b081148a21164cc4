// Refusals change nothing

module test_refusal;

  import fle_model_pkg::*;
  import model_test_pkg::*;

  `include "duplicate_pair.svh"

  localparam int SLICE = 1;

  // Send one command and check its refusal status and that the slice is unchanged
  task automatic expect_refusal(input test_log log, input fle_model model, input logic [63:0] beats [$],
                                input logic [7:0] status, input string what);
    slice_snapshot initial_state = new(model, SLICE);
    slice_snapshot final_state;
    logic [63:0] response;
    int table_writes;
    int flows = model.flows(SLICE);

    response = model.command(beats, table_writes);
    final_state = new(model, SLICE);
    $display("  %s: status %0d, table writes %0d, %0d words differ", what, response[15:8],
             table_writes, initial_state.differences(final_state));
    log.check(response[15:8] == status && response[39:32] == 0 && response[41:40] == 0,
              $sformatf("%s is refused with status %0d", what, status));
    log.check(table_writes == 0 && initial_state.differences(final_state) == 0 && model.flows(SLICE) == flows,
              $sformatf("%s leaves every table and locator unchanged", what));
  endtask

  // Raise the counters of a key outside bank 0 so that bank 0 stays its choice.
  function automatic void preset_other_banks(input fle_model model, input logic [319:0] key,
                                             input logic [3:0] value);
    logic [63:0] indices = fle_indices(key, model.seeds(SLICE));
    logic [127:0] word;
    logic [12:0] idx;
    for (int b = 1; b < BANKS; b++) begin
      idx = indices[13*b +: 13];
      word = model.counter_word(SLICE, b, idx[12:5]);
      word[4*idx[4:0] +: 4] = value;
      model.preset(SLICE, b, idx[12:5], word);
    end
  endfunction

  function automatic bit shares_offset(input logic [319:0] keys [$], input logic [4:0] offset);
    foreach (keys[i])
      if (fle_indices(keys[i], DUPLICATE_SEEDS)[4:0] == offset) return 1;
    return 0;
  endfunction

  task automatic run();
    test_log log = new("test_refusal");
    key_source source = new(64'd3);
    fle_model model = new();
    logic [63:0] beats [$];
    logic [319:0] key;
    logic [63:0] indices;
    logic [7:0] status;
    int moved;
    int bank;
    int table_writes;

    // Populate the slice
    model.set_seeds(SLICE, DUPLICATE_SEEDS);
    for (int i = 0; i < 400; i++) begin
      status = model.insert(SLICE, 11'(i), source.key(), moved, bank, table_writes);
      if (status != ST_OK) $display("  fill insert %0d refused with %0d", i, status);
    end
    $display("  slice %0d holds %0d flows", SLICE, model.flows(SLICE));

    // INDEX_IN_USE
    insert_beats(SLICE, 17, source.key(), 16'h0101, beats);
    expect_refusal(log, model, beats, ST_INDEX_IN_USE, "INDEX_IN_USE");

    // NOT_FOUND
    beats = '{header(OP_DELETE, SLICE, 1500, 16'h0202)};
    expect_refusal(log, model, beats, ST_NOT_FOUND, "NOT_FOUND");

    // COUNTER_FULL on the bank 2 counter
    key = source.key();
    indices = fle_indices(key, DUPLICATE_SEEDS);
    begin
      logic [127:0] word = model.counter_word(SLICE, 2, indices[38:31]);
      word[4*indices[30:26] +: 4] = 4'hF;
      model.preset(SLICE, 2, indices[38:31], word);
    end
    insert_beats(SLICE, 1600, key, 16'h0303, beats);
    expect_refusal(log, model, beats, ST_COUNTER_FULL, "COUNTER_FULL");

    // GROUP_FULL from five keys on distinct buckets of one bank 0 word
    begin
      logic [319:0] group [logic [7:0]][$];
      logic [7:0] full_word;
      bit found = 0;
      while (!found) begin
        key = source.key();
        indices = fle_indices(key, DUPLICATE_SEEDS);
        if (model.pointer_word(SLICE, 0, indices[12:5]) != 0) continue;
        if (group.exists(indices[12:5]) && shares_offset(group[indices[12:5]], indices[4:0])) continue;
        group[indices[12:5]].push_back(key);
        if (group[indices[12:5]].size() == 5) begin
          full_word = indices[12:5];
          found = 1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        preset_other_banks(model, group[full_word][i], 4'd9);
        status = model.insert(SLICE, 11'(1700 + i), group[full_word][i], moved, bank, table_writes);
        if (status != ST_OK || bank != 0) $display("  group insert %0d: status %0d bank %0d", i, status, bank);
      end
      preset_other_banks(model, group[full_word][4], 4'd9);
      $display("  bank 0 word %h: %h", full_word, model.pointer_word(SLICE, 0, full_word));
      insert_beats(SLICE, 1710, group[full_word][4], 16'h0404, beats);
      expect_refusal(log, model, beats, ST_GROUP_FULL, "GROUP_FULL");
    end

    // DUPLICATE from the stored pair
    preset_other_banks(model, DUPLICATE_KEY_A, 4'd5);
    preset_other_banks(model, DUPLICATE_KEY_B, 4'd5);
    status = model.insert(SLICE, 11'd1800, DUPLICATE_KEY_A, moved, bank, table_writes);
    log.check(status == ST_OK && bank == 0, "first key of the duplicate pair is stored in bank 0");
    insert_beats(SLICE, 1801, DUPLICATE_KEY_B, 16'h0505, beats);
    expect_refusal(log, model, beats, ST_DUPLICATE, "DUPLICATE");

    log.finish();
    if (!log.ok()) $fatal(1, "test_refusal failed");
  endtask

  initial
    if ($test$plusargs("test=refusal")) begin
      run();
      $finish;
    end

endmodule
