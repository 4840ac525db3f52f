// Top-level testbench
`timescale 1ps / 1fs

// Probes into the image, for the alignment frame, the commit request and the reset releases
`ifndef DUT_TIMEBASE
  `define DUT_TIMEBASE u_dut.u_timebase
`endif
`ifndef DUT_DP_CONTROL
  `define DUT_DP_CONTROL u_dut.u_dp_control
`endif

module tb_top;
  localparam int  LANES = 20;
  localparam real TICK_PS = 1.0e6 / 491.52;
  localparam real REF_PS = 1.0e6 / 122.88;
  localparam int  FRAME_TICKS = 320;
  localparam int  LOSS_BUDGET_TICKS = 983;
  localparam int  RAMP_SETTLE_TICKS = 256;
  localparam int  RESTART_RAMP_TICKS = 128;
  localparam int  MAX_PINS = 1 << 21;
  localparam int  REF_WORDS = 1 << 24;
  localparam int  MAX_ALIGN = 32;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endfunction

  function automatic string us(input real t);
    return $sformatf("%.3f us", t / 1.0e6);
  endfunction

  // ---------------------------------------------------------------------------
  // pins and the image

  logic refclk = 1'b0;
  logic rst_n = 1'b0;
  // the supervisor's board reset, forced by the control domain reset
  bit   board_reset_forced = 1'b0;
  logic spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic trig_in = 1'b0;
  logic [3:0] status;
  logic link_clk;
  logic [LANES-1:0] link_d;
  logic [15:0] dac_d;
  logic dac_dci;

  initial begin
    for (longint half = 1; ; half++) begin
      #(half * REF_PS / 2.0 - $realtime);
      refclk = !refclk;
    end
  end

  ifagg_top u_dut (
    .refclk   (refclk),
    .rst_n    (rst_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .trig_in  (trig_in),
    .status   (status),
    .link_clk (link_clk),
    .link_d   (link_d),
    .dac_d    (dac_d),
    .dac_dci  (dac_dci)
  );

  spi_master u_host (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  link_driver #(.LANES(LANES)) u_link (
    .link_clk (link_clk),
    .link_d   (link_d)
  );

  dac_capture u_capture (
    .dac_d   (dac_d),
    .dac_dci (dac_dci)
  );

`ifdef RESET_MONITOR
  reset_monitor u_reset_monitor ();
`endif

  // ---------------------------------------------------------------------------
  // test plan, written by run_top.py

  string  link_path, spi_path;
  string  commit_path = "";
  longint commit_write_tick = 0;
  int     commit_period = 0;
  int     gain_slots [$];
  longint gain_rounds [$];
  int     link_cycles = 0;
  longint link_ticks = 0;
  int     latency = 0;
  int     ramp_samples = 0;
  real    link_phase_ps = 0.0;
  int     build_expected = -1;

  typedef struct {
    longint first_bit;
    longint dac0;
    int     samples;
    int     align_low;
    int     align_high;
  } segment_t;

  typedef struct {
    string  rule;
    longint from_tick;
    longint to_tick;
    int     segment;
  } interval_t;

  typedef struct {
    longint fault;
    longint zero_from;
    longint declared;
    string  kind;
  } loss_t;

  // RESET values of a reset in the order written, each held for its entry of holds, then 0
  localparam int MAX_RESET_STEPS = 4;

  typedef struct {
    int     domain;
    longint at_tick;
    longint hold_ticks;
    int     address;
    string  recovery;
    bit     commit;
    bit     pin;
    int     values [MAX_RESET_STEPS];
    longint holds [MAX_RESET_STEPS];
    int     steps;
    bit     read_in_reset;
    bit     error_read;
    bit     release_read;
    real    after_start_low_ps;
    real    after_start_high_ps;
    bit     link_once;
  } reset_t;

  typedef struct {
    longint at_tick;
    int     address;
    int     data;
    longint period;
  } plan_write_t;

  plan_write_t plan_writes [$];

  typedef struct {
    longint      at_tick;
    logic [31:0] set_mask;
    logic [31:0] clear_mask;
  } error_read_t;

  typedef struct {
    longint at_tick;
    int     address;
    int     count;
    int     old_gain;
    int     new_gain;
  } plan_read_t;

  plan_read_t plan_reads [$];

  typedef struct {
    int     tap;
    int     source;
    int     pretrigger;
    longint arm_tick;
    longint trigger_tick;
    int     head_rows;
    int     tail_rows;
  } capture_plan_t;

  segment_t  segments [$];
  interval_t intervals [$];
  loss_t     losses [$];
  reset_t    resets [$];
  int        phase_base [int];
  int        realign_base [int];
  int        realign_first [int];
  int        realign_count [int];
  logic [15:0] references [REF_WORDS];
  int        ref_used = 0;

  task automatic load_reference(input string path, input int count, output int base);
    if (ref_used + count > REF_WORDS) $fatal(1, "reference memory full");
    base = ref_used;
    $readmemh(path, references, base, base + count - 1);
    ref_used += count;
  endtask

  task automatic read_plan(input string path);
    int fd, code;
    string key;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open plan %s", path);
    forever begin
      code = $fscanf(fd, "%s", key);
      if (code != 1 || key == "end") break;
      case (key)
        "link": code = $fscanf(fd, "%s %d %d", link_path, link_cycles, link_ticks);
        "spi": code = $fscanf(fd, "%s", spi_path);
        "latency": code = $fscanf(fd, "%d", latency);
        "ramp_samples": code = $fscanf(fd, "%d", ramp_samples);
        "build": code = $fscanf(fd, "%d", build_expected);
        "block_length": code = $fscanf(fd, "%d", block_length);
        "link_phase": begin
          int ps;
          code = $fscanf(fd, "%d", ps);
          link_phase_ps = real'(ps);
        end
        "segment": begin
          segment_t segment;
          int index;
          code = $fscanf(fd, "%d %d %d %d %d %d", index, segment.first_bit, segment.dac0,
                         segment.samples, segment.align_low, segment.align_high);
          if (index != segments.size()) $fatal(1, "plan: segments out of order");
          segments.push_back(segment);
        end
        "reference": begin
          int index, phase, base;
          string file;
          code = $fscanf(fd, "%d %d %s", index, phase, file);
          load_reference(file, segments[index].samples, base);
          phase_base[10 * index + phase] = base;
        end
        "realign": begin
          int index, frame, base, first, count;
          string file;
          code = $fscanf(fd, "%d %d %d %d %s", index, frame, first, count, file);
          load_reference(file, count, base);
          realign_base[1000 * index + frame] = base;
          realign_first[1000 * index + frame] = first;
          realign_count[1000 * index + frame] = count;
        end
        "check": begin
          interval_t interval;
          code = $fscanf(fd, "%s %d %d %d", interval.rule, interval.from_tick, interval.to_tick,
                         interval.segment);
          intervals.push_back(interval);
        end
        "loss": begin
          loss_t loss;
          code = $fscanf(fd, "%s %d %d %d", loss.kind, loss.fault, loss.zero_from, loss.declared);
          losses.push_back(loss);
        end
        "wander": begin
          int amplitude, period_ns, phase_mrad, hold_tick;
          code = $fscanf(fd, "%d %d %d %d", amplitude, period_ns, phase_mrad, hold_tick);
          u_link.wander_amplitude_ps = real'(amplitude);
          u_link.wander_period_ps = 1000.0 * real'(period_ns);
          u_link.wander_phase = real'(phase_mrad) / 1000.0;
          u_link.hold_ticks = hold_tick;
        end
        "drift": begin
          int ppb;
          code = $fscanf(fd, "%d", ppb);
          u_link.drift_ppm = real'(ppb) / 1000.0;
        end
        "skew": begin
          int lane, ps;
          code = $fscanf(fd, "%d %d", lane, ps);
          u_link.lane_skew_ps[lane] = real'(ps);
        end
        "restart_shift": begin
          int ps;
          code = $fscanf(fd, "%d", ps);
          u_link.restart_shift_ps = real'(ps);
        end
        "preroll": code = $fscanf(fd, "%d", u_link.preroll_ticks);
        "runt": begin
          int on;
          code = $fscanf(fd, "%d", on);
          u_link.runt = on != 0;
        end
        "drift_window": code = $fscanf(fd, "%d %d", u_link.drift_start_ticks, u_link.drift_stop_ticks);
        "drift_restart": code = $fscanf(fd, "%d", u_link.restart_drift_ticks);
        "error_read": begin
          error_read_t item;
          code = $fscanf(fd, "%d %h %h", item.at_tick, item.set_mask, item.clear_mask);
          error_reads.push_back(item);
        end
        "error_end": begin
          code = $fscanf(fd, "%h %h", error_end_set, error_end_clear);
          error_end_planned = 1'b1;
        end
        "framing_losses_max": code = $fscanf(fd, "%d", framing_losses_max);
        "alarm_from_ramp_up": code = $fscanf(fd, "%d", alarm_from_ramp_up);
        "abort_check": code = $fscanf(fd, "%d", abort_check);
        "word_order_probe": code = $fscanf(fd, "%d", word_order_probe);
        "fifo_fault": code = $fscanf(fd, "%s", fifo_fault_expected);
        "divider_phase": code = $fscanf(fd, "%d", divider_phase_expected);
        "write": begin
          plan_write_t item;
          code = $fscanf(fd, "%d %h %h", item.at_tick, item.address, item.data);
          item.period = -1;
          plan_writes.push_back(item);
        end
        "mode_write": begin
          plan_write_t item;
          code = $fscanf(fd, "%d %h %h %d", item.at_tick, item.address, item.data, item.period);
          plan_writes.push_back(item);
        end
        "read_gain": begin
          plan_read_t item;
          code = $fscanf(fd, "%d %h %d %d %d", item.at_tick, item.address, item.count, item.old_gain,
                         item.new_gain);
          plan_reads.push_back(item);
        end
        "commit": code = $fscanf(fd, "%s %d %d", commit_path, commit_write_tick, commit_period);
        "gainslot": begin
          int slot;
          code = $fscanf(fd, "%d", slot);
          gain_slots.push_back(slot);
        end
        "gainround": begin
          longint tick;
          code = $fscanf(fd, "%d", tick);
          gain_rounds.push_back(tick);
        end
        "reset": begin
          reset_t item;
          code = $fscanf(fd, "%d %d %d %h %s", item.domain, item.at_tick, item.hold_ticks,
                         item.address, item.recovery);
          item.commit = 1'b0;
          item.pin = 1'b0;
          item.values[0] = 1 << item.domain;
          item.holds[0] = item.hold_ticks;
          item.steps = 1;
          item.read_in_reset = 1'b1;
          item.error_read = 1'b1;
          item.release_read = 1'b1;
          item.after_start_low_ps = 0.0;
          item.after_start_high_ps = -1.0;
          item.link_once = 1'b0;
          resets.push_back(item);
        end
        "reset_write": begin
          int index, value;
          code = $fscanf(fd, "%d %d", index, value);
          resets[index].values[0] = value;
        end
        "reset_step": begin
          int index, value;
          longint hold;
          code = $fscanf(fd, "%d %d %d", index, value, hold);
          if (resets[index].steps == MAX_RESET_STEPS) $fatal(1, "plan: more than %0d RESET writes", MAX_RESET_STEPS);
          resets[index].values[resets[index].steps] = value;
          resets[index].holds[resets[index].steps] = hold;
          resets[index].steps++;
        end
        "reset_accesses": begin
          int index, read_in_reset, error_read, release_read;
          code = $fscanf(fd, "%d %d %d %d", index, read_in_reset, error_read, release_read);
          resets[index].read_in_reset = read_in_reset != 0;
          resets[index].error_read = error_read != 0;
          resets[index].release_read = release_read != 0;
        end
        "reset_link_once": begin
          int index;
          code = $fscanf(fd, "%d", index);
          resets[index].link_once = 1'b1;
        end
        "reset_after_start": begin
          int index, low_ns, high_ns;
          code = $fscanf(fd, "%d %d %d", index, low_ns, high_ns);
          resets[index].after_start_low_ps = 1000.0 * real'(low_ns);
          resets[index].after_start_high_ps = 1000.0 * real'(high_ns);
        end
        "control_in_commit": code = $fscanf(fd, "%d", control_in_commit);
        "reset_pin": begin
          int index;
          code = $fscanf(fd, "%d", index);
          resets[index].pin = 1'b1;
        end
        "reset_commit": begin
          int index;
          code = $fscanf(fd, "%d", index);
          resets[index].commit = 1'b1;
        end
        "capture_ref": begin
          int phase, tap, count;
          string file;
          code = $fscanf(fd, "%d %d %d %s", phase, tap, count, file);
          load_capture_ref(phase, tap, file, count);
        end
        "capture": begin
          capture_plan_t item;
          code = $fscanf(fd, "%d %d %d %d %d %d %d", item.tap, item.source, item.pretrigger,
                         item.arm_tick, item.trigger_tick, item.head_rows, item.tail_rows);
          capture_plans.push_back(item);
        end
        "statistics": begin
          int phase, value;
          string name;
          code = $fscanf(fd, "%d %s %d", phase, name, value);
          stats_expected[$sformatf("%0d %s", phase, name)] = value;
          stats_planned = 1'b1;
        end
        "energy_window": begin
          int phase, value;
          code = $fscanf(fd, "%d %d", phase, value);
          if (!stats_window_count.exists(phase)) stats_window_count[phase] = 0;
          stats_windows[100000 * phase + stats_window_count[phase]] = value;
          stats_window_count[phase]++;
        end
        "energy_sample": code = $fscanf(fd, "%d %d", energy_first_tick, energy_last_tick);
        default: $fatal(1, "plan: unknown key %s", key);
      endcase
      if (code <= 0) $fatal(1, "plan: cannot parse the line of %s", key);
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------------------
  // alignment probe
  // The timebase takes the next frame start while it is armed, computes from it the tick T0
  // at which that frame's first bit reached the pins (first_bit), and starts period 0 on
  // that frame. Its ticks are numbered 2c at the rising clk_ts edge after which count reads c.

  typedef struct {
    real    time_ps;
    int     segment;
    int     frame;
    real    error_ticks;
    real    toggle_ticks;
    real    origin_ps;
    int     base;
    int     first;
    int     count;
    string  source;
    real    first_ps;
    bit     dac_held;
  } alignment_t;

  alignment_t alignments [$];
  int  alignment_shift [int];
  real axis_origin = 0.0;
  bit  link_started = 1'b0;

  always @(negedge u_dut.clk_ts) begin
    if (link_started && `DUT_TIMEBASE.armed && `DUT_TIMEBASE.fs_seen)
      fork
        note_alignment($realtime);
      join_none
  end

  task automatic note_alignment(input real t_seen);
    alignment_t entry;
    longint approx, frame_tick;
    int segment, frame;
    logic [15:0] first_bit, tick_now;
    real t_first;
    bit dac_held;
    dac_held = u_dut.rst_dac === 1'b1;

    // read T0 once the timebase has computed it on clk_dp, and place it in time
    repeat (40) @(negedge u_dut.clk_ts);
    first_bit = `DUT_TIMEBASE.first_bit;
    tick_now = 16'({`DUT_TIMEBASE.count, 1'b0});
    t_first = $realtime - TICK_PS + real'(signed'(16'(first_bit - tick_now))) * TICK_PS;

    // the frame whose first bit on lane 0 is nearest to T0
    approx = u_link.link_tick(t_first);
    segment = 0;
    foreach (segments[index]) if (segments[index].first_bit <= approx + FRAME_TICKS / 2) segment = index;
    frame = int'((approx - segments[segment].first_bit + FRAME_TICKS / 2) / FRAME_TICKS);
    if (frame < 0) frame = 0;
    frame_tick = segments[segment].first_bit + FRAME_TICKS * frame;
    entry.time_ps = t_seen;
    entry.segment = segment;
    entry.frame = frame;
    entry.error_ticks = (t_first - u_link.tick_time(frame_tick)) / TICK_PS;
    entry.toggle_ticks = (t_seen - u_link.tick_time(frame_tick)) / TICK_PS;
    entry.origin_ps = u_link.tick_time(frame_tick) - real'(frame_tick) * TICK_PS;
    entry.base = -1;
    entry.first = 0;
    entry.count = segments[segment].samples;
    entry.source = "none";
    entry.first_ps = t_first;
    entry.dac_held = dac_held;

    // the first alignment of a segment uses the model's file of its phase
    if (frame >= segments[segment].align_low && frame <= segments[segment].align_high
        && !segment_aligned(segment)) begin
      entry.base = phase_base[10 * segment + (5 * frame) % 6];
      entry.source = $sformatf("phase %0d file", (5 * frame) % 6);
    end else if (realign_base.exists(1000 * segment + frame)) begin
      entry.base = realign_base[1000 * segment + frame];
      entry.first = realign_first[1000 * segment + frame];
      entry.count = realign_count[1000 * segment + frame];
      entry.source = $sformatf("realignment file of frame %0d", frame);
    end
    axis_origin = entry.origin_ps;
    alignments.push_back(entry);
    $display("[%s] timebase aligned on segment %0d frame %0d: its T0 is %.2f ticks from the frame's first bit, the toggle came %.1f ticks after it; reference: %s%s",
             us(t_seen), segment, frame, entry.error_ticks, entry.toggle_ticks, entry.source,
             dac_held ? "; the DAC domain is held in reset" : "");
  endtask

  function automatic bit segment_aligned(input int segment);
    foreach (alignments[index]) if (alignments[index].segment == segment) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // DAC pins on the link tick axis

  int  pins [MAX_PINS];
  int  pin_alignment [MAX_PINS];
  real offset_low [MAX_ALIGN];
  real offset_high [MAX_ALIGN];
  int  out_of_range = 0;
  bit  pins_closed = 1'b0;
  int  closed_nonzero = 0;
  int  duplicates = 0;
  int  nonzero = 0;
  real first_live_ps = -1.0;
  int  pre_link_nonzero = 0;

  initial begin
    foreach (pins[index]) begin
      pins[index] = -1;
      pin_alignment[index] = -1;
    end
    foreach (offset_low[index]) begin
      offset_low[index] = 1.0;
      offset_high[index] = -1.0;
    end
  end

  // A realignment moves the tick axis by the drift since the last one, so at the switch a few
  // ticks are skipped or taken twice. Those are marked, and must fall where the output is zero.
  localparam int SKIPPED = -2;
  longint last_pin_tick = -1;
  int     overlap_nonzero = 0;
  int     overlapped = 0;
  int     skipped = 0;

  always begin
    @(u_capture.sampled);
    while (u_capture.values.size() > 0) begin
      real edge_time, position, fraction;
      longint tick;
      logic [15:0] value;
      int current;
      edge_time = u_capture.edge_times.pop_front();
      value = u_capture.values.pop_front();
      position = (edge_time - axis_origin) / TICK_PS;
      tick = longint'(position);
      fraction = position - real'(tick);
      dump_sample(tick, value);
      current = alignments.size() - 1;
      if (value != 0) nonzero++;
      if (value != 0 && link_started && first_live_ps < 0.0) first_live_ps = edge_time;
      if (pins_closed) begin
        if (value != 0) closed_nonzero++;
      end else if (!link_started || tick < 0) begin
        if (value != 0) pre_link_nonzero++;
      end else if (tick >= MAX_PINS) begin
        out_of_range++;
      end else if (last_pin_tick >= 0 && tick <= last_pin_tick && current >= 0
                   && pin_alignment[last_pin_tick] != current) begin
        overlapped++;
        if (value != 0) overlap_nonzero++;
      end else begin
        if (pins[tick] >= 0) duplicates++;

        // An alignment made while the DAC domain was held lies inside the gap of the stopped
        // DAC clock, so that gap stays missing and is not taken for a skip of the axis.
        if (last_pin_tick >= 0 && tick > last_pin_tick + 1 && pin_alignment[last_pin_tick] != current
            && !(current >= 0 && alignments[current].dac_held))
          for (longint gap = last_pin_tick + 1; gap < tick; gap++) begin
            pins[gap] = SKIPPED;
            skipped++;
          end
        pins[tick] = int'(value);
        pin_alignment[tick] = current;
        last_pin_tick = tick;
        if (current >= 0 && current < MAX_ALIGN) begin
          if (fraction < offset_low[current]) offset_low[current] = fraction;
          if (fraction > offset_high[current]) offset_high[current] = fraction;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // status pins and domain resets, as events on the tick axis

  typedef struct {
    real   time_ps;
    string what;
  } event_t;

  event_t events [$];

  function automatic void note(input string what);
    event_t entry;
    entry.time_ps = $realtime;
    entry.what = what;
    events.push_back(entry);
    if (link_started)
      $display("[%s] tick %0d: %s", us($realtime), u_link.nominal_tick($realtime), what);
    else
      $display("[%s] %s", us($realtime), what);
  endfunction

  typedef struct {
    real time_ps;
    int  pin;
    bit  level;
  } pin_edge_t;

  pin_edge_t pin_edges [$];

  function automatic void note_pin(input int pin, input logic level, input string what);
    pin_edge_t entry;
    entry.time_ps = $realtime;
    entry.pin = pin;
    entry.level = level === 1'b1;
    pin_edges.push_back(entry);
    note($sformatf("status[%0d] %s %b", pin, what, level));
  endfunction

  always @(status[0]) note_pin(0, status[0], "PLL lock");
  always @(status[1]) note_pin(1, status[1], "all lanes in frame");
  always @(status[2]) note_pin(2, status[2], "output active");
  always @(status[3]) note_pin(3, status[3], "alarm");

  real reset_rise [5];
  real reset_fall [5];
  real ctl_reset_fall = -1.0;
  initial foreach (reset_rise[index]) begin
    reset_rise[index] = -1.0;
    reset_fall[index] = -1.0;
  end

  always @(posedge u_dut.rst_link) reset_rise[0] = $realtime;
  always @(negedge u_dut.rst_link) reset_fall[0] = $realtime;
  always @(posedge u_dut.rst_dp)   reset_rise[1] = $realtime;
  always @(negedge u_dut.rst_dp)   reset_fall[1] = $realtime;
  always @(posedge u_dut.rst_dac)  reset_rise[2] = $realtime;
  always @(negedge u_dut.rst_dac)  reset_fall[2] = $realtime;
  always @(posedge u_dut.rst_ts)   reset_rise[3] = $realtime;
  always @(negedge u_dut.rst_ts)   reset_fall[3] = $realtime;
  always @(negedge u_dut.rst_ctl)  ctl_reset_fall = $realtime;
  always @(posedge u_dut.rst_ctl)  reset_rise[4] = $realtime;
  always @(negedge u_dut.rst_ctl)  reset_fall[4] = $realtime;

  // ---------------------------------------------------------------------------
  // register access

  // A read-back time-out sets ERROR[2] during the read that returns 0xDEAD0000, and a write of
  // that bit to ERROR clears it. The status pin check needs these times.
  real error_set_ps = -1.0;
  real error_seen_ps = -1.0;
  real error_clear_ps = -1.0;
  real link_start_ps = -1.0;
  real stream_end_ps = -1.0;

  task automatic read_register(input logic [14:0] address, output logic [31:0] data);
    real start;
    start = $realtime;
    u_host.read(address, data);
    if (data === 32'hDEAD_0000 && error_set_ps < 0.0) begin
      error_set_ps = start;
      error_seen_ps = $realtime;
    end
  endtask

  // A slot FIFO underflow sets ERROR[4], a DAC FIFO lap error ERROR[5] and a write into the
  // full slot FIFO while it is open ERROR[7] (Interface, ERROR), and each holds the alarm until
  // the host clears the bit. ERROR[6] has no probe, so a case that sets it without an underflow
  // or an overflow fails the alarm check.
  // Each source keeps the times of its events, a burst counting once per microsecond, and the
  // times of the host's writes of its bit.
  localparam int UNDERFLOW = 0;
  localparam int LAP_ERROR = 1;
  localparam int OVERFLOW  = 2;

  string fault_names [3] = '{"slot FIFO underflow", "DAC FIFO lap error", "slot FIFO overflow"};
  int    fault_bits [3] = '{4, 5, 7};

  typedef struct {
    int  source;
    real time_ps;
  } fault_record_t;

  fault_record_t fault_events [$];
  fault_record_t fault_clears [$];
  real           fault_last [3] = '{-1.0, -1.0, -1.0};

  function automatic void note_fault(input int source);
    fault_record_t entry;
    if (fault_last[source] < 0.0 || $realtime - fault_last[source] > 1.0e6) begin
      entry.source = source;
      entry.time_ps = $realtime;
      fault_events.push_back(entry);
      note($sformatf("%s, ERROR[%0d]", fault_names[source], fault_bits[source]));
    end
    fault_last[source] = $realtime;
  endfunction

  // the bit of a source at time t: an event after the last write of the bit, and after since
  function automatic bit fault_bit(input int source, input real t, input real since);
    real last_event, last_clear;
    last_event = -1.0;
    last_clear = -1.0;
    foreach (fault_events[index])
      if (fault_events[index].source == source && fault_events[index].time_ps <= t
          && fault_events[index].time_ps > since)
        last_event = fault_events[index].time_ps;
    foreach (fault_clears[index])
      if (fault_clears[index].source == source && fault_clears[index].time_ps <= t)
        last_clear = fault_clears[index].time_ps;
    return last_event >= 0.0 && last_event > last_clear;
  endfunction

  real underflow_ps = -1.0;

  always @(posedge u_dut.dac_fifo_error) note_fault(LAP_ERROR);

  always @(posedge u_dut.clk_dp)
    if (u_dut.fifo_rd_underflow === 1'b1) begin
      if (underflow_ps < 0.0) underflow_ps = $realtime;
      note_fault(UNDERFLOW);
    end

  // The overflow probe decodes the write from the slot FIFO's own signals, so that it follows
  // the interface's rule and not the flag under test.
  always @(posedge u_dut.clk_link)
    if (u_dut.u_slot_fifo.wr_en === 1'b1 && u_dut.u_slot_fifo.wr_open === 1'b1
        && u_dut.u_slot_fifo.full === 1'b1 && u_dut.u_slot_fifo.rst_link === 1'b0
        && u_dut.u_slot_fifo.rd_reset_link === 1'b0)
      note_fault(OVERFLOW);

  task automatic write_register(input logic [14:0] address, input logic [31:0] data);
    u_host.write(address, data);
    if (address == 15'h0010 && data[2] && error_set_ps >= 0.0) error_clear_ps = $realtime;
    foreach (fault_bits[source])
      if (address == 15'h0010 && data[fault_bits[source]]) begin
        fault_record_t entry;
        entry.source = source;
        entry.time_ps = $realtime;
        fault_clears.push_back(entry);
      end
  endtask

  // run the register script: w address data, c address control (commit and wait)
  task automatic configure(input string path);
    int fd, code, writes;
    string op;
    int address, data;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    writes = 0;
    forever begin
      code = $fscanf(fd, "%s %h %h", op, address, data);
      if (code != 3) break;
      case (op)
        "w": begin
          write_register(15'(address), data);
          writes++;
          if (writes % 25 == 0) $display("[%s] spi: %0d writes", us($realtime), writes);
        end
        "c": commit(data, writes);
        default: $fatal(1, "spi script: unknown operation %s", op);
      endcase
    end
    $fclose(fd);
  endtask

  logic [31:0] control_value = 32'h0;

  task automatic commit(input logic [31:0] control, input int writes);
    logic [31:0] value;
    real start;
    int polls;
    $display("[%s] spi: %0d writes done, commit requested", us($realtime), writes);
    control_write_ps = $realtime;
    control_value = control;
    write_register(15'h0002, control | 32'h1);
    start = $realtime;
    poll_commit(value, polls);
    check(!value[0], $sformatf("commit completes, CONTROL[0] low after %0d polls, %s", polls,
                               us($realtime - start)));

    // gains valid after the first commit in manual gain mode only
    read_register(15'h0003, value);
    check(value[8] == control[1], $sformatf("STATUS[8] gains valid reads %0d after the first commit in %0s gain mode",
                                           value[8], control[1] ? "manual" : "automatic"));
  endtask

  // read CONTROL until bit 0 falls, for at most the longest commit, and note the start of the
  // last read that found the commit pending
  real pending_read_ps = -1.0;

  task automatic poll_commit(output logic [31:0] value, output int polls);
    real start, read_start;
    start = $realtime;
    polls = 0;
    do begin
      read_start = $realtime;
      read_register(15'h0002, value);
      if (value[0]) pending_read_ps = read_start;
      polls++;
    end while (value[0] && $realtime - start < commit_limit_ps);
  endtask

  // ---------------------------------------------------------------------------
  // datapath schedule and commit request, counted in clk_dp cycles

  localparam int SUPERFRAME_CYCLES = 32;
  localparam int PERIOD_CYCLES = 11;
  localparam int PERIODS_PER_FRAME = 5;
  localparam int BUILD_PERIODS = 700;
  localparam int REQUEST_MARGIN = 3;
  localparam int BLOCK_UNIT_PERIODS = 1024;
  localparam int APPLY_PERIODS = 1024;
  localparam real PERIOD_PS = real'(FRAME_TICKS / PERIODS_PER_FRAME) * TICK_PS;

  // Allow the longest commit of automatic gain mode in every case. A request whose builder ends
  // one period after a block end waits for the next block and the update 1024 periods after
  // it, which is 700 + 1024 BL + 1024 periods from the request. One period more covers the
  // crossings both ways, and two SPI transactions the CONTROL write and the last poll.
  int  block_length = 3;
  real commit_limit_ps = 0.0;

  task automatic set_commit_limit();
    real limit_us;
    commit_limit_ps = real'(BUILD_PERIODS + BLOCK_UNIT_PERIODS * block_length + APPLY_PERIODS + 1)
                      * PERIOD_PS + 2.0 * u_host.transfer_ps;
    if ($value$plusargs("commit_limit_us=%f", limit_us)) begin
      commit_limit_ps = limit_us * 1.0e6;
      $display("  planted error: commit limit of %s (+commit_limit_us)", us(commit_limit_ps));
    end
    $display("  commit limit %s at BLOCK_LENGTH %0d", us(commit_limit_ps), block_length);
  endtask

  longint dp_cycle = 0;
  real    dp_edge_ps = 0.0;
  longint dp_start_cycle = -1;
  real    dp_start_ps = 0.0;
  longint request_cycles [$];
  real    request_times [$];
  longint swap_cycles [$];
  real    swap_times [$];
  real    control_write_ps = -1.0;

  always @(posedge u_dut.clk_dp) begin
    dp_cycle++;
    dp_edge_ps = $realtime;
  end

  // Sample the probes half a cycle after the edge, so the flops behind them have settled.
  always @(negedge u_dut.clk_dp) begin
    if (u_dut.dp_start_ramp === 1'b1) begin
      dp_start_cycle = dp_cycle;
      dp_start_ps = dp_edge_ps;
    end
    if (`DUT_DP_CONTROL.commit_request === 1'b1) begin
      request_cycles.push_back(dp_cycle);
      request_times.push_back(dp_edge_ps);
    end
    if (`DUT_DP_CONTROL.bank_swap === 1'b1) begin
      swap_cycles.push_back(dp_cycle);
      swap_times.push_back(dp_edge_ps);
    end
  end

  // first cycle of datapath period k after dp_start
  function automatic longint period_start(input longint k);
    return dp_start_cycle + SUPERFRAME_CYCLES * (k / 3) + PERIOD_CYCLES * (k % 3);
  endfunction

  // datapath period holding a cycle, and the cycle's offset in it
  function automatic void period_of(input longint cycle, output longint period, output int offset,
                                    output int length);
    longint since;
    int     position;
    since = cycle - dp_start_cycle;
    position = int'(since % SUPERFRAME_CYCLES);
    period = 3 * (since / SUPERFRAME_CYCLES) + (position < 11 ? 0 : position < 22 ? 1 : 2);
    offset = position - PERIOD_CYCLES * int'(period % 3);
    length = period % 3 == 2 ? SUPERFRAME_CYCLES - 2 * PERIOD_CYCLES : PERIOD_CYCLES;
  endfunction

  // first commit request seen after a time, or -1
  function automatic int request_after(input real t);
    foreach (request_times[index]) if (request_times[index] >= t) return index;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // configuration commit in mid-traffic
  // The commit rule counts whole periods from the first period that starts after the request
  // has reached clk_dp. The CONTROL write is timed so that the request arrives in the middle of
  // the period before the planned one, which leaves room for the crossing's spread of a few
  // cycles, and the request probe then shows where it arrived.

  int     commit_shift = 0;
  int     request_aim = 5;
  int     commit_alignment = -1;
  longint commit_planned = -1;
  real    commit_control_ps = -1.0;
  bit     commit_placed = 1'b0;

  task automatic midtraffic_commit();
    int fd, code, writes, first;
    string op;
    int address, data;
    logic [31:0] control, value;
    real delay, cycle_ps, start;
    bit placed;
    longint target, datapath_period;
    int polls;

    if (!$value$plusargs("commit_period_shift=%d", commit_shift)) commit_shift = 0;
    if (!$value$plusargs("commit_aim=%d", request_aim)) request_aim = 5;
    if (u_link.tick_time(commit_write_tick) > $realtime)
      #(u_link.tick_time(commit_write_tick) - $realtime);
    claim_spi();
    note("host starts the shadow writes of the second configuration");

    // write the shadow registers that change
    fd = $fopen(commit_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", commit_path);
    writes = 0;
    control = 32'h0;
    forever begin
      code = $fscanf(fd, "%s %h %h", op, address, data);
      if (code != 3) break;
      case (op)
        "w": begin
          write_register(15'(address), data);
          writes++;
        end
        "c": control = data;
        default: $fatal(1, "commit script: unknown operation %s", op);
      endcase
    end
    $fclose(fd);
    release_spi();
    note($sformatf("%0d shadow writes done", writes));

    // find the request period in datapath periods of the current alignment
    commit_alignment = alignments.size() - 1;
    first = request_after(control_write_ps);
    if (commit_alignment < 0 || dp_start_cycle < 0 || dp_start_ps < alignments[commit_alignment].time_ps
        || first < 0) begin
      check(1'b0, "commit not placed: no alignment, no datapath start or no request delay measured");
      return;
    end
    commit_planned = commit_period + commit_shift;
    datapath_period = commit_planned - PERIODS_PER_FRAME * alignments[commit_alignment].frame;
    delay = request_times[first] - control_write_ps;
    cycle_ps = (dp_edge_ps - dp_start_ps) / real'(dp_cycle - dp_start_cycle);
    target = period_start(datapath_period - 1) + request_aim;
    start = dp_start_ps + real'(target - dp_start_cycle) * cycle_ps - delay;
    if (commit_shift != 0 || request_aim != 5)
      $display("  commit placed %0d periods off the plan and aimed at cycle %0d (+commit_period_shift, +commit_aim)",
               commit_shift, request_aim);
    if (start < $realtime) begin
      check(1'b0, $sformatf("commit not placed: the request for period %0d would have to start %s ago",
                            commit_planned, us($realtime - start)));
      return;
    end

    claim_spi_ahead(start, "commit not placed", "the planned request", placed);
    if (!placed) return;

    // request the commit, then wait for it
    #(start - $realtime);
    commit_control_ps = $realtime;
    commit_placed = 1'b1;
    note($sformatf("CONTROL write with the commit bit, aimed at cycle %0d of datapath period %0d",
                   request_aim, datapath_period - 1));
    write_register(15'h0002, control | 32'h1);
    release_spi();
    polls = 0;
    value = 32'h1;
    while (value[0] && $realtime - commit_control_ps < commit_limit_ps) begin
      claim_spi();
      read_register(15'h0002, value);
      release_spi();
      polls++;
    end
    note($sformatf("CONTROL[0] reads %0d", value[0]));
    check(!value[0], $sformatf("mid-traffic commit completes, CONTROL[0] low after %0d polls, %s",
                               polls, us($realtime - commit_control_ps)));
  endtask

  // where the request arrived, and which period that makes the commit's
  task automatic report_commit();
    int first, offset, length, alignment_frame;
    longint period, request;
    if (!commit_placed) return;
    first = request_after(commit_control_ps);
    if (first < 0) begin
      check(1'b0, "no commit request reached clk_dp after the mid-traffic CONTROL write");
      return;
    end
    alignment_frame = alignments[commit_alignment].frame;
    period_of(request_cycles[first], period, offset, length);
    request = period + 1 + PERIODS_PER_FRAME * alignment_frame;
    $display("  commit request reached clk_dp %.1f ns after the CONTROL write began, in cycle %0d of the %0d of datapath period %0d",
             (request_times[first] - commit_control_ps) / 1000.0, offset, length, period);
    check(request == commit_planned && offset >= REQUEST_MARGIN && length - offset >= REQUEST_MARGIN,
          $sformatf("commit request %0d cycles from the nearer period start (%0d needed), so Pc is period %0d of segment 0, planned %0d",
                    offset < length - offset ? offset : length - offset, REQUEST_MARGIN, request,
                    commit_planned));

    // print the image's own switch, which only the DAC samples judge
    foreach (swap_cycles[index])
      if (swap_cycles[index] > request_cycles[first]) begin
        period_of(swap_cycles[index], period, offset, length);
        $display("  the image swapped its pulse bank in cycle %0d of segment period %0d (datapath period %0d), and the builder's %0d periods end at segment period %0d",
                 offset, period + PERIODS_PER_FRAME * alignment_frame, period, BUILD_PERIODS,
                 request + BUILD_PERIODS);
        break;
      end
  endtask

  // ---------------------------------------------------------------------------
  // gain read-back in mid-traffic
  // The host itself never lets two transactions overlap. A user that needs the host for a
  // timed access or a sequence (the mid-traffic commit, the read-back rounds, the capture and
  // statistics reads, the planned writes) also claims it here, so no other claimant can slip
  // in between. A read is logged with the datapath periods at its start and end, and
  // run_top.py compares it with the gains of the model's run for the alignment in force.

  int     gain_reads_done = 0;
  bit     spi_claimed = 1'b0;
  string  gain_log_path = "";

  task automatic claim_spi();
    while (spi_claimed) @(spi_claimed);
    spi_claimed = 1'b1;
  endtask

  // Step past the release, so that a process already waiting takes the host before the
  // releasing one can claim it again.
  task automatic release_spi();
    spi_claimed = 1'b0;
    #1;
  endtask

  // Take the SPI host 5 us ahead of start, which is longer than any read-back transaction,
  // and fail the placement if another user kept it past start.
  task automatic claim_spi_ahead(input real start, input string what, input string planned,
                                 output bit placed);
    if (start - 5.0e6 > $realtime) #(start - 5.0e6 - $realtime);
    claim_spi();
    placed = start >= $realtime;
    if (!placed) begin
      release_spi();
      check(1'b0, $sformatf("%s: the SPI host was busy until %s after %s", what,
                            us($realtime - start), planned));
    end
  endtask

  // datapath period of the current cycle under an alignment, -1 before its dp_start
  function automatic longint current_period(input int alignment);
    longint period;
    int offset, length;
    if (alignment < 0 || dp_start_cycle < 0 || dp_start_ps < alignments[alignment].time_ps)
      return -1;
    period_of(dp_cycle, period, offset, length);
    return period;
  endfunction

  // A process of its own, because with a fourth branch in the fork of the test sequence the
  // code generated by version 5.046 of the simulator split that function and lost the
  // fork's join state.
  bit gain_reads_finished = 1'b0;

  initial begin
    wait (link_started);
    if (gain_rounds.size() > 0) gain_readback();
    gain_reads_finished = 1'b1;
  end

  task automatic gain_readback();
    int fd;
    logic [31:0] value;
    if (!$value$plusargs("gain_reads=%s", gain_log_path)) $fatal(1, "gain rounds planned but no +gain_reads=");
    fd = $fopen(gain_log_path, "w");
    if (fd == 0) $fatal(1, "cannot write %s", gain_log_path);
    foreach (gain_rounds[round]) begin
      if (u_link.tick_time(gain_rounds[round]) > $realtime)
        #(u_link.tick_time(gain_rounds[round]) - $realtime);
      note($sformatf("gain read-back round %0d of %0d", round + 1, gain_rounds.size()));
      foreach (gain_slots[index]) begin
        int alignment;
        longint tick, first, last;
        claim_spi();
        alignment = alignments.size() - 1;
        tick = u_link.nominal_tick($realtime);
        first = current_period(alignment);
        read_register(15'h0180 + 15'(gain_slots[index]), value);
        last = alignments.size() - 1 == alignment ? current_period(alignment) : -2;
        release_spi();
        $fdisplay(fd, "read %0d %0d %0d %0d %0d %0d %0d %0d", tick, alignment,
                  alignment >= 0 ? alignments[alignment].segment : -1,
                  alignment >= 0 ? alignments[alignment].frame : -1, gain_slots[index], first,
                  last, value);
        gain_reads_done++;
      end
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------------------
  // manual gains read back in mid-traffic
  // Each read must return the gain before or after the commit, never 0xDEAD0000, and once the
  // new gain has been read the old one must not come back.

  // Answer time of the slot gain unit in clk_dp cycles, and reads that met threshold work,
  // printed for diagnosis. The netlist keeps neither signal.
  int  answer_cycles = -1;
  int  answer_longest = 0;
  int  answers_in_work = 0;
  bit  answer_in_work = 1'b0;

`ifdef RESET_MONITOR
  always @(posedge u_dut.clk_dp) begin
    if (u_dut.u_slot_gain.readback_request === 1'b1) begin
      answer_cycles = 0;
      answer_in_work = 1'b0;
    end else if (answer_cycles >= 0) begin
      answer_cycles++;
    end
    if (answer_cycles >= 0 && u_dut.u_slot_gain.controller.job_busy === 1'b1) answer_in_work = 1'b1;
    if (answer_cycles >= 0 && u_dut.u_slot_gain.readback_valid === 1'b1) begin
      if (plan_reads.size() > 0 && answer_cycles > answer_longest) answer_longest = answer_cycles;
      if (plan_reads.size() > 0 && answer_in_work) answers_in_work++;
      answer_cycles = -1;
    end
  end
`endif

  int  gain_plan_reads = 0;
  int  gain_plan_wrong = 0;
  int  gain_plan_timeouts = 0;
  bit  plan_reads_finished = 1'b0;

  initial begin
    wait (link_started);
    foreach (plan_reads[index]) begin
      bit switched;
      switched = 1'b0;
      if (u_link.tick_time(plan_reads[index].at_tick) > $realtime)
        #(u_link.tick_time(plan_reads[index].at_tick) - $realtime);
      note($sformatf("host reads 0x%04h %0d times", plan_reads[index].address, plan_reads[index].count));
      for (int k = 0; k < plan_reads[index].count; k++) begin
        logic [31:0] value;
        real start;
        claim_spi();
        start = $realtime;
        read_register(15'(plan_reads[index].address), value);
        release_spi();
        gain_plan_reads++;
        if (value === 32'hDEAD_0000) begin
          gain_plan_timeouts++;
          $display("  [%s] read %0d of 0x%04h timed out (0xDEAD0000)", us(start), k,
                   plan_reads[index].address);
        end else if (value === 32'(plan_reads[index].new_gain)) begin
          if (!switched) note($sformatf("read of 0x%04h starting %s returns the new gain %0d",
                                        plan_reads[index].address, us(start), value));
          switched = 1'b1;
        end else if (value !== 32'(plan_reads[index].old_gain) || switched) begin
          gain_plan_wrong++;
          $display("  [%s] read %0d of 0x%04h returns 0x%08h, gain %0d before a commit and %0d after it",
                   us(start), k, plan_reads[index].address, value, plan_reads[index].old_gain,
                   plan_reads[index].new_gain);
        end
      end
    end
    plan_reads_finished = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // domain resets through the RESET register in mid-traffic

  string domain_names [5] = '{"link", "datapath", "DAC", "timebase", "control"};

  typedef struct {
    int     domain;
    int     mask;
    longint start_tick;
    real    asserted;
    real    released;
    real    dac_released;
    real    configured;
    string  recovery;
  } reset_record_t;

  reset_record_t reset_records [$];
  real           active_again [$];

  // The datapath commits the shadow values by itself after its reset, and CONTROL[0] must read
  // 1 until that commit has switched, with shadow writes refused meanwhile.
  real dp_commit_done = -1.0;

  // the stand-in image has no such probes, and plays no reset
`ifdef RESET_MONITOR
  always @(negedge u_dut.commit_pending_dp) dp_commit_done = $realtime;
`endif

  reset_record_t restart_record;
  int            restart_address;
  int            restart_checked = 0;
  event          restart_released;

  always begin
    @(restart_released);
    restart_commit(restart_record, restart_address);
    restart_checked = reset_records.size();
  end

  task automatic restart_commit(input reset_record_t record, input int gain_address);
    logic [31:0] value, target;
    real done;
    int polls;
    read_register(15'h0002, value);
    check(value[0] === 1'b1 && dp_commit_done < record.released,
          $sformatf("CONTROL[0] reads 1 after the datapath reset while its own commit builds (0x%08h)",
                    value));

    // a shadow write with the value in force, refused while that commit is pending
    read_register(15'(gain_address - 'h40), target);
    write_register(15'(gain_address - 'h40), target);
    read_register(15'h0010, value);
    check(value[0] === 1'b1 && dp_commit_done < record.released,
          $sformatf("shadow write during the datapath's own commit refused (ERROR 0x%0h)", value));
    write_register(15'h0010, 32'h1);

    poll_commit(value, polls);
    done = $realtime;
    note($sformatf("CONTROL[0] reads 0 after %0d polls, the datapath's commit switched at %s",
                   polls, dp_commit_done > record.released ? us(dp_commit_done) : "none"));
    check(!value[0] && dp_commit_done > record.released && dp_commit_done < done,
          $sformatf("commit after the datapath reset completes only once the datapath has switched, %s after the release",
                    us(dp_commit_done - record.released)));
  endtask

  task automatic wait_reset_start(input reset_t item, output longint start_tick);
    if (u_link.tick_time(item.at_tick) > $realtime) begin
      #(u_link.tick_time(item.at_tick) - $realtime);
      start_tick = item.at_tick;
    end else begin
      start_tick = u_link.nominal_tick($realtime);
      $display("  the %s reset starts at tick %0d, after its planned tick %0d",
               domain_names[item.domain], start_tick, item.at_tick);
    end
  endtask

  // The control domain has no reset of its own. Holding the supervisor's board reset input
  // resets it alone at its source, and the host then writes the configuration again.
  // run from its own process, because Verilator 5.046 emits broken C++ for this task inside
  // the sequence's fork
  reset_t reset_item;
  event   control_reset_start;
  int     control_resets_done = 0;

  always begin
    @(control_reset_start);
    control_reset(reset_item);
    control_resets_done++;
  end

  // The link stream with the case's resets, commit and drift checks beside it. The fork runs in
  // a process of its own, because Verilator 5.046 splits the long initial block between two C++
  // functions and leaves the fork's join out of scope, also for a task that it inlines there.
  event stream_start;
  bit   stream_done = 1'b0;
  real  stream_origin;

  always begin
    @(stream_start);
    fork
      u_link.run(stream_origin);
      run_resets();
      if (commit_path != "") midtraffic_commit();
      if (fifo_fault_expected != "") drift_alarm_status();
    join
    stream_done = 1'b1;
    stream_end_ps = $realtime;
  end

  // the resets of the case in order, the control domain's through its own process
  task automatic run_resets();
    foreach (resets[index])
      if (resets[index].domain == 4) begin
        reset_item = resets[index];
        -> control_reset_start;
        wait (control_resets_done == index + 1);
      end else begin
        control_resets_done = index + 1;
        domain_reset(resets[index]);
      end
  endtask

  task automatic control_reset(input reset_t item);
    reset_record_t record;
    logic [31:0] value;
    real hold_start;
    int index;
    wait_reset_start(item, record.start_tick);

    // a write cut by the reset half way, which must be discarded
    note("RAMP_STEP write starts, control domain reset held half way through it");
    fork
      write_register(15'h000D, 32'h1234);
      begin
        #(1.5e6);
        if (item.pin) begin
          rst_n = 1'b0;
          board_reset_fall = $realtime;
          note("rst_n pulled low");
        end else begin
`ifdef RESET_MONITOR
          force u_dut.u_supervisor.board_rst = 1'b1;
          board_reset_forced = 1'b1;
          board_reset_fall = $realtime;
`endif
        end
      end
    join
    record.domain = 4;
    record.mask = 1 << 4;
    record.asserted = item.pin ? board_reset_fall : reset_rise[4];
    record.recovery = item.recovery;
    check(reset_rise[4] >= 0.0 && $realtime - reset_rise[4] < 2.0e6,
          "control reset asserted during the SPI write");
    hold_start = $realtime;
    #(real'(item.hold_ticks) * TICK_PS);
    if (item.pin) begin
      rst_n = 1'b1;
      note("rst_n released");
      report_board_reset();
    end else begin
`ifdef RESET_MONITOR
      release u_dut.u_supervisor.board_rst;
      board_reset_forced = 1'b0;
      report_board_reset();
`endif
    end
    wait (reset_fall[4] > hold_start);
    record.released = reset_fall[4];
    record.dac_released = -1.0;
    record.configured = -1.0;
    reset_records.push_back(record);
    active_again.push_back(-1.0);
    index = reset_records.size() - 1;

    // an access starting in the first clk_ctl cycle after the reset ends
    @(posedge u_dut.clk_ctl);
    read_register(15'h0000, value);
    note($sformatf("control reset released; ID read starting %.1f ns after the release returns 0x%08h",
                   ($realtime - u_host.transfer_ps - record.released) / 1000.0, value));
    check(value === 32'h1FA9_0001,
          $sformatf("ID read in the first cycle after the control reset (0x%08h)", value));
    read_register(15'h000D, value);
    check(value === 32'd64,
          $sformatf("RAMP_STEP write during the control reset discarded, reads %0d", value));

    // write the configuration again and note the last read that found its commit pending,
    // before which the image must not align
    pending_read_ps = -1.0;
    configure(spi_path);
    reset_records[index].configured = pending_read_ps;
  endtask

  // DAC and status pins while the board reset is held, from rst_n or forced in the supervisor
  // Every data pair and DCI must be low and steady, and status[0] and status[2] low, from
  // BOARD_RESET_SETTLE_PS after the reset rises until it falls.
  localparam real BOARD_RESET_SETTLE_PS = 100000.0;

  real         board_reset_fall = -1.0;
  bit          board_reset_held = 1'b0;
  int          board_reset_changes = 0;
  string       board_reset_first = "";

  function automatic void board_reset_pins(input string when);
    if (dac_d === 16'h0 && dac_dci === 1'b0 && status[0] === 1'b0 && status[2] === 1'b0) return;
    board_reset_changes++;
    if (board_reset_first == "")
      board_reset_first = $sformatf("%s dac_d 0x%04h DCI %b status %b", when, dac_d, dac_dci, status);
  endfunction

  wire board_reset_on = rst_n === 1'b0 || board_reset_forced;

  always @(posedge board_reset_on) begin
    if (link_started) begin
      #(BOARD_RESET_SETTLE_PS);
      if (board_reset_on) begin
        board_reset_held = 1'b1;
        board_reset_pins($sformatf("%s after the rise:", us(BOARD_RESET_SETTLE_PS)));
      end
    end
  end

  always @(dac_d, dac_dci, status[0], status[2])
    if (board_reset_held && board_reset_on) board_reset_pins($sformatf("at %s:", us($realtime)));

  task automatic report_board_reset();
    check(board_reset_held && board_reset_changes == 0,
          $sformatf("while the board reset is held from %s to %s, dac_d and DCI stay low and status[0] and status[2] read 0 from %s after its rise (%0d violations%s)",
                    us(board_reset_fall), us($realtime), us(BOARD_RESET_SETTLE_PS), board_reset_changes,
                    board_reset_first == "" ? "" : {", first ", board_reset_first}));
    board_reset_held = 1'b0;
    board_reset_changes = 0;
    board_reset_first = "";
  endtask

  // where a reset took hold against the datapath start before it
  real in_frame_rise_ps = -1.0;

  always @(posedge status[1]) in_frame_rise_ps = $realtime;

  task automatic check_reset_timing(input reset_t item);
    real since;
    if (item.after_start_high_ps < item.after_start_low_ps) return;
`ifndef RESET_MONITOR
    check(1'b0, "reset timing not checked: this build has no probe of the dp_start hand-over");
    return;
`endif
    since = reset_rise[item.domain] - dp_handover_ps;
    $display("  the %s reset took hold %s after the dp_start hand-over and %s after status[1] rose",
             domain_names[item.domain], us(since), us(reset_rise[item.domain] - in_frame_rise_ps));
    check(dp_handover_ps >= 0.0 && since >= item.after_start_low_ps && since <= item.after_start_high_ps,
          $sformatf("%s reset took hold %s to %s after the dp_start hand-over", domain_names[item.domain],
                    us(item.after_start_low_ps), us(item.after_start_high_ps)));
  endtask

  // STATUS read back to back while the link is free and another domain is still held
  // (link_up_once), with the time at which each read started
  localparam real STATUS_READ_PS = 4.0e6;

  real once_release [$];
  int  once_domain [$];
  real once_read_ps [$];
  bit  once_read_set [$];
  int  once_read_reset [$];

  task automatic hold_with_status_reads(input longint hold_ticks, input int index);
    real end_ps, start;
    logic [31:0] value;
    end_ps = $realtime + real'(hold_ticks) * TICK_PS;
    while ($realtime + STATUS_READ_PS < end_ps) begin
      start = $realtime;
      read_register(15'h0003, value);
      once_read_ps.push_back(start);
      once_read_set.push_back(value[2] === 1'b1);
      once_read_reset.push_back(index);
    end
    if (end_ps > $realtime) #(end_ps - $realtime);
  endtask

  // Write RESET, hold, release in steps and check each domain of the first write
  task automatic domain_reset(input reset_t item);
    reset_record_t record;
    logic [31:0] value;
    real hold_start;
    bit link_free;
    int domain, mask, once;
    domain = item.domain;
    mask = item.values[0];
    once = mask[0] ? 0 : 3;
    wait_reset_start(item, record.start_tick);
    if (mask == 1 << domain)
      note($sformatf("RESET[%0d] written, %s domain held in reset", domain, domain_names[domain]));
    else
      note($sformatf("RESET written with 0x%0h, %s domain and others held in reset", mask,
                     domain_names[domain]));
    write_register(15'h0004, 32'(mask));
    record.domain = domain;
    record.mask = mask;
    record.asserted = reset_rise[domain];
    record.recovery = item.recovery;
    for (int other = 0; other < 4; other++)
      if (mask[other])
        check(reset_rise[other] >= 0.0 && $realtime - reset_rise[other] < 2.0e6,
              $sformatf("%s reset asserted by the RESET write", domain_names[other]));
    check_reset_timing(item);

    // an access to the domain while it is held in reset
    if (item.read_in_reset) begin
      read_register(15'(item.address), value);
      check(value === 32'h0,
            $sformatf("read 0x%04h while the %s domain is held in reset returns its reset value 0 (0x%08h)",
                      item.address, domain_names[domain], value));
    end
    if (mask[2]) check(dac_d === 16'h0, "DAC pins at zero while the DAC domain is in reset");
    if (item.commit) begin
      write_register(15'h0002, control_value | 32'h1);
      read_register(15'h0002, value);
      note($sformatf("commit requested while the %s domain is held in reset, CONTROL reads 0x%08h",
                     domain_names[domain], value));
      check(value[0] === 1'b1, "a commit requested during the datapath reset reads as pending");
    end

    // release, a step at a time
    hold_start = $realtime;
    link_free = 1'b0;
    for (int step = 0; step < item.steps; step++) begin
      if (link_free) hold_with_status_reads(item.holds[step], once_release.size() - 1);
      else #(real'(item.holds[step]) * TICK_PS);
      value = step + 1 < item.steps ? 32'(item.values[step + 1]) : 32'h0;
      if (step + 1 < item.steps) note($sformatf("RESET written with 0x%0h", value));
      write_register(15'h0004, value);

      // note the release of the link, or of the timebase that opens it, while the other
      // domains stay held
      if (item.link_once && !link_free && !value[once] && value != 0) begin
        wait (reset_fall[once] > hold_start);
        once_release.push_back(reset_fall[once]);
        once_domain.push_back(once);
        link_free = 1'b1;
      end
    end
    record.released = -1.0;
    for (int other = 0; other < 4; other++)
      if (mask[other]) begin
        wait (reset_fall[other] > hold_start);
        if (reset_fall[other] > record.released) record.released = reset_fall[other];
      end
    record.dac_released = mask[2] ? reset_fall[2] : -1.0;
    record.configured = -1.0;
    reset_records.push_back(record);
    active_again.push_back(-1.0);

    // an access starting in the first clk_ctl cycle after the reset ends
    if (item.release_read) begin
      @(posedge u_dut.clk_ctl);
      read_register(15'(item.address), value);
      note($sformatf("%s reset released; read of 0x%04h starting %.1f ns after the release returns 0x%08h",
                     domain_names[domain], item.address,
                     ($realtime - u_host.transfer_ps - record.released) / 1000.0, value));
      check(value !== 32'hDEAD_0000,
            $sformatf("read 0x%04h in the first cycle after the %s reset is answered (0x%08h)",
                      item.address, domain_names[domain], value));
    end else
      note($sformatf("%s reset released", domain_names[domain]));

    // Skip the ERROR read to leave the host free for a reset that follows at once. The ERROR
    // read at the end still finds a time-out.
    if (item.error_read) begin
      read_register(15'h0010, value);
      check(!value[2], $sformatf("no read-back time-out around the %s reset (ERROR 0x%0h)",
                                 domain_names[domain], value));
      write_register(15'h0010, 32'h4);
    end
    if (domain == 1) begin
      restart_record = record;
      restart_address = item.address;
      -> restart_released;
      wait (restart_checked == reset_records.size());
    end
  endtask

  // Several resets inside one link loss all recover at the same rise.
  always @(posedge status[2])
    foreach (reset_records[index])
      if (active_again[index] < 0.0 && $realtime > reset_records[index].released)
        active_again[index] = $realtime;


  // ---------------------------------------------------------------------------
  // register writes in mid-traffic
  // The SPI host serves one access at a time, so a case keeps these writes clear of its
  // domain resets. Each write claims the host, because the commit's polls and the gain
  // read-back run at the same time in a case with a commit.

  real planned_commit_ps = -1.0;

  initial begin
    wait (link_started);
    foreach (plan_writes[index]) begin
      if (u_link.tick_time(plan_writes[index].at_tick) > $realtime)
        #(u_link.tick_time(plan_writes[index].at_tick) - $realtime);
      if (plan_writes[index].period >= 0) begin
        mode_write(plan_writes[index]);
        continue;
      end
      note($sformatf("host writes 0x%08h to 0x%04h", plan_writes[index].data,
                     plan_writes[index].address));
      claim_spi();
      if (plan_writes[index].address == 'h0002 && plan_writes[index].data[0]) planned_commit_ps = $realtime;
      write_register(15'(plan_writes[index].address), plan_writes[index].data);
      release_spi();
    end
  end

  // ---------------------------------------------------------------------------
  // ERROR reads in mid-traffic and at the end, each with the bits that must be set and clear

  error_read_t error_reads [$];
  bit          error_end_planned = 1'b0;
  logic [31:0] error_end_set = '0;
  logic [31:0] error_end_clear = '0;
  int          alarm_from_ramp_up = 0;
  int          framing_losses_max = -1;

  initial begin
    logic [31:0] value;
    wait (link_started);
    foreach (error_reads[index]) begin
      if (u_link.tick_time(error_reads[index].at_tick) > $realtime)
        #(u_link.tick_time(error_reads[index].at_tick) - $realtime);
      claim_spi();
      read_register(15'h0010, value);
      release_spi();
      note($sformatf("host reads ERROR 0x%0h", value));
      check((value & error_reads[index].set_mask) == error_reads[index].set_mask
            && (value & error_reads[index].clear_mask) == 0,
            $sformatf("ERROR reads 0x%0h at tick %0d: bits 0x%0h must be set and bits 0x%0h clear", value,
                      error_reads[index].at_tick, error_reads[index].set_mask,
                      error_reads[index].clear_mask));
    end
  end

  // ---------------------------------------------------------------------------
  // start windows after an abort of the alignment
  // The alignment is aborted at the clk_dp edge at which the timebase state reads IDLE after
  // SCHEDULE, ALIGNED or RESTART. No read start may follow that edge before the state next
  // enters SCHEDULE. A read start taken at that edge itself is counted apart and not judged,
  // as in the timebase testbench.

  int  abort_check = 0;
  int  aborts_near_read = 0;

  // An abort can reach the read start window from 16 clk_ts cycles before its match to 4
  // after it, the range that tb_timebase sweeps.
  localparam int READ_REACH_BEFORE = 16;
  localparam int READ_REACH_AFTER = 4;
  int  aborts = 0;
  int  aborts_after_start = 0;
  int  read_starts_late = 0;
  int  read_starts_at_edge = 0;
  real abort_ps = -1.0;
  real abort_times [$];
  int  masked_reads = 0;
  int  reported_reads = 0;
  real read_start_times [$];
  int  read_rotations [$];
  real restart_done_times [$];
  int  restart_reads [$];
  real schedule_ps = -1.0;
  real dp_handover_ps = -1.0;
  real handover_times [$];
  int  state_before = 0;

  // the stand-in image and the netlist have no timebase state to probe
`ifdef RESET_MONITOR
  always @(`DUT_TIMEBASE.state) begin
    int now;
    now = int'(`DUT_TIMEBASE.state);
    if (now == 3) schedule_ps = $realtime;

    // the read start that served a DAC restart, the last one before the state leaves RESTART
    if (now == 4 && state_before == 5) begin
      restart_done_times.push_back($realtime);
      restart_reads.push_back(read_start_times.size() - 1);
    end
    if (now == 0 && state_before >= 3) begin
      int ahead;
      ahead = int'(15'(`DUT_TIMEBASE.read_match - `DUT_TIMEBASE.count_late));
      if (ahead >= 1 << 14) ahead -= 1 << 15;
      abort_ps = $realtime;
      abort_times.push_back($realtime);
      aborts++;
      if (dp_handover_ps > schedule_ps) begin
        aborts_after_start++;
        if (ahead >= -READ_REACH_AFTER && ahead <= READ_REACH_BEFORE) aborts_near_read++;
      end
      if (abort_check)
        note($sformatf("alignment aborted, state %0d to IDLE, %s, the late count %0d clk_ts cycles before the read match",
                       state_before, dp_handover_ps > schedule_ps
                       ? $sformatf("%.1f ns after the dp_start hand-over", ($realtime - dp_handover_ps) / 1000.0)
                       : "before the dp_start hand-over", ahead));
    end
    state_before = now;
  end

  // DAC FIFO reads whose lap tag mismatches inside the old run or against a new run, after
  // an abort that no read start has followed yet
  always @(posedge u_dut.clk_dac)
    if (abort_ps >= 0.0 && abort_ps > schedule_ps && u_dut.u_dac_fifo.check_mismatch === 1'b1) begin
      if (u_dut.u_dac_fifo.check_foreign === 1'b1) masked_reads++;
      else reported_reads++;
    end

  always @(posedge `DUT_TIMEBASE.dp_start_early) begin
    dp_handover_ps = $realtime;
    handover_times.push_back($realtime);
    if (abort_check) note("dp_start hand-over");
  end

  always @(posedge `DUT_TIMEBASE.rd_start) begin
    read_start_times.push_back($realtime);
    if (abort_check)
      note(abort_ps >= 0.0 ? $sformatf("DAC read start, %.1f ns after the last abort", ($realtime - abort_ps) / 1000.0)
                           : "DAC read start");
  end

  // rd_start is high for one clk_dac cycle, and the rotation loads with it
  always @(negedge u_dut.clk_dac)
    if (`DUT_TIMEBASE.rd_start === 1'b1) read_rotations.push_back(int'(`DUT_TIMEBASE.rotation));

  always @(posedge `DUT_TIMEBASE.rd_start)
    if (abort_ps >= 0.0 && abort_ps > schedule_ps) begin
      if ($realtime > abort_ps) begin
        read_starts_late++;
        if (abort_check) note($sformatf("read start taken %.1f ns after the abort", ($realtime - abort_ps) / 1000.0));
      end else begin
        read_starts_at_edge++;
      end
    end
`endif

  // An alignment of a case with the abort check that was aborted before any read start of its
  // own has no output to measure.
  function automatic bit aborted_before_read(input int alignment);
    real from, to, abort_at;
    if (!abort_check) return 1'b0;
    from = alignments[alignment].time_ps;
    to = alignment + 1 < alignments.size() ? alignments[alignment + 1].time_ps : $realtime;
    abort_at = -1.0;
    foreach (abort_times[index])
      if (abort_at < 0.0 && abort_times[index] > from && abort_times[index] < to) abort_at = abort_times[index];
    if (abort_at < 0.0) return 1'b0;
    foreach (read_start_times[index])
      if (read_start_times[index] > from && read_start_times[index] < abort_at) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_aborts();
    if (!abort_check) return;
`ifndef RESET_MONITOR
    check(1'b0, "aborts not checked: this build has no probe of the timebase state");
    return;
`endif
    $display("  %0d aborts of an alignment, %0d after the dp_start hand-over, %0d read starts at the abort edge",
             aborts, aborts_after_start, read_starts_at_edge);
    $display("  DAC FIFO reads with a lap mismatch after an abort: %0d against a new run, %0d inside one run",
             masked_reads, reported_reads);
    check(aborts_after_start > 0, $sformatf("an alignment aborted after the dp_start hand-over (%0d aborts)", aborts));
    if (abort_check > 1)
      check(aborts_near_read > 0,
            $sformatf("an abort after the hand-over within %0d clk_ts cycles before to %0d after the read match (%0d)",
                      READ_REACH_BEFORE, READ_REACH_AFTER, aborts_near_read));
    check(read_starts_late == 0, $sformatf("no read start taken after an abort (%0d taken)", read_starts_late));
  endtask

  // ---------------------------------------------------------------------------
  // word order at the filterbank input
  // The frame assembler keeps one set of bin records, cleared by word 0, so a period that
  // starts in mid-period without a reset takes the records of the period before. The model has
  // no rule for it. The probe notes every word that breaks the order, so that a case can show
  // where such a period falls against the output.

  int     word_order_probe = 0;
  int     word_breaks = 0;
  real    word_break_ps [$];
  int     word_break_seen [$];
  int     word_break_expected [$];
  int     word_expected = -1;
  int     input_breaks = 0;
  int     input_expected = -1;
  real    sequence_error_ps = -1.0;
  string  input_history = "";

`ifdef RESET_MONITOR
  always @(posedge u_dut.clk_dp)
    if (u_dut.filterbank_rst[0] === 1'b1) begin
      word_expected = -1;
    end else if (u_dut.bin_valid === 1'b1) begin
      if (word_expected >= 0 && int'(u_dut.bin_word) != word_expected) begin
        word_breaks++;
        word_break_ps.push_back($realtime);
        word_break_seen.push_back(int'(u_dut.bin_word));
        word_break_expected.push_back(word_expected);
        if (word_order_probe && word_breaks <= 5)
          note($sformatf("filterbank input: word %0d where word %0d was due", u_dut.bin_word, word_expected));
      end
      word_expected = u_dut.bin_period_last === 1'b1 ? 0 : int'(u_dut.bin_word) + 1;
    end

  // the same at the slot gain input, where the word order flag is raised
  always @(posedge u_dut.clk_dp) begin
    if (u_dut.rst_dp === 1'b1 || u_dut.dp_start_gain === 1'b1) begin
      input_expected = -1;
    end else if (u_dut.u_slot_gain.in_valid === 1'b1) begin
      if (input_expected >= 0 && int'(u_dut.u_slot_gain.in_word.word) != input_expected) begin
        input_breaks++;
        if (word_order_probe && input_breaks <= 5)
          note($sformatf("slot gain input: word %0d where word %0d was due", u_dut.u_slot_gain.in_word.word,
                         input_expected));
      end
      input_expected = u_dut.u_slot_gain.in_word.word == 4'd8 ? 0 : int'(u_dut.u_slot_gain.in_word.word) + 1;
    end
    if (u_dut.sequence_error === 1'b1 && sequence_error_ps < 0.0) begin
      sequence_error_ps = $realtime;
      if (word_order_probe)
        note($sformatf("word order flag of the slot gain raised, input words before it: %s", input_history));
    end
    if (u_dut.u_slot_gain.in_valid === 1'b1)
      input_history = $sformatf("%s %0d%s", input_history.len() > 40 ? input_history.substr(input_history.len() - 40, input_history.len() - 1) : input_history,
                                u_dut.u_slot_gain.in_word.word, u_dut.u_slot_gain.in_word.period_start ? "s" : "");
    else
      input_history = $sformatf("%s -", input_history.len() > 40 ? input_history.substr(input_history.len() - 40, input_history.len() - 1) : input_history);
  end
`endif

  // Each break, on the pin axis of the alignment in force, against the last fault before it
  // and the tick from which the pins stayed at zero after that fault.
  task automatic report_word_order();
    if (!word_order_probe) return;
`ifndef RESET_MONITOR
    check(1'b0, "word order not probed: this build has no filterbank input to probe");
    return;
`endif
    $display("  %0d words out of order at the slot gain input, %0d at the filterbank input, word order flag %s",
             input_breaks, word_breaks, sequence_error_ps >= 0.0 ? $sformatf("raised at %s", us(sequence_error_ps))
                                                                  : "not raised");
    foreach (word_break_ps[index]) begin
      int alignment;
      real fault_ps;
      longint tick, fault_tick, zero_tick;
      if (index >= 5) break;
      alignment = -1;
      foreach (alignments[a]) if (alignments[a].time_ps < word_break_ps[index]) alignment = a;
      fault_ps = fifo_fault_ps >= 0.0 && fifo_fault_ps <= word_break_ps[index] ? fifo_fault_ps : -1.0;
      tick = pin_tick(word_break_ps[index], alignment);
      if (fault_ps < 0.0) begin
        $display("    word %0d where word %0d was due at tick %0d, with no slot FIFO fault before it",
                 word_break_seen[index], word_break_expected[index], tick);
        continue;
      end
      fault_tick = pin_tick(fault_ps, fifo_fault_alignment);
      zero_tick = fault_tick + ticks_to_zero(fault_ps, fifo_fault_alignment);
      $display("    word %0d where word %0d was due at tick %0d, %0d ticks after the slot FIFO %s; the pins are at zero from tick %0d",
               word_break_seen[index], word_break_expected[index], tick, tick - fault_tick,
               fifo_fault_kind, zero_tick);
    end
    check(word_breaks > 0, $sformatf("a period starting in mid-period reached the filterbank (%0d words out of order)",
                                     word_breaks));
  endtask

  // ---------------------------------------------------------------------------
  // change to manual gain mode aimed at a datapath period
  // The gain mode reaches clk_dp through the settings bundle, which the commit request does not
  // use. Both leave clk_ctl in the same cycle of a CONTROL write, so the request delay measured
  // at the configuration commit gives the time up to that cycle. The bundle reloads its held
  // copy every 4 or 5 clk_ctl cycles, its input register adds one, and the destination loads
  // the copy one clk_dp cycle after the request flops would. The flag therefore comes 2 to 6
  // clk_ctl cycles plus one clk_dp cycle after the request would, 3.7 to 9.0 clk_dp cycles with
  // one more either side for the sampling.
  // The commit control registers the flag, leaves its block wait a cycle later and switches in
  // the cycle after a period end, which is cycle 8 of a period here. A flag seen up to cycle 7
  // of period p therefore starts manual gain mode at p + 1 and one seen from cycle 8 at p + 2,
  // so the testbench counts the flag's periods SWITCH_LEAD cycles late. The write is timed so
  // that the middle of the window falls in cycle 5 of that count, and the probe of the flag at
  // the commit control then shows where it arrived. The slot gain unit takes its own copy one
  // cycle later, so the flag must be able to move MODE_MARGIN cycles either way and still give
  // the same period.

  localparam int  SWITCH_LEAD = 8;
  localparam int  MODE_MARGIN = 2;
  localparam real CTL_PS = 1.0e6 / 61.44;
  localparam real BUNDLE_EARLY_CTL = 2.0;
  localparam real BUNDLE_LATE_CTL = 6.0;

  int     mode_shift = 0;
  int     mode_aim = 5;
  int     mode_alignment = -1;
  longint mode_planned = -1;
  real    mode_write_ps = -1.0;
  real    mode_window_ps [2];
  real    mode_cycle_ps = 0.0;
  longint mode_cycles [$];
  real    mode_times [$];

  // rises of the manual gain flag at the commit control; the stand-in image and the netlist
  // have no such probe
`ifdef RESET_MONITOR
  logic mode_last = 1'b0;

  always @(negedge u_dut.clk_dp) begin
    if (`DUT_DP_CONTROL.manual_gain === 1'b1 && mode_last !== 1'b1) begin
      mode_cycles.push_back(dp_cycle);
      mode_times.push_back(dp_edge_ps);
    end
    mode_last = `DUT_DP_CONTROL.manual_gain;
  end
`endif

  task automatic mode_write(input plan_write_t item);
    int first;
    real request_delay, early_ps, late_ps, cycle_ps, arrival, start;
    bit placed;
    longint datapath_period;

    if (!$value$plusargs("mode_period_shift=%d", mode_shift)) mode_shift = 0;
    if (!$value$plusargs("mode_aim=%d", mode_aim)) mode_aim = 5;
    mode_planned = item.period + mode_shift;
    mode_alignment = alignments.size() - 1;
    first = request_after(control_write_ps);
    if (mode_alignment < 0 || dp_start_cycle < 0 || dp_start_ps < alignments[mode_alignment].time_ps
        || first < 0) begin
      check(1'b0, "gain mode write not placed: no alignment, no datapath start or no request delay measured");
      return;
    end

    // time the write from the request delay and the bundle's window
    datapath_period = mode_planned - PERIODS_PER_FRAME * alignments[mode_alignment].frame;
    request_delay = request_times[first] - control_write_ps;
    cycle_ps = (dp_edge_ps - dp_start_ps) / real'(dp_cycle - dp_start_cycle);
    early_ps = request_delay + BUNDLE_EARLY_CTL * CTL_PS + cycle_ps;
    late_ps = request_delay + BUNDLE_LATE_CTL * CTL_PS + cycle_ps;
    arrival = dp_start_ps + real'(period_start(datapath_period - 2) + SWITCH_LEAD + mode_aim
                                  - dp_start_cycle) * cycle_ps;
    start = arrival - (early_ps + late_ps) / 2.0;
    if (mode_shift != 0 || mode_aim != 5)
      $display("  gain mode write placed %0d periods off the plan and aimed at cycle %0d (+mode_period_shift, +mode_aim)",
               mode_shift, mode_aim);
    if (start < $realtime) begin
      check(1'b0, $sformatf("gain mode write not placed: it would have to start %s ago for period %0d",
                            us($realtime - start), mode_planned));
      return;
    end

    claim_spi_ahead(start, "gain mode write not placed", "the planned start", placed);
    if (!placed) return;
    #(start - $realtime);
    mode_write_ps = $realtime;
    mode_window_ps[0] = mode_write_ps + early_ps;
    mode_window_ps[1] = mode_write_ps + late_ps;
    mode_cycle_ps = cycle_ps;
    note($sformatf("host writes 0x%08h to 0x%04h, gain mode aimed at cycle %0d after the start of datapath period %0d",
                   item.data, item.address, SWITCH_LEAD + mode_aim, datapath_period - 2));
    write_register(15'(item.address), item.data);
    release_spi();
  endtask

  // where the manual gain flag arrived, and which period that makes the first in manual mode
  task automatic report_mode_write();
    int first, offset, length, slack;
    longint period, manual;
    if (mode_planned < 0) return;
    if (mode_write_ps < 0.0) begin
      check(1'b0, "gain mode write never made");
      return;
    end
    first = -1;
    foreach (mode_times[index]) if (first < 0 && mode_times[index] >= mode_write_ps) first = index;
`ifndef RESET_MONITOR
    check(1'b0, "gain mode arrival not checked: this build has no probe of the manual gain flag");
    return;
`endif
    if (first < 0) begin
      check(1'b0, "the manual gain flag never reached the commit control after the gain mode write");
      return;
    end
    period_of(mode_cycles[first], period, offset, length);
    $display("  manual gain flag reached clk_dp %.1f ns after the CONTROL write began, in cycle %0d of the %0d of datapath period %0d (window %.1f to %.1f ns)",
             (mode_times[first] - mode_write_ps) / 1000.0, offset, length, period,
             (mode_window_ps[0] - mode_write_ps) / 1000.0, (mode_window_ps[1] - mode_write_ps) / 1000.0);
    period_of(mode_cycles[first] - SWITCH_LEAD, period, offset, length);
    manual = period + 2 + PERIODS_PER_FRAME * alignments[mode_alignment].frame;
    check(mode_times[first] >= mode_window_ps[0] - mode_cycle_ps
          && mode_times[first] <= mode_window_ps[1] + mode_cycle_ps,
          "manual gain flag arrived inside the crossing window, with one clk_dp cycle either side");
    slack = offset < length - 1 - offset ? offset : length - 1 - offset;
    check(manual == mode_planned && slack >= MODE_MARGIN,
          $sformatf("manual gain flag can move %0d cycles either way inside its period count (%0d needed), so manual gain mode starts at period %0d of segment 0, planned %0d",
                    slack, MODE_MARGIN, manual, mode_planned));
  endtask

  // A commit requested by a planned CONTROL write must have switched by the end of the run.
  task automatic report_planned_commit();
    logic [31:0] value;
    real swap_ps;
    if (planned_commit_ps < 0.0) return;
    swap_ps = -1.0;
    foreach (swap_times[index])
      if (swap_ps < 0.0 && swap_times[index] > planned_commit_ps) swap_ps = swap_times[index];
    read_register(15'h0002, value);
    $display("  the commit of the planned CONTROL write at %s swapped the pulse bank at %s",
             us(planned_commit_ps), swap_ps < 0.0 ? "no time" : us(swap_ps));
    check(!value[0] && swap_ps > 0.0,
          $sformatf("commit of the planned CONTROL write completed, CONTROL 0x%08h at the end", value));
  endtask

  // ---------------------------------------------------------------------------
  // CLKDIVF phase of the link gearing
  // Phase 0 means that clk_link rises on the forwarded clock edge in the middle of ticks 4k,
  // phase 1 on the edge in the middle of ticks 4k + 2. The edge comes 100 ps (the divider
  // model's insertion delay) before clk_link.

  int divider_phase_expected = -1;
  int divider_phase_first = -1;
  int divider_edges = 0;
  int divider_other = 0;

  always @(posedge u_dut.u_link_io.clk_link) begin
    longint tick;
    int phase;
    if (link_started && (divider_phase_expected >= 0 || divider_phase_first < 0)) begin
      tick = u_link.link_tick($realtime - 100.0 - TICK_PS / 2.0);
      if (tick >= 0) begin
        phase = int'(((tick % 4) + 4) % 4);
        if (divider_phase_first < 0) begin
          divider_phase_first = phase;
          $display("[%s] tick %0d: clk_link rises in the middle of tick %0d, CLKDIVF phase %0d",
                   us($realtime), tick, tick, phase / 2);
        end
        divider_edges++;
        if (phase != divider_phase_first) divider_other++;
      end
    end
  end

  task automatic report_divider_phase();
    if (divider_phase_expected < 0) return;
    check(divider_edges > 0 && divider_other == 0 && divider_phase_first == 2 * divider_phase_expected,
          $sformatf("CLKDIVF phase %0d on all %0d clk_link edges after tick 0 (%0d in the middle of an odd tick or of the other phase), planned %0d",
                    divider_phase_first / 2, divider_edges, divider_other, divider_phase_expected));
  endtask

  // ---------------------------------------------------------------------------
  // drift beyond 2D
  // The link delay is taken against the first alignment, in ticks, positive when the link
  // is late. The first slot FIFO fault after that alignment must be the planned kind. It is
  // loss of framing, and its windows follow the rules of a link reset. The frequency offset
  // stops at the fault unless the plan ends it earlier, so the realignment sees no drift.

  localparam real TWO_D_TICKS = 50.0;

  string fifo_fault_expected = "";
  string fifo_fault_kind = "";
  real   fifo_fault_ps = -1.0;
  int    fifo_fault_alignment = -1;
  real   drift_alarm_ps = -1.0;
  int    drift_alarm_alignment = -1;
  int    drift_alarm_rises = 0;
  real   loss_of_framing_ps = -1.0;
  bit    loss_by_fifo = 1'b0;

  // A drift that the plan restarts after the first realignment causes a second fault, which
  // stops the drift again. Its windows follow those of the first.
  string second_fault_kind = "";
  real   second_fault_ps = -1.0;
  int    second_fault_alignment = -1;
  real   second_loss_ps = -1.0;
  bit    second_loss_by_fifo = 1'b0;
  logic [31:0] alarm_status = '0;
  bit    alarm_status_read = 1'b0;
  bit    alarm_pin = 1'b0;

  function automatic real link_delay_ticks(input real t, input int alignment);
    if (alignment < 0) return 0.0;
    return (u_link.origin_ps + u_link.wander(u_link.nominal_time(t)) - alignments[alignment].origin_ps)
           / TICK_PS;
  endfunction

  function automatic longint fifo_fault_tick();
    return pin_tick(fifo_fault_ps, fifo_fault_alignment);
  endfunction

  function automatic void note_fifo_fault(input string kind);
    if (fifo_fault_expected == "" || alignments.size() == 0) return;
    if (fifo_fault_ps >= 0.0) begin
      if (u_link.restart_drift_ticks < 0 || second_fault_ps >= 0.0
          || alignments.size() - 1 <= fifo_fault_alignment
          || u_link.link_tick($realtime) < u_link.restart_drift_ticks)
        return;
      second_fault_ps = $realtime;
      second_fault_kind = kind;
      second_fault_alignment = alignments.size() - 1;
      if (u_link.restart_stop_ticks < 0) u_link.restart_stop_ticks = u_link.link_tick($realtime);
      note($sformatf("second slot FIFO %s, the link %.1f ticks late against the alignment", kind,
                     link_delay_ticks($realtime, second_fault_alignment)));
      return;
    end
    fifo_fault_ps = $realtime;
    fifo_fault_kind = kind;
    fifo_fault_alignment = alignments.size() - 1;
    if (u_link.drift_stop_ticks < 0) u_link.drift_stop_ticks = u_link.link_tick($realtime);
    note($sformatf("slot FIFO %s, the link %.1f ticks late against the alignment", kind,
                   link_delay_ticks($realtime, fifo_fault_alignment)));
  endfunction

  always @(posedge u_dut.clk_dp) if (u_dut.fifo_rd_underflow === 1'b1) note_fifo_fault("underflow");
  always @(posedge u_dut.clk_link) if (u_dut.fifo_overflow === 1'b1) note_fifo_fault("overflow");

  always @(posedge u_dut.ts_drift_alarm) begin
    if (fifo_fault_expected != "" && alignments.size() > 0) begin
      drift_alarm_rises++;
      if (drift_alarm_ps < 0.0) begin
        drift_alarm_ps = $realtime;
        drift_alarm_alignment = alignments.size() - 1;
        note($sformatf("drift alarm, the link %.1f ticks late against the alignment",
                       link_delay_ticks($realtime, drift_alarm_alignment)));
      end
    end
  end

  always @(posedge u_dut.dp_framing_lost)
    if (second_fault_ps >= 0.0 && second_loss_ps < 0.0) begin
      second_loss_ps = $realtime;
      second_loss_by_fifo = u_dut.u_link_rx.loss_cause[3];
      note($sformatf("loss of framing, cause 0x%02h", u_dut.u_link_rx.loss_cause));
    end else if (fifo_fault_ps >= 0.0 && loss_of_framing_ps < 0.0) begin
      loss_of_framing_ps = $realtime;
      loss_by_fifo = u_dut.u_link_rx.loss_cause[3];
      note($sformatf("loss of framing, cause 0x%02h", u_dut.u_link_rx.loss_cause));
    end

  // read the alarm in STATUS and on the status pin once it has risen
  task automatic drift_alarm_status();
    wait (drift_alarm_ps >= 0.0 || u_link.finished);
    if (drift_alarm_ps < 0.0) return;
    read_register(15'h0003, alarm_status);
    alarm_pin = status[3];
    alarm_status_read = 1'b1;
    note($sformatf("STATUS 0x%08h after the drift alarm, status[3] %b", alarm_status, alarm_pin));
  endtask

  // envelope for 983 ticks from the fault, zero until the realigned output, then exact up to
  // stop
  function automatic void fault_windows(input real fault_ps, input int alignment, input string name,
                                        input longint stop);
    int later;
    longint start, zero_from, live_from;
    later = -1;
    foreach (alignments[index])
      if (later < 0 && alignments[index].time_ps > fault_ps) later = index;
    start = pin_tick(fault_ps, alignment);
    zero_from = start + LOSS_BUDGET_TICKS;
    add_window("envelope", start, zero_from, alignment, $sformatf("%s: envelope for 983 ticks", name));
    if (later < 0) begin
      add_window("zero", zero_from, stop, alignment, $sformatf("%s: zero, no realignment seen", name));
      return;
    end
    live_from = segments[alignments[later].segment].dac0 + FRAME_TICKS * alignments[later].frame;
    add_window("zero", zero_from, live_from, later, $sformatf("%s: zero until the realigned output", name));
    add_window("exact", live_from, stop, later, $sformatf("%s: exact from the realigned frame", name));
  endfunction

  function automatic void fifo_fault_windows();
    longint stop;
    if (fifo_fault_ps < 0.0) return;
    stop = intervals[intervals.size() - 1].to_tick;
    if (second_fault_ps < 0.0) begin
      fault_windows(fifo_fault_ps, fifo_fault_alignment, $sformatf("slot FIFO %s", fifo_fault_kind), stop);
      return;
    end
    fault_windows(fifo_fault_ps, fifo_fault_alignment, $sformatf("slot FIFO %s", fifo_fault_kind),
                  pin_tick(second_fault_ps, second_fault_alignment));
    fault_windows(second_fault_ps, second_fault_alignment,
                  $sformatf("second slot FIFO %s", second_fault_kind), stop);
  endfunction

  // ticks from a fault to the start of the first 983 ticks of zero output, so that the zero
  // window alone judges any sample near the realignment
  function automatic longint ticks_to_zero(input real fault_ps, input int alignment);
    longint start, last_live, limit;
    int later;
    start = pin_tick(fault_ps, alignment);
    later = -1;
    foreach (alignments[index])
      if (later < 0 && alignments[index].time_ps > fault_ps) later = index;
    limit = later >= 0 ? segments[alignments[later].segment].dac0 + FRAME_TICKS * alignments[later].frame
                       : start + 4096;
    last_live = start - 1;
    for (longint tick = start; tick < limit && tick < MAX_PINS && tick <= last_live + LOSS_BUDGET_TICKS; tick++)
      if (tick >= 0 && pins[tick] > 0) last_live = tick;
    return last_live + 1 - start;
  endfunction

  task automatic report_drift();
    real alarm_delay, earlier_delay, fault_delay;
    longint start;
    int later;
    logic [31:0] value;

    // the alarm rises within a frame of the link delay passing 2D, either way
    if (drift_alarm_ps < 0.0) begin
      check(1'b0, "no drift alarm after the first alignment");
    end else begin
      alarm_delay = link_delay_ticks(drift_alarm_ps, drift_alarm_alignment);
      earlier_delay = link_delay_ticks(drift_alarm_ps - real'(FRAME_TICKS + 100) * TICK_PS,
                                       drift_alarm_alignment);
      check((alarm_delay >= TWO_D_TICKS - 1.0 || alarm_delay <= -(TWO_D_TICKS - 1.0))
            && earlier_delay < TWO_D_TICKS + 1.0 && earlier_delay > -(TWO_D_TICKS + 1.0),
            $sformatf("drift alarm at a link delay of %.1f ticks, %.1f ticks a frame before, 2D is %.0f",
                      alarm_delay, earlier_delay, TWO_D_TICKS));
      check(alarm_status_read && alarm_status[7] && alarm_pin,
            $sformatf("STATUS[7] drift alarm and status[3] set after the alarm (STATUS 0x%08h, status[3] %b)",
                      alarm_status, alarm_pin));
    end

    // the fault is the planned one, after the alarm and beyond 2D, and it is loss of framing
    if (fifo_fault_ps < 0.0) begin
      check(1'b0, $sformatf("no slot FIFO fault after the first alignment, planned %s",
                            fifo_fault_expected));
      return;
    end
    fault_delay = link_delay_ticks(fifo_fault_ps, fifo_fault_alignment);
    check(fifo_fault_kind == fifo_fault_expected && drift_alarm_ps >= 0.0
          && drift_alarm_ps < fifo_fault_ps
          && (fault_delay >= TWO_D_TICKS || fault_delay <= -TWO_D_TICKS),
          $sformatf("slot FIFO %s (planned %s) at a link delay of %.1f ticks, after the drift alarm",
                    fifo_fault_kind, fifo_fault_expected, fault_delay));
    if (loss_of_framing_ps < 0.0)
      check(1'b0, "no loss of framing after the slot FIFO fault");
    else
      check(loss_by_fifo, $sformatf("loss of framing with the FIFO cause %.0f ns after the fault",
                                    (loss_of_framing_ps - fifo_fault_ps) / 1000.0));

    // time from the fault to zero output, and the realignment after it
    start = ticks_to_zero(fifo_fault_ps, fifo_fault_alignment);
    later = -1;
    foreach (alignments[index])
      if (later < 0 && alignments[index].time_ps > fifo_fault_ps) later = index;
    check(start <= LOSS_BUDGET_TICKS,
          $sformatf("output at zero %0d ticks after the slot FIFO %s, budget %0d",
                    start, fifo_fault_kind, LOSS_BUDGET_TICKS));
    check(later >= 0, $sformatf("realignment after the slot FIFO %s (%0d alignments)", fifo_fault_kind,
                                alignments.size()));

    // the realignment clears the alarm, and the drift stays within 2D after it
    if (u_link.restart_drift_ticks < 0) begin
      read_register(15'h0003, value);
      check(!value[7] && u_dut.ts_drift_alarm === 1'b0 && drift_alarm_rises == 1,
            $sformatf("drift alarm clear at the end (STATUS 0x%08h), %0d rises in the run", value,
                      drift_alarm_rises));
      read_register(15'h0308, value);
      check(value == 32'd1, $sformatf("FRAMING_LOSSES reads %0d, one loss expected", value));
      return;
    end

    // the restarted drift causes a second fault of the planned kind on the realigned link
    if (second_fault_ps < 0.0) begin
      check(1'b0, $sformatf("no second slot FIFO fault after the drift restarts at tick %0d",
                            u_link.restart_drift_ticks));
      return;
    end
    fault_delay = link_delay_ticks(second_fault_ps, second_fault_alignment);
    check(second_fault_kind == fifo_fault_expected && drift_alarm_rises == 2
          && (fault_delay >= TWO_D_TICKS || fault_delay <= -TWO_D_TICKS),
          $sformatf("second slot FIFO %s (planned %s) at a link delay of %.1f ticks against the realignment, %0d drift alarm rises",
                    second_fault_kind, fifo_fault_expected, fault_delay, drift_alarm_rises));
    check(second_loss_ps >= 0.0 && second_loss_by_fifo,
          $sformatf("loss of framing with the FIFO cause after the second fault (%s)",
                    second_loss_ps < 0.0 ? "none" : $sformatf("%.0f ns after it",
                                                             (second_loss_ps - second_fault_ps) / 1000.0)));
    start = ticks_to_zero(second_fault_ps, second_fault_alignment);
    check(start <= LOSS_BUDGET_TICKS,
          $sformatf("output at zero %0d ticks after the second slot FIFO %s, budget %0d",
                    start, second_fault_kind, LOSS_BUDGET_TICKS));
    read_register(15'h0308, value);
    check(value == 32'd2, $sformatf("FRAMING_LOSSES reads %0d, two losses expected", value));
  endtask

  // ---------------------------------------------------------------------------
  // checks after the run

  function automatic longint pin_tick(input real t, input int alignment);
    real origin;
    origin = alignment >= 0 ? alignments[alignment].origin_ps : axis_origin;
    return longint'((t - origin) / TICK_PS);
  endfunction

  // reference value of a segment's DAC sample under one alignment
  function automatic int reference_at(input int alignment, input longint tick, output bit ok);
    int segment;
    longint m;
    ok = 1'b0;
    if (alignment < 0 || alignments[alignment].base < 0) return 0;
    segment = alignments[alignment].segment;
    m = tick - segments[segment].dac0;
    if (m < 0 || m >= segments[segment].samples) return 0;
    ok = 1'b1;
    if (m < alignments[alignment].first) return 0;
    if (m >= alignments[alignment].first + alignments[alignment].count) begin
      ok = 1'b0;
      return 0;
    end
    return int'(references[alignments[alignment].base + int'(m) - alignments[alignment].first]);
  endfunction

  function automatic bit outside_segment(input int alignment, input longint tick);
    segment_t segment;
    if (alignment < 0) return 1'b0;
    segment = segments[alignments[alignment].segment];
    return tick < segment.dac0 || tick >= segment.dac0 + segment.samples;
  endfunction

  function automatic int magnitude(input int code);
    int value;
    value = code >= 32768 ? code - 65536 : code;
    return value < 0 ? -value : value;
  endfunction

  typedef struct {
    string  rule;
    longint from_tick;
    longint to_tick;
    int     alignment;
    bit     missing_allowed;
    string  label;
  } window_t;

  window_t windows [$];
  longint  idle_gap = -1;
  int      restart_shift = 0;

  function automatic void add_window(input string rule, input longint from_tick,
                                     input longint to_tick, input int alignment,
                                     input string label, input bit missing_allowed = 1'b0);
    window_t window;
    if (to_tick <= from_tick) return;
    window.rule = rule;
    window.from_tick = from_tick;
    window.to_tick = to_tick;
    window.alignment = alignment;
    window.missing_allowed = missing_allowed;
    window.label = label;
    windows.push_back(window);
  endfunction

  // first alignment of a segment, or -1
  function automatic int first_alignment(input int segment, input real after_ps = 0.0);
    foreach (alignments[index])
      if (alignments[index].segment == segment && alignments[index].time_ps >= after_ps) return index;
    return -1;
  endfunction

  // Pin ticks that a reset governs, from its first window until its recovery is complete. No
  // reference exists before the first DAC sample of the segment in force, so a reset that
  // starts earlier begins there and the idle check keeps the ticks before it at zero.
  typedef struct {
    int     prior;
    int     later;
    longint start;
    longint realigned;
    longint settled;
    longint recovered;
    string  recovery;
    int     restart_read;
    int     restart_sample;
    real    grid_offset;
    longint restart;
  } reset_span_t;

  // DAC FIFO read start to the read of its first samples (READ_CYCLES), and that read to the
  // first sample at the pins with rotation 0 (OUT_TICKS), in ticks
  localparam int READ_TICKS = 8;
  localparam int OUT_TICKS = 16;

  // the datapath started on an alignment before the next one was noted
  function automatic bit alignment_started(input int alignment);
    real to;
    to = alignment + 1 < alignments.size() ? alignments[alignment + 1].time_ps : $realtime;
    foreach (handover_times[index])
      if (handover_times[index] > alignments[alignment].time_ps && handover_times[index] < to)
        return 1'b1;
    return 1'b0;
  endfunction

  // the read start that ended the DAC restart of an alignment, or -1
  function automatic int restart_read_of(input int alignment);
    real to;
    to = alignment + 1 < alignments.size() ? alignments[alignment + 1].time_ps : $realtime;
    foreach (restart_done_times[index])
      if (restart_done_times[index] > alignments[alignment].time_ps && restart_done_times[index] < to
          && restart_reads[index] >= 0 && restart_reads[index] < read_rotations.size())
        return restart_reads[index];
    return -1;
  endfunction

  function automatic reset_span_t reset_span(input int r);
    reset_span_t span;
    reset_record_t record;
    longint first_sample;
    record = reset_records[r];
    span.prior = -1;
    foreach (alignments[index]) if (alignments[index].time_ps < record.asserted) span.prior = index;
    span.later = -1;
    foreach (alignments[index])
      if (span.later < 0 && alignments[index].time_ps > record.asserted) span.later = index;

    span.start = record.start_tick;
    if (span.prior >= 0) begin
      first_sample = segments[alignments[span.prior].segment].dac0;
      if (span.start < first_sample) span.start = first_sample;
    end

    // end at the realigned output or with the ramp back at one, never if neither was seen
    span.realigned = MAX_PINS;
    if (span.later >= 0)
      span.realigned = segments[alignments[span.later].segment].dac0
                       + FRAME_TICKS * alignments[span.later].frame;
    span.settled = MAX_PINS;
    if (active_again[r] > 0.0)
      span.settled = pin_tick(active_again[r], span.later >= 0 ? span.later : span.prior)
                     + RAMP_SETTLE_TICKS;

    // A DAC reset during a link loss recovers on the next alignment, like a link reset.
    span.recovery = record.recovery;
    if (span.recovery == "same" && span.later >= 0
        && (active_again[r] < 0.0 || alignments[span.later].time_ps < active_again[r]))
      span.recovery = "realign";
    span.recovered = span.recovery == "realign" ? span.realigned : span.settled;

    // A realignment made while the DAC domain is still held starts the datapath at once, and
    // its output leaves the pins from the DAC restart on. The restart's read start reads
    // samples 72 k to 72 k + 3 of the alignment, which leave the pins at T0 + L - 223 + 72 k.
    span.restart_read = -1;
    span.restart_sample = -1;
    span.grid_offset = 0.0;
    span.restart = MAX_PINS;
    if (span.recovery == "realign" && record.mask[2] && span.later >= 0
        && alignments[span.later].dac_held && record.dac_released > alignments[span.later].time_ps
        && alignment_started(span.later)) begin
      span.recovery = "restart";
      span.restart_read = restart_read_of(span.later);
      span.recovered = MAX_PINS;
      if (span.restart_read >= 0) begin
        real position;
        position = (read_start_times[span.restart_read] - alignments[span.later].first_ps) / TICK_PS
                   + real'(READ_TICKS + OUT_TICKS + read_rotations[span.restart_read] - latency + 223);
        span.restart_sample = 72 * int'(position / 72.0);
        span.grid_offset = position - real'(span.restart_sample);
        span.restart = span.realigned + span.restart_sample;
        span.recovered = span.restart + RESTART_RAMP_TICKS + ramp_samples;
      end
    end
    return span;
  endfunction

  // The alignment in force where an interval begins: the segment's first one, or a later one
  // of the same segment whose realigned output starts at or before the interval.
  function automatic int alignment_at(input int segment, input longint from_tick);
    int found;
    found = first_alignment(segment);
    if (found < 0) return -1;
    foreach (alignments[index])
      if (index > found && alignments[index].segment == segment
          && segments[segment].dac0 + FRAME_TICKS * alignments[index].frame <= from_tick)
        found = index;
    return found;
  endfunction

  function automatic void build_windows();
    windows.delete();

    // move every DAC restart by this many ticks (+restart_shift, a planted error)
    if ($value$plusargs("restart_shift=%d", restart_shift))
      $display("  planted error: DAC restarts moved by %0d ticks (+restart_shift)", restart_shift);

    // intervals of the model, each cut where the first reset that overlaps it begins
    foreach (intervals[index]) begin
      interval_t interval;
      int alignment;
      longint to_tick;
      interval = intervals[index];
      alignment = interval.segment >= 0 ? alignment_at(interval.segment, interval.from_tick) : -1;
      to_tick = interval.to_tick;
      foreach (reset_records[r]) begin
        reset_span_t span;
        span = reset_span(r);
        if (span.start < to_tick && span.recovered > interval.from_tick)
          to_tick = span.start > interval.from_tick ? span.start : interval.from_tick;
      end
      if (fifo_fault_ps >= 0.0 && fifo_fault_tick() < to_tick && fifo_fault_tick() >= interval.from_tick)
        to_tick = fifo_fault_tick();
      add_window(interval.rule, interval.from_tick, to_tick, alignment,
                 $sformatf("%s ticks %0d to %0d", interval.rule, interval.from_tick, to_tick));
    end

    fifo_fault_windows();

    // recovery after each domain reset, up to the next reset or the end of the last interval
    // that the reset overlaps
    foreach (reset_records[r]) begin
      reset_record_t record;
      reset_span_t span;
      int prior, later;
      longint start, zero_from, live_from, settled, stop;
      string name;
      record = reset_records[r];
      name = domain_names[record.domain];
      span = reset_span(r);
      prior = span.prior;
      later = span.later;
      start = span.start;
      stop = -1;
      foreach (intervals[index])
        if (intervals[index].from_tick < span.recovered && intervals[index].to_tick > start
            && intervals[index].to_tick > stop)
          stop = intervals[index].to_tick;
      if (stop < 0) stop = intervals[intervals.size() - 1].to_tick;
      if (r + 1 < reset_records.size()) begin
        reset_span_t next;
        next = reset_span(r + 1);
        if (next.start < stop) stop = next.start;
      end
      zero_from = pin_tick(record.asserted, prior) + LOSS_BUDGET_TICKS;
      if (zero_from < start) zero_from = start;
      if (zero_from > stop) zero_from = stop;
      settled = active_again[r] > 0.0 ? span.settled : stop;
      if (settled < start) settled = start;
      if (settled > stop) settled = stop;
      add_window("envelope", start, zero_from, prior,
                 $sformatf("%s reset: envelope for 983 ticks", name),
                 record.mask[2] || record.mask[4]);
      if (span.recovery == "same") begin
        add_window("envelope", zero_from, settled, prior,
                   $sformatf("%s reset: envelope until the ramp is back at one", name), 1'b1);
        add_window("exact", settled, stop, prior,
                   $sformatf("%s reset: exact after the recovery", name));
      end else begin
        if (later < 0) begin
          add_window("zero", zero_from, stop, prior,
                     $sformatf("%s reset: zero, no realignment seen", name));
          continue;
        end
        if (span.recovery == "restart") begin
          longint restart_from, ramp_end;
          if (span.restart_read < 0) begin
            add_window("zero", zero_from, stop, later,
                       $sformatf("%s reset: zero, no DAC restart seen", name), 1'b1);
            continue;
          end
          restart_from = span.restart + restart_shift;
          if (restart_from < zero_from) restart_from = zero_from;
          if (restart_from > stop) restart_from = stop;
          ramp_end = restart_from + RESTART_RAMP_TICKS + ramp_samples;
          if (ramp_end > stop) ramp_end = stop;
          add_window("zero", zero_from, restart_from, later,
                     $sformatf("%s reset: zero until the DAC restart", name), 1'b1);
          add_window("envelope", restart_from, ramp_end, later,
                     $sformatf("%s reset: envelope over the ramp after the DAC restart", name));
          add_window("exact", ramp_end, stop, later,
                     $sformatf("%s reset: exact from the end of that ramp", name));
          continue;
        end
        live_from = span.realigned;
        if (live_from < start) live_from = start;
        if (live_from > stop) live_from = stop;
        add_window("zero", zero_from, live_from, later,
                   $sformatf("%s reset: zero until the realigned output", name),
                   record.mask[2] || record.mask[4]);
        if (span.recovery == "ramp") begin
          add_window("envelope", live_from, settled, later,
                     $sformatf("%s reset: envelope until the ramp is back at one", name));
          add_window("exact", settled > live_from ? settled : live_from, stop, later,
                     $sformatf("%s reset: exact after the recovery", name));
        end else begin
          add_window("exact", live_from, stop, later,
                     $sformatf("%s reset: exact from the realigned frame", name));
        end
      end
    end

    // cut 64 ticks out of the window that holds them (+idle_gap, a planted error), which the
    // idle check must then see as a gap in mid-run
    if ($value$plusargs("idle_gap=%d", idle_gap))
      foreach (windows[index])
        if (windows[index].from_tick <= idle_gap && windows[index].to_tick >= idle_gap + 64) begin
          window_t tail;
          tail = windows[index];
          tail.from_tick = idle_gap + 64;
          windows[index].to_tick = idle_gap;
          windows.push_back(tail);
          $display("  planted error: ticks %0d to %0d cut out of %s (+idle_gap)", idle_gap,
                   idle_gap + 64, windows[index].label);
          break;
        end
  endfunction

  // the read start of each DAC restart that follows a realignment made while the DAC was held
  task automatic report_restarts();
    foreach (reset_records[r]) begin
      reset_span_t span;
      reset_record_t record;
      alignment_t entry;
      string name;
      real read_ps;
      span = reset_span(r);
      if (span.recovery != "restart") continue;
      record = reset_records[r];
      name = domain_names[record.domain];
      entry = alignments[span.later];
      if (span.restart_read < 0) begin
        check(1'b0, $sformatf("%s reset: no DAC restart served the alignment on frame %0d, which the DAC release at %s must restart",
                              name, entry.frame, us(record.dac_released)));
        continue;
      end
      read_ps = read_start_times[span.restart_read];
      $display("  %s reset: the alignment on frame %0d was made with the DAC domain held, the DAC was released %s after it and its read start came %s after the release, rotation %0d",
               name, entry.frame, us(record.dac_released - entry.time_ps), us(read_ps - record.dac_released),
               read_rotations[span.restart_read]);
      check(read_ps > record.dac_released && span.grid_offset > -0.5 && span.grid_offset < 0.5,
            $sformatf("%s reset: the DAC restart reads sample %0d (72 x %0d) of the alignment on frame %0d first, %.2f ticks from the grid of its T0, at pin tick %0d",
                      name, span.restart_sample, span.restart_sample / 72, entry.frame, span.grid_offset,
                      span.restart));
    end
  endtask

  task automatic evaluate_window(input window_t window);
    int compared, mismatches, missing, shown, gaps, shift;
    shift = alignment_shift.exists(window.alignment) ? alignment_shift[window.alignment] : 0;
    compared = 0;
    mismatches = 0;
    missing = 0;
    shown = 0;
    gaps = 0;
    for (longint tick = window.from_tick; tick < window.to_tick; tick++) begin
      int got, expected;
      bit ok, fail;
      // a tick skipped by a realignment must fall where the reference is zero
      if (tick >= 0 && tick < MAX_PINS && pins[tick] == SKIPPED) begin
        if (reference_at(window.alignment, tick - shift, ok) != 0 || !ok) gaps++;
        continue;
      end
      if (tick < 0 || tick >= MAX_PINS || pins[tick] < 0) begin
        missing++;
        continue;
      end
      got = pins[tick];
      expected = 0;
      ok = 1'b1;
      if (window.rule != "zero") begin
        expected = reference_at(window.alignment, tick - shift, ok);
        // a shifted window reaches at most one shift past the segment, where the output is idle
        if (!ok && shift != 0 && !outside_segment(window.alignment, tick)
            && outside_segment(window.alignment, tick - shift)) begin
          ok = 1'b1;
          expected = 0;
        end
      end
      if (!ok) begin
        fail = 1'b1;
      end else if (window.rule == "exact") begin
        fail = got != expected;
      end else if (window.rule == "envelope") begin
        fail = magnitude(got) > magnitude(expected);
      end else begin
        fail = got != 0;
      end
      compared++;
      if (fail) begin
        mismatches++;
        if (shown < 8) begin
          shown++;
          if (!ok)
            $display("    tick %0d: no reference (alignment %0d), got %04h", tick,
                     window.alignment, got);
          else
            $display("    tick %0d: %s, expected %04h, got %04h", tick, window.rule, expected, got);
        end
      end
    end
    if (window.missing_allowed) missing = 0;
    if (window.rule == "zero") gaps = 0;
    check(mismatches == 0 && missing == 0 && gaps == 0 && compared > 0,
          $sformatf("%s: %0d samples compared, %0d mismatches, %0d missing, %0d skipped by a realignment",
                    window.label, compared, mismatches, missing, gaps));
  endtask

  function automatic bit exact_at(input longint tick, input int alignment);
    foreach (windows[index])
      if (windows[index].rule == "exact" && windows[index].alignment == alignment
          && tick >= windows[index].from_tick && tick < windows[index].to_tick)
        return 1'b1;
    return 1'b0;
  endfunction

  // measured latency: the shift of the pins against the reference that matches best
  task automatic report_latency(input int alignment);
    int best_shift, best_matches, tried;
    longint first_live;
    longint positions [$];
    segment_t segment;
    alignment_t entry;
    entry = alignments[alignment];
    if (entry.base < 0) begin
      check(1'b0, $sformatf("alignment %0d (segment %0d frame %0d): no reference, latency not measured",
                            alignment, entry.segment, entry.frame));
      return;
    end
    segment = segments[entry.segment];
    first_live = -1;
    for (int m = FRAME_TICKS * entry.frame; m < entry.first + entry.count && first_live < 0; m++)
      if (references[entry.base + m - entry.first] != 0) first_live = m;
    if (first_live < 0) begin
      $display("  alignment %0d: the reference is zero, latency not measured", alignment);
      return;
    end
    // take the first 2048 samples from there that the rules compare bit for bit
    positions.delete();
    for (longint m = first_live; m < entry.first + entry.count && positions.size() < 2048; m++)
      if (exact_at(segment.dac0 + m, alignment)) positions.push_back(m);
    best_shift = 0;
    best_matches = -1;
    tried = 0;
    for (int shift = -16; shift <= 16; shift++) begin
      int hits, compared;
      hits = 0;
      compared = 0;
      foreach (positions[index]) begin
        longint m, tick;
        m = positions[index];
        tick = segment.dac0 + m + shift;
        if (tick < 0 || tick >= MAX_PINS || pins[tick] < 0 || pin_alignment[tick] != alignment)
          continue;
        compared++;
        if (pins[tick] == int'(references[entry.base + int'(m) - entry.first])) hits++;
      end
      if (compared > tried) tried = compared;
      if (hits > best_matches) begin
        best_matches = hits;
        best_shift = shift;
      end
    end
    if (tried == 0 && aborted_before_read(alignment)) begin
      $display("  alignment %0d (segment %0d frame %0d): aborted before its read start, latency not measured",
               alignment, entry.segment, entry.frame);
      return;
    end
    if (tried == 0) begin
      check(1'b0, $sformatf("alignment %0d (segment %0d frame %0d): no live DAC samples of it at the pins in an exact interval, latency not measured",
                            alignment, entry.segment, entry.frame));
      return;
    end
    $display("  alignment %0d (segment %0d frame %0d): DCI edges %.3f to %.3f ticks from the tick grid",
             alignment, entry.segment, entry.frame, offset_low[alignment], offset_high[alignment]);
    if (best_matches == tried) begin
      alignment_shift[alignment] = best_shift;
      check(best_shift >= -1 && best_shift <= 1,
            $sformatf("latency after alignment %0d is %0d ticks, target %0d to one tick",
                      alignment, latency + best_shift, latency));
    end else
      check(1'b0, $sformatf("latency after alignment %0d not measured: no shift of -16 to 16 ticks matches all %0d samples (best %0d at %0d ticks)",
                            alignment, tried, best_matches, latency + best_shift));
  endtask

  // reset whose span holds the output at zero at this tick, or -1
  function automatic int held_by_reset(input longint tick);
    foreach (reset_records[r]) begin
      reset_span_t span;
      span = reset_span(r);
      if (span.start <= tick && tick < span.recovered) return r;
    end
    return -1;
  endfunction

  // time from each loss at the pins to a zero output, once the output was live before it
  task automatic report_losses();
    foreach (losses[index]) begin
      longint last_live, limit;
      int live_before;
      limit = index + 1 < segments.size() ? segments[index + 1].dac0 : losses[index].zero_from + 4096;
      live_before = 0;
      for (longint tick = losses[index].fault - 2048; tick < losses[index].fault; tick++)
        if (tick >= 0 && tick < MAX_PINS && pins[tick] > 0) live_before++;
      last_live = losses[index].fault - 1;
      for (longint tick = losses[index].fault; tick < limit && tick < MAX_PINS; tick++)
        if (pins[tick] > 0) last_live = tick;
      $display("  loss %0d (%s): fault at tick %0d, model declared at %0d, output zero from tick %0d, %0d non-zero samples in the 2048 ticks before the fault",
               index, losses[index].kind, losses[index].fault, losses[index].declared, last_live + 1,
               live_before);
      if (live_before == 0 && held_by_reset(losses[index].fault) >= 0)
        $display("  loss %0d: the output is held at zero by the %s reset, time to zero not measured",
                 index, domain_names[reset_records[held_by_reset(losses[index].fault)].domain]);
      else if (live_before == 0)
        check(1'b0, $sformatf("loss %0d: the output was not live before the fault, time to zero not measured",
                              index));
      else
        check(last_live + 1 - losses[index].fault <= LOSS_BUDGET_TICKS,
              $sformatf("loss %0d: output at zero %0d ticks after the fault, budget %0d", index,
                        last_live + 1 - losses[index].fault, LOSS_BUDGET_TICKS));
    end
  endtask

  // pins before tick 0 and on every tick that no window covers are zero
  bit covered [MAX_PINS];

  task automatic check_outside();
    int nonzero_outside, shown;
    foreach (windows[index])
      for (longint tick = windows[index].from_tick; tick < windows[index].to_tick; tick++)
        if (tick >= 0 && tick < MAX_PINS) covered[tick] = 1'b1;
    nonzero_outside = 0;
    shown = 0;
    for (longint tick = 0; tick < MAX_PINS; tick++)
      if (!covered[tick] && pins[tick] > 0) begin
        nonzero_outside++;
        if (shown < 4) begin
          shown++;
          $display("    tick %0d: %04h outside every window", tick, pins[tick]);
        end
      end
    check(nonzero_outside == 0 && pre_link_nonzero == 0,
          $sformatf("DAC pins zero before tick 0 (%0d non-zero) and on every tick outside the windows (%0d non-zero)",
                    pre_link_nonzero, nonzero_outside));
  endtask

  // write the DAC pin of every tick, "-" where none landed, for a look outside the testbench
  string dump_path;

  task automatic dump_pins(input string path);
    int fd, last;
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "cannot write %s", path);
    last = 0;
    foreach (pins[tick]) if (pins[tick] != -1) last = tick;
    for (int tick = 0; tick <= last; tick++)
      if (pins[tick] < 0) $fdisplay(fd, "-");
      else $fdisplay(fd, "%04h", 16'(pins[tick]));
    $fclose(fd);
    $display("  DAC pins of ticks 0 to %0d written to %s", last, path);
  endtask

  // Write every captured DAC sample with its tick, as runs of one value on consecutive ticks,
  // because the pins idle at zero for millions of ticks while a full capture is read back. The
  // closing line "end N" gives the sample count and is written only at the end of the sequence,
  // so a dump without it comes from a run that did not finish.
  int          dac_dump = 0;
  string       dac_dump_path;
  longint      dumped_samples = 0;
  longint      run_tick = 0;
  logic [15:0] run_value = '0;
  longint      run_length = 0;

  initial begin
    if ($value$plusargs("dump_dac=%s", dac_dump_path)) begin
      dac_dump = $fopen(dac_dump_path, "w");
      if (dac_dump == 0) $fatal(1, "cannot write %s", dac_dump_path);
    end
  end

  function automatic void flush_dac_run();
    if (run_length > 0) $fdisplay(dac_dump, "%0d %04h %0d", run_tick, run_value, run_length);
    run_length = 0;
  endfunction

  function automatic void dump_sample(input longint tick, input logic [15:0] value);
    if (dac_dump == 0) return;
    dumped_samples++;
    if (run_length > 0 && value == run_value && tick == run_tick + run_length) begin
      run_length++;
      return;
    end
    flush_dac_run();
    run_tick = tick;
    run_value = value;
    run_length = 1;
  endfunction

  function automatic void close_dac_dump();
    if (dac_dump == 0) return;
    flush_dac_run();
    $fdisplay(dac_dump, "end %0d", dumped_samples);
    $fclose(dac_dump);
    dac_dump = 0;
    $display("  %0d DAC samples written to %s", dumped_samples, dac_dump_path);
  endfunction

  task automatic read_statistics();
    logic [31:0] value;
    string names [10] = '{"CLIP_EVEN", "CLIP_ODD", "OVERFLOW1", "OVERFLOW2", "CANCEL_ENERGY",
                          "BACKOFF_EVENTS", "FIFO_FILL", "LATENCY", "FRAMING_LOSSES",
                          "CLOCK_LOSSES"};
    $display("registers after the run");
    foreach (names[index]) begin
      read_register(15'h0300 + 15'(index), value);
      $display("  %-15s 0x%08h (%0d)", names[index], value, value);
      if (names[index] == "FRAMING_LOSSES" && framing_losses_max >= 0)
        check(value <= 32'(framing_losses_max),
              $sformatf("FRAMING_LOSSES reads %0d at the end, at most %0d expected", value, framing_losses_max));
    end
    read_register(15'h0003, value);
    $display("  %-15s 0x%08h", "STATUS", value);
    read_register(15'h0010, value);
    check(value[3:0] == 4'b0000, $sformatf("ERROR register 0x%0h: no refused write and no read-back time-out",
                                           value));
    begin
      bit [2:0] expected;
      bit [2:0] found;
      foreach (fault_bits[source]) begin
        expected[source] = fault_bit(source, $realtime, ctl_reset_fall);
        found[source] = value[fault_bits[source]];
      end
      check(found == expected,
            $sformatf("fault bits of ERROR 0x%0h: bits 7, 5 and 4 read %b, the FIFO probes give %b",
                      value, {found[2], found[1], found[0]}, {expected[2], expected[1], expected[0]}));
    end
    if (error_end_planned)
      check((value & error_end_set) == error_end_set && (value & error_end_clear) == 0,
            $sformatf("ERROR reads 0x%0h at the end: bits 0x%0h must be set and bits 0x%0h clear", value,
                      error_end_set, error_end_clear));
  endtask

  task automatic check_lane_errors(input string path);
    int fd, code, expected;
    logic [31:0] value;
    int wrong;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    wrong = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      code = $fscanf(fd, "%d", expected);
      read_register(15'h0220 + 15'(lane), value);
      if (code != 1 || value[15:0] != 16'(expected)) begin
        wrong++;
        $display("    LANE_ERRORS[%0d] 0x%08h, model counted %0d bad frames", lane, value, expected);
      end
    end
    $fclose(fd);
    check(wrong == 0, $sformatf("LANE_ERRORS of every lane equal the model's bad frame counts (%0d differ)",
                                wrong));
  endtask

  // ---------------------------------------------------------------------------
  // capture buffer and statistics over SPI
  // The testbench arms each capture of the plan at its tick, triggers it by CAPTURE_CONTROL or
  // by trig_in, polls CAPTURE_STATUS until done and reads rows back through CAPTURE_DATA_I and
  // CAPTURE_DATA_Q. The rows are placed on the model's composite stream of the alignment phase
  // from the count of valid rows of the tap since dp_start, probed on comp_valid.

  localparam int CAPTURE_ROWS = 8192;
  localparam int CAPTURE_EVENT_ROWS = 8;
  localparam int CAPTURE_REF_WORDS = 1 << 22;

  capture_plan_t capture_plans [$];
  logic [35:0]   capture_refs [CAPTURE_REF_WORDS];
  int            capture_ref_used = 0;
  int            capture_ref_base [int];
  int            capture_ref_count [int];
  int            stats_expected [string];
  int            stats_windows [int];
  int            stats_window_count [int];
  bit            stats_planned = 1'b0;
  longint        energy_first_tick = -1;
  longint        energy_last_tick = -1;

  task automatic load_capture_ref(input int phase, input int tap, input string path,
                                  input int count);
    if (capture_ref_used + count > CAPTURE_REF_WORDS) $fatal(1, "capture reference memory full");
    $readmemh(path, capture_refs, capture_ref_used, capture_ref_used + count - 1);
    capture_ref_base[2 * phase + tap] = capture_ref_used;
    capture_ref_count[2 * phase + tap] = count;
    capture_ref_used += count;
  endtask

  task automatic locked_read(input logic [14:0] address, output logic [31:0] data);
    claim_spi();
    read_register(address, data);
    release_spi();
  endtask

  task automatic locked_write(input logic [14:0] address, input logic [31:0] data);
    claim_spi();
    write_register(address, data);
    release_spi();
  endtask

  // valid rows of each tap since the last dp_start (the ramp copy)
  longint tap_rows [2] = '{0, 0};

  always @(negedge u_dut.clk_dp) begin
    if (u_dut.dp_start_ramp === 1'b1) begin
      tap_rows[0] = 0;
      tap_rows[1] = 0;
    end else begin
      if (u_dut.comp_valid[0] === 1'b1) tap_rows[0]++;
      if (u_dut.comp_valid[2] === 1'b1) tap_rows[1]++;
    end
  end

  task automatic wait_tick(input longint tick);
    if (u_link.tick_time(tick) > $realtime) #(u_link.tick_time(tick) - $realtime);
  endtask

  // read rows first to first + count - 1 from the oldest into capture_words
  logic [35:0] capture_words [$];

  task automatic read_capture_rows(input int first, input int count);
    logic [31:0] value_i, value_q;
    locked_write(15'h0403, {first[12:0], 2'd0});
    for (int k = 0; k < 3 * count; k++) begin
      locked_read(15'h0404, value_i);
      locked_read(15'h0405, value_q);
      capture_words.push_back({value_i[17:0], value_q[17:0]});
      if (value_i[31:18] != {14{value_i[17]}} || value_q[31:18] != {14{value_q[17]}})
        $display("    capture word %0d: I 0x%08h or Q 0x%08h not sign-extended", k, value_i,
                 value_q);
    end
  endtask

  function automatic bit capture_matches(input int base, input int oldest, input int count,
                                         input int first_row, input logic [35:0] words [$],
                                         input int from);
    for (int k = 0; k < 3 * count; k++) begin
      longint index;
      index = 3 * longint'(oldest) + 3 * first_row + k;
      if (index < 0 || words[from + k] !== capture_refs[base + int'(index)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_capture(input int number, input capture_plan_t plan);
    string name, tap_name, source_name;
    logic [31:0] value;
    longint rows_arm, rows_low, rows_high;
    real start, limit;
    logic [35:0] words [$];
    int phase, base, count, placements, trigger, mismatches, shown, flip;

    tap_name = "before cancellation";
    if (plan.tap != 0) tap_name = "after cancellation";
    source_name = "register";
    if (plan.source == 2) source_name = "trig_in";
    name = $sformatf("capture %0d (tap %s, %s trigger, %0d rows before)", number, tap_name,
                     source_name, plan.pretrigger);

    // arm
    wait_tick(plan.arm_tick);
    locked_write(15'h0401, 32'(plan.pretrigger));
    locked_write(15'h0400, 32'({plan.tap[0], plan.source[1:0], 2'b01}));
    note($sformatf("%s armed", name));
    rows_arm = tap_rows[plan.tap];
    locked_read(15'h0402, value);
    check(value[0] && !value[1], $sformatf("%s: CAPTURE_STATUS 0x%08h reads armed", name, value));

    // trigger
    wait_tick(plan.trigger_tick);
    rows_low = tap_rows[plan.tap];
    if (plan.source == 2) begin
      trig_in = 1'b1;
      #(100000.0);
      trig_in = 1'b0;
    end else begin
      locked_write(15'h0400, 32'({plan.tap[0], plan.source[1:0], 2'b10}));
    end
    rows_high = tap_rows[plan.tap];
    note($sformatf("%s triggered between rows %0d and %0d of the tap", name, rows_low, rows_high));
    check(rows_low - rows_arm > plan.pretrigger,
          $sformatf("%s: %0d rows from the arm to the trigger, more than the %0d rows kept before it",
                    name, rows_low - rows_arm, plan.pretrigger));

    // wait for done
    start = $realtime;
    limit = 2.0 * real'(CAPTURE_ROWS) * 3.0 / 245.76e-6;
    do locked_read(15'h0402, value);
    while (!value[1] && $realtime - start < limit);
    check(value[1] && !value[0], $sformatf("%s: done %s after the trigger, CAPTURE_STATUS 0x%08h",
                                           name, us($realtime - start), value));
    if (!value[1]) return;
    check(value[28:16] == 13'(plan.pretrigger),
          $sformatf("%s: trigger row %0d in CAPTURE_STATUS", name, value[28:16]));

    // read back
    note($sformatf("%s: reading %0d rows from the oldest and the last %0d rows", name,
                   plan.head_rows, plan.tail_rows));
    capture_words.delete();
    read_capture_rows(0, plan.head_rows);
    if (plan.tail_rows > 0) read_capture_rows(CAPTURE_ROWS - plan.tail_rows, plan.tail_rows);
    words = capture_words;
    if ($value$plusargs("capture_flip=%d", flip) && flip < words.size()) begin
      words[flip][0] = !words[flip][0];
      $display("  planted error: bit 0 of capture word %0d inverted", flip);
    end
    note($sformatf("%s: %0d samples read", name, words.size()));

    // place the rows on the model's stream of the alignment phase
    if (alignments.size() != 1) begin
      check(1'b0, $sformatf("%s: %0d alignments, the capture needs exactly one", name,
                            alignments.size()));
      return;
    end
    phase = (5 * alignments[0].frame) % 6;
    base = capture_ref_base[2 * phase + plan.tap];
    count = capture_ref_count[2 * phase + plan.tap];
    placements = 0;
    trigger = -1;
    for (longint row = rows_low; row <= rows_high + CAPTURE_EVENT_ROWS; row++) begin
      int oldest;
      oldest = int'(row) - plan.pretrigger;
      if (3 * (oldest + CAPTURE_ROWS) > count) continue;
      if (capture_matches(base, oldest, plan.head_rows, 0, words, 0)
          && (plan.tail_rows == 0
              || capture_matches(base, oldest, plan.tail_rows, CAPTURE_ROWS - plan.tail_rows,
                                 words, 3 * plan.head_rows))) begin
        placements++;
        trigger = int'(row);
      end
    end
    if (placements == 1) begin
      check(1'b1, $sformatf("%s: %0d samples equal the model's phase %0d stream with the trigger on row %0d, %0d rows after the event started",
                            name, words.size(), phase, trigger, trigger - rows_low));
      return;
    end

    // no unique place: show the first differences against the earliest trigger row allowed
    mismatches = 0;
    shown = 0;
    foreach (words[k]) begin
      longint index;
      int row;
      row = k < 3 * plan.head_rows ? k / 3 : CAPTURE_ROWS - plan.tail_rows + (k / 3 - plan.head_rows);
      index = 3 * (rows_low - plan.pretrigger + row) + k % 3;
      if (index < 0 || index >= count || words[k] !== capture_refs[base + int'(index)]) begin
        mismatches++;
        if (shown < 6) begin
          shown++;
          $display("    row %0d lane %0d: read %09h, model sample %0d is %09h", row, k % 3,
                   words[k], index, index >= 0 && index < count ? capture_refs[base + int'(index)] : 36'h0);
        end
      end
    end
    check(1'b0, $sformatf("%s: %0d trigger rows from %0d to %0d match the model's phase %0d stream, expected one (%0d of %0d samples differ at the first)",
                          name, placements, rows_low, rows_high + CAPTURE_EVENT_ROWS, phase,
                          mismatches, words.size()));
  endtask

  task automatic run_captures();
    foreach (capture_plans[index]) run_capture(index, capture_plans[index]);
  endtask

  // CANCEL_ENERGY read in mid-traffic, which must hold E_w >> 16 of a finished window
  logic [31:0] energy_reads [$];

  task automatic sample_energy(input longint first_tick, input longint last_tick);
    logic [31:0] value;
    if (first_tick < 0) return;
    for (longint tick = first_tick; tick < last_tick; tick += 8192) begin
      wait_tick(tick);
      locked_read(15'h0304, value);
      energy_reads.push_back(value);
    end
  endtask

  bit readback_finished = 1'b0;

  // Wait for the read-back to finish with the DAC pins closed, because a long read-back runs
  // the pins past the tick axis. They must stay at zero meanwhile.
  task automatic close_pins();
    if (readback_finished) return;
    pins_closed = 1'b1;
    note("DAC pins closed while the read-back finishes");
    wait (readback_finished);
    check(closed_nonzero == 0, $sformatf("DAC pins zero during the read-back after the stream (%0d non-zero)",
                                         closed_nonzero));
  endtask

  // Run from its own process so that the main sequence stays small enough for Verilator
  // to keep its fork in one function.

  initial begin
    wait (link_started);
    run_captures();
    sample_energy(energy_first_tick, energy_last_tick);
    readback_finished = 1'b1;
  end

  task automatic check_statistics();
    string names [10] = '{"CLIP_EVEN", "CLIP_ODD", "OVERFLOW1", "OVERFLOW2", "CANCEL_ENERGY",
                          "BACKOFF_EVENTS", "FIFO_FILL", "LATENCY", "FRAMING_LOSSES",
                          "CLOCK_LOSSES"};
    logic [31:0] value;
    int phase, known, nonzero_reads;
    string skewed;
    if (alignments.size() != 1) begin
      check(1'b0, $sformatf("statistics: %0d alignments, the model's counts need exactly one",
                            alignments.size()));
      return;
    end
    phase = (5 * alignments[0].frame) % 6;
    $display("statistics against the model's phase %0d", phase);
    if ($value$plusargs("stats_skew=%s", skewed)) begin
      stats_expected[$sformatf("%0d %s", phase, skewed)]++;
      $display("  planted error: model's %s raised by one", skewed);
    end
    foreach (names[index]) begin
      string key;
      key = $sformatf("%0d %s", phase, names[index]);
      if (!stats_expected.exists(key)) continue;
      locked_read(15'h0300 + 15'(index), value);
      check(value == 32'(stats_expected[key]),
            $sformatf("%s reads %0d, model %0d", names[index], value, stats_expected[key]));
    end
    if (alignment_shift.exists(0)) begin
      locked_read(15'h0307, value);
      check(int'(value) >= latency + alignment_shift[0] - 1 && int'(value) <= latency + alignment_shift[0] + 1,
            $sformatf("LATENCY reads %0d, within one tick of %0d at the pins", value,
                      latency + alignment_shift[0]));
    end
    if (energy_first_tick < 0) begin
      $display("  CANCEL_ENERGY is not sampled in mid-traffic in this case");
      return;
    end
    known = 0;
    nonzero_reads = 0;
    foreach (energy_reads[index]) begin
      bit found;
      found = energy_reads[index] == 0;
      for (int window = 0; window < stats_window_count[phase]; window++)
        if (energy_reads[index] == 32'(stats_windows[100000 * phase + window])) found = 1'b1;
      if (found) known++;
      else $display("    CANCEL_ENERGY read %0d is %0d, no window of the model has it", index,
                    energy_reads[index]);
      if (energy_reads[index] != 0) nonzero_reads++;
    end
    check(known == energy_reads.size() && nonzero_reads > 0,
          $sformatf("CANCEL_ENERGY: %0d of %0d reads in mid-traffic equal E_w >> 16 of a window of the model, %0d of them not zero",
                    known, energy_reads.size(), nonzero_reads));
  endtask

  // ---------------------------------------------------------------------------
  // status pins against the interface
  // Each pin is judged over windows in which the interface fixes its level, and left free
  // around every change of state for the loss budget and the synchronizers. The windows come
  // from the stimulus, the alignments, the drift alarm probe and the rises of status[2].

  localparam real STATUS_SYNC_PS = 500000.0;
  localparam real STREAM_TAIL_PS = 5.0e6;

  int  status_windows [4] = '{0, 0, 0, 0};
  int  status_wrong [4] = '{0, 0, 0, 0};

  typedef struct {
    real   time_ps;
    string kind;
    real   until_ps;
  } disturbance_t;

  disturbance_t disturbances [$];

  function automatic bit pin_level(input int pin, input real t);
    bit level;
    level = 1'b0;
    foreach (pin_edges[index])
      if (pin_edges[index].pin == pin && pin_edges[index].time_ps <= t)
        level = pin_edges[index].level;
    return level;
  endfunction

  function automatic real first_edge(input int pin, input real from, input real to);
    foreach (pin_edges[index])
      if (pin_edges[index].pin == pin && pin_edges[index].time_ps > from
          && pin_edges[index].time_ps < to)
        return pin_edges[index].time_ps;
    return -1.0;
  endfunction

  // one window in which a pin must hold one level
  function automatic void judge_pin(input int pin, input bit level, input real from,
                                    input real to, input string why);
    real edge_ps;
    if (to <= from) return;
    status_windows[pin]++;
    edge_ps = first_edge(pin, from, to);
    if (pin_level(pin, from) == level && edge_ps < 0.0) return;
    status_wrong[pin]++;
    if (status_wrong[pin] <= 5)
      $display("    status[%0d] must be %0d from %s to %s (%s), but %s", pin, level, us(from),
               us(to), why, pin_level(pin, from) != level ? $sformatf("reads %0d at the start", !level)
                                                          : $sformatf("changes at %s", us(edge_ps)));
  endfunction

  function automatic real next_disturbance(input real t, input real stop);
    real next;
    next = stop;
    foreach (disturbances[index])
      if (disturbances[index].time_ps > t && disturbances[index].time_ps < next)
        next = disturbances[index].time_ps;
    return next;
  endfunction

  function automatic real next_alignment(input real t, input real stop);
    foreach (alignments[index])
      if (alignments[index].time_ps > t && alignments[index].time_ps < stop)
        return alignments[index].time_ps;
    return stop;
  endfunction

  function automatic real next_segment(input real t, input real stop);
    foreach (segments[index])
      if (u_link.tick_time(segments[index].first_bit) > t
          && u_link.tick_time(segments[index].first_bit) < stop)
        return u_link.tick_time(segments[index].first_bit);
    return stop;
  endfunction

  function automatic void add_disturbance(input real t, input string kind, input real recovered);
    disturbance_t entry;
    entry.time_ps = t;
    entry.kind = kind;
    entry.until_ps = recovered;
    disturbances.push_back(entry);
  endfunction

  // drift alarm of the timebase, which the alarm pin must follow
  typedef struct {
    real lo;
    real hi;
  } span_t;

  span_t drift_high [$];

  always @(u_dut.ts_drift_alarm)
    if (!link_started) begin
    end else if (u_dut.ts_drift_alarm === 1'b1) begin
      span_t entry;
      entry.lo = $realtime;
      entry.hi = -1.0;
      drift_high.push_back(entry);
    end else if (drift_high.size() > 0 && drift_high[drift_high.size() - 1].hi < 0.0) begin
      drift_high[drift_high.size() - 1].hi = $realtime;
      note("drift alarm of the timebase falls");
    end

  // The ramp leaving zero starts a ramp-up. The alarm rises on a ramp-down once the first
  // ramp-up since the board reset has started, and stays low through that ramp-up otherwise.
  real ramp_starts [$];

  always @(negedge u_dut.ramp_zero) if (link_started) ramp_starts.push_back($realtime);

  function automatic bit ramp_started_before(input real t);
    foreach (ramp_starts[index]) begin
      bit board_reset;
      if (ramp_starts[index] >= t) continue;
      board_reset = 1'b0;
      foreach (reset_records[other])
        if (reset_records[other].domain == 4 && reset_records[other].asserted > ramp_starts[index]
            && reset_records[other].asserted < t)
          board_reset = 1'b1;
      if (!board_reset) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the last board reset before t, which clears every ERROR bit
  function automatic real last_board_reset(input real t);
    real last;
    last = -1.0;
    foreach (reset_records[index])
      if (reset_records[index].domain == 4 && reset_records[index].asserted <= t)
        last = reset_records[index].asserted;
    return last;
  endfunction

  // alarm level that the interface gives while the output runs
  function automatic bit alarm_expected(input real t);
    foreach (drift_high[index])
      if (t >= drift_high[index].lo && (drift_high[index].hi < 0.0 || t < drift_high[index].hi))
        return 1'b1;
    foreach (fault_bits[source])
      if (fault_bit(source, t, last_board_reset(t))) return 1'b1;
    return error_set_ps >= 0.0 && t >= error_set_ps
           && !(error_clear_ps > error_set_ps && t >= error_clear_ps);
  endfunction

  // Judge the alarm between from and to, free for the synchronizers after each change of the
  // drift alarm, ERROR[2], ERROR[4], ERROR[5] and ERROR[7], and during the read that sets
  // ERROR[2].
  function automatic void judge_alarm(input real from, input real to);
    span_t frees [$];
    span_t entry;
    real start;
    foreach (drift_high[index]) begin
      entry.lo = drift_high[index].lo;
      entry.hi = drift_high[index].lo + STATUS_SYNC_PS;
      frees.push_back(entry);
      if (drift_high[index].hi >= 0.0) begin
        entry.lo = drift_high[index].hi;
        entry.hi = drift_high[index].hi + STATUS_SYNC_PS;
        frees.push_back(entry);
      end
    end
    if (error_set_ps >= 0.0) begin
      entry.lo = error_set_ps;
      entry.hi = error_seen_ps + STATUS_SYNC_PS;
      frees.push_back(entry);
    end
    foreach (fault_events[index]) begin
      entry.lo = fault_events[index].time_ps;
      entry.hi = fault_events[index].time_ps + STATUS_SYNC_PS;
      frees.push_back(entry);
    end
    foreach (fault_clears[index]) begin
      entry.lo = fault_clears[index].time_ps - 4.0e6;
      entry.hi = fault_clears[index].time_ps + STATUS_SYNC_PS;
      frees.push_back(entry);
    end
    if (error_clear_ps > error_set_ps && error_set_ps >= 0.0) begin
      entry.lo = error_clear_ps - 4.0e6;
      entry.hi = error_clear_ps + STATUS_SYNC_PS;
      frees.push_back(entry);
    end

    // walk the windows between the free spans, in time order
    start = from;
    while (start < to) begin
      real stop;
      bit moved;
      do begin
        moved = 1'b0;
        foreach (frees[index])
          if (frees[index].lo <= start && frees[index].hi > start) begin
            start = frees[index].hi;
            moved = 1'b1;
          end
      end while (moved);
      if (start >= to) break;
      stop = to;
      foreach (frees[index]) if (frees[index].lo > start && frees[index].lo < stop) stop = frees[index].lo;
      judge_pin(3, alarm_expected((start + stop) / 2.0), start, stop,
                alarm_expected((start + stop) / 2.0) ? "ERROR[2], ERROR[4], ERROR[5], ERROR[7] or the drift alarm set"
                                                     : "no ERROR bit and no drift alarm");
      start = stop;
    end
  endfunction

  task automatic check_status_pins();
    real stop, lock_ps, from, to, hold;
    int  running;
    string names [4] = '{"PLL lock", "all lanes in frame", "output active", "alarm"};

    // leave the pins time to show the end of the stream
    if (stream_end_ps + STREAM_TAIL_PS + real'(LOSS_BUDGET_TICKS) * TICK_PS + STATUS_SYNC_PS > $realtime)
      #(stream_end_ps + STREAM_TAIL_PS + real'(LOSS_BUDGET_TICKS) * TICK_PS + STATUS_SYNC_PS - $realtime);
    stop = $realtime;
    $display("status pins against the interface");

    // collect the faults, resets and the end of the stream
    disturbances.delete();
    foreach (losses[index]) add_disturbance(u_link.tick_time(losses[index].fault), "loss", -1.0);
    if (fifo_fault_ps >= 0.0) add_disturbance(fifo_fault_ps, "slot FIFO fault", -1.0);
    if (second_fault_ps >= 0.0) add_disturbance(second_fault_ps, "slot FIFO fault", -1.0);
    if (drift_alarm_ps >= 0.0) add_disturbance(drift_alarm_ps, "drift alarm", -1.0);
    foreach (reset_records[index])
      add_disturbance(u_link.tick_time(reset_records[index].start_tick),
                      $sformatf("%s reset", domain_names[reset_records[index].domain]),
                      active_again[index] > 0.0 ? active_again[index] : stop);
    add_disturbance(stream_end_ps, "end of the stream", -1.0);

    // PLL lock, free only while the board reset input is forced
    lock_ps = -1.0;
    foreach (pin_edges[index])
      if (lock_ps < 0.0 && pin_edges[index].pin == 0 && pin_edges[index].level) lock_ps = pin_edges[index].time_ps;
    from = lock_ps;
    foreach (reset_records[index])
      if (reset_records[index].domain == 4) begin
        judge_pin(0, 1'b1, from, u_link.tick_time(reset_records[index].start_tick), "PLL locked");
        from = reset_records[index].released + STATUS_SYNC_PS;
      end
    if (lock_ps >= 0.0) judge_pin(0, 1'b1, from, stop, "PLL locked");

    // nothing in frame, active or alarmed before the forwarded clock starts
    judge_pin(1, 1'b0, lock_ps + 1.0e6, link_start_ps, "no link yet");
    judge_pin(2, 1'b0, lock_ps + 1.0e6, link_start_ps, "no link yet");
    judge_pin(3, 1'b0, lock_ps + 1.0e6, link_start_ps, "no link yet");

    // first ramp-up: alarm only for an ERROR bit or drift until full scale or a disturbance
    if (ramp_starts.size() > 0) begin
      from = ramp_starts[0];
      to = next_disturbance(from, stop);
      foreach (disturbances[index])
        if (disturbances[index].until_ps >= 0.0 && disturbances[index].time_ps <= from
            && disturbances[index].until_ps > from)
          to = from;
      foreach (pin_edges[index])
        if (pin_edges[index].pin == 2 && pin_edges[index].level && pin_edges[index].time_ps > from
            && pin_edges[index].time_ps < to)
          to = pin_edges[index].time_ps;
      judge_alarm(from, to);
    end

    // output running: every lane in frame, ramp at 1, alarm only for ERROR[2] or drift
    running = 0;
    foreach (pin_edges[index])
      if (pin_edges[index].pin == 2 && pin_edges[index].level) begin
        from = pin_edges[index].time_ps;
        to = next_disturbance(from, stop);
        running++;
        judge_pin(2, 1'b1, from, to, "output running");
        judge_pin(1, 1'b1, from, to, "output running");
        judge_alarm(from + STATUS_SYNC_PS, to);
      end
    check(running > 0, $sformatf("status[2] output active rose %0d times", running));

    // Ramped down after running or during the first ramp-up: alarm high and nothing active
    // until the next alignment. A reset leaves the pins free until its recovery.
    foreach (disturbances[index]) begin
      disturbance_t item;
      item = disturbances[index];
      if (item.until_ps >= 0.0 || item.kind == "drift alarm") continue;
      if (!ramp_started_before(item.time_ps)) begin
        $display("    %s at %s: the output had not started to ramp up, so the alarm is not judged",
                 item.kind, us(item.time_ps));
        continue;
      end
      from = item.time_ps + real'(LOSS_BUDGET_TICKS) * TICK_PS + STATUS_SYNC_PS;
      to = next_alignment(item.time_ps, stop);
      foreach (disturbances[other])
        if (disturbances[other].until_ps >= 0.0 && disturbances[other].time_ps > item.time_ps
            && disturbances[other].time_ps < to)
          to = disturbances[other].time_ps;
      if (item.kind == "end of the stream")
        check(to - from >= STREAM_TAIL_PS, $sformatf("status pins seen for %s after the end of the stream",
                                                     us(to - from)));
      judge_pin(2, 1'b0, from, to, $sformatf("ramped down after the %s", item.kind));
      judge_pin(3, 1'b1, from, to, $sformatf("ramped down after the %s", item.kind));
      if (item.kind != "slot FIFO fault")
        judge_pin(1, 1'b0, from, next_segment(item.time_ps, to), $sformatf("link lost by the %s", item.kind));
    end

    foreach (names[pin])
      check(status_wrong[pin] == 0,
            $sformatf("status[%0d] %s as the interface says in %0d of %0d windows", pin, names[pin],
                      status_windows[pin] - status_wrong[pin], status_windows[pin]));
    check_link_once(stop);
  endtask

  // After a link release with another domain still held, status[1] rises once and stays high
  // to the next fault or the end of the stream, and STATUS[2] reads 1 from that rise on. After
  // a timebase release the link may come up only after the last release, where no read is left
  // to judge it.
  task automatic check_link_once(input real stop);
    foreach (once_release[index]) begin
      real from, to, rise;
      int  rises, falls, judged, cleared;
      from = once_release[index];
      to = next_disturbance(from, stop);
      rise = -1.0;
      rises = 0;
      falls = 0;
      foreach (pin_edges[edge_index])
        if (pin_edges[edge_index].pin == 1 && pin_edges[edge_index].time_ps > from
            && pin_edges[edge_index].time_ps < to) begin
          if (!pin_edges[edge_index].level) falls++;
          else begin
            rises++;
            if (rise < 0.0) rise = pin_edges[edge_index].time_ps;
          end
        end
      check(rises == 1 && falls == 0,
            $sformatf("status[1] rises %0d times and falls %0d times from the %s's release at %s to %s, once and never expected",
                      rises, falls, domain_names[once_domain[index]], us(from), us(to)));

      // the reads that started after the rise had reached the register
      judged = 0;
      cleared = 0;
      foreach (once_read_ps[read])
        if (once_read_reset[read] == index && rise >= 0.0 && once_read_ps[read] > rise + STATUS_SYNC_PS) begin
          judged++;
          if (!once_read_set[read]) cleared++;
        end
      check((judged > 0 || once_domain[index] == 3) && cleared == 0,
            $sformatf("STATUS[2] reads 1 in %0d of %0d reads from the rise of status[1] at %s while another domain is held",
                      judged - cleared, judged, rise >= 0.0 ? us(rise) : "none"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // progress

  initial begin
    forever begin
      #(20.0e6);
      $display("[%s] link cycle %0d of %0d, %0d DAC samples (%0d non-zero), status %b, %0d alignments",
               us($realtime), u_link.current_cycle, link_cycles, u_capture.count, nonzero, status,
               alignments.size());
    end
  end

  // ---------------------------------------------------------------------------
  // sequence

  string plan_path, lane_error_path;
  real   time_limit_ps;
  int    control_in_commit = 0;

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("plan=%s", plan_path)) $fatal(1, "no +plan=");
    if (!$value$plusargs("lane_errors=%s", lane_error_path)) lane_error_path = "";
    read_plan(plan_path);
    u_link.load(link_path, link_cycles);
    $display("plan: %0d link cycles, %0d segments, %0d intervals, %0d losses, %0d resets, latency target %0d ticks",
             link_cycles, segments.size(), intervals.size(), losses.size(), resets.size(), latency);

    // board reset and PLL lock
    #(1.0e6);
    rst_n = 1'b1;
    note("rst_n released");
    fork
      wait (status[0] === 1'b1);
      #(50.0e6);
    join_any
    disable fork;
    check(status[0] === 1'b1, "PLL locks");
    wait (ctl_reset_fall > 0.0);

    // a read starting in the first clk_ctl cycle after the control reset ends
    @(posedge u_dut.clk_ctl);
    begin
      real start;
      start = $realtime;
      read_register(15'h0000, value);
      check(value === 32'h1FA9_0001,
            $sformatf("ID read starting %.1f ns after the control reset ends: 0x%08h",
                      (start - ctl_reset_fall) / 1000.0, value));
    end
    read_register(15'h0001, value);
    check(build_expected >= 0 && value === 32'(build_expected),
          $sformatf("BUILD reads %0d, expected %0d", value, build_expected));
    set_commit_limit();

    // CONTROL at its reset value, when the commit writes the gain mode
    if (control_in_commit) begin
      read_register(15'h0002, value);
      check(value === 32'hC, $sformatf("CONTROL reads 0x%08h before the configuration, reset value 0xC", value));
    end

    // configuration and commit
    configure(spi_path);
    read_register(15'h0003, value);
    $display("[%s] STATUS 0x%08h before the link starts", us($realtime), value);

    // link, tick 0 after the clock pre-roll
    begin
      real origin;
      origin = $realtime + link_phase_ps + real'(u_link.preroll_ticks) * TICK_PS;
      u_link.origin_ps = origin;
      axis_origin = origin;
      link_started = 1'b1;
      link_start_ps = $realtime;
      note($sformatf("forwarded clock starts, %0d ticks before tick 0", u_link.preroll_ticks));
      stream_origin = origin;
      -> stream_start;
      wait (stream_done);
    end
    note("link stream ended");
    wait (gain_reads_finished);

    // let the last samples reach the pins
    begin
      longint last_tick;
      last_tick = 0;
      foreach (intervals[index])
        if (intervals[index].to_tick > last_tick) last_tick = intervals[index].to_tick;
      if (u_link.tick_time(last_tick) + 512.0 * TICK_PS > $realtime)
        #(u_link.tick_time(last_tick) + 512.0 * TICK_PS - $realtime);
    end
    close_pins();

    // results
    $display("results");
    build_windows();
    report_restarts();
    check(alignments.size() > 0, $sformatf("%0d timebase alignments seen", alignments.size()));
    foreach (alignments[index]) begin
      alignment_t entry;
      entry = alignments[index];
      if (index == first_alignment(entry.segment))
        check(entry.frame >= segments[entry.segment].align_low
              && entry.frame <= segments[entry.segment].align_high,
              $sformatf("segment %0d aligned at frame %0d, inside the reference range %0d to %0d",
                        entry.segment, entry.frame, segments[entry.segment].align_low,
                        segments[entry.segment].align_high));
      report_latency(index);
    end
    if (alignment_shift.num() > 1) begin
      int low, high;
      low = 16;
      high = -16;
      foreach (alignment_shift[index]) begin
        if (alignment_shift[index] < low) low = alignment_shift[index];
        if (alignment_shift[index] > high) high = alignment_shift[index];
      end
      check(high - low <= 1, $sformatf("latency over %0d measured alignments spans %0d to %0d ticks, at most one tick apart",
                                       alignment_shift.num(), latency + low, latency + high));
    end
    begin
      real low, high;
      low = 1.0;
      high = -1.0;
      foreach (alignments[index])
        if (index < MAX_ALIGN && offset_low[index] <= offset_high[index]) begin
          if (offset_low[index] < low) low = offset_low[index];
          if (offset_high[index] > high) high = offset_high[index];
        end
      if (low <= high)
        $display("  over %0d alignments the DCI edges lie %.3f to %.3f ticks from the tick grid",
                 alignments.size(), low, high);
    end
    foreach (windows[index]) evaluate_window(windows[index]);
    report_losses();
    report_commit();
    check_outside();
    check(out_of_range == 0 && duplicates == 0 && overlap_nonzero == 0,
          $sformatf("every DAC sample lands on its own tick (%0d out of range, %0d on a tick taken twice, %0d non-zero of %0d overlapping a realignment, %0d ticks skipped)",
                    out_of_range, duplicates, overlap_nonzero, overlapped, skipped));
    check(u_capture.late_changes == 0,
          $sformatf("dac_d changes only at DCI edges (%0d late changes)", u_capture.late_changes));
    check(u_host.miso_violations == 0,
          $sformatf("MISO timing over %0d SPI transactions (%0d violations, %0d waited for the host)",
                    u_host.transactions, u_host.miso_violations, u_host.waits));
    foreach (reset_records[index]) begin
      reset_record_t record;
      record = reset_records[index];
      $display("  %s reset: asserted %s, released %s, output active again %s", domain_names[record.domain],
               us(record.asserted), us(record.released),
               active_again[index] > 0.0 ? us(active_again[index]) : "never");
      check(active_again[index] > 0.0,
            $sformatf("output active again after the %s reset", domain_names[record.domain]));
      if (record.domain == 4) begin
        int later;
        later = -1;
        foreach (alignments[a])
          if (later < 0 && alignments[a].time_ps > record.released) later = a;
        check(later >= 0 && record.configured > record.released
              && alignments[later].time_ps > record.configured,
              $sformatf("no alignment after the control reset while the host's commit is pending, read pending at %s (first alignment %s)",
                        record.configured > 0.0 ? us(record.configured) : "none",
                        later >= 0 ? us(alignments[later].time_ps) : "none"));
      end
    end
`ifdef RESET_MONITOR
    u_reset_monitor.report();
`endif
    if (lane_error_path != "") check_lane_errors(lane_error_path);
    report_divider_phase();
    if (fifo_fault_expected != "") report_drift();
    if (plan_reads.size() > 0) begin
      wait (plan_reads_finished);
      $display("  slot gain unit: longest answer %0d clk_dp cycles after the request, %0d answers met threshold work",
               answer_longest, answers_in_work);
      check(gain_plan_wrong == 0 && gain_plan_timeouts == 0,
            $sformatf("%0d SLOT_GAIN reads in mid-traffic: %0d read-back time-outs, %0d other values than the gain in force",
                      gain_plan_reads, gain_plan_timeouts, gain_plan_wrong));
    end
    if (gain_rounds.size() > 0)
      check(gain_reads_done == gain_rounds.size() * gain_slots.size(),
            $sformatf("%0d of %0d planned SLOT_GAIN reads logged to %s for run_top.py", gain_reads_done,
                      gain_rounds.size() * gain_slots.size(), gain_log_path));
    report_planned_commit();
    report_mode_write();
    report_aborts();
    report_word_order();
    read_statistics();
    if (stats_planned) check_statistics();
    check_status_pins();
    if ($value$plusargs("dump_pins=%s", dump_path)) dump_pins(dump_path);
    close_dac_dump();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // slot FIFO overflow and underflow, counted for the full-length runs

  int fifo_overflows = 0;
  int fifo_underflows = 0;

  always @(posedge u_dut.clk_link) if (u_dut.fifo_overflow === 1'b1) fifo_overflows++;
  always @(posedge u_dut.clk_dp) if (u_dut.fifo_rd_underflow === 1'b1) fifo_underflows++;

  final $display("slot FIFO: %0d overflows, %0d underflows", fifo_overflows, fifo_underflows);

  // overall time-out
  initial begin
    if (!$value$plusargs("time_limit_us=%f", time_limit_ps)) time_limit_ps = 2000.0;
    time_limit_ps *= 1.0e6;
    #(time_limit_ps);
    $display("FAIL: simulation time limit of %s reached", us(time_limit_ps));
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
