// Uplink IF aggregator top level

module ifagg_top
  import ifagg_pkg::*;
#(
  parameter int SLOTS_ACTIVE = 52
) (
  input  logic              refclk,
  input  logic              rst_n,

  input  logic              spi_sck,
  input  logic              spi_cs_n,
  input  logic              spi_mosi,
  output logic              spi_miso,

  input  logic              trig_in,
  output logic [3:0]        status,

  input  logic              link_clk,
  input  logic [LANES-1:0]  link_d,

  output logic [15:0]       dac_d,
  output logic              dac_dci
);
  // datapath latencies in clk_dp cycles
  localparam int GAIN_LATENCY   = 3;
  localparam int READ_LATENCY   = 1;
  localparam int SLOT_GAIN_PIPE = 6;
  localparam int FB_LATENCY     = 48;
  localparam int PC_LATENCY     = 60;
  localparam int DP_LATENCY     = READ_LATENCY + SLOT_GAIN_PIPE + FB_LATENCY + 2 * PC_LATENCY;

  // The slot FIFO holds the whole excess of the latency target over the least latency, up to
  // 324 words at the largest target, so it takes the full depth of its block RAMs.
  localparam int FIFO_ADDR_W = 9;

  // The clock monitor must see the forwarded clock steady for 256 clk_dp cycles (3.1 us)
  // before the link restarts, so that a recovery fits in the preamble of a segment. This is
  // still 16 times the loss timeout. The window then holds 96 edges of the divided clock, and
  // 2 either way keep the 2 % rate window.
  localparam int CLOCK_RETURN_CYCLES = 256;
  localparam int CLOCK_EDGES         = 96;
  localparam int CLOCK_EDGE_SLACK    = 2;

  // ---------------------------------------------------------------------------
  // clocks and resets

  logic pll_clkop;
  logic clk_dp;
  logic clk_ctl;
  logic clk_ts;
  logic clk_link;
  logic clk_dac;
  logic pll_lock;

  clock_gen u_clock_gen (
    .refclk    (refclk),
    .pll_reset (!rst_n),
    .pll_clkop (pll_clkop),
    .clk_dp    (clk_dp),
    .clk_ctl   (clk_ctl),
    .clk_ts    (clk_ts),
    .pll_lock  (pll_lock)
  );

  logic       rst_ctl, rst_ctl_local;
  logic       rst_dp_req, rst_dac_req, rst_ts_req, rst_link_req;
  logic       dac_eclk_stop, dac_div_rst, link_eclk_stop, link_div_rst;
  logic       link_running;
  logic [3:0] soft_reset;
  logic       link_enable;
  logic       clock_present;

  supervisor u_supervisor (
    .clk_ctl            (clk_ctl),
    .rst_n_pin          (rst_n),
    .pll_lock           (pll_lock),
    .soft_reset         (soft_reset),
    .link_enable        (link_enable),
    .link_clock_present (clock_present),
    .rst_ctl            (rst_ctl_local),
    .rst_dp_req         (rst_dp_req),
    .rst_dac_req        (rst_dac_req),
    .rst_ts_req         (rst_ts_req),
    .rst_link_req       (rst_link_req),
    .dac_eclk_stop      (dac_eclk_stop),
    .dac_div_rst        (dac_div_rst),
    .link_eclk_stop     (link_eclk_stop),
    .link_div_rst       (link_div_rst),
    .link_running       (link_running)
  );

  wire board_rst = !rst_n || !pll_lock;
  logic rst_dp, rst_dp_local, rst_dac, rst_ts, rst_link;

  reset_sync u_rst_dp   (.clk(clk_dp),   .rst_in(board_rst || rst_dp_req),   .rst_out(rst_dp_local));

  // The DAC FIFO's read side takes a copy of the clk_dac reset of its own, equal to rst_dac in
  // every cycle, as its asynchronous reset.
  logic rst_dac_fifo;

  reset_sync #(.COPIES(2)) u_rst_dac (
    .clk(clk_dac), .rst_in(board_rst || rst_dac_req), .rst_out({rst_dac_fifo, rst_dac})
  );

  reset_sync u_rst_ts   (.clk(clk_ts),   .rst_in(board_rst || rst_ts_req),   .rst_out(rst_ts));
  // The slot FIFO's write side takes a copy of the link reset of its own, equal to rst_link in
  // every cycle, so that the reset's route across the link band ends at a flip-flop beside the
  // FIFO and not in its full flag's compare.
  logic rst_link_fifo, rst_link_local;

  reset_sync #(.COPIES(2)) u_rst_link (
    .clk(clk_link), .rst_in(board_rst || rst_link_req), .rst_out({rst_link_fifo, rst_link_local})
  );

  // The clk_dp and clk_ctl resets reach about 9,000 and 3,700 flip-flops across the die, and the
  // clk_link reset about 4,400 across the link box. A primary clock buffer carries each on a
  // global line instead of the general routing. The link reset's routes of 3.5 to 7.5 ns from
  // its flip-flop to the far lanes set the clk_link limit of runs U55 seed 1 and U59 seeds 1
  // and 2.
  DCCA u_rst_dp_buffer   (.CLKI(rst_dp_local),   .CE(1'b1), .CLKO(rst_dp));
  DCCA u_rst_ctl_buffer  (.CLKI(rst_ctl_local),  .CE(1'b1), .CLKO(rst_ctl));
  DCCA u_rst_link_buffer (.CLKI(rst_link_local), .CE(1'b1), .CLKO(rst_link));

  // ---------------------------------------------------------------------------
  // control registers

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

  logic                         manual_gain, feedback_enable;
  logic [2:0]                   block_length;
  logic [GAIN_W-1:0]            gain_min, gain_max;
  logic [31:0]                  fb_budget;
  logic [1:0]                   fb_margin, fb_backoff;
  logic [11:0]                  latency_target;
  logic [16:0]                  ramp_step;
  logic [LANES-1:0][6:0]        lane_delay;
  logic [SLOTS-1:0]             shadow_enable;
  logic [SLOTS-1:0][5:0]        shadow_bin;
  logic [16:0]                  shadow_threshold1, shadow_threshold2;
  logic [5:0]                   builder_slot, target_slot, load_slot;
  logic                         shadow_builder_enable;
  logic [5:0]                   shadow_builder_bin;
  logic [30:0]                  shadow_builder_target, shadow_gain_target, load_target;
  logic [GAIN_W-1:0]            load_gain;
  logic                         commit_toggle, commit_done_toggle, commit_pending_ctl;
  logic                         commit_manual_gain;
  logic [15:0]                  status_ctl;
  logic [3:0]                   error_fault;
  logic                         error_any;
  logic [14:0]                  remote_addr;
  logic [3:0]                   remote_tag, remote_done_tag;
  logic [31:0]                  remote_data;
  logic                         capture_arm, capture_force, capture_tap_after;
  logic [1:0]                   capture_source;
  logic [12:0]                  capture_pretrigger, capture_trigger_row;
  logic [14:0]                  capture_index;
  logic [35:0]                  capture_data;
  logic                         capture_armed, capture_done;

  /* verilator lint_off PINCONNECTEMPTY */
  regs #(.SLOTS_ACTIVE(SLOTS_ACTIVE)) u_regs (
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
    .feedback_enable     (feedback_enable),
    .link_enable         (link_enable),
    .block_length        (block_length),
    .gain_min            (gain_min),
    .gain_max            (gain_max),
    .fb_budget           (fb_budget),
    .fb_margin           (fb_margin),
    .fb_backoff          (fb_backoff),
    .latency_target      (latency_target),
    .ramp_step           (ramp_step),
    .soft_reset          (soft_reset),
    .lane_delay          (lane_delay),
    .shadow_enable       (shadow_enable),
    .shadow_bin          (shadow_bin),
    .shadow_threshold1   (shadow_threshold1),
    .shadow_threshold2   (shadow_threshold2),
    .builder_slot        (builder_slot),
    .builder_enable      (shadow_builder_enable),
    .builder_bin         (shadow_builder_bin),
    .builder_target      (shadow_builder_target),
    .gain_target_slot    (target_slot),
    .gain_target         (shadow_gain_target),
    .load_slot           (load_slot),
    .load_target         (load_target),
    .load_gain           (load_gain),
    .commit_toggle       (commit_toggle),
    .commit_manual_gain  (commit_manual_gain),
    .commit_done_toggle  (commit_done_toggle),
    .commit_pending      (commit_pending_ctl),
    .datapath_reset      (rst_dp),
    .status              (status_ctl),
    .fault               (error_fault),
    .error_any           (error_any),
    .capture_arm         (capture_arm),
    .capture_force       (capture_force),
    .capture_source      (capture_source),
    .capture_tap_after   (capture_tap_after),
    .capture_pretrigger  (capture_pretrigger),
    .capture_index       (capture_index),
    .capture_data        (capture_data),
    .capture_armed       (capture_armed),
    .capture_done        (capture_done),
    .capture_trigger_row (capture_trigger_row),
    .remote_addr         (remote_addr),
    .remote_tag          (remote_tag),
    .remote_data         (remote_data),
    .remote_done_tag     (remote_done_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Note the first commit that completes after the board reset. Until then the timebase does
  // not arm, so the first alignment takes the host's LATENCY_TARGET and the output stays at
  // zero until the datapath runs on the host's configuration.
  logic commit_pending_last, configured;

  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) begin
      commit_pending_last <= 1'b0;
      configured          <= 1'b0;
    end else begin
      commit_pending_last <= commit_pending_ctl;
      if (commit_pending_last && !commit_pending_ctl) configured <= 1'b1;
    end
  end

  // static settings into the datapath domain
  localparam int DP_SETTINGS_W = 1 + 1 + 3 + 2 * GAIN_W + 32 + 2 + 2 + 17;

  logic                   manual_gain_dp, feedback_enable_dp;
  logic [2:0]             block_length_dp;
  logic [GAIN_W-1:0]      gain_min_dp, gain_max_dp;
  logic [31:0]            fb_budget_dp;
  logic [1:0]             fb_margin_dp, fb_backoff_dp;
  logic [16:0]            ramp_step_dp;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_bundle #(.WIDTH(DP_SETTINGS_W), .REFRESH(1'b1)) u_dp_settings (
    .src_clk     (clk_ctl),
    .src_rst     (rst_ctl),
    .src_value   ({manual_gain, feedback_enable, block_length, gain_min, gain_max, fb_budget,
                   fb_margin, fb_backoff, ramp_step}),
    .dst_clk     (clk_dp),
    .dst_rst     (rst_dp),
    .dst_value   ({manual_gain_dp, feedback_enable_dp, block_length_dp, gain_min_dp, gain_max_dp,
                   fb_budget_dp, fb_margin_dp, fb_backoff_dp, ramp_step_dp}),
    .dst_updated ()
  );

  logic [11:0] latency_target_ts;

  sync_bundle #(.WIDTH(12), .REFRESH(1'b1)) u_ts_settings (
    .src_clk     (clk_ctl),
    .src_rst     (rst_ctl),
    .src_value   (latency_target),
    .dst_clk     (clk_ts),
    .dst_rst     (rst_ts),
    .dst_value   (latency_target_ts),
    .dst_updated ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // link

  logic [LANES-1:0][3:0] lane_bits;
  logic [LANES-1:0][3:0] lane_bits_next;
  logic                  link_clk_div16;
  logic                  tap_busy;
  logic                  tap_load;
  logic [LANES-1:0][6:0] tap_loaded;

  // Load the taps while the link is stopped, and only when LANE_DELAY differs from the
  // taps in force. A load takes 8.4 us, and one left running at every clock loss would
  // hold up the realignment after the clock returns by up to that much.
  assign tap_load = !link_running && lane_delay != tap_loaded;

  always_ff @(posedge clk_ctl) begin
    if (rst_ctl)
      tap_loaded <= '0;
    else if (tap_load && !tap_busy)
      tap_loaded <= lane_delay;
  end

  /* verilator lint_off PINCONNECTEMPTY */

  link_io #(.LANES(LANES)) u_link_io (
    .link_clk       (link_clk),
    .link_d         (link_d),
    .eclk_stop      (link_eclk_stop),
    .div_reset      (link_div_rst),
    .clk_ctl        (clk_ctl),
    .rst_ctl        (rst_ctl),
    .lane_tap       (lane_delay),
    .tap_load       (tap_load),
    .tap_busy       (tap_busy),
    .clk_link       (clk_link),
    .lane_bits      (lane_bits),
    .lane_bits_next (lane_bits_next),
    .link_clk_raw   (),
    .link_clk_div16 (link_clk_div16)
  );

  logic clock_lost;

  link_monitor #(
    .RETURN_CYCLES (CLOCK_RETURN_CYCLES),
    .EDGES         (CLOCK_EDGES),
    .EDGE_SLACK    (CLOCK_EDGE_SLACK)
  ) u_link_monitor (
    .fwd_div16      (link_clk_div16),
    .clk_dp         (clk_dp),
    .rst_dp         (rst_dp),
    .clock_present  (clock_present),
    .clock_lost     (clock_lost),
    .clock_returned ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic                   link_enable_link;
  logic                   fifo_open, fifo_wr_en, fifo_overflow, fifo_full_drop, fifo_underflow;
  slot_word_t             fifo_wr_word;
  logic                   frame_toggle;
  logic [1:0]             lane0_offset;
  logic                   link_up;
  logic                   dp_link_up, dp_all_in_frame, dp_framing_lost;
  logic [LANES-1:0]       dp_lane_in_frame;
  logic [LANES-1:0][15:0] dp_lane_errors;

  // A RESET write of the link domain also clears the receiver's clk_dp copies, so that
  // LANE_ERRORS reads zero while it is held. A link held in reset for a missing or disabled
  // clock keeps its counts readable.
  logic link_clear_dp;

  sync_level u_link_clear (.clk(clk_dp), .rst(rst_dp), .d(soft_reset[0]), .q(link_clear_dp));

  // the receiver hunts only while the timebase waits for its frame 0 or is aligned
  logic link_open_dp;

  sync_level u_link_enable (.clk(clk_link), .rst(rst_link), .d(link_open_dp), .q(link_enable_link));

  /* verilator lint_off PINCONNECTEMPTY */
  link_rx u_link_rx (
    .clk_link          (clk_link),
    .rst_link          (rst_link),
    .lane_bits         (lane_bits),
    .lane_bits_next    (lane_bits_next),
    .link_enable       (link_enable_link),
    .fifo_open         (fifo_open),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_word      (fifo_wr_word),
    .fifo_overflow     (fifo_overflow),
    .fifo_underflow    (fifo_underflow),
    .frame_toggle      (frame_toggle),
    .lane0_offset      (lane0_offset),
    .link_up           (link_up),
    .framing_lost      (),
    .loss_cause        (),
    .lane_in_frame     (),
    .clk_dp            (clk_dp),
    .rst_dp            (rst_dp || link_clear_dp),
    .dp_link_up        (dp_link_up),
    .dp_all_in_frame   (dp_all_in_frame),
    .dp_framing_lost   (dp_framing_lost),
    .dp_loss_cause     (),
    .dp_lane_in_frame  (dp_lane_in_frame),
    .dp_lane_errors    (dp_lane_errors),
    .dp_status_updated ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic       fifo_rd_en, fifo_rd_valid, fifo_rd_underflow;
  slot_word_t fifo_rd_word;
  logic [FIFO_ADDR_W:0] fifo_fill_min, fifo_fill_max;

  // ---------------------------------------------------------------------------
  // dp_start copies

  // The timebase raises dp_start_early one clk_dp cycle ahead, and every far unit takes its
  // own registered copy, so the route from the timebase box gets a whole clk_dp period and
  // each copy drives only its own unit. Every copy rises in the same cycle, the one the
  // datapath schedule counts from. keep stops synthesis from merging the copies.
  logic dp_start_early;
  logic dp_start_fifo, dp_start_control, dp_start_gain, dp_start_filterbank, dp_start_ramp,
        dp_start_output;

  (* keep *) always_ff @(posedge clk_dp) dp_start_fifo <= rst_dp ? 1'b0 : dp_start_early;
  (* keep *) always_ff @(posedge clk_dp) dp_start_control <= rst_dp ? 1'b0 : dp_start_early;
  (* keep *) always_ff @(posedge clk_dp) dp_start_gain <= rst_dp ? 1'b0 : dp_start_early;
  (* keep *) always_ff @(posedge clk_dp) dp_start_filterbank <= rst_dp ? 1'b0 : dp_start_early;
  (* keep *) always_ff @(posedge clk_dp) dp_start_ramp <= rst_dp ? 1'b0 : dp_start_early;
  (* keep *) always_ff @(posedge clk_dp) dp_start_output <= rst_dp ? 1'b0 : dp_start_early;

  /* verilator lint_off PINCONNECTEMPTY */
  slot_fifo #(.ADDR_W(FIFO_ADDR_W)) u_slot_fifo (
    .clk_link     (clk_link),
    .rst_link     (rst_link_fifo),
    .wr_open      (fifo_open),
    .wr_en        (fifo_wr_en),
    .wr_word      (fifo_wr_word),
    .wr_overflow  (fifo_overflow),
    .wr_full_drop (fifo_full_drop),
    .wr_underflow (fifo_underflow),
    .clk_dp       (clk_dp),
    .rst_dp       (rst_dp),
    .rd_en        (fifo_rd_en),
    .rd_valid     (fifo_rd_valid),
    .rd_word      (fifo_rd_word),
    .rd_underflow (fifo_rd_underflow),
    .fill_clear   (dp_start_fifo),
    .fill         (),
    .fill_min     (fifo_fill_min),
    .fill_max     (fifo_fill_max)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // timebase

  logic        align_request;
  logic        ts_aligned, ts_drift_alarm;
  logic        dac_wait_dp, alignment_dp;
  logic [15:0] dp_latency;
  logic        dac_rd_start;
  logic [1:0]  dac_rotation;
  logic        ramp_zero;

  // Arm the timebase before the receiver may write its first frame, and arm it again after
  // every loss of framing, clock loss, alignment error or timebase reset. Each new alignment
  // waits until the link is down and the output ramp has closed, because the slot FIFO must
  // be empty when the receiver opens it and the stream jumps at the next dp_start.
  // The request also waits until clk_dac has locked since the timebase reset, because until
  // then the timebase refuses every alignment and an opened link would only be closed again.
  // That level falls only at a timebase reset, which clears this logic as well, so it gates
  // the request at the end of the settle count and does not restart the count.
  // This runs on clk_dp beside the timebase's alignment state and is reset with the timebase.
  logic       arm_reset;
  logic       link_enable_dp, clock_present_arm, link_up_arm, ramp_zero_arm, tap_busy_dp;
  logic       configured_dp;
  logic       dp_armed, dp_align_error, dp_dac_phase_known;
  logic       link_seen_up;
  logic [4:0] settle;

  sync_level #(.INIT(1'b1)) u_arm_reset (.clk(clk_dp), .rst(1'b0), .d(rst_ts), .q(arm_reset));

  // The receiver's link_up freezes while the link domain is in reset without a clock, so it is
  // taken as down in that reset, which is the value the reset will give it.
  sync_level #(.WIDTH(6)) u_align_inputs (
    .clk (clk_dp),
    .rst (arm_reset),
    .d   ({link_enable, clock_present, link_up && !rst_link, ramp_zero, tap_busy, configured}),
    .q   ({link_enable_dp, clock_present_arm, link_up_arm, ramp_zero_arm, tap_busy_dp,
           configured_dp})
  );

  always_ff @(posedge clk_dp) begin
    if (arm_reset) begin
      align_request <= 1'b0;
      link_open_dp  <= 1'b0;
      link_seen_up  <= 1'b0;
      settle        <= '0;
    end else if (!align_request) begin
      link_open_dp <= 1'b0;
      link_seen_up <= 1'b0;
      if (!link_enable_dp || !clock_present_arm || link_up_arm || !ramp_zero_arm || tap_busy_dp
          || !configured_dp)
        settle <= '0;
      else if (settle != '1)
        settle <= settle + 5'd1;
      else if (dp_dac_phase_known)
        align_request <= 1'b1;
    end else begin
      if (dp_armed) link_open_dp <= 1'b1;
      if (link_up_arm) link_seen_up <= 1'b1;
      if (!link_enable_dp || !clock_present_arm || (link_seen_up && !link_up_arm)
          || (link_open_dp && dp_align_error)) begin
        align_request <= 1'b0;
        link_open_dp  <= 1'b0;
        settle        <= '0;
      end
    end
  end

  // whole UIs of the lane 0 input delay, with the assumed 25 ps tap rounded to the bit centre
  // Take them from the taps in force. A LANE_DELAY write while the link runs waits for the
  // next link restart, and a realignment before it must still use the old tap.
  logic [1:0] lane0_delay_ui;

  always_ff @(posedge clk_ctl) begin
    if (tap_loaded[0] >= 7'd123)
      lane0_delay_ui <= 2'd2;
    else if (tap_loaded[0] >= 7'd41)
      lane0_delay_ui <= 2'd1;
    else
      lane0_delay_ui <= 2'd0;
  end

  // The toggle comes 63.5 ticks after the first bit of its frame less the bit offset, and the
  // clk_link tree and the samplers add about 0.03 tick in the simulation models. The DAC FIFO
  // read to the pin is the output section's 16 ticks.
  /* verilator lint_off PINCONNECTEMPTY */
  timebase #(
    .LINK_FS_TICKS    (64),
    .FIFO_READY_TICKS (464),
    .OUT_TICKS        (16),
    .WRITE_CYCLES     (DP_LATENCY + pc_pkg::HB_LATENCY + out_pkg::CHAIN_STAGES + 1)
  ) u_timebase (
    .clk_ts           (clk_ts),
    .rst_ts           (rst_ts),
    .clk_dp           (clk_dp),
    .rst_dp           (rst_dp),
    .clk_dac          (clk_dac),
    .rst_dac          (rst_dac),
    .fs_toggle        (frame_toggle),
    .bit_offset       (lane0_offset),
    .delay_ui         (lane0_delay_ui),
    .align_request    (align_request),
    .latency_target   (latency_target_ts),
    .armed            (),
    .aligned          (ts_aligned),
    .drift_alarm      (ts_drift_alarm),
    .target_low       (),
    .align_error      (),
    .drift            (),
    .latency_measured (),
    .dp_start_early   (dp_start_early),
    .dp_armed         (dp_armed),
    .dp_align_error   (dp_align_error),
    .dp_latency_measured (dp_latency),
    .dp_dac_wait      (dac_wait_dp),
    .dp_active        (alignment_dp),
    .dp_dac_phase_known (dp_dac_phase_known),
    .rd_start         (dac_rd_start),
    .rotation         (dac_rotation)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // datapath control and configuration commit

  logic                   aligned_dp;
  logic                   hold;
  logic                   block_end, gain_apply, use_shadow, update_restart;
  logic                   build_start, bank_ready, bank_swap, swap_at_apply;
  logic [SLOTS-1:0]       slot_enable;
  logic [SLOTS-1:0]       map_enable;
  logic [SLOTS-1:0][5:0]  map_bin;
  logic [30:0]            slot_target;
  logic [16:0]            threshold1, threshold2;
  logic                   gain_write;
  logic [5:0]             gain_write_slot;
  logic [GAIN_W-1:0]      gain_write_value;
  logic                   gain_commit;
  logic                   commit_pending_dp, commit_late;
  logic                   ramp_full;

  sync_level u_aligned (.clk(clk_dp), .rst(rst_dp), .d(ts_aligned), .q(aligned_dp));

  // A link reset stops clk_link with the receiver still up, so its levels freeze. Take the
  // reset itself as a loss.
  logic link_reset_dp;

  sync_level u_link_reset (.clk(clk_dp), .rst(1'b0), .d(rst_link), .q(link_reset_dp));

  // hold from the fall of the link or the forwarded clock
  assign hold = !dp_link_up || !clock_present || link_reset_dp;

  // Note the first block and the first gain update of each alignment. Until that update the
  // output is at zero, so a commit switches at once. The commit control counts from the end of
  // the first block to tell whether a commit's build ends by that update.
  logic before_update, before_block;

  always_ff @(posedge clk_dp) begin
    if (rst_dp || gain_apply) before_update <= 1'b0;
    else if (dp_start_control) before_update <= 1'b1;
    if (rst_dp || block_end) before_block <= 1'b0;
    else if (dp_start_control) before_block <= 1'b1;
  end

  // The commit control takes its switch-at-once flag a cycle late. The flag comes from the link
  // band and the switch enables every committed setting, so the unregistered path crossed the
  // die twice in one cycle. A commit under hold switches one cycle later at most.
  logic commit_immediate;

  always_ff @(posedge clk_dp)
    commit_immediate <= manual_gain_dp || (hold && ramp_zero) || before_update;

  /* verilator lint_off PINCONNECTEMPTY */
  dp_control #(.MAP_DELAY(SLOT_GAIN_PIPE)) u_dp_control (
    .clk_dp             (clk_dp),
    .rst_dp             (rst_dp),
    .dp_start           (dp_start_control),
    .hold               (hold),
    .fifo_rd_en         (fifo_rd_en),
    .period_end         (),
    .commit_toggle      (commit_toggle),
    .commit_manual_gain (commit_manual_gain),
    .commit_done_toggle (commit_done_toggle),
    .immediate          (commit_immediate),
    .first_block        (before_block),
    .manual_gain        (manual_gain_dp),
    .block_end          (block_end),
    .gain_apply         (gain_apply),
    .use_shadow         (use_shadow),
    .update_restart     (update_restart),
    .build_start        (build_start),
    .bank_ready         (bank_ready),
    .bank_swap          (bank_swap),
    .swap_at_apply      (swap_at_apply),
    .shadow_enable      (shadow_enable),
    .shadow_bin         (shadow_bin),
    .shadow_threshold1  (shadow_threshold1),
    .shadow_threshold2  (shadow_threshold2),
    .load_slot          (load_slot),
    .load_target        (load_target),
    .load_gain          (load_gain),
    .slot_enable        (slot_enable),
    .map_enable         (map_enable),
    .map_bin            (map_bin),
    .target_slot        (target_slot),
    .slot_target        (slot_target),
    .threshold1         (threshold1),
    .threshold2         (threshold2),
    .gain_write         (gain_write),
    .gain_write_slot    (gain_write_slot),
    .gain_write_value   (gain_write_value),
    .gain_commit        (gain_commit),
    .commit_pending     (commit_pending_dp),
    .commit_late        (commit_late)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // slot gain

  logic [30:0]       target_value;
  logic              readback_request, readback_valid, readback_backed_off;
  logic [5:0]        readback_slot;
  logic [GAIN_W-1:0] readback_gain;
  logic [31:0]       readback_power;
  logic [47:0]       stage_energy [2];
  logic [1:0]        stage_energy_valid;
  bin_t              gained_bins [WORD_SAMPLES];
  logic [3:0]        bin_word;
  logic              bin_period_last, bin_period_odd, bin_valid;
  logic              gains_valid;
  logic [31:0]       backoff_events;
  logic [31:0]       cancel_energy;
  logic              controller_late, feedback_late, sequence_error;

  // Register the target once more in the slot gain's box. The route from the register block
  // into the controller's scaling set the clk_dp limit of run U19 seeds 2 and 3. The controller
  // waits for its block sum longer than the three cycles, so its schedule does not change.
  logic [30:0] target_read;

  always_ff @(posedge clk_dp) begin
    target_read  <= use_shadow ? shadow_gain_target : slot_target;
    target_value <= target_read;
  end

  // Give the slot gain its own copies of the block length and the manual gain flag. Its block
  // count and the ramp's first update period use the same expression of the block length, and
  // synthesis shared that logic across the die, from the output chain's box into the slot
  // gain's. The flags' routes from the settings in the control box set the clk_dp limit of
  // run U17 seed 5 and run U18 seed 3.
  logic [2:0] block_length_gain;
  logic       manual_gain_gain;
  logic       feedback_enable_gain;

  always_ff @(posedge clk_dp) begin
    block_length_gain    <= block_length_dp;
    manual_gain_gain     <= manual_gain_dp;
    feedback_enable_gain <= feedback_enable_dp;
  end

  slot_gain #(.SLOTS_ACTIVE(SLOTS_ACTIVE), .TARGET_LATENCY(GAIN_LATENCY)) u_slot_gain (
    .clk                 (clk_dp),
    .rst                 (rst_dp),
    .in_word             (fifo_rd_word),
    .in_valid            (fifo_rd_valid),
    .dp_start            (dp_start_gain),
    .hold                (hold),
    .manual_gain         (manual_gain_gain),
    .feedback_enable     (feedback_enable_gain),
    .block_length        (block_length_gain),
    .gain_min            (gain_min_dp),
    .gain_max            (gain_max_dp),
    .fb_budget           (fb_budget_dp),
    .fb_config           ({fb_backoff_dp, 2'b00, fb_margin_dp}),
    .slot_enable         (slot_enable),
    .update_enable       (use_shadow ? shadow_enable : slot_enable),
    .target_slot         (target_slot),
    .slot_target         (target_value),
    .gain_write          (gain_write),
    .gain_write_slot     (gain_write_slot),
    .gain_write_value    (gain_write_value),
    .gain_commit         (gain_commit),
    .readback_request    (readback_request),
    .readback_slot       (readback_slot),
    .readback_valid      (readback_valid),
    .readback_gain       (readback_gain),
    .readback_backed_off (readback_backed_off),
    .readback_power      (readback_power),
    .energy              (stage_energy),
    .energy_valid        (stage_energy_valid),
    .x                   (gained_bins),
    .word                (bin_word),
    .period_last         (bin_period_last),
    .period_odd          (bin_period_odd),
    .valid               (bin_valid),
    .block_end           (block_end),
    .gain_apply          (gain_apply),
    .update_restart      (update_restart),
    .gains_valid         (gains_valid),
    .backoff_events      (backoff_events),
    .window_energy       (cancel_energy),
    .controller_late     (controller_late),
    .feedback_late       (feedback_late),
    .sequence_error      (sequence_error)
  );

  // ---------------------------------------------------------------------------
  // filterbank and peak cancellation

  logic                  comp_valid [3];
  comp_t                 comp_z [3][COMP_LANES];
  logic [COMP_LANES-1:0] comp_frame_start [3];
  logic                  swap_chain [3];
  logic [1:0]            stage_overflow [2];

  // Hold the filterbank in reset from a closed ramp after a stop until the next dp_start.
  // Its composite stream runs freely once started, so a restarted datapath would otherwise
  // join the old stream's phase and period count and miss its DP_LATENCY.
  // The reset has a copy per part of the filterbank, because one flop could not reach all of
  // them within a cycle.
  logic dp_started, dp_aligned_once;
  logic [5:0] filterbank_rst;

  for (genvar part = 0; part < 6; part++) begin : g_filterbank_rst
    logic copy;

    (* keep *) always_ff @(posedge clk_dp)
      copy <= rst_dp || (!dp_started && !dp_start_filterbank && ramp_zero);

    assign filterbank_rst[part] = copy;
  end

  filterbank u_filterbank (
    .clk_dp           (clk_dp),
    .rst_dp           (filterbank_rst),
    .bin_x            (gained_bins),
    .bin_word         (bin_word),
    .bin_period_last  (bin_period_last),
    .bin_period_odd   (bin_period_odd),
    .bin_valid        (bin_valid),
    .slot_enable      (map_enable),
    .slot_bin         (map_bin),
    .comp_valid       (comp_valid[0]),
    .comp_z           (comp_z[0]),
    .comp_frame_start (comp_frame_start[0])
  );

  logic                            pulse_wr_en;
  logic [pc_pkg::PULSE_ADDR_W-1:0] pulse_wr_addr;
  logic [35:0]                     pulse_wr_data;
  logic                            builder_enable;
  logic signed [5:0]               builder_bin;
  logic [30:0]                     builder_target;
  logic                            stage_swap;

  // Delay the swap to the frame start of the switch period at stage 1. The switch comes in
  // the cycle in which that period's first composite sample would leave the filterbank if the
  // filterbank had no latency, in every phase of the superframe, so a fixed delay lands on it.
  // With the stream stopped there is no frame start, and the swap applies at once.
  localparam int SWAP_DELAY = READ_LATENCY + SLOT_GAIN_PIPE + FB_LATENCY;

  logic [SWAP_DELAY-1:0] swap_delay;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) swap_delay <= '0;
    else swap_delay <= {swap_delay[SWAP_DELAY-2:0], bank_swap && !swap_at_apply};
  end

  // A switch at a gain update comes with the slot gain unit's output word 8, SLOT_GAIN_PIPE
  // cycles after an immediate switch at the same period end, so it takes a shorter delay.
  localparam int APPLY_SWAP_DELAY = SWAP_DELAY - SLOT_GAIN_PIPE;

  logic [APPLY_SWAP_DELAY-1:0] apply_swap_delay;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) apply_swap_delay <= '0;
    else apply_swap_delay <= {apply_swap_delay[APPLY_SWAP_DELAY-2:0], bank_swap && swap_at_apply};
  end

  assign stage_swap = swap_delay[SWAP_DELAY-1] || apply_swap_delay[APPLY_SWAP_DELAY-1];

`ifndef SYNTHESIS
  always_ff @(posedge clk_dp) begin
    if (!rst_dp && stage_swap && comp_valid[0] && comp_frame_start[0] == '0)
      $error("ifagg_top: pulse bank swap reaches stage 1 outside a frame start");
  end
`endif

  // the builder reads the shadow values, which hold still while a commit is pending
  always_ff @(posedge clk_dp) begin
    builder_enable <= shadow_builder_enable;
    builder_bin    <= shadow_builder_bin;
    builder_target <= shadow_builder_target;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  pulse_builder u_pulse_builder (
    .clk         (clk_dp),
    .rst         (rst_dp),
    .build_start (build_start),
    .slot_index  (builder_slot),
    .slot_enable (builder_enable),
    .slot_bin    (builder_bin),
    .slot_target (builder_target),
    .bank_swap   (stage_swap),
    .wr_en       (pulse_wr_en),
    .wr_addr     (pulse_wr_addr),
    .wr_data     (pulse_wr_data),
    .bank_ready  (bank_ready),
    .busy        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign swap_chain[0] = stage_swap;

  // A stage closes the frame that was open when the stream restarts, and reports it about
  // PC_ENERGY_LATENCY cycles after frame 0 enters it. Drop that report, so that the first
  // report of each stage after dp_start is composite frame 0, as the feedback counts. The
  // report of frame 0 follows 10 cycles later (frame 1 starts in cycle 10 of period 0), so the
  // window ends half a frame after the stale report.
  localparam int STALE_CYCLES = READ_LATENCY + SLOT_GAIN_PIPE + FB_LATENCY
                                + pc_pkg::PC_ENERGY_LATENCY + 5;

  logic [1:0] energy_valid_raw;
  logic [7:0] stale_count [2];

  for (genvar s = 0; s < 2; s++) begin : g_stale
    always_ff @(posedge clk_dp) begin
      if (rst_dp)
        stale_count[s] <= '0;
      else if (dp_start_gain)
        stale_count[s] <= 8'(STALE_CYCLES + s * PC_LATENCY);
      else if (stale_count[s] != '0)
        stale_count[s] <= stale_count[s] - 8'd1;
    end

    assign stage_energy_valid[s] = energy_valid_raw[s] && stale_count[s] == '0;
  end

  for (genvar s = 0; s < 2; s++) begin : g_stage
    /* verilator lint_off PINCONNECTEMPTY */
    pc_stage u_stage (
      .clk             (clk_dp),
      .rst             (rst_dp),
      .threshold       (s == 0 ? threshold1 : threshold2),
      .z_in            (comp_z[s]),
      .frame_start_in  (comp_frame_start[s]),
      .valid_in        (comp_valid[s]),
      .bank_swap_in    (swap_chain[s]),
      .z_out           (comp_z[s+1]),
      .frame_start_out (comp_frame_start[s+1]),
      .valid_out       (comp_valid[s+1]),
      .bank_swap_out   (swap_chain[s+1]),
      .energy          (stage_energy[s]),
      .energy_valid    (energy_valid_raw[s]),
      .overflow        (stage_overflow[s]),
      .wr_en           (pulse_wr_en),
      .wr_addr         (pulse_wr_addr),
      .wr_data         (pulse_wr_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ---------------------------------------------------------------------------
  // output

  logic signed [15:0] dac_dp [DAC_PER_DP];
  logic               dac_first;
  logic               schedule_error;
  logic               ramp_down, ramp_up_enable;
  logic [15:0]        ramp_up_period;

  // The timebase reports aligned only after the DAC read start, well after period 0 has entered
  // the output chain, so the ramp opens from dp_start and closes when an alignment that was
  // complete is lost, or while the read side waits for a DAC restart (a restart reopens it).

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      dp_started      <= 1'b0;
      dp_aligned_once <= 1'b0;
    end else if (dp_start_ramp) begin
      dp_started      <= 1'b1;
      dp_aligned_once <= 1'b0;
    end else begin
      if (hold) dp_started <= 1'b0;
      if (aligned_dp) dp_aligned_once <= 1'b1;
    end
  end

  // Hold the ramp after a commit in mid-stream until the samples with the new gains, and the
  // filter histories behind them, have reached the output chain. A commit after a datapath
  // reset completes with the datapath running, and an open ramp would pass the filling filters.
  // The count (343) is the wait for the next period end, the slot gain and filterbank
  // pipelines, six periods of polyphase history, both cancellation stages with the reach of a
  // pulse started on an older peak, and the output halfband.
  localparam int PULSE_REACH = pc_pkg::HB_AHEAD + pc_pkg::SPAN_FIRST_MIN
                               + pc_pkg::SPAN_CYCLES_MAX - 1;
  localparam int GAIN_SETTLE_CYCLES = 11 + SLOT_GAIN_PIPE + FB_LATENCY + 2 * SUPERFRAME
                                      + 2 * PC_LATENCY + 2 * PULSE_REACH + pc_pkg::HB_AHEAD
                                      + pc_pkg::HB_LATENCY + 1;

  logic [8:0] gain_settle;

  always_ff @(posedge clk_dp) begin
    if (rst_dp)
      gain_settle <= '0;
    else if (gain_commit && dp_started && manual_gain_dp)
      gain_settle <= 9'(GAIN_SETTLE_CYCLES);
    else if (gain_settle != '0)
      gain_settle <= gain_settle - 9'd1;
  end

`ifndef SYNTHESIS
  // the filterbank's map changes only between two periods at its input
  logic                  map_inside_period;
  logic [SLOTS-1:0]      map_enable_last;
  logic [SLOTS-1:0][5:0] map_bin_last;

  always_ff @(posedge clk_dp) begin
    map_enable_last <= map_enable;
    map_bin_last    <= map_bin;
    if (rst_dp) map_inside_period <= 1'b0;
    else if (bin_valid) map_inside_period <= !bin_period_last;
    if (!rst_dp && map_inside_period && (map_enable != map_enable_last || map_bin != map_bin_last))
      $error("ifagg_top: slot map reaches the filterbank inside a period");
  end
`endif

  assign ramp_down      = hold || !dp_started || (dp_aligned_once && !aligned_dp)
                          || dac_wait_dp;
  // Count the periods at the slot gain output, which the output chain numbers the same way.
  // In automatic gain mode the ramp-up opens with the period of the last gain update that
  // found the gains not yet valid or a commit pending. That is the first update applied in
  // the alignment, or the update at which a held commit switched, so no settling count is
  // needed.
  logic [15:0] gain_out_period, gain_out_next, update_period;
  logic        commit_pending_ramp;

  assign gain_out_next = gain_out_period + 16'd1;

  always_ff @(posedge clk_dp) begin
    if (rst_dp || dp_start_ramp) begin
      gain_out_period <= '0;
      update_period   <= 16'({block_length_dp[2:0], 10'd0}) + 16'd1024;
    end else begin
      if (bin_valid && bin_period_last) gain_out_period <= gain_out_next;
      if (gain_apply && (!gains_valid || commit_pending_dp)) update_period <= gain_out_next;
    end
  end

  // The output chain compares the period a cycle ahead of the enable. The period is taken with
  // gain_apply, two cycles before gains_valid rises but only one before commit_pending falls,
  // so the enable waits a cycle more after a commit.
  always_ff @(posedge clk_dp) commit_pending_ramp <= rst_dp ? 1'b0 : commit_pending_dp;

  assign ramp_up_enable = gains_valid && dp_started && !commit_pending_dp && !commit_pending_ramp
                          && !hold && gain_settle == '0;
  assign ramp_up_period = manual_gain_dp ? 16'd0 : update_period;

  // Copy the ramp step beside the output chain. From the settings in the control box its
  // route into the step multiples took 6.20 ns (run U28 seed 6). The setting crosses from
  // clk_ctl on no fixed cycle, so the extra cycle is not seen.
  logic [16:0] ramp_step_output;

  always_ff @(posedge clk_dp) ramp_step_output <= ramp_step_dp;

  // copy the alignment state beside the output chain
  logic alignment_output;

  always_ff @(posedge clk_dp) alignment_output <= alignment_dp;

  output_chain #(.DP_LATENCY(DP_LATENCY)) u_output_chain (
    .clk_dp           (clk_dp),
    .rst_dp           (rst_dp),
    .z_in             (comp_z[2]),
    .frame_start_in   (comp_frame_start[2]),
    .valid_in         (comp_valid[2]),
    .dp_start         (dp_start_output),
    .alignment_active (alignment_output),
    .ramp_down        (ramp_down),
    .ramp_up_enable   (ramp_up_enable),
    .ramp_up_period   (ramp_up_period),
    .ramp_step        (ramp_step_output),
    .dac              (dac_dp),
    .dac_first        (dac_first),
    .ramp_zero        (ramp_zero),
    .ramp_full        (ramp_full),
    .schedule_error   (schedule_error)
  );

  logic signed [15:0] dac_fifo_out [4];
  logic [3:0][15:0]   dac_out;
  logic               dac_fifo_error;
  logic [31:0]        clip_even, clip_odd;
  logic               clip_counted;

  /* verilator lint_off PINCONNECTEMPTY */
  dac_fifo u_dac_fifo (
    .clk_dp    (clk_dp),
    .rst_dp    (rst_dp),
    .wr_first  (dac_first),
    .wr_dac    (dac_dp),
    .clk_dac   (clk_dac),
    .rst_dac   (rst_dac_fifo),
    .rd_start  (dac_rd_start),
    .rd_dac    (dac_fifo_out),
    .rd_active (),
    .error     (dac_fifo_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dac_tx u_dac_tx (
    .clk_dac   (clk_dac),
    .rst_dac   (rst_dac),
    .fifo_dac  (dac_fifo_out),
    .rotation  (dac_rotation),
    .dac_sample (dac_out),
    .clip_even (clip_even),
    .clip_odd  (clip_odd),
    .clip_counted (clip_counted)
  );

  dac_io u_dac_io (
    .pll_clkop  (pll_clkop),
    .eclk_stop  (dac_eclk_stop),
    .div_reset  (dac_div_rst),
    .clk_dac    (clk_dac),
    .dac_sample (rst_dac ? '0 : dac_out),
    .dac_d      (dac_d),
    .dac_dci    (dac_dci)
  );

  // ---------------------------------------------------------------------------
  // capture

  logic clip_event;
  logic clip_event_dac;

  sync_pulse u_clip_event (
    .src_clk   (clk_dac),
    .src_rst   (rst_dac),
    .src_pulse (clip_event_dac),
    .dst_clk   (clk_dp),
    .dst_rst   (rst_dp),
    .dst_pulse (clip_event)
  );

  // Take the clip event from the transmitter's count strobe, not from a change of the counts,
  // because a saturated counter no longer changes. The event keeps the cycle that the compare
  // of the counts' low bits gave it.
  always_ff @(posedge clk_dac) begin
    clip_event_dac <= clip_counted;
    if (rst_dac) clip_event_dac <= 1'b0;
  end

  capture u_capture (
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp),
    .before_pc     (comp_z[0]),
    .before_valid  (comp_valid[0]),
    .after_pc      (comp_z[2]),
    .after_valid   (comp_valid[2]),
    .clip_event    (clip_event),
    .trig_pin      (trig_in),
    .clk_ctl       (clk_ctl),
    .rst_ctl       (rst_ctl),
    .arm           (capture_arm),
    .force_trigger (capture_force),
    .source        (capture_source),
    .tap_after     (capture_tap_after),
    .pretrigger    (capture_pretrigger),
    .read_index    (capture_index),
    .read_data     (capture_data),
    .armed         (capture_armed),
    .done          (capture_done),
    .trigger_row   (capture_trigger_row)
  );

  // ---------------------------------------------------------------------------
  // statistics and read-back

  logic [31:0] clip_even_dp, clip_odd_dp;
  logic [31:0] overflow_count [2];
  logic [31:0] framing_losses, clock_losses;
  logic [15:0] latency_dp;

  // clear the clk_dp copies while their source domain is in reset
  logic dac_reset_dp, ts_reset_dp;

  sync_level #(.INIT(1'b1)) u_dac_reset (.clk(clk_dp), .rst(rst_dp), .d(rst_dac), .q(dac_reset_dp));
  sync_level #(.INIT(1'b1)) u_ts_reset (.clk(clk_dp), .rst(rst_dp), .d(rst_ts), .q(ts_reset_dp));

  /* verilator lint_off PINCONNECTEMPTY */
  sync_bundle #(.WIDTH(64)) u_clip_counts (
    .src_clk(clk_dac), .src_rst(rst_dac), .src_value({clip_even, clip_odd}),
    .dst_clk(clk_dp), .dst_rst(rst_dp || dac_reset_dp), .dst_value({clip_even_dp, clip_odd_dp}),
    .dst_updated()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // The timebase measures the latency on clk_dp, so the read-back takes it directly and reads 0
  // while the datapath or the timebase is in reset.
  always_ff @(posedge clk_dp) latency_dp <= (rst_dp || ts_reset_dp) ? 16'd0 : dp_latency;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      overflow_count[0] <= '0;
      overflow_count[1] <= '0;
      framing_losses    <= '0;
      clock_losses      <= '0;
    end else begin
      // add the stage's count of peaks dropped in the cycle, 0 to 3
      overflow_count[0] <= overflow_count[0] + 32'(stage_overflow[0]);
      overflow_count[1] <= overflow_count[1] + 32'(stage_overflow[1]);
      if (dp_framing_lost) framing_losses <= framing_losses + 32'd1;
      if (clock_lost) clock_losses <= clock_losses + 32'd1;
    end
  end

  logic [15:0][31:0] statistics;

  always_comb begin
    statistics     = '0;
    statistics[0]  = clip_even_dp;
    statistics[1]  = clip_odd_dp;
    statistics[2]  = overflow_count[0];
    statistics[3]  = overflow_count[1];
    statistics[4]  = cancel_energy;
    statistics[5]  = backoff_events;
    statistics[6]  = {6'd0, fifo_fill_max, 6'd0, fifo_fill_min};
    statistics[7]  = {16'd0, latency_dp};
    statistics[8]  = framing_losses;
    statistics[9]  = clock_losses;
  end

  readback u_readback (
    .clk_ctl            (clk_ctl),
    .rst_ctl            (rst_ctl),
    .remote_addr        (remote_addr),
    .remote_tag         (remote_tag),
    .remote_data        (remote_data),
    .remote_done_tag    (remote_done_tag),
    .clk_dp             (clk_dp),
    .rst_dp             (rst_dp),
    .slot_request       (readback_request),
    .slot_index         (readback_slot),
    .slot_valid         (readback_valid),
    .slot_gain          (readback_gain),
    .slot_backed_off    (readback_backed_off),
    .slot_power         (readback_power),
    .lane_errors        (dp_lane_errors),
    .lane_in_frame      (link_reset_dp ? '0 : dp_lane_in_frame),
    .statistics         (statistics)
  );

  // ---------------------------------------------------------------------------
  // status

  logic [8:0] status_sync;
  logic       ramp_falling, ramp_falling_ctl;

  // Mark a ramp-down from its first cycle until the ramp is back at full scale. The alarm pin
  // needs the direction, which STATUS[5] does not give, and a ramp-down from a small gain can
  // end within one clk_ctl cycle.
  always_ff @(posedge clk_dp) begin
    if (rst_dp)
      ramp_falling <= 1'b0;
    else if (ramp_down && !ramp_zero)
      ramp_falling <= 1'b1;
    else if (ramp_full)
      ramp_falling <= 1'b0;
  end

  // The receiver's levels freeze while the link domain is in reset without a clock, and are
  // unknown after power-up until the forwarded clock runs, so in frame reads 0 in that reset.
  sync_level #(.WIDTH(10)) u_status (
    .clk (clk_ctl),
    .rst (rst_ctl),
    .d   ({ramp_falling, gains_valid, ts_drift_alarm, commit_pending_dp, !ramp_zero && !ramp_full,
           ramp_full, ts_aligned, dp_all_in_frame && !link_reset_dp, clock_present, pll_lock}),
    .q   ({ramp_falling_ctl, status_sync})
  );

  assign status_ctl = {7'd0, status_sync};

  // fault flags into ERROR[7:4]

  // Take each late flag by its rise, because the flags hold until a datapath reset and one
  // raised flag would otherwise hide the rise of another. The word order flag is already one
  // cycle per word.
  logic [3:0] late_flags, late_last;
  logic       datapath_fault;

  assign late_flags = {schedule_error, commit_late, controller_late, feedback_late};

  always_ff @(posedge clk_dp) late_last <= rst_dp ? '0 : late_flags;

  assign datapath_fault = sequence_error || (late_flags & ~late_last) != '0;

  // Stretch each fault to eight cycles of its own clock, so that a one-cycle slot FIFO
  // underflow or overflow, or a DAC FIFO error that a read start clears at once, still spans
  // two clk_ctl edges at the synchronizer.
  logic [2:0] underflow_stretch, datapath_stretch, dac_stretch, overflow_stretch;
  logic       fault_underflow_dp, fault_datapath_dp, fault_dac, fault_overflow_link;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      underflow_stretch <= '0;
      datapath_stretch  <= '0;
    end else begin
      underflow_stretch <= fifo_rd_underflow ? 3'd7 : underflow_stretch - 3'(underflow_stretch != '0);
      datapath_stretch  <= datapath_fault ? 3'd7 : datapath_stretch - 3'(datapath_stretch != '0);
    end
  end

  always_ff @(posedge clk_dac) begin
    if (rst_dac)
      dac_stretch <= '0;
    else
      dac_stretch <= dac_fifo_error ? 3'd7 : dac_stretch - 3'(dac_stretch != '0);
  end

  always_ff @(posedge clk_link) begin
    if (rst_link)
      overflow_stretch <= '0;
    else
      overflow_stretch <= fifo_full_drop ? 3'd7 : overflow_stretch - 3'(overflow_stretch != '0);
  end

  assign fault_underflow_dp = fifo_rd_underflow || underflow_stretch != '0;
  assign fault_datapath_dp  = datapath_fault || datapath_stretch != '0;
  // clk_dac and clk_link stop in their domain's reset, so their flags are taken only outside it
  assign fault_dac           = (dac_fifo_error || dac_stretch != '0) && !rst_dac;
  assign fault_overflow_link = (fifo_full_drop || overflow_stretch != '0) && !rst_link;

  sync_level #(.WIDTH(4)) u_faults (
    .clk (clk_ctl),
    .rst (rst_ctl),
    .d   ({fault_overflow_link, fault_datapath_dp, fault_dac, fault_underflow_dp}),
    .q   (error_fault)
  );

  // alarm pin

  // Raise the alarm while an ERROR bit is set, while the drift alarm is raised, and while the
  // output is below full scale once its first ramp-up has ended. That ramp-up ends at full
  // scale, at a ramp-down, or when the output drops to zero, which a RESET write of the
  // datapath does without a ramp-down.
  logic ramp_started, output_seen, alarm_ctl;

  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) begin
      ramp_started <= 1'b0;
      output_seen  <= 1'b0;
    end else begin
      if (status_sync[5] || status_sync[4]) ramp_started <= 1'b1;
      if (status_sync[4] || ramp_falling_ctl || (ramp_started && !status_sync[5]))
        output_seen <= 1'b1;
    end
  end

  assign alarm_ctl = error_any || status_sync[7] || (output_seen && !status_sync[4]);

  // Clear the pins asynchronously, because the board reset stops clk_ctl with the PLL.
  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) status <= '0;
    else status <= {alarm_ctl, status_sync[4], status_sync[2], status_sync[0]};
  end
endmodule
