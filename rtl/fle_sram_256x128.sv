// Table SRAM with test access

module fle_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,

  input  logic         march_sel,
  input  logic         march_ce,
  input  logic         march_we,
  input  logic [7:0]   march_addr,
  input  logic         march_data,

  output logic [127:0] rdata
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  // Select functional or march access, and keep the macro idle while scan shifts
  assign ce = !scan_en && (march_sel ? march_ce : func_ce);
  assign we = march_sel ? march_we : func_we;
  assign addr = march_sel ? march_addr : func_addr;
  assign wdata = march_sel ? {128{march_data}} : func_wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
