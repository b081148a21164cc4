// Fill before the first refusal

module test_fill;

  import fle_model_pkg::*;
  import model_test_pkg::*;

  localparam int RUNS = 200;
  localparam int SAMPLE_FLOWS = 250;

  task automatic run();
    test_log log = new("test_fill");
    key_source source = new(64'd5);
    fle_model model = new();
    int fill [$];
    int refusals [logic [7:0]];
    int movers_at_sample [17];
    int movers_below_sample [17];
    int most_writes = 0;
    int most_movers = 0;
    int sorted [$];
    logic [7:0] status;
    int moved;
    int bank;
    int table_writes;
    int count;
    int sampled = 0;
    int early_inserts = 0;

    for (int r = 0; r < RUNS; r++) begin
      model.clear(0);
      model.set_seeds(0, source.seeds());
      count = 0;

      // Insert until the first refusal
      forever begin
        status = model.insert(0, 11'(count), source.key(), moved, bank, table_writes);
        if (status != ST_OK) break;
        if (count < SAMPLE_FLOWS) movers_below_sample[moved]++;
        if (count == SAMPLE_FLOWS) begin
          movers_at_sample[moved]++;
          sampled++;
        end
        if (count < SAMPLE_FLOWS) early_inserts++;
        if (table_writes > most_writes) most_writes = table_writes;
        if (moved > most_movers) most_movers = moved;
        count++;
        if (count == FLOWS) break;
      end
      fill.push_back(count);
      if (count < FLOWS) refusals[status]++;
      if (r % 50 == 0) $display("  run %0d: %0d flows, refused with %0d", r, count, status);
    end

    // Report the fill
    sorted = fill;
    sorted.sort();
    $display("  fill over %0d seed sets: minimum %0d, median %0d, maximum %0d", RUNS, sorted[0],
             sorted[RUNS/2], sorted[RUNS-1]);
    foreach (refusals[s])
      $display("  first refusal status %0d: %0d runs", s, refusals[s]);
    $display("  most table writes of one insert: %0d, most movers: %0d", most_writes, most_movers);
    for (int m = 0; m <= 16; m++)
      if (movers_below_sample[m] > 0 || movers_at_sample[m] > 0)
        $display("  movers %0d: %0d of %0d inserts below %0d flows, %0d of %0d inserts at %0d flows", m,
                 movers_below_sample[m], early_inserts, SAMPLE_FLOWS, movers_at_sample[m], sampled,
                 SAMPLE_FLOWS);
    $display("FIGURE fill_before_refusal_median %0d", sorted[RUNS/2]);
    $display("FIGURE fill_before_refusal_min %0d", sorted[0]);
    $display("FIGURE fill_before_refusal_max %0d", sorted[RUNS-1]);
    $display("FIGURE insert_table_writes_max %0d", most_writes);

    log.check(fill.size() == RUNS && sorted[0] > 0, "every run stored flows before its first refusal");
    log.check(sampled > 0, "some runs reach the movers sample point");

    log.finish();
    if (!log.ok()) $fatal(1, "test_fill failed");
  endtask

  initial
    if ($test$plusargs("test=fill")) begin
      run();
      $finish;
    end

endmodule
