// SPI host model
`timescale 1ps / 1fs

module spi_master #(
  parameter real SCK_MHZ = 15.0
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  localparam real HALF_PS = 1.0e6 / SCK_MHZ / 2.0;

  // MISO window after a rising SCK edge, from the interface timing table
  // The RTL has no output buffer delay, which the 33 ns hold includes, so the earliest change
  // seen here is two clk_ctl cycles (32.55 ns).
  localparam real MISO_HOLD_PS  = 32500.0;
  localparam real MISO_VALID_PS = 65000.0;
  localparam real CS_GAP_PS     = 66700.0;

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  int  transactions = 0;
  real transfer_ps = 0.0;
  int  miso_violations = 0;
  real miso_earliest = 1.0e9;
  real miso_latest = 0.0;
  real last_rise = 0.0;
  bit  in_transfer = 1'b0;
  bit  busy = 1'b0;
  int  waits = 0;

  // check that MISO only moves inside its window after each rising edge
  always @(miso) begin
    real since;
    since = $realtime - last_rise;
    if (in_transfer && !cs_n) begin
      if (since < miso_earliest) miso_earliest = since;
      if (since > miso_latest) miso_latest = since;
    end
    if (in_transfer && !cs_n && (since < MISO_HOLD_PS || since > MISO_VALID_PS)) begin
      miso_violations++;
      if (miso_violations <= 5)
        $display("  spi: MISO changed %.1f ns after SCK rose, outside %.0f to %.0f ns",
                 since / 1000.0, MISO_HOLD_PS / 1000.0, MISO_VALID_PS / 1000.0);
    end
  end

  // shift count bits out and in, MSB first, mode 0
  // Every user of the host goes through this task, so one transaction at a time owns the pins.
  // The CS_N gap belongs to the transaction, so the next one cannot start inside it.
  task automatic transfer(input logic [55:0] out_bits, input int count,
                          output logic [55:0] in_bits);
    real start;
    if (busy) waits++;
    while (busy) @(busy);
    busy = 1'b1;
    start = $realtime;
    in_bits = '0;
    in_transfer = 1'b1;
    cs_n = 1'b0;
    for (int index = 0; index < count; index++) begin
      mosi = out_bits[55 - index];
      #(HALF_PS);
      in_bits[55 - index] = miso;
      sck = 1'b1;
      last_rise = $realtime;
      #(HALF_PS);
      sck = 1'b0;
    end
    #(HALF_PS);
    cs_n = 1'b1;
    mosi = 1'b0;
    in_transfer = 1'b0;
    transactions++;
    #(CS_GAP_PS);
    transfer_ps = $realtime - start;
    busy = 1'b0;

    // Step past the release, so that a waiting user takes the pins before this one returns.
    #1;
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [55:0] unused;
    transfer({1'b0, address, data, 8'h00}, 48, unused);
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] data);
    logic [55:0] bits;
    transfer({1'b1, address, 40'h0}, 56, bits);
    data = bits[31:0];
  endtask

  // a transaction cut short after count bits
  task automatic partial(input logic read_bit, input logic [14:0] address,
                         input logic [31:0] data, input int count);
    logic [55:0] unused;
    transfer({read_bit, address, data, 8'h00}, count, unused);
  endtask
endmodule
