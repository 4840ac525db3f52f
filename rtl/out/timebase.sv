// Latency timebase

module timebase #(
  // ticks from the first wire bit of the lane 0 word to the toggle at the samplers
  parameter int LINK_FS_TICKS    = 360,
  // ticks from that first bit to the earliest clean read of period 0 from the slot FIFO
  parameter int FIFO_READY_TICKS = 390,
  // twice the assumed peak wander D of 50 ns, rounded up
  parameter int TWO_D_TICKS      = 50,
  // clk_dp cycles from the dp_start cycle to the DAC FIFO write of samples 0 to 5
  parameter int WRITE_CYCLES     = 200,
  // ticks from the DAC FIFO read of samples 0 to 3 to sample 0 at the pins, rotation 0
  parameter int OUT_TICKS        = 16,
  // DAC FIFO read side: clk_dac cycles from the read start to the first read, and
  // the least spacing in ticks between the write and the read of samples 0 to 3
  parameter int READ_CYCLES      = out_pkg::FIFO_READ_CYCLES,
  parameter int FIFO_TICKS       = out_pkg::FIFO_TICKS,
  // DAC sample at the centre of period 0
  parameter int CENTRE           = out_pkg::CENTRE
) (
  input  logic        clk_ts,
  input  logic        rst_ts,
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        clk_dac,
  input  logic        rst_dac,

  // link, lane 0
  input  logic        fs_toggle,
  input  logic [1:0]  bit_offset,
  // whole UIs of the lane 0 delay tap; 0 until the top level connects it
  input  logic [1:0]  delay_ui = 2'd0,

  // control, clk_ts
  input  logic        align_request,
  input  logic [11:0] latency_target,

  // status, clk_ts
  output logic        armed,
  output logic        aligned,
  output logic        drift_alarm,
  output logic        target_low,
  output logic        align_error,
  output logic signed [15:0] drift,
  output logic [15:0] latency_measured,

  // clk_dp, one cycle ahead of the period 0 read
  output logic        dp_start_early,

  // clk_dac
  output logic        rd_start,
  output logic [1:0]  rotation
);

  localparam int LATENCY_MIN = FIFO_READY_TICKS + TWO_D_TICKS + CENTRE + OUT_TICKS + 7 +
                               FIFO_TICKS + 6 * WRITE_CYCLES;
  localparam int FRAME_TICKS = 320;

  // Every step below is one add or a shallow decision between registers,
  // because clk_ts must close at 330 MHz.

  // ---------------------------------------------------------------------------
  // clk_ts cycle count; a tick is {count, edge}

  // The copies run as separate counters or shift stages to keep the fan-out
  // of each carry chain low.
  logic [14:0] count;
  logic [14:0] count_back1, count_back2;
  logic [14:0] count_ahead5;
  logic        count_odd;

  always_ff @(posedge clk_ts) begin
    if (rst_ts) begin
      count        <= '0;
      count_back1  <= '1;
      count_back2  <= 15'h7FFE;
      count_ahead5 <= 15'd5;
      count_odd    <= 1'b0;
    end else begin
      count        <= count + 15'd1;
      count_back1  <= count;
      count_back2  <= count_back1;
      count_ahead5 <= count_ahead5 + 15'd1;
      count_odd    <= !count_odd;
    end
  end

  // ---------------------------------------------------------------------------
  // clk_dp and clk_dac phase

  logic dp_toggle;
  logic dac_toggle;

  always_ff @(posedge clk_dp) begin
    if (rst_dp)
      dp_toggle <= 1'b0;
    else
      dp_toggle <= !dp_toggle;
  end

  always_ff @(posedge clk_dac) begin
    if (rst_dac)
      dac_toggle <= 1'b0;
    else
      dac_toggle <= !dac_toggle;
  end

  // Sample both toggles once on a timed path. The clocks come from one PLL at a
  // fixed phase, so these paths and the start windows must never be given a
  // synchronizer: a second quantized event would let the latency differ by two
  // ticks from one reset to the next. A change seen after clk_ts edge c means
  // the other clock had its edge at c - 2, one edge for the sample and one for
  // the compare.
  logic       dp_sample, dp_sample_last, dp_change;
  logic       dac_sample, dac_sample_last, dac_change;
  logic [1:0] dp_distance;
  logic       dac_distance;
  logic       dp_error, dac_error, dp_seen, dac_seen;
  logic [2:0] dp_good, dac_good;
  logic       dp_locked, dac_locked;
  logic       dp_slip, dac_slip;

  always_ff @(posedge clk_ts) begin
    dp_sample       <= dp_toggle;
    dp_sample_last  <= dp_sample;
    dp_change       <= dp_sample != dp_sample_last;
    dac_sample      <= dac_toggle;
    dac_sample_last <= dac_sample;
    dac_change      <= dac_sample != dac_sample_last;
  end

  // track the distance to the next clk_dp edge in clk_ts cycles, modulo 3,
  // and to the next clk_dac edge, modulo 2
  always_ff @(posedge clk_ts) begin
    if (rst_ts) begin
      dp_distance  <= 2'd0;
      dac_distance <= 1'b0;
      dp_error     <= 1'b1;
      dac_error    <= 1'b1;
      dp_seen      <= 1'b0;
      dac_seen     <= 1'b0;
    end else begin
      if (dp_change)
        dp_distance <= 2'd0;
      else
        dp_distance <= (dp_distance == 2'd0) ? 2'd2 : dp_distance - 2'd1;
      dac_distance <= dac_change || !dac_distance;

      dp_error  <= dp_change != (dp_distance == 2'd1);
      dac_error <= dac_change == dac_distance;
      dp_seen   <= dp_change;
      dac_seen  <= dac_change;
    end
  end

  // lock after four good changes in a row, slip on any miss while locked
  always_ff @(posedge clk_ts) begin
    if (rst_ts || dp_error) begin
      dp_good <= '0;
    end else if (dp_seen && !dp_good[2]) begin
      dp_good <= dp_good + 3'd1;
    end
    if (rst_ts || dac_error) begin
      dac_good <= '0;
    end else if (dac_seen && !dac_good[2]) begin
      dac_good <= dac_good + 3'd1;
    end
    dp_slip  <= !rst_ts && dp_error && dp_locked;
    dac_slip <= !rst_ts && dac_error && dac_locked;
  end

  assign dp_locked  = dp_good[2];
  assign dac_locked = dac_good[2];

  // ---------------------------------------------------------------------------
  // frame start, the only asynchronous input, on both edges of clk_ts

  (* keep *) logic fs_pos_meta, fs_pos;
  (* keep *) logic fs_neg_meta, fs_neg;
  logic        fs_neg_retimed;
  logic        fs_last;
  logic        fs_seen;
  logic [15:0] fs_tick;
  logic [1:0]  offset_meta, offset;
  logic [15:0] offset_adjust;

  always_ff @(posedge clk_ts) begin
    fs_pos_meta    <= fs_toggle;
    fs_pos         <= fs_pos_meta;
    fs_neg_retimed <= fs_neg;
  end

  always_ff @(negedge clk_ts) begin
    fs_neg_meta <= fs_toggle;
    fs_neg      <= fs_neg_meta;
  end

  // The offset is quasi-static: the link sets it before the toggle runs and
  // holds it while in frame, so plain registers are enough.
  // The whole UIs of the lane 0 input delay tap come off as well, because
  // the latency counts from the pin.
  logic [1:0] delay_meta, delay;

  always_ff @(posedge clk_ts) begin
    offset_meta   <= bit_offset;
    offset        <= offset_meta;
    delay_meta    <= delay_ui;
    delay         <= delay_meta;
    offset_adjust <= 16'(offset) - 16'(delay) - 16'(LINK_FS_TICKS);
  end

  // After edge c, fs_neg_retimed holds the sample of tick 2c - 3 and fs_pos that of 2c - 2.
  always_ff @(posedge clk_ts) begin
    if (rst_ts) begin
      fs_last <= 1'b0;
      fs_seen <= 1'b0;
      fs_tick <= '0;
    end else begin
      fs_last <= fs_pos;
      fs_seen <= (fs_neg_retimed != fs_last) || (fs_pos != fs_last);
      fs_tick <= (fs_neg_retimed != fs_last) ? {count_back2, 1'b1} : {count_back1, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // latency target, raised to the least the design can reach

  logic        target_ok;
  logic [11:0] latency_pick;
  logic [15:0] target_offset;
  logic [15:0] latency_offset;

  always_ff @(posedge clk_ts) begin
    target_ok      <= 32'(latency_target) >= LATENCY_MIN;
    target_offset  <= 16'(latency_target) - 16'(CENTRE + OUT_TICKS);
    latency_pick   <= target_ok ? latency_target : 12'(LATENCY_MIN);
    latency_offset <= target_ok ? target_offset : 16'(LATENCY_MIN - CENTRE - OUT_TICKS);
  end

  // ---------------------------------------------------------------------------
  // alignment

  // one-hot state, and one bit per calculation step
  logic        in_idle, in_wait, in_calc, in_schedule, in_aligned, in_restart;
  logic [9:0]  calc;
  logic        request;
  logic        leave;
  logic        fail;

  logic [15:0] frame_tick;
  logic [15:0] frame_adjust;
  logic [11:0] latency_used;
  logic [15:0] latency_add;
  logic [15:0] first_bit;
  logic [15:0] dac_early;
  logic [15:0] read_zero;
  logic [1:0]  rotation_ts;
  logic [14:0] read_count, dp_count;
  // bits 1 and 0 of a wait play no part in the check that it lies ahead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] read_wait, dp_wait;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        calc_bad;
  logic [3:0]  wait_bad;
  logic        read_fired, dp_fired;
  logic        fired;
  logic [1:0]  read_window;
  logic [2:0]  dp_window;
  logic [35:0] read_phase;
  logic        read_misplaced;
  logic        dac_parity;
  logic        quiet;
  logic        read_fire, dp_ready, restart_fire, restart_bad;

  // clk_dac edges fall on clk_ts cycles of this parity
  assign dac_parity = count_odd ^ dac_distance;

  always_ff @(posedge clk_ts)
    request <= align_request;

  // Leave any state other than idle when the request drops, a clock slips or
  // the schedule misses. Every decision that steers the state is registered
  // first, so each state bit is one small function of registers; this only
  // delays the steps by a cycle or two.
  logic trouble, trouble_error, abort, abort_error;
  logic arm;
  logic calc_pass, calc_fail;
  logic schedule_done;

  assign leave = !request || dp_slip || (dac_slip && !in_aligned);
  assign fail  = read_misplaced || restart_bad;

  always_ff @(posedge clk_ts) begin
    trouble       <= leave || fail;
    trouble_error <= fail || dp_slip || dac_slip;
    abort         <= trouble && !in_idle;
    abort_error   <= trouble && trouble_error && !in_idle;
    arm           <= in_idle && request && !abort && !arm;
    calc_pass     <= calc[8] && !calc_bad;
    calc_fail     <= calc[8] && calc_bad;
    schedule_done <= in_schedule && fired;
  end

  always_ff @(posedge clk_ts) begin
    if (rst_ts) begin
      in_idle     <= 1'b1;
      in_wait     <= 1'b0;
      in_calc     <= 1'b0;
      in_schedule <= 1'b0;
      in_aligned  <= 1'b0;
      in_restart  <= 1'b0;
      calc        <= '0;
      align_error <= 1'b0;
    end else begin
      calc        <= {calc[8:0], in_wait && fs_seen && !abort};
      in_idle     <= abort || (in_idle && !arm) || calc_fail;
      in_wait     <= !abort && (arm || (in_wait && !fs_seen));
      in_calc     <= !abort && ((in_wait && fs_seen) || (in_calc && !calc[9]));
      in_schedule <= !abort && (calc_pass || (in_schedule && !schedule_done));
      in_aligned  <= !abort && (schedule_done || restart_fire || (in_aligned && !dac_slip));
      in_restart  <= !abort && ((in_aligned && dac_slip) || (in_restart && !restart_fire));
      align_error <= (align_error && !arm) || abort_error || calc_fail;
    end
  end

  assign armed   = in_wait;
  assign aligned = in_aligned;

  // compute the schedule, one add per step
  always_ff @(posedge clk_ts) begin
    if (in_wait) begin
      frame_tick   <= fs_tick;
      frame_adjust <= offset_adjust;
      latency_used <= latency_pick;
      latency_add  <= latency_offset;
      target_low   <= !target_ok;
    end

    // place the first bit of frame 0 at the pins
    if (calc[0])
      first_bit <= frame_tick + frame_adjust;

    // tick at which sample 0 must leave the DAC FIFO read, before the rotation
    if (calc[1])
      dac_early <= first_bit + latency_add;

    // split it into a clk_dac edge and a rotation
    if (calc[2])
      rotation_ts <= dac_early[1:0] - {dac_parity, 1'b0};
    if (calc[3])
      read_zero <= dac_early - 16'(rotation_ts);

    // clk_ts counts of the read start and of the earliest dp_start_early, one
    // clk_dp cycle (6 ticks) ahead of the dp_start that the datapath acts on
    if (calc[4]) begin
      read_count <= 15'((read_zero - 16'(4 * READ_CYCLES)) >> 1);
      dp_count   <= 15'((read_zero - 16'(FIFO_TICKS + 6 * WRITE_CYCLES + 4 + 6)) >> 1);
    end

    // both waits, valid from step 6 on, must lie four or more cycles ahead so
    // that neither runs out before the schedule state, and both clocks must be
    // locked
    if (calc[7])
      calc_bad <= wait_bad != '0 || !dp_locked || !dac_locked;

    if (rst_ts) begin
      target_low <= 1'b0;
      calc_bad   <= 1'b0;
    end
  end

  // Track the distance to each start window against the free-running count.
  // After the edge of count c, a wait holds K - c - 4 for the window at count
  // K, so bit 14 sets after the edge of count K - 3, and the registered fire
  // flag acts at the edge of count K - 1. The subtract runs every cycle
  // straight into its register, which keeps clk_ts free of a load mux.
  always_ff @(posedge clk_ts) begin
    read_wait <= read_count - count_ahead5;
    dp_wait   <= dp_count - count_ahead5;
    wait_bad  <= {read_wait[14:13] != 2'b00, read_wait[12:2] == '0,
                  dp_wait[14:13] != 2'b00, dp_wait[12:2] == '0};
  end

  // Decide each firing one cycle ahead. A restart of the DAC read side keeps
  // the old schedule: it is placed a whole number of 72-tick DAC FIFO cycles
  // after the first read start, where rows, phases and laps of both sides
  // agree again.
  always_ff @(posedge clk_ts) begin
    read_fire      <= (in_schedule && read_wait[14] && !read_fired && !read_fire) ||
                      (in_restart && dac_locked && read_phase[33] && dac_distance);
    read_misplaced <= in_schedule && read_wait[14] && !read_fired && !read_fire && !dac_distance;
    dp_ready       <= in_schedule && dp_wait[14] && !dp_fired;
    restart_fire   <= in_restart && dac_locked && read_phase[33] && dac_distance;
    restart_bad    <= in_restart && dac_locked && read_phase[33] && !dac_distance;
  end

  // Raise each window one clk_ts cycle before the clk_dp or clk_dac edge that
  // must take it, and drop it one cycle after, so that exactly one edge of the
  // slower clock samples it with a full clk_ts period of setup and hold.
  // The clear follows the state one cycle late; no window fires outside the
  // schedule and restart states, so the late clear only delays the flags.
  always_ff @(posedge clk_ts)
    quiet <= rst_ts || in_idle || in_wait || (in_calc && !calc[9]);

  // one-hot phase of the 72-tick DAC FIFO cycle, bit 0 at the read start
  always_ff @(posedge clk_ts) begin
    if (rst_ts)
      read_phase <= '0;
    else if (read_fire)
      read_phase <= 36'd1 << 35;
    else
      read_phase <= {read_phase[34:0], read_phase[35]};
  end

  always_ff @(posedge clk_ts) begin
    if (quiet) begin
      read_fired  <= 1'b0;
      dp_fired    <= 1'b0;
      fired       <= 1'b0;
      read_window <= '0;
      dp_window   <= '0;
    end else begin
      read_window <= {read_window[0], 1'b0};
      dp_window   <= {dp_window[1:0], 1'b0};
      fired       <= read_fired && dp_fired && read_window == '0 && dp_window == '0;
      if (read_fire) begin
        read_fired     <= 1'b1;
        read_window[0] <= 1'b1;
      end
      if (dp_ready && !dp_fired && dp_distance == 2'd2) begin
        dp_fired     <= 1'b1;
        dp_window[0] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // drift against frame 0, one measurement per frame

  // Frame F is measured against frame 0 plus 320 F ticks, modulo 4096 ticks,
  // which holds any drift the alarm can report. Each register here has one
  // source, with its enable and clear on the flip-flop pins, and the alarm
  // bounds ride on their own copies of 320 F.
  logic        tracking;
  logic [15:0] frame_first_bit;
  logic [11:0] since_zero;
  logic [11:0] frames_ticks, frames_high, frames_low;
  logic [11:0] drift_short;
  // only the sign of each bound check is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] beyond_high, beyond_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  measure;

  always_ff @(posedge clk_ts)
    tracking <= !rst_ts && !in_idle && !in_wait && !in_calc;

  // beyond_high is drift - 2D and beyond_low drift + 2D - 1
  always_ff @(posedge clk_ts) begin
    frame_first_bit <= fs_tick + offset_adjust;
    since_zero      <= 12'(frame_first_bit - first_bit);
    beyond_high     <= since_zero - frames_high;
    beyond_low      <= since_zero - frames_low;
  end

  always_ff @(posedge clk_ts) begin
    if (!tracking) begin
      measure      <= '0;
      frames_ticks <= '0;
      frames_high  <= 12'(TWO_D_TICKS);
      frames_low   <= -12'(TWO_D_TICKS - 1);
      drift_short  <= '0;
      drift_alarm  <= 1'b0;
    end else begin
      measure <= {measure[1:0], fs_seen};
      if (measure[0]) begin
        frames_ticks <= frames_ticks + 12'(FRAME_TICKS);
        frames_high  <= frames_high + 12'(FRAME_TICKS);
        frames_low   <= frames_low + 12'(FRAME_TICKS);
      end
      if (measure[1])
        drift_short <= since_zero - frames_ticks;
      if (measure[2] && (!beyond_high[11] || beyond_low[11]))
        drift_alarm <= 1'b1;
    end
  end

  assign drift = 16'(signed'(drift_short));

  always_ff @(posedge clk_ts)
    latency_measured <= 16'(latency_used) - 16'(drift);

  // ---------------------------------------------------------------------------
  // receivers in clk_dp and clk_dac

  // Each far unit registers its own copy of this, so the start reaches every unit in the
  // same cycle as before and the route across the die gets a whole clk_dp period.
  always_ff @(posedge clk_dp) begin
    if (rst_dp)
      dp_start_early <= 1'b0;
    else
      dp_start_early <= dp_window != '0;
  end

  always_ff @(posedge clk_dac) begin
    if (rst_dac) begin
      rd_start <= 1'b0;
      rotation <= '0;
    end else begin
      rd_start <= read_window != '0;
      if (read_window != '0)
        rotation <= rotation_ts;
    end
  end

endmodule
