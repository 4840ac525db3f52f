// Link clock monitor testbench
`timescale 1ps / 1fs

module tb_link_monitor;

  localparam real FWD_HALF = 1.0e6 / 245.76 / 2.0;
  localparam real DP_HALF  = 1.0e6 / 81.92 / 2.0;
  localparam real DP_CYCLE = 2.0 * DP_HALF;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  // forwarded clock, which can stop, run at another rate or send runt pulses
  real  fwd_half = FWD_HALF;
  bit   fwd_on   = 1'b1;
  logic clk_fwd  = 1'b0;
  logic clk_dp   = 1'b0;
  logic rst_dp   = 1'b1;
  realtime last_fwd_edge = 0;

  initial forever begin
    #(fwd_half);
    if (fwd_on) begin
      clk_fwd = !clk_fwd;
      last_fwd_edge = $realtime;
    end
  end

  initial begin
    #(3210.0);
    forever #(DP_HALF) clk_dp = !clk_dp;
  end

  // the divider link_io builds ahead of the edge clock gate
  logic [3:0] divider = 4'd0;
  always @(posedge clk_fwd) divider <= divider + 4'd1;

  logic clock_present, clock_lost, clock_returned;

  link_monitor u_monitor (
    .fwd_div16      (divider[3]),
    .clk_dp         (clk_dp),
    .rst_dp         (rst_dp),
    .clock_present  (clock_present),
    .clock_lost     (clock_lost),
    .clock_returned (clock_returned)
  );

  int      lost_count = 0;
  int      returned_count = 0;
  realtime lost_time = 0;
  realtime returned_time = 0;

  // Outputs count only out of reset, since flops start at random.
  always @(posedge clk_dp) if (!rst_dp) begin
    if (clock_lost) begin
      lost_count++;
      lost_time = $realtime;
    end
    if (clock_returned) begin
      returned_count++;
      returned_time = $realtime;
    end
  end

  realtime start;
  real     cycles;

  initial begin
    $display("tb_link_monitor");
    repeat (5) @(posedge clk_dp);
    rst_dp = 1'b0;
    start = $realtime;

    // first presence after reset
    wait (returned_count == 1);
    cycles = (returned_time - start) / DP_CYCLE;
    check(returned_count == 1 && cycles > 1024.0 && cycles < 1040.0,
          $sformatf("clock present %.1f clk_dp cycles after reset", cycles));

    // stop the clock
    repeat (300) @(posedge clk_dp);
    fwd_on = 1'b0;
    start = $realtime;
    wait (lost_count == 1);
    cycles = (lost_time - last_fwd_edge) / DP_CYCLE;
    check(lost_count == 1 && cycles >= 16.0 && cycles <= 20.0,
          $sformatf("loss declared %.1f clk_dp cycles after the last forwarded edge", cycles));

    // return with runt pulses first
    repeat (500) @(posedge clk_dp);
    fwd_half = 300.0;
    fwd_on = 1'b1;
    #(20.0e3);
    fwd_half = FWD_HALF;
    start = $realtime;
    wait (returned_count == 2);
    cycles = (returned_time - start) / DP_CYCLE;
    check(returned_count == 2 && cycles > 1000.0 && cycles < 1060.0,
          $sformatf("return declared %.1f clk_dp cycles after a return with runt pulses", cycles));

    // a gap below the timeout is no loss
    repeat (300) @(posedge clk_dp);
    fwd_on = 1'b0;
    #(8.0 * DP_CYCLE);
    fwd_on = 1'b1;
    repeat (100) @(posedge clk_dp);
    check(lost_count == 1 && clock_present, "a stop of 8 clk_dp cycles is not a loss");

    // stop, then return at the wrong rate, which must not count as a return
    fwd_on = 1'b0;
    wait (!clock_present);
    repeat (50) @(posedge clk_dp);
    fwd_half = FWD_HALF * 1.25;
    fwd_on = 1'b1;
    repeat (5000) @(posedge clk_dp);
    check(!clock_present && returned_count == 2, "a clock 20% slow is not taken as returned");
    fwd_half = FWD_HALF;
    wait (returned_count == 3);
    repeat (2) @(posedge clk_dp);
    check(clock_present, "returned once the rate is right");

    // datapath reset in mid-run, and the first cycle after it
    repeat (100) @(posedge clk_dp);
    rst_dp = 1'b1;
    repeat (10) @(posedge clk_dp);
    check(!clock_present && !clock_lost, "reset clears presence without a loss pulse");
    @(negedge clk_dp);
    rst_dp = 1'b0;
    @(posedge clk_dp);
    #1;
    check(!clock_present && !clock_lost && !clock_returned, "first cycle after reset is quiet");
    start = $realtime;
    wait (returned_count == 4);
    cycles = (returned_time - start) / DP_CYCLE;
    check(cycles > 1024.0 && cycles < 1040.0,
          $sformatf("present again %.1f clk_dp cycles after the reset", cycles));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
