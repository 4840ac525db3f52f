// ECP5 PLL, behavioural model
`timescale 1ps / 1fs

// The model leaves trim, dynamic phase, standby and the lock options alone.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter        CLKI_DIV         = 1,
  parameter        CLKFB_DIV        = 1,
  parameter        CLKOP_DIV        = 8,
  parameter        CLKOS_DIV        = 8,
  parameter        CLKOS2_DIV       = 8,
  parameter        CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter        CLKOP_CPHASE     = 0,
  parameter        CLKOS_CPHASE     = 0,
  parameter        CLKOS2_CPHASE    = 0,
  parameter        CLKOS3_CPHASE    = 0,
  parameter        CLKOP_FPHASE     = 0,
  parameter        CLKOS_FPHASE     = 0,
  parameter        CLKOS2_FPHASE    = 0,
  parameter        CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter        CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter        CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter        PLL_LOCK_MODE    = 0,
  parameter        PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  // The VCO is locked to CLKI with no static phase error and no jitter. LOCK rises after
  // LOCK_PERIODS reference periods that agree within 0.5 %, and falls when a reference edge is
  // more than half a period late. Outputs run from the second reference edge on.
  localparam int  LOCK_PERIODS = 16;
  localparam real VCO_MIN_MHZ  = 400.0;
  localparam real VCO_MAX_MHZ  = 800.0;

  // pick the feedback divider
  function automatic int feedback_output_div();
    if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") return CLKOP_DIV;
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_DIV;
    return 0;
  endfunction

  localparam int VCO_PER_SYNC = CLKFB_DIV * feedback_output_div();

  initial begin
    if (VCO_PER_SYNC == 0) $fatal(1, "EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    if (CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0 || CLKOS3_FPHASE != 0)
      $fatal(1, "EHXPLLL model: FPHASE is not modelled");
    if (DPHASE_SOURCE != "DISABLED") $fatal(1, "EHXPLLL model: dynamic phase is not modelled");
  end

  // output counters, one count per VCO period
  // CPHASE = DIV - 1 is 0 degrees; each count above that delays the output by one VCO period.
  function automatic int start_count(input int div, input int cphase);
    return ((div - 1 - cphase) % div + div) % div;
  endfunction

  int  count_op, count_os, count_os2, count_os3;
  logic out_op, out_os, out_os2, out_os3;
  logic running;
  logic locked;
  int   generation;
  int   sync_edges;
  real  last_edge;
  real  period;
  int   stable;
  int   divider_phase;

  initial begin
    running       = 1'b0;
    locked        = 1'b0;
    generation    = 0;
    sync_edges    = 0;
    last_edge     = -1.0;
    period        = 0.0;
    stable        = 0;
    divider_phase = 0;
    {out_op, out_os, out_os2, out_os3} = '0;
    {count_op, count_os, count_os2, count_os3} = '0;
  end

  function automatic void restart_outputs();
    count_op  = start_count(CLKOP_DIV, CLKOP_CPHASE);
    count_os  = start_count(CLKOS_DIV, CLKOS_CPHASE);
    count_os2 = start_count(CLKOS2_DIV, CLKOS2_CPHASE);
    count_os3 = start_count(CLKOS3_DIV, CLKOS3_CPHASE);
    {out_op, out_os, out_os2, out_os3} = '0;
  endfunction

  function automatic void vco_tick();
    out_op  = count_op < CLKOP_DIV / 2 + CLKOP_DIV % 2;
    out_os  = count_os < CLKOS_DIV / 2 + CLKOS_DIV % 2;
    out_os2 = count_os2 < CLKOS2_DIV / 2 + CLKOS2_DIV % 2;
    out_os3 = count_os3 < CLKOS3_DIV / 2 + CLKOS3_DIV % 2;
    count_op  = (count_op + 1) % CLKOP_DIV;
    count_os  = (count_os + 1) % CLKOS_DIV;
    count_os2 = (count_os2 + 1) % CLKOS2_DIV;
    count_os3 = (count_os3 + 1) % CLKOS3_DIV;
  endfunction

  // run VCO_PER_SYNC periods spread over one synchronizing reference interval
  task automatic vco_burst(input int burst_generation, input int burst_edge, input real span);
    real start;
    start = $realtime;
    for (int tick = 0; tick < VCO_PER_SYNC; tick++) begin
      if (burst_generation != generation) return;
      vco_tick();
      #(start + span * (tick + 1) / VCO_PER_SYNC - $realtime);
    end

    // drop lock when the next synchronizing edge is late
    #(span / 2);
    if (burst_generation == generation && sync_edges == burst_edge) begin
      generation = generation + 1;
      running    = 1'b0;
      locked     = 1'b0;
      stable     = 0;
      last_edge  = -1.0;
      {out_op, out_os, out_os2, out_os3} = '0;
    end
  endtask

  logic in_reset;
  assign in_reset = PLLRST_ENA == "ENABLED" && RST === 1'b1;

  always @(posedge in_reset) begin
    generation = generation + 1;
    running    = 1'b0;
    locked     = 1'b0;
    stable     = 0;
    last_edge  = -1.0;
    {out_op, out_os, out_os2, out_os3} = '0;
  end

  // measure the reference and start a burst on every CLKI_DIV-th edge
  always @(posedge CLKI) begin
    if (!in_reset) begin
      if (last_edge >= 0.0) begin
        real measured;
        measured = $realtime - last_edge;
        if (period > 0.0 && measured > period * 0.995 && measured < period * 1.005) begin
          if (stable < LOCK_PERIODS) stable = stable + 1;
        end else begin
          stable = 0;
        end
        period = measured;
        if (!running) begin
          real vco_mhz;
          vco_mhz = 1.0e6 / period * CLKFB_DIV * feedback_output_div() / CLKI_DIV;
          if (vco_mhz < VCO_MIN_MHZ || vco_mhz > VCO_MAX_MHZ)
            $error("EHXPLLL model: VCO %.2f MHz outside %.0f to %.0f MHz", vco_mhz, VCO_MIN_MHZ,
                   VCO_MAX_MHZ);
          running       = 1'b1;
          divider_phase = 0;
          restart_outputs();
        end
        if (divider_phase == 0) begin
          sync_edges = sync_edges + 1;
          fork
            vco_burst(generation, sync_edges, period * CLKI_DIV);
          join_none
        end
        divider_phase = (divider_phase + 1) % CLKI_DIV;
        locked = stable >= LOCK_PERIODS;
      end
      last_edge = $realtime;
    end
  end

  assign CLKOP    = out_op && CLKOP_ENABLE == "ENABLED" && ENCLKOP !== 1'b0;
  assign CLKOS    = out_os && CLKOS_ENABLE == "ENABLED" && ENCLKOS !== 1'b0;
  assign CLKOS2   = out_os2 && CLKOS2_ENABLE == "ENABLED" && ENCLKOS2 !== 1'b0;
  assign CLKOS3   = out_os3 && CLKOS3_ENABLE == "ENABLED" && ENCLKOS3 !== 1'b0;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;
endmodule
