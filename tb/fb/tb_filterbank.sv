// Filterbank developer testbench

module tb_filterbank;
  import ifagg_pkg::*;

  localparam int MAX_PERIODS = 128;
  localparam int WORD_SLOTS  = SLOT_WORDS * WORD_SAMPLES;

  // Cycles from word 0 of period 0 at the input to composite sample 0 at the output
  localparam int LATENCY = 48;

  logic clk_dp;
  logic rst_dp;

  initial begin
    clk_dp = 1'b0;
    rst_dp = 1'b1;
  end

  always #6.1 clk_dp = ~clk_dp;

  bin_t                  bin_x [WORD_SAMPLES];
  logic [3:0]            bin_word;
  logic                  bin_period_last;
  logic                  bin_period_odd;
  logic                  bin_valid;
  logic [SLOTS-1:0]      slot_enable;
  logic [SLOTS-1:0][5:0] slot_bin;
  logic                  comp_valid;
  comp_t                 comp_z [COMP_LANES];
  logic [COMP_LANES-1:0] comp_frame_start;

  filterbank dut (
    .clk_dp           (clk_dp),
    .rst_dp           ({6{rst_dp}}),
    .bin_x            (bin_x),
    .bin_word         (bin_word),
    .bin_period_last  (bin_period_last),
    .bin_period_odd   (bin_period_odd),
    .bin_valid        (bin_valid),
    .slot_enable      (slot_enable),
    .slot_bin         (slot_bin),
    .comp_valid       (comp_valid),
    .comp_z           (comp_z),
    .comp_frame_start (comp_frame_start)
  );

  logic [31:0]  slot_memory [MAX_PERIODS * WORD_SLOTS];
  logic [363:0] config_memory [MAX_PERIODS];
  logic [35:0]  expected_memory [MAX_PERIODS * 32];
  logic [35:0]  ifft_memory [MAX_PERIODS * 64];

  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("    FAIL %s", message);
  endtask

  task automatic idle_inputs();
    bin_valid       = 1'b0;
    bin_word        = '0;
    bin_period_last = 1'b0;
    bin_period_odd  = 1'b0;
    for (int v = 0; v < WORD_SAMPLES; v++) bin_x[v] = '0;
  endtask

  // Segment state
  string segment;
  int    periods;
  int    samples;
  int    mismatches;
  int    compared;
  int    ifft_rows;
  int    ifft_mismatches;
  bit    seen;

  // Drive period 3 u + i on superframe cycles 11 i to 11 i + 8
  task automatic drive(input int tau);
    int superframe, phase, period, word;
    idle_inputs();
    superframe = tau / 32;
    phase      = tau % 32;
    period     = 3 * superframe + phase / 11;
    word       = phase % 11;
    if (tau >= 0 && word < SLOT_WORDS && period < periods) begin
      bin_valid       = 1'b1;
      bin_word        = 4'(word);
      bin_period_last = word == SLOT_WORDS - 1;
      bin_period_odd  = period[0];
      for (int v = 0; v < WORD_SAMPLES; v++)
        bin_x[v] = slot_memory[period * WORD_SLOTS + WORD_SAMPLES * word + v];
      if (word == 0) {slot_enable, slot_bin} = config_memory[period];
    end
  endtask

  // Check the IFFT rows inside the unit, frame by frame
  task automatic check_ifft();
    int frame;
    if (!dut.ifft_valid || ifft_rows >= 8 * periods) return;
    frame = ifft_rows / 8;
    if (int'(dut.ifft_index) != ifft_rows % 8) fail($sformatf("%s: IFFT row order", segment));
    for (int m2 = 0; m2 < 8; m2++) begin
      int m;
      m = int'(dut.ifft_index) + 8 * m2;
      if ({dut.ifft_re[m2], dut.ifft_im[m2]} !== ifft_memory[64 * frame + m]) begin
        ifft_mismatches++;
        fail($sformatf("%s: IFFT frame %0d sample %0d: got (%0d, %0d), expected (%0d, %0d)",
                       segment, frame, m, dut.ifft_re[m2], dut.ifft_im[m2],
                       $signed(ifft_memory[64 * frame + m][35:18]),
                       $signed(ifft_memory[64 * frame + m][17:0])));
      end
    end
    ifft_rows++;
  endtask

  // Check the composite stream: sample 3 (tau - LATENCY) + l on lane l
  task automatic check_stream(input int tau);
    if (tau < LATENCY) begin
      if (comp_valid)
        fail($sformatf("%s: output valid at cycle %0d, before the latency", segment, tau));
      return;
    end
    if (3 * (tau - LATENCY) >= samples) return;
    if (!comp_valid) begin
      fail($sformatf("%s: output not valid at cycle %0d", segment, tau));
      return;
    end
    if (!seen) begin
      seen = 1'b1;
      passed++;
      $display("    first composite sample at cycle %0d", tau);
    end
    for (int l = 0; l < COMP_LANES; l++) begin
      int    n;
      comp_t value;
      n     = 3 * (tau - LATENCY) + l;
      value = comp_z[l];
      if (n < samples) begin
        compared++;
        if (value !== expected_memory[n] || comp_frame_start[l] !== (n % 32 == 0)) begin
          mismatches++;
          fail($sformatf("%s: sample %0d lane %0d: got (%0d, %0d) start %0b, expected (%0d, %0d)",
                         segment, n, l, value.i, value.q, comp_frame_start[l],
                         $signed(expected_memory[n][35:18]), $signed(expected_memory[n][17:0])));
        end else begin
          passed++;
        end
      end
    end
  endtask

  // Check that a vector file exists, since $readmemh of a missing file leaves the memory as it was
  task automatic require(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) $fatal(1, "missing vector file %s", name);
    $fclose(handle);
  endtask

  // Run one segment from reset; abort > 0 resets the unit at that cycle in mid-traffic
  task automatic run_segment(input int lead, input int abort);
    int cycles;
    bit aborted;

    require({segment, "/slots.hex"});
    require({segment, "/config.hex"});
    require({segment, "/expected.hex"});
    require({segment, "/ifft.hex"});
    $readmemh({segment, "/slots.hex"}, slot_memory);
    $readmemh({segment, "/config.hex"}, config_memory);
    $readmemh({segment, "/expected.hex"}, expected_memory);
    $readmemh({segment, "/ifft.hex"}, ifft_memory);

    samples         = 32 * periods;
    cycles          = 32 * ((periods + 2) / 3) + LATENCY + 8;
    mismatches      = 0;
    compared        = 0;
    ifft_rows       = 0;
    ifft_mismatches = 0;
    seen            = 1'b0;
    aborted         = 1'b0;

    // Hold reset with a valid word 0 of garbage at the input, which the unit must ignore
    @(negedge clk_dp);
    rst_dp          = 1'b1;
    bin_valid       = 1'b1;
    bin_word        = '0;
    bin_period_last = 1'b1;
    for (int v = 0; v < WORD_SAMPLES; v++) bin_x[v] = $urandom;
    repeat (3) begin
      @(negedge clk_dp);
      if (comp_valid) fail($sformatf("%s: output valid during reset", segment));
    end
    rst_dp = 1'b0;
    idle_inputs();

    for (int tau = -lead; tau < cycles && !aborted; tau++) begin
      if (tau > -lead) @(negedge clk_dp);
      if (abort > 0 && tau == abort) begin
        rst_dp = 1'b1;
        idle_inputs();
        aborted = 1'b1;
        $display("    reset at cycle %0d after %0d samples", tau, compared);
      end else begin
        drive(tau);
        check_ifft();
        check_stream(tau);
      end
    end

    if (ifft_mismatches == 0 && ifft_rows > 0) passed++;
    $display("  %s: %0d IFFT frames, %0d mismatches; %0d samples compared, %0d mismatches",
             segment, ifft_rows / 8, ifft_mismatches, compared, mismatches);
  endtask

  initial begin
    int    handle;
    int    lead, abort;
    string path;

    if (!$value$plusargs("segments=%s", path)) $fatal(1, "no +segments= file given");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);

    idle_inputs();
    slot_enable = '0;
    slot_bin    = '0;

    while ($fscanf(handle, "%s %d %d %d\n", segment, periods, lead, abort) == 4) begin
      $display("segment %s: %0d periods, lead %0d, reset at %0d", segment, periods, lead, abort);
      run_segment(lead, abort);
    end
    $fclose(handle);

    if (passed == 0) fail("no sample was compared");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
