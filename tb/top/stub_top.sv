// Behavioural stand-in for ifagg_top
`timescale 1ps / 1fs

// It has the image's pins and the probes that tb_top reads, takes the first frame starts of
// lane 0 from the pins, and plays the model's reference at the target latency. It serves only
// to test the testbench on a case without faults, resets or a commit. Errors are planted by plusargs:
// +stub_shift=N moves the output by N ticks, +stub_phase=P plays the file of phase P,
// +stub_flip=M inverts bit 0 of DAC sample M, +stub_first_bit=N moves the reported T0.

module ifagg_top (
  input  logic        refclk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        trig_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  status,
  input  logic        link_clk,
  input  logic [19:0] link_d,
  output logic [15:0] dac_d,
  output logic        dac_dci
);
  import ifagg_pkg::*;

  localparam real TICK_PS = 1.0e6 / 491.52;
  localparam int  ALIGN_FRAME = 3;
  // frames of the alignment pattern that send 0010, bit F for frame F mod 4
  localparam bit [3:0] PATTERN_0010 = 4'b1110;
  localparam int  TOGGLE_TICKS = 360;

  // clocks and resets
  logic pll_clkop, clk_dp, clk_ctl, clk_ts, pll_lock;

  clock_gen u_clock_gen (
    .refclk    (refclk),
    .pll_reset (!rst_n),
    .pll_clkop (pll_clkop),
    .clk_dp    (clk_dp),
    .clk_ctl   (clk_ctl),
    .clk_ts    (clk_ts),
    .pll_lock  (pll_lock)
  );

  logic rst_ctl, rst_link, rst_dp, rst_dac, rst_ts;

  reset_sync u_rst_ctl (.clk(clk_ctl), .rst_in(!rst_n || !pll_lock), .rst_out(rst_ctl));
  assign rst_link = rst_ctl;
  assign rst_dp   = rst_ctl;
  assign rst_dac  = rst_ctl;
  assign rst_ts   = rst_ctl;

  // registers, with the datapath side answered at once
  logic        wr_en, rd_en;
  logic [14:0] reg_addr;
  logic [31:0] reg_wr_data, reg_rd_data;
  logic        rd_take, rd_done;

  spi_slave u_spi (
    .clk      (clk_ctl),
    .rst      (rst_ctl),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .wr_en    (wr_en),
    .rd_en    (rd_en),
    .addr     (reg_addr),
    .wr_data  (reg_wr_data),
    .rd_data  (reg_rd_data),
    .rd_take  (rd_take),
    .rd_done  (rd_done)
  );

  logic [11:0] latency_target;
  logic        commit_toggle;
  logic        commit_done_toggle = 1'b0;
  // gains valid in manual gain mode from the first commit, as the image reports them
  logic        manual_gain;
  logic        commit_echoed = 1'b0;
  logic [3:0]  remote_tag;
  logic [3:0]  remote_done_tag = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  regs u_regs (
    .clk                 (clk_ctl),
    .rst                 (rst_ctl),
    .wr_en               (wr_en),
    .rd_en               (rd_en),
    .addr                (reg_addr),
    .wr_data             (reg_wr_data),
    .rd_data             (reg_rd_data),
    .rd_take             (rd_take),
    .rd_done             (rd_done),
    .manual_gain         (manual_gain),
    .feedback_enable     (),
    .link_enable         (),
    .block_length        (),
    .gain_min            (),
    .gain_max            (),
    .fb_budget           (),
    .fb_margin           (),
    .fb_backoff          (),
    .latency_target      (latency_target),
    .ramp_step           (),
    .soft_reset          (),
    .lane_delay          (),
    .shadow_enable       (),
    .shadow_bin          (),
    .shadow_threshold1   (),
    .shadow_threshold2   (),
    .builder_slot        (6'd0),
    .builder_enable      (),
    .builder_bin         (),
    .builder_target      (),
    .gain_target_slot    (6'd0),
    .gain_target         (),
    .load_slot           (6'd0),
    .load_target         (),
    .load_gain           (),
    .commit_toggle       (commit_toggle),
    .commit_manual_gain  (),
    .commit_done_toggle  (commit_done_toggle),
    .commit_pending      (),
    .status              ({7'd0, manual_gain && commit_echoed, 6'd0, status[1], pll_lock}),
    .capture_arm         (),
    .capture_force       (),
    .capture_source      (),
    .capture_tap_after   (),
    .capture_pretrigger  (),
    .capture_index       (),
    .capture_data        (36'd0),
    .capture_armed       (1'b0),
    .capture_done        (1'b0),
    .capture_trigger_row (13'd0),
    .remote_addr         (),
    .remote_tag          (remote_tag),
    .remote_data         (32'd0),
    .remote_done_tag     (remote_done_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // echo a commit after 2,000 clk_ctl cycles and answer a read-back with zero at once
  int commit_wait = -1;

  always @(posedge clk_ctl) begin
    if (commit_toggle != commit_done_toggle && commit_wait < 0) commit_wait = 2000;
    if (commit_wait == 0) begin
      commit_done_toggle <= commit_toggle;
      commit_echoed      <= 1'b1;
    end
    if (commit_wait >= 0) commit_wait--;
    remote_done_tag <= remote_tag;
  end

  // timebase probes and the local tick count
  stub_timebase u_timebase (.clk_ts (clk_ts));

  // commit probes, idle because the stand-in plays cases without a commit
  logic dp_start_ramp = 1'b0;
  stub_dp_control u_dp_control ();

  // divider phase, drift and slot FIFO probes, idle because the stand-in has no link gearing
  logic clk_link = 1'b0;
  logic ts_drift_alarm = 1'b0;
  logic fifo_rd_underflow = 1'b0;
  logic fifo_overflow = 1'b0;
  logic dac_fifo_error = 1'b0;
  logic dp_framing_lost = 1'b0;
  stub_link_io u_link_io ();
  stub_link_rx u_link_rx ();
  stub_slot_fifo u_slot_fifo ();

  // capture tap probes, idle because the stand-in plays cases without a capture
  logic comp_valid [3] = '{1'b0, 1'b0, 1'b0};

  // tick 2c is the rising clk_ts edge after which count reads c
  longint rises = 0;
  longint tick_now = -1;
  real    tick_time = 0.0;

  always @(clk_ts) begin
    if (clk_ts) begin
      tick_now = 2 * rises;
      rises++;
    end else begin
      tick_now++;
    end
    tick_time = $realtime;
    drive_dac();
  end

  // find frame starts on lane 0: a one after at least 200 zeros, sampled on both clock edges
  int     zeros = 0;
  int     frames = 0;
  longint t0_tick = -1;
  bit     in_frame = 1'b0;

  real    last_link_edge = 0.0;

  always @(link_clk) begin
    real    bit_start;
    longint start_tick;
    last_link_edge = $realtime;
    bit_start = $realtime - TICK_PS / 2.0;
    if (link_d[0] && zeros >= 200) begin
      frames++;
      in_frame = frames >= 4;
      if (frames == ALIGN_FRAME + 1) begin
        // the word 0010 has its first one at bit 2
        start_tick = tick_now + longint'((bit_start - tick_time) / TICK_PS)
                     - 2 * longint'(PATTERN_0010[ALIGN_FRAME % 4]);
        fork
          align(start_tick);
        join_none
      end
    end
    zeros = link_d[0] ? 0 : zeros + 1;
  end

  int shift = 0;
  int phase_override = -1;
  int flip = -1;
  int first_bit_error = 0;

  initial begin
    void'($value$plusargs("stub_shift=%d", shift));
    void'($value$plusargs("stub_phase=%d", phase_override));
    void'($value$plusargs("stub_flip=%d", flip));
    void'($value$plusargs("stub_first_bit=%d", first_bit_error));
  end

  // report frame 0 to the probes once the toggle delay has passed, then schedule the output
  logic [15:0] reference [1 << 20];
  int          samples = 0;
  longint      dac0_tick = -1;

  task automatic align(input longint start_tick);
    string dir, name;
    int phase;
    #(TOGGLE_TICKS * TICK_PS);
    @(posedge clk_ts);
    u_timebase.first_bit = 16'(start_tick + first_bit_error);
    u_timebase.armed = 1'b1;
    u_timebase.fs_seen = 1'b1;
    @(posedge clk_ts);
    u_timebase.armed = 1'b0;
    u_timebase.fs_seen = 1'b0;

    phase = phase_override >= 0 ? phase_override : (5 * ALIGN_FRAME) % 6;
    if (!$value$plusargs("stub_vectors=%s", dir)) $fatal(1, "stub: no +stub_vectors=");
    name = phase == 0 ? "dac.hex" : $sformatf("dac_s0_p%0d.hex", phase);
    if (!$value$plusargs("stub_samples=%d", samples)) $fatal(1, "stub: no +stub_samples=");
    $readmemh({dir, "/", name}, reference, 0, samples - 1);
    if (flip >= 0) reference[flip][0] = !reference[flip][0];
    dac0_tick = start_tick - 320 * ALIGN_FRAME + longint'(latency_target) - 223 + shift;
  endtask

  // one DAC sample per tick on the local grid, DCI toggling with each
  initial begin
    dac_dci = 1'b0;
    dac_d = '0;
  end

  function automatic void drive_dac();
    longint m;
    m = tick_now - dac0_tick;
    dac_dci = !dac_dci;
    dac_d = dac0_tick >= 0 && m >= 0 && m < samples ? reference[int'(m)] : 16'h0;
  endfunction

  // leave frame when the forwarded clock stops
  always begin
    #(10000.0);
    if (in_frame && $realtime - last_link_edge > 100000.0) in_frame = 1'b0;
  end

  // active from the first sample while in frame, and the alarm once that has ended
  logic output_ran, output_active;

  // the ramp probe leaves zero with the first sample, at full scale at once
  logic ramp_zero;

  assign output_ran    = dac0_tick >= 0 && tick_now >= dac0_tick;
  assign output_active = output_ran && in_frame;
  assign ramp_zero     = !output_ran;
  assign status        = {output_ran && !output_active, output_active, in_frame, pll_lock};
endmodule

module stub_timebase (
  input logic clk_ts
);
  logic [14:0] count = '1;
  logic        armed = 1'b0;
  logic        fs_seen = 1'b0;
  logic [15:0] first_bit = '0;

  always @(posedge clk_ts) count <= count + 15'd1;
endmodule

module stub_dp_control;
  logic commit_request = 1'b0;
  logic bank_swap = 1'b0;
endmodule

module stub_slot_fifo;
  logic wr_en = 1'b0;
  logic wr_open = 1'b0;
  logic full = 1'b0;
  logic rst_link = 1'b0;
  logic rd_reset_link = 1'b0;
endmodule

module stub_link_io;
  logic clk_link = 1'b0;
endmodule

module stub_link_rx;
  logic [4:0] loss_cause = '0;
endmodule
