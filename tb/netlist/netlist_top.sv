// Synthesized image under the top-level testbench
`timescale 1ps / 1fs

// The testbench probes the image by hierarchical name. Synthesis flattens the design, so the
// probes are taken here from the netlist's flattened names and placed where the testbench looks.
module ifagg_top (
  input  logic        refclk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        trig_in,
  output logic [3:0]  status,
  input  logic        link_clk,
  input  logic [19:0] link_d,
  output logic [15:0] dac_d,
  output logic        dac_dci
);
  ifagg_netlist u_netlist (.*);

  // clocks, resets and the datapath start
  wire clk_ts   = u_netlist.clk_ts;
  wire clk_dp   = u_netlist.clk_dp;
  wire clk_ctl  = u_netlist.clk_ctl;
  wire clk_link = u_netlist.clk_link;
  wire dp_start = u_netlist.dp_start;
  wire rst_link = u_netlist.rst_link;
  wire rst_dp   = u_netlist.rst_dp;
  wire rst_dac  = u_netlist.rst_dac;
  wire rst_ts   = u_netlist.rst_ts;
  wire rst_ctl  = u_netlist.rst_ctl;

  // slot FIFO errors
  wire fifo_overflow     = u_netlist.fifo_overflow;
  wire fifo_rd_underflow = u_netlist.fifo_rd_underflow;

  // timebase alignment
  if (1) begin : u_timebase
    wire        armed     = u_netlist.\u_timebase.armed ;
    wire        fs_seen   = u_netlist.\u_timebase.fs_seen ;
    wire [15:0] first_bit = u_netlist.\u_timebase.first_bit ;
    wire [14:0] count     = u_netlist.\u_timebase.count ;
  end

  // Rebuild the commit request from its inputs, because synthesis merged its own net away
  if (1) begin : u_dp_control
    wire commit_request = u_netlist.\u_dp_control.settled
                          && u_netlist.\u_dp_control.commit_level
                             != u_netlist.\u_dp_control.commit_level_d ;
    wire bank_swap = u_netlist.\u_dp_control.bank_swap ;
  end
endmodule
