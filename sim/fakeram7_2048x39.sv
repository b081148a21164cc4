// Locator macro simulation model

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [2048];

  // Planted fault, +locator_fault=ADDRESS:MASK:VALUE:BIT
  // It works as in the table model. A write of ADDRESS that matches VALUE under MASK and is
  // neither all zeros nor all ones makes later reads of ADDRESS return BIT as 1.
  bit          fault_on;
  bit          fault_armed;
  logic [10:0] fault_address;
  logic [38:0] fault_mask;
  logic [38:0] fault_value;
  int          fault_bit;

  initial begin
    string spec;
    fault_armed = 1'b0;
    fault_on = 1'b0;
    if ($value$plusargs("locator_fault=%s", spec)) begin
      if ($sscanf(spec, "%h:%h:%h:%d", fault_address, fault_mask, fault_value, fault_bit) != 4
          || fault_bit < 0 || fault_bit > 38)
        $fatal(1, "fakeram7_2048x39: cannot read +locator_fault=%s", spec);
      fault_on = 1'b1;
    end
  end

  // Read the old word, then replace it on a write
  // An idle cycle leaves the output unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_on && addr_in == fault_address && (wd_in & fault_mask) == fault_value
            && wd_in != '0 && wd_in != '1) begin
          fault_armed <= 1'b1;
        end
      end
      rd_out <= mem[addr_in];
      if (fault_on && fault_armed && !we_in && addr_in == fault_address) begin
        rd_out[fault_bit] <= 1'b1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
