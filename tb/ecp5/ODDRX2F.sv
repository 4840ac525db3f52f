// ECP5 4:1 output gearbox, behavioural model
`timescale 1ps / 1fs

module ODDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);
  logic [3:0] held;
  logic rise_out;
  logic fall_out;
  logic fall_next;
  logic [1:0] second_half;

  initial begin
    held = '0;
    rise_out = 1'b0;
    fall_out = 1'b0;
    fall_next = 1'b0;
    second_half = '0;
  end

  // take the word on SCLK
  always @(posedge SCLK or posedge RST) begin
    if (RST) held <= '0;
    else held <= {D3, D2, D1, D0};
  end

  // start each word on the ECLK edge that raises SCLK, D0 first
  // SCLK is still low at that edge because CDIVX lags ECLK, so the word sent is the one taken
  // one SCLK period earlier.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      rise_out    <= 1'b0;
      fall_next   <= 1'b0;
      second_half <= '0;
    end else if (!SCLK) begin
      rise_out    <= held[0];
      fall_next   <= held[1];
      second_half <= held[3:2];
    end else begin
      rise_out  <= second_half[0];
      fall_next <= second_half[1];
    end
  end

  always @(negedge ECLK or posedge RST) begin
    if (RST) fall_out <= 1'b0;
    else fall_out <= fall_next;
  end

  assign Q = ECLK ? rise_out : fall_out;
endmodule
