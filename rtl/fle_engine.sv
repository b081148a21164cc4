// Update engine

module fle_engine
  import fle_top_pkg::*;
(
  input  logic         clk,
  input  logic         srst_n,
  input  logic         hold,
  input  logic         scan_en,
  output logic         busy,
  input  logic [3:0]   slice_open,

  input  logic         cmd_empty,
  input  command_t     cmd_data,
  output logic         cmd_pop,
  input  logic         rsp_full,
  output logic         rsp_push,
  output logic [63:0]  rsp_data,

  output logic [639:0] seed_value,

  output logic         req_valid,
  output logic [1:0]   req_slice,
  output logic [2:0]   req_op,
  output logic [31:0]  req_addr,
  output logic [19:0]  req_offset,
  output logic [3:0]   req_mask,
  output logic [511:0] req_wdata,
  input  logic [3:0]   agent_ready,
  input  logic         agent_rsp_valid,
  input  logic [15:0]  agent_rsp_counter,
  input  logic [463:0] agent_rsp_ptr,
  input  logic [15:0]  agent_rsp_fail,

  output logic         loc_valid,
  output logic [1:0]   loc_slice,
  output logic         loc_write,
  output logic [10:0]  loc_addr,
  output locator_t     loc_wdata,
  input  logic         loc_rdata_valid,
  input  locator_t     loc_rdata,
  output logic         seq_start,
  output logic         seq_march,
  output logic [3:0]   seq_mask,
  input  logic         seq_done,
  input  logic [1:0]   seq_fail
);

  typedef enum logic [4:0] {
    S_INIT,
    S_INIT_WAIT,
    S_IDLE,
    S_DISPATCH,
    S_HASH,
    S_STAGE_ISSUE,
    S_STAGE,
    S_CHECK,
    S_SCAN,
    S_CLEAR_OLD,
    S_PLACE_READ,
    S_PLACE_TEST,
    S_PLACE_WRITE,
    S_RAISE,
    S_WRITE_PTR,
    S_LOC_WRITE,
    S_DEL_LOC,
    S_DEL_ISSUE,
    S_DEL_READ,
    S_DEL_FIND,
    S_DEL_WRITE,
    S_QUERY,
    S_ISSUE,
    S_AGENT_WAIT,
    S_RESPOND
  } state_t;

  localparam int ENTRIES = 20;

  state_t      state_q;
  logic        work_clk;
  logic [3:0]  seed_clk;
  command_t    cmd_q;
  logic        discard_q;
  logic [7:0]  status_q;
  logic [7:0]  moved_q;
  logic [7:0]  mover_count;
  logic [1:0]  bank_q;
  logic        in_use_q;
  logic [17:0] fail_q;
  logic [159:0] seed_q [4];
  // Packed, since each slice's copy has its own gated clock
  logic [3:0][159:0] seed_out_q;

  // Hash of the new flow
  logic        hash_load_q;
  logic [159:0] hash_seed_q;
  logic [51:0] hash_idx;
  logic [11:0] hash_fp;
  logic [12:0] new_idx [4];

  // Insert evaluation
  logic [1:0]  target_q;
  logic        counter_full_q;
  logic [15:0] resident_q;
  logic [3:0]  counter [4];
  logic [15:0] resident;

  // Resident records, by bank and slot. A target below 4 is the new flow's word in that
  // bank, and 16 + r is the word opened for resident r.
  logic [22:0] res_slot_q [16];
  logic [51:0] res_idx_q [16];
  logic [3:0]  res_same_q [16];
  logic [4:0]  res_offset_q [16];
  logic [1:0]  res_bank_q [16];
  logic [4:0]  res_target_q [16];
  logic [15:0] mover_q;
  logic [15:0] loc_issued_q;
  logic [15:0] loc_returned_q;
  logic [15:0] read_issued_q;
  logic [15:0] read_returned_q;
  logic [15:0] scanned_q;
  logic [15:0] placed_q;
  logic [15:0] loc_written_q;
  logic        new_written_q;

  // Working copies of pointer words
  logic [115:0] entry_q [ENTRIES];
  logic [ENTRIES-1:0] dirty_q;
  logic [15:0] alloc_q;
  logic [1:0]  alloc_bank_q [16];
  logic [3:0]  alloc_lane_q [16];
  logic [7:0]  alloc_addr_q [16];

  // Resident pipeline
  logic        r1_valid_q;
  logic [15:0] r1_onehot_q;
  logic [4:0]  r1_counter_q [4];
  logic [463:0] r1_ptr_q;
  logic [51:0] r1_idx_q;
  logic        r2_valid_q;
  logic [15:0] r2_onehot_q;
  logic [1:0]  r2_bank_q;
  logic        r2_mover_q;
  logic [115:0] r2_word_q;
  logic [7:0]  r2_addr_q;
  logic [4:0]  r2_offset_q;

  // Placement
  logic [ENTRIES-1:0] place_sel_q;
  logic [28:0] place_slot_q;
  logic [115:0] place_word_q;
  logic        place_dup_q;
  logic [3:0]  place_free_q;

  // Commit
  logic [ENTRIES-1:0] write_sel_q [4];
  logic [ENTRIES-1:0] write_sel [4];
  logic [ENTRIES-1:0] write_left;

  // Delete and agent commands
  logic [1:0]  del_bank_q;
  logic [31:0] del_addr_q;
  logic [115:0] write_word [4];
  logic [7:0]  write_addr [4];
  logic        agent_done_q;
  logic        seq_done_q;

  logic        start;
  logic        loc_issue;
  logic [15:0] loc_pick;
  logic [15:0] loc_back;
  logic [15:0] read_back;
  logic [15:0] mover_pick;
  logic [15:0] loc_write_pick;
  logic        scan_done;
  logic [3:0]  r1_same;
  logic [51:0] r1_idx;
  logic [1:0]  r2_bank;
  logic [1:0]  r2_current;
  logic [12:0] r2_idx;
  logic        alias_p;
  logic [15:0] alias_m;
  logic [4:0]  alias_target;
  logic [3:0]  free;
  logic [3:0]  dup;
  logic [115:0] place_word;
  logic [ENTRIES-1:0] mover_sel;
  logic [28:0] mover_slot;

  // Lowest set bit
  function automatic logic [15:0] lowest16(input logic [15:0] value);
    for (int i = 0; i < 16; i++) begin
      lowest16[i] = value[i] && (i == 0 ? 1'b1 : !(|(value & ((16'd1 << i) - 16'd1))));
    end
  endfunction

  function automatic logic [ENTRIES-1:0] lowest20(input logic [ENTRIES-1:0] value);
    for (int i = 0; i < ENTRIES; i++) begin
      lowest20[i] = value[i] && (i == 0 ? 1'b1 : !(|(value & ((20'd1 << i) - 20'd1))));
    end
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    encode16 = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        encode16 = encode16 | 4'(i);
      end
    end
  endfunction

  // Bank with the lowest counter, lower bank on a tie
  function automatic logic [1:0] lowest_bank(input logic [4:0] c0, input logic [4:0] c1,
                                             input logic [4:0] c2, input logic [4:0] c3);
    logic       pick01;
    logic       pick23;
    logic [4:0] min01;
    logic [4:0] min23;
    pick01 = c1 < c0;
    pick23 = c3 < c2;
    min01 = pick01 ? c1 : c0;
    min23 = pick23 ? c3 : c2;
    if (min23 < min01) begin
      lowest_bank = {1'b1, pick23};
    end else begin
      lowest_bank = {1'b0, pick01};
    end
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_new_idx
    assign new_idx[b] = hash_idx[13*b +: 13];
    assign counter[b] = agent_rsp_counter[4*b +: 4];
  end

  // Hash unit
  fle_hash u_hash (
    .clk      (work_clk),
    .load_part(state_q == S_DISPATCH && cmd_q.opcode == OP_INSERT),
    .load_hash(hash_load_q),
    .key      (cmd_q.payload),
    .seed     (hash_seed_q),
    .idx      (hash_idx),
    .fp       (hash_fp)
  );

  // Take a command when idle, with a free response slot and no FIFO reset
  assign start = state_q == S_IDLE && !cmd_empty && !rsp_full && !hold;
  assign cmd_pop = start;

  // Gate the working registers while the engine is idle
  // Every register on work_clk loads only outside S_IDLE or in reset, or is first read in
  // the r1 stage, a cycle after the engine leaves S_IDLE, so the closed gate changes no
  // result. The state, the command register and the resident valid bits stay on clk.
  assign busy = state_q != S_IDLE;

  fle_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (busy || !srst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // Main sequence
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state_q <= S_INIT;
      hash_load_q <= 1'b0;
      discard_q <= 1'b0;
      agent_done_q <= 1'b0;
      seq_done_q <= 1'b0;
    end else begin
      hash_load_q <= 1'b0;
      if (hold) begin
        discard_q <= 1'b1;
      end

      case (state_q)
        S_INIT: begin
          state_q <= S_INIT_WAIT;
        end

        S_INIT_WAIT: begin
          if (seq_done) begin
            state_q <= S_IDLE;
          end
        end

        S_IDLE: begin
          if (start) begin
            discard_q <= 1'b0;
            state_q <= S_DISPATCH;
          end
        end

        S_DISPATCH: begin
          if (cmd_q.error != ERR_NONE) begin
            state_q <= S_RESPOND;
          end else begin
            case (cmd_q.opcode)
              OP_INSERT: begin
                hash_load_q <= 1'b1;
                state_q <= S_HASH;
              end
              OP_DELETE: state_q <= S_DEL_LOC;
              OP_QUERY:  state_q <= S_QUERY;
              OP_CLEAR, OP_BIST, OP_PRESET: state_q <= S_ISSUE;
              default:   state_q <= S_RESPOND;
            endcase
          end
        end

        S_HASH: begin
          if (loc_rdata_valid) begin
            state_q <= loc_rdata.valid ? S_RESPOND : S_STAGE_ISSUE;
          end
        end

        S_STAGE_ISSUE: begin
          if (agent_ready[cmd_q.slice]) begin
            state_q <= S_STAGE;
          end
        end

        S_STAGE: begin
          if (agent_rsp_valid) begin
            state_q <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (counter_full_q) begin
            state_q <= S_RESPOND;
          end else if (resident_q == 16'd0) begin
            state_q <= S_CLEAR_OLD;
          end else begin
            state_q <= S_SCAN;
          end
        end

        S_SCAN: begin
          if (scan_done) begin
            state_q <= S_CLEAR_OLD;
          end
        end

        S_CLEAR_OLD: begin
          state_q <= S_PLACE_READ;
        end

        S_PLACE_READ: begin
          state_q <= S_PLACE_TEST;
        end

        S_PLACE_TEST: begin
          state_q <= S_PLACE_WRITE;
        end

        S_PLACE_WRITE: begin
          if (place_dup_q || place_free_q == 4'd0) begin
            state_q <= S_RESPOND;
          end else if (mover_pick != 16'd0) begin
            state_q <= S_PLACE_READ;
          end else begin
            state_q <= S_RAISE;
          end
        end

        S_RAISE: begin
          state_q <= S_WRITE_PTR;
        end

        S_WRITE_PTR: begin
          if (dirty_q == '0) begin
            state_q <= S_LOC_WRITE;
          end
        end

        S_LOC_WRITE: begin
          if (new_written_q && loc_write_pick == 16'd0) begin
            state_q <= S_RESPOND;
          end
        end

        S_DEL_LOC: begin
          if (loc_rdata_valid) begin
            state_q <= loc_rdata.valid ? S_DEL_ISSUE : S_RESPOND;
          end
        end

        S_DEL_ISSUE: begin
          if (agent_ready[cmd_q.slice]) begin
            state_q <= S_DEL_READ;
          end
        end

        S_DEL_READ: begin
          if (agent_rsp_valid) begin
            state_q <= S_DEL_FIND;
          end
        end

        S_DEL_FIND: begin
          state_q <= S_DEL_WRITE;
        end

        S_DEL_WRITE: begin
          state_q <= S_RESPOND;
        end

        S_QUERY: begin
          if (loc_rdata_valid) begin
            state_q <= S_RESPOND;
          end
        end

        S_ISSUE: begin
          agent_done_q <= 1'b0;
          seq_done_q <= 1'b0;
          if (agent_ready[cmd_q.slice]) begin
            state_q <= cmd_q.opcode == OP_PRESET ? S_RESPOND : S_AGENT_WAIT;
          end
        end

        S_AGENT_WAIT: begin
          if (agent_rsp_valid) begin
            agent_done_q <= 1'b1;
          end
          if (seq_done) begin
            seq_done_q <= 1'b1;
          end
          if ((agent_done_q || agent_rsp_valid) && (seq_done_q || seq_done)) begin
            state_q <= S_RESPOND;
          end
        end

        S_RESPOND: begin
          state_q <= S_IDLE;
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Follow the FIFO head while idle
  // The enable of this wide register is then a state bit rather than the start condition.
  always_ff @(posedge clk) begin
    if (state_q == S_IDLE) begin
      cmd_q <= cmd_data;
    end
  end

  // Seeds
  always_ff @(posedge work_clk) begin
    if (!srst_n) begin
      for (int s = 0; s < 4; s++) begin
        seed_q[s] <= '0;
      end
    end else if (state_q == S_DISPATCH && cmd_q.error == ERR_NONE && cmd_q.opcode == OP_SEED) begin
      seed_q[cmd_q.slice] <= cmd_q.payload[159:0];
    end
  end

  // Select the slice's seeds a cycle ahead of the hash, off the critical path
  always_ff @(posedge work_clk) begin
    if (state_q == S_DISPATCH) begin
      hash_seed_q <= seed_q[cmd_q.slice];
    end
  end

  // Copy the seeds to the registers that drive the slices
  // These are placed beside the slices, up to 400 um from the hash, so they take no
  // enable or reset. A core reset lasts long enough to clear them from seed_q. Each
  // copy is clocked only while slice_open shows reset or a command for its slice.
  for (genvar s = 0; s < 4; s++) begin : g_seed
    fle_clock_gate u_seed_gate (
      .clk         (clk),
      .enable      (slice_open[s]),
      .test_enable (scan_en),
      .gated_clk   (seed_clk[s])
    );

    always_ff @(posedge seed_clk[s]) begin
      seed_out_q[s] <= seed_q[s];
    end

    assign seed_value[160*s +: 160] = seed_out_q[s];
  end

  // Count movers for the response
  always_comb begin
    mover_count = '0;
    for (int r = 0; r < 16; r++) begin
      mover_count = mover_count + {7'd0, mover_q[r]};
    end
  end

  // Response fields
  always_ff @(posedge work_clk) begin
    case (state_q)
      S_DISPATCH: begin
        status_q <= cmd_q.error == ERR_MALFORMED ? ST_MALFORMED
                  : cmd_q.error == ERR_BAD_OPCODE ? ST_BAD_OPCODE : ST_OK;
        moved_q <= '0;
        bank_q <= '0;
        in_use_q <= 1'b0;
        fail_q <= '0;
      end
      S_HASH: begin
        status_q <= ST_INDEX_IN_USE;
      end
      S_CHECK: begin
        status_q <= ST_COUNTER_FULL;
      end
      S_PLACE_WRITE: begin
        status_q <= place_dup_q ? ST_DUPLICATE : place_free_q == 4'd0 ? ST_GROUP_FULL : ST_OK;
      end
      S_RAISE: begin
        moved_q <= mover_count;
        bank_q <= target_q;
      end
      S_DEL_LOC: begin
        status_q <= loc_rdata.valid ? ST_OK : ST_NOT_FOUND;
      end
      S_QUERY: begin
        in_use_q <= loc_rdata.valid;
        bank_q <= loc_rdata.bank;
      end
      S_AGENT_WAIT: begin
        if (agent_rsp_valid) begin
          fail_q[15:0] <= agent_rsp_fail;
        end
        if (seq_done) begin
          fail_q[17:16] <= seq_fail;
        end
      end
      default: begin
      end
    endcase
  end

  // A response is dropped when a configuration reset emptied the FIFOs during the command
  assign rsp_push = state_q == S_RESPOND && !discard_q && !hold;
  assign rsp_data = {fail_q, 3'b000, in_use_q, bank_q, moved_q, cmd_q.tag,
                     (cmd_q.opcode == OP_BIST && cmd_q.error == ERR_NONE && fail_q != '0) ? ST_BIST_FAIL : status_q,
                     cmd_q.opcode};

  // Evaluate the staged read of the new flow
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        resident[4*b + j] = agent_rsp_ptr[116*b + 29*j + 28]
                         && agent_rsp_ptr[116*b + 29*j + 23 +: 5] == new_idx[b][4:0];
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (state_q == S_STAGE && agent_rsp_valid) begin
      counter_full_q <= counter[0] == 4'hF || counter[1] == 4'hF || counter[2] == 4'hF || counter[3] == 4'hF;
      target_q <= lowest_bank({1'b0, counter[0]}, {1'b0, counter[1]}, {1'b0, counter[2]}, {1'b0, counter[3]});
      resident_q <= resident;
      for (int r = 0; r < 16; r++) begin
        res_slot_q[r] <= agent_rsp_ptr[116*(r/4) + 29*(r%4) +: 23];
      end
    end
  end

  // Scan the residents, reading the table as soon as the locator entry returns
  assign loc_pick = lowest16(resident_q & ~loc_issued_q);
  assign loc_issue = state_q == S_SCAN && loc_pick != 16'd0;
  assign loc_back = lowest16(loc_issued_q & ~loc_returned_q);
  assign read_back = lowest16(read_issued_q & ~read_returned_q);
  assign scan_done = scanned_q == resident_q;

  always_ff @(posedge work_clk) begin
    if (state_q == S_CHECK) begin
      loc_issued_q <= '0;
      loc_returned_q <= '0;
      read_issued_q <= '0;
      read_returned_q <= '0;
    end else if (state_q == S_SCAN) begin
      if (loc_issue) begin
        loc_issued_q <= loc_issued_q | loc_pick;
      end
      if (loc_rdata_valid) begin
        loc_returned_q <= loc_returned_q | loc_back;
        read_issued_q <= read_issued_q | loc_back;
      end
      if (agent_rsp_valid) begin
        read_returned_q <= read_returned_q | read_back;
      end
    end
  end

  // Keep each resident's bucket indices and note which equal the new flow's
  always_ff @(posedge work_clk) begin
    if (state_q == S_SCAN && loc_rdata_valid) begin
      for (int r = 0; r < 16; r++) begin
        if (loc_back[r]) begin
          res_idx_q[r] <= {loc_rdata.idx3, loc_rdata.idx2, loc_rdata.idx1, loc_rdata.idx0};
          res_same_q[r] <= {loc_rdata.idx3 == new_idx[3], loc_rdata.idx2 == new_idx[2],
                            loc_rdata.idx1 == new_idx[1], loc_rdata.idx0 == new_idx[0]};
        end
      end
    end
  end

  // Stage 1: counters of the resident under the raised counters
  always_comb begin
    r1_same = '0;
    r1_idx = '0;
    for (int r = 0; r < 16; r++) begin
      if (read_back[r]) begin
        r1_same = r1_same | res_same_q[r];
        r1_idx = r1_idx | res_idx_q[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= state_q == S_SCAN && agent_rsp_valid;
      r2_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge work_clk) begin
    r1_ptr_q <= agent_rsp_ptr;
    if (agent_rsp_valid) begin
      r1_onehot_q <= read_back;
      r1_idx_q <= r1_idx;
      for (int b = 0; b < 4; b++) begin
        r1_counter_q[b] <= {1'b0, counter[b]} + {4'd0, r1_same[b]};
      end
    end
  end

  // Stage 2: the resident's new bank and its target word
  assign r2_bank = lowest_bank(r1_counter_q[0], r1_counter_q[1], r1_counter_q[2], r1_counter_q[3]);
  assign r2_current = 2'(encode16(r1_onehot_q) >> 2);
  assign r2_idx = r1_idx_q[13*r2_bank +: 13];

  always_ff @(posedge work_clk) begin
    if (r1_valid_q) begin
      r2_onehot_q <= r1_onehot_q;
      r2_bank_q <= r2_bank;
      r2_mover_q <= r2_bank != r2_current;
      r2_word_q <= r1_ptr_q[116*r2_bank +: 116];
      r2_addr_q <= r2_idx[12:5];
      r2_offset_q <= r2_idx[4:0];
    end
  end

  // Stage 3: find the working copy of the target word, or open one
  assign alias_p = r2_addr_q == new_idx[r2_bank_q][12:5];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      alias_m[k] = alloc_q[k] && alloc_bank_q[k] == r2_bank_q && alloc_addr_q[k] == r2_addr_q;
    end
    alias_target = {1'b1, encode16(r2_onehot_q)};
    if (alias_p) begin
      alias_target = {3'b000, r2_bank_q};
    end else if (alias_m != 16'd0) begin
      alias_target = {1'b1, encode16(alias_m)};
    end
  end

  always_ff @(posedge work_clk) begin
    if (state_q == S_CHECK) begin
      scanned_q <= '0;
      mover_q <= '0;
      alloc_q <= '0;
    end else if (r2_valid_q) begin
      scanned_q <= scanned_q | r2_onehot_q;
      if (r2_mover_q) begin
        mover_q <= mover_q | r2_onehot_q;
        if (!alias_p && alias_m == 16'd0) begin
          alloc_q <= alloc_q | r2_onehot_q;
        end
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (r2_valid_q && r2_mover_q) begin
      for (int r = 0; r < 16; r++) begin
        if (r2_onehot_q[r]) begin
          res_target_q[r] <= alias_target;
          res_offset_q[r] <= r2_offset_q;
          res_bank_q[r] <= r2_bank_q;
          alloc_bank_q[r] <= r2_bank_q;
          alloc_lane_q[r] <= 4'b0001 << r2_bank_q;
          alloc_addr_q[r] <= r2_addr_q;
        end
      end
    end
  end

  // Next placement: the new flow first, then movers by bank and slot
  assign mover_pick = lowest16(mover_q & ~placed_q);

  always_comb begin
    mover_sel = '0;
    mover_slot = '0;
    for (int r = 0; r < 16; r++) begin
      if (mover_pick[r]) begin
        for (int k = 0; k < 16; k++) begin
          if (res_target_q[r] == {1'b1, 4'(k)}) begin
            mover_sel[4 + k] = 1'b1;
          end
          if (k < 4 && res_target_q[r] == {3'b000, 2'(k)}) begin
            mover_sel[k] = 1'b1;
          end
        end
        mover_slot = mover_slot | {1'b1, res_offset_q[r], res_slot_q[r]};
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (state_q == S_CLEAR_OLD) begin
      placed_q <= '0;
      place_sel_q <= ENTRIES'(1) << target_q;
      place_slot_q <= {1'b1, new_idx[target_q][4:0], hash_fp, cmd_q.index};
    end else if (state_q == S_PLACE_WRITE) begin
      placed_q <= placed_q | mover_pick;
      place_sel_q <= mover_sel;
      place_slot_q <= mover_slot;
    end
  end

  // Test the chosen word for a duplicate and a free slot
  always_comb begin
    place_word = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (place_sel_q[k]) begin
        place_word = place_word | entry_q[k];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      dup[j] = place_word_q[29*j + 28] && place_word_q[29*j + 11 +: 17] == place_slot_q[27:11];
      free[j] = !place_word_q[29*j + 28];
    end
  end

  always_ff @(posedge work_clk) begin
    if (state_q == S_PLACE_READ) begin
      place_word_q <= place_word;
    end
    if (state_q == S_PLACE_TEST) begin
      place_dup_q <= dup != 4'd0;
      place_free_q <= 4'(lowest16({12'd0, free}));
    end
  end

  // Working copies and their dirty bits
  always_ff @(posedge work_clk) begin
    if (state_q == S_STAGE && agent_rsp_valid) begin
      for (int b = 0; b < 4; b++) begin
        entry_q[b] <= agent_rsp_ptr[116*b +: 116];
      end
    end

    if (state_q == S_DEL_READ && agent_rsp_valid) begin
      entry_q[0] <= agent_rsp_ptr[116*del_bank_q +: 116];
    end

    if (state_q == S_DEL_FIND) begin
      for (int j = 0; j < 4; j++) begin
        if (entry_q[0][29*j + 28] && entry_q[0][29*j +: 11] == cmd_q.index) begin
          entry_q[0][29*j +: 29] <= '0;
        end
      end
    end

    // Load every mover's own entry. It is used only when no other copy of the word exists.
    if (r2_valid_q && r2_mover_q) begin
      for (int r = 0; r < 16; r++) begin
        if (r2_onehot_q[r]) begin
          entry_q[4 + r] <= r2_word_q;
        end
      end
    end

    if (state_q == S_CLEAR_OLD) begin
      for (int r = 0; r < 16; r++) begin
        if (mover_q[r]) begin
          entry_q[r / 4][29*(r % 4) +: 29] <= '0;
        end
      end
    end

    if (state_q == S_PLACE_WRITE && !place_dup_q) begin
      for (int k = 0; k < ENTRIES; k++) begin
        for (int j = 0; j < 4; j++) begin
          if (place_sel_q[k] && place_free_q[j]) begin
            entry_q[k][29*j +: 29] <= place_slot_q;
          end
        end
      end
    end
  end

  // Pick, for each bank, the lowest dirty word of that bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [ENTRIES-1:0] candidate;
      for (int k = 0; k < ENTRIES; k++) begin
        candidate[k] = dirty_q[k] && (k < 4 ? k == b : alloc_lane_q[k < 4 ? 0 : k - 4][b]);
      end
      write_sel[b] = lowest20(candidate);
    end
    write_left = dirty_q & ~(write_sel[0] | write_sel[1] | write_sel[2] | write_sel[3]);
  end

  always_ff @(posedge work_clk) begin
    if (state_q == S_CHECK) begin
      dirty_q <= '0;
    end else if (state_q == S_CLEAR_OLD) begin
      dirty_q <= {16'd0, mover_q[15:12] != 4'd0, mover_q[11:8] != 4'd0,
                  mover_q[7:4] != 4'd0, mover_q[3:0] != 4'd0};
    end else if (state_q == S_PLACE_WRITE && !place_dup_q && place_free_q != 4'd0) begin
      dirty_q <= dirty_q | place_sel_q;
    end else if (state_q == S_RAISE || state_q == S_WRITE_PTR) begin
      dirty_q <= write_left;
    end
  end

  always_ff @(posedge work_clk) begin
    if (state_q == S_RAISE || state_q == S_WRITE_PTR) begin
      for (int b = 0; b < 4; b++) begin
        write_sel_q[b] <= write_sel[b];
      end
    end
  end

  // Locator writes: the new flow, then every mover with its new bank
  assign loc_write_pick = lowest16(mover_q & ~loc_written_q);

  always_ff @(posedge work_clk) begin
    if (state_q == S_RAISE) begin
      new_written_q <= 1'b0;
      loc_written_q <= '0;
    end else if (state_q == S_LOC_WRITE) begin
      new_written_q <= 1'b1;
      if (new_written_q) begin
        loc_written_q <= loc_written_q | loc_write_pick;
      end
    end
  end

  // Delete keeps the bank and bucket indices of the flow
  always_ff @(posedge work_clk) begin
    if (state_q == S_DEL_LOC && loc_rdata_valid) begin
      del_bank_q <= loc_rdata.bank;
      del_addr_q <= {loc_rdata.idx3[12:5], loc_rdata.idx2[12:5], loc_rdata.idx1[12:5], loc_rdata.idx0[12:5]};
    end
  end

  // Gather each bank's word for the next pointer write
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_word[b] = '0;
      write_addr[b] = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        if (write_sel_q[b][k]) begin
          write_word[b] = write_word[b] | entry_q[k];
          write_addr[b] = write_addr[b] | (k < 4 ? new_idx[b][12:5] : alloc_addr_q[k < 4 ? 0 : k - 4]);
        end
      end
    end
  end

  // Locator port
  always_comb begin
    loc_valid = 1'b0;
    loc_slice = cmd_q.slice;
    loc_write = 1'b0;
    loc_addr = cmd_q.index;
    loc_wdata = '0;
    case (state_q)
      S_DISPATCH: begin
        loc_valid = cmd_q.error == ERR_NONE
                 && (cmd_q.opcode == OP_INSERT || cmd_q.opcode == OP_DELETE || cmd_q.opcode == OP_QUERY);
      end
      S_SCAN: begin
        loc_valid = loc_issue;
        loc_addr = '0;
        for (int r = 0; r < 16; r++) begin
          if (loc_pick[r]) begin
            loc_addr = loc_addr | res_slot_q[r][10:0];
          end
        end
      end
      S_LOC_WRITE: begin
        loc_valid = 1'b1;
        loc_write = 1'b1;
        loc_wdata.valid = 1'b1;
        if (!new_written_q) begin
          loc_wdata.bank = target_q;
          {loc_wdata.idx3, loc_wdata.idx2, loc_wdata.idx1, loc_wdata.idx0} = hash_idx;
          loc_wdata.fp = hash_fp;
        end else begin
          loc_valid = loc_write_pick != 16'd0;
          loc_addr = '0;
          for (int r = 0; r < 16; r++) begin
            if (loc_write_pick[r]) begin
              loc_addr = loc_addr | res_slot_q[r][10:0];
              loc_wdata.bank = loc_wdata.bank | res_bank_q[r];
              {loc_wdata.idx3, loc_wdata.idx2, loc_wdata.idx1, loc_wdata.idx0} =
                {loc_wdata.idx3, loc_wdata.idx2, loc_wdata.idx1, loc_wdata.idx0} | res_idx_q[r];
              loc_wdata.fp = loc_wdata.fp | res_slot_q[r][22:11];
            end
          end
        end
      end
      S_DEL_WRITE: begin
        loc_valid = 1'b1;
        loc_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Locator sequencer: all eight after reset, one pair for CLEAR and BIST
  assign seq_start = state_q == S_INIT
                  || (state_q == S_ISSUE && cmd_q.opcode != OP_PRESET && agent_ready[cmd_q.slice]);
  assign seq_march = cmd_q.opcode == OP_BIST && state_q != S_INIT;
  assign seq_mask = state_q == S_INIT ? 4'b1111 : 4'b0001 << cmd_q.slice;

  // Table agent requests
  always_comb begin
    req_valid = 1'b0;
    req_slice = cmd_q.slice;
    req_op = AGENT_READ;
    req_mask = '0;
    req_wdata = '0;
    for (int b = 0; b < 4; b++) begin
      req_addr[8*b +: 8] = new_idx[b][12:5];
      req_offset[5*b +: 5] = new_idx[b][4:0];
    end

    case (state_q)
      S_STAGE_ISSUE: begin
        req_valid = agent_ready[cmd_q.slice];
        req_op = AGENT_READ_STAGE;
      end
      S_SCAN: begin
        req_valid = loc_rdata_valid;
        {req_addr[31:24], req_addr[23:16], req_addr[15:8], req_addr[7:0]} =
          {loc_rdata.idx3[12:5], loc_rdata.idx2[12:5], loc_rdata.idx1[12:5], loc_rdata.idx0[12:5]};
        req_offset = {loc_rdata.idx3[4:0], loc_rdata.idx2[4:0], loc_rdata.idx1[4:0], loc_rdata.idx0[4:0]};
      end
      S_RAISE: begin
        req_valid = 1'b1;
        req_op = AGENT_RAISE;
      end
      S_WRITE_PTR: begin
        req_valid = 1'b1;
        req_op = AGENT_WRITE_PTR;
        for (int b = 0; b < 4; b++) begin
          req_mask[b] = write_sel_q[b] != '0;
          req_addr[8*b +: 8] = write_addr[b];
          req_wdata[128*b +: 128] = {12'd0, write_word[b]};
        end
      end
      S_DEL_ISSUE: begin
        req_valid = agent_ready[cmd_q.slice];
        req_addr = del_addr_q;
      end
      S_DEL_WRITE: begin
        req_valid = 1'b1;
        req_op = AGENT_WRITE_PTR;
        req_mask = 4'b0001 << del_bank_q;
        req_addr = del_addr_q;
        req_wdata = {4{12'd0, entry_q[0]}};
      end
      S_ISSUE: begin
        req_valid = agent_ready[cmd_q.slice];
        req_op = cmd_q.opcode == OP_CLEAR ? AGENT_CLEAR
               : cmd_q.opcode == OP_BIST ? AGENT_BIST : AGENT_WRITE_CTR;
        req_mask = 4'b0001 << cmd_q.bank;
        req_addr = {4{cmd_q.index[7:0]}};
        req_wdata = {4{cmd_q.payload[127:0]}};
      end
      default: begin
      end
    endcase
  end

endmodule
