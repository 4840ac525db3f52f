// Pulse builder unit testbench

`timescale 1ns / 1ps

module tb_pulse_builder;

  localparam int TAPS           = 4 * ifagg_tables_pkg::L + 1;
  localparam int ADDR_W         = pc_pkg::PULSE_ADDR_W;
  localparam int SLOTS          = 52;
  localparam int CONFIG_LATENCY = 2;
  localparam int GUARD          = 1024;
  localparam int SHOW           = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = ~clk;

  logic              build_start;
  logic [5:0]        slot_index;
  logic              slot_enable;
  logic signed [5:0] slot_bin;
  logic [30:0]       slot_target;
  logic              bank_swap;
  logic              wr_en;
  logic [ADDR_W-1:0] wr_addr;
  logic [35:0]       wr_data;
  logic              bank_ready;
  logic              busy;

  pulse_builder #(.CONFIG_LATENCY(CONFIG_LATENCY)) dut (
    .clk         (clk),
    .rst         (rst),
    .build_start (build_start),
    .slot_index  (slot_index),
    .slot_enable (slot_enable),
    .slot_bin    (slot_bin),
    .slot_target (slot_target),
    .bank_swap   (bank_swap),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .bank_ready  (bank_ready),
    .busy        (busy)
  );

  // Shadow configuration read with a fixed latency
  logic        shadow_enable [SLOTS];
  logic [5:0]  shadow_bin [SLOTS];
  logic [30:0] shadow_target [SLOTS];
  logic        read_enable [CONFIG_LATENCY];
  logic [5:0]  read_bin [CONFIG_LATENCY];
  logic [30:0] read_target [CONFIG_LATENCY];

  always_ff @(posedge clk) begin
    read_enable[0] <= slot_index < SLOTS ? shadow_enable[slot_index] : 1'b0;
    read_bin[0]    <= slot_index < SLOTS ? shadow_bin[slot_index] : 6'd0;
    read_target[0] <= slot_index < SLOTS ? shadow_target[slot_index] : 31'd0;
    for (int j = 1; j < CONFIG_LATENCY; j++) begin
      read_enable[j] <= read_enable[j - 1];
      read_bin[j]    <= read_bin[j - 1];
      read_target[j] <= read_target[j - 1];
    end
  end

  assign slot_enable = read_enable[CONFIG_LATENCY - 1];
  assign slot_bin    = read_bin[CONFIG_LATENCY - 1];
  assign slot_target = read_target[CONFIG_LATENCY - 1];

  // Record the writes of every build
  logic [35:0] written [TAPS];
  bit          seen [TAPS];
  int          last_swap;
  int          now;
  int          early_writes;
  int          bad_addresses;

  always_ff @(posedge clk) begin
    now <= now + 1;
    if (bank_swap) last_swap <= now;
    if (wr_en) begin
      if (int'(wr_addr) >= TAPS) bad_addresses <= bad_addresses + 1;
      else begin
        written[wr_addr] <= wr_data;
        seen[wr_addr]    <= 1'b1;
      end
      if (last_swap >= 0 && now - last_swap < GUARD) early_writes <= early_writes + 1;
    end
  end

  `include "unit_check.svh"

  int limit;
  int fastest = 1 << 30;
  int slowest = 0;

  task automatic load(input string base, output logic [35:0] bank [TAPS]);
    int fd;
    logic [7:0] enable;
    fd = $fopen({base, ".slots"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.slots", base);
    for (int s = 0; s < SLOTS; s++) begin
      if ($fscanf(fd, "%h %h %h\n", enable, shadow_bin[s], shadow_target[s]) != 3)
        $fatal(1, "%s.slots: bad line %0d", base, s + 1);
      shadow_enable[s] = enable[0];
    end
    $fclose(fd);
    fd = $fopen({base, ".bank"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.bank", base);
    for (int j = 0; j < TAPS; j++)
      if ($fscanf(fd, "%h\n", bank[j]) != 1) $fatal(1, "%s.bank: bad line %0d", base, j + 1);
    $fclose(fd);
  endtask

  // Start a build; abort_after > 0 returns early with the build still running
  task automatic build(input string base, input logic [35:0] bank [TAPS], input int abort_after);
    int cycles;
    int differ;
    int missing;

    for (int j = 0; j < TAPS; j++) seen[j] = 1'b0;
    build_start = 1'b1;
    @(negedge clk);
    build_start = 1'b0;
    cycles = 1;
    check(busy && !bank_ready, $sformatf("%s: busy %0b, ready %0b after the start", base, busy, bank_ready));
    while (!bank_ready && cycles < 4 * limit) begin
      if (abort_after > 0 && cycles == abort_after) return;
      @(negedge clk);
      cycles++;
    end
    check(bank_ready && !busy, $sformatf("%s: no bank after %0d cycles", base, cycles));
    check(cycles <= limit, $sformatf("%s: build took %0d cycles, limit %0d", base, cycles, limit));
    if (cycles < fastest) fastest = cycles;
    if (cycles > slowest) slowest = cycles;

    differ  = 0;
    missing = 0;
    for (int j = 0; j < TAPS; j++) begin
      if (!seen[j]) missing++;
      else if (written[j] != bank[j]) begin
        differ++;
        if (shown < SHOW)
          $display("    h %0d: got (%0d, %0d), expected (%0d, %0d)", j - TAPS / 2, $signed(written[j][35:18]),
                   $signed(written[j][17:0]), $signed(bank[j][35:18]), $signed(bank[j][17:0]));
        shown++;
      end
    end
    check(missing == 0, $sformatf("%s: %0d taps never written", base, missing));
    check(differ == 0, $sformatf("%s: %0d taps differ from the model", base, differ));
    if (differ == 0 && missing == 0) passed += TAPS;
    $display("    %s: %0d cycles, %0d taps differ, %0d missing", base, cycles, differ, missing);
  endtask

  initial begin
    string       folder;
    string       names [$];
    string       base;
    logic [35:0] bank [TAPS];
    logic [35:0] other [TAPS];
    int          fd;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors= given");
    if (!$value$plusargs("limit=%d", limit)) $fatal(1, "no +limit= given");
    fd = $fopen({folder, "/configs.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/configs.txt", folder);
    while ($fscanf(fd, "%s\n", base) == 1) names.push_back(base);
    $fclose(fd);
    if (names.size() < 2) $fatal(1, "need at least two configurations");

    now           = 0;
    last_swap     = -1;
    early_writes  = 0;
    bad_addresses = 0;
    build_start   = 1'b0;
    bank_swap     = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(!busy && !bank_ready, "busy or ready out of reset");

    // Every configuration from idle
    foreach (names[i]) begin
      $display("  build %s", names[i]);
      load(names[i], bank);
      build(names[i], bank, 0);
    end

    // A swap clears ready; a build right after it must hold its writes for the guard
    $display("  swap, then build %s at once", names[0]);
    bank_swap = 1'b1;
    @(negedge clk);
    bank_swap = 1'b0;
    check(!bank_ready, "ready still set after a swap");
    load(names[0], bank);
    build(names[0], bank, 0);

    // A restart in mid-build with another configuration
    $display("  restart %s with %s", names[1], names[2]);
    load(names[1], other);
    build(names[1], other, 1500);
    load(names[2], bank);
    build(names[2], bank, 0);

    check(early_writes == 0, $sformatf("%0d writes within %0d cycles of a swap", early_writes, GUARD));
    check(bad_addresses == 0, $sformatf("%0d writes beyond the bank", bad_addresses));
    $display("pulse_builder: builds took %0d to %0d cycles, limit %0d", fastest, slowest, limit);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
