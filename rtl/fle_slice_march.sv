// Table clear and march test

module fle_slice_march
  import fle_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       start,
  input  logic                       bist,

  output logic                       active,
  output logic                       access_we,
  output logic [ADDR_BITS-1:0]       access_addr,
  output logic                       access_data,
  output logic                       capture,

  input  logic [2*BANKS*WORD_BITS-1:0] counter_words,
  input  logic [2*BANKS*WORD_BITS-1:0] pointer_words,

  output logic                       done,
  output logic                       report,
  output logic                       report_bist,
  output logic [15:0]                fail
);

  // March C- elements, then a clear
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] CLEAR_ELEMENT = 3'd6;

  logic [2:0] element;
  logic       phase;
  logic       respond;
  logic       testing;

  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       next_descending;
  logic       reading;
  logic       address_done;
  logic       last_address;

  logic       check_read;
  logic       check_compare;
  logic       expect_read;
  logic       expect_compare;
  logic [15:0] mismatch;

  // Decode the element
  assign has_read = element >= 3'd1 && element <= 3'd5;
  assign has_write = element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign reading = has_read && !phase;
  assign access_we = has_write && (phase || !has_read);
  assign access_data = element == 3'd1 || element == 3'd3;
  assign address_done = !(has_read && has_write) || phase;
  assign last_address = descending ? access_addr == 8'd0 : access_addr == 8'd255;

  // Step through addresses and elements
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      element <= CLEAR_ELEMENT;
      access_addr <= '0;
      phase <= 1'b0;
      respond <= 1'b0;
      testing <= 1'b0;
      done <= 1'b0;
    end
    else if (start) begin
      active <= 1'b1;
      element <= bist ? FIRST_ELEMENT : CLEAR_ELEMENT;
      access_addr <= '0;
      phase <= 1'b0;
      respond <= 1'b1;
      testing <= bist;
      done <= 1'b0;
    end
    else if (active) begin
      phase <= has_read && has_write && !phase;
      if (address_done && last_address && element == CLEAR_ELEMENT) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      else if (address_done && last_address) begin
        element <= element + 3'd1;
        access_addr <= next_descending ? 8'd255 : 8'd0;
      end
      else if (address_done) begin
        access_addr <= descending ? access_addr - 8'd1 : access_addr + 8'd1;
      end
    end
    else begin
      done <= 1'b0;
    end
  end

  assign report = done && respond;
  assign report_bist = done && respond && testing;

  // Compare read words one edge after capture
  always_ff @(posedge clk) begin
    if (reset) begin
      check_read <= 1'b0;
      check_compare <= 1'b0;
    end
    else begin
      check_read <= active && reading;
      check_compare <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_read <= element == 3'd2 || element == 3'd4;
    expect_compare <= expect_read;
  end

  assign capture = check_read;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [WORD_BITS-1:0] counter_word;
        logic [WORD_BITS-1:0] pointer_word;
        counter_word = counter_words[WORD_BITS*(BANKS*copy+b) +: WORD_BITS];
        pointer_word = pointer_words[WORD_BITS*(BANKS*copy+b) +: WORD_BITS];
        mismatch[8*copy+b] = expect_compare ? !(&counter_word) : |counter_word;
        mismatch[8*copy+BANKS+b] = expect_compare ? !(&pointer_word) : |pointer_word;
      end
    end
  end

  // Collect fail bits over the test
  always_ff @(posedge clk) begin
    if (start && bist) begin
      fail <= '0;
    end
    else if (check_compare) begin
      fail <= fail | mismatch;
    end
  end

endmodule
