// Slot FIFO testbench
`timescale 1ps / 1fs

module tb_slot_fifo;
  import ifagg_pkg::*;

  localparam real LINK_HALF = 1.0e6 / 122.88 / 2.0;
  localparam real DP_HALF   = 1.0e6 / 81.92 / 2.0;
  localparam real DRIFT     = 100.0e3;   // 2D in ps, with D = 50 ns assumed

  // write cycle of each word after the frame's release, on the frame hold's schedule
  function automatic int word_time(input int k);
    int times [45];
    times = '{9, 10, 12, 14, 16, 17, 20, 21, 23, 24, 26, 28, 29, 32, 33, 35, 36, 39, 40, 41, 44,
              45, 47, 48, 51, 52, 54, 56, 57, 59, 60, 63, 64, 66, 68, 70, 71, 72, 75, 76, 78, 80,
              82, 83, 85};
    return times[k];
  endfunction

  // earliest read of word 0 after its write, with the write pointer's crossing, in ps
  localparam real READ_MIN = 69.2e3;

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

  // clocks; clk_link's period is scaled by ppm to make the phase wander
  real ppm = 0.0;
  logic clk_link = 1'b0;
  logic clk_dp   = 1'b0;

  initial forever #(LINK_HALF * (1.0 + ppm * 1.0e-6)) clk_link = !clk_link;
  initial begin
    #(2345.0);
    forever #(DP_HALF) clk_dp = !clk_dp;
  end

  logic       rst_link = 1'b1;
  logic       rst_dp   = 1'b1;
  logic       wr_open  = 1'b0;
  logic       wr_en    = 1'b0;
  slot_word_t wr_word  = '0;
  logic       wr_overflow, wr_full_drop, wr_underflow;
  logic       rd_en = 1'b0;
  logic       rd_valid, rd_underflow;
  slot_word_t rd_word;
  logic       fill_clear = 1'b0;
  logic [5:0] fill, fill_min, fill_max;

  slot_fifo u_fifo (.*);

  // writer: frames of 45 words on the receiver's slots, numbered words
  int  write_seq = 0;
  int  frames_to_write = 0;
  int  write_cycle = 0;
  int  write_word = 0;
  bit  writing = 1'b0;
  int  overflows = 0;
  int  full_drops = 0;
  int  link_underflows = 0;
  int  accepted = 0;
  realtime first_write = 0;

  function automatic slot_word_t numbered(input int seq);
    slot_word_t word;
    word              = '0;
    word.word         = 4'(seq % 9);
    word.period_start = seq % 9 == 0;
    word.sample[0]    = 24'(seq);
    word.sample[5]    = 24'(seq * 7);
    return word;
  endfunction

  always @(posedge clk_link) begin
    wr_en <= 1'b0;
    if (wr_overflow && !rst_link) overflows++;
    if (wr_full_drop) full_drops++;
    if (wr_underflow && !rst_link) link_underflows++;
    if (u_fifo.accept) accepted++;
    if (writing) begin
      write_cycle <= write_cycle == 79 ? 0 : write_cycle + 1;
      if (frames_to_write > 0 && write_word < 45 && write_cycle == word_time(write_word) % 80
          && (write_word > 40 || write_cycle >= 9)) begin
        if (write_seq == 0) first_write = $realtime;
        wr_en   <= 1'b1;
        wr_word <= numbered(write_seq);
        write_seq++;
        write_word <= write_word + 1;
        if (write_word == 44) begin
          write_word <= 0;
          frames_to_write <= frames_to_write - 1;
        end
      end
    end
  end

  // reader: the datapath schedule, nine words in each of three 11-cycle slots of 32 cycles
  bit  reading = 1'b0;
  int  superframe = 0;
  int  read_total = 0;
  int  issued = 0;
  int  read_seq = 0;
  int  read_errors = 0;
  int  reads = 0;
  int  underflows = 0;

  always @(posedge clk_dp) begin
    rd_en <= 1'b0;
    if (reading && issued < read_total) begin
      superframe <= superframe == 31 ? 0 : superframe + 1;
      if ((superframe % 11) < 9 && superframe < 31) begin
        rd_en <= 1'b1;
        issued++;
      end
    end
    if (rd_underflow && !rst_dp) underflows++;
    if (rd_valid && !rst_dp) begin
      reads++;
      if (rd_word != numbered(read_seq)) read_errors++;
      read_seq++;
    end
  end

  // start a run: open, then frames on the receiver's schedule, reads from a set delay
  task automatic run(input int frames, input real read_delay);
    write_seq = 0;
    read_seq  = 0;
    read_total = frames * 45;
    issued = 0;
    read_errors = 0;
    reads = 0;
    underflows = 0;
    overflows = 0;
    full_drops = 0;
    link_underflows = 0;
    @(posedge clk_link);
    wr_open <= 1'b1;
    repeat (80) @(posedge clk_link);
    write_cycle <= 0;
    write_word  <= 0;
    frames_to_write <= frames;
    writing <= 1'b1;
    wait (write_seq > 0);
    if (read_delay >= 0.0) begin
      #(read_delay);
      @(posedge clk_dp);
      superframe <= 0;
      reading <= 1'b1;
    end
  endtask

  task automatic stop();
    wait (frames_to_write == 0);
    repeat (200) @(posedge clk_link);
    writing <= 1'b0;
    reading <= 1'b0;
    wr_open <= 1'b0;
    repeat (20) @(posedge clk_link);
  endtask

  // phase wander: a triangle of the given amplitude in ps at 1000 ppm
  task automatic wander(input real amplitude, input bit late_first);
    real span;
    span = amplitude / 1000.0e-6;
    ppm = late_first ? 1000.0 : -1000.0;
    #(span);
    ppm = -ppm;
    #(2.0 * span);
    ppm = -ppm;
    #(span);
    ppm = 0.0;
  endtask

  initial begin
    $display("tb_slot_fifo: depth 32, D = 50 ns assumed");
    repeat (10) @(posedge clk_dp);
    rst_link = 1'b0;
    rst_dp   = 1'b0;
    repeat (10) @(posedge clk_dp);

    // nominal start, phase wander of plus and minus 2D
    $display("run: read start 2D after the earliest, link phase wander +-2D");
    fill_clear = 1'b1;
    @(posedge clk_dp);
    fill_clear = 1'b0;
    fork
      run(1300, READ_MIN + DRIFT);
      begin
        wait (reading);
        wander(DRIFT, 1'b1);
        wander(DRIFT, 1'b0);
      end
    join
    stop();
    check(reads == 1300 * 45 && read_errors == 0,
          $sformatf("%0d words read in order through the wander", reads));
    check(underflows == 0 && overflows == 0, $sformatf("no underflow or overflow, fill %0d to %0d",
                                                      fill_min, fill_max));

    // wander past 2D in the late direction: the reads overtake the writes
    $display("run: link phase wander 2D + 70 ns, late");
    fork
      run(700, READ_MIN + DRIFT);
      begin
        wait (reading);
        wander(DRIFT + 70.0e3, 1'b1);
      end
    join
    stop();
    check(underflows > 0 && link_underflows > 0,
          $sformatf("underflow seen in clk_dp (%0d) and in clk_link (%0d)", underflows,
                    link_underflows));

    // reader held off: the FIFO fills and refuses writes
    $display("run: no reads");
    run(2, -1.0);
    stop();
    check(overflows == 90 - 32, $sformatf("%0d writes refused as overflow", overflows));
    check(full_drops == overflows, $sformatf("%0d of them flagged as writes into the full FIFO",
                                             full_drops));
    check(fill == 6'd32, $sformatf("fill at %0d", fill));

    // a write into the full FIFO after it has closed is refused without the flag
    begin
      bit refused;
      full_drops = 0;
      @(negedge clk_link);
      wr_word = numbered(90);
      wr_en   = 1'b1;
      @(posedge clk_link);
      #1;
      wr_en   = 1'b0;
      refused = wr_overflow;
      @(posedge clk_link);
      #1;
      check(refused && full_drops == 0, "write into the full FIFO while closed not flagged");
    end

    // a new run empties what the last one left
    $display("run: leftover words, then a new run");
    run(3, READ_MIN + DRIFT);
    stop();
    check(read_errors == 0 && reads == 3 * 45,
          $sformatf("new run read from its first word, %0d words", reads));

    // link reset alone in mid-traffic, reads going on
    $display("reset: link domain alone");
    begin
      int reads_before;
      int accepted_before;
      fork
        run(20, READ_MIN + DRIFT);
        begin
          wait (reading);
          repeat (300) @(posedge clk_link);
          rst_link = 1'b1;
          repeat (4) @(posedge clk_dp);
          reads_before = reads;
          accepted_before = accepted;
          repeat (60) @(posedge clk_link);
          check(reads == reads_before && accepted == accepted_before,
                $sformatf("no write accepted and no word read while the link side is in reset, %0d underflows",
                          underflows));
          check(underflows == 0, "reads refused, not taken as underflows, during the link reset");
          writing = 1'b0;
          @(negedge clk_link);
          rst_link = 1'b0;
          wr_word  = numbered(4000);
          wr_en    = 1'b1;
          @(posedge clk_link);
          #1;
          wr_en = 1'b0;
          @(posedge clk_link);
          #1;
          check(accepted == accepted_before + 1 && !wr_overflow,
                "write in the first cycle after the link reset accepted");
        end
      join
      frames_to_write = 0;
    end
    stop();

    // datapath reset alone in mid-traffic
    $display("reset: datapath domain alone");
    fork
      run(20, READ_MIN + DRIFT);
      begin
        wait (reading);
        repeat (300) @(posedge clk_dp);
        rst_dp = 1'b1;
        repeat (40) @(posedge clk_dp);
        rst_dp = 1'b0;
      end
    join
    check(overflows > 0 && full_drops == 0,
          $sformatf("%0d writes refused while the datapath side is in reset, %0d flagged as full",
                    overflows, full_drops));
    begin
      int reads_before;
      reading = 1'b0;
      writing = 1'b0;
      repeat (20) @(posedge clk_dp);
      reads_before = reads;
      // leftover words are dropped by a second reset; read in its first cycle after
      rst_dp = 1'b1;
      repeat (5) @(posedge clk_dp);
      @(negedge clk_dp);
      rst_dp = 1'b0;
      rd_en  = 1'b1;
      @(posedge clk_dp);
      #1;
      rd_en = 1'b0;
      repeat (3) @(posedge clk_dp);
      check(reads == reads_before && fill == 6'd0,
            "read in the first cycle after the datapath reset finds the FIFO emptied");
    end
    frames_to_write = 0;
    stop();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
