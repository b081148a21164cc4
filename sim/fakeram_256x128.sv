// Single-port 256x128 SRAM model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Planted fault, +table_fault=ADDRESS:MASK:VALUE:BIT (BIT in decimal, the rest in hexadecimal)
  // A macro cannot always tell its own instance, so the fault is armed in any macro written
  // at ADDRESS with bits 63:0 matching VALUE under MASK. Words of all zeros or all ones do
  // not arm it, because clears and march backgrounds write them to every macro. Once armed,
  // reads of ADDRESS return BIT as 1.
  bit           fault_on;
  bit           fault_armed;
  logic [7:0]   fault_address;
  logic [63:0]  fault_mask;
  logic [63:0]  fault_value;
  int           fault_bit;

  initial begin
    string spec;
    fault_armed = 1'b0;
    fault_on = 1'b0;
    if ($value$plusargs("table_fault=%s", spec)) begin
      if ($sscanf(spec, "%h:%h:%h:%d", fault_address, fault_mask, fault_value, fault_bit) != 4
          || fault_bit < 0 || fault_bit > 127)
        $fatal(1, "fakeram_256x128: cannot read +table_fault=%s", spec);
      fault_on = 1'b1;
    end
  end

  // Read the old word, then replace it on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (fault_on && fault_armed && !we_in && addr_in == fault_address) begin
        rd_out[fault_bit] <= 1'b1;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_on && addr_in == fault_address && (wd_in[63:0] & fault_mask) == fault_value
            && wd_in != '0 && wd_in != '1) begin
          fault_armed <= 1'b1;
        end
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
