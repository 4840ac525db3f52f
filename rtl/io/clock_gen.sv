// Local clock generator

module clock_gen (
  input  logic refclk,
  input  logic pll_reset,
  output logic pll_clkop,
  output logic clk_dp,
  output logic clk_ctl,
  output logic clk_ts,
  output logic pll_lock
);
  // VCO = 122.88 MHz / CLKI_DIV * CLKFB_DIV * CLKOP_DIV = 491.52 MHz
  localparam int CLKI_DIV   = 1;
  localparam int CLKFB_DIV  = 2;
  localparam int CLKOP_DIV  = 2;
  localparam int CLKOS_DIV  = 6;
  localparam int CLKOS2_DIV = 8;
  localparam int CLKOS3_DIV = 2;

  // stop the build when the dividers leave the data sheet's VCO and output ranges
  localparam int REF_KHZ = 122_880;
  localparam int VCO_KHZ = REF_KHZ / CLKI_DIV * CLKFB_DIV * CLKOP_DIV;

  if (VCO_KHZ < 400_000 || VCO_KHZ > 800_000) begin : g_vco_range
    $error("clock_gen: VCO at %0d kHz is outside 400 to 800 MHz", VCO_KHZ);
  end

  if (VCO_KHZ / CLKOP_DIV > 400_000 || VCO_KHZ / CLKOS3_DIV > 400_000) begin : g_output_range
    $error("clock_gen: an output is above 400 MHz");
  end

  logic feedback;

  // The loop filter settings are attributes that nextpnr copies into the bitstream, and it
  // writes zeros where they are missing. They carry the values that ecppll always writes.
  // verilator lint_off PINCONNECTEMPTY
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (CLKI_DIV),
    .CLKFB_DIV     (CLKFB_DIV),
    .FEEDBK_PATH   ("INT_OP"),

    // CPHASE = DIV - 1 is 0 degrees, so every output rises on a CLKOP rising edge
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (CLKOP_DIV),
    .CLKOP_CPHASE  (CLKOP_DIV - 1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (CLKOS_DIV),
    .CLKOS_CPHASE  (CLKOS_DIV - 1),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (CLKOS2_DIV),
    .CLKOS2_CPHASE (CLKOS2_DIV - 1),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (CLKOS3_DIV),
    .CLKOS3_CPHASE (CLKOS3_DIV - 1),
    .CLKOS3_FPHASE (0),
    .PLLRST_ENA    ("ENABLED"),
    .STDBY_ENABLE  ("DISABLED"),
    .DPHASE_SOURCE ("DISABLED"),
    .INTFB_WAKE    ("DISABLED")
  ) u_pll (
    .CLKI         (refclk),
    .CLKFB        (feedback),
    .CLKINTFB     (feedback),
    .RST          (pll_reset),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (pll_clkop),
    .CLKOS        (clk_dp),
    .CLKOS2       (clk_ctl),
    .CLKOS3       (clk_ts),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );
  // verilator lint_on PINCONNECTEMPTY
endmodule
