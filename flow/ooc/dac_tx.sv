// DAC FIFO and transmitter, out of context

module dac_path (
  input  logic               clk_dp,
  input  logic               rst_dp,
  input  logic               wr_first,
  input  logic signed [15:0] wr_dac [6],

  input  logic               clk_dac,
  input  logic               rst_dac,
  input  logic               rd_start,
  input  logic [1:0]         rotation,
  output logic [3:0][15:0]   dac_sample,
  output logic               rd_active,
  output logic               error,
  output logic [31:0]        clip_even,
  output logic [31:0]        clip_odd
);

  logic signed [15:0] fifo_dac [4];

  dac_fifo u_fifo (
    .clk_dp, .rst_dp, .wr_first, .wr_dac,
    .clk_dac, .rst_dac, .rd_start, .rd_dac(fifo_dac), .rd_active, .error
  );

  dac_tx u_tx (
    .clk_dac, .rst_dac, .fifo_dac, .rotation, .dac_sample, .clip_even, .clip_odd
  );

endmodule
