// Unit testbench pass and fail counts

  int passed = 0;
  int failed = 0;
  int shown  = 0;

  // Count one check and show the first SHOW failures
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (shown < SHOW) $display("  FAIL %s", what);
      shown++;
    end
  endtask
