// Pulse builder developer testbench

`timescale 1ns / 1ps

module tb_pulse_builder;

  import pc_pkg::*;

  localparam int TAPS           = 4 * L + 1;
  localparam int SLOTS          = ifagg_pkg::SLOTS;
  localparam int CONFIG_LATENCY = 2;
  localparam int SWAP_GUARD     = 1024;
  localparam int BUILD_LIMIT    = 7466;
  localparam int SHOW           = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = ~clk;

  // DUT
  logic                    build_start;
  logic [5:0]              slot_index;
  logic                    slot_enable;
  logic signed [5:0]       slot_bin;
  logic [30:0]             slot_target;
  logic                    bank_swap;
  logic                    wr_en;
  logic [PULSE_ADDR_W-1:0] wr_addr;
  logic [35:0]             wr_data;
  logic                    bank_ready;
  logic                    busy;

  pulse_builder #(
    .CONFIG_LATENCY (CONFIG_LATENCY),
    .SWAP_GUARD     (SWAP_GUARD)
  ) dut (.*);

  // Shadow configuration with the register file's read latency
  logic        config_enable [SLOTS];
  logic [5:0]  config_bin [SLOTS];
  logic [30:0] config_target [SLOTS];
  logic [5:0]  index_pipe [CONFIG_LATENCY];

  always_ff @(posedge clk) begin
    index_pipe[0] <= slot_index;
    for (int j = 1; j < CONFIG_LATENCY; j++) index_pipe[j] <= index_pipe[j-1];
  end

  always_comb begin
    logic [5:0] index;
    index       = index_pipe[CONFIG_LATENCY-1];
    slot_enable = index < SLOTS ? config_enable[index] : 1'b0;
    slot_bin    = index < SLOTS ? config_bin[index] : '0;
    slot_target = index < SLOTS ? config_target[index] : '0;
  end

  // Expected bank and what was written
  logic [35:0] expected [TAPS];
  logic [35:0] written [TAPS];
  int          writes [TAPS];
  int          first_write;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      written[wr_addr] <= wr_data;
      writes[wr_addr]  <= writes[wr_addr] + 1;
      if (first_write < 0) first_write <= cycle;
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic load_case(input string folder, input string name);
    int fd;
    int enable;
    fd = $fopen({folder, "/", name, ".config"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.config", name);
    for (int s = 0; s < SLOTS; s++) begin
      if ($fscanf(fd, "%d %h %h\n", enable, config_bin[s], config_target[s]) != 3)
        $fatal(1, "%s.config: short line %0d", name, s);
      config_enable[s] = enable != 0;
    end
    $fclose(fd);
    fd = $fopen({folder, "/", name, ".pulse"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.pulse", name);
    for (int j = 0; j < TAPS; j++)
      if ($fscanf(fd, "%h\n", expected[j]) != 1) $fatal(1, "%s.pulse: short", name);
    $fclose(fd);
  endtask

  // Build, with an optional swap or restart part way through
  task automatic run_case(input string name, input int swap_at, input int restart_at);
    int start;
    int took;
    int bad;
    int missing;
    int last_swap;

    for (int j = 0; j < TAPS; j++) writes[j] = 0;
    first_write = -1;
    last_swap   = -SWAP_GUARD;
    build_start = 1'b1;
    start       = cycle;
    next_cycle();
    build_start = 1'b0;
    took = 0;
    while (!bank_ready && took < 3 * BUILD_LIMIT) begin
      if (took == swap_at) begin
        bank_swap = 1'b1;
        last_swap = cycle;
      end
      if (took == restart_at) begin
        build_start = 1'b1;
        start       = cycle;
        for (int j = 0; j < TAPS; j++) writes[j] = 0;
      end
      next_cycle();
      bank_swap   = 1'b0;
      build_start = 1'b0;
      took++;
    end
    took = cycle - start;

    bad = 0;
    missing = 0;
    for (int j = 0; j < TAPS; j++) begin
      if (writes[j] != 1) missing++;
      else if (written[j] != expected[j]) begin
        if (bad < SHOW)
          $display("  h %0d: got (%0d, %0d), expected (%0d, %0d)", j - 2 * L,
                   $signed(written[j][35:18]), $signed(written[j][17:0]),
                   $signed(expected[j][35:18]), $signed(expected[j][17:0]));
        bad++;
      end
    end
    check(bank_ready, $sformatf("%s: bank_ready raised", name));
    check(missing == 0, $sformatf("%s: %0d taps not written exactly once", name, missing));
    check(bad == 0, $sformatf("%s: %0d taps differ from the model", name, bad));
    check(took < BUILD_LIMIT, $sformatf("%s: build took %0d cycles, limit %0d", name, took, BUILD_LIMIT));
    check(first_write - last_swap >= SWAP_GUARD,
          $sformatf("%s: first write %0d cycles after a swap", name, first_write - last_swap));
    $display("  %s: %0d cycles, %0d taps checked", name, took, TAPS - missing);

    // A swap takes the bank out of the ready state
    bank_swap = 1'b1;
    next_cycle();
    bank_swap = 1'b0;
    check(!bank_ready, $sformatf("%s: bank_ready cleared by the swap", name));
    repeat (SWAP_GUARD) next_cycle();
  endtask

  initial begin
    string folder;
    string name;
    int fd;
    int cases;

    build_start = 1'b0;
    bank_swap   = 1'b0;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/pc/vectors";
    repeat (4) next_cycle();
    rst = 1'b0;
    repeat (2) next_cycle();

    fd = $fopen({folder, "/builder_cases.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/builder_cases.txt", folder);
    cases = 0;
    while ($fscanf(fd, "%s\n", name) == 1) begin
      load_case(folder, name);
      $display("case %s", name);
      run_case(name, -1, -1);
      cases++;
    end
    $fclose(fd);

    // Repeat the last case with a swap during the build and with a restart
    $display("case %s with a swap during the build", name);
    run_case(name, 2700, -1);
    $display("case %s restarted during the build", name);
    run_case(name, -1, 2500);

    check(cases > 0, "no builder cases found");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
