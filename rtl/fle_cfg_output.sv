// Response output register

module fle_cfg_output (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        hold,
  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready
);

  logic        valid_q;
  logic [63:0] data_q;

  assign fifo_pop = !hold && !fifo_empty && (!valid_q || tready);

  // Clear on the configuration reset only, so that a core reset cannot cut a beat on the port
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_q <= 1'b0;
    end else if (fifo_pop) begin
      valid_q <= 1'b1;
    end else if (tready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      data_q <= fifo_data;
    end
  end

  assign tdata = data_q;
  assign tvalid = valid_q;

endmodule
