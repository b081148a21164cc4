// Model test helpers

package model_test_pkg;

  import fle_model_pkg::*;

  // A fixed xorshift generator keeps every figure identical in both simulators.
  class key_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [319:0] key();
      logic [319:0] value;
      for (int i = 0; i < 5; i++)
        value[64*i +: 64] = next64();
      return value;
    endfunction

    function logic [159:0] seeds();
      logic [159:0] value;
      for (int i = 0; i < 3; i++)
        value[64*i +: 64] = next64();
      return value[159:0];
    endfunction

    function int below(input int limit);
      return int'(next64() % 64'(limit));
    endfunction
  endclass

  // Full state of one slice
  class slice_snapshot;
    logic [127:0] counters [BANKS][WORDS];
    logic [127:0] pointers [BANKS][WORDS];
    logic [77:0]  locators [FLOWS];

    function new(input fle_model model, input int slice);
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < WORDS; a++) begin
          counters[b][a] = model.counter_word(slice, b, a[7:0]);
          pointers[b][a] = model.pointer_word(slice, b, a[7:0]);
        end
      for (int f = 0; f < FLOWS; f++)
        locators[f] = model.locator(slice, f[10:0]);
    endfunction

    function int differences(input slice_snapshot other);
      int count = 0;
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < WORDS; a++) begin
          if (counters[b][a] != other.counters[b][a]) count++;
          if (pointers[b][a] != other.pointers[b][a]) count++;
        end
      for (int f = 0; f < FLOWS; f++)
        if (locators[f] != other.locators[f]) count++;
      return count;
    endfunction
  endclass

  // Pass and fail bookkeeping
  class test_log;
    string name;
    int passed;
    int failed;

    function new(input string test_name);
      name = test_name;
      $display("%s: start", name);
    endfunction

    function void check(input bit condition, input string what);
      if (condition) begin
        passed++;
        $display("PASS %s: %s", name, what);
      end else begin
        failed++;
        $display("FAIL %s: %s", name, what);
      end
    endfunction

    function void finish();
      if (failed == 0 && passed > 0)
        $display("%s: PASS (%0d checks)", name, passed);
      else
        $display("%s: FAIL (%0d of %0d checks failed)", name, failed, passed + failed);
    endfunction

    function bit ok();
      return failed == 0 && passed > 0;
    endfunction
  endclass

  // Packet builders
  function automatic logic [63:0] header(input logic [7:0] opcode, input int slice,
                                         input int index, input logic [15:0] tag);
    logic [63:0] beat = '0;
    beat[7:0] = opcode;
    beat[9:8] = slice[1:0];
    beat[26:16] = index[10:0];
    beat[47:32] = tag;
    return beat;
  endfunction

  function automatic void insert_beats(input int slice, input int index, input logic [319:0] key,
                                       input logic [15:0] tag, ref logic [63:0] beats [$]);
    beats.delete();
    beats.push_back(header(OP_INSERT, slice, index, tag));
    for (int i = 0; i < 5; i++)
      beats.push_back(key[64*i +: 64]);
  endfunction

  function automatic void preset_beats(input int slice, input int bank, input int addr,
                                       input logic [127:0] word, input logic [15:0] tag,
                                       ref logic [63:0] beats [$]);
    logic [63:0] first;
    first = header(OP_PRESET, slice, 0, tag);
    first[11:10] = bank[1:0];
    first[23:16] = addr[7:0];
    beats.delete();
    beats.push_back(first);
    beats.push_back(word[63:0]);
    beats.push_back(word[127:64]);
  endfunction

  function automatic void lasts_for(input int count, ref logic lasts [$]);
    lasts.delete();
    for (int i = 0; i < count; i++)
      lasts.push_back(i == count - 1);
  endfunction

endpackage
