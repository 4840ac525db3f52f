// I/O gearing testbench
`timescale 1ps / 1fs
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */

module tb_io;
  localparam int  LANES   = 20;
  localparam real REF_PS  = 1.0e6 / 122.88;
  localparam real CTL_PS  = 1.0e6 / 61.44;
  localparam real TICK_PS = 1.0e6 / 491.52;
  localparam real LINK_PPM = 25.0;
  localparam real LINK_UI_PS = TICK_PS / (1.0 + LINK_PPM * 1.0e-6);

  // Expected latencies of the primitive models, CLKDIVF insertion delay included.
  // Link: from the start of the earliest bit of a word at the pin to the clk_link edge that
  // loads it into lane_bits. DAC: from the clk_dac edge that presents dac_sample to the
  // start of sample 0 at the pin.
  localparam real DIVIDER_PS     = 100.0;
  localparam real LINK_LATENCY_UI = 8.5;
  localparam int  DAC_LATENCY_CYCLES = 3;
  localparam int  TAP_LOAD_CYCLES = 4 + 128 * 4;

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

  function automatic bit near(input real value, input real target, input real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // reference clock and PLL
  logic refclk = 1'b0;
  always #(REF_PS / 2.0) refclk = !refclk;

  logic pll_clkop, clk_dp, clk_ctl, clk_ts, pll_lock;

  clock_gen u_clock_gen (
    .refclk    (refclk),
    .pll_reset (1'b0),
    .pll_clkop (pll_clkop),
    .clk_dp    (clk_dp),
    .clk_ctl   (clk_ctl),
    .clk_ts    (clk_ts),
    .pll_lock  (pll_lock)
  );

  // control signals, driven from clk_ctl as the supervisor drives them
  logic rst_ctl = 1'b1;
  logic link_stop = 1'b1;
  logic link_div_reset = 1'b1;
  logic dac_stop = 1'b1;
  logic dac_div_reset = 1'b1;
  logic [LANES-1:0][6:0] lane_tap = '0;
  logic tap_load = 1'b0;
  logic tap_busy;

  // Stimulus changes 1 ps after a clock edge, so no flop can take it on that same edge.
  task automatic ctl_cycles(input int count);
    repeat (count) @(posedge clk_ctl);
    #1;
  endtask

  // link pins
  logic link_clk = 1'b0;
  logic [LANES-1:0] link_d = '0;
  logic clk_link;
  logic [LANES-1:0][3:0] lane_bits;
  logic link_clk_raw, link_clk_div16;

  link_io #(.LANES(LANES)) u_link_io (
    .link_clk       (link_clk),
    .link_d         (link_d),
    .eclk_stop      (link_stop),
    .div_reset      (link_div_reset),
    .clk_ctl        (clk_ctl),
    .rst_ctl        (rst_ctl),
    .lane_tap       (lane_tap),
    .tap_load       (tap_load),
    .tap_busy       (tap_busy),
    .clk_link       (clk_link),
    .lane_bits      (lane_bits),
    .lane_bits_next (),
    .link_clk_raw   (link_clk_raw),
    .link_clk_div16 (link_clk_div16)
  );

  // DAC pins
  logic clk_dac;
  logic [3:0][15:0] dac_sample = '0;
  logic [15:0] dac_d;
  logic dac_dci;

  dac_io u_dac_io (
    .pll_clkop  (pll_clkop),
    .eclk_stop  (dac_stop),
    .div_reset  (dac_div_reset),
    .clk_dac    (clk_dac),
    .dac_sample (dac_sample),
    .dac_d      (dac_d),
    .dac_dci    (dac_dci)
  );

  // lane patterns, one pseudo-random bit per lane and bit index
  function automatic bit pattern(input int lane, input int index);
    logic [31:0] mix;
    mix = index * 32'h9E3779B1 + lane * 32'h7F4A7C15 + 32'h1234567;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[9];
  endfunction

  // drive the link, data launched at the bit start, clock edges in the bit centres
  localparam int MAX_BITS = 1 << 17;
  real bit_start [MAX_BITS];
  int  next_bit = 0;
  bit  link_on = 1'b0;
  real link_phase_ps = 0.0;

  initial begin : link_driver
    real origin;
    forever begin
      wait (link_on);
      #(link_phase_ps);
      origin = $realtime;
      for (int step = 0; link_on; step++) begin
        bit_start[next_bit] = $realtime;
        for (int lane = 0; lane < LANES; lane++) link_d[lane] = pattern(lane, next_bit);
        #(origin + (2 * step + 1) * LINK_UI_PS / 2.0 - $realtime);
        link_clk = !link_clk;
        #(origin + (2 * step + 2) * LINK_UI_PS / 2.0 - $realtime);
        next_bit++;
      end
    end
  end

  // capture the lanes on clk_link
  bit capturing = 1'b0;
  real capture_time [$];
  logic [LANES-1:0][3:0] capture_word [$];

  always @(posedge clk_link) begin
    real edge_time;
    edge_time = $realtime;
    #1;
    if (capturing) begin
      capture_time.push_back(edge_time);
      capture_word.push_back(lane_bits);
    end
  end

  task automatic capture_link(input int cycles);
    capture_time.delete();
    capture_word.delete();
    capturing = 1'b1;
    repeat (cycles) @(posedge clk_link);
    #2;
    capturing = 1'b0;
  endtask

  // find the bit index of the first captured word and return its latency in link UI
  function automatic real lane_latency(input int lane, output int offset, output int match_count);
    int guess;
    real latency;
    guess = next_bit - 1;
    while (guess > 0 && bit_start[guess] > capture_time[0] - LINK_LATENCY_UI * LINK_UI_PS)
      guess--;
    match_count = 0;
    latency = -1.0;
    for (int first = guess - 12; first <= guess + 12; first++) begin
      bit ok = first >= 0;
      for (int word = 0; ok && word < capture_time.size(); word++)
        for (int position = 0; position < 4; position++)
          if (capture_word[word][lane][3 - position] != pattern(lane, first + 4 * word + position))
            ok = 1'b0;
      if (ok) begin
        match_count++;
        offset = first;
        latency = (capture_time[0] - bit_start[first] - DIVIDER_PS) / LINK_UI_PS;
      end
    end
    return latency;
  endfunction

  bit boundary_seen [4];
  int boundaries_seen = 0;

  // check every lane against its pattern and the expected latency plus extra UI per lane
  task automatic check_link(input string label, input int extra_ui [LANES]);
    int aligned, on_time, offset, match_count;
    real latency;
    int first_offset;
    capture_link(48);
    aligned = 0;
    on_time = 0;
    first_offset = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      latency = lane_latency(lane, offset, match_count);
      if (match_count == 1) begin
        aligned++;
        if (lane == 0) first_offset = offset % 4;
        if (near(latency, LINK_LATENCY_UI + extra_ui[lane], 0.01)) on_time++;
        else $display("    lane %0d latency %.3f UI, expected %.1f", lane, latency,
                      LINK_LATENCY_UI + extra_ui[lane]);
      end else begin
        $display("    lane %0d: %0d alignments match", lane, match_count);
      end
    end
    $display("    %s: word boundary at bit %0d of 4, %0d words per lane", label, first_offset,
             capture_time.size());
    if (first_offset >= 0 && !boundary_seen[first_offset]) begin
      boundary_seen[first_offset] = 1'b1;
      boundaries_seen++;
    end
    check(aligned == LANES, $sformatf("%s: %0d of %0d lanes match their pattern, bit 3 earliest",
                                      label, aligned, LANES));
    check(on_time == LANES, $sformatf("%s: %0d of %0d lanes at the expected latency", label,
                                      on_time, LANES));
  endtask

  // start and stop the gearing as the supervisor does
  task automatic link_gear_start();
    ctl_cycles(1);
    link_stop = 1'b1;
    link_div_reset = 1'b1;
    ctl_cycles(16);
    link_div_reset = 1'b0;
    ctl_cycles(16);
    link_stop = 1'b0;
    ctl_cycles(16);
  endtask

  task automatic link_gear_stop();
    ctl_cycles(1);
    link_stop = 1'b1;
    link_div_reset = 1'b1;
    ctl_cycles(16);
  endtask

  task automatic dac_gear_stop(input int cycles);
    ctl_cycles(1);
    dac_stop = 1'b1;
    dac_div_reset = 1'b1;
    ctl_cycles(cycles);
  endtask

  // time how long the loader stays busy, in clk_ctl cycles
  function automatic int ctl_cycles_between(input real start, input real finish);
    return int'((finish - start) / CTL_PS);
  endfunction

  task automatic load_taps(input logic [LANES-1:0][6:0] taps);
    real start;
    ctl_cycles(1);
    lane_tap = taps;
    tap_load = 1'b1;
    ctl_cycles(1);
    tap_load = 1'b0;
    wait (tap_busy);
    start = $realtime;
    wait (!tap_busy);
    check(ctl_cycles_between(start, $realtime) == TAP_LOAD_CYCLES,
          $sformatf("tap load keeps tap_busy high for %0d clk_ctl cycles, expected %0d",
                    ctl_cycles_between(start, $realtime), TAP_LOAD_CYCLES));
  endtask

  // drive DAC samples, sample s carries a 16-bit code that identifies s
  localparam logic [15:0] CODE_STEP = 16'h9E37;
  localparam logic [15:0] CODE_BASE = 16'h1234;
  localparam logic [15:0] CODE_STEP_INVERSE = 16'h7787;

  function automatic logic [15:0] sample_code(input logic [15:0] sample);
    return sample * CODE_STEP + CODE_BASE;
  endfunction

  function automatic int code_sample(input logic [15:0] code);
    logic [15:0] index;
    index = (code - CODE_BASE) * CODE_STEP_INVERSE;
    return int'(index);
  endfunction

  localparam int MAX_WORDS = 1 << 14;
  real dac_launch [MAX_WORDS];
  int  dac_word = 0;

  always @(posedge clk_dac) begin
    if (!dac_div_reset && dac_word < MAX_WORDS) begin
      dac_launch[dac_word] = $realtime;
      #1;
      for (int index = 0; index < 4; index++)
        dac_sample[index] = sample_code(16'(4 * dac_word + index));
      dac_word++;
    end
  end

  // sample the DAC pins half a tick after each DCI edge
  bit  dac_capturing = 1'b0;
  real dac_edge_time [$];
  logic [15:0] dac_value [$];
  bit  dac_edge_rising [$];

  always @(dac_dci) begin
    real edge_time;
    bit rising;
    edge_time = $realtime;
    rising = dac_dci;
    #(TICK_PS / 2.0);
    if (dac_capturing) begin
      dac_edge_time.push_back(edge_time);
      dac_value.push_back(dac_d);
      dac_edge_rising.push_back(rising);
    end
  end

  task automatic check_dac(input string label);
    int in_order, dci_even, timed, words, first_sample;
    real latency;
    dac_edge_time.delete();
    dac_value.delete();
    dac_edge_rising.delete();
    dac_capturing = 1'b1;
    repeat (64) @(posedge clk_dac);
    dac_capturing = 1'b0;

    in_order = 0;
    dci_even = 0;
    timed = 0;
    words = 0;
    first_sample = code_sample(dac_value[0]);
    for (int index = 0; index < dac_value.size(); index++) begin
      int sample;
      sample = code_sample(dac_value[index]);
      if (sample == first_sample + index) in_order++;
      if (dac_edge_rising[index] == (sample % 2 == 0)) dci_even++;
      if (sample % 4 == 0) begin
        words++;
        latency = dac_edge_time[index] - dac_launch[sample / 4];
        if (near(latency, DAC_LATENCY_CYCLES * 4 * TICK_PS - DIVIDER_PS, 1.0)) timed++;
        else if (timed == 0) $display("    sample %0d latency %.1f ps", sample, latency);
      end
    end
    $display("    %s: %0d samples from sample %0d", label, dac_value.size(), first_sample);
    check(in_order == dac_value.size(), $sformatf("%s: samples leave in order, D0 first", label));
    check(dci_even == dac_value.size(),
          $sformatf("%s: DCI rises at samples 0 and 2 and falls at 1 and 3", label));
    check(words > 0 && timed == words,
          $sformatf("%s: %0d of %0d words reach the pins %0d clk_dac cycles less %.0f ps after launch",
                    label, timed, words, DAC_LATENCY_CYCLES, DIVIDER_PS));
  endtask

  // restart the DAC gearing and measure where clk_dac lands against clk_ctl
  real last_ctl_rise = 0.0;
  always @(posedge clk_ctl) last_ctl_rise = $realtime;

  bit unaligned_stop = 1'b0;
  int dac_starts = 0;

  task automatic dac_gear_start(output real phase_ps);
    real dac_period;
    dac_gear_stop(16);
    dac_div_reset = 1'b0;
    ctl_cycles(16);
    // release STOP away from the clk_ctl edge, as an unsynchronized source would
    if (unaligned_stop) #(1000.0 * (1 + 2 * dac_starts));
    dac_stop = 1'b0;
    @(posedge clk_dac);
    dac_period = REF_PS;
    phase_ps = $realtime - last_ctl_rise;
    while (phase_ps >= dac_period) phase_ps -= dac_period;
    dac_starts++;
    ctl_cycles(16);
  endtask

  // record the rising edges of the local clocks
  real rise_time [4];
  int  rise_count [4];
  always @(posedge pll_clkop) begin rise_time[0] = $realtime; rise_count[0]++; end
  always @(posedge clk_dp)    begin rise_time[1] = $realtime; rise_count[1]++; end
  always @(posedge clk_ctl)   begin rise_time[2] = $realtime; rise_count[2]++; end
  always @(posedge clk_ts)    begin rise_time[3] = $realtime; rise_count[3]++; end

  task automatic check_local_clocks();
    string names [4];
    real   mhz [4];
    real   first [4];
    int    start [4];
    int    aligned [4];
    int    ratio [4];
    names = '{"CLKOP", "clk_dp", "clk_ctl", "clk_ts"};
    ratio = '{1, 3, 4, 1};
    mhz = '{245.76, 81.92, 61.44, 245.76};
    for (int index = 0; index < 4; index++) begin
      first[index] = rise_time[index];
      start[index] = rise_count[index];
      aligned[index] = 0;
    end

    // check that every rising edge falls on a CLKOP rising edge
    for (int cycle = 0; cycle < 2040; cycle++) begin
      @(posedge pll_clkop);
      #1;
      for (int index = 1; index < 4; index++)
        if (rise_time[index] == rise_time[0]) aligned[index]++;
    end
    for (int index = 0; index < 4; index++) begin
      real measured;
      measured = (rise_count[index] - start[index]) * 1.0e6 / (rise_time[index] - first[index]);
      check(near(measured, mhz[index], mhz[index] * 1.0e-6),
            $sformatf("%s runs at %.4f MHz, expected %.2f", names[index], measured, mhz[index]));
    end
    for (int index = 1; index < 4; index++)
      check(aligned[index] == 2040 / ratio[index],
            $sformatf("%s rises on a CLKOP rising edge (%0d of %0d edges)", names[index],
                      aligned[index], 2040 / ratio[index]));
  endtask

  int no_extra [LANES];
  int odd_extra [LANES];
  real phases [3];

  initial begin
    // +unaligned_stop releases the DAC edge clock off the clk_ctl edge, which the phase check
    // must catch
    if ($test$plusargs("unaligned_stop")) unaligned_stop = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      no_extra[lane] = 0;
      odd_extra[lane] = lane % 2;
    end

    $display("PLL: waiting for lock");
    fork
      wait (pll_lock);
      #(20.0e6);
    join_any
    disable fork;
    check(pll_lock === 1'b1, $sformatf("PLL locks, at %.1f ns", $realtime / 1000.0));
    check_local_clocks();

    $display("control: reset and initial tap clear");
    ctl_cycles(4);
    rst_ctl = 1'b0;
    begin
      real start;
      start = $realtime;
      wait (!tap_busy);
      check(ctl_cycles_between(start, $realtime) == TAP_LOAD_CYCLES,
            $sformatf("tap loader clears every lane after reset in %0d clk_ctl cycles, expected %0d",
                      ctl_cycles_between(start, $realtime), TAP_LOAD_CYCLES));
    end

    $display("link: start the stream and the gearing");
    link_on = 1'b1;
    ctl_cycles(8);
    link_gear_start();
    check_link("taps 0", no_extra);

    $display("link: monitor output while the edge clock is stopped");
    link_gear_stop();
    begin
      int link_edges, raw_edges;
      real window_start;
      link_edges = 0;
      raw_edges = 0;
      @(posedge link_clk_div16);
      window_start = $realtime;
      fork
        repeat (32) @(posedge link_clk_div16);
        forever @(posedge clk_link) link_edges++;
        forever @(posedge link_clk_raw) raw_edges++;
      join_any
      disable fork;
      check(link_edges == 0, "clk_link is stopped while eclk_stop and div_reset are held");
      check(raw_edges == 32 * 16, $sformatf("link_clk_raw keeps running, %0d edges in 32 monitor periods",
                                            raw_edges));
      check(near(32.0e6 / ($realtime - window_start), 245.76 / 16.0, 0.01),
            $sformatf("link_clk_div16 runs at %.4f MHz, expected %.2f",
                      32.0e6 / ($realtime - window_start), 245.76 / 16.0));
    end
    link_gear_start();
    check_link("after an edge clock restart", no_extra);

    $display("link: delay taps");
    begin
      logic [LANES-1:0][6:0] taps;
      for (int lane = 0; lane < LANES; lane++) taps[lane] = 7'd20;
      load_taps(taps);
      check_link("taps 20, 0.5 ns", no_extra);
      for (int lane = 0; lane < LANES; lane++) taps[lane] = lane % 2 == 1 ? 7'd81 : 7'd0;
      load_taps(taps);
      check_link("odd lanes at tap 81, one UI later", odd_extra);
      load_taps('0);
      check_link("taps back to 0", no_extra);
    end

    $display("link: clock loss and return at other phases");
    for (int loss = 0; loss < 3; loss++) begin
      link_on = 1'b0;
      link_gear_stop();
      #(1.0e6);
      link_phase_ps = 777.0 + loss * 1.5 * LINK_UI_PS;
      next_bit += loss;
      link_on = 1'b1;
      ctl_cycles(8);
      link_gear_start();
      check_link($sformatf("after clock loss %0d", loss + 1), no_extra);
    end
    check(boundaries_seen > 1, $sformatf("link checks saw %0d different word boundaries",
                                         boundaries_seen));

    $display("DAC: start the gearing");
    dac_gear_start(phases[0]);
    check_dac("first start");

    $display("DAC: outputs while the gearing is held");
    dac_gear_stop(8);
    check(dac_d === 16'h0000 && dac_dci === 1'b0, "DAC pins are low while div_reset is held");

    $display("DAC: restarts keep the divider phase");
    ctl_cycles(5);
    dac_gear_start(phases[1]);
    check_dac("second start");
    dac_gear_stop(7);
    dac_gear_start(phases[2]);
    check_dac("third start");
    $display("    clk_dac rises %.1f, %.1f and %.1f ps after a clk_ctl edge, modulo one clk_dac period",
             phases[0], phases[1], phases[2]);
    check(near(phases[0], DIVIDER_PS, 1.0) && near(phases[1], DIVIDER_PS, 1.0) &&
          near(phases[2], DIVIDER_PS, 1.0),
          "clk_dac rises with clk_ctl after every restart, CLKDIVF insertion delay apart");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end
endmodule
