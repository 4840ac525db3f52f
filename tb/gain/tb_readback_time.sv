// Slot gain read-back answer time

module tb_readback_time;
  import ifagg_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = !clk;

  slot_word_t        in_word;
  logic              in_valid = 1'b0;
  logic              dp_start = 1'b0;
  logic              manual_gain = 1'b0;
  logic [2:0]        block_length = 3'd1;
  logic [SLOTS-1:0]  slot_enable = '0;
  logic              gain_write = 1'b0;
  logic              gain_commit = 1'b0;
  logic [5:0]        gain_write_slot = '0;
  logic [GAIN_W-1:0] gain_write_value = '0;
  logic              readback_request = 1'b0;
  logic [5:0]        readback_slot = '0;
  logic              readback_valid, readback_backed_off;
  logic [GAIN_W-1:0] readback_gain;
  logic [31:0]       readback_power, backoff_events, window_energy;
  logic [47:0]       energy [2];
  logic [5:0]        target_slot;
  logic [30:0]       slot_target;
  bin_t              x [WORD_SAMPLES];
  logic [3:0]        word;
  logic              period_last, period_odd, valid, block_end, gain_apply, gains_valid;
  logic              controller_late, feedback_late, sequence_error;

  assign energy[0] = '0;
  assign energy[1] = '0;

  slot_gain #(.SLOTS_ACTIVE(52), .TARGET_LATENCY(2)) dut (
    .clk                 (clk),
    .rst                 (rst),
    .in_word             (in_word),
    .in_valid            (in_valid),
    .dp_start            (dp_start),
    .hold                (1'b0),
    .manual_gain         (manual_gain),
    .feedback_enable     (1'b0),
    .block_length        (block_length),
    .gain_min            (GAIN_W'(256)),
    .gain_max            ('1),
    .fb_budget           ('1),
    .fb_config           (6'h32),
    .slot_enable         (slot_enable),
    .update_enable       (slot_enable),
    .target_slot         (target_slot),
    .slot_target         (slot_target),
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
    .energy              (energy),
    .energy_valid        (2'b00),
    .x                   (x),
    .word                (word),
    .period_last         (period_last),
    .period_odd          (period_odd),
    .valid               (valid),
    .block_end           (block_end),
    .gain_apply          (gain_apply),
    .gains_valid         (gains_valid),
    .backoff_events      (backoff_events),
    .window_energy       (window_energy),
    .controller_late     (controller_late),
    .feedback_late       (feedback_late),
    .sequence_error      (sequence_error)
  );

  // target table read two cycles after the address, as TARGET_LATENCY says
  logic [30:0] target_pipe;

  always_ff @(posedge clk) begin
    target_pipe <= 31'd40000 + 31'(target_slot) * 31'd1000;
    slot_target <= target_pipe;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Drive slot words on the superframe schedule from dp_start. Every word cycle carries a
  // word, so the gain tables have no more free cycles than the schedule leaves.
  int          start_cycle = 0;
  logic        running = 1'b0;
  int unsigned noise = 32'h1234_5678;

  always @(negedge clk) begin
    int offset, position;
    in_valid = 1'b0;
    in_word  = '0;
    offset   = (cycle - start_cycle - 1) % SUPERFRAME;
    position = offset <= 8 ? offset : offset >= 11 && offset <= 19 ? offset - 11
             : offset >= 22 && offset <= 30 ? offset - 22 : -1;
    if (running && cycle > start_cycle && position >= 0) begin
      in_valid             = 1'b1;
      in_word.word         = 4'(position);
      in_word.period_start = position == 0;
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        noise = noise * 1103515245 + 12345;
        in_word.sample[v].i = 12'(noise >> 8);
        in_word.sample[v].q = 12'(noise >> 20);
      end
    end
  end

  task automatic wait_until(int target);
    while (cycle < target) @(negedge clk);
  endtask

  // Ask for one slot after another and time each answer in clk_dp cycles from the request.
  // The gap before each request steps through 0 to 6 cycles, so the requests fall on every
  // phase of the superframe, the scan and the controller.
  bit reading = 1'b0;
  int read_period = 0;
  int answer_longest = 0;
  int answer_count = 0;
  int answer_histogram [64];
  int longest_cycle = 0;
  int last_asked = 0;

  // In manual gain mode every answer must carry the gain in force, which a commit changes.
  // Answers that meet a commit are not compared.
  bit checking = 1'b0;
  int in_force [SLOTS];
  int compared = 0;
  int wrong = 0;
  int commit_cycle = -100;

  always @(posedge clk) if (dut.commit_event) commit_cycle <= cycle;

  initial begin
    int gap;
    gap = 0;
    forever begin
      @(negedge clk);
      if (!reading) continue;
      repeat (gap) @(negedge clk);
      gap = gap == 6 ? 0 : gap + 1;
      wait_until(last_asked + read_period);
      readback_slot    = 6'((answer_count * 7) % SLOTS);
      readback_request = 1'b1;
      last_asked       = cycle;
      begin
        int asked, answer, slot;
        asked = cycle;
        slot  = int'(readback_slot);
        @(negedge clk);
        readback_request = 1'b0;
        while (!readback_valid) @(negedge clk);
        answer = cycle - asked;
        if (checking && commit_cycle < asked - 2 && !dut.commit_event) begin
          compared++;
          if (int'(readback_gain) != in_force[slot]) begin
            wrong++;
            if (wrong <= 5)
              $display("FAIL: slot %0d read %0d at cycle %0d, in force %0d", slot,
                       readback_gain, cycle, in_force[slot]);
          end
        end
        answer_count++;
        if (answer < 64) answer_histogram[answer]++;
        if (answer > answer_longest) begin
          answer_longest = answer;
          longest_cycle  = asked;
        end
      end
    end
  end

  // The controller must take each staged gain for its threshold.
  int staged_base = 0;
  int fetched = 0;
  int fetched_wrong = 0;

  always @(posedge clk)
    if (dut.controller.step.square_load && dut.controller.job) begin
      fetched++;
      if (int'(dut.controller.result_gain) != staged_base + 37 * int'(dut.controller_slot)) begin
        fetched_wrong++;
        if (fetched_wrong <= 5)
          $display("FAIL: threshold work for slot %0d took gain %0d, staged %0d",
                   dut.controller_slot, dut.controller.result_gain,
                   staged_base + 37 * int'(dut.controller_slot));
      end
    end

  // stage every slot's gain, as dp_control does at a build start
  task automatic stage_gains(int base);
    staged_base = base;
    for (int s = 0; s < SLOTS; s++) begin
      gain_write       = 1'b1;
      gain_write_slot  = 6'(s);
      gain_write_value = GAIN_W'(base + 37 * s);
      @(negedge clk);
    end
    gain_write = 1'b0;
  endtask

  int passed = 0;
  int failed = 0;
  int bound;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  task automatic report(string name);
    string line;
    line = "";
    for (int a = 0; a < 64; a++)
      if (answer_histogram[a] != 0) line = {line, $sformatf(" %0d:%0d", a, answer_histogram[a])};
    $display("%s: %0d reads, longest answer %0d cycles (request at cycle %0d), answers by cycles%s",
             name, answer_count, answer_longest, longest_cycle, line);
    check(answer_count > 100 && answer_longest <= bound,
          $sformatf("%s: longest answer %0d cycles over %0d reads, allowed %0d", name,
                    answer_longest, answer_count, bound));
    answer_longest = 0;
    answer_count   = 0;
    foreach (answer_histogram[a]) answer_histogram[a] = 0;
  endtask

  task automatic start_words();
    dp_start    = 1'b1;
    start_cycle = cycle;
    running     = 1'b1;
    @(negedge clk);
    dp_start = 1'b0;
  endtask

  // automatic gain mode: four block updates with their window scans
  task automatic automatic_case(string name, logic [SLOTS-1:0] enables, logic [2:0] units);
    int finish;
    $display("%s: automatic gain mode, BL = %0d, %0d slots enabled", name, units,
             $countones(enables));
    slot_enable  = enables;
    block_length = units;
    start_words();
    finish = cycle + (4 * 1024 * int'(units) + 700) * SUPERFRAME / 3;
    wait_until(cycle + 1024 * int'(units) * SUPERFRAME / 3);
    reading = 1'b1;
    wait_until(finish);
    reading = 1'b0;
    repeat (40) @(negedge clk);
    running = 1'b0;
    report(name);
  endtask

  // cycles in which a controller run meets a window scan, or threshold work is running
  int overlap_cycles = 0;
  int job_cycles = 0;

  always @(posedge clk) begin
    if (reading && dut.controller_busy && dut.scan_active) overlap_cycles++;
    if (reading && dut.job_busy) job_cycles++;
  end

  // Staged gains must have their thresholds within the 700 periods of a configuration commit.
  localparam int COMMIT_CYCLES = 7466;
  localparam int SPI_READ_CYCLES = 310;
  int threshold_longest = 0;
  int threshold_stress = 0;
  string test_case;

  initial begin
    if (!$value$plusargs("bound=%d", bound)) bound = 21;
    // give the controller the gain table first, as before the host took priority
    if ($test$plusargs("controller_first")) begin
      $display("tb_readback_time: controller first at the gain table");
      force dut.host_lookup = 1'b0;
    end
    if (!$value$plusargs("case=%s", test_case)) test_case = "automatic";
    $display("tb_readback_time: %s gain mode, longest answer allowed %0d clk_dp cycles",
             test_case, bound);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    wait_until(20);

    if (test_case == "automatic") begin
      automatic_case("48 slots", {4'h0, {48{1'b1}}}, 3'd1);
      automatic_case("52 slots", {52{1'b1}}, 3'd1);
      automatic_case("sparse slots", 52'h0_0000_0000_003F, 3'd1);
      automatic_case("sparse slots BL 3", 52'h0_0000_0000_0C03, 3'd3);
      $display("controller runs met window scans in %0d cycles of the reads", overlap_cycles);
      check(overlap_cycles > 1000, "controller runs and window scans hardly met");
    end else if (test_case == "manual") begin
      $display("manual: manual gain mode with threshold work for staged gains");
      manual_gain = 1'b1;
      slot_enable = '1;
      foreach (in_force[s]) in_force[s] = 0;
      start_words();
      wait_until(cycle + 200);
      reading  = 1'b1;
      checking = 1'b1;
      for (int round = 0; round < 10; round++) begin
        int staged, took;
        string pace;

        // The last two rounds read as fast as an SPI host at 15 MHz can, one read per
        // 56 bits and the gap between transactions. The threshold bound holds for them only,
        // since the reads of the other rounds hold the gain table twenty times as often.
        if (round == 8) read_period = SPI_READ_CYCLES;
        staged = cycle;
        stage_gains(1000 * (round + 1));
        while (dut.job_pending != '0 || dut.job_waiting || dut.job_busy) @(negedge clk);
        took = cycle - staged;
        pace = read_period == 0 ? "back to back" : "at the SPI rate";
        $display("manual: round %0d, reads %s, thresholds of %0d staged gains done %0d cycles after the first write",
                 round, pace, SLOTS, took);
        if (read_period == 0 && took > threshold_stress) threshold_stress = took;
        if (read_period != 0 && took > threshold_longest) threshold_longest = took;

        // commit the staged gains
        gain_commit = 1'b1;
        @(negedge clk);
        gain_commit = 1'b0;
        while (!dut.commit_event) @(negedge clk);
        foreach (in_force[s]) in_force[s] = 1000 * (round + 1) + 37 * s;
        wait_until(staged + 8000);
      end
      reading     = 1'b0;
      read_period = 0;
      repeat (40) @(negedge clk);
      checking = 1'b0;
      $display("manual: %0d answers compared with the gains in force, %0d wrong", compared, wrong);
      check(compared > 1000 && wrong == 0, $sformatf("%0d of %0d answers wrong", wrong, compared));
      $display("manual: %0d staged gains taken by threshold work, %0d wrong", fetched,
               fetched_wrong);
      check(fetched == 10 * SLOTS && fetched_wrong == 0,
            $sformatf("%0d of %0d staged gains taken wrong", fetched_wrong, fetched));
      report("manual");
      $display("threshold work ran in %0d cycles of the reads", job_cycles);
      check(job_cycles > 10000, "threshold work hardly ran during the reads");
      $display("manual: thresholds took at most %0d cycles with reads back to back, %0d at the SPI rate, allowed %0d",
               threshold_stress, threshold_longest, COMMIT_CYCLES);
      check(threshold_longest > 0 && threshold_longest <= COMMIT_CYCLES,
            $sformatf("thresholds took %0d cycles at the SPI read rate, allowed %0d",
                      threshold_longest, COMMIT_CYCLES));
    end else begin
      check(1'b0, {"unknown case ", test_case});
    end

    check(!controller_late && !sequence_error,
          $sformatf("controller_late %0d sequence_error %0d", controller_late, sequence_error));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
