// Peak cancellation stage unit testbench

`timescale 1ns / 1ps

module tb_pc_stage;

  import ifagg_pkg::*;

  localparam int TAPS        = 4 * ifagg_tables_pkg::L + 1;
  localparam int ADDR_W      = pc_pkg::PULSE_ADDR_W;
  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_FRAMES  = 1024;
  localparam int SHOW        = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = ~clk;

  logic [16:0]       threshold;
  comp_t             z_in [3];
  logic [2:0]        frame_start_in;
  logic              valid_in;
  logic              bank_swap_in;
  comp_t             z_out [3];
  logic [2:0]        frame_start_out;
  logic              valid_out;
  logic              bank_swap_out;
  logic [47:0]       energy;
  logic              energy_valid;
  logic [1:0]        overflow;
  logic              wr_en;
  logic [ADDR_W-1:0] wr_addr;
  logic [35:0]       wr_data;

  pc_stage dut (
    .clk             (clk),
    .rst             (rst),
    .threshold       (threshold),
    .z_in            (z_in),
    .frame_start_in  (frame_start_in),
    .valid_in        (valid_in),
    .bank_swap_in    (bank_swap_in),
    .z_out           (z_out),
    .frame_start_out (frame_start_out),
    .valid_out       (valid_out),
    .bank_swap_out   (bank_swap_out),
    .energy          (energy),
    .energy_valid    (energy_valid),
    .overflow        (overflow),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data)
  );

  // Vectors of one stream
  logic [2:0]  in_start [MAX_CYCLES];
  logic        in_swap [MAX_CYCLES];
  logic [16:0] in_threshold [MAX_CYCLES];
  logic [17:0] in_z [MAX_CYCLES][6];
  logic        in_wr [MAX_CYCLES];
  logic [8:0]  in_addr [MAX_CYCLES];
  logic [35:0] in_data [MAX_CYCLES];
  logic [2:0]  out_start [MAX_CYCLES];
  logic        out_swap [MAX_CYCLES];
  logic [17:0] out_z [MAX_CYCLES][6];
  logic [1:0]  out_dropped [MAX_CYCLES];
  int          energy_at [MAX_FRAMES];
  logic [47:0] energy_value [MAX_FRAMES];
  logic [35:0] first_bank [TAPS];

  int latency;
  int allocation;
  int energy_latency;
  bit preload = 1'b0;

  `include "unit_check.svh"

  task automatic load(input string base, input int cycles, input int frames);
    int fd;
    fd = $fopen({base, ".in"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.in", base);
    for (int t = 0; t < cycles; t++)
      if ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h\n", in_start[t], in_swap[t], in_threshold[t],
                  in_z[t][0], in_z[t][1], in_z[t][2], in_z[t][3], in_z[t][4], in_z[t][5], in_wr[t], in_addr[t],
                  in_data[t]) != 12)
        $fatal(1, "%s.in: bad line %0d", base, t + 1);
    $fclose(fd);
    fd = $fopen({base, ".out"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.out", base);
    for (int t = 0; t < cycles; t++)
      if ($fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", out_start[t], out_swap[t], out_z[t][0], out_z[t][1],
                  out_z[t][2], out_z[t][3], out_z[t][4], out_z[t][5], out_dropped[t]) != 9)
        $fatal(1, "%s.out: bad line %0d", base, t + 1);
    $fclose(fd);
    fd = $fopen({base, ".energy"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.energy", base);
    for (int f = 0; f < frames; f++)
      if ($fscanf(fd, "%d %h\n", energy_at[f], energy_value[f]) != 2) $fatal(1, "%s.energy: bad line %0d", base, f + 1);
    $fclose(fd);
    fd = $fopen({base, ".bank"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.bank", base);
    for (int j = 0; j < TAPS; j++)
      if ($fscanf(fd, "%h\n", first_bank[j]) != 1) $fatal(1, "%s.bank: bad line %0d", base, j + 1);
    $fclose(fd);
  endtask

  task automatic idle(input logic [16:0] value);
    threshold      = value;
    valid_in       = 1'b0;
    frame_start_in = '0;
    bank_swap_in   = 1'b0;
    wr_en          = 1'b0;
    wr_addr        = '0;
    wr_data        = '0;
    for (int l = 0; l < 3; l++) z_in[l] = '0;
  endtask

  // Outside the stream nothing may leave the stage
  task automatic expect_quiet(input string what);
    check(!valid_out && !bank_swap_out && overflow == 0 && !energy_valid,
          $sformatf("%s: output active outside the stream", what));
  endtask

  task automatic run_stream(input string base, input int cycles, input logic [16:0] first_threshold,
                            input int frames, input int stop_at, input bit written);
    int samples_bad;
    int samples_seen;
    int flags_bad;
    int dropped_bad;
    int dropped_total;
    int energy_next;
    int energy_bad;
    int total;

    load(base, cycles, frames);

    // Reset with the first threshold on the port, which the stage loads
    idle(first_threshold);

    // Hold a tap write to row 0 of bank 1 over the first reset edge, as a random power-up state
    // can. The builder never writes row 0, which must read as zero in every span.
    if (preload) begin
      force dut.wr_lane = 3'b111;
      force dut.wr_word = {2'b10, pc_pkg::PULSE_ROW_W'(0)};
      force dut.wr_word_data = {18'sd20000, -18'sd15000};
    end
    rst = 1'b1;
    @(negedge clk);
    if (preload) begin
      release dut.wr_lane;
      release dut.wr_word;
      release dut.wr_word_data;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Put the first bank in force before the stream, or leave bank 0 as the reset found it
    if (written) begin
      for (int j = 0; j < TAPS; j++) begin
        idle(17'($urandom));
        wr_en   = 1'b1;
        wr_addr = ADDR_W'(j);
        wr_data = first_bank[j];
        @(negedge clk);
        expect_quiet("bank write");
      end
      idle(first_threshold);
      bank_swap_in = 1'b1;
      @(negedge clk);
    end
    for (int j = 0; j < 80; j++) begin
      idle(17'($urandom));
      @(negedge clk);
      if (j > latency) expect_quiet("before the stream");
    end

    samples_bad   = 0;
    samples_seen  = 0;
    flags_bad     = 0;
    dropped_bad   = 0;
    dropped_total = 0;
    energy_next   = 0;
    energy_bad    = 0;
    total         = cycles + latency + energy_latency + 40;
    for (int i = 0; i < total; i++) begin
      int group;
      int cycle;

      if (i == stop_at) begin
        $display("    reset at cycle %0d with the pipeline full", i);
        break;
      end

      // Stream output of input cycle i - latency
      group = i - latency;
      if (group >= 0 && group < cycles) begin
        if (!valid_out || frame_start_out != out_start[group] || bank_swap_out != out_swap[group]) begin
          flags_bad++;
          if (shown < SHOW)
            $display("    cycle %0d: valid %0b start %b swap %0b, expected 1 %b %0b", group, valid_out,
                     frame_start_out, bank_swap_out, out_start[group], out_swap[group]);
          shown++;
        end
        for (int l = 0; l < 3; l++) begin
          samples_seen++;
          if (z_out[l].i != $signed(out_z[group][2 * l]) || z_out[l].q != $signed(out_z[group][2 * l + 1])) begin
            samples_bad++;
            if (shown < SHOW)
              $display("    n %0d: got (%0d, %0d), expected (%0d, %0d)", 3 * group + l, z_out[l].i, z_out[l].q,
                       $signed(out_z[group][2 * l]), $signed(out_z[group][2 * l + 1]));
            shown++;
          end
        end
      end else if (valid_out || bank_swap_out) begin
        flags_bad++;
        if (shown < SHOW) $display("    output valid %0d cycles after the stream ended", group - cycles + 1);
        shown++;
      end

      // Overflow of input cycle i - allocation
      cycle = i - allocation;
      if (int'(overflow) != ((cycle >= 0 && cycle < cycles) ? int'(out_dropped[cycle]) : 0)) begin
        dropped_bad++;
        if (shown < SHOW)
          $display("    cycle %0d: overflow %0d, expected %0d", cycle, overflow,
                   (cycle >= 0 && cycle < cycles) ? out_dropped[cycle] : 2'd0);
        shown++;
      end
      dropped_total += int'(overflow);

      // Frame energies at their closing cycle, nowhere else
      if (energy_next < frames && energy_at[energy_next] == i) begin
        if (!energy_valid || energy != energy_value[energy_next]) begin
          energy_bad++;
          if (shown < SHOW)
            $display("    frame %0d: energy %0d valid %0b, expected %0d", energy_next, energy, energy_valid,
                     energy_value[energy_next]);
          shown++;
        end
        energy_next++;
      end else if (energy_valid) begin
        energy_bad++;
        if (shown < SHOW) $display("    cycle %0d: energy %0d valid where none was due", i, energy);
        shown++;
      end

      // Drive input cycle i; the threshold port carries noise except at the swap
      if (i < cycles) begin
        threshold      = in_threshold[i];
        valid_in       = 1'b1;
        frame_start_in = in_start[i];
        bank_swap_in   = in_swap[i];
        for (int l = 0; l < 3; l++) begin
          z_in[l].i = in_z[i][2 * l];
          z_in[l].q = in_z[i][2 * l + 1];
        end
        wr_en   = in_wr[i];
        wr_addr = ADDR_W'(in_addr[i]);
        wr_data = in_data[i];
      end else begin
        idle(17'($urandom));
      end
      @(negedge clk);
      if (i % 1000 == 999)
        $display("    cycle %0d: %0d samples compared, %0d differ", i + 1, samples_seen, samples_bad);
    end

    check(samples_bad == 0, $sformatf("%s: %0d of %0d samples differ from the model", base, samples_bad, samples_seen));
    check(flags_bad == 0, $sformatf("%s: valid, frame start or swap wrong in %0d cycles", base, flags_bad));
    check(dropped_bad == 0, $sformatf("%s: overflow wrong in %0d cycles", base, dropped_bad));
    check(energy_bad == 0, $sformatf("%s: %0d frame energies wrong", base, energy_bad));
    if (stop_at < 0)
      check(energy_next == frames, $sformatf("%s: %0d of %0d frame energies due", base, energy_next, frames));
    if (samples_bad == 0) passed += samples_seen;
    if (energy_bad == 0) passed += energy_next;
    $display("    %0d samples, %0d frame energies and %0d dropped peaks checked", samples_seen, energy_next,
             dropped_total);
  endtask

  initial begin
    string folder;
    string base;
    int    fd;
    int    cycles;
    int    first_threshold;
    int    frames;
    int    stop_at;
    int    written;
    string line;
    int    count;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors= given");
    if (!$value$plusargs("latency=%d", latency)) $fatal(1, "no +latency= given");
    if (!$value$plusargs("allocation=%d", allocation)) $fatal(1, "no +allocation= given");
    if (!$value$plusargs("energy=%d", energy_latency)) $fatal(1, "no +energy= given");
    if ($test$plusargs("preload")) begin
      preload = 1'b1;
      $display("pc_stage: every reset starts with a tap write to row 0 of bank 1 pending");
    end
    $display("pc_stage: output %0d, overflow %0d, energy %0d cycles after their input", latency, allocation,
             energy_latency);

    fd = $fopen({folder, "/streams.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/streams.txt", folder);
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s %d %d %d %d %d", base, cycles, first_threshold, frames, stop_at, written) != 6)
        $fatal(1, "%s/streams.txt: bad line %s", folder, line);
      if (cycles > MAX_CYCLES || frames > MAX_FRAMES) $fatal(1, "%s: stream too long", base);
      $display("  stream %s: %0d cycles, threshold %0d%s", base, cycles, first_threshold,
               written != 0 ? "" : ", first bank not written after the reset");
      run_stream(base, cycles, 17'(first_threshold), frames, stop_at, written != 0);
      count++;
    end
    $fclose(fd);
    check(count > 0, "no streams");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
