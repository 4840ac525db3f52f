// ECP5 edge clock bridge, behavioural model
`timescale 1ps / 1fs

module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);
  // The select is a plain mux here. The silicon switches glitch-free, which the RTL never
  // relies on because SEL is tied low.
  assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule
