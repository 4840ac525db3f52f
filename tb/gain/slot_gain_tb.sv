// Slot gain developer testbench

module slot_gain_tb
  import ifagg_pkg::*;
#(
  parameter int SLOTS_ACTIVE = 48
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.1 clk = !clk;

  // DUT ports
  slot_word_t        in_word;
  logic              in_valid, dp_start, hold;
  logic              manual_gain, feedback_enable;
  logic [2:0]        block_length;
  logic [GAIN_W-1:0] gain_min, gain_max;
  logic [31:0]       fb_budget;
  logic [5:0]        fb_config;
  logic [SLOTS-1:0]  slot_enable, update_enable;
  logic [5:0]        target_slot;
  logic [30:0]       slot_target;
  logic              gain_write;
  logic [5:0]        gain_write_slot;
  logic [GAIN_W-1:0] gain_write_value;
  logic              gain_commit;
  logic              readback_request;
  logic [5:0]        readback_slot;
  logic              readback_valid;
  logic [GAIN_W-1:0] readback_gain;
  logic              readback_backed_off;
  logic [31:0]       readback_power;
  logic [47:0]       energy [2];
  logic [1:0]        energy_valid;
  bin_t              x [WORD_SAMPLES];
  logic [3:0]        word;
  logic              period_last, period_odd, valid;
  logic              block_end, gain_apply;
  logic              update_restart;
  logic              gains_valid;
  logic [31:0]       backoff_events;
  logic [31:0]       window_energy;
  logic              controller_late, feedback_late, sequence_error;

  // no commits here, so updates use the enables in force
  assign update_enable = slot_enable;

  slot_gain #(
    .SLOTS_ACTIVE (SLOTS_ACTIVE)
  ) dut (.*);

  // slot targets, read two cycles after the address
  logic [30:0] targets [SLOTS];
  logic [30:0] target_pipe;

  always_ff @(posedge clk) begin
    target_pipe <= targets[target_slot];
    slot_target <= target_pipe;
  end

  // results
  int passed = 0;
  int failed = 0;
  int output_file, readback_file;
  int words_seen = 0;
  int readbacks_seen = 0;

  task automatic fail(string what);
    failed++;
    if (failed <= 20) $display("FAIL %0t: %s", $time, what);
  endtask

  // Every word leaves six cycles after it enters: taken at clock edge c, it
  // is on the outputs after edge c + 5, seen at the falling edge after it.
  int cycle = 0;
  int entered [$];

  // words driven after the vectors to probe the word order check are not compared
  bit order_probe = 1'b0;
  int sequence_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && in_valid && !order_probe) entered.push_back(cycle);
    if (!rst && sequence_error && !order_probe) sequence_cycles++;
  end

  always @(negedge clk)
    if (!rst && valid && !order_probe) begin
      if (entered.size() == 0 || cycle - entered[0] != 5)
        fail($sformatf("output word %0d after %0d cycles", words_seen,
                       entered.size() == 0 ? -1 : cycle - entered[0] + 1));
      if (entered.size() != 0) void'(entered.pop_front());
    end

  // compare every output word with the reference
  always @(negedge clk) begin
    if (!rst && valid && !order_probe) begin
      int n;
      logic [31:0] expected [18];
      logic ok;
      n = $fscanf(output_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                  expected[0], expected[1], expected[2], expected[3], expected[4], expected[5],
                  expected[6], expected[7], expected[8], expected[9], expected[10],
                  expected[11], expected[12], expected[13], expected[14], expected[15],
                  expected[16], expected[17]);
      if (n != 18) begin
        fail($sformatf("output word %0d has no expected line", words_seen));
      end else begin
        ok = word == expected[0][3:0] && period_last == expected[1][0]
             && period_odd == expected[2][0] && gains_valid == expected[3][0]
             && block_end == expected[4][0] && gain_apply == expected[5][0];
        for (int v = 0; v < WORD_SAMPLES; v++)
          ok = ok && x[v].i == expected[6 + 2 * v][15:0] && x[v].q == expected[7 + 2 * v][15:0];
        if (ok) begin
          passed++;
        end else begin
          fail($sformatf("output word %0d: word %0d last %0d odd %0d gains_valid %0d block_end %0d gain_apply %0d, expected %0d %0d %0d %0d %0d %0d",
                         words_seen, word, period_last, period_odd, gains_valid, block_end,
                         gain_apply, expected[0], expected[1], expected[2], expected[3],
                         expected[4], expected[5]));
          for (int v = 0; v < WORD_SAMPLES; v++)
            if (x[v].i != expected[6 + 2 * v][15:0] || x[v].q != expected[7 + 2 * v][15:0])
              $display("     lane %0d: got %0d %0d, expected %0d %0d", v, x[v].i, x[v].q,
                       $signed(expected[6 + 2 * v][15:0]), $signed(expected[7 + 2 * v][15:0]));
        end
      end
      words_seen++;
      if (words_seen % 20000 == 0)
        $display("slot_gain_tb: %0d words compared, %0d failed", words_seen, failed);
    end

    if (!rst && !valid && (block_end || gain_apply))
      fail("block_end or gain_apply outside an output word");

    if (!rst && readback_valid) begin
      int n;
      logic [31:0] slot, gain, backed_off, power;
      n = $fscanf(readback_file, "%h %h %h %h\n", slot, gain, backed_off, power);
      if (n != 4)
        fail("read-back without an expected line");
      else if (readback_gain == gain[GAIN_W-1:0] && readback_backed_off == backed_off[0]
               && readback_power == power)
        passed++;
      else
        fail($sformatf("read-back of slot %0d: gain %0d backed off %0d power %0d, expected %0d %0d %0d",
                       slot, readback_gain, readback_backed_off, readback_power, gain,
                       backed_off, power));
      readbacks_seen++;
    end
  end

  // The lanes' block memories have no collision logic: no read whose data is
  // used may meet a write to the same address.
  int collisions = 0;

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit_check
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_check
      localparam int V = 2 * unit + lane;
      always @(posedge clk) begin
        logic       used, write;
        logic [6:0] write_address;
        used = (dut.scan_reading && dut.scan_lane == V)
               || (dut.fetch_grant && dut.controller_lane == V)
               || (dut.power_grant && dut.power_location[2:0] == V);
        write = dut.g_unit[unit].unit_inst.g_lane[lane].lane_inst.block_write
                || dut.g_unit[unit].unit_inst.g_lane[lane].lane_inst.s6_last;
        write_address = dut.g_unit[unit].unit_inst.g_lane[lane].lane_inst.write_address;
        if (!rst && used && write && write_address == dut.block_read_address) begin
          collisions++;
          fail($sformatf("lane %0d reads and writes block memory address %0h together",
                         V, write_address));
        end
      end
    end
  end

  // At every instant, compare the thresholds in force with the reference,
  // reading them straight from the lanes' block memories.
  int threshold_file;
  int instants_seen = 0;
  logic [35:0] memory_word [SLOTS];

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit_read
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_read
      for (genvar w = 0; w < SLOT_WORDS; w++) begin : g_word_read
        if (6 * w + 2 * unit + lane < SLOTS) begin : g_slot
          assign memory_word[6 * w + 2 * unit + lane] =
            dut.g_unit[unit].unit_inst.g_lane[lane].lane_inst.block_memory[
              {2'b01, dut.bank[6 * w + 2 * unit + lane], 4'(w)}];
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst && gain_apply) begin
      int n;
      logic [31:0] expected;
      logic ok;
      ok = 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        n = $fscanf(threshold_file, "%h", expected);
        if (n != 1) begin
          ok = 1'b0;
        end else if (!expected[31] && memory_word[s][29:0] != expected[29:0]) begin
          ok = 1'b0;
          $display("     slot %0d threshold %0d, expected %0d", s, memory_word[s][29:0],
                   expected[29:0]);
        end
      end
      if (ok) passed++;
      else fail($sformatf("thresholds at instant %0d", instants_seen));
      instants_seen++;
    end
  end

  // controller run time, in clock cycles
  int run_cycles = 0;
  int run_longest = 0;

  always @(posedge clk) begin
    if (dut.controller_busy) begin
      run_cycles++;
    end else if (run_cycles != 0) begin
      if (run_cycles > run_longest) run_longest = run_cycles;
      run_cycles = 0;
    end
  end

  // With +restart_step, restart every update run in mid-run, each restart that many cycles
  // later after its start than the one before, as long as the restart leaves the run the
  // 699 periods of the latest one that dp_control asks for. The enables and targets do not
  // change, so every update must come out as without the restarts.
  int restart_step = 0;
  int restart_delay = 0;
  int restart_wait = -1;
  int restarts = 0;
  int restarts_busy = 0;

  initial begin
    update_restart = 1'b0;
    if (!$value$plusargs("restart_step=%d", restart_step)) restart_step = 0;
  end

  always @(negedge clk) begin
    update_restart = 1'b0;
    if (!rst && restart_step != 0) begin
      if (dut.run_start) begin
        restart_wait = restart_delay;
      end else if (restart_wait > 0) begin
        restart_wait--;
      end else if (restart_wait == 0) begin
        restart_wait = -1;
        if (dut.update_pending && dut.instant_pending && dut.instant_count >= 11'd700) begin
          update_restart = 1'b1;
          restarts++;
          if (dut.controller_busy) restarts_busy++;
          restart_delay = (restart_delay + restart_step) % 1500;
        end
      end
    end
  end

  // drive the stimulus on the falling edge
  initial begin
    string vectors;
    int config_file, stimulus_file, end_file, n;
    logic [63:0] value;
    logic [31:0] f [30];
    logic [31:0] expected_events;
    int cycles = 0;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "slot_gain_tb: +vectors=<folder> missing");
    config_file   = $fopen({vectors, "/config.txt"}, "r");
    stimulus_file = $fopen({vectors, "/stimulus.txt"}, "r");
    output_file   = $fopen({vectors, "/expected_output.txt"}, "r");
    readback_file = $fopen({vectors, "/expected_readback.txt"}, "r");
    end_file      = $fopen({vectors, "/expected_end.txt"}, "r");
    threshold_file = $fopen({vectors, "/expected_thresholds.txt"}, "r");
    if (config_file == 0 || stimulus_file == 0 || output_file == 0 || readback_file == 0
        || end_file == 0 || threshold_file == 0)
      $fatal(1, "slot_gain_tb: cannot open the files in %s", vectors);

    n = $fscanf(config_file, "%h\n", value); block_length = value[2:0];
    n += $fscanf(config_file, "%h\n", value); gain_min = value[GAIN_W-1:0];
    n += $fscanf(config_file, "%h\n", value); gain_max = value[GAIN_W-1:0];
    n += $fscanf(config_file, "%h\n", value); fb_budget = value[31:0];
    n += $fscanf(config_file, "%h\n", value); fb_config = value[5:0];
    n += $fscanf(config_file, "%h\n", value); slot_enable = value[SLOTS-1:0];
    for (int s = 0; s < SLOTS; s++) begin
      n += $fscanf(config_file, "%h\n", value);
      targets[s] = value[30:0];
    end
    if (n != 6 + SLOTS) $fatal(1, "slot_gain_tb: config.txt is short");
    n = $fscanf(end_file, "%h\n", expected_events);
    if (n != 1) $fatal(1, "slot_gain_tb: expected_end.txt is empty");

    in_valid = 0; in_word = '0; dp_start = 0; hold = 0; manual_gain = 0; feedback_enable = 1;
    gain_write = 0; gain_write_slot = 0; gain_write_value = 0; gain_commit = 0;
    readback_request = 0; readback_slot = 0;
    energy[0] = 0; energy[1] = 0; energy_valid = 0;

    repeat (4) @(negedge clk);
    rst = 0;
    $display("slot_gain_tb: running %s with %0d active slots", vectors, SLOTS_ACTIVE);

    forever begin
      @(negedge clk);
      n = $fscanf(stimulus_file,
                  "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                  f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12],
                  f[13], f[14], f[15], f[16], f[17], f[18], f[19], f[20], f[21], f[22], f[23],
                  f[24], f[25], f[26], f[27], f[28], f[29]);
      if (n != 30) break;
      in_valid              = f[0][0];
      dp_start              = f[1][0];
      hold                  = f[2][0];
      in_word.period_start  = f[3][0];
      in_word.bad           = f[4][0];
      in_word.word          = f[5][3:0];
      manual_gain           = f[6][0];
      feedback_enable       = f[7][0];
      gain_write            = f[8][0];
      gain_write_slot       = f[9][5:0];
      gain_write_value      = f[10][GAIN_W-1:0];
      gain_commit           = f[11][0];
      readback_request      = f[12][0];
      readback_slot         = f[13][5:0];
      energy_valid[0]       = f[14][0];
      energy[0]             = 48'(f[15]);
      energy_valid[1]       = f[16][0];
      energy[1]             = 48'(f[17]);
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        in_word.sample[v].i = f[18 + 2 * v][11:0];
        in_word.sample[v].q = f[19 + 2 * v][11:0];
      end
      cycles++;
    end

    in_valid = 0; dp_start = 0; gain_write = 0; gain_commit = 0; readback_request = 0;
    energy_valid = 0;
    repeat (40) @(negedge clk);

    // leftovers and status
    begin
      string extra;
      if ($fgets(extra, output_file) != 0)
        fail($sformatf("fewer output words than expected (%0d seen)", words_seen));
      else
        passed++;
    end
    begin
      logic [31:0] extra;
      if ($fscanf(threshold_file, "%h", extra) == 1)
        fail($sformatf("fewer instants than expected (%0d seen)", instants_seen));
      else
        passed++;
    end
    if (backoff_events == expected_events) passed++;
    else fail($sformatf("backoff events %0d, expected %0d", backoff_events, expected_events));
    if (!controller_late && !feedback_late && sequence_cycles == 0) passed++;
    else fail($sformatf("status: controller_late %0d feedback_late %0d sequence_error in %0d cycles",
                        controller_late, feedback_late, sequence_cycles));

    // Drive words 0 to 2, 5, 6 and 2 after a dp_start. Each word out of order must raise the
    // flag for one cycle, so that its ERROR bit can rise again after a write-back.
    begin
      int       order [6] = '{0, 1, 2, 5, 6, 2};
      bit [5:0] seen;
      order_probe = 1'b1;
      @(negedge clk);
      dp_start = 1;
      @(negedge clk);
      dp_start = 0;
      repeat (4) @(negedge clk);
      foreach (order[k]) begin
        in_word              = '0;
        in_word.word         = 4'(order[k]);
        in_word.period_start = order[k] == 0;
        in_valid             = 1;
        @(negedge clk);
        in_valid = 0;
        // the flag follows the input register, two edges after the word is driven
        @(negedge clk);
        seen[k] = sequence_error;
        @(negedge clk);
        if (sequence_error) fail($sformatf("word order flag still high two cycles after word %0d of the probe", k));
      end
      if (seen == 6'b101000) passed++;
      else fail($sformatf("word order flag after the probe words 0 1 2 5 6 2: %b, expected 000101",
                          {<<{seen}}));
      repeat (10) @(negedge clk);
      order_probe = 1'b0;
    end

    $display("slot_gain_tb: %0d cycles, %0d words, %0d read-backs, %0d threshold checks, longest controller run %0d cycles",
             cycles, words_seen, readbacks_seen, instants_seen, run_longest);
    $display("slot_gain_tb: backoff events %0d, controller_late %0d, feedback_late %0d, sequence_error %0d, memory collisions %0d",
             backoff_events, controller_late, feedback_late, sequence_error, collisions);
    if (restart_step != 0) begin
      $display("slot_gain_tb: %0d restarts, %0d of them with the controller busy", restarts,
               restarts_busy);
      if (restarts_busy != 0) passed++;
      else fail("no restart came during a controller run");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
