// Manual gain commit held over a link loss

module tb_commit_loss;
  import ifagg_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  slot_word_t        in_word;
  logic              in_valid = 1'b0;
  logic              dp_start = 1'b0;
  logic              gain_write = 1'b0;
  logic [5:0]        gain_write_slot = '0;
  logic [GAIN_W-1:0] gain_write_value = '0;
  logic              gain_commit = 1'b0;
  logic              readback_request = 1'b0;
  logic [5:0]        readback_slot = '0;
  logic              readback_valid, readback_backed_off;
  logic [GAIN_W-1:0] readback_gain;
  logic [31:0]       readback_power, backoff_events, window_energy;
  logic [47:0]       energy [2];
  logic [5:0]        target_slot;
  bin_t              x [WORD_SAMPLES];
  logic [3:0]        word;
  logic              period_last, period_odd, valid, block_end, gain_apply, gains_valid;
  logic              controller_late, feedback_late, sequence_error;

  assign energy[0] = '0;
  assign energy[1] = '0;

  slot_gain #(.SLOTS_ACTIVE(ACTIVE), .TARGET_LATENCY(2)) dut (
    .clk                 (clk),
    .rst                 (rst),
    .in_word             (in_word),
    .in_valid            (in_valid),
    .dp_start            (dp_start),
    .hold                (1'b0),
    .manual_gain         (1'b1),
    .feedback_enable     (1'b0),
    .block_length        (3'd1),
    .gain_min            (GAIN_W'(1)),
    .gain_max            ('1),
    .fb_budget           ('1),
    .fb_config           (6'h02),
    .slot_enable         ('1),
    .update_enable       ('1),
    .target_slot         (target_slot),
    .slot_target         (31'd40000),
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
    .update_restart      (1'b0),
    .gains_valid         (gains_valid),
    .backoff_events      (backoff_events),
    .window_energy       (window_energy),
    .controller_late     (controller_late),
    .feedback_late       (feedback_late),
    .sequence_error      (sequence_error)
  );

  localparam int ACTIVE = 48;
  localparam int SWITCH = 24600;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // report each switch and each write that meets one
  always @(posedge clk) begin
    if (dut.commit_event) $display("cycle %0d: manual commit switches the banks", cycle);
    if (dut.table_write_now && dut.commit_event)
      $display("cycle %0d: gain of slot %0d written in the cycle of the switch", cycle,
               dut.host_slot);
  end

  // slot words on the superframe schedule from dp_start, while the link is up
  int   start_cycle = 0;
  logic running = 1'b0;

  always @(negedge clk) begin
    int offset, position;
    in_valid = 1'b0;
    in_word  = '0;
    offset   = (cycle - start_cycle - 1) % 32;
    position = offset <= 8 ? offset : offset >= 11 && offset <= 19 ? offset - 11
             : offset >= 22 && offset <= 30 ? offset - 22 : -1;
    if (running && cycle > start_cycle && position >= 0) begin
      in_valid             = 1'b1;
      in_word.word         = 4'(position);
      in_word.period_start = position == 0;
      for (int v = 0; v < WORD_SAMPLES; v++) in_word.sample[v].i = 12'sd256;
    end
  end

  task automatic wait_until(int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic start_words();
    dp_start    = 1'b1;
    start_cycle = cycle;
    running     = 1'b1;
    @(negedge clk);
    dp_start = 1'b0;
  endtask

  // stage every slot on consecutive cycles, as dp_control does at a build start
  task automatic stage_gains(int base);
    for (int s = 0; s < SLOTS; s++) begin
      gain_write       = 1'b1;
      gain_write_slot  = 6'(s);
      gain_write_value = GAIN_W'(base + s);
      @(negedge clk);
    end
    gain_write = 1'b0;
  endtask

  task automatic commit();
    gain_commit = 1'b1;
    @(negedge clk);
    gain_commit = 1'b0;
  endtask

  int passed = 0;
  int failed = 0;

  task automatic check_gains(int base);
    for (int s = 0; s < ACTIVE; s++) begin
      readback_slot    = 6'(s);
      readback_request = 1'b1;
      @(negedge clk);
      readback_request = 1'b0;
      while (!readback_valid) @(negedge clk);
      if (readback_gain == GAIN_W'(base + s)) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL: slot %0d reads gain %0d, staged %0d", s, readback_gain, base + s);
      end
      @(negedge clk);
    end
  endtask

  int restart;

  initial begin
    if (!$value$plusargs("restart=%d", restart)) restart = 3;
    $display("tb_commit_loss: switch %0d cycles after gain_commit", restart);
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Run two commits with the link up, then stage a third build
    wait_until(20);
    start_words();
    wait_until(100);
    stage_gains(1000);
    wait_until(8100);
    commit();
    wait_until(8300);
    stage_gains(2000);
    wait_until(16300);
    commit();
    wait_until(16500);
    stage_gains(3000);

    // Lose the link after a period end, so that the next commit waits for the restart
    wait_until(24500);
    while ((cycle - start_cycle - 1) % 32 != 31) @(negedge clk);
    running = 1'b0;

    // Commit, start the next build two cycles later and bring the link back during its writes
    fork
      begin
        wait_until(SWITCH);
        commit();
        @(negedge clk);
        stage_gains(4000);
      end
      begin
        wait_until(SWITCH + restart - 11);
        start_words();
      end
    join

    // The next commit must leave every slot with its last staged gain
    wait_until(SWITCH + 8000);
    commit();
    wait_until(SWITCH + 8400);
    check_gains(4000);
    if (controller_late) $display("controller_late is set");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
