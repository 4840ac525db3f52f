// ECP5 input delay with dynamic control, behavioural model
`timescale 1ps / 1fs

module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  // The step is an assumed figure until the data sheet's value replaces it, and the fixed
  // insertion delay at tap 0 is left out.
  localparam real TAP_PS = 25.0;
  localparam int  LAST_TAP = 127;

  initial begin
    if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF model: DEL_MODE %s is not modelled", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > LAST_TAP) $fatal(1, "DELAYF model: DEL_VALUE %0d out of range", DEL_VALUE);
  end

  int tap;

  initial begin
    tap = DEL_VALUE;
  end

  // reload while LOADN is low, step once per rising edge of MOVE
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) tap <= DEL_VALUE;
    else if (!DIRECTION && tap < LAST_TAP) tap <= tap + 1;
    else if (DIRECTION && tap > 0) tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

  // delay every edge, transport style
  // Each edge gets its own process. Under Verilator 5.046 an intra-assignment delay dropped
  // the edges that came while an earlier one was still in flight, so any tap above one bit
  // (81 taps) lost the data.
  /* verilator lint_off ZERODLY */
  always @(A)
    fork
      automatic logic value = A;
      #(tap * TAP_PS) Z <= value;
    join_none
  /* verilator lint_on ZERODLY */
endmodule
