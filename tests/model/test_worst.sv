// Worst-case insert

module test_worst;

  import fle_model_pkg::*;
  import model_test_pkg::*;

  `include "worst_insert.svh"

  task automatic run();
    test_log log = new("test_worst");
    fle_model model = new();
    logic [63:0] beats [$];
    logic lasts [$];
    logic [63:0] response;
    logic [319:0] keys [$];
    int table_writes;
    int packets = 0;
    int refused = 0;
    int moved_early = 0;
    logic hit;
    logic [12:0] flow_id;
    int misses = 0;

    // Replay the stream packet by packet
    foreach (WORST_STREAM[i]) begin
      beats.push_back(WORST_STREAM[i][63:0]);
      lasts.push_back(WORST_STREAM[i][64]);
      if (!WORST_STREAM[i][64]) continue;
      if (beats[0][7:0] == OP_INSERT)
        keys.push_back({beats[5], beats[4], beats[3], beats[2], beats[1]});
      response = model.packet(beats, lasts, table_writes);
      packets++;
      if (response[15:8] != ST_OK) refused++;
      if (i != WORST_BEATS - 1 && response[7:0] == OP_INSERT && response[39:32] != 0) moved_early++;
      beats.delete();
      lasts.delete();
    end

    $display("  %0d packets, last response %h, table writes %0d", packets, response, table_writes);
    log.check(refused == 0, "every packet of the stream answers OK");
    log.check(moved_early == 0, "the residents are stored without moves");
    log.check(response[39:32] == WORST_MOVERS, $sformatf("the last insert moves %0d residents", WORST_MOVERS));
    log.check(table_writes == WORST_TABLE_WRITES,
              $sformatf("the last insert costs %0d table write cycles", WORST_TABLE_WRITES));

    // Check that every flow still hits
    foreach (keys[i]) begin
      model.lookup(WORST_SLICE, keys[i], hit, flow_id);
      if (!hit || flow_id != {2'(WORST_SLICE), 11'(i)}) misses++;
    end
    log.check(keys.size() == WORST_NEW_INDEX + 1 && misses == 0, "all flows hit after the insert");

    log.finish();
    if (!log.ok()) $fatal(1, "test_worst failed");
  endtask

  initial
    if ($test$plusargs("test=worst")) begin
      run();
      $finish;
    end

endmodule
