// Output section constants

package out_pkg;

  // output_chain, clk_dp cycles from the composite input to the DAC sample output
  // beyond the halfband latency (pc_pkg::HB_LATENCY)
  localparam int CHAIN_STAGES = 5;

  // dac_fifo, clk_dac cycles from the read start to the read of samples 0 to 3,
  // and the least spacing in ticks from the write to that read
  localparam int FIFO_READ_CYCLES = 2;
  localparam int FIFO_TICKS       = 6;

  // dac_tx, clk_dac cycles from the FIFO output to dac_io
  localparam int TX_LATENCY = 1;

  // ramp
  localparam int RAMP_FULL = 65536;
  localparam int RAMP_DOWN = 512;

  // DAC sample at the centre of the impulse response of period 0
  localparam int CENTRE = 223;

endpackage
