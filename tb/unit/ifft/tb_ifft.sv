// IFFT unit testbench

`timescale 1ns / 1ps

module tb_ifft;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_ROWS   = 16384;
  localparam int SHOW       = 10;

  logic clk_dp = 1'b0;
  logic rst_dp = 1'b1;

  always #6.1 clk_dp = ~clk_dp;

  logic               in_valid;
  logic [2:0]         in_tag;
  logic signed [15:0] in_re [8], in_im [8];
  logic               out_valid;
  logic [2:0]         out_index;
  logic [2:0]         out_tag;
  logic signed [17:0] out_re [8], out_im [8];
  logic               next_valid;
  logic [2:0]         next_index;
  logic [2:0]         next_tag;

  ifft64 #(.TAG_W(3)) dut (
    .clk_dp     (clk_dp),
    .rst_dp     (rst_dp),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_tag    (out_tag),
    .out_re     (out_re),
    .out_im     (out_im),
    .next_valid (next_valid),
    .next_index (next_index),
    .next_tag   (next_tag)
  );

  // Vectors
  logic        stim_valid [MAX_CYCLES];
  logic [2:0]  stim_tag [MAX_CYCLES];
  logic [15:0] stim_re [MAX_CYCLES][8], stim_im [MAX_CYCLES][8];
  logic [2:0]  want_index [MAX_ROWS], want_tag [MAX_ROWS];
  logic [17:0] want_re [MAX_ROWS][8], want_im [MAX_ROWS][8];

  `include "unit_check.svh"

  task automatic load(input string folder, input int cycles, input int rows);
    int fd;
    fd = $fopen({folder, "/ifft_in.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/ifft_in.hex", folder);
    for (int t = 0; t < cycles; t++) begin
      if ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", stim_valid[t], stim_tag[t],
                  stim_re[t][0], stim_re[t][1], stim_re[t][2], stim_re[t][3], stim_re[t][4], stim_re[t][5],
                  stim_re[t][6], stim_re[t][7], stim_im[t][0], stim_im[t][1], stim_im[t][2], stim_im[t][3],
                  stim_im[t][4], stim_im[t][5], stim_im[t][6], stim_im[t][7]) != 18)
        $fatal(1, "ifft_in.hex: bad line %0d", t + 1);
    end
    $fclose(fd);
    fd = $fopen({folder, "/ifft_out.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/ifft_out.hex", folder);
    for (int r = 0; r < rows; r++) begin
      if ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", want_index[r], want_tag[r],
                  want_re[r][0], want_re[r][1], want_re[r][2], want_re[r][3], want_re[r][4], want_re[r][5],
                  want_re[r][6], want_re[r][7], want_im[r][0], want_im[r][1], want_im[r][2], want_im[r][3],
                  want_im[r][4], want_im[r][5], want_im[r][6], want_im[r][7]) != 18)
        $fatal(1, "ifft_out.hex: bad line %0d", r + 1);
    end
    $fclose(fd);
  endtask

  initial begin
    string folder;
    int    cycles;
    int    rows;
    int    row;
    int    beat;
    int    frame_in;
    int    frame_out;
    int    latency;
    int    starts [$];
    int    values_bad;
    int    ahead_bad;
    logic  ahead_valid;
    logic  [2:0] ahead_index, ahead_tag;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors= given");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles= given");
    if (!$value$plusargs("rows=%d", rows)) $fatal(1, "no +rows= given");
    if (cycles > MAX_CYCLES - 64 || rows > MAX_ROWS) $fatal(1, "vectors too long");
    load(folder, cycles, rows);
    $display("ifft64: %0d input cycles, %0d output rows expected", cycles, rows);

    in_valid = 1'b0;
    in_tag   = '0;
    for (int k = 0; k < 8; k++) begin
      in_re[k] = '0;
      in_im[k] = '0;
    end
    repeat (4) @(negedge clk_dp);
    rst_dp = 1'b0;

    row        = 0;
    beat       = 0;
    frame_in   = 0;
    frame_out  = 0;
    latency    = -1;
    values_bad  = 0;
    ahead_bad   = 0;
    ahead_valid = 1'b0;
    ahead_index = '0;
    ahead_tag   = '0;
    for (int t = 0; t < cycles + 64; t++) begin
      // Drive cycle t
      in_valid = t < cycles ? stim_valid[t] : 1'b0;
      in_tag   = t < cycles ? stim_tag[t] : '0;
      for (int k = 0; k < 8; k++) begin
        in_re[k] = t < cycles ? stim_re[t][k] : '0;
        in_im[k] = t < cycles ? stim_im[t][k] : '0;
      end
      if (in_valid) begin
        if (beat == 0) starts.push_back(t);
        beat = (beat + 1) % 8;
      end
      @(negedge clk_dp);

      // Compare the row control with the look-ahead of the cycle before
      if (out_valid != ahead_valid || (out_valid && (out_index != ahead_index || out_tag != ahead_tag))) begin
        ahead_bad++;
        if (shown < SHOW) $display("  cycle %0d: next_valid, next_index or next_tag a cycle early differs", t);
        shown++;
      end
      ahead_valid = next_valid;
      ahead_index = next_index;
      ahead_tag   = next_tag;

      // Compare the row that left in this cycle
      if (out_valid) begin
        if (row >= rows) begin
          check(1'b0, $sformatf("cycle %0d: output row beyond the %0d expected", t, rows));
        end else begin
          bit same;
          same = out_index == want_index[row] && out_tag == want_tag[row];
          for (int k = 0; k < 8; k++)
            same &= out_re[k] == $signed(want_re[row][k]) && out_im[k] == $signed(want_im[row][k]);
          if (!same) begin
            values_bad++;
            if (shown < SHOW) begin
              $display("  row %0d (frame %0d, m1 %0d): got index %0d tag %0d", row, row / 8, want_index[row],
                       out_index, out_tag);
              for (int k = 0; k < 8; k++)
                if (out_re[k] != $signed(want_re[row][k]) || out_im[k] != $signed(want_im[row][k]))
                  $display("    x[%0d] = (%0d, %0d), expected (%0d, %0d)", want_index[row] + 8 * k,
                           out_re[k], out_im[k], $signed(want_re[row][k]), $signed(want_im[row][k]));
            end
          end
          check(same, $sformatf("row %0d differs from the model", row));

          // Every frame leaves a fixed number of cycles after its first beat
          if (out_index == 0 && starts.size() > 0) begin
            int this_latency;
            this_latency = t - starts.pop_front();
            if (latency < 0) begin
              latency = this_latency;
              $display("  latency %0d cycles from the first beat to row 0", latency);
            end
            check(this_latency == latency, $sformatf("frame %0d latency %0d, first frame %0d", row / 8,
                                                     this_latency, latency));
          end
          row++;
          if (row % 256 == 0) $display("  %0d rows compared, %0d differ", row, values_bad);
        end
      end
    end

    check(row == rows, $sformatf("%0d rows came out, %0d expected", row, rows));
    check(ahead_bad == 0, $sformatf("look-ahead row control differs in %0d cycles", ahead_bad));
    $display("ifft64: %0d rows compared, %0d differ from the model", row, values_bad);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
