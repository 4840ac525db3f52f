// Timebase, DAC FIFO and DAC transmitter against the pins
`timescale 1ps / 1ps

module tb_timebase;

  localparam longint TICK = 2048;

  // unit constants of this bench; the toggle must come 128 ticks or more before
  // FIFO_READY_TICKS + 2D for the clk_dp arithmetic
  localparam int LINK_FS_TICKS    = 300;
  localparam int FIFO_READY_TICKS = 390;
  localparam int TWO_D_TICKS      = 50;
  localparam int WRITE_CYCLES     = 40;
  localparam int IO_TICKS         = 8;
  localparam int OUT_TICKS        = 8 + IO_TICKS;
  localparam int LATENCY_MIN      = FIFO_READY_TICKS + TWO_D_TICKS + 223 + OUT_TICKS + 7 + 6 +
                                    6 * WRITE_CYCLES;

  // the link path is LINK_FS_TICKS long less this fraction of a tick
  localparam longint LINK_SHORT = 700;
  // a toggle this close to a sampling edge may resolve either way
  localparam longint META_WINDOW = 60;

  localparam int SAMPLES = 900;

  logic clk_ts = 0, clk_dp = 0, clk_dac = 0;
  logic rst_ts = 1, rst_dp = 1, rst_dac = 1;

  logic        fs_toggle = 0;
  logic [1:0]  bit_offset = 0;
  logic [1:0]  delay_ui = 0;
  logic        align_request = 0;
  logic [11:0] latency_target = 12'd1000;

  logic        armed, aligned, drift_alarm, target_low, align_error;
  logic signed [15:0] drift;
  logic [15:0] latency_measured;
  logic        dp_start_early, dp_start, rd_start;
  logic [1:0]  rotation;
  logic        dp_dac_phase_known;

  logic               wr_first;
  logic signed [15:0] wr_dac [6];
  logic signed [15:0] rd_dac [4];
  logic               rd_active, fifo_error;
  logic [3:0][15:0]   tx_dac;
  logic [31:0]        clip_even, clip_odd;

  timebase #(
    .LINK_FS_TICKS(LINK_FS_TICKS), .FIFO_READY_TICKS(FIFO_READY_TICKS), .TWO_D_TICKS(TWO_D_TICKS),
    .WRITE_CYCLES(WRITE_CYCLES), .OUT_TICKS(OUT_TICKS)
  ) timebase (
    .clk_ts, .rst_ts, .clk_dp, .rst_dp, .clk_dac, .rst_dac,
    .fs_toggle, .bit_offset, .delay_ui, .align_request, .latency_target,
    .armed, .aligned, .drift_alarm, .target_low, .align_error, .drift, .latency_measured,
    .dp_start_early, .dp_dac_phase_known, .rd_start, .rotation
  );

  // registered copy, as each datapath unit takes it
  always @(posedge clk_dp)
    dp_start <= !rst_dp && dp_start_early;

  // a read start planted off the schedule, which the DAC FIFO must report
  logic planted_read = 0;

  dac_fifo dac_fifo (
    .clk_dp, .rst_dp, .wr_first, .wr_dac,
    .clk_dac, .rst_dac, .rd_start(rd_start || planted_read), .rd_dac, .rd_active, .error(fifo_error)
  );

  dac_tx dac_tx (
    .clk_dac, .rst_dac, .fifo_dac(rd_dac), .rotation, .dac_sample(tx_dac), .clip_even, .clip_odd,
    .clip_counted()
  );

  // ---------------------------------------------------------------------------
  // clocks on one half-tick grid, clk_dp and clk_dac edges on clk_ts rising edges

  int     dp_offset = 0;
  int     dac_offset = 0;
  longint step_count = 0;

  initial begin
    forever begin
      clk_ts  = (step_count % 2) == 0;
      clk_dp  = ((step_count - 2 * dp_offset) % 6 + 6) % 6 < 3;
      clk_dac = ((step_count - 2 * dac_offset) % 4 + 4) % 4 < 2;
      #(TICK);
      step_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // link: first bit of frame F at the pins at phase + 320 F ticks

  longint link_phase = 0;
  longint link_drift_per_frame = 0;
  longint drift_from = 0;
  longint frame_zero = 0;
  longint last_frame = 0;
  int     link_offset = 0;
  bit     link_running = 0;
  int     link_epoch = 0;

  function automatic longint first_bit_time(longint frame);
    return link_phase + frame * 320 * TICK +
           ((frame > drift_from) ? (frame - drift_from) * link_drift_per_frame : 0);
  endfunction

  function automatic longint toggle_time(longint frame);
    longint t, s;
    t = first_bit_time(frame) - longint'(link_offset) * TICK + LINK_FS_TICKS * TICK - LINK_SHORT +
        longint'(delay_ui) * TICK;
    s = ((t + TICK / 2) / TICK) * TICK;
    if (t > s - META_WINDOW && t < s + META_WINDOW)
      t = ($urandom % 2) ? s - 1 : s + 1;
    return t;
  endfunction

  initial begin
    longint frame, t;
    int epoch;
    forever begin
      wait (link_running);
      epoch = link_epoch;
      frame = frame_zero;
      while (link_running && epoch == link_epoch) begin
        t = toggle_time(frame);
        // wait in short steps so that a stopped link never holds a stale toggle
        while ($time < t - 2 * TICK && link_running && epoch == link_epoch)
          #(TICK);
        if (t > $time && link_running && epoch == link_epoch)
          #(t - $time);
        if (link_running && epoch == link_epoch) begin
          fs_toggle = !fs_toggle;
          last_frame = frame;
        end
        frame++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // datapath stand-in: samples m + 1 in order, first group WRITE_CYCLES after dp_start

  int     dp_cycle = -1;
  int     dp_starts = 0;
  longint write_time [SAMPLES / 6 + 8];

  always @(posedge clk_dp) begin
    if (rst_dp) begin
      dp_cycle <= -1;
    end else if (dp_start) begin
      dp_cycle  <= 1;
      dp_starts <= dp_starts + 1;
    end else if (dp_cycle >= 0) begin
      dp_cycle <= dp_cycle + 1;
    end
    if (!rst_dp && dp_cycle >= WRITE_CYCLES - 1 && dp_cycle - (WRITE_CYCLES - 1) < SAMPLES / 6 + 8)
      write_time[dp_cycle - (WRITE_CYCLES - 1)] = $time;
  end

  always_comb begin
    wr_first = dp_cycle == WRITE_CYCLES - 1;
    for (int k = 0; k < 6; k++)
      wr_dac[k] = (dp_cycle >= WRITE_CYCLES - 1 && dp_cycle - (WRITE_CYCLES - 1) < 5000) ?
                  16'((dp_cycle - (WRITE_CYCLES - 1)) * 6 + k + 1) : 16'sd0;
  end

  // ---------------------------------------------------------------------------
  // pins: the word launched at one clk_dac edge leaves from the next edge plus IO_TICKS

  longint pin_time [SAMPLES];
  longint pin_offset_min, pin_offset_max;
  longint residence_min, residence_max;
  int     order_errors;
  int     last_value;

  always @(posedge clk_dac) begin
    for (int i = 0; i < 4; i++) begin
      int value;
      value = int'(signed'(tx_dac[i]));
      if (value > 0) begin
        longint offset;
        offset = $time + (IO_TICKS + i) * TICK - longint'(value - 1) * TICK;
        if (offset < pin_offset_min) pin_offset_min = offset;
        if (offset > pin_offset_max) pin_offset_max = offset;
      end
      if (value != 0) begin
        if (value > 0 && value <= SAMPLES)
          pin_time[value - 1] = $time + (IO_TICKS + i) * TICK;
        if (value != last_value + 1)
          order_errors++;
        last_value = value;
      end else if (last_value != 0 && last_value < SAMPLES) begin
        order_errors++;
      end
    end
  end

  // residence of each sample in the DAC FIFO, write edge to read edge
  always @(posedge clk_dac) begin
    #1;
    for (int i = 0; i < 4; i++) begin
      int value;
      longint residence;
      value = int'(rd_dac[i]);
      if (value > 0 && value <= SAMPLES) begin
        residence = ($time - 1) - write_time[(value - 1) / 6];
        if (residence < residence_min) residence_min = residence;
        if (residence > residence_max) residence_max = residence;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // datapath starts after the alignment state has left SCHEDULE, and DAC FIFO error rises

  localparam int SCHEDULE = 3;

  int late_starts = 0;
  int fifo_error_rises = 0;

  always @(posedge clk_dp)
    if (!rst_dp && dp_start_early && int'(timebase.state) != SCHEDULE)
      late_starts++;

  always @(posedge fifo_error) fifo_error_rises++;

  // ---------------------------------------------------------------------------
  // checks

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic clear_records();
    for (int m = 0; m < SAMPLES; m++)
      pin_time[m] = -1;
    pin_offset_min = 64'h7fffffffffff;
    pin_offset_max = -64'h7fffffffffff;
    residence_min = 64'h7fffffff;
    residence_max = -1;
    order_errors  = 0;
    last_value    = 0;
  endtask

  task automatic wait_ts(input int cycles);
    repeat (cycles) @(posedge clk_ts);
  endtask

  // drop the request, stop the link and start it again on the next frame
  task automatic realign_link();
    align_request = 0;
    wait_ts(10);
    link_running = 0;
    link_epoch++;
    align_request = 1;
    wait (armed);
    wait_ts(2);
    frame_zero = ($time + 40 * TICK - link_phase) / (320 * TICK) + 1;
    link_running = 1;
  endtask

  // reset every domain, release in a random order, arm and start the link
  task automatic arm_alignment(input int target);
    longint t_ready;
    link_running = 0;
    link_epoch++;
    align_request = 0;
    rst_ts = 1; rst_dp = 1; rst_dac = 1;
    link_offset = $urandom % 4;
    bit_offset = 2'(link_offset);
    delay_ui = 2'($urandom % 2);
    latency_target = 12'(target);
    #(longint'($urandom % 40 + 10) * TICK);
    clear_records();
    fork
      begin #(longint'($urandom % 30) * TICK); @(posedge clk_ts); rst_ts = 0; end
      begin #(longint'($urandom % 30) * TICK); @(posedge clk_dp); rst_dp = 0; end
      begin #(longint'($urandom % 30) * TICK); @(posedge clk_dac); rst_dac = 0; end
    join
    wait_ts(20 + $urandom % 20);
    align_request = 1;
    wait (armed);
    wait_ts(2);

    // frame 0 is the first frame whose toggle comes after the timebase is armed
    t_ready = $time + 40 * TICK;
    frame_zero = (t_ready - link_phase) / (320 * TICK) + 1;
    link_running = 1;
  endtask

  // align once and return the latency error in ps
  task automatic align_once(input int target, output longint error_ps, output bit ok);
    arm_alignment(target);

    fork : wait_align
      begin wait (aligned); end
      begin wait (align_error); end
      begin #(longint'(target + 1200) * TICK * 2); end
    join_any
    disable wait_align;

    // run until the samples of interest have reached the pins
    #(longint'(SAMPLES + 64) * TICK);
    ok = aligned && !align_error && !fifo_error && pin_time[223] >= 0;
    error_ps = pin_time[223] - first_bit_time(frame_zero) - longint'(timebase.latency_used) * TICK;
  endtask

  // wait for the next frame start toggle and its measurement, give the drift expected
  task automatic next_measurement(output int expected);
    logic level;
    level = fs_toggle;
    wait (fs_toggle != level);
    wait_ts(60);
    expected = int'((first_bit_time(last_frame) - link_phase - last_frame * 320 * TICK) / TICK);
  endtask

  // ---------------------------------------------------------------------------
  // start windows after an abort
  // The alignment is aborted in SCHEDULE, by a dropped request or by a datapath reset (a slip),
  // from 16 clk_ts cycles before a window's match to 4 after it. The abort takes effect at the
  // clk_dp edge at which the state reads IDLE, and no window may be taken after that edge. A
  // window taken by that edge itself is counted apart and not judged, because the clk_ts side
  // cannot learn of the abort before it.

  bit     debug = 0;
  int     at_edge = 0;
  real    dp_fire_time = -1.0;
  real    read_fire_time = -1.0;

  always @(posedge dp_start_early) dp_fire_time = $realtime;
  always @(posedge rd_start) read_fire_time = $realtime;

  task automatic abort_run(input int cause, input int window, input int early, output int late,
                           output bit placed);
    logic [14:0] match;
    real cause_time, abort_time;
    late = 0;
    placed = 1'b0;
    arm_alignment(LATENCY_MIN + 100 + int'($urandom % 300));
    fork : wait_schedule
      begin wait (int'(timebase.state) == 3); end
      begin wait_ts(8000); end
    join_any
    disable wait_schedule;
    if (int'(timebase.state) != 3) return;

    // meet the match of the chosen window, early clk_ts cycles ahead
    match = 15'((window == 0 ? timebase.dp_match : timebase.read_match) - 15'(early));
    fork : wait_match
      begin
        do @(posedge clk_ts); while (timebase.count_late != match);
      end
      begin wait_ts(16000); end
    join_any
    disable wait_match;
    if (timebase.count_late != match || int'(timebase.state) != 3) return;
    #(TICK / 2);
    dp_fire_time = -1.0;
    read_fire_time = -1.0;
    cause_time = $realtime;
    if (cause == 0) align_request = 0;
    else rst_dp = 1;
    wait (int'(timebase.state) == 0);
    abort_time = $realtime;
    placed = 1'b1;
    wait_ts(80);
    if (dp_fire_time > abort_time) late++;
    if (read_fire_time > abort_time) late++;
    if (dp_fire_time == abort_time || read_fire_time == abort_time) at_edge++;
    if (late > 0 || dp_fire_time == abort_time || read_fire_time == abort_time || debug)
      $display("  abort by %s %0d clk_ts cycles before the %s match: state IDLE %.1f ns after the cause, dp_start_early %s, rd_start %s",
               cause == 0 ? "a dropped request" : "a datapath reset", early,
               window == 0 ? "dp_start" : "read", (abort_time - cause_time) / 1000.0,
               dp_fire_time < 0.0 ? "not taken" : $sformatf("taken %.1f ns after the abort", (dp_fire_time - abort_time) / 1000.0),
               read_fire_time < 0.0 ? "not taken" : $sformatf("taken %.1f ns after the abort", (read_fire_time - abort_time) / 1000.0));
    rst_dp = 0;
  endtask

  task automatic abort_sweep();
    int late, late_runs, runs, unplaced;
    bit placed;
    late_runs = 0;
    runs = 0;
    unplaced = 0;
    for (int cause = 0; cause < 2; cause++)
      for (int window = 0; window < 2; window++)
        for (int early = 16; early >= -4; early--) begin
          abort_run(cause, window, early, late, placed);
          runs++;
          if (!placed) unplaced++;
          if (late > 0) late_runs++;
        end
    $display("aborts: %0d runs, %0d not placed, %0d with a window taken after the abort, %0d at its edge",
             runs, unplaced, late_runs, at_edge);
    check(unplaced == 0, $sformatf("every abort placed in SCHEDULE before its match (%0d not)", unplaced));
    check(late_runs == 0, $sformatf("no start window taken after an abort (%0d of %0d runs)", late_runs, runs));
  endtask

  // ---------------------------------------------------------------------------
  // an alignment aborted after the dp_start hand-over, between two alignments
  // The first alignment leaves the read side on its schedule. The second is aborted after its
  // dp_start, so its run is written without a read start. The third must place its read side
  // with no sample of its run ahead of sample 0 at the pins and no DAC FIFO error.

  int read_starts = 0;

  always @(posedge rd_start) read_starts++;

  // request the next alignment on a running bench and judge sample 223 at the pins
  task automatic align_next(output bit clean, output int rises, output longint error_ps);
    int rises_before;
    rises_before = fifo_error_rises;
    align_request = 1;
    wait (armed);
    wait_ts(2);
    frame_zero = ($time + 40 * TICK - link_phase) / (320 * TICK) + 1;
    link_running = 1;
    fork : wait_next
      begin wait (aligned); end
      begin wait (align_error); end
      begin wait_ts(3000); end
    join_any
    disable wait_next;
    #(longint'(SAMPLES + 64) * TICK);
    rises = fifo_error_rises - rises_before;
    error_ps = pin_time[223] - first_bit_time(frame_zero) - longint'(timebase.latency_used) * TICK;
    clean = aligned && !align_error && !fifo_error && rises == 0 && order_errors == 0 &&
            pin_time[223] >= 0 &&
            error_ps >= -LINK_SHORT - META_WINDOW && error_ps <= TICK - LINK_SHORT + META_WINDOW;
  endtask

  task automatic handover_abort_run(input int target, input int shift, input int after, output bit ok);
    longint first_error, error_ps;
    bit     first_ok, handed, third_ok;
    int     starts, reads, rises, leaked;

    align_once(target, first_error, first_ok);

    // realign and drop the request after dp_start, before the read match
    realign_link();
    starts = dp_starts;
    for (int i = 0; i < 4000 && dp_starts == starts; i++)
      @(posedge clk_ts);
    handed = dp_starts != starts;
    reads = read_starts;
    clear_records();
    wait_ts(after);
    align_request = 0;
    wait_ts(200);
    link_running = 0;
    link_epoch++;
    handed = handed && read_starts == reads && dp_cycle > WRITE_CYCLES;

    // no sample of the aborted run may reach the pins
    leaked = 0;
    for (int m = 0; m < SAMPLES; m++)
      if (pin_time[m] >= 0) leaked++;

    // Move the third schedule by whole clk_dac cycles, so that the old read side meets the
    // third run's first rows at another row, phase and lap.
    clear_records();
    latency_target = 12'(target + 4 * shift);
    align_next(third_ok, rises, error_ps);
    ok = first_ok && handed && leaked == 0 && third_ok;
    if (!ok || debug)
      $display("  abort %0d clk_ts cycles after the hand-over, target %0d and %0d: first %0s, aborted run %0s with %0d samples at the pins, third %0s, %0d order errors, %0d DAC FIFO error rises, latency error %0d ps",
               after, target, target + 4 * shift, first_ok ? "aligned" : "not aligned",
               handed ? "written without a read start" : "not as planned", leaked,
               aligned && !align_error ? "aligned" : "not aligned", order_errors,
               rises, error_ps);
  endtask

  // Keep the counts at module level. A count local to this task read 0 after its loop in
  // the Verilator 5.046 build.
  int handover_runs = 0, handover_bad = 0;

  task automatic handover_sweep();
    bit clean;
    for (int build = 0; build < 3; build++) begin
      dp_offset  = build;
      dac_offset = build % 2;
      for (int k = 0; k < 18; k++) begin
        link_phase = longint'(k % 4) * TICK + 515;
        handover_abort_run(LATENCY_MIN + 150 + build, k, 10 + (7 * k) % 90, clean);
        handover_runs++;
        if (!clean) handover_bad++;
      end
    end
    $display("aborts after the hand-over: %0d runs, %0d with a sample of the aborted run at the pins, an early sample, an error or a misplaced third alignment",
             handover_runs, handover_bad);
    check(handover_runs == 54 && handover_bad == 0,
          $sformatf("third alignment clean after an abort after the hand-over (%0d of %0d runs not)",
                    handover_bad, handover_runs));
  endtask

  // ---------------------------------------------------------------------------
  // an alignment that ends while a DAC restart waits
  // A DAC reset in ALIGNED leaves a restart request that clk_ts serves once clk_dac locks
  // again. A dropped request, a datapath reset or a timebase reset then ends the alignment
  // before the DAC domain is released. The next alignment must place its own read start, so
  // sample 223 must leave the pins at the target latency, in order and with no DAC FIFO error.

  localparam string CAUSES [3] = '{"a dropped request", "a datapath reset", "a timebase reset"};

  task automatic restart_abort_run(input int cause, input bit dac_first, input int target,
                                   output bit ok);
    longint first_error, error_ps;
    bit     first_ok, waiting, second_ok;
    int     rises;

    align_once(target, first_error, first_ok);

    // stop clk_dac's toggle and wait for the RESTART state
    @(posedge clk_dac);
    rst_dac = 1;
    fork : wait_restart_state
      begin wait (int'(timebase.state) == 5); end
      begin wait_ts(200); end
    join_any
    disable wait_restart_state;
    waiting = int'(timebase.state) == 5;
    wait_ts(20 + $urandom % 40);

    // end the alignment as the link, datapath or timebase reset does
    case (cause)
      0: align_request = 0;
      1: rst_dp = 1;
      default: rst_ts = 1;
    endcase
    wait_ts(30 + $urandom % 30);
    align_request = 0;
    link_running = 0;
    link_epoch++;

    // release the resets, the DAC domain first or last
    if (dac_first) begin
      @(posedge clk_dac); rst_dac = 0;
      wait_ts(20 + $urandom % 20);
    end
    @(posedge clk_ts); rst_ts = 0;
    @(posedge clk_dp); rst_dp = 0;
    wait_ts(20 + $urandom % 20);
    if (!dac_first) begin
      @(posedge clk_dac); rst_dac = 0;
    end

    // align again on the next frame
    clear_records();
    wait_ts(20);
    align_next(second_ok, rises, error_ps);
    ok = first_ok && waiting && second_ok;
    if (!ok || debug)
      $display("  abort by %s in RESTART, DAC released %s: first %0s, restart state %0s, second %0s, %0d order errors, %0d DAC FIFO error rises, sample 223 %0s, latency error %0d ps",
               CAUSES[cause], dac_first ? "first" : "last", first_ok ? "aligned" : "not aligned",
               waiting ? "reached" : "not reached", aligned && !align_error ? "aligned" : "not aligned",
               order_errors, rises, pin_time[223] >= 0 ? "at the pins" : "missing",
               error_ps);
  endtask

  int restart_abort_runs = 0, restart_abort_bad = 0;

  task automatic restart_abort_sweep();
    bit clean;
    for (int build = 0; build < 3; build++) begin
      dp_offset  = build;
      dac_offset = build % 2;
      for (int k = 0; k < 12; k++) begin
        link_phase = longint'(k % 4) * TICK + 301;
        restart_abort_run(k % 3, k >= 6, LATENCY_MIN + 120 + 3 * k, clean);
        restart_abort_runs++;
        if (!clean) restart_abort_bad++;
      end
    end
    $display("aborts during a DAC restart: %0d runs, %0d with a misplaced or silent next alignment",
             restart_abort_runs, restart_abort_bad);
    check(restart_abort_runs == 36 && restart_abort_bad == 0,
          $sformatf("next alignment placed after an abort during a DAC restart (%0d of %0d runs not)",
                    restart_abort_bad, restart_abort_runs));
  endtask

  // ---------------------------------------------------------------------------
  // an alignment made while the DAC domain is held in reset
  // The DAC domain is reset in ALIGNED, the alignment ends as a link reset ends it, and the link
  // realigns with the DAC domain still held. That alignment must schedule the datapath with no
  // error, and the DAC release, from before the dp_start match to well after the read window,
  // must place the read side on its schedule. No second alignment and no fire error may follow,
  // and dp_dac_phase_known must stay high throughout.

  int armed_rises = 0, align_error_rises = 0, fire_error_rises = 0;
  int phase_unknown_cycles = 0, phase_known_cycles = 0;

  always @(posedge armed) armed_rises++;
  always @(posedge align_error) align_error_rises++;
  always @(posedge timebase.fire_error) fire_error_rises++;
  always @(posedge clk_dp) begin
    if (dp_dac_phase_known) phase_known_cycles++;
    else phase_unknown_cycles++;
  end

  task automatic held_dac_run(input int target, input int release_after, output bit ok);
    longint first_error, error_ps;
    bit     first_ok, scheduled;
    int     arms, errors, fires, rises, unknown;

    align_once(target, first_error, first_ok);
    unknown = phase_unknown_cycles;

    // hold the DAC domain, then drop the request and stop the link
    @(posedge clk_dac);
    rst_dac = 1;
    wait_ts(40 + $urandom % 40);
    align_request = 0;
    wait_ts(10);
    link_running = 0;
    link_epoch++;
    wait_ts(20);

    // realign on the next frame with the DAC domain still held
    arms = armed_rises;
    errors = align_error_rises;
    fires = fire_error_rises;
    rises = fifo_error_rises;
    align_request = 1;
    wait (armed);
    wait_ts(2);
    frame_zero = ($time + 40 * TICK - link_phase) / (320 * TICK) + 1;
    link_running = 1;
    fork : wait_held_schedule
      begin wait (int'(timebase.state) == SCHEDULE); end
      begin wait_ts(4000); end
    join_any
    disable wait_held_schedule;
    scheduled = int'(timebase.state) == SCHEDULE;

    // release the DAC domain and judge the read side once it has restarted
    wait_ts(release_after);
    @(posedge clk_dac);
    rst_dac = 0;
    fork : wait_held_aligned
      begin wait (aligned); end
      begin wait (align_error); end
      begin wait_ts(4000); end
    join_any
    disable wait_held_aligned;
    clear_records();
    wait_ts(800);
    error_ps = pin_offset_min + 223 * TICK - first_bit_time(frame_zero) -
               longint'(timebase.latency_used) * TICK;
    ok = first_ok && scheduled && aligned && !align_error && !fifo_error &&
         armed_rises == arms + 1 && align_error_rises == errors && fire_error_rises == fires &&
         fifo_error_rises == rises && phase_unknown_cycles == unknown &&
         pin_offset_min == pin_offset_max &&
         error_ps >= -LINK_SHORT - META_WINDOW && error_ps <= TICK - LINK_SHORT + META_WINDOW;
    if (!ok || debug)
      $display("  DAC released %0d clk_ts cycles after SCHEDULE: first %0s, schedule %0s, %0s, %0d alignments, %0d align errors, %0d fire errors, %0d DAC FIFO error rises, clk_dac phase unknown for %0d clk_dp cycles, pin offsets %0d..%0d ps, latency error %0d ps",
               release_after, first_ok ? "aligned" : "not aligned",
               scheduled ? "reached" : "not reached",
               aligned && !align_error ? "aligned" : "not aligned", armed_rises - arms,
               align_error_rises - errors, fire_error_rises - fires, fifo_error_rises - rises,
               phase_unknown_cycles - unknown, pin_offset_min, pin_offset_max, error_ps);
  endtask

  int held_runs = 0, held_bad = 0;

  task automatic held_dac_sweep();
    bit clean;
    for (int build = 0; build < 3; build++) begin
      dp_offset  = build;
      dac_offset = build % 2;
      for (int k = 0; k < 12; k++) begin
        link_phase = longint'(k % 4) * TICK + 613;
        held_dac_run(LATENCY_MIN + 130 + 3 * k, k < 10 ? 24 * k : 700 + 1800 * (k - 10), clean);
        held_runs++;
        if (!clean) held_bad++;
      end
    end
    $display("alignments while the DAC domain is held: %0d runs, %0d with an error, a second alignment or a misplaced read side",
             held_runs, held_bad);
    check(held_runs == 36 && held_bad == 0,
          $sformatf("alignment while the DAC domain is held, read side placed at its release (%0d of %0d runs not)",
                    held_bad, held_runs));
  endtask

  // After a timebase reset with the DAC domain held, the clk_dac parity is not known, so the
  // alignment still ends in align_error and dp_dac_phase_known stays low. Once the DAC domain
  // is released, dp_dac_phase_known rises after the clk_dac lock and the next alignment aligns.
  task automatic held_dac_unknown_phase(output bit refused, output int known_early,
                                        output int known_after, output bit ok);
    longint error_ps;
    int     rises, known;
    link_running = 0;
    link_epoch++;
    align_request = 0;
    rst_ts = 1; rst_dp = 1; rst_dac = 1;
    latency_target = 12'(LATENCY_MIN + 140);
    wait_ts(40);
    @(posedge clk_ts); rst_ts = 0;
    known = phase_known_cycles;
    @(posedge clk_dp); rst_dp = 0;
    wait_ts(30);
    align_request = 1;
    wait (armed);
    wait_ts(2);
    frame_zero = ($time + 40 * TICK - link_phase) / (320 * TICK) + 1;
    link_running = 1;
    fork : wait_refused
      begin wait (aligned); end
      begin wait (align_error); end
      begin wait_ts(4000); end
    join_any
    disable wait_refused;
    refused = align_error && !aligned;
    align_request = 0;
    wait_ts(10);
    link_running = 0;
    link_epoch++;

    // count the clk_dp cycles from the timebase release with the phase taken as known
    @(posedge clk_dac);
    known_early = phase_known_cycles - known;
    rst_dac = 0;

    // measure the rise after the DAC release, which must follow the clk_dac lock
    known_after = -1;
    for (int k = 0; k < 200 && known_after == -1; k++) begin
      @(posedge clk_ts);
      if (dp_dac_phase_known) known_after = timebase.dac_locked ? k : -2;
    end
    wait_ts(40);
    clear_records();
    align_next(ok, rises, error_ps);
  endtask

  // align as align_once, but drop the request ahead clk_ts cycles before the late count reaches
  // the dp_start match
  task automatic abort_at(input int ahead);
    link_running = 0;
    link_epoch++;
    align_request = 0;
    rst_ts = 1; rst_dp = 1; rst_dac = 1;
    link_offset = $urandom % 4;
    bit_offset = 2'(link_offset);
    delay_ui = 0;
    latency_target = 12'(LATENCY_MIN + 100);
    #(longint'($urandom % 40 + 10) * TICK);
    clear_records();
    @(posedge clk_ts); rst_ts = 0;
    @(posedge clk_dp); rst_dp = 0;
    @(posedge clk_dac); rst_dac = 0;
    wait_ts(30);
    dp_starts = 0;
    align_request = 1;
    wait (armed);
    wait_ts(2);
    frame_zero = ($time + 40 * TICK - link_phase) / (320 * TICK) + 1;
    link_running = 1;
    fork : wait_schedule
      begin wait (int'(timebase.state) == SCHEDULE); end
      begin wait_ts(4000); end
    join_any
    disable wait_schedule;
    check(int'(timebase.state) == SCHEDULE, $sformatf("%0d cycles ahead: schedule reached", ahead));
    wait (timebase.count_late == 15'(timebase.dp_match - 15'(ahead)));
    align_request = 0;
    wait_ts(200);
    link_running = 0;
    link_epoch++;
  endtask

  longint error_ps, low_ps, high_ps, all_low, all_high;
  bit     ok;
  int     phases, runs;

  initial begin
    $display("timebase bench: tick %0d ps, latency minimum %0d ticks", TICK, LATENCY_MIN);
    if ($test$plusargs("aborts")) begin
      dp_offset = 1;
      dac_offset = 1;
      link_phase = 777;
      abort_sweep();
      handover_sweep();
      restart_abort_sweep();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    all_low  = 64'h7fffffff;
    all_high = -64'h7fffffff;

    // sweep the link phase over one clk_link period for three clock builds
    phases = 64;
    runs   = 4;
    if ($test$plusargs("debug")) begin
      debug = 1;
      phases = 1;
      runs = 1;
    end
    for (int build = 0; build < 3; build++) begin
      int worst_spread;
      dp_offset  = build;
      dac_offset = build % 2;
      worst_spread = 0;
      for (int p = 0; p < phases; p++) begin
        link_phase = longint'(p) * 4 * TICK / phases + 37;
        low_ps  = 64'h7fffffff;
        high_ps = -64'h7fffffff;
        for (int r = 0; r < runs; r++) begin
          align_once(LATENCY_MIN + int'($urandom % 600), error_ps, ok);
          check(ok, $sformatf("build %0d phase %0d run %0d aligned without error", build, p, r));
          check(order_errors == 0, $sformatf("build %0d phase %0d run %0d samples in order", build, p, r));
          check(residence_min >= 4 * TICK && residence_max <= 14 * TICK,
                $sformatf("build %0d phase %0d residence %0d..%0d ps", build, p, residence_min, residence_max));
          check(dp_starts == 1, "one dp_start per alignment");
          dp_starts = 0;
          if (debug)
            $display("  phase %0d run %0d offset %0d rotation %0d error %0d ps", p, r, link_offset,
                     rotation, error_ps);
          if (error_ps < low_ps) low_ps = error_ps;
          if (error_ps > high_ps) high_ps = error_ps;
        end
        if (high_ps - low_ps > worst_spread) worst_spread = int'(high_ps - low_ps);
        if (low_ps < all_low) all_low = low_ps;
        if (high_ps > all_high) all_high = high_ps;
        check(high_ps - low_ps <= TICK,
              $sformatf("build %0d phase %0d spread %0d ps within one tick", build, p, high_ps - low_ps));
      end
      $display("build %0d (clk_dp offset %0d, clk_dac offset %0d): %0d phases x %0d resets, worst spread %0d ps",
               build, dp_offset, dac_offset, phases, runs, worst_spread);
    end
    $display("latency error over all phases: %0d to %0d ps (tick %0d ps)", all_low, all_high, TICK);
    check(all_high - all_low <= TICK + 2 * META_WINDOW, "latency error over all phases within one tick");
    check(all_low >= -LINK_SHORT - META_WINDOW && all_high <= TICK - LINK_SHORT + META_WINDOW,
          "latency error sits where the link constant puts it");

    // a target below the minimum is raised to it
    dp_offset = 1; dac_offset = 0;
    link_phase = 1234;
    align_once(LATENCY_MIN - 40, error_ps, ok);
    check(ok && target_low && timebase.latency_used == LATENCY_MIN, "low target raised to the minimum");
    check(error_ps >= -LINK_SHORT - META_WINDOW && error_ps <= TICK, "low target latency placed");
    $display("low target: latency used %0d, error %0d ps", timebase.latency_used, error_ps);

    // drift of the link after alignment is measured and raises the alarm beyond 2D
    begin
      int expected;
      align_once(LATENCY_MIN + 100, error_ps, ok);
      check(ok && drift_alarm == 0 && drift >= -1 && drift <= 1, "no drift while the link phase holds");
      check(latency_measured == timebase.latency_used - 16'(drift), "measured latency follows the drift");
      drift_from = last_frame + 1;
      link_drift_per_frame = 3 * TICK;
      for (int f = 0; f < 30; f++) begin
        next_measurement(expected);
        check(drift >= expected - 1 && drift <= expected + 1,
              $sformatf("drift %0d ticks against %0d", drift, expected));
        check(drift_alarm == (expected >= TWO_D_TICKS + 1) || expected == TWO_D_TICKS ||
              expected == TWO_D_TICKS - 1, $sformatf("alarm %0d at drift %0d", drift_alarm, expected));
        check(latency_measured == timebase.latency_used - 16'(drift), "measured latency follows the drift");
      end
      $display("drift +3 ticks per frame: reported %0d ticks, alarm %0d", drift, drift_alarm);
      link_drift_per_frame = 0;
    end

    // a slow drift the other way stays below the alarm until it passes 2D
    begin
      int expected;
      align_once(LATENCY_MIN + 100, error_ps, ok);
      drift_from = last_frame + 1;
      link_drift_per_frame = -2 * TICK;
      for (int f = 0; f < 30; f++) begin
        next_measurement(expected);
        check(drift >= expected - 1 && drift <= expected + 1,
              $sformatf("drift %0d ticks against %0d", drift, expected));
        if (expected > -TWO_D_TICKS + 1)
          check(!drift_alarm, $sformatf("no alarm at drift %0d", expected));
        if (expected < -TWO_D_TICKS - 1)
          check(drift_alarm, $sformatf("alarm at drift %0d", expected));
      end
      $display("drift -2 ticks per frame: reported %0d ticks, alarm %0d", drift, drift_alarm);
      link_drift_per_frame = 0;
    end

    // a reset of the DAC domain alone restarts the read side on the old schedule
    begin
      longint offset_before;
      align_once(LATENCY_MIN + 200, error_ps, ok);
      check(ok && pin_offset_min == pin_offset_max, "aligned, one pin offset before the DAC reset");
      offset_before = pin_offset_min;
      @(posedge clk_dac);
      rst_dac = 1;
      wait_ts(37);
      @(posedge clk_dac);
      rst_dac = 0;
      fork : wait_restart
        begin wait (aligned); end
        begin wait_ts(2000); end
      join_any
      disable wait_restart;
      check(aligned && !align_error && !fifo_error, "aligned again after the DAC reset");
      clear_records();
      wait_ts(800);
      check(pin_offset_min == offset_before && pin_offset_max == offset_before,
            $sformatf("pin offset after the DAC restart %0d..%0d against %0d", pin_offset_min,
                      pin_offset_max, offset_before));
      check(!fifo_error, "no DAC FIFO error after the restart");
    end

    // alignments while the DAC domain is held in reset
    held_dac_sweep();
    begin
      bit refused, realigned;
      int known_early, known_after;
      dp_offset = 2; dac_offset = 1;
      link_phase = 901;
      held_dac_unknown_phase(refused, known_early, known_after, realigned);
      check(refused, "alignment refused after a timebase reset with the DAC domain held");
      check(known_early == 0,
            $sformatf("clk_dac phase unknown from the timebase release to the DAC release (known in %0d clk_dp cycles)",
                      known_early));
      check(known_after >= 0 && known_after <= 40,
            $sformatf("clk_dac phase known 0 to 40 clk_ts cycles after the DAC release, and after the lock (%0d)",
                      known_after));
      check(realigned, "aligned after the DAC release that follows");
      $display("timebase reset with the DAC domain held: alignment %0s, clk_dac phase known in %0d clk_dp cycles before the DAC release and %0s after it, then %0s",
               refused ? "refused" : "not refused", known_early,
               known_after >= 0 ? $sformatf("%0d clk_ts cycles", known_after) :
               known_after == -1 ? "not within 200 clk_ts cycles" : "before the clk_dac lock",
               realigned ? "aligned" : "not aligned");
    end

    // a second alignment without a reset takes the next armed frame, and the old read side
    // meets the new run's first rows without an error
    begin
      int rises, realigned;
      rises = fifo_error_rises;
      realigned = 0;
      for (int build = 0; build < 3; build++) begin
        dp_offset  = build;
        dac_offset = build % 2;
        for (int p = 0; p < 8; p++) begin
          link_phase = longint'(p) * 4 * TICK / 8 + 411;
          align_once(LATENCY_MIN + 150 + 3 * p, error_ps, ok);
          align_request = 0;
          wait_ts(10);
          link_running = 0;
          link_epoch++;
          clear_records();
          align_request = 1;
          wait (armed);
          wait_ts(2);
          frame_zero = ($time + 40 * TICK - link_phase) / (320 * TICK) + 1;
          link_running = 1;
          wait_ts(3000);
          check(aligned && !align_error && !fifo_error,
                $sformatf("build %0d phase %0d realigned without a reset", build, p));
          error_ps = pin_time[223] - first_bit_time(frame_zero) - longint'(timebase.latency_used) * TICK;
          check(error_ps >= -LINK_SHORT - META_WINDOW && error_ps <= TICK - LINK_SHORT + META_WINDOW,
                $sformatf("build %0d phase %0d realigned latency error %0d ps", build, p, error_ps));
          realigned++;
        end
      end
      $display("realignment without a reset: %0d runs, %0d DAC FIFO error rises", realigned,
               fifo_error_rises - rises);
      check(fifo_error_rises == rises, "no DAC FIFO error while a new run replaces the old");
    end

    // An alignment aborted between the dp_start and the read start leaves the read side on the
    // old schedule while the write side starts a new run. The read side must stop and send
    // zeros, and the next alignment must complete with the error clear.
    begin
      int errors, stopped, realigned, nonzero_stale;
      errors = 0;
      stopped = 0;
      realigned = 0;
      nonzero_stale = 0;
      for (int build = 0; build < 3; build++) begin
        dp_offset  = build;
        dac_offset = build % 2;
        for (int p = 0; p < 4; p++) begin
          int rises;
          link_phase = longint'(p) * TICK + 523;
          align_once(LATENCY_MIN + 120 + 5 * p, error_ps, ok);

          // realign, and drop the request 20 clk_dp cycles after the dp_start
          realign_link();
          dp_starts = 0;
          fork : wait_start
            begin wait (dp_starts == 1); end
            begin wait_ts(6000); end
          join_any
          disable wait_start;
          repeat (20) @(posedge clk_dp);
          align_request = 0;
          wait_ts(10);
          link_running = 0;
          link_epoch++;

          // from the new run's first write on, the read side must be stopped
          wait_ts(6 * WRITE_CYCLES);
          if (!rd_active) stopped++;
          repeat (200) begin
            @(negedge clk_dac);
            for (int i = 0; i < 4; i++) if (rd_dac[i] != 0) nonzero_stale++;
          end
          if (fifo_error) errors++;

          // align again on the same link; its read start clears the error
          rises = fifo_error_rises;
          clear_records();
          align_request = 1;
          wait (armed);
          wait_ts(2);
          frame_zero = ($time + 40 * TICK - link_phase) / (320 * TICK) + 1;
          link_running = 1;
          wait_ts(3000);
          if (aligned && !align_error && pin_time[223] >= 0 && !fifo_error
              && fifo_error_rises == rises)
            realigned++;
        end
      end
      $display("abort after the dp_start: %0d of 12 read sides stopped, error set in %0d, %0d non-zero samples from them, %0d of 12 realigned with the error clear",
               stopped, errors, nonzero_stale, realigned);
      check(stopped == 12 && errors == 0, "read side stopped without an error after an alignment aborted between dp_start and read start");
      check(nonzero_stale == 0, "zeros from the read side on the old schedule");
      check(realigned == 12, "aligned again after the aborted alignment, with the error cleared and not raised again");
    end

    // an off-schedule read start breaks the lap tags and sets the error
    begin
      int rises;
      rises = fifo_error_rises;
      wait_ts(100);
      @(posedge clk_dac iff dac_fifo.rd_phase == 0 && !dac_fifo.rd_row && dac_fifo.rd_lap == 1);
      repeat (9) @(negedge clk_dac);
      planted_read = 1;
      @(negedge clk_dac);
      planted_read = 0;
      wait_ts(80);
      check(fifo_error && fifo_error_rises == rises + 1, $sformatf("DAC FIFO error after a read start off the schedule (error %0d, %0d rises)", fifo_error, fifo_error_rises - rises));
    end

    // drop the request around the dp_start match; a start may come before the abort, never after
    begin
      int started, stopped;
      started = 0;
      stopped = 0;
      late_starts = 0;
      dp_offset = 2; dac_offset = 1;
      for (int ahead = -8; ahead <= 24; ahead++) begin
        abort_at(ahead);
        if (dp_starts != 0) started++;
        else stopped++;
        dp_starts = 0;
      end
      $display("abort sweep: %0d runs started the datapath before the abort, %0d did not, %0d late starts",
               started, stopped, late_starts);
      check(late_starts == 0, "no datapath start after the alignment state has left SCHEDULE");
      check(started > 0 && stopped > 0, "the abort sweep crosses the dp_start window");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
