// ECP5 edge clock gate, behavioural model
`timescale 1ps / 1fs

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  // STOP passes two falling edges of ECLKI before it takes effect, so ECLKO only starts or
  // stops while ECLKI is low and never has a runt pulse. The two-edge latency is the
  // model's own figure.
  logic stop_meta;
  logic stop_sync;

  initial begin
    stop_meta = 1'b0;
    stop_sync = 1'b0;
  end

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI && !stop_sync;
endmodule
