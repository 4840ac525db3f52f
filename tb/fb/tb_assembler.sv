// Frame assembler against release 1.1

module tb_assembler;
  import ifagg_pkg::*;

  logic                  clk_dp = 1'b0;
  logic                  rst_dp = 1'b1;
  bin_t                  bin_x [WORD_SAMPLES];
  logic [3:0]            bin_word = '0;
  logic                  bin_period_last = 1'b0;
  logic                  bin_period_odd = 1'b0;
  logic                  bin_valid = 1'b0;
  logic [SLOTS-1:0]      slot_enable = '0;
  logic [SLOTS-1:0][5:0] slot_bin = '0;

  logic                    new_valid, old_valid;
  logic                    new_odd, old_odd;
  logic [1:0]              new_mod3, old_mod3;
  logic signed [BIN_W-1:0] new_re [8], new_im [8], old_re [8], old_im [8];

  frame_assembler u_new (
    .clk_dp, .rst_dp, .bin_x, .bin_word, .bin_period_last, .bin_period_odd, .bin_valid,
    .slot_enable, .slot_bin,
    .frame_valid (new_valid),
    .frame_odd   (new_odd),
    .frame_mod3  (new_mod3),
    .frame_re    (new_re),
    .frame_im    (new_im)
  );

  frame_assembler_reference u_old (
    .clk_dp, .rst_dp, .bin_x, .bin_word, .bin_period_last, .bin_period_odd, .bin_valid,
    .slot_enable, .slot_bin,
    .frame_valid (old_valid),
    .frame_odd   (old_odd),
    .frame_mod3  (old_mod3),
    .frame_re    (old_re),
    .frame_im    (old_im)
  );

  always #5 clk_dp = !clk_dp;

  // Draw a slot map in one of several styles
  int unsigned map_style_count [6];

  task automatic draw_map();
    int style = $urandom_range(5);
    int pool [6];
    int pool_size = $urandom_range(1, 6);
    for (int p = 0; p < 6; p++) pool[p] = $urandom_range(63);
    map_style_count[style]++;
    for (int s = 0; s < SLOTS; s++) begin
      case (style)
        0: slot_bin[s] = 6'($urandom_range(63));
        1: slot_bin[s] = 6'($urandom_range(51) - 26);
        2: slot_bin[s] = 6'(pool[$urandom_range(pool_size - 1)]);
        3: slot_bin[s] = 6'(s < 26 ? s : s - 52);
        4: slot_bin[s] = 6'($urandom_range(7) + 8 * $urandom_range(1));
        default: slot_bin[s] = 6'(s + $urandom_range(2));
      endcase
    end
    case ($urandom_range(5))
      0: slot_enable = '1;
      1: slot_enable = '0;
      2: slot_enable = {4'b0, {48{1'b1}}};
      3: for (int s = 0; s < SLOTS; s++) slot_enable[s] = $urandom_range(9) != 0;
      default: for (int s = 0; s < SLOTS; s++) slot_enable[s] = 1'($urandom_range(1));
    endcase
    // swap two entries of the identity map now and then, as a commit does
    if (style == 3 && $urandom_range(1) == 1) begin
      int a = $urandom_range(SLOTS - 1);
      int b = $urandom_range(SLOTS - 1);
      logic [5:0] bin_a = slot_bin[a];
      slot_bin[a] = slot_bin[b];
      slot_bin[b] = bin_a;
    end
  endtask

  function automatic bin_t draw_sample();
    bin_t sample;
    case ($urandom_range(7))
      0: sample = {16'sh8000, 16'sh7fff};
      1: sample = {16'sh7fff, 16'sh8000};
      default: sample = bin_t'($urandom);
    endcase
    return sample;
  endfunction

  // Drive a cycle outside the words with arbitrary fields
  task automatic idle_inputs();
    bin_valid       = 1'b0;
    bin_word        = 4'($urandom_range(15));
    bin_period_last = 1'($urandom_range(1));
    bin_period_odd  = 1'($urandom_range(1));
    for (int v = 0; v < WORD_SAMPLES; v++) bin_x[v] = draw_sample();
  endtask

  // Results
  longint unsigned passed = 0;
  longint unsigned failed = 0;
  longint unsigned frame_cycles = 0;
  longint unsigned nonzero_bins = 0;
  longint unsigned headless_frames = 0;
  longint unsigned after_frames = 0;
  longint unsigned headless_hit_bins = 0;
  longint unsigned headless_kept_bins = 0;
  longint unsigned headless_kept_nonzero = 0;
  longint unsigned headless_release_differs = 0;
  longint unsigned unknown_bins = 0;

  // Track the RAM contents and the bin records as the assembler documents them. A period that
  // starts after word 0 without a reset keeps the records of the period before, so its bins
  // that the missing words carried read the RAM of the lane that won them in that period.
  typedef enum int {FRAME_HEADLESS, FRAME_AFTER} frame_kind_t;

  typedef struct {
    frame_kind_t     kind;
    longint unsigned last_edge;
    logic [31:0]     data [64];
    bit              known [64];
  } expected_frame_t;

  logic [31:0]       model_memory [WORD_SAMPLES][64][2];
  bit                model_written [WORD_SAMPLES][64][2];
  int                model_record [64];
  bit                model_hit [64];
  bit                model_after_last = 1'b1;
  bit                checked_period = 1'b0;
  frame_kind_t       checked_kind = FRAME_HEADLESS;
  expected_frame_t   expected [$];
  longint unsigned   edges = 0;

  initial begin
    for (int k = 0; k < 64; k++) model_record[k] = -1;
    for (int v = 0; v < WORD_SAMPLES; v++)
      for (int k = 0; k < 64; k++) model_written[v][k] = '{0, 0};
  end

  always @(posedge clk_dp) begin
    edges++;
    if (rst_dp) begin
      for (int k = 0; k < 64; k++) model_record[k] = -1;
      model_after_last = 1'b1;
    end else if (bin_valid && bin_word < 4'(SLOT_WORDS)) begin
      if (model_after_last)
        for (int k = 0; k < 64; k++) model_hit[k] = 1'b0;
      model_after_last = bin_period_last;
      if (bin_word == 4'd0)
        for (int k = 0; k < 64; k++) model_record[k] = -1;

      // write every enabled lane, the highest lane of a word winning its bin
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        int   s;
        int   k;
        bin_t sample;
        s = WORD_SAMPLES * int'(bin_word) + v;
        k = s < SLOTS ? int'(slot_bin[s]) : 0;
        sample = bin_x[v];
        if (s < SLOTS && slot_enable[s]) begin
          if (bin_period_odd && k % 2 == 1) begin
            sample.i = -sample.i;
            sample.q = -sample.q;
          end
          model_memory[v][k][bin_period_odd]  = sample;
          model_written[v][k][bin_period_odd] = 1'b1;
          model_record[k] = v;
          model_hit[k]    = 1'b1;
        end
      end

      // take the expected frame of a checked period at its last word
      if (bin_period_last && checked_period) begin
        expected_frame_t frame;
        frame.kind = checked_kind;
        frame.last_edge = edges;
        for (int k = 0; k < 64; k++) begin
          int v;
          v = model_record[k];
          frame.known[k] = v < 0 || model_written[v][k][bin_period_odd];
          frame.data[k]  = v < 0 ? 32'd0 : model_memory[v][k][bin_period_odd];
          if (checked_kind == FRAME_HEADLESS && v >= 0) begin
            if (model_hit[k]) headless_hit_bins++;
            else begin
              headless_kept_bins++;
              if (frame.data[k] != 0) headless_kept_nonzero++;
            end
          end
        end
        expected.push_back(frame);
      end
    end
  end

  // Compare every output after each rising edge
  always @(negedge clk_dp) begin
    logic same;
    bit   in_headless;
    same = new_valid === old_valid && new_odd === old_odd && new_mod3 === old_mod3;
    for (int k = 0; k < 8; k++) begin
      if (new_re[k] !== old_re[k] || new_im[k] !== old_im[k]) same = 1'b0;
      if (old_valid && (old_re[k] != 0 || old_im[k] != 0)) nonzero_bins++;
    end
    if (old_valid) frame_cycles++;

    // Check the frame of a checked period against the model. The release copy keeps one
    // record per frame buffer, so it may differ in the frame of a headless period only.
    in_headless = 1'b0;
    if (expected.size() != 0 && edges >= expected[0].last_edge + 3) begin
      int    k2;
      bit    right;
      string kind;
      k2    = int'(edges - expected[0].last_edge - 3);
      right = new_valid === 1'b1;
      kind  = expected[0].kind == FRAME_HEADLESS ? "headless" : "following";
      for (int k1 = 0; k1 < 8; k1++) begin
        int k;
        k = 8 * k1 + k2;
        if (!expected[0].known[k]) unknown_bins++;
        else if ({new_re[k1], new_im[k1]} !== expected[0].data[k]) right = 1'b0;
      end
      in_headless = expected[0].kind == FRAME_HEADLESS;
      if (right) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("%s period frame at %0t, bins %0d + 8 k1: valid %b re[0] %0d im[0] %0d, expected %0d %0d",
                   kind, $time, k2, new_valid, new_re[0], new_im[0],
                   $signed(expected[0].data[k2][31:16]), $signed(expected[0].data[k2][15:0]));
      end
      if (k2 == 7) begin
        if (expected[0].kind == FRAME_HEADLESS) headless_frames++;
        else after_frames++;
        void'(expected.pop_front());
      end
    end

    if (same) begin
      passed++;
    end else if (in_headless) begin
      headless_release_differs++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("mismatch at %0t: valid %b/%b odd %b/%b mod3 %0d/%0d re[0] %0d/%0d im[0] %0d/%0d",
                 $time, new_valid, old_valid, new_odd, old_odd, new_mod3, old_mod3,
                 new_re[0], old_re[0], new_im[0], old_im[0]);
    end
  end

  // Run periods of nine words on the superframe schedule or with random gaps
  longint unsigned cycle = 0;
  longint unsigned periods = 0;
  longint unsigned resets = 0;
  longint unsigned map_changes = 0;
  longint unsigned repeated_parity = 0;
  longint unsigned partial_periods = 0;
  longint unsigned inner_changes = 0;
  longint unsigned headless_periods = 0;
  longint unsigned total_cycles = 1000000;
  longint unsigned next_report = 200000;

  task automatic step();
    @(negedge clk_dp);
    cycle++;
    if (cycle >= next_report) begin
      $display("%0d cycles, %0d periods, %0d resets, %0d map changes, %0d frame cycles",
               cycle, periods, resets, map_changes, frame_cycles);
      next_report += 200000;
    end
  endtask

  initial begin
    int unsigned seed = 1;
    int          schedule = 0;
    int          wait_cycles = 0;
    logic        odd = 1'b0;
    logic        reset_due;
    int          first_word;
    bit          headless;
    bit          previous_full = 1'b0;
    int          steady = 0;
    bit          alternate;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", total_cycles));
    headless = $test$plusargs("headless");
    void'($urandom(seed));
    $display("seed %0d, %0d cycles", seed, total_cycles);
    for (int v = 0; v < WORD_SAMPLES; v++) bin_x[v] = '0;
    draw_map();

    // start from a reset
    repeat (4) step();
    rst_dp = 1'b0;

    while (cycle < total_cycles) begin
      // switch between the schedule, random gaps and maps that change inside a period every
      // 40,000 cycles or so
      if ($urandom_range(3999) == 0) schedule = $urandom_range(3);

      // gap before the next period, with map changes allowed in any of its cycles
      case (schedule)
        0: wait_cycles = periods % 3 == 2 ? 1 : 2;
        1: wait_cycles = $urandom_range(1, 12);
        default: wait_cycles = $urandom_range(3) == 0 ? $urandom_range(40) : $urandom_range(2);
      endcase
      reset_due = $urandom_range(299) == 0 && steady == 0;
      for (int g = 0; g < wait_cycles; g++) begin
        idle_inputs();
        if ($urandom_range(schedule == 0 ? 59 : 3) == 0) begin
          draw_map();
          map_changes++;
        end
        step();
      end

      // reset at a random point of a gap or of a period, lasting one to six cycles
      if (reset_due) begin
        int length = $urandom_range(1, 6);
        int after_words = $urandom_range(9);
        for (int w = 0; w < after_words; w++) begin
          bin_valid       = 1'b1;
          bin_word        = 4'(w);
          bin_period_last = 1'b0;
          bin_period_odd  = odd;
          for (int v = 0; v < WORD_SAMPLES; v++) bin_x[v] = draw_sample();
          step();
        end
        rst_dp = 1'b1;
        for (int r = 0; r < length; r++) begin
          if ($urandom_range(1) == 0) idle_inputs();
          else bin_valid = 1'($urandom_range(1));
          if ($urandom_range(3) == 0) draw_map();
          step();
        end
        rst_dp = 1'b0;
        resets++;
        previous_full = 1'b0;
        idle_inputs();
        odd = 1'b0;
        repeat ($urandom_range(3)) step();

        // the words can resume inside a period after a reset
        if ($urandom_range(1) == 1) begin
          for (int w = $urandom_range(1, SLOT_WORDS - 1); w < SLOT_WORDS; w++) begin
            bin_valid       = 1'b1;
            bin_word        = 4'(w);
            bin_period_last = w == SLOT_WORDS - 1;
            bin_period_odd  = odd;
            for (int v = 0; v < WORD_SAMPLES; v++) bin_x[v] = draw_sample();
            step();
          end
          partial_periods++;
          idle_inputs();
          step();
        end
      end

      // a new map may also arrive with word 0
      if ($urandom_range(schedule == 0 ? 59 : 3) == 0) begin
        draw_map();
        map_changes++;
      end

      // With +headless a period now and then starts after word 0 without a reset, right after
      // a full period, as lost slot words would give. Its missing words leave idle cycles, so
      // that its frame does not cut into the read of the frame before. The two periods after
      // it alternate parity and have no reset, so that nothing overwrites the two checked
      // frames while they are read.
      first_word = 0;
      checked_period = 1'b0;
      alternate = steady > 0;
      if (steady > 0) begin
        checked_period = steady == 2;
        checked_kind   = FRAME_AFTER;
        steady--;
      end else if (headless && previous_full && !reset_due && $urandom_range(49) == 0) begin
        first_word     = $urandom_range(1, SLOT_WORDS - 1);
        checked_period = 1'b1;
        checked_kind   = FRAME_HEADLESS;
        steady         = 2;
        alternate      = 1'b1;
        headless_periods++;
      end

      // parity alternates, and a restart can repeat it
      if ($urandom_range(19) == 0 && !alternate) repeated_parity++;
      else odd = !odd;

      for (int w = 0; w < first_word; w++) begin
        idle_inputs();
        step();
      end
      for (int w = first_word; w < SLOT_WORDS; w++) begin
        bin_valid       = 1'b1;
        bin_word        = 4'(w);
        bin_period_last = w == SLOT_WORDS - 1;
        bin_period_odd  = odd;
        for (int v = 0; v < WORD_SAMPLES; v++) bin_x[v] = draw_sample();
        if (schedule == 3 && w > 0 && $urandom_range(3) == 0) begin
          draw_map();
          inner_changes++;
        end
        step();
      end
      previous_full = first_word == 0;
      periods++;
    end
    checked_period = 1'b0;
    repeat (16) begin
      idle_inputs();
      step();
    end

    $display("periods %0d, resets %0d, map changes %0d, repeated parities %0d",
             periods, resets, map_changes, repeated_parity);
    $display("periods resumed after a reset %0d, map changes inside a period %0d",
             partial_periods, inner_changes);
    if (headless) begin
      $display("periods started after word 0 without a reset %0d, their frames %0d, frames after them %0d",
               headless_periods, headless_frames, after_frames);
      $display("bins of those frames: %0d hit in the period, %0d from the records of the period before (%0d of them nonzero)",
               headless_hit_bins, headless_kept_bins, headless_kept_nonzero);
      $display("frame cycles in which release 1.1 differs there %0d, bins whose RAM entry was never written %0d",
               headless_release_differs, unknown_bins);
      if (headless_frames == 0 || after_frames == 0 || headless_kept_nonzero == 0
          || expected.size() != 0) begin
        $display("error: the headless periods were not checked");
        failed++;
      end
    end
    $display("map styles: random %0d, -26 to 25 %0d, pooled %0d, identity %0d, two banks %0d, near %0d",
             map_style_count[0], map_style_count[1], map_style_count[2], map_style_count[3],
             map_style_count[4], map_style_count[5]);
    $display("frame cycles %0d, nonzero bins read %0d", frame_cycles, nonzero_bins);
    if (frame_cycles == 0 || nonzero_bins == 0) begin
      $display("error: no frame was read");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
