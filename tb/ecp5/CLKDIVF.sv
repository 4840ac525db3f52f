// ECP5 edge clock divider, behavioural model
`timescale 1ps / 1fs

module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  // CDIVX lags CLKI by this insertion delay, which the IDDRX2F and ODDRX2F models use to
  // find the edge clock edge that starts each word.
  localparam real INSERTION_PS = 100.0;

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  logic divided;
  logic align_last;
  logic slip;

  initial begin
    divided = 1'b0;
    align_last = 1'b0;
    slip = 1'b0;
  end

  // count edges, restarting low after RST
  // The first rising edge of CLKI after RST goes low drives CDIVX high.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided    <= 1'b0;
      align_last <= 1'b0;
      slip       <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      slip       <= ALIGNWD && !align_last;
      if (!slip) divided <= !divided;
    end
  end

  assign #(INSERTION_PS) CDIVX = divided;
endmodule
