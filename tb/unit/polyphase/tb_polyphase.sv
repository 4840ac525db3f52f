// Polyphase path unit testbench

`timescale 1ns / 1ps

module tb_polyphase;

  import ifagg_pkg::*;

  localparam int MAX_CYCLES  = 4096;
  localparam int MAX_SAMPLES = 8192;
  localparam int SHOW        = 10;

  logic clk_dp = 1'b0;
  logic rst_dp = 1'b1;

  always #6.1 clk_dp = ~clk_dp;

  // IFFT rows in
  logic               ifft_valid;
  logic [2:0]         ifft_index;
  logic signed [17:0] ifft_re [8], ifft_im [8];
  logic               ifft_next_valid;
  logic [2:0]         ifft_next_index;
  logic [2:0]         ifft_next_tag;

  // Reorder and three polyphase units, wired as in the filterbank
  logic       stream_valid;
  comp_t      stream_lower [COMP_LANES], stream_upper [COMP_LANES];
  logic [4:0] stream_r [COMP_LANES];
  logic [4:0] next_r [COMP_LANES];
  logic [2:0] next_period [COMP_LANES];

  stream_reorder u_reorder (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp),
    .ifft_valid      (ifft_valid),
    .ifft_index      (ifft_index),
    .ifft_re         (ifft_re),
    .ifft_im         (ifft_im),
    .ifft_next_valid (ifft_next_valid),
    .ifft_next_index (ifft_next_index),
    .ifft_next_tag   (ifft_next_tag),
    .stream_valid    (stream_valid),
    .stream_lower    (stream_lower),
    .stream_upper    (stream_upper),
    .stream_r        (stream_r),
    .next_r          (next_r),
    .next_period     (next_period)
  );

  logic [COMP_LANES-1:0] z_valid;
  comp_t                 z [COMP_LANES];
  logic [COMP_LANES-1:0] z_frame_start;

  for (genvar l = 0; l < COMP_LANES; l++) begin : g_polyphase
    polyphase #(.LANE(l)) u_polyphase (
      .clk_dp        (clk_dp),
      .rst_dp        (rst_dp),
      .stream_valid  (stream_valid),
      .stream_lower  (stream_lower),
      .stream_upper  (stream_upper),
      .stream_r      (stream_r[l]),
      .next_r        (next_r[l]),
      .next_period   (next_period[l]),
      .z_valid       (z_valid[l]),
      .z             (z[l]),
      .z_frame_start (z_frame_start[l])
    );
  end

  // Vectors
  logic        row_valid [MAX_CYCLES];
  logic [2:0]  row_index [MAX_CYCLES], row_tag [MAX_CYCLES];
  logic [17:0] row_re [MAX_CYCLES][8], row_im [MAX_CYCLES][8];
  logic [17:0] want_i [MAX_SAMPLES], want_q [MAX_SAMPLES];

  `include "unit_check.svh"

  int first_latency = -1;

  task automatic load(input string base, input int cycles, input int samples);
    int fd;
    fd = $fopen({base, ".in"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.in", base);
    for (int t = 0; t < cycles; t++) begin
      if ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", row_valid[t], row_index[t],
                  row_tag[t], row_re[t][0], row_re[t][1], row_re[t][2], row_re[t][3], row_re[t][4],
                  row_re[t][5], row_re[t][6], row_re[t][7], row_im[t][0], row_im[t][1], row_im[t][2],
                  row_im[t][3], row_im[t][4], row_im[t][5], row_im[t][6], row_im[t][7]) != 19)
        $fatal(1, "%s.in: bad line %0d", base, t + 1);
    end
    $fclose(fd);
    fd = $fopen({base, ".out"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.out", base);
    for (int n = 0; n < samples; n++)
      if ($fscanf(fd, "%h %h\n", want_i[n], want_q[n]) != 2) $fatal(1, "%s.out: bad line %0d", base, n + 1);
    $fclose(fd);
  endtask

  task automatic idle();
    ifft_valid = 1'b0;
    ifft_index = '0;
    for (int k = 0; k < 8; k++) begin
      ifft_re[k] = '0;
      ifft_im[k] = '0;
    end
    ifft_next_valid = 1'b0;
    ifft_next_index = '0;
    ifft_next_tag   = '0;
  endtask

  // Run one segment from reset; abort > 0 asserts reset at that cycle in mid-traffic
  task automatic run_segment(input string base, input int cycles, input int samples, input int abort);
    int first_row;
    int first_out;
    int compared;
    int bad;
    int gaps;
    int starts_bad;

    load(base, cycles, samples);
    idle();
    rst_dp = 1'b1;
    repeat (3) @(negedge clk_dp);
    rst_dp = 1'b0;

    // Lead the first row by an idle cycle, as the IFFT pipeline does
    ifft_next_valid = row_valid[0];
    ifft_next_index = row_index[0];
    ifft_next_tag   = row_tag[0];
    @(negedge clk_dp);

    first_row  = -1;
    first_out  = -1;
    compared   = 0;
    bad        = 0;
    gaps       = 0;
    starts_bad = 0;
    for (int t = 0; t < cycles; t++) begin
      if (abort > 0 && t == abort) begin
        rst_dp = 1'b1;
        idle();
        @(negedge clk_dp);
        check(compared > 0, $sformatf("%s: nothing compared before the reset", base));
        check(bad == 0, $sformatf("%s: %0d samples differ from the model", base, bad));
        if (bad == 0) passed += compared;
        $display("  reset at cycle %0d after %0d samples, %0d differ", t, compared, bad);
        return;
      end

      ifft_valid = row_valid[t];
      ifft_index = row_index[t];
      for (int k = 0; k < 8; k++) begin
        ifft_re[k] = row_re[t][k];
        ifft_im[k] = row_im[t][k];
      end

      // Give the row control of the next cycle as the IFFT does
      ifft_next_valid = t + 1 < cycles && !(abort > 0 && t + 1 == abort) ? row_valid[t + 1] : 1'b0;
      ifft_next_index = t + 1 < cycles ? row_index[t + 1] : '0;
      ifft_next_tag   = t + 1 < cycles ? row_tag[t + 1] : '0;
      if (ifft_valid && first_row < 0) first_row = t;
      @(negedge clk_dp);

      // Samples n = 3 c + l leave on lane l, c counted from the first valid cycle
      if (first_out < 0 && z_valid != '0) begin
        first_out = t;
        if (first_latency < 0) begin
          first_latency = t - first_row;
          $display("  latency %0d cycles from row 0 of frame 0 to sample 0", first_latency);
        end
        check(t - first_row == first_latency, $sformatf("%s: latency %0d cycles, first segment %0d", base,
                                                        t - first_row, first_latency));
      end
      if (first_out >= 0 && 3 * (t - first_out) < samples) begin
        if (z_valid != 3'b111) gaps++;
        for (int l = 0; l < COMP_LANES; l++) begin
          int n;
          n = 3 * (t - first_out) + l;
          if (n < samples) begin
            compared++;
            if (z_frame_start[l] != (n % 32 == 0)) starts_bad++;
            if (z[l].i != $signed(want_i[n]) || z[l].q != $signed(want_q[n])) begin
              bad++;
              if (shown < SHOW)
                $display("    n %0d (P %0d, r %0d): got (%0d, %0d), expected (%0d, %0d)", n, n / 32, n % 32,
                         z[l].i, z[l].q, $signed(want_i[n]), $signed(want_q[n]));
              shown++;
            end
          end
        end
      end
      if (t % 512 == 511) $display("  cycle %0d: %0d samples compared, %0d differ", t + 1, compared, bad);
    end

    check(compared == samples, $sformatf("%s: %0d of %0d samples came out", base, compared, samples));
    check(bad == 0, $sformatf("%s: %0d samples differ from the model", base, bad));
    check(gaps == 0, $sformatf("%s: valid dropped in %0d cycles", base, gaps));
    check(starts_bad == 0, $sformatf("%s: frame start wrong on %0d samples", base, starts_bad));
    if (bad == 0) passed += compared;
    $display("  %s: %0d samples compared, %0d differ", base, compared, bad);
  endtask

  initial begin
    string folder;
    string base;
    int    fd;
    int    cycles;
    int    samples;
    int    abort;
    int    count;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors= given");
    fd = $fopen({folder, "/segments.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/segments.txt", folder);
    count = 0;
    while ($fscanf(fd, "%s %d %d %d\n", base, cycles, samples, abort) == 4) begin
      if (cycles > MAX_CYCLES || samples > MAX_SAMPLES) $fatal(1, "%s: segment too long", base);
      $display("segment %s: %0d cycles, %0d samples", base, cycles, samples);
      run_segment(base, cycles, samples, abort);
      count++;
    end
    $fclose(fd);
    check(count > 0, "no segments");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
