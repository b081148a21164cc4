// Hash known answers and spread

module test_hash;

  import fle_model_pkg::*;
  import model_test_pkg::*;

  localparam int KEYS = 5;

  localparam logic [319:0] KAT_KEY [KEYS] = '{
    320'h0,
    320'h1,
    {320{1'b1}},
    {5{64'h0123456789abcdef}},
    320'h20010db800000000000000000000000120010db80000000000000000000000021f90005006000007
  };

  localparam logic [159:0] KAT_SEEDS [2] = '{
    160'h0,
    160'ha5a5a5a5deadbeef2468ace013579bdf0badc0de
  };

  localparam logic [31:0] KAT_CRC0 [KEYS] = '{
    32'h00000000, 32'h04c11db7, 32'h438e3ca6, 32'h0144fc88, 32'hd9535059
  };

  // hash[0..4] and packed indices of each key, per seed set
  localparam logic [31:0] KAT_HASH [2][KEYS][5] = '{
    '{'{32'haaaaaaaa, 32'haaaaaaaa, 32'haaaaaaaa, 32'haaaaaaaa, 32'haaaaaaaa},
      '{32'h715b1372, 32'h95456c13, 32'h122b5db2, 32'h84f151a7, 32'hfc8b1a1f},
      '{32'h3b48bfff, 32'h90c19803, 32'he33e0b77, 32'h78ada75b, 32'h612d19b5},
      '{32'h31749156, 32'h4c2337f9, 32'h306cd6da, 32'hc6cd20ac, 32'hfe4c1fc5},
      '{32'ha1745808, 32'h6c129ab9, 32'h90133ba0, 32'hccf8fb06, 32'h51102f38}},
    '{'{32'h7b9fb290, 32'h0f16e356, 32'h52b3ab92, 32'h409b748c, 32'h15151515},
      '{32'h200d3447, 32'h2225568a, 32'h02d33afc, 32'h4c8eef55, 32'hcf3eb808},
      '{32'h081c5139, 32'h2de0e35b, 32'h8e2cd89b, 32'h49798a3d, 32'h62c90b90},
      '{32'hbb69eb24, 32'hf488e956, 32'hdf9bdfbb, 32'hf7f78de4, 32'h912a44d1},
      '{32'hc19de1d3, 32'h1c55b4ae, 32'h22f4a61a, 32'hfb9506e6, 32'hcad10bec}}
  };

  localparam logic [63:0] KAT_PACKED [2][KEYS] = '{
    '{64'haaa5552aa9554aaa, 64'ha1f8d3f6c9827372, 64'h9b53adaddf007fff,
      64'hfc50565b6aff3156, 64'hf38d836e83573808},
    '{64'h515a462e486ad290, 64'h8087aaebf2d15447, 64'hb9051ee26c6b7139,
      64'h4d16f27eed2acb24, 64'hbec373186a95c1d3}
  };

  localparam int SPREAD_KEYS = 2000;

  task automatic run();
    test_log log = new("test_hash");
    key_source source = new(64'd1);
    logic [319:0] keys [SPREAD_KEYS];
    logic [63:0] packed_indices;
    int mismatches;

    // Compare with the Python reference
    mismatches = 0;
    for (int k = 0; k < KEYS; k++)
      if (fle_crc32(KAT_KEY[k], POLY[0]) != KAT_CRC0[k]) mismatches++;
    log.check(mismatches == 0, "CRC-32 of bank 0 matches the reference");

    mismatches = 0;
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < KEYS; k++) begin
        for (int h = 0; h < 5; h++)
          if (fle_hash_word(KAT_KEY[k], h, KAT_SEEDS[s][32*h +: 32]) != KAT_HASH[s][k][h]) begin
            mismatches++;
            $display("  seeds %0d key %0d hash %0d: %h, reference %h", s, k, h,
                     fle_hash_word(KAT_KEY[k], h, KAT_SEEDS[s][32*h +: 32]), KAT_HASH[s][k][h]);
          end
        packed_indices = fle_indices(KAT_KEY[k], KAT_SEEDS[s]);
        if (packed_indices != KAT_PACKED[s][k]) begin
          mismatches++;
          $display("  seeds %0d key %0d indices: %h, reference %h", s, k, packed_indices,
                   KAT_PACKED[s][k]);
        end
      end
    log.check(mismatches == 0, "hash words and packed indices match the reference");

    for (int i = 0; i < SPREAD_KEYS; i++)
      keys[i] = source.key();

    // Count index differences between banks
    for (int b = 1; b < BANKS; b++) begin
      bit seen [logic [12:0]];
      for (int i = 0; i < SPREAD_KEYS; i++) begin
        packed_indices = fle_indices(keys[i], KAT_SEEDS[1]);
        seen[packed_indices[13*b +: 13] ^ packed_indices[12:0]] = 1'b1;
      end
      $display("  idx%0d ^ idx0 takes %0d values over %0d keys", b, seen.num(), SPREAD_KEYS);
      log.check(seen.num() > SPREAD_KEYS / 2, $sformatf("idx%0d is not idx0 plus a constant", b));
    end

    // Compare colliding pairs under two seed sets
    begin
      bit pairs [2][string];
      int shared;
      for (int s = 0; s < 2; s++) begin
        logic [159:0] seeds;
        int first [BANKS][logic [12:0]][$];
        seeds = source.seeds();
        for (int i = 0; i < SPREAD_KEYS; i++) begin
          packed_indices = fle_indices(keys[i], seeds);
          for (int b = 0; b < BANKS; b++) begin
            logic [12:0] bucket = packed_indices[13*b +: 13];
            int earlier [$];
            if (first[b].exists(bucket)) earlier = first[b][bucket];
            foreach (earlier[j])
              pairs[s][$sformatf("%0d:%0d:%0d", b, earlier[j], i)] = 1'b1;
            earlier.push_back(i);
            first[b][bucket] = earlier;
          end
        end
        $display("  seed set %0d: %0d colliding pairs over four banks", s, pairs[s].num());
      end
      shared = 0;
      begin
        bit first_pairs [string] = pairs[0];
        foreach (first_pairs[name])
          if (pairs[1].exists(name)) shared++;
      end
      $display("  pairs colliding under both seed sets: %0d", shared);
      log.check(pairs[0].num() > 0 && pairs[1].num() > 0, "both seed sets give colliding pairs");
      log.check(shared * 10 < pairs[0].num(), "new seeds change which pairs collide");
    end

    log.finish();
    if (!log.ok()) $fatal(1, "test_hash failed");
  endtask

  initial
    if ($test$plusargs("test=hash")) begin
      run();
      $finish;
    end

endmodule
