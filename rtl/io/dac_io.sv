// DAC output gearing

module dac_io (
  // edge clock source and gearing control from the supervisor, asynchronous
  input  logic                  pll_clkop,
  input  logic                  eclk_stop,
  input  logic                  div_reset,

  // four samples per clk_dac cycle, sample 0 first on the wire
  output logic                  clk_dac,
  input  logic [3:0][15:0]      dac_sample,

  // pins, true side only
  output logic [15:0]           dac_d,
  output logic                  dac_dci
);
  logic bridge_clk;
  logic eclk_dac;

  // drive the bank 2 and bank 3 edge clocks from one bridge
  // Only CLK0 is connected: a constant on CLK1 has no dedicated route and fails in the router.
  // verilator lint_off PINCONNECTEMPTY
  ECLKBRIDGECS u_bridge (
    .CLK0   (pll_clkop),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (bridge_clk)
  );
  // verilator lint_on PINCONNECTEMPTY

  ECLKSYNCB u_eclk_sync (
    .ECLKI (bridge_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk_dac)
  );

  // The supervisor releases div_reset while eclk_stop holds the edge clock low, so the
  // divider restarts in a fixed state on the first edge that ECLKSYNCB lets through.
  CLKDIVF #(
    .DIV ("2.0")
  ) u_clk_div (
    .CLKI    (eclk_dac),
    .RST     (div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_dac)
  );

  // register the samples next to the pins
  // Clear them with the divider so that no sample from before a DAC stop leaves at the restart.
  logic [3:0][15:0] sample_q;

  always_ff @(posedge clk_dac or posedge div_reset) begin
    if (div_reset) sample_q <= '0;
    else sample_q <= dac_sample;
  end

  // serialize the data bits
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    ODDRX2F u_oddr (
      .SCLK (clk_dac),
      .ECLK (eclk_dac),
      .RST  (div_reset),
      .D0   (sample_q[0][bit_index]),
      .D1   (sample_q[1][bit_index]),
      .D2   (sample_q[2][bit_index]),
      .D3   (sample_q[3][bit_index]),
      .Q    (dac_d[bit_index])
    );
  end

  // forward DCI high during samples 0 and 2, so each edge lines up with a data change
  ODDRX2F u_oddr_dci (
    .SCLK (clk_dac),
    .ECLK (eclk_dac),
    .RST  (div_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (dac_dci)
  );
endmodule
