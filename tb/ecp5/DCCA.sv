// ECP5 primary clock buffer with enable, behavioural model
`timescale 1ps / 1fs

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  // Hold CE for a whole low phase of CLKI, so the gated clock has no runt pulse.
  logic enable;

  initial begin
    enable = 1'b1;
  end

  always @(negedge CLKI) enable <= CE;

  assign CLKO = CLKI && enable;
endmodule
