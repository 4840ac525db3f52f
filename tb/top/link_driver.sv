// Link transmitter model
`timescale 1ps / 1fs

module link_driver #(
  parameter int LANES      = 20,
  parameter int MAX_CYCLES = 1 << 19
) (
  output logic             link_clk,
  output logic [LANES-1:0] link_d
);
  localparam real TICK_PS = 1.0e6 / 491.52;
  localparam real TWO_PI  = 6.283185307179586;

  // one line per clk_link cycle, bit 80 set where the forwarded clock is stopped
  logic [83:0] cycles [MAX_CYCLES];
  int          cycle_count = 0;

  // timing of the stream against the local clocks
  real origin_ps = 0.0;
  real wander_amplitude_ps = 0.0;
  real wander_period_ps = 1.0e9;
  real wander_phase = 0.0;
  real drift_ppm = 0.0;
  int  hold_ticks = 0;
  longint drift_start_ticks = 0;
  longint drift_stop_ticks = -1;
  longint restart_drift_ticks = -1;
  longint restart_stop_ticks = -1;
  real lane_skew_ps [LANES];
  real restart_shift_ps = 0.0;
  longint restart_tick = -1;
  bit  runt = 1'b0;
  int  preroll_ticks = 0;

  // progress
  bit     running = 1'b0;
  bit     finished = 1'b0;
  int     current_cycle = 0;
  int     stopped_cycles = 0;

  initial begin
    link_clk = 1'b0;
    link_d = '0;
    foreach (lane_skew_ps[lane]) lane_skew_ps[lane] = 0.0;
  end

  task automatic load(input string path, input int count);
    if (count > MAX_CYCLES) $fatal(1, "link_driver: %0d cycles, at most %0d", count, MAX_CYCLES);
    $readmemh(path, cycles, 0, count - 1);
    cycle_count = count;
  endtask

  // Phase of the link against the local clocks at time t. Until hold_ticks after tick 0 the
  // phase is held at its value there, so that the alignment happens at a chosen point. The
  // frequency offset acts from drift_start_ticks to drift_stop_ticks (-1 for no end), and
  // again from restart_drift_ticks to restart_stop_ticks if the plan restarts it.
  function automatic real drift_span(input real at, input longint from_tick, input longint to_tick);
    real drift_from, drift_to;
    drift_from = origin_ps + from_tick * TICK_PS;
    drift_to = to_tick < 0 ? at : origin_ps + to_tick * TICK_PS;
    if (drift_to > at) drift_to = at;
    if (drift_to < drift_from) drift_to = drift_from;
    return drift_to - drift_from;
  endfunction

  function automatic real wander(input real t);
    real at, hold_end, drifting;
    hold_end = origin_ps + hold_ticks * TICK_PS;
    at = t < hold_end ? hold_end : t;
    drifting = drift_span(at, drift_start_ticks, drift_stop_ticks);
    if (restart_drift_ticks >= 0)
      drifting += drift_span(at, restart_drift_ticks, restart_stop_ticks);
    return wander_amplitude_ps * $sin(TWO_PI * (at - origin_ps) / wander_period_ps + wander_phase)
           + drift_ppm * 1.0e-6 * drifting;
  endfunction

  // time without the wander of the link tick that is at the pins at time t
  function automatic real nominal_time(input real t);
    real base;
    base = t;
    repeat (4) base = t - wander(base);
    return base;
  endfunction

  // link tick whose start is nearest to time t, with the wander taken into account
  function automatic longint link_tick(input real t);
    return nominal_tick(nominal_time(t));
  endfunction

  // start of tick n at the pins of lane 0
  function automatic real tick_time(input longint tick);
    real base;
    base = origin_ps + tick * TICK_PS;
    if (restart_tick >= 0 && tick >= restart_tick) base += restart_shift_ps;
    return base + wander(base);
  endfunction

  // link tick whose start is nearest to time t, ignoring the wander
  function automatic longint nominal_tick(input real t);
    real ticks;
    ticks = (t - origin_ps) / TICK_PS;
    if (restart_tick >= 0 && ticks >= restart_tick) ticks -= restart_shift_ps / TICK_PS;
    return longint'(ticks);
  endfunction

  // lanes in order of their skew, so one process can drive every edge in time order
  int order [LANES];

  function automatic void sort_lanes();
    foreach (order[index]) order[index] = index;
    for (int i = 0; i < LANES; i++)
      for (int j = i + 1; j < LANES; j++)
        if (lane_skew_ps[order[j]] < lane_skew_ps[order[i]]) begin
          int swap;
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
  endfunction

  // Data change at the start of each bit and the clock toggles in its centre. Every skew is
  // well under half a tick, so the edges of one tick never pass those of the next.
  task automatic run(input real start_ps);
    bit was_stopped;
    origin_ps = start_ps;
    sort_lanes();
    foreach (lane_skew_ps[lane])
      if (lane_skew_ps[lane] > 0.4 * TICK_PS || lane_skew_ps[lane] < -0.4 * TICK_PS)
        $fatal(1, "link_driver: lane %0d skew %.0f ps is not below 0.4 ticks", lane,
               lane_skew_ps[lane]);
    running = 1'b1;
    was_stopped = 1'b0;

    // forwarded clock alone, lanes at zero, before tick 0
    for (longint tick = -longint'(preroll_ticks); tick < 0; tick++) begin
      if (tick_time(tick) > $realtime) #(tick_time(tick) - $realtime);
      link_d = '0;
      #(tick_time(tick) + TICK_PS / 2.0 - $realtime);
      link_clk = !link_clk;
    end
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      logic [83:0] line;
      current_cycle = cycle;
      line = cycles[cycle];
      if (line[80]) begin
        stopped_cycles++;
        if (!was_stopped && restart_tick < 0) begin
          // shift every tick from the end of the first stop on
          int stop_end;
          stop_end = cycle;
          while (stop_end < cycle_count && cycles[stop_end][80]) stop_end++;
          restart_tick = 4 * longint'(stop_end);
        end
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          longint tick;
          tick = 4 * longint'(cycle) + bit_index;
          if (tick_time(tick) > $realtime) #(tick_time(tick) - $realtime);
          link_d = '0;
          // a runt pulse on the forwarded clock just after it stops
          if (runt && !was_stopped && bit_index == 0) begin
            #(0.3 * TICK_PS);
            link_clk = 1'b1;
            #(0.2 * TICK_PS);
            link_clk = 1'b0;
          end
        end
        was_stopped = 1'b1;
        continue;
      end
      was_stopped = 1'b0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        longint tick;
        real start;
        tick = 4 * longint'(cycle) + bit_index;
        start = tick_time(tick);
        // Change lanes of equal skew in one assignment. Separate writes to link_d in one time
        // step left some DELAYF models a step late under Verilator 5.046.
        for (int index = 0; index < LANES; ) begin
          logic [LANES-1:0] mask, value;
          real skew;
          skew = lane_skew_ps[order[index]];
          mask = '0;
          value = '0;
          while (index < LANES && lane_skew_ps[order[index]] == skew) begin
            mask[order[index]] = 1'b1;
            value[order[index]] = line[4 * order[index] + 3 - bit_index];
            index++;
          end
          if (start + skew > $realtime) #(start + skew - $realtime);
          link_d = (link_d & ~mask) | value;
        end
        #(start + TICK_PS / 2.0 - $realtime);
        link_clk = !link_clk;
      end
    end
    if (tick_time(4 * longint'(cycle_count)) > $realtime)
      #(tick_time(4 * longint'(cycle_count)) - $realtime);
    link_d = '0;
    running = 1'b0;
    finished = 1'b1;
  endtask
endmodule
