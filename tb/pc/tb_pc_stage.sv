// Peak cancellation stage developer testbench

`timescale 1ns / 1ps

module tb_pc_stage;

  import ifagg_pkg::*;
  import pc_pkg::*;

  localparam int TAPS       = 4 * L + 1;
  localparam int MAX_GROUPS = 8192;
  localparam int SHOW       = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = ~clk;

  // DUT
  logic [16:0]              threshold;
  comp_t                    z_in [3];
  logic [2:0]               frame_start_in;
  logic                     valid_in;
  logic                     bank_swap_in;
  comp_t                    z_out [3];
  logic [2:0]               frame_start_out;
  logic                     valid_out;
  logic                     bank_swap_out;
  logic [47:0]              energy;
  logic                     energy_valid;
  logic [1:0]               overflow;
  logic                     wr_en;
  logic [PULSE_ADDR_W-1:0]  wr_addr;
  logic [35:0]              wr_data;

  pc_stage dut (.*);

  // Case data
  logic [2:0]  in_start [MAX_GROUPS];
  logic        in_valid [MAX_GROUPS];
  logic        in_swap [MAX_GROUPS];
  logic [17:0] in_i [MAX_GROUPS][3];
  logic [17:0] in_q [MAX_GROUPS][3];
  logic [17:0] out_i [MAX_GROUPS][3];
  logic [17:0] out_q [MAX_GROUPS][3];
  logic [47:0] frame_energy [MAX_GROUPS];
  logic [1:0]  dropped [MAX_GROUPS];
  logic [35:0] bank_word [2*TAPS];

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endtask

  function automatic string path(input string folder, input string name, input string suffix);
    return {folder, "/", name, suffix};
  endfunction

  task automatic load_case(input string folder, input string name, input int groups, input int outputs,
                           input int frames);
    int fd;
    int count;
    fd = $fopen(path(folder, name, ".in"), "r");
    if (fd == 0) $fatal(1, "cannot open %s", path(folder, name, ".in"));
    for (int t = 0; t < groups; t++) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", in_start[t], in_valid[t], in_swap[t],
                      in_i[t][0], in_q[t][0], in_i[t][1], in_q[t][1], in_i[t][2], in_q[t][2]);
      if (count != 9) $fatal(1, "%s.in: short line %0d", name, t);
    end
    $fclose(fd);

    fd = $fopen(path(folder, name, ".out"), "r");
    if (fd == 0) $fatal(1, "cannot open %s", path(folder, name, ".out"));
    for (int t = 0; t < outputs; t++) begin
      count = $fscanf(fd, "%h %h %h %h %h %h\n", out_i[t][0], out_q[t][0], out_i[t][1], out_q[t][1],
                      out_i[t][2], out_q[t][2]);
      if (count != 6) $fatal(1, "%s.out: short line %0d", name, t);
    end
    $fclose(fd);

    fd = $fopen(path(folder, name, ".energy"), "r");
    if (fd == 0) $fatal(1, "cannot open %s", path(folder, name, ".energy"));
    for (int f = 0; f < frames; f++)
      if ($fscanf(fd, "%h\n", frame_energy[f]) != 1) $fatal(1, "%s.energy: short", name);
    $fclose(fd);

    fd = $fopen(path(folder, name, ".overflow"), "r");
    if (fd == 0) $fatal(1, "cannot open %s", path(folder, name, ".overflow"));
    for (int t = 0; t < groups; t++)
      if ($fscanf(fd, "%h\n", dropped[t]) != 1) $fatal(1, "%s.overflow: short", name);
    $fclose(fd);

    fd = $fopen(path(folder, name, ".bank"), "r");
    if (fd == 0) $fatal(1, "cannot open %s", path(folder, name, ".bank"));
    for (int j = 0; j < 2 * TAPS; j++)
      if ($fscanf(fd, "%h\n", bank_word[j]) != 1) $fatal(1, "%s.bank: short", name);
    $fclose(fd);
  endtask

  task automatic idle_inputs();
    valid_in       = 1'b0;
    frame_start_in = '0;
    bank_swap_in   = 1'b0;
    wr_en          = 1'b0;
    wr_addr        = '0;
    wr_data        = '0;
    for (int l = 0; l < 3; l++) z_in[l] = '0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Write one pulse into the shadow bank through the builder port
  task automatic write_pulse(input int first);
    for (int j = 0; j < TAPS; j++) begin
      wr_en   = 1'b1;
      wr_addr = PULSE_ADDR_W'(j);
      wr_data = bank_word[first + j];
      next_cycle();
    end
    wr_en = 1'b0;
  endtask

  task automatic run_case(input string folder, input string name, input int groups, input int outputs,
                          input int limit, input int second_limit, input int frames, input int stop_at);
    int out_seen;
    int out_bad;
    int energy_seen;
    int energy_bad;
    int overflow_bad;
    int overflow_count;
    int first_valid;
    int total;
    int group;
    int dump;

    load_case(folder, name, groups, outputs, frames);
    $display("case %s: %0d groups, thresholds %0d and %0d", name, groups, limit, second_limit);

    // Reset, then put bank A in force and leave bank B in the shadow
    idle_inputs();
    threshold = 17'(limit);
    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;
    next_cycle();
    write_pulse(0);
    bank_swap_in = 1'b1;
    next_cycle();
    bank_swap_in = 1'b0;
    write_pulse(TAPS);
    repeat (64) next_cycle();

    // Stream, then zeros until the last group leaves
    out_seen       = 0;
    out_bad        = 0;
    energy_seen    = 0;
    energy_bad     = 0;
    overflow_bad   = 0;
    overflow_count = 0;
    first_valid    = -1;
    total          = groups + PC_LATENCY + PC_ENERGY_LATENCY + 8;
    dump           = 0;
    if ($test$plusargs("dump")) dump = $fopen(path(folder, name, ".got"), "w");
    for (int cycle = 0; cycle < total; cycle++) begin
      if (valid_out) begin
        if (first_valid < 0) first_valid = cycle;
        if (dump != 0)
          $fwrite(dump, "%0d %0d %0d %0d %0d %0d\n", $signed(z_out[0].i), $signed(z_out[0].q),
                  $signed(z_out[1].i), $signed(z_out[1].q), $signed(z_out[2].i), $signed(z_out[2].q));
        for (int l = 0; l < 3; l++) begin
          if (out_seen < outputs && (z_out[l].i != out_i[out_seen][l] || z_out[l].q != out_q[out_seen][l])) begin
            if (out_bad < SHOW)
              $display("  n %0d: got (%0d, %0d), expected (%0d, %0d)", 3 * out_seen + l,
                       $signed(z_out[l].i), $signed(z_out[l].q),
                       $signed(out_i[out_seen][l]), $signed(out_q[out_seen][l]));
            out_bad++;
          end
        end
        out_seen++;
      end

      if (energy_valid) begin
        if (energy_seen < frames && energy != frame_energy[energy_seen]) begin
          if (energy_bad < SHOW)
            $display("  frame %0d energy %0d, expected %0d", energy_seen, energy, frame_energy[energy_seen]);
          energy_bad++;
        end
        energy_seen++;
      end

      group = cycle - PC_ALLOCATION_LATENCY;
      overflow_count += int'(overflow);
      if (int'(overflow) != ((group >= 0 && group < groups) ? int'(dropped[group]) : 0)) begin
        if (overflow_bad < SHOW)
          $display("  group %0d: overflow %0d, expected %0d", group, overflow,
                   (group >= 0 && group < groups) ? dropped[group] : 2'd0);
        overflow_bad++;
      end

      if (cycle < groups) begin
        valid_in       = in_valid[cycle];
        frame_start_in = in_start[cycle];
        bank_swap_in   = in_swap[cycle];
        if (in_swap[cycle]) threshold = 17'(second_limit);
        for (int l = 0; l < 3; l++) begin
          z_in[l].i = in_i[cycle][l];
          z_in[l].q = in_q[cycle][l];
        end
      end else begin
        idle_inputs();
      end
      next_cycle();
      if (cycle % 2000 == 1999) $display("  cycle %0d, %0d groups out", cycle + 1, out_seen);
      if (cycle == stop_at) begin
        $display("  stopped at cycle %0d with the pipeline full", cycle);
        return;
      end
    end

    if (dump != 0) $fclose(dump);
    check(first_valid == PC_LATENCY, $sformatf("%s: latency %0d cycles, expected %0d", name, first_valid, PC_LATENCY));
    check(out_seen == groups, $sformatf("%s: %0d groups out of %0d", name, out_seen, groups));
    check(out_bad == 0, $sformatf("%s: %0d of %0d composite samples differ from the model", name, out_bad,
                                  3 * outputs));
    check(energy_seen == frames, $sformatf("%s: %0d frame energies, expected %0d", name, energy_seen, frames));
    check(energy_bad == 0, $sformatf("%s: %0d frame energies differ from the model", name, energy_bad));
    check(overflow_bad == 0, $sformatf("%s: %0d cycles with a wrong overflow count", name, overflow_bad));
    $display("  %s: %0d samples compared, %0d frame energies, %0d dropped peaks", name, 3 * outputs,
             energy_seen, overflow_count);
  endtask

  initial begin
    string folder;
    string name;
    int fd;
    int groups;
    int outputs;
    int limit;
    int second_limit;
    int frames;
    int cases;

    if (!$value$plusargs("vectors=%s", folder)) folder = "build/pc/vectors";
    fd = $fopen({folder, "/stage_cases.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/stage_cases.txt", folder);
    $display("pc_stage: latency %0d, allocation %0d, energy %0d cycles", PC_LATENCY, PC_ALLOCATION_LATENCY,
             PC_ENERGY_LATENCY);
    cases = 0;
    while ($fscanf(fd, "%s %d %d %d %d %d\n", name, groups, outputs, limit, second_limit, frames) == 6) begin
      // The first case is also cut short once, so that the next reset lands in mid-stream
      if (cases == 0) run_case(folder, name, groups, outputs, limit, second_limit, frames, groups / 2);
      run_case(folder, name, groups, outputs, limit, second_limit, frames, -1);
      cases++;
    end
    $fclose(fd);
    check(cases > 0, "no stage cases found");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
