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
  // clk_dp copies of armed and align_error
  output logic        dp_armed,
  output logic        dp_align_error,
  output logic [15:0] dp_latency_measured,
  // clk_dp, the read side waits for a DAC restart
  output logic        dp_dac_wait,
  // clk_dp, high from SCHEDULE until the alignment ends
  output logic        dp_active,
  // clk_dp, clk_dac has locked since the timebase reset
  output logic        dp_dac_phase_known,

  // clk_dac
  output logic        rd_start,
  output logic [1:0]  rotation
);

  localparam int LATENCY_MIN = FIFO_READY_TICKS + TWO_D_TICKS + CENTRE + OUT_TICKS + 7 +
                               FIFO_TICKS + 6 * WRITE_CYCLES;
  localparam int FRAME_TICKS = 320;

  // clk_ts cycles from a count that equals a match value to the count after which its fire
  // flag (read_fire, dp_passed) is high, one for each register stage of the compare
  localparam int MATCH_LEAD = 5;
  // least distance in clk_ts cycles from the sampled count to a match value; it covers the
  // clk_dp steps and the synchronizer that arm the compare
  localparam int WAIT_MIN = 32;

  // Only what must run at tick rate is on clk_ts: the free count, the samplers, the
  // phase trackers, the compares that fire the start windows and the windows themselves.
  // The arithmetic and the alignment state run on clk_dp, which comes from the same PLL and
  // keeps running through a reset of any one domain. clk_dac would not do: a DAC domain reset
  // stops it with its edge clock.

  // Take the timebase reset into clk_dp. The datapath reset plays no part: a datapath reset
  // stops the clk_dp toggle, which unlocks clk_dp and ends the alignment as a slip.
  logic calc_reset;

  sync_level #(.INIT(1'b1)) u_calc_reset (.clk(clk_dp), .rst(1'b0), .d(rst_ts), .q(calc_reset));

  // ===========================================================================
  // clk_ts

  // Copy the timebase reset into each group of tick-rate logic, a cycle late, and give the
  // 36-bit restart phase ring a copy of its own. Synthesis folds the reset into the LSR logic
  // of the trackers and the windows, and the route from the reset synchronizer to that logic
  // set the clk_ts limit of the release run of 62048c7. The frame start sampling has a copy of
  // its own as well: with one copy for it and the count, its route to their LSR inputs took
  // 3.4 to 4.0 ns in run U17.
  logic rst_count, rst_frame, rst_track, rst_window, rst_ring;

  (* keep *) always_ff @(posedge clk_ts) rst_count <= rst_ts;
  (* keep *) always_ff @(posedge clk_ts) rst_frame <= rst_ts;
  (* keep *) always_ff @(posedge clk_ts) rst_track <= rst_ts;
  (* keep *) always_ff @(posedge clk_ts) rst_window <= rst_ts;
  (* keep *) always_ff @(posedge clk_ts) rst_ring <= rst_ts;

  // ---------------------------------------------------------------------------
  // free count; a tick is {count, edge}

  logic [14:0] count;
  logic [14:0] count_back1, count_back2, count_back3, count_late;
  logic        count_odd;

  always_ff @(posedge clk_ts) begin
    if (rst_count) begin
      count       <= '0;
      count_back1 <= '1;
      count_back2 <= 15'h7FFE;
      count_back3 <= 15'h7FFD;
      count_odd   <= 1'b0;
    end else begin
      count       <= count + 15'd1;
      count_back1 <= count;
      count_back2 <= count_back1;
      count_back3 <= count_back2;
      count_odd   <= !count_odd;
    end
  end

  // The compares and the clk_dp side read their own copy of the count, one cycle late, so that
  // the count's carry chain drives only itself and two copies. keep stops synthesis from
  // merging it with count_back1. The copy has no reset, because its reset route set the clk_ts
  // limit of run U47 seed 1. It differs from count - 1 only in the first cycle after a
  // timebase reset, when the compares are quiet and no alignment reads it.
  (* keep *) always_ff @(posedge clk_ts) count_late <= count;

  // ---------------------------------------------------------------------------
  // clk_dp and clk_dac phase

  logic dp_toggle;
  // Start the DAC toggle at 0 as the configuration does. clk_dac stops while the DAC domain is
  // in reset, so the reset cannot act before clk_ts samples the toggle and arms its lock count.
  /* verilator lint_off PROCASSINIT */
  logic dac_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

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
  logic       dac_parity;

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
  logic dp_count_on;

  assign dp_count_on = !rst_track && !dp_change;

  // Write dp_distance as gates rather than as a reset and a decrement. Synthesis turned those
  // into a two-LUT term in front of the LSR input, which set the clk_ts limit. As gates, each
  // bit takes one LUT in front of its data input.
  always_ff @(posedge clk_ts)
    dp_distance <= {dp_count_on && dp_distance[1] == dp_distance[0],
                    dp_count_on && dp_distance[1] && !dp_distance[0]};

  always_ff @(posedge clk_ts) begin
    if (rst_track) begin
      dac_distance <= 1'b0;
      dp_error     <= 1'b1;
      dac_error    <= 1'b1;
      dp_seen      <= 1'b0;
      dac_seen     <= 1'b0;
    end else begin
      dac_distance <= dac_change || !dac_distance;

      dp_error  <= dp_change != (dp_distance == 2'd1);
      dac_error <= dac_change == dac_distance;
      dp_seen   <= dp_change;
      dac_seen  <= dac_change;
    end
  end

  // lock after four good changes in a row; a miss unlocks, which the clk_dp side takes as a slip
  always_ff @(posedge clk_ts) begin
    if (rst_track || dp_error) begin
      dp_good <= '0;
    end else if (dp_seen && !dp_good[2]) begin
      dp_good <= dp_good + 3'd1;
    end
    if (rst_track || dac_error) begin
      dac_good <= '0;
    end else if (dac_seen && !dac_good[2]) begin
      dac_good <= dac_good + 3'd1;
    end
  end

  assign dp_locked  = dp_good[2];
  assign dac_locked = dac_good[2];

  // clk_dac edges fall on clk_ts cycles of this parity, constant while clk_dac is locked
  always_ff @(posedge clk_ts)
    dac_parity <= count_odd ^ dac_distance;

  // ---------------------------------------------------------------------------
  // frame start, the only asynchronous input, on both edges of clk_ts

  (* keep *) logic fs_pos_meta, fs_pos;
  (* keep *) logic fs_neg_meta, fs_neg;
  logic        fs_neg_retimed;
  logic        fs_last;
  logic        fs_neg_change, fs_change;
  // read only by the top-level testbench, which marks each alignment with it
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fs_seen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fs_flag;
  logic [15:0] fs_tick;

  always_ff @(posedge clk_ts) begin
    fs_pos_meta    <= fs_toggle;
    fs_pos         <= fs_pos_meta;
    fs_neg_retimed <= fs_neg;
  end

  always_ff @(negedge clk_ts) begin
    fs_neg_meta <= fs_toggle;
    fs_neg      <= fs_neg_meta;
  end

  // After edge c, fs_neg_retimed holds the sample of tick 2c - 3 and fs_pos that of 2c - 2.
  // The change is registered before it picks the tick, so the tick takes the count from a
  // cycle further back. Either change is registered once more as fs_change, which drives the
  // enables straight from a flip-flop, because a gate between the change and the 17 enables
  // did not fit one clk_ts period. The tick is held until the next frame start, and fs_flag
  // flips with it, so that clk_dp can read both at leisure.
  always_ff @(posedge clk_ts) begin
    if (rst_frame) begin
      fs_last       <= 1'b0;
      fs_neg_change <= 1'b0;
      fs_change     <= 1'b0;
      fs_seen       <= 1'b0;
      fs_flag       <= 1'b0;
      fs_tick       <= '0;
    end else begin
      fs_last       <= fs_pos;
      fs_neg_change <= fs_neg_retimed != fs_last;
      fs_change     <= fs_neg_retimed != fs_last || fs_pos != fs_last;
      fs_seen       <= fs_change;
      if (fs_change) begin
        fs_flag <= !fs_flag;
        fs_tick <= fs_neg_change ? {count_back3, 1'b1} : {count_back2, 1'b0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // state from clk_dp

  // clk_dp registers, written by the arithmetic below
  logic        in_wait, in_aligned;
  logic        active;
  logic        align_error_dp, target_low_dp, drift_alarm_dp;
  logic        restart_request;
  logic [14:0] read_match, dp_match;
  logic [1:0]  rotation_dp;

  // Nothing on clk_ts depends on the cycle in which these levels arrive, so they pass a
  // synchronizer and the clk_dp to clk_ts pair keeps its bound of two clk_ts periods. The
  // match values and the rotation are static from four clk_dp cycles before the level that
  // arms the compare until the next alignment, so they are read as they are.
  logic active_ts, restart_request_ts;

  sync_level #(.WIDTH(7)) u_levels (
    .clk (clk_ts),
    .rst (rst_window),
    .d   ({active, restart_request, in_wait, in_aligned, align_error_dp, target_low_dp,
           drift_alarm_dp}),
    .q   ({active_ts, restart_request_ts, armed, aligned, align_error, target_low, drift_alarm})
  );

  logic [1:0] rotation_ts;

  always_ff @(posedge clk_ts)
    rotation_ts <= rotation_dp;

  // ---------------------------------------------------------------------------
  // start windows

  logic       quiet;
  logic       read_armed, read_hit, read_fire, read_misplaced, dp_equal, dp_passed;
  logic       read_fired, dp_fired, fired;
  logic [1:0] read_window;
  logic [2:0] dp_window;
  logic       restart_ready, restart_fire, restart_ack;
  logic       fire_error;
  logic [35:0] read_phase;

  // Clear the windows and flags outside the schedule, aligned and restart states. The clear
  // follows the state through the synchronizer, and no window fires before the state has
  // armed it, so the late clear only delays the flags.
  always_ff @(posedge clk_ts)
    quiet <= rst_window || !active_ts;

  // Compare the late count with each static match value, two bits per LUT, then two halves,
  // then the whole. The fire flag is high after the edge at which count reaches match + 5.
  logic [7:0] read_equal_part, dp_equal_part;
  logic [1:0] read_equal_half, dp_equal_half;

  always_ff @(posedge clk_ts) begin
    for (int k = 0; k < 8; k++) begin
      read_equal_part[k] <= 2'({1'b0, count_late} >> (2 * k)) == 2'({1'b0, read_match} >> (2 * k));
      dp_equal_part[k]   <= 2'({1'b0, count_late} >> (2 * k)) == 2'({1'b0, dp_match} >> (2 * k));
    end
    read_equal_half <= {&read_equal_part[7:4], &read_equal_part[3:0]};
    dp_equal_half   <= {&dp_equal_part[7:4], &dp_equal_part[3:0]};
    read_armed      <= !quiet && !read_fired;
    read_hit        <= read_armed && read_equal_half == 2'b11;
    dp_equal        <= dp_equal_half == 2'b11;
    if (quiet)
      dp_passed <= 1'b0;
    else if (dp_equal)
      dp_passed <= 1'b1;
  end

  // A restart of the DAC read side keeps the old schedule: it is placed a whole number of
  // 72-tick DAC FIFO cycles after the first read start, where rows, phases and laps of both
  // sides agree again. Each restart request from clk_dp is answered by one firing, which is
  // decided one cycle ahead from bit 32 of the phase ring.
  // Between alignments the acknowledge follows the request, which withdraws a request still
  // pending when the alignment ended. Served later, it would fire from the old phase ring and
  // take the place of the next alignment's own read start.
  always_ff @(posedge clk_ts) begin
    restart_ready <= !quiet && dac_locked && restart_request_ts != restart_ack;
    restart_fire  <= restart_ready && read_phase[32];
    if (rst_window)
      restart_ack <= 1'b0;
    else if (quiet)
      restart_ack <= restart_request_ts;
    else if (restart_fire && dac_distance)
      restart_ack <= !restart_ack;
  end

  // Fire the read at its match without regard to the clk_dac phase, and take a read whose
  // clk_dac edge is one cycle late as an error, which the dac_distance of the next cycle shows.
  // A restart fires only on the right phase and is an error otherwise.
  logic restart_bad;

  always_ff @(posedge clk_ts) begin
    read_fire      <= read_hit || (restart_fire && dac_distance);
    read_misplaced <= read_fire && dac_distance;
    restart_bad    <= restart_fire && !dac_distance;
  end

  always_ff @(posedge clk_ts) begin
    if (quiet)
      fire_error <= 1'b0;
    else if (read_misplaced || restart_bad)
      fire_error <= 1'b1;
  end

  // one-hot phase of the 72-tick DAC FIFO cycle, bit 0 at the read start
  always_ff @(posedge clk_ts) begin
    if (rst_ring)
      read_phase <= '0;
    else if (read_fire)
      read_phase <= 36'd1 << 35;
    else
      read_phase <= {read_phase[34:0], read_phase[35]};
  end

  // Raise each window one clk_ts cycle before the clk_dp or clk_dac edge that must take it,
  // and drop it one cycle after, so that exactly one edge of the slower clock samples it with
  // a full clk_ts period of setup and hold.
  // Decide read_done and dp_done (fired flag set, window closed) a cycle ahead from the next
  // value of each window, so that fired takes one LUT. dp_window is set only while dp_fired is
  // low, so dp_done needs no term for the set.
  logic read_done, dp_done;

  always_ff @(posedge clk_ts) begin
    if (quiet) begin
      read_fired  <= 1'b0;
      dp_fired    <= 1'b0;
      read_done   <= 1'b0;
      dp_done     <= 1'b0;
      fired       <= 1'b0;
      read_window <= '0;
      dp_window   <= '0;
    end else begin
      read_window <= {read_window[0], 1'b0};
      dp_window   <= {dp_window[1:0], 1'b0};
      read_done   <= read_fired && !read_window[0] && !read_fire;
      dp_done     <= dp_fired && dp_window[1:0] == '0;
      fired       <= read_done && dp_done;
      if (read_fire) begin
        read_fired     <= 1'b1;
        read_window[0] <= 1'b1;
      end
      if (dp_passed && !dp_fired && dp_distance == 2'd2) begin
        dp_fired     <= 1'b1;
        dp_window[0] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // status to clk_ts

  logic [15:0] drift_dp, latency_dp;

  assign dp_latency_measured = latency_dp;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_bundle #(.WIDTH(32)) u_status (
    .src_clk     (clk_dp),
    .src_rst     (calc_reset),
    .src_value   ({drift_dp, latency_dp}),
    .dst_clk     (clk_ts),
    .dst_rst     (rst_window),
    .dst_value   ({drift, latency_measured}),
    .dst_updated ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // clk_dp

  // ---------------------------------------------------------------------------
  // inputs from clk_ts

  // Plain registers on timed paths, one clk_ts period from launch to capture. fs_flag and
  // fs_tick change on the same clk_ts edge, and the tick, held for a frame, is used a clk_dp
  // cycle after its flag.
  logic        request, fs_flag_dp, fs_flag_last, fs_new;
  logic [15:0] fs_tick_dp;
  logic [14:0] count_dp;
  logic        dp_locked_dp, dac_locked_dp, dp_locked_last, dac_locked_last;
  logic        dac_parity_dp;
  logic        fired_dp, fire_error_dp, restart_ack_dp;
  logic [11:0] target;

  always_ff @(posedge clk_dp) begin
    request        <= align_request;
    fs_flag_dp     <= fs_flag;
    fs_tick_dp     <= fs_tick;
    count_dp       <= count_late;
    dp_locked_dp   <= dp_locked;
    dac_locked_dp  <= dac_locked;
    dac_parity_dp  <= dac_parity;
    fired_dp       <= fired;
    fire_error_dp  <= fire_error;
    restart_ack_dp <= restart_ack;
    target         <= latency_target;
  end

  // A clk_ts lock counter needs eight or more clk_ts cycles to lock again after a miss, so a
  // sample every three cycles sees every drop.
  logic dp_slip, dac_slip;

  always_ff @(posedge clk_dp) begin
    fs_flag_last    <= fs_flag_dp;
    dp_locked_last  <= dp_locked_dp;
    dac_locked_last <= dac_locked_dp;
  end

  assign fs_new   = fs_flag_dp != fs_flag_last;
  assign dp_slip  = dp_locked_last && !dp_locked_dp;
  assign dac_slip = dac_locked_last && !dac_locked_dp;

  // ---------------------------------------------------------------------------
  // bit offset and delay tap

  // The offset is quasi-static: the link sets it before the toggle runs and
  // holds it while in frame, so plain registers are enough.
  // The whole UIs of the lane 0 input delay tap come off as well, because
  // the latency counts from the pin.
  logic [1:0]  offset_meta, offset, delay_meta, delay;
  logic [15:0] offset_adjust;

  always_ff @(posedge clk_dp) begin
    offset_meta   <= bit_offset;
    offset        <= offset_meta;
    delay_meta    <= delay_ui;
    delay         <= delay_meta;
    offset_adjust <= 16'(offset) - 16'(delay) - 16'(LINK_FS_TICKS);
  end

  // ---------------------------------------------------------------------------
  // latency target, raised to the least the design can reach

  logic        target_ok;
  logic [11:0] latency_pick;
  logic [15:0] target_offset;
  logic [15:0] latency_offset;

  always_ff @(posedge clk_dp) begin
    target_ok      <= 32'(target) >= LATENCY_MIN;
    target_offset  <= 16'(target) - 16'(CENTRE + OUT_TICKS);
    latency_pick   <= target_ok ? target : 12'(LATENCY_MIN);
    latency_offset <= target_ok ? target_offset : 16'(LATENCY_MIN - CENTRE - OUT_TICKS);
  end

  // ---------------------------------------------------------------------------
  // alignment

  typedef enum logic [2:0] {IDLE, WAIT, CALC, SCHEDULE, ALIGNED, RESTART} state_t;

  state_t      state;
  logic [7:0]  step;
  logic        leave, fail;

  logic [15:0] frame_adjust;
  logic [11:0] latency_used;
  logic [15:0] latency_add;
  logic [15:0] first_bit;
  logic [15:0] dac_early;
  logic [15:0] read_zero;
  logic [14:0] read_wait, dp_wait;
  logic        calc_bad;

  // A clk_dac slip becomes a DAC restart in ALIGNED, and in SCHEDULE once dp_start has been
  // handed over, since the datapath already runs on the schedule. The read window still fires
  // on its match and places the restart phase ring, so a slip kept in SCHEDULE is served once
  // both windows have passed. restart_ok is set with the state, so that leave need not decode it.
  // An alignment made while clk_dac is stopped enters SCHEDULE with dac_lost set, as if clk_dac
  // had slipped there, and the restart takes the read start from it after the DAC release.
  logic restart_ok, dac_lost;
  logic calc_dac_unlocked;

  always_ff @(posedge clk_dp) begin
    if (state == CALC && step[7])
      dac_lost <= calc_dac_unlocked && !calc_bad;
    else if (state != SCHEDULE)
      dac_lost <= 1'b0;
    else if (dac_slip)
      dac_lost <= 1'b1;
  end

  // While clk_dac is stopped the clk_ts phase tracker keeps alternating on the phase at which it
  // last locked, and the gearbox start brings clk_dac back on that phase. Its parity is
  // therefore good for a schedule in a DAC reset once clk_dac has locked since the timebase reset.
  logic dac_phase_known;

  always_ff @(posedge clk_dp) begin
    if (calc_reset)
      dac_phase_known <= 1'b0;
    else if (dac_locked_dp)
      dac_phase_known <= 1'b1;
  end

  assign dp_dac_phase_known = dac_phase_known;

  // The windows clear through the synchronized active level, up to about ten clk_ts cycles
  // after the state has left SCHEDULE. in_schedule is set and cleared with that state and
  // gates dp_start_early, so that no datapath start follows an abort. read_open is set with
  // SCHEDULE and cleared with every return to IDLE, and gates the read start in clk_dac.
  logic in_schedule, read_open;

  assign leave = !request || dp_slip || (dac_slip && !restart_ok);
  assign fail  = fire_error_dp && (state == SCHEDULE || state == ALIGNED || state == RESTART);

  always_ff @(posedge clk_dp) begin
    if (calc_reset) begin
      state           <= IDLE;
      in_schedule     <= 1'b0;
      read_open       <= 1'b0;
      step            <= '0;
      align_error_dp  <= 1'b0;
      target_low_dp   <= 1'b0;
      restart_request <= 1'b0;
      restart_ok      <= 1'b0;
    end else if (state != IDLE && (leave || fail)) begin
      state          <= IDLE;
      in_schedule    <= 1'b0;
      read_open      <= 1'b0;
      restart_ok     <= 1'b0;
      align_error_dp <= fail || dp_slip || dac_slip;
    end else begin
      step <= {step[6:0], 1'b0};
      case (state)
        IDLE:
          if (request) begin
            state          <= WAIT;
            align_error_dp <= 1'b0;
          end
        WAIT:
          if (fs_new) begin
            state         <= CALC;
            step          <= 8'd1;
            target_low_dp <= !target_ok;
          end
        CALC:
          if (step[7]) begin
            if (calc_bad) begin
              state          <= IDLE;
              align_error_dp <= 1'b1;
            end else begin
              state       <= SCHEDULE;
              in_schedule <= 1'b1;
              read_open   <= 1'b1;
            end
          end
        SCHEDULE:
          if (fired_dp && (dac_lost || dac_slip)) begin
            state           <= RESTART;
            in_schedule     <= 1'b0;
            restart_ok      <= 1'b0;
            restart_request <= !restart_request;
          end else if (fired_dp) begin
            state       <= ALIGNED;
            in_schedule <= 1'b0;
            restart_ok  <= 1'b1;
          end else if (dp_start_early) begin
            restart_ok <= 1'b1;
          end
        ALIGNED:
          if (dac_slip) begin
            state           <= RESTART;
            restart_ok      <= 1'b0;
            restart_request <= !restart_request;
          end
        RESTART:
          if (restart_ack_dp == restart_request) begin
            state      <= ALIGNED;
            restart_ok <= 1'b1;
          end
        default: begin
          state       <= IDLE;
          in_schedule <= 1'b0;
          read_open   <= 1'b0;
          restart_ok  <= 1'b0;
        end
      endcase
    end
  end

  assign in_wait     = state == WAIT;
  assign dp_armed       = in_wait;
  assign dp_align_error = align_error_dp;
  assign in_aligned  = state == ALIGNED;

  always_ff @(posedge clk_dp)
    active <= !calc_reset && (state == SCHEDULE || state == ALIGNED || state == RESTART);

  assign dp_active = active;

  always_ff @(posedge clk_dp)
    dp_dac_wait <= !calc_reset && (dac_lost || state == RESTART);

  // compute the schedule, one add per step
  always_ff @(posedge clk_dp) begin
    if (calc_reset)
      latency_used <= '0;
    else if (state == WAIT)
      latency_used <= latency_pick;

    if (state == WAIT) begin
      frame_adjust <= offset_adjust;
      latency_add  <= latency_offset;
    end

    // Place the first bit of frame 0 at the pins. The tick is taken a clk_dp cycle after its
    // flag, so a slow route on the tick bus cannot pair the new flag with the old tick.
    if (step[0])
      first_bit <= fs_tick_dp + frame_adjust;

    // tick at which sample 0 must leave the DAC FIFO read, before the rotation
    if (step[1])
      dac_early <= first_bit + latency_add;

    // split it into a clk_dac edge and a rotation
    if (step[2])
      rotation_dp <= dac_early[1:0] - {dac_parity_dp, 1'b0};
    if (step[3])
      read_zero <= dac_early - 16'(rotation_dp);

    // Give the clk_ts match value of each window, which rises after the edge of count K - 1
    // for a clk_dac or clk_dp edge at count K, so its hit flag must be high after count K - 2.
    // The read window is K = (R0 - 4 READ_CYCLES) / 2, and dp_start_early is one clk_dp cycle
    // (6 ticks) ahead of the dp_start that the datapath acts on.
    if (step[4]) begin
      read_match <= 15'((read_zero - 16'(4 * READ_CYCLES + 2 * (MATCH_LEAD + 2))) >> 1);
      dp_match   <= 15'((read_zero - 16'(FIFO_TICKS + 6 * WRITE_CYCLES + 4 + 6 +
                                         2 * (MATCH_LEAD + 2))) >> 1);
    end

    // Both matches must lie WAIT_MIN or more clk_ts cycles ahead, and clk_dp must be locked.
    // clk_dac must be locked as well, or stopped with its phase known. Steps 5 to 7 carry this
    // check.
    read_wait         <= read_match - count_dp;
    dp_wait           <= dp_match - count_dp;
    calc_dac_unlocked <= !dac_locked_dp;
    calc_bad          <= read_wait[14:13] != 2'b00 || read_wait[12:0] < 13'(WAIT_MIN) ||
                         dp_wait[14:13] != 2'b00 || dp_wait[12:0] < 13'(WAIT_MIN) ||
                         !dp_locked_dp || (!dac_locked_dp && !dac_phase_known);
  end

  // ---------------------------------------------------------------------------
  // drift against frame 0, one measurement per frame

  // Frame F is measured against frame 0 plus 320 F ticks, modulo 4096 ticks, which holds any
  // drift the alarm can report.
  logic        tracking;
  logic [3:0]  measure;
  logic [15:0] frame_first_bit;
  logic [11:0] since_zero, frames_ticks;
  logic signed [11:0] drift_short;

  localparam logic signed [11:0] DRIFT_LIMIT = 12'(TWO_D_TICKS);

  assign tracking = active;

  always_ff @(posedge clk_dp) begin
    if (!tracking) begin
      measure      <= '0;
      frames_ticks <= '0;
      drift_short  <= '0;
    end else begin
      measure <= {measure[2:0], fs_new};
      if (measure[0]) begin
        frame_first_bit <= fs_tick_dp + offset_adjust;
        frames_ticks    <= frames_ticks + 12'(FRAME_TICKS);
      end
      if (measure[1])
        since_zero <= 12'(frame_first_bit - first_bit);
      if (measure[2])
        drift_short <= signed'(since_zero - frames_ticks);
    end
  end

  // Hold the alarm until the schedule of the next alignment is computed, so that it is still
  // set after the loss of framing that the drift caused.
  always_ff @(posedge clk_dp) begin
    if (calc_reset || (state == CALC && step[7] && !calc_bad))
      drift_alarm_dp <= 1'b0;
    else if (tracking && measure[3]
             && (drift_short >= DRIFT_LIMIT || drift_short <= -DRIFT_LIMIT))
      drift_alarm_dp <= 1'b1;
  end

  assign drift_dp = 16'(drift_short);

  always_ff @(posedge clk_dp)
    latency_dp <= 16'(latency_used) - drift_dp;

  // ---------------------------------------------------------------------------
  // receivers in clk_dp and clk_dac

  // Each far unit registers its own copy of this, so the start reaches every unit in the
  // same cycle as before and the route across the die gets a whole clk_dp period.
  // The state gate follows the window's register, so that the clk_ts side and the timed
  // window path stay as they were, and shares a LUT with the reset gate of the copies.
  logic dp_window_seen;

  always_ff @(posedge clk_dp) begin
    if (rst_dp)
      dp_window_seen <= 1'b0;
    else
      dp_window_seen <= dp_window != '0;
  end

  assign dp_start_early = dp_window_seen && in_schedule;

  // Take the window only while read_open is high, so that no read start follows an abort.
  // read_open crosses from clk_dp on a timed path of one clk_ts period and no synchronizer,
  // because a synchronizer would let the window through for two more clk_dac cycles.
  logic read_taken;

  assign read_taken = read_window != '0 && read_open;

  always_ff @(posedge clk_dac) begin
    if (rst_dac) begin
      rd_start <= 1'b0;
      rotation <= '0;
    end else begin
      rd_start <= read_taken;
      if (read_taken)
        rotation <= rotation_ts;
    end
  end

endmodule
