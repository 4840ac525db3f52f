// Link receiver

module link_rx
  import ifagg_pkg::*;
  import link_pkg::*;
#(
  // 1 when bit 3 of each lane's 4-bit word is the earliest on the wire
  parameter bit FIRST_BIT_HIGH = 1'b1
) (
  input  logic                    clk_link,
  input  logic                    rst_link,
  // copies of rst_link, equal in every cycle, for each lane aligner and the frame hold
  input  logic [LANES-1:0]        rst_lanes,
  input  logic                    rst_hold,
  input  logic [LANES-1:0][3:0]   lane_bits,
  // the word that lane_bits takes at the next edge
  input  logic [LANES-1:0][3:0]   lane_bits_next,
  input  logic                    link_enable,

  // slot FIFO write side
  output logic                    fifo_open,
  output logic                    fifo_wr_en,
  output slot_word_t              fifo_wr_word,
  input  logic                    fifo_overflow,
  input  logic                    fifo_underflow,

  // timebase
  output logic                    frame_toggle,
  output logic [1:0]              lane0_offset,

  // status, clk_link
  output logic                    link_up,
  output logic                    framing_lost,
  output logic [4:0]              loss_cause,
  output logic [LANES-1:0]        lane_in_frame,

  // status, clk_dp
  input  logic                    clk_dp,
  input  logic                    rst_dp,
  output logic                    dp_link_up,
  output logic                    dp_all_in_frame,
  output logic                    dp_framing_lost,
  output logic [4:0]              dp_loss_cause,
  output logic [LANES-1:0]        dp_lane_in_frame,
  output logic [LANES-1:0][15:0]  dp_lane_errors,
  output logic                    dp_status_updated
);

  // put each lane's word in wire order, bit 3 the earliest
  logic [LANES-1:0][3:0] bits;
  logic [LANES-1:0][3:0] bits_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bits
    for (genvar b = 0; b < 4; b++) begin : g_bit
      assign bits[lane][b]      = FIRST_BIT_HIGH ? lane_bits[lane][b] : lane_bits[lane][3-b];
      assign bits_next[lane][b] = FIRST_BIT_HIGH ? lane_bits_next[lane][b]
                                                 : lane_bits_next[lane][3-b];
    end
  end

  // Reset and enable reach the link state through one run flop and each lane through a copy of
  // its own, so that their logic stays out of the routes to the 20 lanes. With one flop for
  // all, synthesis shared each lane's clear between the lanes, and its route from the link
  // reset to the far lanes' reset inputs set the clk_link limit of run U55 seed 1. keep stops
  // synthesis from merging the copies.
  logic             run;
  logic [LANES-1:0] run_lane;

  always_ff @(posedge clk_link) run <= link_enable && !rst_link;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_run
    (* keep *) always_ff @(posedge clk_link) run_lane[lane] <= link_enable && !rst_lanes[lane];
  end

  // lane aligners
  logic                   restart;
  logic                   linked;
  logic                   running;
  logic [LANES-1:0][3:0]  word;
  logic [LANES-1:0][6:0]  position;
  logic [LANES-1:0]       positioned;
  // Only lane 0's start flag sets the master position.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       at_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]       framed;
  // Only lane 0's bit offset leaves the receiver.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][1:0]  offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]       failed;
  logic [LANES-1:0]       lost;
  logic [LANES-1:0]       reject;

  // Delay line of the lanes' words, so that each aligner sees the line a frame back beside the
  // current one. The EBRs read two cycles after their address, and the aligner registers the
  // word once more, so the read address leads the write address by PAST_LEAD rows to give a
  // word that is FRAME_CYCLES - 1 lines old where it leaves the RAM.
  localparam int PAST_LEAD = 3;

  logic [6:0]            past_write;
  logic [6:0]            past_read;
  logic [LANES*4-1:0]    past_data;
  logic [LANES-1:0][3:0] past_bits;
  logic [6:0]            since_reset;
  logic                  past_any;
  logic                  past_all;

  always_ff @(posedge clk_link) begin
    past_write <= past_write == 7'(FRAME_CYCLES - 1) ? 7'd0 : past_write + 7'd1;
    past_read  <= past_read == 7'(FRAME_CYCLES - 1) ? 7'd0 : past_read + 7'd1;
    if (rst_link) begin
      past_write <= 7'd0;
      past_read  <= 7'(PAST_LEAD);
    end
  end

  hold_ram #(.WIDTH(36)) u_past_early (
    .clk (clk_link), .write (1'b1), .write_address ({1'b0, past_write}),
    .write_data (bits[8:0]), .read_address ({1'b0, past_read}), .read_data (past_data[35:0])
  );

  hold_ram #(.WIDTH(36)) u_past_late (
    .clk (clk_link), .write (1'b1), .write_address ({1'b0, past_write}),
    .write_data (bits[17:9]), .read_address ({1'b0, past_read}), .read_data (past_data[71:36])
  );

  hold_ram #(.WIDTH(8)) u_past_last (
    .clk (clk_link), .write (1'b1), .write_address ({1'b0, past_write}),
    .write_data (bits[LANES-1:18]), .read_address ({1'b0, past_read}),
    .read_data (past_data[79:72])
  );

  assign past_bits = past_data;

  // The aligners load their flags of line c - FRAME_CYCLES + 1 in cycle c. past_any is set when
  // that line is the first after the reset or later, and past_all when the line before it is
  // too, which the words at offsets 0 to 2 reach into.
  always_ff @(posedge clk_link) begin
    if (since_reset != 7'h7F) since_reset <= since_reset + 7'd1;
    past_any <= since_reset >= 7'(FRAME_CYCLES - 2);
    past_all <= since_reset >= 7'(FRAME_CYCLES - 1);
    if (rst_link) begin
      since_reset <= 7'd0;
      past_any    <= 1'b0;
      past_all    <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_aligner u_aligner (
      .clk         (clk_link),
      .rst         (rst_lanes[lane]),
      .bits        (bits[lane]),
      .bits_next   (bits_next[lane]),
      .past_bits   (past_bits[lane]),
      .past_any    (past_any),
      .past_all    (past_all),
      .run         (run_lane[lane]),
      .restart     (restart),
      .linked      (linked),
      .reject      (reject[lane]),
      .counting    (running),
      .word        (word[lane]),
      .position    (position[lane]),
      .at_start    (at_start[lane]),
      .positioned  (positioned[lane]),
      .framed      (framed[lane]),
      .offset      (offset[lane]),
      .failed      (failed[lane]),
      .lost        (lost[lane])
    );
  end

  assign lane_in_frame = framed;
  assign lane0_offset  = offset[0];

  // master frame position, LEAD cycles behind lane 0, set again at each of lane 0's frame starts
  // and at its take
  logic [6:0] master;
  logic       master_end;
  logic       master_decide;
  logic       master_clear;
  logic       master_parity;
  logic       master_set;
  logic       master_take;
  logic       lane0_positioned;

  // Lane 0's start flag is its position compare, registered beside the count: the compare
  // after a route across the lanes set the clk_link limit of run U17 seed 5. A lane is in frame
  // two frames after its take, so the master is also set from lane 0's first positioned word
  // (position 1), and the other lanes' window flags are right from their first frame start.
  assign master_set  = positioned[0] && at_start[0];
  assign master_take = positioned[0] && !lane0_positioned;

  always_ff @(posedge clk_link) begin
    lane0_positioned <= positioned[0];
    if (master_set || master_take) begin
      master        <= master_set ? 7'(FRAME_CYCLES - LEAD + 1) : 7'(FRAME_CYCLES - LEAD + 2);
      master_end    <= 1'b0;
      master_decide <= 1'b0;
      master_clear  <= 1'b0;
    end else begin
      master        <= master_end ? 7'd0 : master + 7'd1;
      master_end    <= master == 7'(FRAME_CYCLES - 2);
      master_decide <= master == 7'(DECISION - 1);
      master_clear  <= !master_end && master == 7'd39;
      if (master_end) master_parity <= !master_parity;
    end

    if (rst_link) begin
      master        <= 7'd0;
      master_end    <= 1'b0;
      master_decide <= 1'b0;
      master_clear  <= 1'b0;
      master_parity <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_link)
    if (!rst_link && master_clear != (master == 7'd40))
      $error("link_rx: master_clear out of step with the master position");
`endif

  // A lane is inside the deskew window when its frame starts while the master is at 64 to 79.
  logic [LANES-1:0] in_window;

  always_ff @(posedge clk_link) begin
    for (int lane = 0; lane < LANES; lane++)
      if (positioned[lane] && position[lane] == 7'd0) in_window[lane] <= master[6];
    if (rst_link) in_window <= '0;
  end

  // bad frames of the current master frame
  function automatic logic at_least_two(input logic [LANES-1:0] flags);
    logic [LANES/4-1:0] any;
    logic [LANES/4-1:0] two;
    logic               groups_two;
    for (int g = 0; g < LANES / 4; g++) begin
      any[g] = |flags[4*g +: 4];
      two[g] = (flags[4*g] & |flags[4*g+1 +: 3]) | (flags[4*g+1] & |flags[4*g+2 +: 2])
               | (flags[4*g+2] & flags[4*g+3]);
    end
    groups_two = 1'b0;
    for (int g = 0; g < LANES / 4; g++)
      for (int h = g + 1; h < LANES / 4; h++) groups_two = groups_two | (any[g] & any[h]);
    return |two | groups_two;
  endfunction

  logic [LANES-1:0] bad_frame;
  logic             bad_seen;
  logic             two_bad;
  logic             any_lost;
  logic             all_framed;
  logic             fifo_fault;
  logic             loss;

  always_ff @(posedge clk_link) begin
    two_bad <= at_least_two(failed) || (bad_seen && |failed);

    bad_frame <= bad_frame | failed;
    bad_seen  <= bad_seen || |failed;
    // master_clear is master == 40, registered beside the count: the decode into the bad frame
    // flags' reset set the clk_link limit of run U35 seed 2
    if (master_clear || restart) begin
      bad_frame <= '0;
      bad_seen  <= 1'b0;
    end

    any_lost   <= |lost;
    all_framed <= &framed && !restart;
    fifo_fault <= fifo_overflow || fifo_underflow;

    if (rst_link) begin
      two_bad    <= 1'b0;
      bad_frame  <= '0;
      bad_seen   <= 1'b0;
      any_lost   <= 1'b0;
      all_framed <= 1'b0;
      fifo_fault <= 1'b0;
    end
  end

  // deskew check
  // The lanes outside lane 0's window are rejected, or lane 0 alone when they are half of the
  // others or more. A lane rewrites its window flag at each of its frame starts, with the same
  // value once lane 0 has taken its candidate. Every lane has held its candidate for two frames
  // at the check, so the flags' AND and the count of the lanes outside may lag the flags by one
  // and two cycles.
  localparam int GROUPS = (LANES + 3) / 5;

  function automatic logic [2:0] outside_of(input logic [LANES-1:0] window, input int first);
    logic [2:0] count;
    count = 3'd0;
    for (int lane = first; lane < first + 5 && lane < LANES; lane++)
      count = count + 3'(!window[lane]);
    return count;
  endfunction

  function automatic logic [4:0] sum_of(input logic [GROUPS-1:0][2:0] counts);
    logic [4:0] sum;
    sum = 5'd0;
    for (int g = 0; g < GROUPS; g++) sum = sum + 5'(counts[g]);
    return sum;
  endfunction

  logic [GROUPS-1:0][2:0] group_outside;
  logic                   any_outside;
  logic                   outvoted;
  logic                   skew_fault;

  always_ff @(posedge clk_link) begin
    for (int g = 0; g < GROUPS; g++) group_outside[g] <= outside_of(in_window, 5 * g + 1);
    outvoted    <= sum_of(group_outside) >= 5'(LANES / 2);
    any_outside <= !(&in_window);
  end

  assign skew_fault = all_framed && !linked && any_outside;

  always_ff @(posedge clk_link) begin
    reject <= '0;
    if (skew_fault) reject <= outvoted ? LANES'(1) : ~in_window;
    if (rst_link) reject <= '0;
  end

  // loss of framing
  // The lanes see the link up through their own register, so one can still drop its alignment
  // in the three cycles after all were in frame. Such a drop stops the link coming up, or is a
  // loss once it is up.
  logic dropped;
  logic fifo_loss;

  assign fifo_loss = fifo_fault && running;

  // Verdicts still in the pipeline behind a loss must not declare it again.
  logic lanes_loss;
  logic repeat_loss;

  assign lanes_loss  = two_bad && running;
  assign repeat_loss = any_lost && running;

  always_ff @(posedge clk_link) begin
    dropped <= linked && !(&framed) && !restart;
    restart <= !restart && (lanes_loss || repeat_loss || fifo_loss || dropped);
    if (!restart && (lanes_loss || repeat_loss || fifo_loss || dropped))
      loss_cause <= {dropped, fifo_loss, 1'b0, repeat_loss, lanes_loss};
    if (rst_link) begin
      dropped    <= 1'b0;
      restart    <= 1'b0;
      loss_cause <= 5'd0;
    end
  end

  assign loss         = restart;
  assign framing_lost = loss;

  // link up and release decisions
  logic decision;
  logic busy;

  assign decision = master_decide && linked && !loss;

  always_ff @(posedge clk_link) begin
    if (loss || !run) begin
      linked  <= 1'b0;
      running <= 1'b0;
    end else begin
      if (all_framed && &framed && !linked && &in_window) linked <= 1'b1;
      if (decision) running <= 1'b1;
    end

    if (rst_link) begin
      linked  <= 1'b0;
      running <= 1'b0;
    end
  end

  assign link_up   = running;
  assign fifo_open = running || busy;

  // The toggle is left out of the reset so that a reset never looks like a frame start. It
  // holds while the link is in reset, because the first clk_link edges after power-up or a
  // clock stop still see the decision frozen before the reset.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_link) if (decision && !rst_link) toggle <= !toggle;

  assign frame_toggle = toggle;

  // deskew, hold and slot words
  frame_hold u_hold (
    .clk           (clk_link),
    .rst           (rst_hold),
    .word          (word),
    .position      (position),
    .positioned    (positioned),
    .master        (master),
    .master_parity (master_parity),
    .hold_write    (running || !busy),
    .release_frame (decision),
    .release_go    (running),
    .release_bad   (bad_frame),
    .busy          (busy),
    .wr_en         (fifo_wr_en),
    .wr_word       (fifo_wr_word)
  );

  // A bad frame is counted two cycles after its verdict, so that the verdicts that follow
  // the one declaring a loss, and reach the loss logic too late, are dropped.
  logic [LANES-1:0] bad_verdict;
  logic [LANES-1:0] bad_settled;

  always_ff @(posedge clk_link) begin
    bad_verdict <= failed & {LANES{!restart}};
    bad_settled <= restart ? '0 : bad_verdict;
    if (rst_link) begin
      bad_verdict <= '0;
      bad_settled <= '0;
    end
  end

  // Count bad frames in one LUT RAM. A scan visits every lane each 20 cycles: it reads the
  // count, checks it against its maximum a cycle later and writes it back a cycle after that,
  // adding the frame flagged since the last visit.
  logic [LANES-1:0] pending;
  logic [4:0]       scan;
  logic [4:0]       scan_read;
  logic [4:0]       scan_write;
  logic             clearing;
  logic             clearing_read;
  logic             clearing_write;
  logic             add_read;
  logic             add_write;
  logic             count_full;
  logic [15:0]      count_read;
  logic [15:0]      count_held;
  logic [15:0]      count_next;
  logic [15:0]      counts [32];

  assign count_next = clearing_write ? 16'd0 : count_held + 16'(add_write && !count_full);

  always_ff @(posedge clk_link) begin
    count_read <= counts[scan];
    counts[scan_write] <= count_next;
  end

  always_ff @(posedge clk_link) begin
    add_read       <= pending[scan];
    scan_read      <= scan;
    clearing_read  <= clearing;
    add_write      <= add_read;
    scan_write     <= scan_read;
    clearing_write <= clearing_read;
    count_held     <= count_read;
    count_full     <= &count_read;

    pending[scan] <= 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (bad_settled[lane]) pending[lane] <= 1'b1;

    scan <= scan == 5'(LANES - 1) ? 5'd0 : scan + 5'd1;
    if (scan == 5'(LANES - 1)) clearing <= 1'b0;

    if (rst_link) begin
      pending  <= '0;
      scan     <= 5'd0;
      clearing <= 1'b1;
    end
  end

  // send each lane's count to clk_dp in turn
  logic        send_toggle;
  logic        send_ack;
  logic [4:0]  send_lane;
  logic [4:0]  sent_lane;
  logic [15:0] sent_count;

  always_ff @(posedge clk_link) begin
    if (send_toggle == send_ack && scan_write == send_lane && !clearing_write) begin
      sent_lane   <= send_lane;
      sent_count  <= count_next;
      send_toggle <= !send_toggle;
      send_lane   <= send_lane == 5'(LANES - 1) ? 5'd0 : send_lane + 5'd1;
    end
    if (rst_link) begin
      send_toggle <= 1'b0;
      send_lane   <= 5'd0;
      sent_lane   <= 5'd0;
      sent_count  <= 16'd0;
    end
  end

  logic receive_toggle;
  logic receive_before;

  sync_level u_send (.clk (clk_dp), .rst (rst_dp), .d (send_toggle), .q (receive_toggle));
  sync_level u_ack (.clk (clk_link), .rst (rst_link), .d (receive_before), .q (send_ack));

  // The lane and count stay put from the toggle until its acknowledge returns.
  always_ff @(posedge clk_dp) begin
    receive_before    <= receive_toggle;
    dp_status_updated <= receive_toggle != receive_before;
    if (receive_toggle != receive_before) dp_lane_errors[sent_lane] <= sent_count;
    if (rst_dp) begin
      receive_before    <= 1'b0;
      dp_status_updated <= 1'b0;
      dp_lane_errors    <= '0;
    end
  end

  // levels and the loss event to clk_dp
  sync_level #(.WIDTH(LANES + 7)) u_status_level (
    .clk (clk_dp),
    .rst (rst_dp),
    .d   ({loss_cause, framed, running, all_framed}),
    .q   ({dp_loss_cause, dp_lane_in_frame, dp_link_up, dp_all_in_frame})
  );

  // Neither side of the loss toggle is reset, so a reset of either domain is never taken
  // for a loss. The toggle holds while the link is in reset, as the frame start toggle does,
  // because restart is unknown at the first clk_link edge after power-up.
  /* verilator lint_off PROCASSINIT */
  logic loss_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic loss_toggle_dp;
  logic loss_toggle_before;

  always_ff @(posedge clk_link) if (loss && !rst_link) loss_toggle <= !loss_toggle;

  sync_level u_loss (.clk (clk_dp), .rst (1'b0), .d (loss_toggle), .q (loss_toggle_dp));

  always_ff @(posedge clk_dp) begin
    loss_toggle_before <= loss_toggle_dp;
    dp_framing_lost    <= loss_toggle_dp != loss_toggle_before && !rst_dp;
  end

endmodule
