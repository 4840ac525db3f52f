// Reset and commit monitor of the top-level testbench

// tb_top instantiates the monitor when this file is compiled ahead of it
`define RESET_MONITOR

module reset_monitor;
  localparam int HB_AHEAD = pc_pkg::HB_AHEAD;
  localparam int HB_LATENCY = pc_pkg::HB_LATENCY;
  localparam int PULSE_AFTER = pc_pkg::SPAN_FIRST_MIN + pc_pkg::SPAN_CYCLES_MAX - 1;
  localparam int POLYPHASE_FRAMES = 7;

  // ---------------------------------------------------------------------------
  // no port takes a transfer while the logic behind it is in reset
  // Every probe is sampled half a cycle before the edge that acts on it.

  int spi_in_reset = 0;
  int slot_write_in_reset = 0;
  int slot_read_in_reset = 0;
  int dac_write_in_reset = 0;
  int dac_read_in_reset = 0;

  // A DAC FIFO row counts as written once its lap tag is set. The sample flops have no reset
  // and may take one write on the first edge of the reset, which no read returns because the
  // tags clear on that edge.
  bit dp_reset_before = 1'b0;

  function automatic bit tags_written();
    for (int r = 0; r < 2; r++)
      for (int h = 0; h < 2; h++)
        if (tb_top.u_dut.u_dac_fifo.tag[r][h] !== 2'd0) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge tb_top.u_dut.clk_ctl)
    if (tb_top.u_dut.rst_ctl === 1'b1 && (tb_top.u_dut.wr_en === 1'b1 || tb_top.u_dut.rd_en === 1'b1))
      spi_in_reset++;

  always @(negedge tb_top.u_dut.clk_link)
    if (tb_top.u_dut.rst_link === 1'b1 && tb_top.u_dut.u_slot_fifo.accept === 1'b1)
      slot_write_in_reset++;

  always @(negedge tb_top.u_dut.clk_dp) begin
    if (tb_top.u_dut.rst_dp === 1'b1 && tb_top.u_dut.u_slot_fifo.take === 1'b1)
      slot_read_in_reset++;
    if (dp_reset_before && tags_written()) dac_write_in_reset++;
    dp_reset_before = tb_top.u_dut.rst_dp === 1'b1;
  end

  always @(negedge tb_top.u_dut.clk_dac)
    if (tb_top.u_dut.rst_dac === 1'b1 && tb_top.u_dut.u_dac_fifo.rd_active === 1'b1
        && tb_top.u_dut.u_dac_fifo.tag_mismatch === 1'b0)
      dac_read_in_reset++;

  // ---------------------------------------------------------------------------
  // first transfer at each port after a reset of the domain behind it

  typedef struct {
    string  port;
    real    released;
    real    first;
    longint cycles;
  } first_access_t;

  first_access_t first_accesses [$];

  // The entry is noted at the release, so a port that never moves again fails the report.
  function automatic int note_release(input string port, input real released);
    first_access_t entry;
    entry.port = port;
    entry.released = released;
    entry.first = -1.0;
    entry.cycles = 0;
    first_accesses.push_back(entry);
    return first_accesses.size() - 1;
  endfunction

  task automatic watch_link_port(input real released);
    int index;
    index = note_release("link lanes into the receiver", released);
    do begin
      @(negedge tb_top.u_dut.clk_link);
      first_accesses[index].cycles++;
    end while (tb_top.u_dut.lane_bits === '0);
    first_accesses[index].first = $realtime;
  endtask

  task automatic watch_dac_port(input real released);
    int index;
    index = note_release("DAC FIFO read into the transmitter", released);
    do begin
      @(negedge tb_top.u_dut.clk_dac);
      first_accesses[index].cycles++;
    end while (tb_top.u_dut.u_dac_fifo.rd_active !== 1'b1
               || tb_top.u_dut.u_dac_fifo.tag_mismatch !== 1'b0);
    first_accesses[index].first = $realtime;
  endtask

  always begin
    @(negedge tb_top.u_dut.rst_link);
    if (tb_top.link_started) watch_link_port($realtime);
  end

  always begin
    @(negedge tb_top.u_dut.rst_dac);
    if (tb_top.link_started) watch_dac_port($realtime);
  end

  // ---------------------------------------------------------------------------
  // settle wait of the commit control after a datapath reset
  // When the wait ends, the commit toggle and the datapath settings must have crossed from
  // clk_ctl, so that the commit the datapath starts by itself uses them.

  int     settle_checks = 0;
  int     settle_failures = 0;
  longint settle_need_max = 0;
  longint since_release = -1;
  longint crossed_at = -1;

  wire settings_crossed = tb_top.u_dut.u_dp_control.commit_level === tb_top.u_dut.commit_toggle
                          && tb_top.u_dut.u_dp_settings.dst_value === tb_top.u_dut.u_dp_settings.src_value;

  always @(negedge tb_top.u_dut.clk_dp) begin
    if (tb_top.u_dut.rst_dp === 1'b1) begin
      since_release = 0;
      crossed_at = -1;
    end else if (since_release >= 0) begin
      since_release++;
      if (!settings_crossed) crossed_at = -1;
      else if (crossed_at < 0) crossed_at = since_release;
      if (tb_top.u_dut.u_dp_control.settled === 1'b1) begin
        settle_checks++;
        if (crossed_at < 0) begin
          settle_failures++;
          $display("[%s] FAIL: commit control settled %0d cycles after the datapath reset with the commit toggle or the settings not yet across",
                   tb_top.us($realtime), since_release);
        end else begin
          if (crossed_at > settle_need_max) settle_need_max = crossed_at;
          $display("[%s] commit control settled %0d cycles after the datapath reset; toggle and settings across from cycle %0d",
                   tb_top.us($realtime), since_release, crossed_at);
        end
        since_release = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ramp hold after a commit that completes with the datapath running
  // Polyphase output frame k sums input frames k - 6 to k, so frame N0 + 6 is the first that
  // holds only the new gains, where N0 is the first input period after the slot gain switch.
  // A pulse that starts on an older peak runs on for PULSE_AFTER cycles in each stage, and a
  // peak's detection and the output halfband look HB_AHEAD cycles ahead. The ramp acts on the
  // group that entered the output chain HB_LATENCY + 1 cycles earlier.

  longint dp_cycle = 0;
  longint input_period = -1;
  longint output_frame = -1;
  longint output_frame_cycle [longint];
  longint hold_commit = -1;
  longint first_new_period = -1;
  int     hold_checks = 0;
  int     hold_failures = 0;
  bit     slot_switch_seen = 1'b0;

  always @(negedge tb_top.u_dut.clk_dp) begin
    dp_cycle++;
    if (tb_top.u_dut.rst_dp === 1'b1) begin
      input_period = -1;
      output_frame = -1;
      hold_commit = -1;
      output_frame_cycle.delete();
    end else begin
      if (tb_top.u_dut.dp_start_ramp === 1'b1) begin
        input_period = -1;
        output_frame = -1;
        output_frame_cycle.delete();
      end
      if (tb_top.u_dut.bin_valid === 1'b1 && tb_top.u_dut.bin_word === 4'd0) begin
        input_period++;
        if (slot_switch_seen && first_new_period < 0) first_new_period = input_period;
      end
      if (tb_top.u_dut.comp_valid[2] === 1'b1 && tb_top.u_dut.comp_frame_start[2] !== '0) begin
        output_frame++;
        output_frame_cycle[output_frame] = dp_cycle;
      end

      if (tb_top.u_dut.gain_commit === 1'b1 && tb_top.u_dut.dp_started === 1'b1) begin
        hold_commit = dp_cycle;
        first_new_period = -1;
        slot_switch_seen = 1'b0;
      end
      if (hold_commit >= 0 && !slot_switch_seen
          && (tb_top.u_dut.u_slot_gain.commit_event === 1'b1 || tb_top.u_dut.u_slot_gain.apply_event === 1'b1))
        slot_switch_seen = 1'b1;

      // the hold ends in the cycle in which the count reaches zero
      if (hold_commit >= 0 && tb_top.u_dut.gain_settle == 9'd1) begin
        longint clean, frame, first_ramped;
        frame = first_new_period + POLYPHASE_FRAMES - 1;
        first_ramped = dp_cycle + 1 - (HB_LATENCY + 1);
        hold_checks++;
        if (first_new_period < 0 || !output_frame_cycle.exists(frame)) begin
          hold_failures++;
          $display("[%s] FAIL: ramp hold ends %0d cycles after the commit before composite frame %0d, the first with only new gains, has left stage 2",
                   tb_top.us($realtime), dp_cycle + 1 - hold_commit, frame);
        end else begin
          clean = output_frame_cycle[frame] + 2 * (HB_AHEAD + PULSE_AFTER) + HB_AHEAD;
          $display("[%s] ramp hold ends %0d cycles after the commit; frame %0d left stage 2 in cycle %0d after the commit, clean from cycle %0d, first ramped group entered in cycle %0d",
                   tb_top.us($realtime), dp_cycle + 1 - hold_commit, frame,
                   output_frame_cycle[frame] - hold_commit, clean - hold_commit,
                   first_ramped - hold_commit);
          if (first_ramped < clean) begin
            hold_failures++;
            $display("[%s] FAIL: ramp hold %0d cycles short", tb_top.us($realtime),
                     clean - first_ramped);
          end
        end
        hold_commit = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // results, called by the sequence

  task automatic report();
    foreach (first_accesses[index]) begin
      first_access_t entry;
      entry = first_accesses[index];
      if (entry.first < 0.0)
        tb_top.check(1'b0, $sformatf("%s: no transfer after the release at %s", entry.port,
                                     tb_top.us(entry.released)));
      else
        $display("  %s: first transfer in cycle %0d after the release at %s", entry.port,
                 entry.cycles, tb_top.us(entry.released));
    end
    tb_top.check(spi_in_reset == 0 && slot_write_in_reset == 0 && slot_read_in_reset == 0
                 && dac_write_in_reset == 0 && dac_read_in_reset == 0,
                 $sformatf("no port takes a transfer in reset: SPI %0d, slot FIFO write %0d and read %0d, DAC FIFO write %0d and read %0d",
                           spi_in_reset, slot_write_in_reset, slot_read_in_reset,
                           dac_write_in_reset, dac_read_in_reset));
    if (settle_checks > 0)
      tb_top.check(settle_failures == 0,
                   $sformatf("commit control waits for the clk_ctl settings after %0d datapath resets (%0d early, longest need %0d cycles)",
                             settle_checks, settle_failures, settle_need_max));
    if (hold_checks > 0)
      tb_top.check(hold_failures == 0,
                   $sformatf("ramp hold covers the new gains and the histories behind them after %0d commits (%0d short)",
                             hold_checks, hold_failures));
  endtask
endmodule
