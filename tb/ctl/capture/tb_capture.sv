// Capture buffer testbench
`timescale 1ps / 1fs

module tb_capture;
  import ifagg_pkg::*;

  localparam real CTL_PS = 1.0e6 / 61.44;

  // Run clk_dp 20 ppm fast so that its phase against clk_ctl slides through a whole cycle
  // every 610 us, as it would between unrelated clocks.
  localparam real DP_PS = 1.0e6 / 81.92 / 1.00002;

  localparam int ROWS    = 8192;
  localparam int SAMPLES = 3 * ROWS;

  // The register block stores CAPTURE_DATA in the cycle of rd_en, which follows the 16th SCK
  // edge of a read, and the index changes no later than the last SCK edge of the transaction
  // before. At 15 MHz with the interface's CS_N timing these edges lie at least 1,149 ns
  // (70.6 clk_ctl cycles) apart, so every read here takes the data 70 cycles after it sets the
  // index, and status is read 70 cycles after a write.
  localparam int READ_CYCLES = 70;

  // The strobes of two register writes lie 47 SCK periods and the CS_N gap apart (3,282 ns).
  localparam int WRITE_CYCLES = 201;

  // The interface gives no figure for these, so they are the testbench's bounds: rows from an
  // arm or trigger event to the row it acts on, and from the last row written to done.
  localparam int EVENT_ROWS = 8;
  localparam int DONE_ROWS  = 16;

  localparam logic [1:0] SOURCE_REGISTER = 2'd0;
  localparam logic [1:0] SOURCE_CLIP     = 2'd1;
  localparam logic [1:0] SOURCE_PIN      = 2'd2;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endfunction

  // planted errors
  longint oldest_offset = 0;
  longint bad_index = -1;

  // clocks
  logic clk_ctl = 1'b0;
  logic clk_dp = 1'b0;

  initial begin
    real origin;
    origin = $realtime;
    for (longint half = 1; ; half++) begin
      #(origin + half * CTL_PS / 2.0 - $realtime);
      clk_ctl = !clk_ctl;
    end
  end

  initial begin
    real origin;
    #(3217.0);
    origin = $realtime;
    for (longint half = 1; ; half++) begin
      #(origin + half * DP_PS / 2.0 - $realtime);
      clk_dp = !clk_dp;
    end
  end

  // device under test
  logic        rst_dp = 1'b1;
  logic        rst_ctl = 1'b1;
  comp_t       before_pc [COMP_LANES];
  comp_t       after_pc [COMP_LANES];
  logic        comp_valid = 1'b0;
  logic        after_valid = 1'b0;
  logic        clip_event = 1'b0;
  logic        trig_pin = 1'b0;
  logic        arm = 1'b0;
  logic        force_trigger = 1'b0;
  logic [1:0]  source = '0;
  logic        tap_after = 1'b0;
  logic [12:0] pretrigger = '0;
  logic [14:0] read_index = '0;
  logic [35:0] read_data;
  logic        armed;
  logic        done;
  logic [12:0] trigger_row;

  capture u_dut (
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp),
    .before_pc     (before_pc),
    .before_valid  (comp_valid),
    .after_pc      (after_pc),
    .after_valid   (after_valid),
    .clip_event    (clip_event),
    .trig_pin      (trig_pin),
    .clk_ctl       (clk_ctl),
    .rst_ctl       (rst_ctl),
    .arm           (arm),
    .force_trigger (force_trigger),
    .source        (source),
    .tap_after     (tap_after),
    .pretrigger    (pretrigger),
    .read_index    (read_index),
    .read_data     (read_data),
    .armed         (armed),
    .done          (done),
    .trigger_row   (trigger_row)
  );

  // Sample n of the stream carries n in its I and Q words, coded differently at the two taps
  // so that every bit toggles and a word from the wrong tap or from two samples decodes to no
  // sample of the stream.
  localparam logic [17:0] MASK_BEFORE = 18'h12B4C;
  localparam logic [17:0] MASK_AFTER  = 18'h2D2D3;
  localparam logic [17:0] MULT_BEFORE = 18'h0A4E3;
  localparam logic [17:0] MULT_AFTER  = 18'h1C6B5;

  function automatic logic [17:0] scramble(input logic [17:0] low, input bit tap);
    logic [35:0] product;
    product = 36'(low) * 36'(tap ? MULT_AFTER : MULT_BEFORE);
    return product[17:0] ^ {low[6:0], low[17:7]};
  endfunction

  function automatic logic [35:0] sample_of(input longint number, input bit tap);
    logic [35:0] bits;
    bits = number[35:0];
    return {bits[17:0] ^ (tap ? MASK_AFTER : MASK_BEFORE), bits[35:18] ^ scramble(bits[17:0], tap)};
  endfunction

  function automatic longint number_of(input logic [35:0] word, input bit tap);
    logic [17:0] low;
    logic [17:0] high;
    low  = word[35:18] ^ (tap ? MASK_AFTER : MASK_BEFORE);
    high = word[17:0] ^ scramble(low, tap);
    return longint'({high, low});
  endfunction

  // a sample of either tap from before sample `below`
  function automatic bit older_sample(input logic [35:0] word, input longint below);
    return number_of(word, 1'b0) < below || number_of(word, 1'b1) < below;
  endfunction

  function automatic string describe(input logic [35:0] word);
    longint before_number;
    longint after_number;
    before_number = number_of(word, 1'b0);
    after_number  = number_of(word, 1'b1);
    if (before_number < 64'd1 << 30)
      return $sformatf("%09h (sample %0d before cancellation)", word, before_number);
    if (after_number < 64'd1 << 30)
      return $sformatf("%09h (sample %0d after cancellation)", word, after_number);
    return $sformatf("%09h (no sample of the stream)", word);
  endfunction

  // composite stream
  // The tap after cancellation carries the same samples AFTER_DELAY cycles later with its own
  // valid, as the two stages do, so a row written with the wrong valid reads back out of order.
  localparam int     STREAM_START = 200;
  localparam int     AFTER_DELAY = 120;
  localparam longint JUNK = 64'd1 << 35;

  longint     next_row = 0;
  longint     next_row_after = 0;
  longint     dp_cycle = 0;
  bit         stream_gaps = 1'b0;
  bit         stream_stop = 1'b0;
  bit         clip_storm = 1'b0;
  longint     clip_row = -1;
  longint     clip_row_after = -1;
  logic [15:0] gap_lfsr = 16'hACE1;
  bit         delay_valid [$];
  longint     delay_number [$];

  always @(posedge clk_dp) begin
    bit present;
    bit later_present;
    longint number;
    longint later_number;

    dp_cycle++;
    if (comp_valid) next_row++;
    if (after_valid) next_row_after++;

    gap_lfsr = {gap_lfsr[14:0], gap_lfsr[15] ^ gap_lfsr[13] ^ gap_lfsr[12] ^ gap_lfsr[10]};
    present  = !rst_dp && dp_cycle > STREAM_START && !stream_stop
               && !(stream_gaps && gap_lfsr[3:0] == 4'd0);
    number   = present ? 3 * next_row : JUNK + 3 * dp_cycle;

    // delay line of the tap after cancellation
    delay_valid.push_back(present);
    delay_number.push_back(number);
    later_present = 1'b0;
    later_number  = JUNK + 3 * dp_cycle;
    if (delay_valid.size() > AFTER_DELAY) begin
      later_present = delay_valid.pop_front() && !rst_dp;
      later_number  = delay_number.pop_front();
      if (!later_present) later_number = JUNK + 3 * dp_cycle + 1;
    end

    comp_valid  <= present;
    after_valid <= later_present;
    clip_event  <= present && (next_row == clip_row || clip_storm);
    if (present && next_row == clip_row) clip_row_after = next_row_after;
    for (int lane = 0; lane < COMP_LANES; lane++) begin
      before_pc[lane] <= sample_of(number + lane, 1'b0);
      after_pc[lane]  <= sample_of(later_number + lane, 1'b1);
    end
  end

  // row count of the tap in use, and of the tap before cancellation at the last arm
  bit     current_tap = 1'b0;
  longint arm_row_before = 0;

  function automatic longint row_now();
    return current_tap ? next_row_after : next_row;
  endfunction

  task automatic wait_rows(input longint rows);
    longint end_row;
    end_row = next_row + rows;
    while (next_row < end_row) @(posedge clk_dp);
  endtask

  // register block
  realtime last_write = -1.0e9;

  task automatic space_write();
    while ($realtime < last_write + (WRITE_CYCLES - 0.5) * CTL_PS) @(posedge clk_ctl);
    @(posedge clk_ctl);
    last_write = $realtime;
  endtask

  task automatic write_pretrigger(input int rows);
    space_write();
    pretrigger <= 13'(rows);
  endtask

  task automatic write_control(input bit arm_bit, input bit force_bit,
                               input logic [1:0] source_value, input bit tap_value,
                               output longint event_row);
    space_write();
    arm           <= arm_bit;
    force_trigger <= force_bit;
    source        <= source_value;
    tap_after     <= tap_value;
    if (arm_bit) begin
      current_tap    = tap_value;
      arm_row_before = next_row;
    end
    event_row = row_now();
    @(posedge clk_ctl);
    arm           <= 1'b0;
    force_trigger <= 1'b0;
  endtask

  function automatic logic [14:0] step_index(input logic [14:0] index);
    return index[1:0] == 2'd2 ? {index[14:2] + 13'd1, 2'd0} : index + 15'd1;
  endfunction

  // Set the index at a clk_ctl edge and take the data at the edge READ_CYCLES later. The data
  // is sampled on the falling edge before it, which is the value the register block stores.
  task automatic take(input logic [14:0] index, output logic [35:0] word,
                      output longint rows_at_set, output longint rows_at_take);
    @(posedge clk_ctl);
    read_index <= index;
    rows_at_set = row_now();
    repeat (READ_CYCLES - 1) @(posedge clk_ctl);
    @(negedge clk_ctl);
    word = read_data;
    rows_at_take = row_now();
  endtask

  task automatic take_word(input logic [14:0] index, output logic [35:0] word);
    longint rows_at_set;
    longint rows_at_take;
    take(index, word, rows_at_set, rows_at_take);
  endtask

  // status
  task automatic check_armed(input string name);
    repeat (READ_CYCLES) @(posedge clk_ctl);
    @(negedge clk_ctl);
    check(armed && !done, $sformatf("%s: armed and not done %0d cycles after the arm", name,
                                    READ_CYCLES));
  endtask

  task automatic hold_armed(input string name, input longint rows);
    longint end_row;
    int     bad;
    end_row = next_row + rows;
    bad   = 0;
    while (next_row < end_row) begin
      @(negedge clk_ctl);
      if (!armed || done) begin
        if (bad == 0) $display("  %s: armed %0d, done %0d at row %0d", name, armed, done, next_row);
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: armed and not done over %0d rows without a trigger", name,
                              rows));
  endtask

  bit done_flag;

  task automatic wait_done(input string name, input int depth, output longint done_row,
                           output bit finished);
    longint limit;
    limit = next_row + 2 * ROWS;
    while (!done && next_row < limit) @(negedge clk_ctl);
    done_row  = row_now();
    done_flag = 1'b1;
    finished  = done;
    check(done, $sformatf("%s: done within %0d rows", name, 2 * ROWS));
    if (!done) return;
    check(!armed, $sformatf("%s: armed clear when done reads 1", name));
    if (trigger_row != 13'(depth))
      $display("  %s: trigger row reads %0d, expected %0d, the row counted from the oldest",
               name, trigger_row, depth);
    check(trigger_row == 13'(depth),
          $sformatf("%s: trigger row of CAPTURE_STATUS with done", name));
  endtask

  // Take the last sample, which places the trigger, and check where the trigger fell.
  task automatic find_trigger(input string name, input int depth, input bit tap,
                              input longint event_row, input longint done_row,
                              output longint trigger);
    logic [35:0] word;
    longint      number;
    longint      last;

    take_word({13'(ROWS - 1), 2'd2}, word);
    number = number_of(word, tap);
    if (number % 3 != 2 || number >= 3 * done_row) begin
      $display("  %s: last sample reads %s", name, describe(word));
      check(1'b0, $sformatf("%s: last sample is lane 2 of a row before done", name));
      trigger = event_row;
      return;
    end

    last    = (number - 2) / 3;
    trigger = last - (ROWS - 1 - depth);
    $display("  %s: event on row %0d, trigger on row %0d, last row %0d, done seen at row %0d",
             name, event_row, trigger, last, done_row);
    check(trigger >= event_row && trigger <= event_row + EVENT_ROWS,
          $sformatf("%s: trigger %0d rows after the event (0 to %0d)", name, trigger - event_row,
                    EVENT_ROWS));
    check(done_row > last && done_row <= last + 1 + DONE_ROWS,
          $sformatf("%s: done %0d rows after the last row (1 to %0d)", name, done_row - last,
                    DONE_ROWS + 1));
  endtask

  // Read every sample from the oldest, stepping the index as the register block does. Rows
  // below current_from may hold samples from before sample stale_before, and once this
  // capture's samples begin they must continue.
  task automatic read_back(input string name, input longint oldest, input bit tap,
                           input longint current_from, input longint stale_before);
    logic [14:0] index;
    logic [14:0] presented;
    logic [35:0] word;
    logic [35:0] expected;
    longint      number;
    int          mismatches;
    int          stale;
    bit          current;

    index      = '0;
    mismatches = 0;
    stale      = 0;
    current    = 1'b0;
    for (int k = 0; k < SAMPLES; k++) begin
      presented = k == bad_index ? index + 15'd4 : index;
      take_word(presented, word);

      number   = 3 * (oldest + oldest_offset) + k;
      expected = sample_of(number, tap);
      if (word == expected) begin
        current = 1'b1;
      end else if (k / 3 < current_from && !current && older_sample(word, stale_before)) begin
        stale++;
      end else begin
        mismatches++;
        if (mismatches <= 3)
          $display("  %s: row %0d lane %0d reads %s, expected %s", name, k / 3, k % 3,
                   describe(word), describe(expected));
      end

      index = step_index(index);
      if (k % (SAMPLES / 4) == SAMPLES / 4 - 1)
        $display("  %s: %0d of %0d samples read", name, k + 1, SAMPLES);
    end
    if (stale != 0) $display("  %s: %0d samples from before the arm", name, stale);
    check(mismatches == 0, $sformatf("%s: %0d samples in order from the oldest (%0d mismatches)",
                                     name, SAMPLES, mismatches));
  endtask

  // oldest row and trigger row only
  task automatic read_ends(input string name, input int depth, input longint trigger,
                           input bit tap);
    logic [35:0] word;
    logic [35:0] expected;
    for (int lane = 0; lane < COMP_LANES; lane++) begin
      take_word({13'd0, 2'(lane)}, word);
      expected = sample_of(3 * (trigger - depth) + lane, tap);
      if (word != expected)
        $display("  %s: oldest row lane %0d reads %s, expected %s", name, lane, describe(word),
                 describe(expected));
      check(word == expected, $sformatf("%s: oldest row lane %0d", name, lane));

      take_word({13'(depth), 2'(lane)}, word);
      expected = sample_of(3 * trigger + lane, tap);
      if (word != expected)
        $display("  %s: trigger row lane %0d reads %s, expected %s", name, lane, describe(word),
                 describe(expected));
      check(word == expected, $sformatf("%s: trigger row lane %0d", name, lane));
    end
  endtask

  task automatic pin_pulse(input real high_ps, output longint event_row);
    #(real'($urandom_range(0, 20000)));
    trig_pin  = 1'b1;
    event_row = row_now();
    #(high_ps);
    trig_pin  = 1'b0;
  endtask

  task automatic clip_after(input longint rows, output longint event_row);
    clip_row  = next_row + rows;
    while (next_row <= clip_row) @(posedge clk_dp);
    event_row = current_tap ? clip_row_after : clip_row;
  endtask

  // one capture armed long before its trigger
  longint clip_latency [$];

  task automatic armed_capture(input string name, input int depth, input logic [1:0] trigger_source,
                               input bit tap, input bit full_read);
    longint arm_row;
    longint event_row;
    longint done_row;
    longint trigger;
    longint ignored_row;
    bit     finished;
    logic [35:0] word;

    write_pretrigger(depth);
    write_control(1'b1, 1'b0, trigger_source, tap, arm_row);
    check_armed(name);

    // offer the other sources while waiting
    fork
      hold_armed(name, ROWS + 100);
      begin
        wait_rows(2000);
        if (trigger_source != SOURCE_CLIP) clip_after(10, ignored_row);
        wait_rows(2000);
        if (trigger_source != SOURCE_PIN) pin_pulse(100000.0, ignored_row);
      end
    join

    case (trigger_source)
      SOURCE_CLIP: clip_after(37, event_row);
      SOURCE_PIN: begin
        trig_pin = 1'b0;
        #(1.0e6);
        pin_pulse(50000.0, event_row);
      end
      default: write_control(1'b0, 1'b1, trigger_source, tap, event_row);
    endcase

    wait_done(name, depth, done_row, finished);
    if (!finished) return;
    find_trigger(name, depth, tap, event_row, done_row, trigger);
    if (trigger_source == SOURCE_CLIP) clip_latency.push_back(trigger - event_row);

    if (full_read) begin
      read_back(name, trigger - depth, tap, 0, 0);
    end else begin
      read_ends(name, depth, trigger, tap);
    end
  endtask

  // main sequence
  initial begin
    longint arm_row;
    longint event_row;
    longint done_row;
    longint trigger;
    longint first_trigger;
    longint ignored_row;
    bit     finished;
    logic [35:0] word;
    logic [35:0] word_before;
    logic [12:0] trigger_row_before;
    int     seed;

    void'($value$plusargs("oldest_offset=%d", oldest_offset));
    void'($value$plusargs("bad_index=%d", bad_index));
    seed = 20240;
    void'($urandom(seed));

    // reset
    $display("reset");
    repeat (16) @(posedge clk_ctl);
    rst_ctl <= 1'b0;
    repeat (40) @(posedge clk_dp);
    rst_dp <= 1'b0;
    repeat (300) @(posedge clk_ctl);
    @(negedge clk_ctl);
    check(!armed && !done, "reset: neither armed nor done");

    // force trigger, before cancellation
    $display("capture A: force trigger, tap before cancellation, 3000 rows before the trigger");
    armed_capture("A", 3000, SOURCE_REGISTER, 1'b0, 1'b1);

    // force trigger, after cancellation
    $display("capture B: force trigger, tap after cancellation, no rows before the trigger");
    armed_capture("B", 0, SOURCE_REGISTER, 1'b1, 1'b1);

    // trigger right after the arm, with the tap switched by the arm
    $display("capture C: force trigger one write after the arm, 8191 rows before the trigger");
    write_pretrigger(ROWS - 1);
    write_control(1'b1, 1'b0, SOURCE_REGISTER, 1'b0, arm_row);
    write_control(1'b0, 1'b1, SOURCE_REGISTER, 1'b0, event_row);
    $display("  C: armed on row %0d, forced on row %0d", arm_row, event_row);
    wait_done("C", ROWS - 1, done_row, finished);
    if (finished) begin
      find_trigger("C", ROWS - 1, 1'b0, event_row, done_row, trigger);
      read_back("C", trigger - (ROWS - 1), 1'b0, arm_row + EVENT_ROWS - (trigger - (ROWS - 1)),
                3 * (arm_row + EVENT_ROWS));
    end

    // clip event
    $display("capture D: clip trigger, tap after cancellation, 100 rows before the trigger");
    armed_capture("D", 100, SOURCE_CLIP, 1'b1, 1'b1);

    // a clip event and a pin edge after done change nothing
    take_word('0, word_before);
    trigger_row_before = trigger_row;
    clip_after(50, ignored_row);
    wait_rows(100);
    pin_pulse(100000.0, ignored_row);
    wait_rows(ROWS + 100);
    @(negedge clk_ctl);
    check(done && !armed && trigger_row == trigger_row_before,
          "D: status unchanged by events after done");
    take_word('0, word);
    check(word == word_before, "D: oldest sample unchanged by events after done");

    // the held capture keeps its oldest row when the next depth is written
    write_pretrigger(1234);
    take_word('0, word);
    if (word != word_before)
      $display("  D: oldest sample reads %s after the write, %s before", describe(word),
               describe(word_before));
    check(word == word_before,
          "D: oldest sample unchanged by a CAPTURE_PRETRIGGER write after done");

    // pin trigger, with the pin already high at the arm
    $display("capture E: trig_in rising edge, tap before cancellation, 4096 rows before");
    trig_pin = 1'b1;
    armed_capture("E", 4096, SOURCE_PIN, 1'b0, 1'b1);

    // reads while armed and while triggered
    $display("capture F: reads while armed and triggered, tap after cancellation");
    begin
      logic [14:0] indexes [$];
      logic [35:0] words [$];
      longint      set_rows [$];
      longint      take_rows [$];
      longint      rows_at_set;
      longint      rows_at_take;
      logic [14:0] index;
      longint      row;
      int          bad;
      int          written;
      int          unwritten;

      write_pretrigger(1000);
      write_control(1'b1, 1'b0, SOURCE_REGISTER, 1'b1, arm_row);
      check_armed("F");

      bad = 0;
      done_flag = 1'b0;
      fork
        hold_armed("F", ROWS + 100);
        for (int n = 0; n < 80; n++) begin
          index = {13'($urandom_range(0, ROWS - 1)), 2'($urandom_range(0, 2))};
          take(index, word, rows_at_set, rows_at_take);
          if (!older_sample(word, 3 * rows_at_take)) begin
            if (bad == 0) $display("  F: armed read of row %0d lane %0d reads %s", index[14:2],
                                   index[1:0], describe(word));
            bad++;
          end
        end
      join
      check(bad == 0, "F: 80 reads while armed return samples of the stream");

      write_control(1'b0, 1'b1, SOURCE_REGISTER, 1'b1, event_row);
      fork
        wait_done("F", 1000, done_row, finished);
        while (!done_flag) begin
          index = {13'($urandom_range(0, ROWS - 1)), 2'($urandom_range(0, 2))};
          take(index, word, rows_at_set, rows_at_take);
          if (!done_flag) begin
            indexes.push_back(index);
            words.push_back(word);
            set_rows.push_back(rows_at_set);
            take_rows.push_back(rows_at_take);
          end
        end
      join
      if (finished) begin
        find_trigger("F", 1000, 1'b1, event_row, done_row, trigger);

        // rows written well before the read must read back, rows not yet written read older data
        bad = 0;
        written = 0;
        unwritten = 0;
        foreach (indexes[n]) begin
          bit ok;
          index = indexes[n];
          row   = trigger - 1000 + index[14:2];
          if (row + DONE_ROWS < set_rows[n]) begin
            written++;
            ok = words[n] == sample_of(3 * row + index[1:0], 1'b1);
          end else if (row >= take_rows[n]) begin
            unwritten++;
            ok = older_sample(words[n], 3 * row);
          end else begin
            ok = older_sample(words[n], 3 * row + 3);
          end
          if (!ok && bad == 0) begin
            $display("  F: row %0d lane %0d (stream row %0d) reads %s", index[14:2],
                     index[1:0], row, describe(words[n]));
            $display("  F: index set on row %0d, data taken on row %0d", set_rows[n],
                     take_rows[n]);
          end
          if (!ok) bad++;
        end
        $display("  F: %0d reads while triggered, %0d of rows written, %0d of rows not yet written",
                 indexes.size(), written, unwritten);
        check(bad == 0 && written > 0 && unwritten > 0,
              "F: reads while triggered return written rows, and older data for the others");
        read_back("F", trigger - 1000, 1'b1, 0, 0);
      end
    end

    // arm again while a capture runs
    $display("capture G: arm again 2000 rows after a trigger, then trigger anew");
    write_pretrigger(2000);
    write_control(1'b1, 1'b0, SOURCE_REGISTER, 1'b0, arm_row);
    check_armed("G");
    hold_armed("G", ROWS + 100);
    write_control(1'b0, 1'b1, SOURCE_REGISTER, 1'b0, first_trigger);
    wait_rows(2000);
    write_control(1'b1, 1'b0, SOURCE_REGISTER, 1'b0, arm_row);
    check_armed("G, second arm");
    hold_armed("G, second arm", ROWS + 100);
    $display("  G: first trigger on row %0d, second arm on row %0d", first_trigger, arm_row);
    write_control(1'b0, 1'b1, SOURCE_REGISTER, 1'b0, event_row);
    wait_done("G", 2000, done_row, finished);
    if (finished) begin
      find_trigger("G", 2000, 1'b0, event_row, done_row, trigger);
      read_back("G", trigger - 2000, 1'b0, 0, 0);
    end

    // gaps in comp_valid
    $display("capture H: clip trigger with gaps in comp_valid, 5000 rows before the trigger");
    stream_gaps = 1'b1;
    armed_capture("H", 5000, SOURCE_CLIP, 1'b1, 1'b1);
    stream_gaps = 1'b0;

    // the clip trigger at both ends of the depth
    $display("capture I: clip trigger with no rows and with 8191 rows before the trigger");
    armed_capture("I0", 0, SOURCE_CLIP, 1'b0, 1'b0);
    armed_capture("I8191", ROWS - 1, SOURCE_CLIP, 1'b0, 1'b0);
    begin
      bit    same;
      string rows;
      same = 1'b1;
      rows = "";
      foreach (clip_latency[n]) begin
        same &= clip_latency[n] == clip_latency[0];
        rows = {rows, $sformatf(" %0d", clip_latency[n])};
      end
      check(same && clip_latency.size() == 4,
            $sformatf("clip trigger: the same row after the event at every depth (rows%s)",
                      rows));
    end

    // force trigger while the stream is stopped
    $display("capture J: force trigger while comp_valid is low, 100 rows before the trigger");
    write_pretrigger(100);
    write_control(1'b1, 1'b0, SOURCE_REGISTER, 1'b0, arm_row);
    check_armed("J");
    hold_armed("J", ROWS + 100);
    stream_stop = 1'b1;
    repeat (50) @(posedge clk_dp);
    write_control(1'b0, 1'b1, SOURCE_REGISTER, 1'b0, event_row);
    repeat (100) @(posedge clk_dp);
    stream_stop = 1'b0;
    wait_done("J", 100, done_row, finished);
    if (finished) begin
      find_trigger("J", 100, 1'b0, event_row, done_row, trigger);
      read_ends("J", 100, trigger, 1'b0);
    end

    // arm that switches the source and the tap while the old source fires
    $display("capture K: arm to the register source and the tap after cancellation in a run of clip events");
    write_pretrigger(ROWS - 1);
    write_control(1'b1, 1'b0, SOURCE_CLIP, 1'b0, arm_row);
    check_armed("K, first arm");
    wait_rows(100);
    clip_storm = 1'b1;
    wait_rows(ROWS + 100);
    write_control(1'b1, 1'b0, SOURCE_REGISTER, 1'b1, arm_row);
    wait_rows(200);
    clip_storm = 1'b0;
    write_control(1'b0, 1'b1, SOURCE_REGISTER, 1'b1, event_row);
    $display("  K: armed on row %0d (row %0d before cancellation), forced on row %0d", arm_row,
             arm_row_before, event_row);
    wait_done("K", ROWS - 1, done_row, finished);
    if (finished) begin
      find_trigger("K", ROWS - 1, 1'b1, event_row, done_row, trigger);
      read_back("K", trigger - (ROWS - 1), 1'b1, arm_row + EVENT_ROWS - (trigger - (ROWS - 1)),
                3 * arm_row_before);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time-out
  initial begin
    #(400.0e9);
    $display("  FAIL: time-out at %0t", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
