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

  // Compare every output after each rising edge
  longint unsigned passed = 0;
  longint unsigned failed = 0;
  longint unsigned frame_cycles = 0;
  longint unsigned nonzero_bins = 0;

  always @(negedge clk_dp) begin
    logic same;
    same = new_valid === old_valid && new_odd === old_odd && new_mod3 === old_mod3;
    for (int k = 0; k < 8; k++) begin
      if (new_re[k] !== old_re[k] || new_im[k] !== old_im[k]) same = 1'b0;
      if (old_valid && (old_re[k] != 0 || old_im[k] != 0)) nonzero_bins++;
    end
    if (old_valid) frame_cycles++;
    if (same) begin
      passed++;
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
      reset_due = $urandom_range(299) == 0;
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

      // parity alternates, and a restart can repeat it
      if ($urandom_range(19) == 0) repeated_parity++;
      else odd = !odd;
      // With +headless a period now and then starts after word 0 without a reset, as a slot
      // FIFO underflow gives. The release copy keeps a record per frame buffer there.
      first_word = 0;
      if (headless && $urandom_range(49) == 0) begin
        first_word = $urandom_range(1, SLOT_WORDS - 1);
        headless_periods++;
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
      periods++;
    end

    $display("periods %0d, resets %0d, map changes %0d, repeated parities %0d",
             periods, resets, map_changes, repeated_parity);
    $display("periods resumed after a reset %0d, map changes inside a period %0d",
             partial_periods, inner_changes);
    if (headless) $display("periods started after word 0 without a reset %0d", headless_periods);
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
