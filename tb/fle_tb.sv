// Flow lookup engine testbench
`timescale 1ns/1ps

module fle_tb;

  import fle_model_pkg::*;

  localparam int LANES = 8;
  localparam int SLICES = 4;
  localparam int LATENCY = 9;
  localparam int READ_EDGE = 3;
  localparam int RESULT_WAIT = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int AGENT_EXECUTE_EDGES = 5;
  localparam int ERROR_LIMIT = 20;
  localparam int POOL_LIMIT = 256;
  localparam real CFG_PERIOD_NS = 2.0;
  localparam real CFG_SAMPLE_NS = 0.1;

  // Keys and beats taken within this many cycles of a reset's assertion may be lost,
  // because the reset reaches the lanes and cfg ports through synchronizers and a pipeline.
  localparam int CORE_REACH_CYCLES = 12;
  localparam int CFG_REACH_CYCLES = 6;

  // The slice's own reset follows core_rst_n by six edges, and its table clear
  // ends 259 cycles after that reset.
  localparam int INIT_READY_CYCLES = 6 + 259;

  localparam logic [31:0] HASH_POLY [5] = '{32'h04C11DB7, 32'h1EDC6F41, 32'h741B8CD7,
                                           32'h814141AB, 32'hA833982B};

  // Run settings
  string test_name;
  int unsigned seed;
  real core_period_ns;
  real watchdog_ns;
  bit clocks_running = 1'b0;

  // DUT ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [7:0] key_valid;
  wire [7:0] key_ready;
  logic [2559:0] key_flow;
  logic [127:0] key_tag;
  wire [7:0] res_valid;
  wire [7:0] res_hit;
  wire [103:0] res_flow_id;
  wire [127:0] res_tag;
  logic [63:0] cfg_in_tdata;
  logic cfg_in_tvalid;
  logic cfg_in_tlast;
  wire cfg_in_tready;
  wire [63:0] cfg_out_tdata;
  wire cfg_out_tvalid;
  wire cfg_out_tlast;
  logic cfg_out_tready;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  fle_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_flow      (key_flow),
    .key_tag       (key_tag),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_flow_id   (res_flow_id),
    .res_tag       (res_tag),
    .cfg_in_tdata  (cfg_in_tdata),
    .cfg_in_tvalid (cfg_in_tvalid),
    .cfg_in_tlast  (cfg_in_tlast),
    .cfg_in_tready (cfg_in_tready),
    .cfg_out_tdata (cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tlast (cfg_out_tlast),
    .cfg_out_tready(cfg_out_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    wait (clocks_running);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start cfg_clk off the core edges so that the two clocks drift past each other.
  initial begin
    wait (clocks_running);
    #0.29;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Reporting

  int errors = 0;
  bit finishing = 1'b0;

  function automatic void note(string message);
    $display("[%s] %t  %s", test_name, $realtime, message);
  endfunction

  bit stop_requested = 1'b0;

  // Request the stop instead of calling finish_run, which reports through fail,
  // because the sign-off build rejects recursive functions.
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] %t  %s", test_name, $realtime, message);
    if (errors >= ERROR_LIMIT && !finishing) begin
      $display("[%s] stopping after %0d errors", test_name, errors);
      stop_requested = 1'b1;
    end
  endfunction

  // Random numbers

  logic [63:0] rng_state;

  function automatic logic [63:0] rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [319:0] random_key();
    logic [319:0] key;
    for (int w = 0; w < 5; w++) key[64*w +: 64] = rand64();
    return key;
  endfunction

  // Reference state

  // states[0] holds the tables as of the last answered command, and each later
  // entry adds one command in flight. A lookup may see any of them.
  fle_model states[$];

  typedef struct {
    logic [63:0] beat;
    logic [7:0]  opcode;
    int          slice;
    int          writes;
    realtime     last_beat_ns;
    bit          optional;
    bit          dropped;
    realtime     drop_ns;
    bit          maintenance;
  } response_t;

  response_t expected[$];

  logic [159:0] slice_seeds [SLICES];
  logic [319:0] pool [SLICES][$];

  function automatic fle_model fresh_model();
    fle_model model = new();
    model.core_reset();
    return model;
  endfunction

  function automatic fle_model ahead();
    return states[states.size() - 1];
  endfunction

  function automatic bit index_in_use(int slice, logic [10:0] index);
    logic [77:0] entry = ahead().locator(slice, index);
    return entry[0];
  endfunction

  function automatic void add_to_pool(int slice, logic [319:0] key);
    pool[slice].push_back(key);
    if (pool[slice].size() > POOL_LIMIT) void'(pool[slice].pop_front());
  endfunction

  function automatic int mandatory_outstanding();
    int count = 0;
    foreach (expected[i]) if (!expected[i].optional && !expected[i].dropped) count++;
    return count;
  endfunction

  // Counters and figures

  longint core_edge = 0;
  longint keys_accepted = 0;
  longint results_checked = 0;
  longint hits_seen = 0;
  int commands_framed = 0;
  int responses_seen = 0;
  int movers_total = 0;
  int status_count [256];
  int worst_latency = 0;
  int insert_cycles_worst = -1;
  bit reset_in_run = 1'b0;
  bit stalls_uncertain = 1'b0;
  longint lane_stalls [LANES];
  longint slice_writes [SLICES];

  // Lane stimulus

  int lane_duty = 0;
  int lane_hit_share = 0;
  int lane_same_key_share = 10;
  logic [15:0] lane_tag [LANES];

  // Insert probe, offered on the odd lane of a slice until it hits
  bit probe_enabled = 1'b0;
  logic [SLICES-1:0] probe_active = '0;
  logic [319:0] probe_key [SLICES];
  logic [12:0] probe_flow [SLICES];
  realtime probe_last_beat [SLICES];

  // Directed keys, each offered until it is taken
  logic [319:0] directed_keys [LANES][$];

  function automatic void drive_lane(int lane);
    int slice = lane / 2;
    logic [319:0] key;
    bit valid = 1'b0;

    if (directed_keys[lane].size() > 0) begin
      valid = 1'b1;
      key = directed_keys[lane][0];
      if (key_ready[lane] === 1'b1) void'(directed_keys[lane].pop_front());
    end else if (probe_active[slice] && lane % 2 == 1) begin
      valid = 1'b1;
      key = probe_key[slice];
    end else if (lane_duty > 0 && chance(lane_duty)) begin
      valid = 1'b1;
      if (lane % 2 == 1 && key_valid[lane-1] && chance(lane_same_key_share))
        key = key_flow[320*(lane-1) +: 320];
      else if (pool[slice].size() > 0 && chance(lane_hit_share))
        key = pool[slice][rand_below(pool[slice].size())];
      else
        key = random_key();
    end

    key_valid[lane] = valid;
    if (valid) begin
      key_flow[320*lane +: 320] = key;
      key_tag[16*lane +: 16] = lane_tag[lane];
      lane_tag[lane] = lane_tag[lane] + 16'd1;
    end
  endfunction

  // Drive and sample on the falling edge. Every DUT output is then steady, and
  // the inputs just driven are the ones the next rising edge takes.
  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) drive_lane(lane);
    monitor_core();
  end

  // Lane monitor

  typedef struct {
    logic [319:0] key;
    logic [15:0]  tag;
    longint       accept_edge;
    realtime      accept_ns;
    bit           optional;
    bit           predicted;
    int           option_count;
    logic [13:0]  options [8];
  } lookup_t;

  lookup_t inflight [LANES][$];

  bit core_checks_on = 1'b0;
  int core_low_edges = 0;
  longint core_release_edge = 0;
  bit lane_in_init [LANES];

  int maintenance_open [SLICES];
  logic [17:0] bist_fail_expect [SLICES];
  int maintenance_stretch [SLICES];
  int maintenance_longest [SLICES];

  function automatic string options_text(lookup_t entry);
    string text = "";
    for (int i = 0; i < entry.option_count; i++) begin
      if (i > 0) text = {text, " or "};
      text = {text, $sformatf("hit=%0d flow=0x%03h", entry.options[i][13], entry.options[i][12:0])};
    end
    return text;
  endfunction

  function automatic void predict(int lane, int position);
    lookup_t entry = inflight[lane][position];
    fle_model previous = null;
    logic hit;
    logic [12:0] flow;

    entry.option_count = 0;
    foreach (states[i]) begin
      bit known = 1'b0;
      if (states[i] == previous) continue;
      previous = states[i];
      states[i].lookup(lane / 2, entry.key, hit, flow);
      for (int k = 0; k < entry.option_count; k++)
        if (entry.options[k] == {hit, flow}) known = 1'b1;
      if (!known && entry.option_count < 8) begin
        entry.options[entry.option_count] = {hit, flow};
        entry.option_count++;
      end
    end
    entry.predicted = 1'b1;
    inflight[lane][position] = entry;
  endfunction

  function automatic void check_result(int lane, lookup_t entry, logic hit, logic [12:0] flow,
                                       logic [15:0] tag);
    int slice = lane / 2;
    int latency = int'(core_edge - entry.accept_edge);
    bit matched = 1'b0;

    results_checked++;
    if (latency > worst_latency) worst_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("lane %0d: result of tag 0x%04h came %0d cycles after acceptance, expected %0d",
                     lane, entry.tag, latency, LATENCY));
    if (tag !== entry.tag)
      fail($sformatf("lane %0d: result tag 0x%04h, expected 0x%04h (key accepted at %0.3f ns)",
                     lane, tag, entry.tag, entry.accept_ns));
    if (entry.optional) return;

    for (int i = 0; i < entry.option_count; i++)
      if (entry.options[i] === {hit, flow}) matched = 1'b1;
    if (!entry.predicted || !matched)
      fail($sformatf("lane %0d: tag 0x%04h key %h accepted at %0.3f ns: expected %s, got hit=%0d flow=0x%03h",
                     lane, entry.tag, entry.key, entry.accept_ns, options_text(entry), hit, flow));
    if (hit === 1'b1) hits_seen++;

    // Time the insert from its last beat to the SRAM read of its first hit
    if (probe_active[slice] && hit === 1'b1 && entry.key == probe_key[slice]
        && flow == probe_flow[slice]) begin
      real read_ns = entry.accept_ns + READ_EDGE * core_period_ns;
      int cycles = $rtoi($ceil((read_ns - probe_last_beat[slice]) / core_period_ns));
      if (cycles > insert_cycles_worst) insert_cycles_worst = cycles;
      note($sformatf("flow 0x%03h first hit read %0d core cycles after the insert's last beat",
                     flow, cycles));
      probe_active[slice] = 1'b0;
    end
  endfunction

  function automatic void monitor_lane(int lane, bit reset_low);
    int slice = lane / 2;
    logic ready = key_ready[lane];
    logic valid = res_valid[lane];
    logic hit = res_hit[lane];
    logic [12:0] flow = res_flow_id[13*lane +: 13];
    logic [15:0] tag = res_tag[16*lane +: 16];

    // Check the result side
    if (valid === 1'b1) begin
      lookup_t entry;
      bit found = 1'b0;
      while (inflight[lane].size() > 0) begin
        entry = inflight[lane].pop_front();
        if (entry.optional && entry.accept_edge + LATENCY < core_edge) continue;
        found = 1'b1;
        break;
      end
      if (!found)
        fail($sformatf("lane %0d: result (tag 0x%04h hit=%0d flow=0x%03h) with no key outstanding",
                       lane, tag, hit, flow));
      else
        check_result(lane, entry, hit, flow, tag);
    end else if (valid === 1'b0) begin
      if (hit !== 1'b0 || flow !== '0 || tag !== '0)
        fail($sformatf("lane %0d: result fields not 0 while res_valid is 0 (hit=%b flow=%h tag=%h)",
                       lane, hit, flow, tag));
    end else begin
      fail($sformatf("lane %0d: res_valid is %b", lane, valid));
    end

    // Catch keys that never got a result
    while (inflight[lane].size() > 0 && inflight[lane][0].accept_edge + RESULT_WAIT < core_edge) begin
      lookup_t lost = inflight[lane].pop_front();
      if (!lost.optional)
        fail($sformatf("lane %0d: no result for tag 0x%04h accepted at %0.3f ns",
                       lane, lost.tag, lost.accept_ns));
    end

    // Predict the keys whose SRAM read is at this edge
    for (int i = inflight[lane].size() - 1; i >= 0; i--) begin
      if (inflight[lane][i].accept_edge + READ_EDGE == core_edge) predict(lane, i);
      if (inflight[lane][i].accept_edge + READ_EDGE < core_edge) break;
    end

    // Check the ready rules
    if (ready !== 1'b0 && ready !== 1'b1)
      fail($sformatf("lane %0d: key_ready is %b", lane, ready));
    if (reset_low) begin
      if (ready === 1'b1 && core_low_edges > CORE_REACH_CYCLES)
        fail($sformatf("lane %0d: key_ready is 1 %0d cycles into a core reset", lane, core_low_edges));
    end else if (lane_in_init[lane]) begin
      if (ready === 1'b1) begin
        longint after = core_edge - core_release_edge;
        if (after < TABLE_CLEAR_CYCLES)
          fail($sformatf("lane %0d: key_ready rose %0d cycles after the core reset, before the tables can be clear",
                         lane, after));
        lane_in_init[lane] = 1'b0;
      end else if (core_edge - core_release_edge > INIT_READY_CYCLES) begin
        fail($sformatf("lane %0d: key_ready still 0 %0d cycles after the core reset", lane, INIT_READY_CYCLES));
        lane_in_init[lane] = 1'b0;
      end
    end else if (ready === 1'b0 && maintenance_open[slice] == 0) begin
      lane_stalls[lane]++;
    end

    // Record an accepted key
    if (key_valid[lane] && ready === 1'b1) begin
      lookup_t entry;
      entry.key = key_flow[320*lane +: 320];
      entry.tag = key_tag[16*lane +: 16];
      entry.accept_edge = core_edge;
      entry.accept_ns = $realtime + core_period_ns / 2.0;
      entry.optional = reset_low;
      entry.predicted = 1'b0;
      entry.option_count = 0;
      inflight[lane].push_back(entry);
      keys_accepted++;
    end
  endfunction

  function automatic void monitor_core();
    bit reset_low = (core_rst_n !== 1'b1);

    core_edge++;
    if (reset_low) begin
      core_low_edges++;
      if (core_low_edges >= CORE_REACH_CYCLES) core_checks_on = 1'b1;
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_release_edge = core_edge;
    end
    if (!core_checks_on) return;

    for (int lane = 0; lane < LANES; lane++) monitor_lane(lane, reset_low);

    // Lanes of a slice must stay off for a whole table clear during CLEAR and BIST
    for (int slice = 0; slice < SLICES; slice++) begin
      if (maintenance_open[slice] == 0) continue;
      if (key_ready[2*slice] === 1'b0 && key_ready[2*slice+1] === 1'b0)
        maintenance_stretch[slice]++;
      else
        maintenance_stretch[slice] = 0;
      if (maintenance_stretch[slice] > maintenance_longest[slice])
        maintenance_longest[slice] = maintenance_stretch[slice];
    end
  endfunction


  // Configuration stream monitor

  bit cfg_checks_on = 1'b0;
  int cfg_low_edges = 0;
  bit saw_cfg_backpressure = 1'b0;

  // Core reset pending, from a core reset's assertion until cfg_in_tready is
  // seen high after its release. The hold reaches the decoder a few cfg_clk edges
  // after the port falls, so a packet framed before then is lost with the flushed FIFO.
  bit core_reset_pending = 1'b0;
  int packets_cut = 0;

  logic [63:0] frame_beats [$];
  logic frame_lasts [$];
  int frame_need = 0;
  bit frame_dropping = 1'b0;

  bit out_pending = 1'b0;
  logic [63:0] out_beat;
  logic [63:0] last_delivered;
  logic [63:0] last_framed;

  // Time of the rising edge that takes what is sampled now
  function automatic realtime cfg_edge_ns();
    return $realtime - CFG_SAMPLE_NS + CFG_PERIOD_NS / 2.0;
  endfunction

  function automatic void clear_frame();
    frame_beats.delete();
    frame_lasts.delete();
    frame_need = 0;
  endfunction

  function automatic void open_probe(int slice, logic [63:0] beats [$]);
    logic [319:0] key;
    for (int i = 1; i <= 5; i++) key[64*(i-1) +: 64] = beats[i];
    probe_key[slice] = key;
    probe_flow[slice] = {2'(slice), beats[0][26:16]};
    probe_last_beat[slice] = cfg_edge_ns();
    probe_active[slice] = 1'b1;
  endfunction

  function automatic void close_frame();
    logic [63:0] beats [$] = frame_beats;
    logic lasts [$] = frame_lasts;
    logic [7:0] opcode = beats[0][7:0];
    int slice = int'(beats[0][9:8]);
    bit well_formed;
    bit changes;
    bit lost = core_reset_pending;
    fle_model next;
    response_t entry;
    int writes;

    well_formed = frame_need > 0 && beats.size() == frame_need && lasts[lasts.size()-1] === 1'b1;
    changes = well_formed && (opcode == OP_INSERT || opcode == OP_DELETE || opcode == OP_CLEAR
                              || opcode == OP_SEED || opcode == OP_BIST || opcode == OP_PRESET);
    next = ahead();
    if (changes) next = new next;
    entry.beat = next.packet(beats, lasts, writes);

    // Keep the reference state of a command that the core reset flushes
    if (lost) begin
      next = ahead();
      writes = 0;
      well_formed = 1'b0;
    end
    entry.opcode = opcode;
    entry.slice = slice;
    entry.writes = writes;
    entry.last_beat_ns = cfg_edge_ns();
    entry.optional = lost;
    entry.dropped = 1'b0;
    entry.drop_ns = 0.0;
    entry.maintenance = well_formed && (opcode == OP_CLEAR || opcode == OP_BIST);

    // Apply a planted SRAM fault to the BIST response
    if (well_formed && opcode == OP_BIST && bist_fail_expect[slice] != '0) begin
      entry.beat[15:8] = ST_BIST_FAIL;
      entry.beat[63:46] = bist_fail_expect[slice];
      bist_fail_expect[slice] = '0;
    end
    states.push_back(next);
    expected.push_back(entry);
    last_framed = entry.beat;
    commands_framed++;

    if (entry.maintenance) begin
      foreach (expected[i])
        if (expected[i].slice == slice && expected[i].writes > 0 && !expected[i].maintenance
            && i < expected.size() - 1)
          stalls_uncertain = 1'b1;
      if (maintenance_open[slice] == 0) begin
        maintenance_stretch[slice] = 0;
        maintenance_longest[slice] = 0;
      end
      maintenance_open[slice]++;
    end else begin
      slice_writes[slice] += writes;
      if (writes > 0 && maintenance_open[slice] > 0) stalls_uncertain = 1'b1;
    end
    if (well_formed && opcode == OP_SEED)
      slice_seeds[slice] = {beats[3][31:0], beats[2], beats[1]};
    if (well_formed && opcode == OP_INSERT && entry.beat[15:8] == ST_OK && probe_enabled)
      open_probe(slice, beats);
    clear_frame();
  endfunction

  function automatic void take_beat(logic [63:0] data, logic last);
    if (frame_dropping) begin
      if (last) frame_dropping = 1'b0;
      return;
    end
    frame_beats.push_back(data);
    frame_lasts.push_back(last);
    if (frame_beats.size() == 1) frame_need = fle_packet_beats(data[7:0]);
    if (frame_need == 0) begin
      if (last) close_frame();
    end else if (last || frame_beats.size() == frame_need) begin
      close_frame();
      if (!last) frame_dropping = 1'b1;
    end
  endfunction

  function automatic void retire(response_t entry);
    string name = "CLEAR";
    void'(states.pop_front());
    if (entry.maintenance) begin
      if (entry.opcode == OP_BIST) name = "BIST";
      maintenance_open[entry.slice]--;
      if (!entry.optional && maintenance_longest[entry.slice] < TABLE_CLEAR_CYCLES)
        fail($sformatf("slice %0d: lanes were ready during %s (longest stretch with both lanes off %0d cycles)",
                       entry.slice, name, maintenance_longest[entry.slice]));

      // A CLEAR may hold the lanes only for its SRAM cycles and the agent's pipeline
      if (!entry.optional && !entry.dropped && entry.opcode == OP_CLEAR
          && maintenance_longest[entry.slice] > TABLE_CLEAR_CYCLES + AGENT_EXECUTE_EDGES)
        fail($sformatf("slice %0d: lanes held off %0d cycles by a CLEAR, expected at most %0d",
                       entry.slice, maintenance_longest[entry.slice], TABLE_CLEAR_CYCLES + AGENT_EXECUTE_EDGES));
    end
  endfunction

  function automatic void response_offered(logic [63:0] beat);
    int limit = expected.size() - 1;
    int match = -1;

    // Only responses lost to a reset may be skipped
    foreach (expected[i]) begin
      if (!expected[i].optional && !expected[i].dropped) begin
        limit = i;
        break;
      end
    end
    for (int i = 0; i <= limit; i++) begin
      if (expected[i].dropped && $realtime > expected[i].drop_ns) continue;
      if (expected[i].beat === beat) begin
        match = i;
        break;
      end
    end

    if (match < 0) begin
      if (expected.size() == 0) begin
        fail($sformatf("response %h with no command outstanding", beat));
        return;
      end
      fail($sformatf("response %h, expected %h", beat, expected[limit].beat));
      if (expected[limit].optional || expected[limit].dropped) return;
      match = limit;
    end

    for (int i = 0; i <= match; i++) retire(expected.pop_front());
    responses_seen++;
    last_delivered = beat;
    status_count[beat[15:8]]++;
    if (beat[7:0] == OP_INSERT && beat[15:8] == ST_OK) movers_total += int'(beat[39:32]);
  endfunction

  function automatic void monitor_cfg();
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges++;
      if (cfg_low_edges >= CFG_REACH_CYCLES) begin
        cfg_checks_on = 1'b1;
        out_pending = 1'b0;
        if (cfg_in_tready !== 1'b0)
          fail($sformatf("cfg_in_tready is %b %0d cycles into a configuration reset", cfg_in_tready, cfg_low_edges));
        if (cfg_out_tvalid !== 1'b0)
          fail($sformatf("cfg_out_tvalid is %b %0d cycles into a configuration reset", cfg_out_tvalid, cfg_low_edges));
      end
      return;
    end
    cfg_low_edges = 0;
    if (!cfg_checks_on) return;

    // Drop a packet cut by the hold of a core reset, through its tlast
    if (core_reset_pending) begin
      if (cfg_in_tready === 1'b0 && frame_beats.size() > 0) begin
        note($sformatf("core reset reached the decoder after beat %0d of a packet, dropping the rest",
                       frame_beats.size()));
        clear_frame();
        frame_dropping = 1'b1;
        packets_cut++;
      end else if (cfg_in_tready === 1'b1 && core_rst_n === 1'b1) begin
        core_reset_pending = 1'b0;
      end
    end

    // Command beats
    if (cfg_in_tready !== 1'b0 && cfg_in_tready !== 1'b1)
      fail($sformatf("cfg_in_tready is %b", cfg_in_tready));
    if (cfg_in_tvalid && cfg_in_tready === 1'b1) take_beat(cfg_in_tdata, cfg_in_tlast);
    if (cfg_in_tvalid && cfg_in_tready === 1'b0) saw_cfg_backpressure = 1'b1;

    // Response beats
    if (cfg_out_tvalid === 1'b1) begin
      if (cfg_out_tlast !== 1'b1) fail("cfg_out_tlast is not 1 on a response beat");
      if (!out_pending) begin
        out_pending = 1'b1;
        out_beat = cfg_out_tdata;
        response_offered(cfg_out_tdata);
      end else if (cfg_out_tdata !== out_beat) begin
        fail($sformatf("response changed from %h to %h before it was taken", out_beat, cfg_out_tdata));
      end
      if (cfg_out_tready) out_pending = 1'b0;
    end else if (cfg_out_tvalid === 1'b0) begin
      if (out_pending) fail($sformatf("response %h withdrawn before it was taken", out_beat));
      out_pending = 1'b0;
    end else begin
      fail($sformatf("cfg_out_tvalid is %b", cfg_out_tvalid));
    end
  endfunction

  // Sample just after the stimulus of the same falling edge
  always @(negedge cfg_clk) begin
    #(CFG_SAMPLE_NS);
    monitor_cfg();
  end

  // Resets

  // Set every reference state to the reset state, because a core reset clears the
  // tables and loses the keys and commands in flight.
  function automatic void core_reset_asserted();
    fle_model model = fresh_model();
    reset_in_run = 1'b1;
    core_reset_pending = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_init[lane] = 1'b1;
      for (int i = 0; i < inflight[lane].size(); i++) inflight[lane][i].optional = 1'b1;
    end
    foreach (expected[i]) begin
      expected[i].optional = 1'b1;
      expected[i].maintenance = 1'b0;
    end
    foreach (states[i]) states[i] = model;
    for (int slice = 0; slice < SLICES; slice++) begin
      maintenance_open[slice] = 0;
      slice_seeds[slice] = '0;
    end
    probe_active = '0;
  endfunction

  // Drop every response still on its way. The command in the engine still runs,
  // so its state stays in the chain until the next response arrives.
  function automatic void cfg_reset_asserted();
    foreach (expected[i]) begin
      expected[i].dropped = 1'b1;
      expected[i].drop_ns = $realtime + CFG_REACH_CYCLES * CFG_PERIOD_NS;
    end
    clear_frame();
    frame_dropping = 1'b0;
  endfunction

  task automatic core_reset_pulse(int cycles = CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_reset_asserted();
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles = CFG_RESET_CYCLES);
    @(negedge cfg_clk);
    cfg_reset_asserted();
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse();
    fork
      core_reset_pulse();
      cfg_reset_pulse();
    join
  endtask

  // Configuration stream stimulus

  logic [15:0] command_tag = 16'h0100;
  bit header_noise = 1'b0;
  int cfg_gap_share = 0;

  function automatic logic [63:0] header(logic [7:0] opcode, int slice, logic [10:0] index);
    logic [63:0] beat = header_noise ? rand64() : 64'h0;
    beat[7:0] = opcode;
    beat[9:8] = 2'(slice);
    beat[26:16] = index;
    beat[47:32] = command_tag;
    command_tag = command_tag + 16'd1;
    return beat;
  endfunction

  task automatic send_packet(logic [63:0] beats [$], logic lasts [$]);
    foreach (beats[i]) begin
      @(negedge cfg_clk);
      while (cfg_gap_share > 0 && chance(cfg_gap_share)) begin
        cfg_in_tvalid = 1'b0;
        @(negedge cfg_clk);
      end
      cfg_in_tdata = beats[i];
      cfg_in_tlast = lasts[i];
      cfg_in_tvalid = 1'b1;

      // Hold the beat until cfg_in_tready lets the coming edge take it
      while (cfg_in_tready !== 1'b1 && cfg_rst_n === 1'b1) @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) break;
    end
    @(negedge cfg_clk);
    cfg_in_tvalid = 1'b0;
    cfg_in_tlast = 1'b0;
  endtask

  task automatic send_command(logic [63:0] beats [$]);
    logic lasts [$];
    foreach (beats[i]) lasts.push_back(i == beats.size() - 1);
    send_packet(beats, lasts);
  endtask

  task automatic send_insert(int slice, logic [10:0] index, logic [319:0] key);
    logic [63:0] beats [$];
    beats.push_back(header(OP_INSERT, slice, index));
    for (int i = 0; i < 5; i++) beats.push_back(key[64*i +: 64]);
    add_to_pool(slice, key);
    send_command(beats);
  endtask

  task automatic send_simple(logic [7:0] opcode, int slice, logic [10:0] index = '0);
    logic [63:0] beats [$];
    beats.push_back(header(opcode, slice, index));
    send_command(beats);
  endtask

  task automatic send_seed(int slice, logic [159:0] seeds);
    logic [63:0] beats [$];
    beats.push_back(header(OP_SEED, slice, '0));
    beats.push_back(seeds[63:0]);
    beats.push_back(seeds[127:64]);
    beats.push_back({32'h0, seeds[159:128]});
    send_command(beats);
  endtask

  task automatic send_preset(int slice, int bank, logic [7:0] address, logic [127:0] word);
    logic [63:0] beats [$];
    logic [63:0] first = header(OP_PRESET, slice, {3'b000, address});
    first[11:10] = 2'(bank);
    beats.push_back(first);
    beats.push_back(word[63:0]);
    beats.push_back(word[127:64]);
    send_command(beats);
  endtask

  task automatic set_out_ready(logic value);
    @(negedge cfg_clk);
    cfg_out_tready = value;
  endtask

  task automatic wait_responses(int timeout_cycles = 40000);
    int waited = 0;
    while (mandatory_outstanding() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%0d responses still missing after %0d cycles", mandatory_outstanding(), waited));
        return;
      end
    end
  endtask

  task automatic wait_probes(int timeout_cycles = 200);
    int waited = 0;
    while (probe_active != '0) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("inserted flow never hit on its probe lane (slices %b)", probe_active));
        probe_active = '0;
      end
    end
  endtask

  task automatic insert_and_wait(int slice, logic [10:0] index, logic [319:0] key);
    probe_enabled = 1'b1;
    send_insert(slice, index, key);
    wait_responses();
    wait_probes();
    probe_enabled = 1'b0;
  endtask

  // Pick a flow index that no command framed so far uses
  function automatic logic [10:0] free_index(int slice);
    logic [10:0] index;
    do index = 11'(rand_below(2048)); while (index_in_use(slice, index));
    return index;
  endfunction

  // Keys built to collide

  // The CRC has initial value 0 and no final XOR, so it is linear in the key and
  // every multiple of HASH_POLY[h] (as a polynomial with the x^32 term) maps to 0.
  // XOR-ing such a multiple into a key keeps hash[h] and changes the others.
  function automatic logic [319:0] poly_multiple(logic [4:0] hashes, int shift);
    logic [319:0] product = 320'd1;
    for (int h = 0; h < 5; h++) begin
      if (!hashes[h]) continue;
      begin
        logic [319:0] next = '0;
        logic [32:0] full = {1'b1, HASH_POLY[h]};
        for (int bit_index = 0; bit_index <= 32; bit_index++)
          if (full[bit_index]) next ^= product << bit_index;
        product = next;
      end
    end
    product = product << shift;
    for (int h = 0; h < 5; h++)
      if (hashes[h] && fle_crc32(product, HASH_POLY[h]) != 32'h0)
        fail($sformatf("key difference for hash %0d does not cancel in the CRC", h));
    return product;
  endfunction

  // A key that shares the bucket of a stored key in bank b
  function automatic logic [319:0] bucket_neighbour(logic [319:0] key, int bank);
    return key ^ poly_multiple(5'(1 << bank), rand_below(280));
  endfunction

  // A key with the same four buckets and fingerprint as a stored key
  function automatic logic [319:0] hash_twin(logic [319:0] key);
    return key ^ poly_multiple(5'b11111, rand_below(150));
  endfunction

  // Run control

  task automatic start_run(bit random_start = 1'b0);
    key_valid = '0;
    key_flow = '0;
    key_tag = '0;
    cfg_in_tvalid = 1'b0;
    cfg_in_tdata = '0;
    cfg_in_tlast = 1'b0;
    cfg_out_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tag[lane] = 16'(lane << 12);
      lane_in_init[lane] = 1'b1;
      lane_stalls[lane] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_writes[slice] = 0;
      slice_seeds[slice] = '0;
      maintenance_open[slice] = 0;
      maintenance_stretch[slice] = 0;
      maintenance_longest[slice] = 0;
      probe_key[slice] = '0;
      bist_fail_expect[slice] = '0;
    end
    foreach (status_count[i]) status_count[i] = 0;
    states.push_back(fresh_model());

    if (random_start) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      clocks_running = 1'b1;
      return;
    end

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_asserted();
    cfg_reset_asserted();
    reset_in_run = 1'b0;
    clocks_running = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES + 4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES + 2) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // Wait for the table and locator clears
  task automatic wait_ready();
    int waited = 0;
    while (key_ready !== 8'hFF) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("key_ready is %b %0d cycles after reset", key_ready, waited));
        return;
      end
    end
    send_simple(OP_NOP, 0);
    wait_responses();
    note($sformatf("lanes ready after %0d cycles, engine ready", waited));
  endtask

  task automatic idle_lanes(int cycles = RESULT_WAIT + 4);
    lane_duty = 0;
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic void finish_run();
    longint excess = 0;
    longint lane_excess[LANES];
    string statuses = "";
    string stalls = "";
    string excesses = "";

    finishing = 1'b1;
    if (mandatory_outstanding() > 0)
      fail($sformatf("%0d commands never answered", mandatory_outstanding()));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < inflight[lane].size(); i++)
        if (!inflight[lane][i].optional && inflight[lane][i].accept_edge + RESULT_WAIT < core_edge)
          fail($sformatf("lane %0d: no result for tag 0x%04h", lane, inflight[lane][i].tag));
      lane_excess[lane] = lane_stalls[lane] > slice_writes[lane / 2] ? lane_stalls[lane] - slice_writes[lane / 2] : 0;
      excess += lane_excess[lane];
      stalls = {stalls, $sformatf(" %0d", lane_stalls[lane])};
      excesses = {excesses, $sformatf(" %0d", lane_excess[lane])};
    end

    // The odd lane of a slice may lose no more slots than its table writes.
    // Stalls are not counted from a CLEAR or BIST's last beat to its
    // response, so a write queued next to one of its slice may be missed.
    if (stalls_uncertain)
      note("a table write was queued next to a CLEAR or BIST of its slice, so write stalls were not compared");
    if (!reset_in_run && !stalls_uncertain)
      for (int lane = 1; lane < LANES; lane += 2)
        if (lane_stalls[lane] > slice_writes[lane / 2])
          fail($sformatf("lane %0d: %0d cycles not ready outside reset, CLEAR and BIST, for %0d table write cycles",
                         lane, lane_stalls[lane], slice_writes[lane / 2]));
    for (int status = 0; status < 256; status++)
      if (status_count[status] > 0) statuses = {statuses, $sformatf(" 0x%02h:%0d", status, status_count[status])};

    note($sformatf("keys %0d, results %0d, hits %0d, commands %0d, responses %0d, movers %0d",
                   keys_accepted, results_checked, hits_seen, commands_framed, responses_seen, movers_total));
    note($sformatf("response statuses%s", statuses));
    note($sformatf("not-ready cycles per lane%s, table write cycles per slice %0d %0d %0d %0d", stalls,
                   slice_writes[0], slice_writes[1], slice_writes[2], slice_writes[3]));
    if (!reset_in_run && !stalls_uncertain) note($sformatf("write-stall excess per lane%s", excesses));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (!reset_in_run) $display("FIGURE write_stall_excess %0d", excess);
    if (insert_cycles_worst >= 0) $display("FIGURE insert_cycles %0d", insert_cycles_worst);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%s failed", test_name);
    end
  endfunction

  initial begin
    wait (stop_requested);
    finish_run();
  end

  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Runs

  // Smoke: a few flows, lookups on every lane, delete and query
  task automatic run_smoke();
    logic [319:0] keys [SLICES];
    logic [10:0] indices [SLICES];

    start_run();
    wait_ready();

    note("inserting one flow per slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      keys[slice] = random_key();
      indices[slice] = free_index(slice);
      insert_and_wait(slice, indices[slice], keys[slice]);
    end

    note("lookups on all lanes");
    lane_duty = 80;
    lane_hit_share = 50;
    repeat (200) @(negedge core_clk);

    note("deleting the flow of slice 2, querying two flows");
    send_simple(OP_DELETE, 2, indices[2]);
    send_simple(OP_QUERY, 2, indices[2]);
    send_simple(OP_QUERY, 1, indices[1]);
    wait_responses();
    repeat (200) @(negedge core_clk);
    idle_lanes();
  endtask

  // Random commands under random lookups on all lanes
  logic [10:0] used_indices [SLICES][$];

  function automatic logic [10:0] some_used_index(int slice);
    if (used_indices[slice].size() == 0) return 11'(rand_below(2048));
    return used_indices[slice][rand_below(used_indices[slice].size())];
  endfunction

  task automatic random_insert(int slice);
    logic [319:0] key;
    logic [10:0] index;
    int kind = rand_below(100);

    if (pool[slice].size() > 0 && kind < 25)
      key = bucket_neighbour(pool[slice][rand_below(pool[slice].size())], chance(80) ? 0 : rand_below(4));
    else if (pool[slice].size() > 0 && kind < 30)
      key = hash_twin(pool[slice][rand_below(pool[slice].size())]);
    else
      key = random_key();
    index = chance(8) ? some_used_index(slice) : free_index(slice);
    used_indices[slice].push_back(index);
    send_insert(slice, index, key);
  endtask

  task automatic run_random();
    int commands = 110;

    start_run();
    wait_ready();
    lane_duty = 60;
    lane_hit_share = 50;
    header_noise = 1'b1;
    cfg_gap_share = 20;

    note($sformatf("%0d random commands", commands));
    for (int command = 0; command < commands; command++) begin
      int slice = rand_below(SLICES);
      int pick = rand_below(100);
      bit serial = chance(70) && mandatory_outstanding() == 0;

      probe_enabled = serial;
      if (pick < 55) begin
        random_insert(slice);
      end else if (pick < 78) begin
        send_simple(OP_DELETE, slice, chance(75) ? some_used_index(slice) : 11'(rand_below(2048)));
      end else if (pick < 88) begin
        send_simple(OP_QUERY, slice, some_used_index(slice));
      end else if (pick < 94) begin
        send_simple(OP_NOP, slice);
      end else if (pick < 97) begin
        wait_responses();
        send_seed(slice, {rand64(), rand64(), rand64()});
        send_simple(OP_CLEAR, slice);
        used_indices[slice].delete();
        wait_responses();
      end else begin
        wait_responses();
        send_simple(OP_CLEAR, slice);
        used_indices[slice].delete();
        wait_responses();
      end
      if (serial) begin
        wait_responses();
        wait_probes();
      end
      if (command % 25 == 24)
        note($sformatf("%0d commands, %0d keys checked, %0d hits, %0d movers",
                       command + 1, results_checked, hits_seen, movers_total));
    end
    probe_enabled = 1'b0;
    wait_responses();
    idle_lanes();
    if (movers_total == 0) fail("no insert of the run moved a resident");
  endtask

  // Sustained workload for power: every lane busy, inserts paired with deletes
  task automatic run_workload();
    int prefill = 24;
    int pairs = 64;
    int idle_cycles = 400;
    logic [10:0] live [SLICES][$];
    longint first_edge;
    longint first_keys;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;

    start_run();
    wait_ready();

    note($sformatf("prefilling %0d flows per slice", prefill));
    for (int slice = 0; slice < SLICES; slice++)
      for (int i = 0; i < prefill; i++) begin
        logic [10:0] index = free_index(slice);
        live[slice].push_back(index);
        send_insert(slice, index, random_key());
      end
    wait_responses();

    note($sformatf("busy window: all lanes, %0d insert and delete pairs back to back", pairs));
    lane_duty = 100;
    lane_hit_share = 20;
    lane_same_key_share = 0;
    repeat (RESULT_WAIT) @(negedge core_clk);
    @(negedge core_clk);
    busy_start = $realtime;
    first_edge = core_edge;
    first_keys = keys_accepted;
    for (int pair = 0; pair < pairs; pair++) begin
      int slice = pair % SLICES;
      logic [10:0] index = free_index(slice);
      send_insert(slice, index, random_key());
      send_simple(OP_DELETE, slice, live[slice].pop_front());
      live[slice].push_back(index);
    end
    wait_responses();
    @(negedge core_clk);
    busy_end = $realtime;
    note($sformatf("busy window: %0d keys in %0d cycles", keys_accepted - first_keys,
                   core_edge - first_edge));
    $display("FIGURE lookup_rate_milli %0d", (keys_accepted - first_keys) * 1000 / (core_edge - first_edge));
    $display("FIGURE busy_start_ns %0d", $rtoi($ceil(busy_start)));
    $display("FIGURE busy_end_ns %0d", $rtoi($floor(busy_end)));

    idle_lanes();
    @(negedge core_clk);
    idle_start = $realtime;
    repeat (idle_cycles) @(negedge core_clk);
    idle_end = $realtime;
    note($sformatf("idle window: %0d cycles", idle_cycles));
    $display("FIGURE idle_start_ns %0d", $rtoi($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", $rtoi($floor(idle_end)));
  endtask

  // Core reset alone
  task automatic insert_some(int per_slice);
    for (int slice = 0; slice < SLICES; slice++)
      for (int i = 0; i < per_slice; i++)
        insert_and_wait(slice, free_index(slice), random_key());
  endtask

  task automatic run_reset_core();
    start_run();
    wait_ready();
    lane_duty = 80;
    lane_hit_share = 50;
    insert_some(2);

    note("core reset in mid-traffic with an insert in the engine and commands queued");
    send_insert(1, free_index(1), random_key());
    send_simple(OP_QUERY, 1, some_used_index(1));
    send_simple(OP_NOP, 0);
    repeat (4) @(negedge core_clk);
    core_reset_pulse();

    note("command in the first cycle after the reset");
    send_simple(OP_NOP, 3);
    wait_ready();

    note("insert right after initialization");
    insert_and_wait(0, free_index(0), random_key());
    repeat (100) @(negedge core_clk);

    note("core reset with responses waiting behind cfg_out_tready");
    set_out_ready(1'b0);
    for (int i = 0; i < 5; i++) send_simple(OP_NOP, i % SLICES);
    repeat (60) @(negedge core_clk);
    core_reset_pulse();

    // Drop the waiting responses outright. The commands had long settled, so only
    // the beat already on cfg_out may still arrive, and it was matched when offered.
    foreach (expected[i]) begin
      expected[i].dropped = 1'b1;
      expected[i].drop_ns = $realtime;
    end
    repeat (40) @(negedge core_clk);
    set_out_ready(1'b1);
    wait_ready();
    insert_some(1);

    note("core reset after a long idle");
    idle_lanes(3000);
    core_reset_pulse();
    wait_ready();
    lane_duty = 80;
    insert_some(1);
    repeat (100) @(negedge core_clk);

    // Start the reset one cfg_clk later each time, so that its hold meets the
    // packet at every beat and also just after it
    note("core reset while an insert's beats arrive, swept over the packet");
    packets_cut = 0;
    for (int delay = 0; delay < 7; delay++) begin
      fork
        send_insert(delay % SLICES, free_index(delay % SLICES), random_key());
        begin
          repeat (delay) @(negedge cfg_clk);
          core_reset_pulse();
        end
      join
      wait_ready();
    end
    if (packets_cut == 0) fail("no core reset of the sweep reached the decoder inside a packet");
    insert_some(1);
    idle_lanes();
  endtask

  // Configuration reset alone
  task automatic engine_command_then_cfg_reset(string name, int wait_cycles);
    set_out_ready(1'b0);
    repeat (wait_cycles) @(negedge core_clk);
    note($sformatf("configuration reset with %s in the engine", name));
    cfg_reset_pulse();
    repeat (10) @(negedge cfg_clk);
    set_out_ready(1'b1);
  endtask

  task automatic run_reset_cfg();
    logic [319:0] key;
    logic [10:0] index;

    start_run();
    wait_ready();
    lane_duty = 50;
    lane_hit_share = 50;
    insert_some(2);

    key = random_key();
    index = free_index(1);
    set_out_ready(1'b0);
    send_insert(1, index, key);
    engine_command_then_cfg_reset("an INSERT", 16);
    send_simple(OP_QUERY, 1, index);
    wait_responses();
    repeat (100) @(negedge core_clk);

    set_out_ready(1'b0);
    send_simple(OP_CLEAR, 2);
    engine_command_then_cfg_reset("a CLEAR", 80);
    send_simple(OP_NOP, 2);
    wait_responses();
    repeat (100) @(negedge core_clk);

    lane_duty = 20;
    set_out_ready(1'b0);
    send_simple(OP_BIST, 3);
    engine_command_then_cfg_reset("a BIST", 200);
    send_simple(OP_QUERY, 3, some_used_index(3));
    wait_responses();
    lane_duty = 50;
    repeat (100) @(negedge core_clk);

    note("configuration reset in the middle of a packet");
    fork
      send_insert(0, free_index(0), random_key());
      begin
        repeat (3) @(negedge cfg_clk);
        cfg_reset_pulse();
      end
    join
    repeat (4) @(negedge cfg_clk);
    insert_and_wait(0, free_index(0), random_key());

    note("configuration reset with responses waiting behind cfg_out_tready");
    set_out_ready(1'b0);
    for (int i = 0; i < 3; i++) send_simple(OP_NOP, i);
    repeat (40) @(negedge core_clk);
    cfg_reset_pulse();
    repeat (10) @(negedge cfg_clk);
    set_out_ready(1'b1);
    send_simple(OP_QUERY, 0, some_used_index(0));
    wait_responses();
    insert_some(1);

    // The request holds until the core side has flushed, so both halves are flushed
    // even when the port comes back first
    note("configuration reset of two cycles, with the FIFO pointers away from 0");
    cfg_reset_pulse(2);
    repeat (20) @(negedge cfg_clk);
    send_simple(OP_QUERY, 1, some_used_index(1));
    wait_responses();
    insert_some(1);
    idle_lanes();
  endtask

  // Both resets, overlapping and swept over a transfer
  task automatic random_inputs(int cycles);
    lane_duty = 50;
    for (int i = 0; i < cycles; i++) begin
      @(negedge cfg_clk);
      cfg_in_tvalid = chance(50);
      cfg_in_tdata = rand64();
      cfg_in_tlast = chance(30);
      cfg_out_tready = chance(50);
    end
    cfg_in_tvalid = 1'b0;
    cfg_in_tlast = 1'b0;
    set_out_ready(1'b1);
  endtask

  task automatic check_recovery();
    wait_ready();
    insert_and_wait(rand_below(SLICES), free_index(0), random_key());
  endtask

  task automatic run_reset_both();
    logic [63:0] held;

    start_run(1'b1);
    note("random start, no reset yet");
    random_inputs(40);

    note("both resets together at their minimum lengths");
    both_resets_pulse();
    lane_duty = 40;
    lane_hit_share = 50;
    check_recovery();

    note("configuration reset first, core reset overlapping it");
    fork
      cfg_reset_pulse();
      begin
        repeat (3) @(negedge cfg_clk);
        core_reset_pulse();
      end
    join
    check_recovery();

    note("core reset first, configuration reset overlapping it");
    fork
      core_reset_pulse();
      begin
        repeat (8) @(negedge core_clk);
        cfg_reset_pulse();
      end
    join
    check_recovery();

    note("reset start swept over a command crossing");
    lane_duty = 10;
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 16; step += (kind == 0 ? 2 : 1)) begin
        string names [3] = '{"core", "both", "cfg"};
        send_simple(OP_NOP, step % SLICES);
        repeat (step) @(negedge core_clk);
        case (kind)
          0: core_reset_pulse();
          1: both_resets_pulse();
          default: cfg_reset_pulse();
        endcase
        if (kind == 2) begin
          send_simple(OP_NOP, 0);
          wait_responses();
        end else begin
          wait_ready();
        end
        note($sformatf("%s reset %0d core cycles after the last beat: recovered", names[kind], step));
      end
    lane_duty = 40;
    insert_and_wait(2, free_index(2), random_key());

    note("core reset while a response is held on cfg_out");
    set_out_ready(1'b0);
    send_simple(OP_NOP, 1);
    while (cfg_out_tvalid !== 1'b1) @(negedge cfg_clk);
    held = cfg_out_tdata;
    core_reset_pulse();
    repeat (100) @(negedge core_clk);
    if (cfg_out_tvalid !== 1'b1 || cfg_out_tdata !== held)
      fail($sformatf("held response %h lost in a core reset (tvalid %b data %h)", held, cfg_out_tvalid, cfg_out_tdata));
    set_out_ready(1'b1);
    repeat (4) @(negedge cfg_clk);
    if (last_delivered !== held)
      fail($sformatf("held response %h not delivered after the core reset", held));
    check_recovery();
    idle_lanes();
  endtask

  // Planted SRAM faults

  // Arm +table_fault in counter banks 0 and 1 of a slice. PRESET writes both
  // copies, so the BIST of the slice must flag both banks in copy 0 and copy 1.
  task automatic plant_table_fault(int slice);
    string spec;
    logic [7:0] address;
    logic [63:0] mask;
    logic [63:0] value;
    int bit_index;

    if (!$value$plusargs("table_fault=%s", spec)) return;
    if ($sscanf(spec, "%h:%h:%h:%d", address, mask, value, bit_index) != 4 || (value & mask) != value) begin
      fail($sformatf("cannot plant +table_fault=%s", spec));
      return;
    end
    for (int bank = 0; bank < 2; bank++) begin
      note($sformatf("planting a table fault: slice %0d counter bank %0d word 0x%02h bit %0d",
                     slice, bank, address, bit_index));
      send_preset(slice, bank, address, {64'h0, value});
      bist_fail_expect[slice] |= (18'd1 << bank) | (18'd1 << (8 + bank));
    end
    wait_responses();
  endtask

  // Arm +locator_fault with an INSERT at its address whose entry matches in one
  // locator of the pair only
  task automatic plant_locator_fault(int slice);
    string spec;
    logic [10:0] address;
    logic [38:0] mask;
    logic [38:0] value;
    int bit_index;
    logic [319:0] key;
    logic [1:0] armed_half;
    int tries = 0;

    if (!$value$plusargs("locator_fault=%s", spec)) return;
    if ($sscanf(spec, "%h:%h:%h:%d", address, mask, value, bit_index) != 4 || index_in_use(slice, address)) begin
      fail($sformatf("cannot plant +locator_fault=%s in slice %0d", spec, slice));
      return;
    end

    // Find a key whose entry arms exactly one half, whatever bank it lands in
    do begin
      logic [63:0] indices;
      key = random_key();
      indices = fle_indices(key, ahead().seeds(slice));
      armed_half = 2'b11;
      for (int bank = 0; bank < 4; bank++) begin
        logic [77:0] entry = fle_locator_entry(2'(bank), indices);
        if ((entry[38:0] & mask) != value) armed_half[0] = 1'b0;
        if ((entry[77:39] & mask) != value) armed_half[1] = 1'b0;
      end
      tries++;
    end while (armed_half != 2'b01 && armed_half != 2'b10 && tries < 10000);
    if (armed_half != 2'b01 && armed_half != 2'b10) begin
      fail($sformatf("no key arms one locator for +locator_fault=%s", spec));
      return;
    end

    note($sformatf("planting a locator fault: slice %0d locator %0d entry 0x%03h bit %0d",
                   slice, armed_half[1], address, bit_index));
    insert_and_wait(slice, address, key);
    if (last_delivered[15:8] != ST_OK) fail("the insert that arms the locator fault was refused");
    bist_fail_expect[slice] |= 18'd1 << (16 + int'(armed_half[1]));
  endtask

  // CLEAR or BIST from idle. Each lane of the slice must fall once and stay off until the end.
  task automatic maintenance_from_idle(logic [7:0] opcode, int slice);
    int falls [2] = '{0, 0};
    logic [1:0] previous;
    bit answered = 1'b0;
    string name = opcode == OP_BIST ? "BIST" : "CLEAR";

    wait_responses();
    repeat (20) @(negedge core_clk);
    previous = key_ready[2*slice +: 2];
    fork
      begin
        send_simple(opcode, slice);
        wait_responses(100000);
        repeat (4) @(negedge core_clk);
        answered = 1'b1;
      end
      while (!answered) begin
        @(negedge core_clk);
        for (int lane = 0; lane < 2; lane++)
          if (previous[lane] === 1'b1 && key_ready[2*slice+lane] === 1'b0) falls[lane]++;
        previous = key_ready[2*slice +: 2];
      end
    join
    for (int lane = 0; lane < 2; lane++)
      if (falls[lane] != 1)
        fail($sformatf("lane %0d: key_ready fell %0d times during a %s of slice %0d from idle",
                       2*slice + lane, falls[lane], name, slice));
  endtask

  // BIST in mid-traffic, with planted faults in slice 2 when the run names them
  task automatic run_bist();
    logic [10:0] old_index;

    start_run();
    wait_ready();
    lane_duty = 80;
    lane_hit_share = 60;
    insert_some(4);
    old_index = some_used_index(1);
    repeat (100) @(negedge core_clk);

    note("BIST of slice 1 under traffic");
    lane_duty = 25;
    send_simple(OP_BIST, 1);
    wait_responses(100000);
    lane_duty = 80;
    if (last_framed[15:8] != ST_OK) fail("the model did not expect BIST to pass");

    note("after BIST: old flows miss, inserts work again");
    send_simple(OP_QUERY, 1, old_index);
    wait_responses();
    repeat (100) @(negedge core_clk);
    for (int i = 0; i < 3; i++) insert_and_wait(1, free_index(1), random_key());
    repeat (200) @(negedge core_clk);

    note("CLEAR of slice 1 from idle");
    maintenance_from_idle(OP_CLEAR, 1);
    repeat (100) @(negedge core_clk);

    // Plant the locator fault first, since its insert could read the planted table word
    note("BIST of slice 2 from idle");
    plant_locator_fault(2);
    plant_table_fault(2);
    lane_duty = 25;
    maintenance_from_idle(OP_BIST, 2);
    lane_duty = 80;
    note($sformatf("BIST of slice 2 answered %h", last_delivered));
    repeat (200) @(negedge core_clk);

    // Each slice's fail bits take their own path to the response
    note("BIST of slice 1 from idle");
    plant_table_fault(1);
    lane_duty = 25;
    maintenance_from_idle(OP_BIST, 1);
    note($sformatf("BIST of slice 1 answered %h", last_delivered));
    idle_lanes();
  endtask

  // Malformed packets and response backpressure
  task automatic send_malformed(int kind);
    logic [63:0] beats [$];
    logic lasts [$];
    logic [319:0] key = random_key();

    case (kind)
      0: begin
        beats.push_back(header(OP_INSERT, 0, free_index(0)));
        for (int i = 0; i < 2; i++) beats.push_back(key[64*i +: 64]);
        lasts = '{1'b0, 1'b0, 1'b1};
      end
      1: begin
        beats.push_back(header(OP_SEED, 1, '0));
        lasts = '{1'b1};
      end
      2: begin
        beats.push_back(header(OP_NOP, 2, '0));
        for (int i = 0; i < 3; i++) beats.push_back(rand64());
        lasts = '{1'b0, 1'b0, 1'b0, 1'b1};
      end
      3: begin
        beats.push_back(header(OP_INSERT, 3, free_index(3)));
        for (int i = 0; i < 5; i++) beats.push_back(key[64*i +: 64]);
        beats.push_back(header(OP_CLEAR, 3, '0));
        beats.push_back(rand64());
        lasts = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      end
      4: begin
        beats.push_back(header(8'h00, 0, '0));
        lasts = '{1'b1};
      end
      5: begin
        beats.push_back(header(8'h09, 1, '0));
        for (int i = 0; i < 4; i++) beats.push_back(rand64());
        lasts = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      end
      default: begin
        beats.push_back(header(8'hFF, 2, '0));
        beats.push_back(header(OP_CLEAR, 2, '0));
        lasts = '{1'b0, 1'b1};
      end
    endcase
    send_packet(beats, lasts);
  endtask

  task automatic run_malformed();
    start_run();
    wait_ready();
    lane_duty = 70;
    lane_hit_share = 50;
    insert_some(2);

    note("early tlast, missing tlast and unknown opcodes between good commands");
    for (int kind = 0; kind < 7; kind++) begin
      send_malformed(kind);
      send_simple(OP_QUERY, kind % SLICES, some_used_index(kind % SLICES));
    end
    wait_responses();
    insert_some(1);

    note("response backpressure: cfg_out_tready held low");
    set_out_ready(1'b0);
    saw_cfg_backpressure = 1'b0;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          case (i % 4)
            0: random_insert(i % SLICES);
            1: send_simple(OP_QUERY, i % SLICES, some_used_index(i % SLICES));
            2: send_malformed(rand_below(7));
            default: send_simple(OP_NOP, 0);
          endcase
        end
      end
      begin
        repeat (400) @(negedge cfg_clk);
        note("releasing cfg_out_tready in random stretches");
        for (int i = 0; i < 400; i++) begin
          @(negedge cfg_clk);
          cfg_out_tready = chance(30);
        end
        set_out_ready(1'b1);
      end
    join
    wait_responses();
    if (!saw_cfg_backpressure) fail("cfg_in_tready never fell while responses were held back");

    // Step the response FIFO pointers through every position while it fills
    note("eight bursts of seven responses behind cfg_out_tready");
    for (int burst = 0; burst < 8; burst++) begin
      set_out_ready(1'b0);
      for (int i = 0; i < 7; i++) send_simple(OP_NOP, i % SLICES);
      repeat (100) @(negedge core_clk);
      set_out_ready(1'b1);
      wait_responses();
    end
    repeat (100) @(negedge core_clk);
    idle_lanes();
  endtask

  // Refusals: DUPLICATE, GROUP_FULL, COUNTER_FULL, INDEX_IN_USE, NOT_FOUND
  function automatic logic [7:0] framed_status();
    return last_framed[15:8];
  endfunction

  task automatic expect_status(string name, logic [7:0] status);
    if (framed_status() != status)
      fail($sformatf("directed %s case gives status 0x%02h in the model", name, framed_status()));
    wait_responses();
  endtask

  `include "duplicate_pair.svh"

  // Write one counter of a bucket, keeping the rest of its word
  task automatic preset_counter(int slice, int bank, logic [12:0] bucket, logic [3:0] value);
    logic [127:0] word;
    logic [15:0] counter;
    for (int offset = 0; offset < 32; offset++) begin
      counter = ahead().counter_word_nibble(slice, bank, {bucket[12:5], 5'(offset)});
      word[4*offset +: 4] = counter[3:0];
    end
    word[4*bucket[4:0] +: 4] = value;
    send_preset(slice, bank, bucket[12:5], word);
  endtask

  // The stored pair shares its bank-0 bucket and fingerprint. Counters of 5 in
  // the other banks keep both keys on bank 0.
  task automatic run_duplicate_case();
    logic [63:0] indices;
    int slice = 1;

    note("DUPLICATE: the stored key pair on bank 0 of a cleared slice");
    send_seed(slice, DUPLICATE_SEEDS);
    send_simple(OP_CLEAR, slice);
    wait_responses();
    for (int bank = 1; bank < 4; bank++) begin
      indices = fle_indices(DUPLICATE_KEY_A, DUPLICATE_SEEDS);
      preset_counter(slice, bank, indices[13*bank +: 13], 4'd5);
      indices = fle_indices(DUPLICATE_KEY_B, DUPLICATE_SEEDS);
      preset_counter(slice, bank, indices[13*bank +: 13], 4'd5);
    end
    insert_and_wait(slice, free_index(slice), DUPLICATE_KEY_A);
    if (last_framed[41:40] != 2'd0) fail("the first key of the pair is not stored on bank 0 in the model");
    send_insert(slice, free_index(slice), DUPLICATE_KEY_B);
    expect_status("stored duplicate", ST_DUPLICATE);
  endtask

  // Inserts whose movers land in a pointer word that the insert already edits.
  // A case is tried on a copy of the model first, then sent.
  typedef struct {
    bit           insert;
    int           bank;
    logic [12:0]  bucket;
    logic [3:0]   value;
    logic [319:0] key;
    logic [10:0]  index;
  } step_t;

  step_t steps [$];

  function automatic void add_preset(int slice, logic [319:0] key, int bank, logic [3:0] value);
    step_t step;
    logic [63:0] indices = fle_indices(key, ahead().seeds(slice));
    step.insert = 1'b0;
    step.bank = bank;
    step.bucket = indices[13*bank +: 13];
    step.value = value;
    steps.push_back(step);
  endfunction

  function automatic void add_insert(logic [319:0] key, logic [10:0] index);
    step_t step;
    step.insert = 1'b1;
    step.key = key;
    step.index = index;
    steps.push_back(step);
  endfunction

  // Return the movers of the last insert, or -1 if any insert is refused
  function automatic int rehearse(int slice, output fle_model scratch);
    int moved = 0;
    int bank;
    int writes;
    scratch = ahead();
    scratch = new scratch;
    foreach (steps[i]) begin
      if (steps[i].insert) begin
        if (scratch.insert(slice, steps[i].index, steps[i].key, moved, bank, writes) != ST_OK) return -1;
      end else begin
        logic [127:0] word = scratch.counter_word(slice, steps[i].bank, steps[i].bucket[12:5]);
        word[4*steps[i].bucket[4:0] +: 4] = steps[i].value;
        scratch.preset(slice, steps[i].bank, steps[i].bucket[12:5], word);
      end
    end
    return moved;
  endfunction

  function automatic logic [1:0] stored_bank(fle_model model, int slice, logic [10:0] index);
    logic [77:0] entry = model.locator(slice, index);
    return entry[2:1];
  endfunction

  task automatic play_steps(int slice);
    foreach (steps[i]) begin
      if (steps[i].insert) insert_and_wait(slice, steps[i].index, steps[i].key);
      else preset_counter(slice, steps[i].bank, steps[i].bucket, steps[i].value);
    end
    wait_responses();
  endtask

  function automatic logic [10:0] other_index(logic [10:0] taken [$]);
    logic [10:0] index;
    bit clash;
    do begin
      index = 11'(rand_below(2048));
      clash = 1'b0;
      foreach (taken[i]) if (taken[i] == index) clash = 1'b1;
    end while (clash);
    return index;
  endfunction

  // Two residents share their bank-0 and bank-2 buckets, and counters of 8 keep
  // them on bank 0. A new flow in that bank-0 bucket sends both to one bank-2 word.
  task automatic two_movers_one_word(int slice);
    logic [319:0] first;
    logic [319:0] second;
    logic [319:0] key;
    logic [63:0] first_indices;
    logic [63:0] key_indices;
    logic [10:0] indices [$];
    fle_model scratch;
    int tries = 0;
    bit found = 1'b0;

    note($sformatf("two movers bound for one pointer word, slice %0d", slice));
    send_simple(OP_CLEAR, slice);
    wait_responses();
    while (!found && tries < 20) begin
      steps.delete();
      indices.delete();
      first = random_key();
      second = first ^ poly_multiple(5'b00101, rand_below(200));
      for (int i = 0; i < 3; i++) indices.push_back(other_index(indices));
      add_preset(slice, first, 1, 4'd8);
      add_preset(slice, first, 3, 4'd8);
      add_preset(slice, second, 1, 4'd8);
      add_preset(slice, second, 3, 4'd8);
      add_insert(first, indices[0]);
      add_insert(second, indices[1]);
      key = first ^ poly_multiple(5'b00001, rand_below(200));
      add_insert(key, indices[2]);

      // Keep the bank-2 word apart from the new flow's own
      first_indices = fle_indices(first, ahead().seeds(slice));
      key_indices = fle_indices(key, ahead().seeds(slice));
      found = rehearse(slice, scratch) == 2 && stored_bank(scratch, slice, indices[0]) == 2'd2
              && stored_bank(scratch, slice, indices[1]) == 2'd2
              && first_indices[31:24] != key_indices[31:24];
      tries++;
    end
    if (!found) begin
      fail("no key set moves two residents into one word in the model");
      return;
    end

    play_steps(slice);
    if (last_framed[39:32] != 8'd2) fail("the shared-word insert does not move two residents in the model");
    foreach (indices[i]) send_simple(OP_QUERY, slice, indices[i]);
    wait_responses();
  endtask

  // A resident shares the new flow's bank-0 and bank-1 buckets, with its bank-0
  // counter preset to 5, so it moves into the bank-1 word of the new flow.
  task automatic mover_into_new_word(int slice);
    logic [319:0] resident;
    logic [10:0] indices [$];
    fle_model scratch;
    int tries = 0;
    bit found = 1'b0;

    note($sformatf("a mover bound for the new flow's own word, slice %0d", slice));
    send_simple(OP_CLEAR, slice);
    wait_responses();
    while (!found && tries < 20) begin
      steps.delete();
      indices.delete();
      resident = random_key();
      for (int i = 0; i < 2; i++) indices.push_back(other_index(indices));
      add_preset(slice, resident, 2, 4'd8);
      add_preset(slice, resident, 3, 4'd8);
      add_insert(resident, indices[0]);
      add_preset(slice, resident, 0, 4'd5);
      add_insert(resident ^ poly_multiple(5'b00011, rand_below(200)), indices[1]);
      found = rehearse(slice, scratch) == 1 && stored_bank(scratch, slice, indices[0]) == 2'd1;
      tries++;
    end
    if (!found) begin
      fail("no key pair moves a resident into the new flow's word in the model");
      return;
    end

    play_steps(slice);
    if (last_framed[39:32] != 8'd1) fail("the new-word insert does not move its resident in the model");
    foreach (indices[i]) send_simple(OP_QUERY, slice, indices[i]);
    wait_responses();
  endtask

  // Flows in word 0 of every pointer bank, each insert steered by its counters,
  // then lookups of all of them. A commit must leave the banks it does not write alone.
  logic [319:0] word_zero_keys [4];

  task automatic steer_to_bank(int slice, logic [319:0] key, int bank);
    logic [63:0] indices = fle_indices(key, ahead().seeds(slice));
    for (int other = 0; other < 4; other++)
      preset_counter(slice, other, indices[13*other +: 13], other == bank ? 4'd0 : 4'd14);
  endtask

  task automatic word_zero_case(int slice);
    logic [319:0] key;
    logic [63:0] indices;

    note($sformatf("flows in pointer word 0 of every bank of slice %0d", slice));
    for (int bank = 0; bank < 4; bank++) begin
      do begin
        key = random_key();
        indices = fle_indices(key, ahead().seeds(slice));
      end while (indices[13*bank+5 +: 8] != 8'h00);
      word_zero_keys[bank] = key;
      steer_to_bank(slice, key, bank);
      insert_and_wait(slice, free_index(slice), key);
      if (last_delivered[15:8] != ST_OK || last_delivered[41:40] != 2'(bank))
        note($sformatf("word-0 flow for bank %0d answered %h", bank, last_delivered));
    end
    insert_and_wait(slice, free_index(slice), random_key());

    lane_duty = 100;
    lane_hit_share = 100;
    repeat (300) @(negedge core_clk);
    lane_duty = 80;
    lane_hit_share = 60;
  endtask

  // Steer the word-0 keys back to their banks after a CLEAR, so that a pointer word the
  // CLEAR missed in either copy would still hit
  task automatic word_zero_cleared(int slice);
    logic [319:0] keys [$];

    note($sformatf("CLEAR of slice %0d, then the word-0 keys in their old banks", slice));
    send_simple(OP_CLEAR, slice);
    wait_responses();
    foreach (word_zero_keys[bank]) begin
      steer_to_bank(slice, word_zero_keys[bank], bank);
      keys.push_back(word_zero_keys[bank]);
    end
    wait_responses();
    look_up_on_both_lanes(slice, keys);
  endtask

  // Offer every key on both lanes of a slice and let the results drain
  task automatic look_up_on_both_lanes(int slice, logic [319:0] keys [$]);
    foreach (keys[i]) begin
      directed_keys[2*slice].push_back(keys[i]);
      directed_keys[2*slice+1].push_back(keys[i]);
    end
    while (directed_keys[2*slice].size() > 0 || directed_keys[2*slice+1].size() > 0) @(negedge core_clk);
    repeat (RESULT_WAIT) @(negedge core_clk);
  endtask

  // Four flows share one bucket of a bank and fill its pointer word, slots 0 to
  // 3. Counters of 8 in their other buckets keep all four in that bank. Every
  // bank gets one such bucket at each of two complementary offsets, so each
  // offset bit is matched as 0 and as 1 in every slot.
  task automatic full_bucket_case(int slice);
    logic [4:0] offsets [2] = '{5'b01010, 5'b10101};
    logic [319:0] keys [$];
    logic [10:0] indices [$];
    logic [319:0] group [$];
    logic [10:0] group_indices [$];
    fle_model scratch;

    note($sformatf("full buckets at offsets 0x%02h and 0x%02h in every bank of slice %0d",
                   offsets[0], offsets[1], slice));
    send_simple(OP_CLEAR, slice);
    wait_responses();
    for (int bank = 0; bank < 4; bank++) begin
      foreach (offsets[o]) begin
        int tries = 0;
        bit found = 1'b0;
        while (!found && tries < 20) begin
          logic [319:0] first;
          logic [63:0] first_indices;

          // Draw a key at the offset, then three more in its bucket
          do begin
            first = random_key();
            first_indices = fle_indices(first, ahead().seeds(slice));
          end while (first_indices[13*bank +: 5] != offsets[o]);
          steps.delete();
          group.delete();
          group_indices.delete();
          for (int i = 0; i < 4; i++) begin
            logic [319:0] key = i == 0 ? first : bucket_neighbour(first, bank);
            logic [10:0] taken [$] = {indices, group_indices};
            logic [10:0] index = other_index(taken);
            for (int other = 0; other < 4; other++)
              if (other != bank) add_preset(slice, key, other, 4'd8);
            add_insert(key, index);
            group.push_back(key);
            group_indices.push_back(index);
          end

          // Keep the group only if it and every earlier group still hit where placed
          found = rehearse(slice, scratch) == 0;
          foreach (group_indices[i])
            if (stored_bank(scratch, slice, group_indices[i]) != 2'(bank)) found = 1'b0;
          if (found) begin
            logic [319:0] all_keys [$] = {keys, group};
            logic [10:0] all_indices [$] = {indices, group_indices};
            foreach (all_keys[i]) begin
              logic hit;
              logic [12:0] flow;
              scratch.lookup(slice, all_keys[i], hit, flow);
              if (hit !== 1'b1 || flow[10:0] != all_indices[i]) found = 1'b0;
            end
          end
          tries++;
        end
        if (!found) begin
          fail($sformatf("no key set fills a bank-%0d bucket at offset 0x%02h in the model", bank, offsets[o]));
          return;
        end
        play_steps(slice);
        keys = {keys, group};
        indices = {indices, group_indices};
      end
    end

    note($sformatf("looking up %0d flows of full buckets on lanes %0d and %0d", keys.size(), 2*slice, 2*slice + 1));
    look_up_on_both_lanes(slice, keys);
  endtask

  task automatic run_collision();
    logic [319:0] stored;
    logic [319:0] keys [$];
    logic [63:0] indices;
    logic [7:0] word;
    logic [31:0] offsets;
    logic [10:0] index;

    start_run();
    wait_ready();
    lane_duty = 80;
    lane_hit_share = 60;
    probe_enabled = 1'b1;

    note("DUPLICATE: a key with the same buckets and fingerprint as a stored flow");
    stored = random_key();
    index = free_index(0);
    insert_and_wait(0, index, stored);
    send_insert(0, free_index(0), hash_twin(stored));
    expect_status("duplicate", ST_DUPLICATE);
    run_duplicate_case();

    note("migration: a key in the bank-0 bucket of a stored flow");
    send_insert(0, free_index(0), bucket_neighbour(stored, 0));
    if (last_framed[39:32] == 0) fail("directed migration case moves nothing in the model");
    expect_status("migration", ST_OK);

    note("INDEX_IN_USE and NOT_FOUND");
    send_insert(0, index, random_key());
    expect_status("index in use", ST_INDEX_IN_USE);
    send_simple(OP_DELETE, 0, free_index(0));
    expect_status("not found", ST_NOT_FOUND);

    note("GROUP_FULL: five keys in one bank-0 word of an empty slice");
    stored = random_key();
    indices = fle_indices(stored, slice_seeds[2]);
    word = indices[12:5];
    offsets = 32'(1) << indices[4:0];
    keys.push_back(stored);
    while (keys.size() < 5) begin
      logic [319:0] key = random_key();
      indices = fle_indices(key, slice_seeds[2]);
      if (indices[12:5] == word && !offsets[indices[4:0]]) begin
        offsets[indices[4:0]] = 1'b1;
        keys.push_back(key);
      end
    end
    for (int i = 0; i < 4; i++) insert_and_wait(2, free_index(2), keys[i]);
    send_insert(2, free_index(2), keys[4]);
    expect_status("group full", ST_GROUP_FULL);

    note("COUNTER_FULL: a counter preset to 15");
    stored = random_key();
    indices = fle_indices(stored, slice_seeds[3]);
    send_preset(3, 2, indices[38:31], 128'hF << (4 * indices[30:26]));
    send_insert(3, free_index(3), stored);
    expect_status("counter full", ST_COUNTER_FULL);
    send_preset(3, 2, indices[38:31], '0);
    insert_and_wait(3, free_index(3), stored);

    two_movers_one_word(2);
    mover_into_new_word(2);
    word_zero_case(0);
    word_zero_cleared(0);
    full_bucket_case(1);
    repeat (200) @(negedge core_clk);
    probe_enabled = 1'b0;
    idle_lanes();
  endtask

  // Directed insert with many movers
  `include "worst_insert.svh"

  task automatic replay_worst(int slice);
    logic [63:0] beats [$];
    logic lasts [$];
    logic [10:0] indices [$];

    note($sformatf("replaying %0d beats on slice %0d, the last packet an insert with %0d movers",
                   WORST_BEATS, slice, WORST_MOVERS));
    foreach (WORST_STREAM[i]) begin
      beats.push_back(WORST_STREAM[i][63:0]);
      lasts.push_back(WORST_STREAM[i][64]);
      if (!WORST_STREAM[i][64]) continue;
      beats[0][9:8] = 2'(slice);
      if (i == WORST_BEATS - 1) begin
        wait_responses();
        repeat (50) @(negedge core_clk);
        probe_enabled = 1'b1;
      end
      if (beats[0][7:0] == OP_INSERT) begin
        add_to_pool(slice, {beats[5], beats[4], beats[3], beats[2], beats[1]});
        indices.push_back(beats[0][26:16]);
      end
      send_packet(beats, lasts);
      if (beats[0][7:0] == OP_CLEAR || beats[0][7:0] == OP_BIST) wait_responses();
      beats.delete();
      lasts.delete();
    end
    if (last_framed[39:32] != 8'(WORST_MOVERS))
      fail($sformatf("the model moves %0d residents in the directed case, not %0d", last_framed[39:32], WORST_MOVERS));
    wait_responses();
    wait_probes();
    probe_enabled = 1'b0;
    note($sformatf("worst insert: %0d movers, %0d table write cycles", WORST_MOVERS, WORST_TABLE_WRITES));

    // Read back the bank of every flow, movers included
    note("querying every flow of the slice");
    foreach (indices[i]) send_simple(OP_QUERY, slice, indices[i]);
    wait_responses();
  endtask

  task automatic run_worst_insert();
    start_run();
    wait_ready();
    lane_duty = 60;
    lane_hit_share = 70;
    replay_worst(WORST_SLICE);
    repeat (200) @(negedge core_clk);

    // Look up every flow of the crowded buckets on both lanes of another slice
    replay_worst(3);
    note("lookups of stored flows only");
    lane_duty = 100;
    lane_hit_share = 100;
    repeat (400) @(negedge core_clk);
    idle_lanes();
  endtask

  // Full slice through the rebuild rule
  localparam int BUCKETS = 8192;
  localparam int NEVER_INSERTED = 32;
  localparam int REBUILD_TRIES = 4;
  localparam logic [3:0] START_CHOSEN = 4'd0;
  localparam logic [3:0] START_SHARED = 4'd2;
  localparam logic [3:0] START_UNCHOSEN = 4'd8;

  logic [319:0] rebuild_keys [FLOWS];
  logic [63:0] rebuild_indices [FLOWS];
  logic [3:0] rebuild_start [BANKS][BUCKETS];
  int rebuild_sharers [BANKS][BUCKETS];
  int rebuild_chosen [BANKS][WORDS];
  int rebuild_choice [FLOWS];
  bit rebuild_shared [FLOWS];
  int rebuild_order [$];

  function automatic logic [12:0] rebuild_bucket(int flow, int bank);
    return rebuild_indices[flow][13*bank +: 13];
  endfunction

  function automatic logic [7:0] rebuild_word_of(int flow, int bank);
    logic [12:0] bucket = rebuild_indices[flow][13*bank +: 13];
    return bucket[12:5];
  endfunction

  // Choose every flow's bucket by the rebuild rule and return the number of flows left on a
  // shared bucket
  function automatic int plan_rebuild(logic [159:0] seeds);
    int shared_flows = 0;

    foreach (rebuild_sharers[b, x]) rebuild_sharers[b][x] = 0;
    foreach (rebuild_chosen[b, w]) rebuild_chosen[b][w] = 0;
    for (int f = 0; f < FLOWS; f++) begin
      rebuild_indices[f] = fle_indices(rebuild_keys[f], seeds);
      for (int b = 0; b < BANKS; b++) rebuild_sharers[b][rebuild_bucket(f, b)]++;
    end

    // Order the flows by their number of private buckets
    rebuild_order.delete();
    for (int options = 0; options <= BANKS; options++)
      for (int f = 0; f < FLOWS; f++) begin
        int count = 0;
        for (int b = 0; b < BANKS; b++)
          if (rebuild_sharers[b][rebuild_bucket(f, b)] == 1) count++;
        if (count == options) rebuild_order.push_back(f);
      end

    // Take a private bucket in the least loaded word
    foreach (rebuild_order[i]) begin
      int f = rebuild_order[i];
      int best = -1;
      int best_load = 0;
      for (int b = 0; b < BANKS; b++) begin
        logic [12:0] bucket = rebuild_bucket(f, b);
        int load = rebuild_chosen[b][bucket[12:5]];
        if (rebuild_sharers[b][bucket] != 1 || load >= SLOTS) continue;
        if (best < 0 || load < best_load) begin
          best = b;
          best_load = load;
        end
      end
      rebuild_shared[f] = best < 0;
      rebuild_choice[f] = best;
      if (best >= 0) rebuild_chosen[best][rebuild_word_of(f, best)]++;
    end

    // Otherwise share the bucket with the fewest other flows, in a word with room
    for (int f = 0; f < FLOWS; f++) begin
      int best = -1;
      if (!rebuild_shared[f]) continue;
      shared_flows++;
      for (int b = 0; b < BANKS; b++) begin
        if (rebuild_chosen[b][rebuild_word_of(f, b)] >= SLOTS) continue;
        if (best < 0 || rebuild_sharers[b][rebuild_bucket(f, b)] < rebuild_sharers[best][rebuild_bucket(f, best)])
          best = b;
      end
      rebuild_choice[f] = best;
      if (best >= 0) rebuild_chosen[best][rebuild_word_of(f, best)]++;
    end

    // Set the starting counters
    foreach (rebuild_start[b, x]) rebuild_start[b][x] = START_UNCHOSEN;
    for (int f = 0; f < FLOWS; f++)
      if (rebuild_choice[f] >= 0)
        rebuild_start[rebuild_choice[f]][rebuild_bucket(f, rebuild_choice[f])] =
          rebuild_shared[f] ? START_SHARED : START_CHOSEN;

    // Shuffle the insert order
    rebuild_order.delete();
    for (int f = 0; f < FLOWS; f++) rebuild_order.push_back(f);
    for (int i = FLOWS - 1; i > 0; i--) begin
      int j = rand_below(i + 1);
      int swap = rebuild_order[i];
      rebuild_order[i] = rebuild_order[j];
      rebuild_order[j] = swap;
    end
    return shared_flows;
  endfunction

  function automatic logic [127:0] rebuild_word(int bank, int word);
    logic [127:0] value;
    for (int offset = 0; offset < 32; offset++) value[4*offset +: 4] = rebuild_start[bank][32*word + offset];
    return value;
  endfunction

  // Play the rebuild on a copy of the model and count the flows it stores
  function automatic int rehearse_rebuild(int slice, logic [159:0] seeds);
    fle_model scratch = ahead();
    int stored = 0;
    int moved;
    int bank;
    int writes;

    scratch = new scratch;
    scratch.clear(slice);
    scratch.set_seeds(slice, seeds);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WORDS; w++) scratch.preset(slice, b, w[7:0], rebuild_word(b, w));
    foreach (rebuild_order[i]) begin
      int f = rebuild_order[i];
      if (scratch.insert(slice, 11'(f), rebuild_keys[f], moved, bank, writes) == ST_OK) stored++;
    end
    return stored;
  endfunction

  task automatic rebuild_full_slice(int slice);
    logic [159:0] seeds;
    logic [319:0] absent [$];
    int stored = 0;
    int shared_flows;
    int tries = 0;
    int ok_before;
    int inserted_ok;
    longint hits_before;
    longint results_before;
    longint lookups_expected;

    // Draw keys and seeds until the model stores every flow
    for (int f = 0; f < FLOWS; f++) rebuild_keys[f] = random_key();
    while (stored != FLOWS && tries < REBUILD_TRIES) begin
      seeds = {rand64(), rand64(), rand64()};
      shared_flows = plan_rebuild(seeds);
      stored = rehearse_rebuild(slice, seeds);
      tries++;
      note($sformatf("seed set %0d: %0d flows on a shared bucket, the model stores %0d of %0d",
                     tries, shared_flows, stored, FLOWS));
    end
    if (stored != FLOWS) begin
      fail($sformatf("no seed set of %0d lets the model store all %0d flows", REBUILD_TRIES, FLOWS));
      return;
    end

    note($sformatf("CLEAR and SEED of slice %0d", slice));
    send_simple(OP_CLEAR, slice);
    send_seed(slice, seeds);
    wait_responses();

    note($sformatf("PRESET of %0d counter words", BANKS * WORDS));
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WORDS; w++) send_preset(slice, b, w[7:0], rebuild_word(b, w));
      note($sformatf("counter bank %0d preset", b));
    end
    wait_responses();

    note($sformatf("inserting %0d flows", FLOWS));
    ok_before = status_count[ST_OK];
    foreach (rebuild_order[i]) begin
      int f = rebuild_order[i];
      send_insert(slice, 11'(f), rebuild_keys[f]);
      if (i % 256 == 255)
        note($sformatf("%0d flows sent, %0d answered OK", i + 1, status_count[ST_OK] - ok_before));
    end
    wait_responses();
    inserted_ok = status_count[ST_OK] - ok_before;
    note($sformatf("%0d of %0d inserts answered OK, the model holds %0d flows", inserted_ok, FLOWS,
                   ahead().flows(slice)));
    if (inserted_ok != FLOWS || ahead().flows(slice) != FLOWS)
      fail($sformatf("slice %0d holds %0d flows after the rebuild, expected %0d", slice, inserted_ok, FLOWS));

    // Draw keys that no flow of the slice matches
    while (absent.size() < NEVER_INSERTED) begin
      logic [319:0] key = random_key();
      logic hit;
      logic [12:0] flow;
      ahead().lookup(slice, key, hit, flow);
      if (!hit) absent.push_back(key);
    end

    note($sformatf("looking up %0d flows and %0d absent keys on lanes %0d and %0d", FLOWS, NEVER_INSERTED,
                   2*slice, 2*slice + 1));
    hits_before = hits_seen;
    results_before = results_checked;
    lookups_expected = 2 * (FLOWS + NEVER_INSERTED);
    foreach (rebuild_order[i]) begin
      int f = rebuild_order[i];
      directed_keys[2*slice].push_back(rebuild_keys[f]);
      directed_keys[2*slice+1].push_back(rebuild_keys[f]);
      if (i % (FLOWS / NEVER_INSERTED) == 0) begin
        directed_keys[2*slice].push_back(absent[i / (FLOWS / NEVER_INSERTED)]);
        directed_keys[2*slice+1].push_back(absent[i / (FLOWS / NEVER_INSERTED)]);
      end
    end
    while (directed_keys[2*slice].size() > 0 || directed_keys[2*slice+1].size() > 0) begin
      repeat (512) @(negedge core_clk);
      note($sformatf("%0d of %0d lookups checked, %0d hits", results_checked - results_before,
                     lookups_expected, hits_seen - hits_before));
    end
    repeat (RESULT_WAIT) @(negedge core_clk);
    note($sformatf("%0d lookups checked, %0d hits", results_checked - results_before, hits_seen - hits_before));
    if (results_checked - results_before != lookups_expected || hits_seen - hits_before != 2 * FLOWS)
      fail($sformatf("%0d results with %0d hits for %0d flows and %0d absent keys on two lanes",
                     results_checked - results_before, hits_seen - hits_before, FLOWS, NEVER_INSERTED));
    idle_lanes();
  endtask

  // SEED, CLEAR and rebuild
  task automatic run_seed_clear();
    logic [319:0] keys [$];
    logic [10:0] indices [$];

    start_run();
    wait_ready();
    lane_duty = 80;
    lane_hit_share = 70;
    for (int i = 0; i < 8; i++) begin
      keys.push_back(random_key());
      indices.push_back(free_index(0));
      insert_and_wait(0, indices[i], keys[i]);
    end
    insert_some(2);
    note("lookups before the seed change");
    repeat (200) @(negedge core_clk);

    note("SEED on slice 0, flows now stored under the old seeds");
    send_seed(0, {rand64(), rand64(), rand64()});
    wait_responses();
    repeat (200) @(negedge core_clk);

    note("CLEAR of slice 0");
    send_simple(OP_CLEAR, 0);
    wait_responses();
    send_simple(OP_QUERY, 0, indices[0]);
    wait_responses();
    repeat (100) @(negedge core_clk);

    note("rebuilding slice 0 under the new seeds");
    foreach (keys[i]) insert_and_wait(0, indices[i], keys[i]);
    repeat (300) @(negedge core_clk);
    idle_lanes();

    note("rebuilding slice 1 with PRESET to all 2048 flows");
    rebuild_full_slice(1);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.7407;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    watchdog_ns = test_name == "seed_clear" ? 200000.0 : 100000.0;
    note($sformatf("seed %0d, core period %0.4f ns, cfg period %0.1f ns", seed, core_period_ns, CFG_PERIOD_NS));

    case (test_name)
      "smoke":        run_smoke();
      "random":       run_random();
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_cfg":    run_reset_cfg();
      "reset_both":   run_reset_both();
      "bist":         run_bist();
      "malformed":    run_malformed();
      "collision":    run_collision();
      "worst_insert": run_worst_insert();
      "seed_clear":   run_seed_clear();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
