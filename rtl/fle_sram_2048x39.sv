// Locator SRAM wrapper

module fle_sram_2048x39 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic [38:0] bist_wdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;

  // Select the BIST port, and keep the macro idle while scan shifts
  assign ram_ce = !scan_en && (bist_en ? bist_ce : ce);
  assign ram_we = bist_en ? bist_we : we;
  assign ram_addr = bist_en ? bist_addr : addr;
  assign ram_wdata = bist_en ? bist_wdata : wdata;

  fakeram7_2048x39 u_ram (
    .rd_out (rdata),
    .addr_in(ram_addr),
    .we_in  (ram_we),
    .wd_in  (ram_wdata),
    .clk    (clk),
    .ce_in  (ram_ce)
  );

endmodule
