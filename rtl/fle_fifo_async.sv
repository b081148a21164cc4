// Gray-pointer asynchronous FIFO

module fle_fifo_async #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_flush,
  input  logic [WIDTH-1:0] wr_load,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_push,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_flush,
  input  logic             rd_pop,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0] wr_bin_q;
  logic [AW:0] wr_gray_q;
  logic [AW:0] rd_bin_q;
  logic [AW:0] rd_gray_q;
  logic [AW:0] rd_gray_at_wr;
  logic [AW:0] wr_gray_at_rd;
  logic [AW:0] wr_bin_next;
  logic [AW:0] rd_bin_next;

  // Fill the slot at the write pointer, field by field
  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (wr_load[i]) begin
        mem[wr_bin_q[AW-1:0]][i] <= wr_data[i];
      end
    end
  end

  // Publish a whole entry
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  fle_sync #(.WIDTH(AW + 1)) u_rd_gray_sync (
    .clk     (wr_clk),
    .async_in(rd_gray_q),
    .sync_out(rd_gray_at_wr)
  );

  assign wr_full = wr_gray_q == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};

  // Read side
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  fle_sync #(.WIDTH(AW + 1)) u_wr_gray_sync (
    .clk     (rd_clk),
    .async_in(wr_gray_q),
    .sync_out(wr_gray_at_rd)
  );

  assign rd_empty = rd_gray_q == wr_gray_at_rd;
  assign rd_data = mem[rd_bin_q[AW-1:0]];

endmodule
