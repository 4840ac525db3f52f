// Slot gain limit and margin timing

module tb_limit_timing;
  import ifagg_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = !clk;

  localparam int CYCLES   = 60000;
  localparam int LIMIT_LO = 150;
  localparam int LIMIT_HI = 400;

  slot_word_t        in_word;
  logic              in_valid = 1'b0;
  logic              dp_start = 1'b0;
  logic [GAIN_W-1:0] gain_min = GAIN_W'(LIMIT_LO);
  logic [GAIN_W-1:0] gain_max = GAIN_W'(LIMIT_HI);
  logic [1:0]        margin = 2'd2;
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
    .manual_gain         (1'b0),
    .feedback_enable     (1'b0),
    .block_length        (3'd1),
    .gain_min            (gain_min),
    .gain_max            (gain_max),
    .fb_budget           ('1),
    .fb_config           ({4'h3, margin}),
    .slot_enable         ('1),
    .update_enable       ('1),
    .target_slot         (target_slot),
    .slot_target         (slot_target),
    .gain_write          (1'b0),
    .gain_write_slot     ('0),
    .gain_write_value    ('0),
    .gain_commit         (1'b0),
    .readback_request    (1'b0),
    .readback_slot       ('0),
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

  function automatic int target_of(int slot);
    return 2000 + 40 * slot;
  endfunction

  // target table read two cycles after the address, as TARGET_LATENCY says
  logic [30:0] target_pipe;

  always_ff @(posedge clk) begin
    target_pipe <= 31'(target_of(int'(target_slot)));
    slot_target <= target_pipe;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Drive small slot words on the superframe schedule, so that every root lies inside the
  // range from which the limits are drawn.
  int          start_cycle = 0;
  logic        running = 1'b0;
  int unsigned noise = 32'h2468_ace1;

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
        in_word.sample[v].i = 12'(signed'(7'(noise >> 8)));
        in_word.sample[v].q = 12'(signed'(7'(noise >> 20)));
      end
    end
  end

  // Draw new limits and a new margin for every cycle and keep what the ports held in it
  int min_at [CYCLES];
  int max_at [CYCLES];
  int margin_at [CYCLES];

  always @(negedge clk) begin
    if (cycle < CYCLES) begin
      gain_min = GAIN_W'($urandom_range(LIMIT_HI, LIMIT_LO));
      gain_max = GAIN_W'($urandom_range(LIMIT_HI, LIMIT_LO));
      margin   = 2'($urandom_range(3, 0));
      min_at[cycle]    = int'(gain_min);
      max_at[cycle]    = int'(gain_max);
      margin_at[cycle] = int'(margin);
    end
  end

  function automatic int clamp_of(int root, int low, int high);
    int result;
    result = root < high ? root : high;
    return result > low ? result : low;
  endfunction

  function automatic longint hot_of(int target, int gain, int shift);
    longint quotient;
    if (gain == 0) return (longint'(1) << 30) - 1;
    quotient = (longint'(target) << (22 + shift)) / (longint'(gain) * longint'(gain));
    return quotient > (longint'(1) << 30) - 1 ? (longint'(1) << 30) - 1 : quotient;
  endfunction

  // Each clamp must take the limits that the ports held two cycles before it selects, and each
  // threshold the margin that the port held one cycle before its dividend is shifted.
  localparam int LIMIT_DELAY  = 2;
  localparam int MARGIN_DELAY = 1;

  int clamps = 0, clamps_wrong = 0, clamps_telling = 0;
  int clamps_at_offset [1:4];
  int thresholds = 0, thresholds_wrong = 0, thresholds_telling = 0;
  int expected_gain = -1;
  int clamp_root = 0;
  int root_least = 1 << 30, root_most = 0;
  int clamp_cycle = 0;
  longint expected_hot = -1;
  longint hot_at_offset [0:3];
  int clamp_slot = 0, hot_slot = 0;
  int block_end_cycle = -1;
  int first_use = -1;
  int first_use_least = CYCLES;
  int runs = 0;

  always @(posedge clk) begin
    string state;
    state = dut.controller.state.name();

    // block end at the output, the earliest moment from which an update can start
    if (block_end) begin
      block_end_cycle = cycle;
      first_use = -1;
    end

    if (state == "CLAMP" && cycle >= 6) begin
      int root;
      root          = int'(dut.controller.root);
      clamp_root    = root;
      if (root < root_least) root_least = root;
      if (root > root_most) root_most = root;
      clamp_cycle   = cycle;
      clamp_slot    = int'(dut.controller.slot);
      expected_gain = clamp_of(root, min_at[cycle - LIMIT_DELAY], max_at[cycle - LIMIT_DELAY]);
      if (clamp_of(root, min_at[cycle - LIMIT_DELAY + 1], max_at[cycle - LIMIT_DELAY + 1])
            != expected_gain
          && clamp_of(root, min_at[cycle - LIMIT_DELAY - 1], max_at[cycle - LIMIT_DELAY - 1])
            != expected_gain)
        clamps_telling++;
      if (block_end_cycle >= 0 && first_use < 0) begin
        first_use = cycle - LIMIT_DELAY - block_end_cycle;
        if (first_use < first_use_least) first_use_least = first_use;
        runs++;
      end
    end

    // the clamped gain is in result_gain from the cycle after the clamp
    if (state == "SQUARE_INIT" && expected_gain >= 0) begin
      clamps++;
      for (int offset = 1; offset <= 4; offset++)
        if (clamp_of(clamp_root, min_at[clamp_cycle - offset], max_at[clamp_cycle - offset])
            == int'(dut.controller.result_gain))
          clamps_at_offset[offset]++;
      if (int'(dut.controller.result_gain) != expected_gain) begin
        clamps_wrong++;
        if (clamps_wrong <= 5)
          $display("FAIL: slot %0d clamped to %0d at cycle %0d, limits of two cycles before give %0d",
                   clamp_slot, dut.controller.result_gain, cycle - 1, expected_gain);
      end
      expected_gain = -1;
    end

    if (state == "HOT_SCALE" && cycle >= 6) begin
      int gain, target;
      gain     = int'(dut.controller.result_gain);
      hot_slot = int'(dut.controller.slot);
      target   = target_of(hot_slot);
      expected_hot = hot_of(target, gain, margin_at[cycle - MARGIN_DELAY]);
      for (int offset = 0; offset <= 3; offset++)
        hot_at_offset[offset] = hot_of(target, gain, margin_at[cycle - offset]);
      if (hot_at_offset[MARGIN_DELAY - 1] != expected_hot
          && hot_at_offset[MARGIN_DELAY + 1] != expected_hot)
        thresholds_telling++;
    end

    // the threshold is final when the slot's result is written
    if (state == "WRITE" && expected_hot >= 0) begin
      thresholds++;
      if (longint'(dut.controller.result_hot) != expected_hot) begin
        thresholds_wrong++;
        if (thresholds_wrong <= 5)
          $display("FAIL: slot %0d threshold %0d, margin of one cycle before gives %0d",
                   hot_slot, dut.controller.result_hot, expected_hot);
      end
      expected_hot = -1;
    end
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  initial begin
    $display("tb_limit_timing: automatic gain mode, BL = 1, 52 slots, limits drawn from %0d to %0d and a margin from 0 to 3 in every cycle",
             LIMIT_LO, LIMIT_HI);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (15) @(negedge clk);
    dp_start    = 1'b1;
    start_cycle = cycle;
    running     = 1'b1;
    @(negedge clk);
    dp_start = 1'b0;
    while (cycle < CYCLES - 10) @(negedge clk);
    running = 1'b0;

    $display("clamps: %0d checked, %0d wrong, %0d where one cycle either way gives another gain, roots %0d to %0d",
             clamps, clamps_wrong, clamps_telling, root_least, root_most);
    $display("clamps: gains equal to a clamp with the limits of 1, 2, 3 and 4 cycles before: %0d, %0d, %0d, %0d",
             clamps_at_offset[1], clamps_at_offset[2], clamps_at_offset[3], clamps_at_offset[4]);
    $display("thresholds: %0d checked, %0d wrong, %0d where one cycle either way gives another threshold",
             thresholds, thresholds_wrong, thresholds_telling);
    $display("runs: %0d, the first limit sample of a run came at least %0d cycles after the block end",
             runs, first_use_least);
    check(clamps >= 3 * 52 && clamps_wrong == 0,
          $sformatf("%0d of %0d clamps took other limits", clamps_wrong, clamps));
    check(clamps_telling >= 52, $sformatf("only %0d clamps tell the cycle apart", clamps_telling));
    check(thresholds >= 3 * 52 && thresholds_wrong == 0,
          $sformatf("%0d of %0d thresholds took another margin", thresholds_wrong, thresholds));
    check(thresholds_telling >= 52,
          $sformatf("only %0d thresholds tell the cycle apart", thresholds_telling));
    check(runs >= 3 && first_use_least > 2 * SUPERFRAME,
          $sformatf("%0d runs, first limit sample %0d cycles after the block end", runs,
                    first_use_least));
    check(!controller_late && !sequence_error,
          $sformatf("controller_late %0d sequence_error %0d", controller_late, sequence_error));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
