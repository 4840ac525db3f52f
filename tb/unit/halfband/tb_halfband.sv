// Halfband odd phase unit testbench

`timescale 1ns / 1ps

module tb_halfband;

  localparam int AUX_W      = 24;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_RUNS   = 16;
  localparam int SHOW       = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = ~clk;

  logic signed [17:0] q_in [3];
  logic [AUX_W-1:0]   aux_in;
  logic signed [17:0] qodd [3];
  logic [AUX_W-1:0]   aux_out;

  halfband_odd #(.AUX_W(AUX_W)) u_dut (
    .clk     (clk),
    .rst     (rst),
    .q_in    (q_in),
    .aux_in  (aux_in),
    .qodd    (qodd),
    .aux_out (aux_out)
  );

  // Vectors
  logic             row_rst [MAX_CYCLES], row_mark [MAX_CYCLES];
  int               row_run [MAX_CYCLES];
  logic [17:0]      row_q [MAX_CYCLES][3];
  logic [AUX_W-1:0] row_aux [MAX_CYCLES];
  logic             want_on [MAX_CYCLES], want_aux_on [MAX_CYCLES];
  logic [17:0]      want_q [MAX_CYCLES][3];
  logic [AUX_W-1:0] want_aux [MAX_CYCLES];

  `include "unit_check.svh"

  int run_samples [MAX_RUNS];
  int run_bad [MAX_RUNS];
  int run_aux [MAX_RUNS];
  int run_aux_bad [MAX_RUNS];
  int run_latency [MAX_RUNS];

  task automatic load(input string folder, input string expected, input int cycles);
    int fd;
    fd = $fopen({folder, "/cycles.in"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/cycles.in", folder);
    for (int c = 0; c < cycles; c++)
      if ($fscanf(fd, "%d %d %d %h %h %h %h\n", row_rst[c], row_mark[c], row_run[c], row_q[c][0], row_q[c][1],
                  row_q[c][2], row_aux[c]) != 7)
        $fatal(1, "cycles.in: bad line %0d", c + 1);
    $fclose(fd);
    fd = $fopen({folder, "/", expected}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/%s", folder, expected);
    for (int c = 0; c < cycles; c++)
      if ($fscanf(fd, "%d %d %h %h %h %h\n", want_on[c], want_aux_on[c], want_q[c][0], want_q[c][1], want_q[c][2],
                  want_aux[c]) != 6)
        $fatal(1, "%s: bad line %0d", expected, c + 1);
    $fclose(fd);
  endtask

  initial begin
    string            folder;
    string            expected;
    int               cycles;
    int               latency;
    int               package_latency;
    int               runs;
    int               run;
    logic [AUX_W-1:0] mark_aux;
    int               mark_cycle;
    int               mark_run;
    bit               waiting;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors= given");
    if (!$value$plusargs("expected=%s", expected)) $fatal(1, "no +expected= given");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles= given");
    if (!$value$plusargs("latency=%d", latency)) $fatal(1, "no +latency= given");
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles do not fit", cycles);
    load(folder, expected, cycles);

    // Compare the package figure with the expected latency
    package_latency = pc_pkg::HB_LATENCY;
    $display("halfband_odd: %0d cycles, latency %0d expected, %0d in pc_pkg", cycles, latency, package_latency);
    check(package_latency == latency, $sformatf("pc_pkg gives latency %0d, expected %0d", package_latency, latency));

    for (int r = 0; r < MAX_RUNS; r++) begin
      run_samples[r] = 0;
      run_bad[r]     = 0;
      run_aux[r]     = 0;
      run_aux_bad[r] = 0;
      run_latency[r] = -1;
    end
    runs    = 0;
    waiting = 1'b0;
    rst     = 1'b1;
    aux_in  = '0;
    for (int l = 0; l < 3; l++) q_in[l] = '0;

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);

      // Check the outputs of cycle c
      run = row_run[c - latency < 0 ? 0 : c - latency];
      if (want_on[c]) begin
        for (int l = 0; l < 3; l++) begin
          run_samples[run]++;
          if (qodd[l] !== $signed(want_q[c][l])) begin
            run_bad[run]++;
            failed++;
            if (shown < SHOW)
              $display("    cycle %0d lane %0d (run %0d, group %0d): got %0d, expected %0d", c, l, run, c - latency,
                       qodd[l], $signed(want_q[c][l]));
            shown++;
          end else begin
            passed++;
          end
        end
      end
      if (want_aux_on[c]) begin
        run_aux[run]++;
        if (aux_out !== want_aux[c]) begin
          run_aux_bad[run]++;
          failed++;
          if (shown < SHOW)
            $display("    cycle %0d: aux_out %h, expected %h", c, aux_out, want_aux[c]);
          shown++;
        end else begin
          passed++;
        end
      end

      // Time the side data of the first group of each run
      if (waiting && aux_out === mark_aux) begin
        waiting = 1'b0;
        run_latency[mark_run] = c - mark_cycle;
        check(c - mark_cycle == latency, $sformatf("run %0d: aux_out after %0d cycles, expected %0d", mark_run,
                                                   c - mark_cycle, latency));
      end else if (waiting && c - mark_cycle > latency + 8) begin
        waiting = 1'b0;
        check(1'b0, $sformatf("run %0d: the first group's aux_in never came out", mark_run));
      end

      // Drive cycle c
      rst    = row_rst[c];
      aux_in = row_aux[c];
      for (int l = 0; l < 3; l++) q_in[l] = row_q[c][l];
      if (row_mark[c]) begin
        check(!waiting, $sformatf("run %0d starts before the last one was timed", row_run[c]));
        waiting    = 1'b1;
        mark_aux   = row_aux[c];
        mark_cycle = c;
        mark_run   = row_run[c];
        if (row_run[c] + 1 > runs) runs = row_run[c] + 1;
      end

      if (c % 4096 == 4095) $display("  cycle %0d: %0d passed, %0d failed", c + 1, passed, failed);
    end
    check(!waiting, $sformatf("run %0d: the stream ended before its first aux_in came out", mark_run));

    for (int r = 0; r < runs; r++) begin
      $display("  run %0d: %0d samples, %0d differ, %0d aux words, %0d differ, latency %0d", r, run_samples[r],
               run_bad[r], run_aux[r], run_aux_bad[r], run_latency[r]);
      check(run_samples[r] > 0 && run_aux[r] > 0, $sformatf("run %0d: nothing compared", r));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
