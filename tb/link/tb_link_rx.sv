// Link receiver testbench
`timescale 1ps / 1ps

module tb_link_rx;
  import ifagg_pkg::*;

  localparam int MAX_LINES  = 600000;
  localparam int MAX_WORDS  = 250000;
  localparam int MAX_EVENTS = 12000;
  localparam int MAX_SENT   = 64;
  localparam int FRAME_WORDS = link_pkg::FRAME_WORDS;
  localparam real FRAME_LINES = 80.0;

  // clk_link 122.88 MHz and clk_dp 81.92 MHz, with a fixed phase between them
  localparam time LINK_HALF = 4069;
  localparam time DP_HALF   = 6104;

  int passed = 0;
  int failed = 0;
  int misses = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  // An x or z in any bit makes the reduction unknown.
  function automatic bit known(input logic [511:0] value);
    return (^value) !== 1'bx;
  endfunction

  // count mismatches of one kind and report the first few
  task automatic miss(input string what);
    misses++;
    if (misses <= 12) $display("  miss: %s", what);
  endtask

  logic clk_link = 1'b0;
  logic clk_dp   = 1'b0;
  logic rst_link = 1'b1;
  logic rst_dp   = 1'b1;

  always #(LINK_HALF) clk_link = !clk_link;
  initial begin
    #(1700);
    forever #(DP_HALF) clk_dp = !clk_dp;
  end

  // device under test: receiver and slot FIFO
  logic [LANES-1:0][3:0]  lane_bits = '0;
  logic [LANES-1:0][3:0]  lane_bits_next;
  logic                   fifo_open, fifo_wr_en, fifo_overflow, fifo_underflow;
  slot_word_t             fifo_wr_word;
  logic                   frame_toggle, link_up, framing_lost;
  logic [1:0]             lane0_offset;
  logic [4:0]             loss_cause, dp_loss_cause;
  logic [LANES-1:0]       lane_in_frame, dp_lane_in_frame;
  logic [LANES-1:0][15:0] dp_lane_errors;
  logic                   dp_link_up, dp_all_in_frame, dp_framing_lost, dp_status_updated;
  logic                   rd_en;
  logic                   rd_valid, rd_underflow;
  slot_word_t             rd_word;
  logic [5:0]             fill, fill_min, fill_max;

  link_rx u_rx (
    .clk_link          (clk_link),
    .rst_link          (rst_link),
    .rst_lanes         ({LANES{rst_link}}),
    .rst_hold          (rst_link),
    .lane_bits         (lane_bits),
    .lane_bits_next    (lane_bits_next),
    .link_enable       (1'b1),
    .fifo_open         (fifo_open),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_word      (fifo_wr_word),
    .fifo_overflow     (fifo_overflow),
    .fifo_underflow    (fifo_underflow),
    .frame_toggle      (frame_toggle),
    .lane0_offset      (lane0_offset),
    .link_up           (link_up),
    .framing_lost      (framing_lost),
    .loss_cause        (loss_cause),
    .lane_in_frame     (lane_in_frame),
    .clk_dp            (clk_dp),
    .rst_dp            (rst_dp),
    .dp_link_up        (dp_link_up),
    .dp_all_in_frame   (dp_all_in_frame),
    .dp_framing_lost   (dp_framing_lost),
    .dp_loss_cause     (dp_loss_cause),
    .dp_lane_in_frame  (dp_lane_in_frame),
    .dp_lane_errors    (dp_lane_errors),
    .dp_status_updated (dp_status_updated)
  );

  slot_fifo u_fifo (
    .clk_link     (clk_link),
    .rst_link     (rst_link),
    .wr_open      (fifo_open),
    .wr_en        (fifo_wr_en),
    .wr_word      (fifo_wr_word),
    .wr_overflow  (fifo_overflow),
    .wr_full_drop (),
    .wr_underflow (fifo_underflow),
    .clk_dp       (clk_dp),
    .rst_dp       (rst_dp),
    .rd_en        (rd_en),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .rd_underflow (rd_underflow),
    .fill_clear   (1'b0),
    .fill         (fill),
    .fill_min     (fill_min),
    .fill_max     (fill_max)
  );

  // case files
  string case_path;
  logic [79:0]  lines [MAX_LINES];
  int           line_count;
  int           word_cycle [MAX_WORDS];
  logic [149:0] word_value [MAX_WORDS];
  int           word_count;
  string        event_kind [MAX_EVENTS];
  int           event_cycle [MAX_EVENTS];
  int           event_value [MAX_EVENTS];
  int           event_count;
  int           expect_errors [LANES];
  int           reset_first [$];
  int           reset_last [$];
  int           limit_percent [$];
  int           limit_lines [$];
  int           sent_frames = 0;
  logic [149:0] sent_word [MAX_SENT][FRAME_WORDS];

  task automatic load_case();
    int    fd;
    int    code;
    int    cycle;
    int    value;
    string kind;
    string text;
    logic [149:0] data;

    fd = $fopen({case_path, ".lines"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.lines", case_path);
    line_count = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s\n", text);
      if (code != 1) break;
      if (line_count == MAX_LINES)
        $fatal(1, "%s.lines holds more than %0d lines", case_path, MAX_LINES);
      if (text == "-") $fatal(1, "a stopped clock is not handled by this testbench");
      code = $sscanf(text, "%h", lines[line_count]);
      line_count++;
    end
    $fclose(fd);

    fd = $fopen({case_path, ".words"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.words", case_path);
    word_count = 0;
    while ($fscanf(fd, "%d %h\n", cycle, data) == 2) begin
      if (word_count == MAX_WORDS)
        $fatal(1, "%s.words holds more than %0d words", case_path, MAX_WORDS);
      word_cycle[word_count] = cycle;
      word_value[word_count] = data;
      word_count++;
    end
    if (!$feof(fd)) $fatal(1, "%s.words: unparsed line after word %0d", case_path, word_count);
    $fclose(fd);

    fd = $fopen({case_path, ".events"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.events", case_path);
    event_count = 0;
    while ($fscanf(fd, "%s %d %d\n", kind, cycle, value) == 3) begin
      if (event_count == MAX_EVENTS)
        $fatal(1, "%s.events holds more than %0d events", case_path, MAX_EVENTS);
      event_kind[event_count]  = kind;
      event_cycle[event_count] = cycle;
      event_value[event_count] = value;
      event_count++;
      if (kind == "reset") begin
        reset_first.push_back(cycle);
        reset_last.push_back(cycle + value - 1);
      end
      if (kind == "relock_limit") begin
        if (cycle < 0 || cycle > 100) $fatal(1, "relock_limit at percentile %0d", cycle);
        limit_percent.push_back(cycle);
        limit_lines.push_back(value);
      end
      if (kind == "sent") begin
        if (cycle < 1 || cycle > MAX_SENT || value != FRAME_WORDS)
          $fatal(1, "sent: %0d frames of %0d words", cycle, value);
        sent_frames = cycle;
      end
    end
    if (!$feof(fd)) $fatal(1, "%s.events: unparsed line after event %0d", case_path, event_count);
    $fclose(fd);

    if (sent_frames != 0) begin
      fd = $fopen({case_path, ".sent"}, "r");
      if (fd == 0) $fatal(1, "cannot open %s.sent", case_path);
      for (int f = 0; f < sent_frames; f++)
        for (int k = 0; k < FRAME_WORDS; k++) begin
          if ($fscanf(fd, "%h\n", data) != 1)
            $fatal(1, "%s.sent: word %0d of frame %0d missing", case_path, k, f);
          sent_word[f][k] = data;
        end
      $fclose(fd);
    end

    fd = $fopen({case_path, ".errors"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.errors", case_path);
    for (int lane = 0; lane < LANES; lane++) code = $fscanf(fd, "%d\n", expect_errors[lane]);
    $fclose(fd);
  endtask

  // wire lines, one per clk_link cycle
  int  cycle = -1;
  bit  running_lines = 1'b0;

  // the line that lane_bits takes at the next edge
  assign lane_bits_next = (running_lines && cycle + 1 < line_count) ? lines[cycle + 1]
                          : running_lines ? '0 : lane_bits;

  always @(posedge clk_link) begin
    if (running_lines) begin
      cycle <= cycle + 1;
      lane_bits <= (cycle + 1 < line_count) ? lines[cycle + 1] : '0;
    end
  end

  // Hold the link domain alone in reset in the case's cycles, set between edges
  function automatic bit in_reset(input int at);
    foreach (reset_first[r])
      if (at >= reset_first[r] && at <= reset_last[r]) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk_link) if (running_lines) rst_link = in_reset(cycle);

  // A lane that drops its alignment hunts on from the word a bit after the failed one, so a
  // take in the cycle of a drop lies at a later offset of the same line.
  int drops_seen  = 0;
  int drop_takes  = 0;
  int early_takes = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drop_check
    always @(posedge clk_link) begin
      if (!rst_link && u_rx.g_lane[lane].u_aligner.drop) begin
        drops_seen++;
        if (u_rx.g_lane[lane].u_aligner.take) begin
          drop_takes++;
          if (u_rx.g_lane[lane].u_aligner.take_offset <= u_rx.g_lane[lane].u_aligner.offset) begin
            early_takes++;
            miss($sformatf("lane %0d takes offset %0d in the cycle of its drop at offset %0d, cycle %0d",
                           lane, u_rx.g_lane[lane].u_aligner.take_offset,
                           u_rx.g_lane[lane].u_aligner.offset, cycle));
          end
        end
      end
    end
  end

  // compare the slot FIFO writes, the toggle and the loss events
  int  next_word = 0;
  int  written_words = 0;
  int  word_misses = 0;
  int  toggles_seen = 0;
  realtime loss_time = 0;
  realtime crossing_most = 0;
  int  losses_seen = 0;
  int  ups_seen = 0;
  int  rejects_seen = 0;
  int  event_misses = 0;
  logic toggle_before = 1'b0;
  logic up_before = 1'b0;
  logic [LANES-1:0] reject_before = '0;
  logic [149:0] written [$];
  int  up_cycles [$];

  function automatic int find_event(input string kind, input int cycle_now);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == kind && event_cycle[i] == cycle_now) return i;
    return -1;
  endfunction

  int unknown_cycles = 0;

  always @(posedge clk_link) begin
    if (running_lines && cycle >= 0) begin
      if (!known({fifo_wr_en, framing_lost, link_up, frame_toggle})) unknown_cycles++;
      if (fifo_wr_en && !rst_link) begin
        written_words++;
        written.push_back(fifo_wr_word);
        if (next_word >= word_count) begin
          word_misses++;
          miss($sformatf("unexpected slot word at cycle %0d", cycle));
        end else begin
          if (word_cycle[next_word] != cycle || word_value[next_word] != fifo_wr_word) begin
            word_misses++;
            miss($sformatf("slot word %0d: cycle %0d data %h, expected cycle %0d data %h",
                           next_word, cycle, fifo_wr_word, word_cycle[next_word],
                           word_value[next_word]));
          end
          next_word++;
        end
      end

      if (frame_toggle != toggle_before) begin
        toggles_seen++;
        if (find_event("toggle", cycle) < 0) begin
          event_misses++;
          miss($sformatf("frame toggle at cycle %0d not expected", cycle));
        end
      end

      // The FIFO drops the words left from the last run when a new run opens.
      if (link_up && !up_before) begin
        int index;
        written.delete();
        ups_seen++;
        up_cycles.push_back(cycle);
        index = find_event("up", cycle);
        if (index < 0 || event_value[index] != int'(lane0_offset)) begin
          event_misses++;
          miss($sformatf("link up at cycle %0d with lane 0 offset %0d not expected", cycle,
                         lane0_offset));
        end
      end

      // A failed deskew check rejects its lanes from four cycles after its line on.
      if (u_rx.reject != '0 && reject_before == '0) begin
        int index;
        rejects_seen++;
        index = find_event("reject", cycle);
        if (index < 0 || event_value[index] != int'(u_rx.reject)) begin
          event_misses++;
          miss($sformatf("deskew reject at cycle %0d of lanes %h not expected", cycle,
                         u_rx.reject));
        end
      end

      if (framing_lost) begin
        int index;
        losses_seen++;
        loss_time = $realtime;
        index = find_event("loss", cycle);
        if (index < 0 || event_value[index] != int'(loss_cause)) begin
          event_misses++;
          miss($sformatf("loss at cycle %0d cause %b not expected", cycle, loss_cause));
        end
      end
    end
    toggle_before <= frame_toggle;
    up_before     <= link_up;
    reject_before <= u_rx.reject;
  end

  // Every frame written must be one of the frames sent, word for word. A lane in frame off its
  // alignment word shows here even where the reference puts it there too.
  int                  sent_position = 0;
  logic [MAX_SENT-1:0] sent_match;
  bit                  sent_differs = 1'b0;
  int                  sent_checked = 0;
  int                  sent_misses = 0;

  always @(posedge clk_link) begin
    if (sent_frames != 0 && running_lines && cycle >= 0) begin
      if (rst_link || (link_up && !up_before)) begin
        sent_position = 0;
      end else if (fifo_wr_en) begin
        if (sent_position == 0) begin
          for (int f = 0; f < MAX_SENT; f++) sent_match[f] = f < sent_frames;
          sent_differs = 1'b0;
        end
        for (int f = 0; f < sent_frames; f++)
          if (fifo_wr_word != sent_word[f][sent_position]) sent_match[f] = 1'b0;

        // count a frame once, at its first word that no frame sent holds
        if (sent_match == '0 && !sent_differs) begin
          sent_differs = 1'b1;
          sent_misses++;
          miss($sformatf("slot word %0d of a frame at cycle %0d is not in any frame sent: %h",
                         sent_position, cycle, fifo_wr_word));
        end
        if (sent_position == FRAME_WORDS - 1) begin
          if (!sent_differs) sent_checked++;
          sent_position = 0;
        end else begin
          sent_position++;
        end
      end
    end
  end

  // read the slot FIFO on the datapath schedule: nine words per period, three periods per
  // 32 cycles, from a fixed delay after each link-up
  localparam int READ_DELAY = 70;
  int  dp_cycle = 0;
  int  read_count = 0;
  int  read_misses = 0;
  int  underflows = 0;
  int  overflows = 0;
  int  start_countdown = -1;
  bit  reading = 1'b0;
  logic schedule_read = 1'b0;
  int  superframe = 0;
  logic dp_toggle_seen;

  always @(posedge clk_link) if (fifo_overflow && !rst_link) overflows++;

  // Outputs are looked at only once the first resets are over, since flops start at random.
  always @(posedge clk_dp) if (!rst_dp) begin
    dp_cycle++;
    if (dp_framing_lost || !dp_link_up) begin
      reading <= 1'b0;
      schedule_read <= 1'b0;
      start_countdown <= -1;
    end else if (!reading && start_countdown < 0 && dp_link_up) begin
      start_countdown <= READ_DELAY;
    end else if (start_countdown > 0) begin
      start_countdown <= start_countdown - 1;
    end else if (start_countdown == 0) begin
      reading <= 1'b1;
      superframe <= 0;
      start_countdown <= -2;
    end
    if (reading) begin
      superframe <= superframe == 31 ? 0 : superframe + 1;
      schedule_read <= (superframe % 11) < 9 && superframe < 31;
    end
    if (rd_underflow) underflows++;
    if (dp_framing_lost && $realtime - loss_time > crossing_most) crossing_most = $realtime - loss_time;
    if (rd_valid) begin
      if (written.size() == 0 || rd_word != written[0]) begin
        read_misses++;
        miss($sformatf("slot FIFO read %0d differs from the word written", read_count));
      end
      if (written.size() != 0) void'(written.pop_front());
      read_count++;
    end
  end

  // Nothing may pass while the link domain is in reset. The registered outputs are judged
  // from the cycle after the first reset edge, and the lanes' in-frame flags a cycle later,
  // because the aligners are cleared through the receiver's run flop.
  logic [LANES-1:0] take_now;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reset_probe
    assign take_now[lane]  = u_rx.g_lane[lane].u_aligner.take;
  end

  int reset_cycles = 0;
  int reset_faults = 0;
  int first_take_misses = 0;
  int first_takes_seen = 0;
  logic [1:0] reset_before = 2'b00;
  logic [5:0] pointer_before;
  logic       pointer_held = 1'b0;

  function automatic bit take_expected(input int line, input int lane);
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == "first_take" && event_cycle[i] == line && event_value[i] == lane)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_link) if (running_lines) begin
    if (rst_link) begin
      reset_cycles++;
      if (u_fifo.accept) begin
        reset_faults++;
        miss($sformatf("slot FIFO accepts a write at cycle %0d in reset", cycle));
      end
    end
    if (reset_before[0]) begin
      if (fifo_wr_en || link_up || framing_lost || fifo_open || frame_toggle != toggle_before
          || |u_rx.positioned) begin
        reset_faults++;
        miss($sformatf("receiver output at cycle %0d in reset: write %b, up %b, loss %b, open %b, toggle %b, lanes positioned %h",
                       cycle, fifo_wr_en, link_up, framing_lost, fifo_open,
                       frame_toggle != toggle_before, u_rx.positioned));
      end
      if (&reset_before && lane_in_frame != '0) begin
        reset_faults++;
        miss($sformatf("lanes %h in frame at cycle %0d in reset", lane_in_frame, cycle));
      end
    end

    // A take needs the word a frame back, received since the reset. No lane takes a candidate
    // until line 80 after the first line after a reset, and then only the lanes whose two
    // words lie wholly in lines 0 and 80 after it, in the cycle after line 80.
    foreach (reset_last[r]) begin
      if (cycle > reset_last[r] && cycle <= reset_last[r] + 82)
        for (int lane = 0; lane < LANES; lane++) begin
          bit seen;
          bit wanted;
          seen   = take_now[lane];
          wanted = cycle == reset_last[r] + 82 && take_expected(reset_last[r] + 81, lane);
          if (seen) first_takes_seen++;
          if (seen != wanted) begin
            first_take_misses++;
            miss($sformatf("lane %0d %0s a candidate at cycle %0d after the reset ending at %0d",
                           lane, seen ? "takes" : "does not take", cycle, reset_last[r]));
          end
        end
    end
    reset_before <= {reset_before[0], rst_link};
  end

  // The FIFO's write pointer must not move at an edge in reset.
  always @(negedge clk_link) begin
    if (pointer_held && u_fifo.wr_ptr != pointer_before) begin
      reset_faults++;
      miss($sformatf("slot FIFO write pointer moves in reset at cycle %0d", cycle));
    end
    pointer_held   = rst_link;
    pointer_before = u_fifo.wr_ptr;
  end

  // Read the slot FIFO through every link reset: hold reads back from the reset until the read
  // side sees it, read in every cycle while it does, which must be refused, and read once in
  // the first cycle after, which must take the oldest word left from before the reset.
  logic probe_active = 1'b0;
  logic probe_read = 1'b0;
  logic probe_reset_before = 1'b0;
  logic probe_refused = 1'b0;
  logic probe_after = 1'b0;
  logic probe_word = 1'b0;
  int   refused_reads = 0;
  int   reads_after = 0;
  int   words_after = 0;
  int   probe_faults = 0;

  assign rd_en = probe_active ? probe_read : schedule_read;

  always @(negedge clk_dp) begin
    if (rst_link && running_lines) probe_active = 1'b1;
    else if (probe_active && !u_fifo.wr_reset_dp && !probe_reset_before && probe_read)
      probe_active = 1'b0;
    probe_read = probe_active && (u_fifo.wr_reset_dp || probe_reset_before);
    probe_reset_before = u_fifo.wr_reset_dp;
  end

  always @(posedge clk_dp) begin
    if (probe_refused && rd_valid) begin
      probe_faults++;
      miss($sformatf("slot FIFO read taken while its write side is in reset, clk_dp cycle %0d", dp_cycle));
    end
    if (probe_after && rd_valid != probe_word) begin
      probe_faults++;
      miss($sformatf("slot FIFO read in the first cycle after a link reset: valid %b, %0s word left",
                     rd_valid, probe_word ? "a" : "no"));
    end
    if (probe_active && rd_underflow) begin
      probe_faults++;
      miss("slot FIFO underflow around a link reset");
    end
    probe_refused = probe_active && rd_en && u_fifo.wr_reset_dp;
    probe_after   = probe_active && rd_en && !u_fifo.wr_reset_dp;
    probe_word    = !u_fifo.empty;
    if (probe_refused) refused_reads++;
    if (probe_after) begin
      reads_after++;
      if (probe_word) words_after++;
    end
  end

  // Link-up time after the resets, in lines from the first line after each reset to the rise
  // of link_up, against the case's limits. A reset with no link-up before the next reset counts
  // as NEVER, beyond any limit.
  localparam int NEVER = 32'h7fff_ffff;
  int relock [$];
  int relock_missing = 0;

  function automatic real percentile(input int percent);
    real rank;
    int  low;
    rank = percent / 100.0 * (relock.size() - 1);
    low  = int'($floor(rank));
    if (low + 1 >= relock.size()) return relock[low];
    return relock[low] + (rank - low) * (relock[low + 1] - relock[low]);
  endfunction

  task automatic judge_relock();
    int    value;
    int    j;
    int    cut;
    real   figure;
    bit    ok;
    string label;
    string shown;

    if (relock.size() == 0) begin
      check(1'b0, "link-up time: the case has limits but no link reset");
      return;
    end

    // sort the link-up times
    for (int i = 1; i < relock.size(); i++) begin
      value = relock[i];
      j = i - 1;
      while (j >= 0 && relock[j] > value) begin
        relock[j + 1] = relock[j];
        j--;
      end
      relock[j + 1] = value;
    end

    cut = 0;
    foreach (relock[i]) if (relock[i] == NEVER) cut++;
    if (cut != 0)
      $display("  link resets: %0d of %0d resets without a link-up before the next reset", cut,
               relock.size());

    foreach (limit_percent[i]) begin
      figure = percentile(limit_percent[i]);
      ok = figure <= limit_lines[i];
      if (limit_percent[i] == 50) label = "the median";
      else if (limit_percent[i] == 100) label = "the worst";
      else label = $sformatf("the %0dth percentile", limit_percent[i]);
      if (figure >= line_count) shown = "no link-up";
      else shown = $sformatf("link-up %.1f frames after the reset", figure / FRAME_LINES);
      $display("  link resets: %s: %s at %s of %0d, limit %.1f", ok ? "pass" : "FAIL", shown,
               label, relock.size(), limit_lines[i] / FRAME_LINES);
      if (ok) passed++;
      else failed++;
    end
  endtask

  int toggles;
  int losses;
  int ups;
  int rejects;
  int wrong;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "give +case=<path without suffix>");
    load_case();
    $display("tb_link_rx: %s, %0d lines, %0d words and %0d events expected", case_path,
             line_count, word_count, event_count);

    // Release the resets and give line 0 between edges, so that every simulator takes them at
    // the same clk_link edge. The link reset falls with line 0, so that line 0 is the first
    // line after the reset and the hunt floor is its first bit, as the reference has it.
    repeat (19) @(posedge clk_link);
    @(negedge clk_link);
    rst_dp   = 1'b0;
    @(negedge clk_link);
    rst_link = 1'b0;
    lane_bits = lines[0];
    cycle = 0;
    running_lines = 1'b1;
    @(posedge clk_link);
    #1;

    // no unknown control output after the resets
    repeat (8) @(posedge clk_dp);
    check(known({fifo_wr_en, fifo_open, framing_lost, link_up, frame_toggle, lane0_offset,
                 loss_cause, lane_in_frame, fifo_overflow, fifo_underflow}),
          "clk_link control outputs known after reset");
    check(known({dp_link_up, dp_all_in_frame, dp_framing_lost, dp_loss_cause, dp_lane_in_frame,
                 dp_lane_errors, rd_valid, rd_underflow, fill}),
          "clk_dp control outputs known after reset");

    while (cycle < line_count + 200) begin
      @(posedge clk_link);
      if (cycle % 2000 == 0 && cycle > 0)
        $display("  cycle %0d: %0d words written, %0d read, link up %b", cycle, written_words,
                 read_count, link_up);
    end

    // let the error counts reach clk_dp
    repeat (2000) @(posedge clk_link);

    check(next_word == word_count && word_misses == 0,
          $sformatf("slot words: %0d of %0d written at the expected cycle with the expected data",
                    next_word - word_misses, word_count));
    begin
      toggles = 0;
      losses = 0;
      ups = 0;
      rejects = 0;
      for (int i = 0; i < event_count; i++) begin
        if (event_kind[i] == "toggle") toggles++;
        if (event_kind[i] == "loss") losses++;
        if (event_kind[i] == "up") ups++;
        if (event_kind[i] == "reject") rejects++;
      end
      check(toggles_seen == toggles && ups_seen == ups && event_misses == 0,
            $sformatf("frame toggle: %0d flips, %0d link-ups, expected %0d and %0d", toggles_seen,
                      ups_seen, toggles, ups));
      check(losses_seen == losses && event_misses == 0,
            $sformatf("loss of framing: %0d at the expected cycle and cause, expected %0d",
                      losses_seen, losses));
      check(rejects_seen == rejects && event_misses == 0,
            $sformatf("deskew rejects: %0d at the expected cycle and lanes, expected %0d",
                      rejects_seen, rejects));
    end
    begin
      wrong = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (int'(dp_lane_errors[lane]) != expect_errors[lane]) begin
          wrong++;
          $display("  lane %0d: %0d bad frames counted, expected %0d", lane, dp_lane_errors[lane],
                   expect_errors[lane]);
        end
      check(wrong == 0, "bad frame counts in clk_dp");
    end
    check(read_misses == 0 && (read_count > 0) == (word_count > 0),
          $sformatf("slot FIFO: %0d words read in write order", read_count));
    check(overflows == 0, $sformatf("slot FIFO: %0d overflows", overflows));
    check(early_takes == 0,
          $sformatf("lane aligners: %0d drops, %0d taking a later word of the line, %0d an earlier one",
                    drops_seen, drop_takes, early_takes));
    check(unknown_cycles == 0, $sformatf("%0d cycles with an unknown control output",
                                         unknown_cycles));
    if (sent_frames != 0) begin
      check(sent_misses == 0 && sent_checked > 0,
            $sformatf("frames sent: %0d frames written as one of the %0d frames sent, %0d not",
                      sent_checked, sent_frames, sent_misses));
      $display("  frames sent: %0d frames written, %0d of them none of the %0d frames sent",
               sent_checked + sent_misses, sent_misses, sent_frames);
    end
    if (reset_first.size() != 0) begin
      check(reset_faults == 0,
            $sformatf("link resets: %0d cycles in reset, %0d outputs or writes passed",
                      reset_cycles, reset_faults));
      check(first_take_misses == 0,
            $sformatf("link resets: %0d lanes take a candidate in the first line after a reset, %0d differ from the reference",
                      first_takes_seen, first_take_misses));
      check(probe_faults == 0 && reads_after == reset_first.size() && refused_reads > 0
            && words_after > 0,
            $sformatf("link resets: %0d slot FIFO reads refused in reset, %0d reads after, %0d of them taking a word left, %0d faults",
                      refused_reads, reads_after, words_after, probe_faults));
      foreach (reset_last[r]) begin
        int back;
        bit before_next;
        back = -1;
        foreach (up_cycles[u]) if (back < 0 && up_cycles[u] > reset_last[r]) back = up_cycles[u];
        before_next = back > 0 && (r + 1 == reset_first.size() || back < reset_first[r + 1]);
        check(back > 0, $sformatf("link resets: link up again after the reset in cycles %0d to %0d",
                                  reset_first[r], reset_last[r]));

        // show every reset of a short list, and the first few without a link-up of a long one
        if (before_next && reset_last.size() <= 100)
          $display("  link resets: reset in cycles %0d to %0d, link up again at cycle %0d, %.1f frames after the reset",
                   reset_first[r], reset_last[r], back, (back - reset_last[r] - 1) / FRAME_LINES);
        else if (!before_next && (reset_last.size() <= 100 || relock_missing < 12))
          $display("  link resets: reset in cycles %0d to %0d, no link-up before the next reset",
                   reset_first[r], reset_last[r]);
        if (before_next) relock.push_back(back - reset_last[r] - 1);
        else begin
          relock.push_back(NEVER);
          relock_missing++;
        end
      end
      $display("  link resets: %0d slot FIFO reads refused, %0d of %0d reads after taking a word, %0d lanes taking a candidate in the first line that can",
               refused_reads, words_after, reads_after, first_takes_seen);
    end
    if (limit_percent.size() != 0) judge_relock();
    $display("  lane aligners: %0d drops, %0d taking a later word of the same line", drops_seen,
             drop_takes);
    $display("  slot FIFO fill %0d to %0d words while reading, %0d underflows after losses",
             fill_min, fill_max, underflows);
    if (losses_seen > 0)
      $display("  loss of framing reaches clk_dp at most %.1f ns after the clk_link pulse",
               crossing_most / 1000.0);

    // A lane failing just after its alignment word is declared with the verdict of its first
    // frame (320 ticks and the next alignment word) or its second (640), and 12 to 15 ticks of
    // pipeline. Random bits that pass three of the first four checks reach the third (960).
    for (int i = 0; i < event_count; i++)
      if (event_kind[i] == "fail" || event_kind[i] == "late") begin
        int declared;
        bit in_time;
        declared = -1;
        for (int j = 0; j < event_count; j++)
          if (event_kind[j] == "loss" && declared < 0 && 4 * event_cycle[j] > event_cycle[i])
            declared = 4 * event_cycle[j] - event_cycle[i];
        if (event_kind[i] == "late") in_time = declared >= 972 && declared <= 975;
        else in_time = (declared >= 332 && declared <= 335) || (declared >= 652 && declared <= 655);
        check(in_time,
              $sformatf("lane %0d failing at tick %0d: loss declared %0d ticks later at lane_bits",
                        event_value[i], event_cycle[i], declared));
        $display("  lane %0d failing at tick %0d: loss declared %0d ticks later at lane_bits",
                 event_value[i], event_cycle[i], declared);
      end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
