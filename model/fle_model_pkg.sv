// Flow lookup reference model

package fle_model_pkg;

  // Opcodes
  localparam logic [7:0] OP_INSERT = 8'h01;
  localparam logic [7:0] OP_DELETE = 8'h02;
  localparam logic [7:0] OP_CLEAR  = 8'h03;
  localparam logic [7:0] OP_SEED   = 8'h04;
  localparam logic [7:0] OP_BIST   = 8'h05;
  localparam logic [7:0] OP_NOP    = 8'h06;
  localparam logic [7:0] OP_QUERY  = 8'h07;
  localparam logic [7:0] OP_PRESET = 8'h08;

  // Response statuses
  localparam logic [7:0] ST_OK           = 8'h00;
  localparam logic [7:0] ST_COUNTER_FULL = 8'h01;
  localparam logic [7:0] ST_GROUP_FULL   = 8'h02;
  localparam logic [7:0] ST_DUPLICATE    = 8'h03;
  localparam logic [7:0] ST_INDEX_IN_USE = 8'h04;
  localparam logic [7:0] ST_NOT_FOUND    = 8'h05;
  localparam logic [7:0] ST_BIST_FAIL    = 8'h06;
  localparam logic [7:0] ST_MALFORMED    = 8'h07;
  localparam logic [7:0] ST_BAD_OPCODE   = 8'h08;

  // Table geometry
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int WORDS = 256;
  localparam int FLOWS = 2048;
  localparam int SLOTS = 4;
  localparam int CLEAR_CYCLES = 256;

  localparam logic [31:0] POLY [5] = '{32'h04C11DB7, 32'h1EDC6F41, 32'h741B8CD7,
                                       32'h814141AB, 32'hA833982B};
  localparam logic [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                       4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};

  function automatic logic [31:0] fle_crc32(input logic [319:0] key, input logic [31:0] poly);
    logic [31:0] crc;
    logic fb;
    crc = '0;
    for (int i = 319; i >= 0; i--) begin
      fb = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0} ^ (fb ? poly : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] fle_mix(input logic [31:0] x);
    logic [31:0] s;
    logic [31:0] p;
    p = x;
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 8; j++)
        s[4*j +: 4] = SBOX[p[4*j +: 4]];
      for (int i = 0; i < 32; i++)
        p[(7*i) % 32] = s[i];
    end
    return p;
  endfunction

  function automatic logic [31:0] fle_hash_word(input logic [319:0] key, input int h,
                                                input logic [31:0] seed);
    return fle_mix(fle_crc32(key, POLY[h]) ^ seed);
  endfunction

  function automatic logic [63:0] fle_indices(input logic [319:0] key, input logic [159:0] seeds);
    logic [63:0] packed_indices;
    logic [31:0] hash;
    for (int b = 0; b < BANKS; b++) begin
      hash = fle_hash_word(key, b, seeds[32*b +: 32]);
      packed_indices[13*b +: 13] = hash[12:0];
    end
    hash = fle_hash_word(key, 4, seeds[128 +: 32]);
    packed_indices[63:52] = hash[11:0];
    return packed_indices;
  endfunction

  function automatic int fle_packet_beats(input logic [7:0] opcode);
    case (opcode)
      OP_INSERT: return 6;
      OP_DELETE, OP_CLEAR, OP_BIST, OP_NOP, OP_QUERY: return 1;
      OP_SEED:   return 4;
      OP_PRESET: return 3;
      default:   return 0;
    endcase
  endfunction

  // Build a pointer slot
  function automatic logic [28:0] fle_slot(input logic [4:0] offset, input logic [11:0] fp,
                                           input logic [10:0] index);
    return {1'b1, offset, fp, index};
  endfunction

  // Build a locator entry
  function automatic logic [77:0] fle_locator_entry(input logic [1:0] bank,
                                                    input logic [63:0] indices);
    return {11'h0, indices[63:52], indices[51:0], bank, 1'b1};
  endfunction

  function automatic logic [63:0] fle_locator_indices(input logic [77:0] entry);
    return entry[66:3];
  endfunction

  function automatic logic [63:0] fle_response(input logic [7:0] opcode, input logic [7:0] status,
                                               input logic [15:0] tag);
    return {32'h0, tag, status, opcode};
  endfunction

  class fle_model;

    logic [127:0] counter_table [SLICES][BANKS][WORDS];
    logic [127:0] pointer_table [SLICES][BANKS][WORDS];
    logic [77:0]  locator_table [SLICES][FLOWS];
    logic [159:0] seed_table    [SLICES];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int s = 0; s < SLICES; s++) begin
        clear(s);
        seed_table[s] = '0;
      end
    endfunction

    function void clear(input int slice);
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < WORDS; a++) begin
          counter_table[slice][b][a] = '0;
          pointer_table[slice][b][a] = '0;
        end
      for (int f = 0; f < FLOWS; f++)
        locator_table[slice][f] = '0;
    endfunction

    function void set_seeds(input int slice, input logic [159:0] seeds);
      seed_table[slice] = seeds;
    endfunction

    function logic [159:0] seeds(input int slice);
      return seed_table[slice];
    endfunction

    function void preset(input int slice, input int bank, input logic [7:0] addr,
                         input logic [127:0] word);
      counter_table[slice][bank][addr] = word;
    endfunction

    // State access
    function logic [15:0] counter_word_nibble(input int slice, input int bank, input logic [12:0] idx);
      return {12'h0, counter_table[slice][bank][idx[12:5]][4*idx[4:0] +: 4]};
    endfunction

    function logic [127:0] counter_word(input int slice, input int bank, input logic [7:0] addr);
      return counter_table[slice][bank][addr];
    endfunction

    function logic [127:0] pointer_word(input int slice, input int bank, input logic [7:0] addr);
      return pointer_table[slice][bank][addr];
    endfunction

    function logic [77:0] locator(input int slice, input logic [10:0] index);
      return locator_table[slice][index];
    endfunction

    function int flows(input int slice);
      int count = 0;
      for (int f = 0; f < FLOWS; f++)
        if (locator_table[slice][f][0]) count++;
      return count;
    endfunction

    // Lowest counter, lower bank on a tie
    function int choose_bank(input logic [3:0] counters [BANKS]);
      int best = 0;
      for (int b = 1; b < BANKS; b++)
        if (counters[b] < counters[best]) best = b;
      return best;
    endfunction

    function void lookup(input int slice, input logic [319:0] key, output logic hit,
                         output logic [12:0] flow_id);
      logic [63:0] indices;
      logic [3:0] counters [BANKS];
      logic [12:0] idx;
      logic [127:0] word;
      logic [28:0] slot;
      int m;

      indices = fle_indices(key, seed_table[slice]);
      for (int b = 0; b < BANKS; b++)
        counters[b] = 4'(counter_word_nibble(slice, b, indices[13*b +: 13]));
      m = choose_bank(counters);
      idx = indices[13*m +: 13];
      word = pointer_table[slice][m][idx[12:5]];

      hit = 1'b0;
      flow_id = '0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        slot = word[29*j +: 29];
        if (slot[28] && slot[27:23] == idx[4:0] && slot[22:11] == indices[63:52]) begin
          hit = 1'b1;
          flow_id = {slice[1:0], slot[10:0]};
        end
      end
    endfunction

    // Working copies of pointer words, keyed by bank and address
    // A mover placed in a word this insert has already changed must see those edits.
    local int           work_bank [$];
    local logic [7:0]   work_addr [$];
    local logic [127:0] work_word [$];

    local function int work_find(input int slice, input int bank, input logic [7:0] addr);
      foreach (work_bank[i])
        if (work_bank[i] == bank && work_addr[i] == addr) return i;
      work_bank.push_back(bank);
      work_addr.push_back(addr);
      work_word.push_back(pointer_table[slice][bank][addr]);
      return work_bank.size() - 1;
    endfunction

    local function logic [7:0] work_place(input int slice, input int bank, input logic [12:0] idx,
                                          input logic [11:0] fp, input logic [10:0] index);
      int w;
      int free_slot;
      logic [28:0] slot;

      w = work_find(slice, bank, idx[12:5]);
      free_slot = -1;
      for (int j = 0; j < SLOTS; j++) begin
        slot = work_word[w][29*j +: 29];
        if (slot[28] && slot[27:23] == idx[4:0] && slot[22:11] == fp) return ST_DUPLICATE;
        if (!slot[28] && free_slot < 0) free_slot = j;
      end
      if (free_slot < 0) return ST_GROUP_FULL;
      work_word[w][29*free_slot +: 29] = fle_slot(idx[4:0], fp, index);
      return ST_OK;
    endfunction

    function logic [7:0] insert(input int slice, input logic [10:0] index, input logic [319:0] key,
                                output int moved, output int bank, output int table_writes);
      logic [63:0] indices;
      logic [12:0] idx [BANKS];
      logic [127:0] raised [BANKS];
      logic [3:0] counters [BANKS];
      logic [3:0] resident_counters [BANKS];
      logic [28:0] slot;
      logic [63:0] resident_indices;
      logic [12:0] resident_idx;
      logic [7:0] status;
      int target;
      int new_bank;
      int changed [BANKS];
      int mover_index [$];
      int mover_from [$];
      int mover_to [$];
      int mover_slot [$];

      moved = 0;
      bank = 0;
      table_writes = 0;

      // Check the locator
      if (locator_table[slice][index][0]) return ST_INDEX_IN_USE;

      // Read the counters
      indices = fle_indices(key, seed_table[slice]);
      for (int b = 0; b < BANKS; b++) begin
        idx[b] = indices[13*b +: 13];
        raised[b] = counter_table[slice][b][idx[b][12:5]];
        counters[b] = raised[b][4*idx[b][4:0] +: 4];
      end
      foreach (counters[b])
        if (counters[b] == 4'hF) return ST_COUNTER_FULL;

      // Raise the counters and pick the target
      for (int b = 0; b < BANKS; b++) begin
        counters[b] = counters[b] + 1;
        raised[b][4*idx[b][4:0] +: 4] = counters[b];
      end
      target = choose_bank(counters);

      // Find the movers under the raised counters
      for (int b = 0; b < BANKS; b++)
        for (int j = 0; j < SLOTS; j++) begin
          slot = pointer_table[slice][b][idx[b][12:5]][29*j +: 29];
          if (!slot[28] || slot[27:23] != idx[b][4:0]) continue;
          resident_indices = fle_locator_indices(locator_table[slice][slot[10:0]]);
          for (int c = 0; c < BANKS; c++) begin
            resident_idx = resident_indices[13*c +: 13];
            if (resident_idx[12:5] == idx[c][12:5])
              resident_counters[c] = raised[c][4*resident_idx[4:0] +: 4];
            else
              resident_counters[c] = counter_table[slice][c][resident_idx[12:5]][4*resident_idx[4:0] +: 4];
          end
          new_bank = choose_bank(resident_counters);
          if (new_bank != b) begin
            mover_index.push_back(int'(slot[10:0]));
            mover_from.push_back(b);
            mover_to.push_back(new_bank);
            mover_slot.push_back(j);
          end
        end

      // Clear the movers, then place the new flow and the movers
      work_bank.delete();
      work_addr.delete();
      work_word.delete();
      foreach (mover_index[i]) begin
        int w;
        w = work_find(slice, mover_from[i], idx[mover_from[i]][12:5]);
        work_word[w][29*mover_slot[i] +: 29] = '0;
      end

      status = work_place(slice, target, idx[target], indices[63:52], index);
      if (status != ST_OK) return status;

      foreach (mover_index[i]) begin
        resident_indices = fle_locator_indices(locator_table[slice][mover_index[i]]);
        status = work_place(slice, mover_to[i], resident_indices[13*mover_to[i] +: 13],
                            resident_indices[63:52], mover_index[i][10:0]);
        if (status != ST_OK) return status;
      end

      // Commit counters, pointer words and locators
      for (int b = 0; b < BANKS; b++) begin
        counter_table[slice][b][idx[b][12:5]] = raised[b];
        changed[b] = 0;
      end
      foreach (work_bank[i])
        if (work_word[i] != pointer_table[slice][work_bank[i]][work_addr[i]]) begin
          pointer_table[slice][work_bank[i]][work_addr[i]] = work_word[i];
          changed[work_bank[i]]++;
        end
      locator_table[slice][index] = fle_locator_entry(target[1:0], indices);
      foreach (mover_index[i])
        locator_table[slice][mover_index[i]][2:1] = mover_to[i][1:0];

      table_writes = 1;
      for (int b = 0; b < BANKS; b++)
        if (changed[b] + 1 > table_writes) table_writes = changed[b] + 1;
      moved = mover_index.size();
      bank = target;
      return ST_OK;
    endfunction

    function logic [7:0] delete(input int slice, input logic [10:0] index, output int table_writes);
      logic [77:0] entry;
      logic [63:0] indices;
      logic [12:0] idx;
      logic [28:0] slot;
      int b;

      table_writes = 0;
      entry = locator_table[slice][index];
      if (!entry[0]) return ST_NOT_FOUND;

      // Clear the slot and the locator
      b = int'(entry[2:1]);
      indices = fle_locator_indices(entry);
      idx = indices[13*b +: 13];
      for (int j = 0; j < SLOTS; j++) begin
        slot = pointer_table[slice][b][idx[12:5]][29*j +: 29];
        if (slot[28] && slot[10:0] == index)
          pointer_table[slice][b][idx[12:5]][29*j +: 29] = '0;
      end
      locator_table[slice][index] = '0;
      table_writes = 1;
      return ST_OK;
    endfunction

    function logic [63:0] command(input logic [63:0] beats [$], output int table_writes);
      logic [63:0] header;
      logic [7:0] opcode;
      logic [15:0] tag;
      logic [63:0] response;
      int slice;
      logic [10:0] index;
      logic [319:0] key;
      logic [7:0] status;
      int moved;
      int bank;
      logic [77:0] entry;

      table_writes = 0;
      header = beats[0];
      opcode = header[7:0];
      slice = int'(header[9:8]);
      index = header[26:16];
      tag = header[47:32];
      if (beats.size() < fle_packet_beats(opcode)) return fle_response(opcode, ST_MALFORMED, tag);

      case (opcode)
        OP_INSERT: begin
          for (int i = 1; i <= 5; i++)
            key[64*(i-1) +: 64] = beats[i];
          status = insert(slice, index, key, moved, bank, table_writes);
          response = fle_response(opcode, status, tag);
          if (status == ST_OK) begin
            response[39:32] = moved[7:0];
            response[41:40] = bank[1:0];
          end
        end
        OP_DELETE:
          response = fle_response(opcode, delete(slice, index, table_writes), tag);
        OP_CLEAR, OP_BIST: begin
          clear(slice);
          table_writes = CLEAR_CYCLES;
          response = fle_response(opcode, ST_OK, tag);
        end
        OP_SEED: begin
          set_seeds(slice, {beats[3][31:0], beats[2], beats[1]});
          response = fle_response(opcode, ST_OK, tag);
        end
        OP_NOP:
          response = fle_response(opcode, ST_OK, tag);
        OP_QUERY: begin
          entry = locator_table[slice][index];
          response = fle_response(opcode, ST_OK, tag);
          response[42] = entry[0];
          response[41:40] = entry[0] ? entry[2:1] : 2'b00;
        end
        OP_PRESET: begin
          preset(slice, int'(header[11:10]), header[23:16], {beats[2], beats[1]});
          table_writes = 1;
          response = fle_response(opcode, ST_OK, tag);
        end
        default:
          response = fle_response(opcode, ST_BAD_OPCODE, tag);
      endcase
      return response;
    endfunction

    // Frame one run of beats as the decoder does. The run ends at the first tlast for an
    // early tlast or an unknown opcode, and at the next tlast after the expected last beat
    // when that beat lacks it. Beats beyond the packet do not change the response.
    function logic [63:0] packet(input logic [63:0] beats [$], input logic lasts [$],
                                 output int table_writes);
      logic [7:0] opcode;
      logic [15:0] tag;
      logic [63:0] body [$];
      int expected;

      table_writes = 0;
      opcode = beats[0][7:0];
      tag = beats[0][47:32];
      expected = fle_packet_beats(opcode);
      if (expected == 0) return fle_response(opcode, ST_BAD_OPCODE, tag);

      // Check tlast on every beat
      if (beats.size() < expected || lasts.size() < expected)
        return fle_response(opcode, ST_MALFORMED, tag);
      for (int i = 0; i < expected - 1; i++)
        if (lasts[i]) return fle_response(opcode, ST_MALFORMED, tag);
      if (!lasts[expected-1]) return fle_response(opcode, ST_MALFORMED, tag);

      for (int i = 0; i < expected; i++)
        body.push_back(beats[i]);
      return command(body, table_writes);
    endfunction

  endclass

endpackage
