// Slot power detectors and gain

module slot_gain
  import ifagg_pkg::*;
#(
  parameter int SLOTS_ACTIVE   = 52,
  parameter int TARGET_LATENCY = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  // slot FIFO
  input  slot_word_t           in_word,
  input  logic                 in_valid,
  input  logic                 dp_start,
  input  logic                 hold,

  // configuration
  input  logic                 manual_gain,
  input  logic                 feedback_enable,
  input  logic [2:0]           block_length,
  input  logic [GAIN_W-1:0]    gain_min,
  input  logic [GAIN_W-1:0]    gain_max,
  input  logic [31:0]          fb_budget,
  // FB_CONFIG bits 3:2 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]           fb_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0]     slot_enable,
  input  logic [SLOTS-1:0]     update_enable,
  output logic [5:0]           target_slot,
  input  logic [30:0]          slot_target,

  // host gain writes and read-back
  input  logic                 gain_write,
  input  logic [5:0]           gain_write_slot,
  input  logic [GAIN_W-1:0]    gain_write_value,
  input  logic                 gain_commit,
  input  logic                 readback_request,
  input  logic [5:0]           readback_slot,
  output logic                 readback_valid,
  output logic [GAIN_W-1:0]    readback_gain,
  output logic                 readback_backed_off,
  output logic [31:0]          readback_power,

  // cancellation energy from the two stages
  input  logic [47:0]          energy [2],
  input  logic [1:0]           energy_valid,

  // filterbank
  output bin_t                 x [WORD_SAMPLES],
  output logic [3:0]           word,
  output logic                 period_last,
  output logic                 period_odd,
  output logic                 valid,

  // block timing for the configuration commit
  output logic                 block_end,
  output logic                 gain_apply,
  input  logic                 update_restart,

  // status
  output logic                 gains_valid,
  output logic [31:0]          backoff_events,
  output logic [31:0]          window_energy,
  output logic                 controller_late,
  output logic                 feedback_late,
  output logic                 sequence_error
);

  localparam int PADDED = SLOT_WORDS * WORD_SAMPLES;
  localparam logic [SLOTS-1:0] ACTIVE_MASK = SLOTS'((64'(1) << SLOTS_ACTIVE) - 1);

  typedef logic [PADDED-1:0] slot_bits_t;

  // word and lane of a host slot number, as a 64-entry table so that it maps to a LUT tree
  // rather than a divider; slot numbers from SLOTS up map to slot 0
  function automatic logic [63:0][6:0] location_table();
    logic [63:0][6:0] result;
    for (int slot = 0; slot < 64; slot++)
      result[slot] = slot < SLOTS ? {4'(slot / 6), 3'(slot % 6)} : 7'd0;
    return result;
  endfunction

  localparam logic [63:0][6:0] LOCATION = location_table();

  function automatic logic [6:0] locate(logic [5:0] slot);
    return LOCATION[slot];
  endfunction

  logic [SLOTS-1:0] enabled, update_enabled;
  assign enabled        = slot_enable & ACTIVE_MASK;
  assign update_enabled = update_enable & ACTIVE_MASK;

  // stage 0: input registers
  logic       s0_valid, s0_hold;
  slot_word_t s0_word;

  // Decode the period's last word on its way in, so that the block and instant control
  // starts from a register.
  logic s0_last;

  always_ff @(posedge clk) begin
    s0_valid <= in_valid;
    s0_word  <= in_word;
    s0_hold  <= hold;
    s0_last  <= in_valid && in_word.word == 4'd8;
    if (rst) begin
      s0_valid <= 1'b0;
      s0_hold  <= 1'b0;
      s0_last  <= 1'b0;
    end
  end

  // Check the word order. The per-slot state changes one cycle after a
  // period's last word, so the next period's first word must not follow it
  // directly. The superframe schedule always leaves a cycle between them.
  // The flag is one cycle per word out of order, so that the ERROR bit can rise again after
  // its write-back.
  logic [3:0] expected_word;
  logic       after_last;

  always_ff @(posedge clk) begin
    after_last     <= s0_valid && s0_word.word == 4'd8;
    sequence_error <= 1'b0;
    if (s0_valid) begin
      expected_word <= s0_word.word == 4'd8 ? 4'd0 : s0_word.word + 1'b1;
      if (s0_word.word != expected_word || s0_word.period_start != (s0_word.word == 4'd0)
          || after_last)
        sequence_error <= 1'b1;
    end
    if (dp_start) expected_word <= '0;
    if (rst) begin
      expected_word  <= '0;
      sequence_error <= 1'b0;
    end
  end

  // period, block and window counters
  logic        period_end, block_last, window_end, block_usable;
  logic        period_parity;
  logic [11:0] block_remaining;
  logic        block_final, block_first_window;
  logic [2:0]  block_units, units_setting;
  logic [5:0]  window_position;
  logic        block_bank;
  logic        block_spoilt, window_hold, previous_window_hold, window_seen;
  logic        decide, decide_usable;
  logic        instant_pending, instant_due, instant, update_pending, apply_now, release_all;
  logic        apply_event, release_event, decide_event, decide_usable_event;
  logic [10:0] instant_count;
  logic        abort;
  logic        controller_busy, controller_write_request;
  logic        run_overrun;

  // controller results, written one cycle after the grant
  logic              result_valid, result_for_job, result_new, result_hold, result_bank;
  logic [5:0]        result_slot;
  logic [3:0]        result_word;
  logic [2:0]        result_lane;
  logic [GAIN_W-1:0] result_gain;
  logic [29:0]       result_hot;

  // the window just ended, for the scan
  logic        scan_block_bank, scan_first, scan_last;
  logic [2:0]  scan_units;

  // BL is 1 to 4, as the register refuses other values
  always_comb begin
    units_setting = block_length;
    if (block_length == 3'd0) units_setting = 3'd1;
    if (block_length > 3'd4) units_setting = 3'd4;
  end

  assign period_end    = s0_last && !dp_start;
  assign block_last    = period_end && block_final;
  assign window_end    = period_end && window_position == 6'd63;
  assign block_usable  = !(block_spoilt || s0_word.bad || s0_hold);
  assign abort         = dp_start || s0_hold || manual_gain;
  assign decide        = period_end && window_position == 6'd31 && window_seen;
  assign decide_usable = !(previous_window_hold || window_hold || s0_hold);

  // Every block has an instant 1024 periods after its end. An update from a
  // usable block is applied there, and in manual gain mode the backoffs are
  // released there whether or not the block was usable.
  assign instant     = period_end && instant_due;
  assign apply_now   = instant && update_pending && !abort
                       && !controller_busy && !controller_write_request && !result_valid;
  assign release_all = instant && manual_gain && !s0_hold;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && instant_due != (instant_pending && instant_count == 11'd1))
      $error("slot_gain: instant_due out of step with the instant count");
  end
`endif

  // act on the period end in the following cycle
  always_ff @(posedge clk) begin
    apply_event         <= apply_now;
    release_event       <= release_all;
    decide_event        <= decide;
    decide_usable_event <= decide_usable;
    if (rst) begin
      apply_event   <= 1'b0;
      release_event <= 1'b0;
      decide_event  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_hold || (s0_valid && s0_word.bad)) block_spoilt <= 1'b1;
    if (s0_hold) window_hold <= 1'b1;

    if (period_end) begin
      period_parity   <= !period_parity;
      window_position <= window_position + 1'b1;
      block_remaining <= block_remaining - 1'b1;
      block_final     <= block_remaining == 12'd1;

      if (window_end) begin
        window_seen          <= 1'b1;
        previous_window_hold <= window_hold || s0_hold;
        window_hold          <= 1'b0;
        scan_block_bank      <= block_bank;
        scan_first           <= block_first_window;
        block_first_window   <= 1'b0;
        scan_last            <= block_last && block_usable;
        scan_units           <= block_units;
      end

      // instant_due is instant_pending && instant_count == 1, kept as a register
      if (instant_pending) instant_count <= instant_count - 1'b1;
      instant_due <= instant_pending && instant_count == 11'd2;
      if (instant) begin
        instant_pending <= 1'b0;
        update_pending  <= 1'b0;
        if (update_pending && !abort && (controller_busy || controller_write_request || result_valid))
          run_overrun <= 1'b1;
      end

      // finish a block, keeping its sums only when it can be used
      if (block_last) begin
        block_remaining    <= {units_setting[1:0] - 2'd1, 10'h3ff};
        block_final        <= 1'b0;
        block_first_window <= 1'b1;
        block_units        <= units_setting;
        block_spoilt       <= 1'b0;
        instant_pending    <= 1'b1;
        instant_count      <= 11'd1024;
        instant_due        <= 1'b0;
        if (block_usable) begin
          block_bank <= !block_bank;
          if (!manual_gain) update_pending <= 1'b1;
        end
      end
    end

    if (abort) update_pending <= 1'b0;

    if (rst || dp_start) begin
      period_parity        <= 1'b0;
      window_position      <= '0;
      block_remaining      <= {units_setting[1:0] - 2'd1, 10'h3ff};
      block_final          <= 1'b0;
      block_first_window   <= 1'b1;
      block_units          <= units_setting;
      block_spoilt         <= 1'b0;
      window_hold          <= 1'b0;
      previous_window_hold <= 1'b0;
      window_seen          <= 1'b0;
      instant_pending      <= 1'b0;
      instant_due          <= 1'b0;
      update_pending       <= 1'b0;
    end
    if (rst) begin
      block_bank  <= 1'b0;
      scan_last   <= 1'b0;
      run_overrun <= 1'b0;
    end
  end

  // pipeline valid bits, and the words whose finished short sums are
  // written to the block memory from stage 6
  logic [1:1] stage_valid;
  logic [5:1] stage_window_last;

  always_ff @(posedge clk) begin
    stage_valid       <= s0_valid;
    stage_window_last <= {stage_window_last[4:1], s0_valid && window_position == 6'd63};
    if (rst) begin
      stage_valid       <= '0;
      stage_window_last <= '0;
    end
  end

  // per-slot state
  slot_bits_t       bank, bank_next, zero, written, fresh, mute;
  logic [SLOTS-1:0] backoff_hold;
  logic             commit_waiting, commit_now, commit_event, commit_overrun;
  logic             update_dropped, drop_event;
  logic             controller_idle_bank;
  logic [SLOTS-1:0] backoff;
  logic             applied;
  slot_bits_t       backoff_padded;

  assign backoff_padded = PADDED'(backoff);
  assign bank_next      = apply_event || commit_event ? bank ^ written : bank;

  logic [8:0] lane_bank [WORD_SAMPLES];
  logic [8:0] lane_backoff [WORD_SAMPLES];
  logic [8:0] lane_zero [WORD_SAMPLES];
  logic [8:0] lane_mute [WORD_SAMPLES];

  always_comb
    for (int lane = 0; lane < WORD_SAMPLES; lane++)
      for (int w = 0; w < SLOT_WORDS; w++) begin
        lane_bank[lane][w]    = bank[6 * w + lane];
        lane_backoff[lane][w] = backoff_padded[6 * w + lane];
        lane_zero[lane][w]    = zero[6 * w + lane];
        lane_mute[lane][w]    = mute[6 * w + lane];
      end

  // Window scan: for every slot, read the finished short sum, both hot
  // thresholds and the block sum from its lane, compare the short sum with
  // the thresholds and add it to the block sum. One slot starts every five
  // cycles, and the data return three cycles after each read. The fifth
  // cycle is left for a controller or host read, whose data then return
  // between those of the scan.
  logic        scan_active, scan_done, scan_block_done;
  logic [3:0]  scan_word;
  logic [2:0]  scan_lane;
  logic [2:0]  scan_phase;
  logic        scan_reading;
  logic [2:0]  scan_settle;
  logic        done_ready, done_bank;
  logic [2:0]  done_units;
  logic        run_start, scan_overrun;
  logic        update_restart_seen, rerun_stop, rerun_start;

  typedef enum logic [1:0] { READ_SHORT, READ_HOT0, READ_HOT1, READ_BLOCK } scan_read_t;

  logic        issue_valid, middle_valid, back_valid;
  scan_read_t  issue_kind, middle_kind, back_kind;
  logic [3:0]  issue_word, middle_word, back_word;
  logic [2:0]  issue_lane, middle_lane, back_lane;
  logic        scan_last_slot;

  assign scan_last_slot = scan_word == 4'd8 && scan_lane == 3'd5 && scan_phase == 3'd3;
  assign scan_reading   = scan_active && scan_phase != 3'd4;

  // the block read of the last slot ends the scan
  logic scan_finish;

  assign scan_finish = back_valid && back_kind == READ_BLOCK && back_word == 4'd8
                       && back_lane == 3'd5;

  always_ff @(posedge clk) begin
    scan_block_done <= scan_finish && scan_last;

    if (scan_finish) scan_done <= 1'b1;
    if (scan_settle != 0) scan_settle <= scan_settle - 1'b1;
    if (window_end && scan_active) scan_overrun <= 1'b1;
    if (window_end) begin
      scan_settle <= 3'd7;
      scan_done   <= 1'b0;
    end
    if (scan_settle == 3'd1) begin
      scan_active <= 1'b1;
      scan_word   <= '0;
      scan_lane   <= '0;
      scan_phase  <= '0;
    end

    // issue the reads of one slot per five cycles
    if (scan_active) begin
      scan_phase <= scan_phase == 3'd4 ? 3'd0 : scan_phase + 1'b1;
      if (scan_phase == 3'd4) begin
        scan_lane <= scan_lane == 3'd5 ? 3'd0 : scan_lane + 1'b1;
        if (scan_lane == 3'd5) scan_word <= scan_word + 1'b1;
      end
      if (scan_last_slot) scan_active <= 1'b0;
    end

    if (rst || dp_start) begin
      scan_active <= 1'b0;
      scan_settle <= '0;
      scan_done   <= 1'b0;
      done_ready  <= 1'b0;
    end
    if (rst) begin
      done_bank    <= 1'b0;
      done_units   <= 3'd1;
      scan_overrun <= 1'b0;
    end

    // a finished usable block is ready for the controller and the host
    if (scan_block_done) begin
      done_ready <= 1'b1;
      done_bank  <= scan_block_bank;
      done_units <= scan_units;
    end
    run_start <= (scan_block_done || rerun_start) && !abort && update_pending;
  end

  // Run a pending update again when a commit switches before it with new targets and enables.
  // Stop the controller two cycles ahead of the new start, which drops its requests, so that a
  // result granted in the stop cycle has marked its slot before the start clears the marks.
  always_ff @(posedge clk) begin
    update_restart_seen <= update_restart;
    rerun_stop          <= update_restart_seen && done_ready && update_pending && !abort;
    rerun_start         <= rerun_stop;
    if (rst) begin
      update_restart_seen <= 1'b0;
      rerun_stop          <= 1'b0;
      rerun_start         <= 1'b0;
    end
  end

  // block memory arbitration: the scan, then the controller, then the host
  logic        fetch_request, fetch_grant, power_request, power_grant;
  logic        result_write, result_job, result_update, result_keep;
  logic        fetch_hot, scan_write, scan_busy;
  logic [5:0]  controller_slot;
  logic [3:0]  controller_word;
  logic [2:0]  controller_lane;
  logic [GAIN_W-1:0] controller_gain;
  logic [29:0] controller_hot;
  logic [6:0]  power_location;

  assign fetch_grant  = !scan_reading && fetch_request;
  assign power_grant  = !scan_reading && !fetch_request && power_request;

  // A granted result is written in the next cycle, so it must not meet a
  // finished short sum or a scan access there. During a scan that leaves
  // the cycle after the fourth read of a slot. A threshold for a host gain
  // waits for the scan to end, since a commit may put it in force before
  // the decision that uses the scan's comparison.
  assign scan_busy    = scan_active || issue_valid || middle_valid || back_valid || scan_write;
  assign result_write = !stage_window_last[5] && controller_write_request
                        && (result_job ? !scan_busy
                                       : !abort && (!scan_busy || (scan_active && scan_phase == 3'd3)));

  logic [6:0] block_read_address;
  logic [3:0] read_word;
  logic       block_clear;

  assign read_word   = fetch_request ? controller_word : power_location[6:3];
  assign block_clear = scan_active && scan_phase == 3'd3 && scan_first;

  always_comb begin
    block_read_address = {2'b00, done_bank, read_word};
    if (fetch_request && fetch_hot)
      block_read_address = {2'b01, !controller_idle_bank, read_word};
    if (scan_reading)
      case (scan_phase)
        3'd0:    block_read_address = {3'b100, scan_word};
        3'd1:    block_read_address = {3'b010, scan_word};
        3'd2:    block_read_address = {3'b011, scan_word};
        default: block_read_address = {2'b00, scan_block_bank, scan_word};
      endcase
  end

  // read data, selected from their lane three cycles after the read
  logic [35:0] block_data [WORD_SAMPLES];
  logic [2:0]  read_lane, grant_lane;
  logic [35:0] read_data;
  logic [2:0]  fetch_pipe;

  always_ff @(posedge clk) begin
    grant_lane <= scan_reading ? scan_lane : fetch_request ? controller_lane : power_location[2:0];
    read_lane  <= grant_lane;
    read_data  <= block_data[read_lane];
    fetch_pipe <= {fetch_pipe[1:0], fetch_grant};
    if (rst) fetch_pipe <= '0;
  end

  // scan arithmetic on the returning data
  logic [29:0]             short_latch;
  logic [35:0]             scan_sum;
  logic [3:0]              write_word;
  logic [2:0]              write_lane;
  logic [WORD_SAMPLES-1:0] hot0, hot1;
  logic                    hot_valid;
  logic [3:0]              hot_word;
  logic                    compare_valid, compare_hot1;
  logic [3:0]              compare_word;
  logic [2:0]              compare_lane;
  logic [29:0]             compare_short, compare_data;

  always_ff @(posedge clk) begin
    issue_valid  <= scan_reading;
    issue_kind   <= scan_read_t'(scan_phase[1:0]);
    issue_word   <= scan_word;
    issue_lane   <= scan_lane;
    middle_valid <= issue_valid;
    middle_kind  <= issue_kind;
    middle_word  <= issue_word;
    middle_lane  <= issue_lane;
    back_valid   <= middle_valid;
    back_kind    <= middle_kind;
    back_word    <= middle_word;
    back_lane    <= middle_lane;
    scan_write    <= 1'b0;
    hot_valid     <= 1'b0;
    compare_valid <= 1'b0;

    // The hot compares take registered operands a cycle after the read returns, so the
    // read register's wide fan-out ends at flip-flops. The last hot word is then written
    // in the cycle that ready rises, which is before any decision reads it.
    compare_short <= short_latch;
    compare_data  <= read_data[29:0];
    compare_hot1  <= back_kind == READ_HOT1;
    compare_word  <= back_word;
    compare_lane  <= back_lane;
    if (compare_valid) begin
      if (compare_hot1) begin
        hot1[compare_lane] <= compare_short > compare_data;
        if (compare_lane == 3'd5) begin
          hot_valid <= 1'b1;
          hot_word  <= compare_word;
        end
      end else
        hot0[compare_lane] <= compare_short > compare_data;
    end

    if (back_valid)
      case (back_kind)
        READ_SHORT: short_latch <= read_data[29:0];
        READ_HOT0, READ_HOT1: compare_valid <= 1'b1;
        default: begin
          scan_sum   <= read_data + 36'(short_latch);
          scan_write <= 1'b1;
          write_word <= back_word;
          write_lane <= back_lane;
        end
      endcase

    if (rst || dp_start) begin
      issue_valid  <= 1'b0;
      middle_valid <= 1'b0;
      back_valid   <= 1'b0;
      scan_write    <= 1'b0;
      hot_valid     <= 1'b0;
      compare_valid <= 1'b0;
    end
  end

  // writes: scan sums, and controller results into the idle bank
  logic [WORD_SAMPLES-1:0] block_write;
  logic [6:0]              block_write_address;
  logic [35:0]             block_write_data;

  always_comb begin
    block_write_address = {2'b01, result_bank, result_word};
    block_write_data    = 36'(result_hot);
    if (scan_write) begin
      block_write_address = {2'b00, scan_block_bank, write_word};
      block_write_data    = scan_sum;
    end
    for (int lane = 0; lane < WORD_SAMPLES; lane++)
      block_write[lane] = scan_write ? write_lane == 3'(lane)
                                     : result_valid && result_new && result_lane == 3'(lane);
  end

  // gain table writes, from the host in manual mode or from the controller,
  // into the idle bank, whose number both take from a register
  logic       host_write, host_request;
  logic [5:0] host_slot;
  logic [6:0] host_location;
  logic       host_idle_bank, host_flip;
  logic [GAIN_W-1:0] host_value;
  logic       table_write_now;
  logic [3:0] table_word;
  logic [2:0] table_lane;
  logic [GAIN_W-1:0] table_value;
  logic [WORD_SAMPLES-1:0] table_write;

  assign host_request = gain_write && manual_gain && gain_write_slot < 6'(SLOTS);

  always_ff @(posedge clk) begin
    host_write           <= host_request;
    host_slot            <= gain_write_slot;
    host_location        <= locate(gain_write_slot);
    host_value           <= gain_write_value;
    host_idle_bank       <= !bank[gain_write_slot];
    // note a flip of the slot in the request cycle, so that the write takes the new idle bank
    host_flip            <= written[gain_write_slot] && (apply_event || commit_event);
    controller_idle_bank <= !bank[controller_slot];
    result_valid         <= result_write;
    result_for_job       <= result_job;
    result_new           <= result_job || result_update;
    result_hold          <= result_keep;
    result_bank          <= controller_idle_bank;
    result_slot          <= controller_slot;
    result_word          <= controller_word;
    result_lane          <= controller_lane;
    result_gain          <= controller_gain;
    result_hot           <= controller_hot;
    if (rst) begin
      host_write   <= 1'b0;
      result_valid <= 1'b0;
    end
  end

  always_comb begin
    table_write_now = host_write || (result_valid && result_new && !result_for_job);
    table_word      = host_write ? host_location[6:3] : result_word;
    table_lane      = host_write ? host_location[2:0] : result_lane;
    table_value     = host_write ? host_value : result_gain;
    for (int lane = 0; lane < WORD_SAMPLES; lane++)
      table_write[lane] = table_write_now && table_lane == 3'(lane);
  end

  // hot thresholds still to be computed for host gains
  logic [SLOTS-1:0] job_pending;
  logic             job_take, job_return, job_busy, job_waiting;
  logic [5:0]       job_slot;

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_pending[controller_slot] <= 1'b0;
      job_slot                     <= controller_slot;
    end
    if (job_return) job_pending[job_slot] <= 1'b1;
    if (host_write) job_pending[host_slot] <= 1'b1;
    job_waiting <= job_pending != '0 && !job_take;
    if (rst) begin
      job_pending <= '0;
      job_waiting <= 1'b0;
    end
  end

  // Staged manual gains switch with their thresholds at the first period end after the
  // commit, or at once before the first word after a reset and while the words are stopped.
  // Three cycles without a word count as a stop until the next period end. The schedule never
  // leaves them while running, and a link reset can stop the words in mid-period. A commit
  // held over a link loss would otherwise switch at the restart, among the next build's writes.
  logic       words_seen, commit_at_once;
  logic [1:0] quiet;

  always_ff @(posedge clk) begin
    quiet <= {quiet[0], !s0_valid};
    if (s0_valid) words_seen <= 1'b1;
    if (quiet == 2'b11 && !s0_valid) commit_at_once <= 1'b1;
    if (period_end || (s0_valid && !words_seen)) commit_at_once <= 1'b0;
    if (rst) begin
      quiet          <= '0;
      words_seen     <= 1'b0;
      commit_at_once <= 1'b1;
    end
  end

  assign commit_now     = (period_end || commit_at_once) && (commit_waiting || gain_commit)
                          && manual_gain;
  assign update_dropped = update_pending && (abort || (instant && !apply_now));

  always_ff @(posedge clk) begin
    commit_event <= commit_now;
    drop_event   <= update_dropped;
    if (gain_commit) commit_waiting <= 1'b1;
    if (commit_now || !manual_gain) commit_waiting <= 1'b0;
    if (commit_now && (job_pending != '0 || job_busy || host_write)) commit_overrun <= 1'b1;
    if (rst) begin
      commit_event   <= 1'b0;
      commit_waiting <= 1'b0;
      commit_overrun <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start || drop_event) written <= '0;
    if (apply_event || commit_event) begin
      bank    <= bank_next;
      zero    <= zero & ~written;
      mute    <= mute & ~written;
      written <= '0;
    end
    if (apply_event) begin
      fresh   <= fresh | written;
      applied <= 1'b1;
    end
    if (result_valid && result_new && !result_for_job) written[result_slot] <= 1'b1;
    if (result_valid && !result_for_job) backoff_hold[result_slot] <= result_hold;
    if (host_write) written[host_slot] <= 1'b1;
    // Mute every slot from a realignment in automatic gain mode until its first gain of the
    // new alignment. The held gain stays in force for the read-back, but samples taken with
    // it must not reach the filter histories in front of the ramp.
    if (dp_start) begin
      fresh   <= '0;
      applied <= 1'b0;
      mute    <= manual_gain ? '0 : '1;
    end
    if (rst) begin
      bank    <= '0;
      zero    <= '1;
      written <= '0;
      fresh   <= '0;
      applied <= 1'b0;
      mute    <= '0;
    end
    // positions 52 and 53 of word 8 hold no slot
    zero[PADDED-1:SLOTS]    <= '1;
    bank[PADDED-1:SLOTS]    <= '0;
    written[PADDED-1:SLOTS] <= '0;
    fresh[PADDED-1:SLOTS]   <= '0;
    mute[PADDED-1:SLOTS]    <= '0;
  end

  // Gain table reads in cycles without a word: host first, then controller. The lanes
  // register the lookup address, so a read is granted only when the same requester drove it in
  // the cycle before. The host keeps the table from its request until its read is taken, and
  // threshold work waits meanwhile, because it has a whole commit to finish in.
  typedef enum logic [2:0] {
    READ_IDLE, READ_SETTLE, READ_BUSY
  } read_state_t;
  read_state_t       read_state;
  logic [2:0]        power_taken;
  logic              gain_done, power_asked, power_done;
  logic              lookup_taken, lookup_take, gain_request, gain_grant;
  logic              host_lookup, controller_lookup, lookup_controller;
  logic [GAIN_W-1:0] lookup_gain [WORD_SAMPLES];
  logic [3:0]        lookup_word;
  logic [2:0]        lookup_lane;

  assign controller_lookup = gain_request && !host_lookup;
  assign gain_grant        = controller_lookup && lookup_controller && !stage_valid[1];
  assign lookup_word       = controller_lookup ? controller_word : power_location[6:3];
  assign lookup_take       = read_state == READ_BUSY && !gain_done && !stage_valid[1]
                             && !controller_lookup && !lookup_controller;
  assign power_request     = read_state == READ_BUSY && !power_asked;

  always_ff @(posedge clk) begin
    lookup_controller <= controller_lookup;
    lookup_lane       <= controller_lookup ? controller_lane : power_location[2:0];
  end

  // Host read-back: gain and backoff from the table and the block sum, each in its first
  // free cycle. The two reads wait side by side, because the answer must cross back to clk_ctl
  // within the eight dummy bits of an SPI read at 15 MHz.
  always_ff @(posedge clk) begin
    readback_valid <= 1'b0;
    lookup_taken   <= lookup_take;
    power_taken    <= {power_taken[1:0], power_grant};
    if (lookup_take) host_lookup <= 1'b0;
    case (read_state)
      READ_IDLE:
        if (readback_request) begin
          host_lookup    <= 1'b1;
          power_location <= locate(readback_slot);
          gain_done      <= 1'b0;
          power_asked    <= 1'b0;
          power_done     <= 1'b0;
          read_state     <= READ_SETTLE;
        end
      READ_SETTLE: read_state <= READ_BUSY;
      READ_BUSY: begin
        if (lookup_taken && !gain_done) begin
          readback_gain       <= lookup_gain[lookup_lane];
          readback_backed_off <= lane_backoff[power_location[2:0]][power_location[6:3]];
          gain_done           <= 1'b1;
        end
        if (power_grant) power_asked <= 1'b1;
        if (power_taken[2]) begin
          readback_power <= done_ready ? read_data[35:4] : 32'd0;
          power_done     <= 1'b1;
        end
        if (gain_done && power_done) begin
          readback_valid <= 1'b1;
          read_state     <= READ_IDLE;
        end
      end
      default: read_state <= READ_IDLE;
    endcase
    if (rst) begin
      read_state     <= READ_IDLE;
      lookup_taken   <= 1'b0;
      host_lookup    <= 1'b0;
      power_location <= '0;
      gain_done      <= 1'b0;
      power_asked    <= 1'b0;
      power_done     <= 1'b0;
    end
  end

  // gain units
  slot_sample_t unit_sample [3][2];
  bin_t         unit_out [3][2];
  logic [8:0]   unit_bank [3][2];
  logic [8:0]   unit_backoff [3][2];
  logic [8:0]   unit_zero [3][2];
  logic [8:0]   unit_mute [3][2];
  logic [35:0]  unit_block_data [3][2];
  logic [GAIN_W-1:0] unit_lookup [3][2];

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    for (genvar lane = 0; lane < 2; lane++) begin : g_map
      assign unit_sample[unit][lane]       = s0_word.sample[2 * unit + lane];
      assign unit_bank[unit][lane]         = lane_bank[2 * unit + lane];
      assign unit_backoff[unit][lane]      = lane_backoff[2 * unit + lane];
      assign unit_zero[unit][lane]         = lane_zero[2 * unit + lane];
      assign unit_mute[unit][lane]         = lane_mute[2 * unit + lane];
      assign block_data[2 * unit + lane]   = unit_block_data[unit][lane];
      assign lookup_gain[2 * unit + lane]  = unit_lookup[unit][lane];
      assign x[2 * unit + lane]            = unit_out[unit][lane];
    end

    gain_unit unit_inst (
      .clk                  (clk),
      .in_valid             (s0_valid),
      .in_word              (s0_word.word),
      .in_sample            (unit_sample[unit]),
      .in_first_short       (window_position == 6'd0),
      .in_last_short        (window_position == 6'd63),
      .in_accumulate        (!s0_hold),
      .slot_bank            (unit_bank[unit]),
      .slot_backoff         (unit_backoff[unit]),
      .slot_zero            (unit_zero[unit]),
      .slot_mute            (unit_mute[unit]),
      .backoff_shift        (fb_config[5:4]),
      .table_write          (table_write[2 * unit +: 2]),
      .table_address        ({host_write ? host_idle_bank ^ host_flip : result_bank, table_word}),
      .table_data           (table_value),
      .lookup_word          (lookup_word),
      .lookup_idle_bank     (controller_lookup),
      .lookup_gain          (unit_lookup[unit]),
      .block_read_address   (block_read_address),
      .block_data           (unit_block_data[unit]),
      .block_clear          (block_clear),
      .block_write          (block_write[2 * unit +: 2]),
      .block_write_address  (block_write_address),
      .block_write_data     (block_write_data),
      .out_sample           (unit_out[unit])
    );
  end

  // gain controller
  assign target_slot     = controller_slot;
  assign controller_late = run_overrun || scan_overrun || commit_overrun;

  gain_controller #(
    .TARGET_LATENCY (TARGET_LATENCY)
  ) controller (
    .clk           (clk),
    .rst           (rst),
    .start         (run_start),
    .abort         (abort || rerun_stop),
    .busy          (controller_busy),
    .job_pending   (job_pending),
    .job_waiting   (job_waiting),
    .job_take      (job_take),
    .job_return    (job_return),
    .job_busy      (job_busy),
    .block_units   (done_units),
    .margin        (fb_config[1:0]),
    .gain_min      (gain_min),
    .gain_max      (gain_max),
    .slot_enable   (update_enabled),
    .slot          (controller_slot),
    .slot_word     (controller_word),
    .slot_lane     (controller_lane),
    .target        (slot_target),
    .fetch_request (fetch_request),
    .fetch_hot     (fetch_hot),
    .fetch_grant   (fetch_grant),
    .fetch_valid   (fetch_pipe[2]),
    .fetch_data    (read_data),
    .gain_request  (gain_request),
    .gain_grant    (gain_grant),
    .gain_data     (lookup_gain[lookup_lane]),
    .write_request (controller_write_request),
    .write_grant   (result_write),
    .result_job    (result_job),
    .result_update (result_update),
    .result_keep   (result_keep),
    .result_gain   (controller_gain),
    .result_hot    (controller_hot)
  );

  // gain feedback
  gain_feedback feedback (
    .clk             (clk),
    .rst             (rst),
    .realign         (dp_start),
    .energy          (energy),
    .energy_valid    (energy_valid),
    .fb_budget       (fb_budget),
    .feedback_enable (feedback_enable),
    .window_end      (window_end),
    .decide          (decide_event),
    .decide_usable   (decide_usable_event),
    .scan_done       (scan_done),
    .hot_valid       (hot_valid),
    .hot_word        (hot_word),
    .hot0            (hot0),
    .hot1            (hot1),
    .slot_bank       (bank_next[SLOTS-1:0]),
    .slot_zero       (zero[SLOTS-1:0] & ~(written[SLOTS-1:0] & {SLOTS{apply_event || commit_event}})),
    .slot_enable     (enabled),
    .release_all     (release_event),
    .release_update  (apply_event),
    .backoff_hold    (backoff_hold),
    .backoff         (backoff),
    .backoff_events  (backoff_events),
    .window_energy   (window_energy),
    .late            (feedback_late)
  );

  // output side: word, flags, gains_valid and block timing follow the samples
  logic [4:0] valid_pipe, last_pipe, odd_pipe, gains_pipe, block_pipe, apply_pipe;
  logic [3:0] word_pipe [5];
  logic       gains_ready;
  logic       manual_valid;

  // In manual gain mode the committed gains stay valid across alignments.
  always_ff @(posedge clk) begin
    if (commit_event) manual_valid <= 1'b1;
    if (rst || !manual_gain) manual_valid <= 1'b0;
  end

  always_comb begin
    gains_ready = applied;
    for (int s = 0; s < SLOTS; s++)
      if (enabled[s] && !fresh[s]) gains_ready = 1'b0;
    if (manual_gain) gains_ready = manual_valid;
  end

  always_ff @(posedge clk) begin
    valid_pipe   <= {valid_pipe[3:0], s0_valid};
    last_pipe    <= {last_pipe[3:0], s0_word.word == 4'd8};
    odd_pipe     <= {odd_pipe[3:0], period_parity};
    gains_pipe   <= {gains_pipe[3:0], gains_ready};
    block_pipe   <= {block_pipe[3:0], block_last};
    apply_pipe   <= {apply_pipe[3:0], instant};
    word_pipe[0] <= s0_word.word;
    for (int k = 1; k < 5; k++) word_pipe[k] <= word_pipe[k - 1];
    if (rst) begin
      valid_pipe <= '0;
      gains_pipe <= '0;
      block_pipe <= '0;
      apply_pipe <= '0;
    end
  end

  assign valid       = valid_pipe[4];
  assign word        = word_pipe[4];
  assign period_last = last_pipe[4];
  assign period_odd  = odd_pipe[4];
  assign gains_valid = gains_pipe[4];
  assign block_end   = block_pipe[4];
  assign gain_apply  = apply_pipe[4];

endmodule
