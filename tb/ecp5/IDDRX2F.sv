// ECP5 1:4 input gearbox, behavioural model
`timescale 1ps / 1fs

module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);
  logic rise_bit;
  logic rise_prev;
  logic fall_bit;
  logic fall_prev;
  logic [3:0] word;
  logic [3:0] held;

  initial begin
    rise_bit = 1'b0;
    rise_prev = 1'b0;
    fall_bit = 1'b0;
    fall_prev = 1'b0;
    word = '0;
    held = '0;
  end

  always @(posedge ALIGNWD) $fatal(1, "IDDRX2F model: ALIGNWD is not modelled");

  // sample on both edges of ECLK
  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      fall_bit  <= 1'b0;
      fall_prev <= 1'b0;
    end else begin
      fall_bit  <= D;
      fall_prev <= fall_bit;
    end
  end

  // hand the last four bits over on the ECLK edge that raises SCLK
  // SCLK is still low at that edge because CDIVX lags ECLK, which makes this edge the word
  // boundary. Q0 gets the earliest bit.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      rise_bit  <= 1'b0;
      rise_prev <= 1'b0;
      word      <= '0;
    end else begin
      rise_bit  <= D;
      rise_prev <= rise_bit;
      if (!SCLK) word <= {fall_bit, rise_bit, fall_prev, rise_prev};
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) held <= '0;
    else held <= word;
  end

  assign {Q3, Q2, Q1, Q0} = held;
endmodule
