// Slice smoke bench

`timescale 1ns/1ps

module fle_slice_tb;

  localparam int KEYS = 24;

  logic           core_clk = 1'b0;
  logic           core_srst_n = 1'b0;
  logic [1:0]     key_valid = '0;
  logic [1:0]     key_ready;
  logic [639:0]   key_flow = '0;
  logic [31:0]    key_tag = '0;
  logic [1:0]     res_valid;
  logic [1:0]     res_hit;
  logic [21:0]    res_flow_id;
  logic [31:0]    res_tag;
  logic [159:0]   seed_value = '0;
  logic           upd_valid = 1'b0;
  logic           upd_ready;
  logic [2:0]     upd_op = '0;
  logic [31:0]    upd_addr = '0;
  logic [19:0]    upd_offset = '0;
  logic [3:0]     upd_mask = '0;
  logic [511:0]   upd_wdata = '0;
  logic           upd_rsp_valid;
  logic [15:0]    upd_rsp_counter;
  logic [463:0]   upd_rsp_ptr;
  logic [15:0]    upd_rsp_fail;
  logic [7:0]     scan_out;

  fle_slice dut (
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_flow        (key_flow),
    .key_tag         (key_tag),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_flow_id     (res_flow_id),
    .res_tag         (res_tag),
    .seed_value      (seed_value),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_op          (upd_op),
    .upd_addr        (upd_addr),
    .upd_offset      (upd_offset),
    .upd_mask        (upd_mask),
    .upd_wdata       (upd_wdata),
    .upd_rsp_valid   (upd_rsp_valid),
    .upd_rsp_counter (upd_rsp_counter),
    .upd_rsp_ptr     (upd_rsp_ptr),
    .upd_rsp_fail    (upd_rsp_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  real period_ns = 1.0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // Reference tables, one copy
  logic [127:0] counter_table [4][256];
  logic [127:0] pointer_table [4][256];
  logic [127:0] staged [4];

  typedef struct {
    int           at;
    int           op;
    logic [31:0]  addr;
    logic [19:0]  offset;
    logic [3:0]   mask;
    logic [511:0] wdata;
  } request_t;

  typedef struct {
    int           at;
    int           lane;
    logic [319:0] key;
    logic [15:0]  tag;
  } lookup_t;

  typedef struct {
    int           at;
    logic         hit;
    logic [10:0]  index;
    logic [15:0]  tag;
  } result_t;

  typedef struct {
    int            at;
    logic [15:0]   counter;
    logic [463:0]  ptr;
  } response_t;

  request_t  requests [$];
  lookup_t   lookups [$];
  result_t   results [2][$];
  response_t responses [$];

  logic [319:0] stored_keys [KEYS];
  int errors = 0;
  int lookups_checked = 0;
  int hits_checked = 0;
  int reads_checked = 0;

  bit traffic_on = 1'b0;
  bit checks_on = 1'b0;
  bit march_running = 1'b0;
  int march_from = 0;
  logic [1:0] ready_blocked [int];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at edge %0d: %s", edge_count, message);
  endtask

  // Reference hash
  function automatic logic [31:0] mix(input logic [31:0] x);
    logic [3:0] sbox [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                              4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
    logic [31:0] substituted;
    logic [31:0] moved;
    for (int j = 0; j < 8; j++) begin
      substituted[4*j +: 4] = sbox[x[4*j +: 4]];
    end
    for (int i = 0; i < 32; i++) begin
      moved[(7*i) % 32] = substituted[i];
    end
    return moved;
  endfunction

  function automatic logic [63:0] hash_key(input logic [319:0] key, input logic [159:0] seeds);
    logic [31:0] poly [5] = '{32'h04C11DB7, 32'h1EDC6F41, 32'h741B8CD7, 32'h814141AB, 32'hA833982B};
    logic [63:0] result;
    for (int h = 0; h < 5; h++) begin
      logic [31:0] crc;
      logic        feedback;
      crc = '0;
      for (int i = 319; i >= 0; i--) begin
        feedback = crc[31] ^ key[i];
        crc = {crc[30:0], 1'b0} ^ (feedback ? poly[h] : 32'h0);
      end
      crc = mix(mix(crc ^ seeds[32*h +: 32]));
      if (h < 4) begin
        result[13*h +: 13] = crc[12:0];
      end
      else begin
        result[52 +: 12] = crc[11:0];
      end
    end
    return result;
  endfunction

  function automatic logic [11:0] lookup_reference(input logic [319:0] key);
    logic [63:0] hashed;
    logic [3:0]  lowest_count;
    int          chosen;
    logic [12:0] idx;
    logic [28:0] slot;
    hashed = hash_key(key, seed_value);
    chosen = 0;
    lowest_count = 4'hF;
    for (int b = 0; b < 4; b++) begin
      logic [3:0] count;
      idx = hashed[13*b +: 13];
      count = counter_table[b][idx[12:5]][4*idx[4:0] +: 4];
      if (b == 0 || count < lowest_count) begin
        lowest_count = count;
        chosen = b;
      end
    end
    idx = hashed[13*chosen +: 13];
    for (int j = 0; j < 4; j++) begin
      slot = pointer_table[chosen][idx[12:5]][29*j +: 29];
      if (slot[28] && slot[27:23] == idx[4:0] && slot[22:11] == hashed[63:52]) begin
        return {1'b1, slot[10:0]};
      end
    end
    return 12'h000;
  endfunction

  // Follow the tables and check every output at each falling edge
  always @(negedge core_clk) begin
    int k;
    k = edge_count;

    while (requests.size() > 0 && requests[0].at + 5 <= k) begin
      request_t request;
      request = requests.pop_front();
      case (request.op)
        1, 2: begin
          response_t response;
          response.at = request.at + 7;
          for (int b = 0; b < 4; b++) begin
            logic [127:0] word;
            word = counter_table[b][request.addr[8*b +: 8]];
            response.counter[4*b +: 4] = word[4*request.offset[5*b +: 5] +: 4];
            response.ptr[116*b +: 116] = pointer_table[b][request.addr[8*b +: 8]][115:0];
            if (request.op == 2) begin
              staged[b] = word;
            end
          end
          responses.push_back(response);
        end
        3: begin
          for (int b = 0; b < 4; b++) begin
            logic [127:0] word;
            word = staged[b];
            word[4*request.offset[5*b +: 5] +: 4] = word[4*request.offset[5*b +: 5] +: 4] + 4'd1;
            counter_table[b][request.addr[8*b +: 8]] = word;
          end
        end
        4, 7: begin
          for (int b = 0; b < 4; b++) begin
            if (request.mask[b] && request.op == 4) begin
              pointer_table[b][request.addr[8*b +: 8]] = request.wdata[128*b +: 128];
            end
            if (request.mask[b] && request.op == 7) begin
              counter_table[b][request.addr[8*b +: 8]] = request.wdata[128*b +: 128];
            end
          end
        end
        default: begin
          for (int b = 0; b < 4; b++) begin
            for (int a = 0; a < 256; a++) begin
              counter_table[b][a] = '0;
              pointer_table[b][a] = '0;
            end
          end
        end
      endcase
    end

    while (lookups.size() > 0 && lookups[0].at + 3 <= k) begin
      lookup_t lookup;
      result_t expected;
      logic [11:0] found;
      lookup = lookups.pop_front();
      found = lookup_reference(lookup.key);
      expected.at = lookup.at + 7;
      expected.hit = found[11];
      expected.index = found[10:0];
      expected.tag = lookup.tag;
      results[lookup.lane].push_back(expected);
    end

    if (checks_on) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (results[lane].size() > 0 && results[lane][0].at == k) begin
          result_t expected;
          expected = results[lane].pop_front();
          lookups_checked++;
          hits_checked += int'(expected.hit);
          if (!res_valid[lane] || res_hit[lane] != expected.hit || res_flow_id[11*lane +: 11] != expected.index
              || res_tag[16*lane +: 16] != expected.tag) begin
            fail($sformatf("lane %0d result %b %b %h %h, expected hit %b index %h tag %h", lane, res_valid[lane],
                           res_hit[lane], res_flow_id[11*lane +: 11], res_tag[16*lane +: 16], expected.hit,
                           expected.index, expected.tag));
          end
        end
        else if (res_valid[lane] || res_hit[lane] || res_flow_id[11*lane +: 11] != 0 || res_tag[16*lane +: 16] != 0) begin
          fail($sformatf("lane %0d shows a result without a key", lane));
        end
      end

      if (march_running && k > march_from) begin
        if (upd_rsp_valid) begin
          march_running = 1'b0;
          if (upd_rsp_fail != 0 || upd_rsp_counter != 0 || upd_rsp_ptr != 0 || key_ready != 2'b11 || !upd_ready) begin
            fail($sformatf("march response fail %h ready %b/%b", upd_rsp_fail, key_ready, upd_ready));
          end
        end
        else if (key_ready != 2'b00 || upd_ready) begin
          fail("ready during a clear or test");
        end
      end
      else if (responses.size() > 0 && responses[0].at == k) begin
        response_t expected;
        expected = responses.pop_front();
        reads_checked++;
        if (!upd_rsp_valid || upd_rsp_counter != expected.counter || upd_rsp_ptr != expected.ptr || upd_rsp_fail != 0) begin
          fail($sformatf("read response %b %h, expected %h", upd_rsp_valid, upd_rsp_counter, expected.counter));
        end
      end
      else if (upd_rsp_valid || upd_rsp_counter != 0 || upd_rsp_ptr != 0 || upd_rsp_fail != 0) begin
        fail("response without a read");
      end

      if (!march_running && !march_from_recent(k)) begin
        logic [1:0] expected_ready;
        expected_ready = ready_blocked.exists(k) ? ~ready_blocked[k] : 2'b11;
        if (key_ready != expected_ready) begin
          fail($sformatf("key_ready %b, expected %b", key_ready, expected_ready));
        end
      end
    end
  end

  function automatic bit march_from_recent(input int k);
    return k <= march_from + 1;
  endfunction

  // Offer keys on both lanes, often stored ones
  always @(negedge core_clk) begin
    logic [319:0] key;
    for (int lane = 0; lane < 2; lane++) begin
      key_valid[lane] = 1'b0;
      if (traffic_on && $urandom_range(3) != 0) begin
        if (lane == 1 && key_valid[0] && $urandom_range(3) == 0) begin
          key = key_flow[319:0];
        end
        else if ($urandom_range(1) == 0) begin
          key = stored_keys[$urandom_range(KEYS - 1)];
        end
        else begin
          key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
        key_valid[lane] = 1'b1;
        key_flow[320*lane +: 320] = key;
        key_tag[16*lane +: 16] = 16'($urandom);
        if (key_ready[lane]) begin
          lookup_t lookup;
          lookup.at = edge_count + 1;
          lookup.lane = lane;
          lookup.key = key;
          lookup.tag = key_tag[16*lane +: 16];
          lookups.push_back(lookup);
        end
      end
    end
  end

  // Send one agent request, taken at the next edge
  task automatic send(input int op, input logic [31:0] addr, input logic [19:0] offset, input logic [3:0] mask,
                      input logic [511:0] wdata);
    request_t request;
    while (!upd_ready) begin
      @(negedge core_clk);
    end
    upd_valid = 1'b1;
    upd_op = 3'(op);
    upd_addr = addr;
    upd_offset = offset;
    upd_mask = mask;
    upd_wdata = wdata;
    request.at = edge_count + 1;
    request.op = op;
    request.addr = addr;
    request.offset = offset;
    request.mask = mask;
    request.wdata = wdata;
    requests.push_back(request);
    if (op >= 3 && op != 5 && op != 6) begin
      ready_blocked[request.at + 1] = 2'b11;
    end
    if (op == 1 || op == 2) begin
      ready_blocked[request.at + 1] = 2'b01;
    end
    @(negedge core_clk);
    upd_valid = 1'b0;
  endtask

  task automatic wait_responses();
    while (responses.size() > 0 || requests.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (3) @(negedge core_clk);
  endtask

  task automatic run_march(input int op);
    march_running = 1'b1;
    march_from = edge_count + 1;
    send(op, '0, '0, '0, '0);
    while (march_running) begin
      @(negedge core_clk);
    end
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    repeat (12) @(negedge core_clk);
  endtask

  task automatic reset_slice();
    int waited;
    checks_on = 1'b0;
    traffic_on = 1'b0;
    core_srst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_srst_n = 1'b1;
    requests.delete();
    lookups.delete();
    results[0].delete();
    results[1].delete();
    responses.delete();
    ready_blocked.delete();
    waited = 0;
    while (key_ready != 2'b11 || !upd_ready) begin
      if (key_ready != 2'b00 || upd_ready || res_valid != 2'b00 || upd_rsp_valid) begin
        fail("output active during initialization");
      end
      @(negedge core_clk);
      waited++;
    end
    $display("initialization took %0d cycles", waited);
    if (waited < 256 || waited > 300) begin
      fail("initialization length");
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        counter_table[b][a] = '0;
        pointer_table[b][a] = '0;
      end
    end
    checks_on = 1'b1;
  endtask

  // Store the keys through WRITE_CTR and WRITE_PTR, grouped by bank
  task automatic store_keys();
    logic [127:0] counter_want [4][256];
    logic [127:0] pointer_want [4][256];
    int           touched [4][$];
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        counter_want[b][a] = counter_table[b][a];
        pointer_want[b][a] = pointer_table[b][a];
      end
    end
    for (int i = 0; i < KEYS; i++) begin
      logic [63:0] hashed;
      int          bank;
      int          slot;
      logic [12:0] idx;
      hashed = hash_key(stored_keys[i], seed_value);
      bank = $urandom_range(3);
      slot = $urandom_range(3);
      for (int b = 0; b < 4; b++) begin
        idx = hashed[13*b +: 13];
        counter_want[b][idx[12:5]][4*idx[4:0] +: 4] = (b == bank) ? 4'($urandom_range(2)) : 4'($urandom_range(4, 1));
        touched[b].push_back(idx[12:5]);
      end
      idx = hashed[13*bank +: 13];
      pointer_want[bank][idx[12:5]][29*slot +: 29] = {1'b1, idx[4:0], hashed[63:52], 11'(i + 1)};
    end
    for (int pass = 0; pass < 2; pass++) begin
      int pending [4][$];
      for (int b = 0; b < 4; b++) begin
        pending[b] = touched[b];
      end
      while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0) begin
        logic [31:0]  addr;
        logic [3:0]   mask;
        logic [511:0] wdata;
        addr = '0;
        mask = '0;
        wdata = '0;
        for (int b = 0; b < 4; b++) begin
          if (pending[b].size() > 0) begin
            int a;
            a = pending[b].pop_front();
            addr[8*b +: 8] = 8'(a);
            mask[b] = 1'b1;
            wdata[128*b +: 128] = (pass == 0) ? counter_want[b][a] : pointer_want[b][a];
          end
        end
        send(pass == 0 ? 7 : 4, addr, '0, mask, wdata);
      end
    end
  endtask

  // Read random words and offsets, then stage and raise one bucket per bank
  task automatic read_and_raise();
    logic [31:0] addr;
    logic [19:0] offset;
    for (int i = 0; i < 20; i++) begin
      logic [63:0] hashed;
      hashed = hash_key(stored_keys[$urandom_range(KEYS - 1)], seed_value);
      for (int b = 0; b < 4; b++) begin
        addr[8*b +: 8] = hashed[13*b+5 +: 8];
        offset[5*b +: 5] = hashed[13*b +: 5];
      end
      send(1, addr, offset, '0, '0);
    end
    for (int i = 0; i < 4; i++) begin
      logic [63:0] hashed;
      hashed = hash_key(stored_keys[i], seed_value);
      for (int b = 0; b < 4; b++) begin
        addr[8*b +: 8] = hashed[13*b+5 +: 8];
        offset[5*b +: 5] = hashed[13*b +: 5];
      end
      send(2, addr, offset, '0, '0);
      wait_responses();
      send(3, addr, offset, '0, '0);
      send(1, addr, offset, '0, '0);
    end
    wait_responses();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("slice bench, seed %0d", seed);

    seed_value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < KEYS; i++) begin
      stored_keys[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    @(negedge core_clk);
    reset_slice();

    $display("lookups on empty tables");
    traffic_on = 1'b1;
    repeat (100) @(negedge core_clk);

    $display("storing %0d keys under traffic", KEYS);
    store_keys();
    repeat (60) @(negedge core_clk);

    $display("reads, staged reads and raises under traffic");
    read_and_raise();
    repeat (40) @(negedge core_clk);

    $display("clear under traffic");
    run_march(5);
    repeat (60) @(negedge core_clk);

    $display("new seeds, stored again");
    drain();
    seed_value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    repeat (4) @(negedge core_clk);
    traffic_on = 1'b1;
    store_keys();
    repeat (60) @(negedge core_clk);

    $display("march test");
    drain();
    run_march(6);
    read_and_raise();
    traffic_on = 1'b1;
    repeat (60) @(negedge core_clk);

    $display("reset under traffic");
    store_keys();
    repeat (20) @(negedge core_clk);
    reset_slice();
    traffic_on = 1'b1;
    repeat (100) @(negedge core_clk);
    drain();

    $display("%0d results checked (%0d hits), %0d read responses checked", lookups_checked, hits_checked, reads_checked);
    if (hits_checked < 50 || reads_checked < 40) begin
      fail("too few hits or reads");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
