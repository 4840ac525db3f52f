// Link lane aligner

module lane_aligner
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  bits,
  input  logic [3:0]  bits_next,
  input  logic [3:0]  past_bits,
  input  logic        past_any,
  input  logic        past_all,
  input  logic        run,
  input  logic        restart,
  input  logic        linked,
  input  logic        reject,
  input  logic        counting,
  output logic [3:0]  word,
  output logic [6:0]  position,
  output logic        at_start,
  output logic        positioned,
  output logic        framed,
  output logic [1:0]  offset,
  output logic        failed,
  output logic        lost
);

  // one-hot alignment state
  logic       hunting;
  logic       confirming;
  logic       in_frame;
  logic [6:0] pos;
  logic       pos_start;
  logic       pos_first;
  logic       pos_crc;
  logic       taken;
  logic [1:0] count;
  logic [3:0] crc;
  logic       crc_ok;
  logic       prev_bad;
  logic [2:0] held;
  logic [3:0] lead;

  // The receiver's run flop follows reset and enable a cycle late, so the alignment state
  // is cleared a cycle after them.
  logic kill;

  assign kill = !run || restart;

  // Register the pins' word and, beside it, where a candidate ends in it: an alignment word
  // whose line a frame back held, at the same bit, the word before it in the pattern. Each
  // word of the pins' next line is classed a cycle ahead from bits_next, and the pair compare
  // is done a cycle early, so that the hunt decision is two LUT levels from flops.
  logic [6:0] window_next;
  logic [6:0] window_ahead;
  logic [3:0] is_one;
  logic [3:0] is_zero;
  logic [3:0] match_next;
  logic [1:0] first_offset;
  logic       any_match;

  assign window_ahead = {bits[2:0], bits_next};

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      is_one[o]  <= window_ahead[6-o -: 4] == ALIGN_WORD;
      is_zero[o] <= window_ahead[6-o -: 4] == ~ALIGN_WORD;
    end
  end

  // The line a frame back comes from the receiver's delay line a cycle early. Its words are
  // classed a cycle ahead into a flag for each word and offset, past_one where it holds 1101 and
  // past_zero where it holds 0010. The flags are cleared while their line lies before the first
  // line after a reset (past_any), and those of offsets 0 to 2, which reach into the line
  // before, while that line does (past_all).
  logic [2:0] past_held;
  logic [6:0] past_window;
  logic [3:0] past_one;
  logic [3:0] past_zero;
  logic [3:0] past_to_one;
  logic [3:0] past_to_zero;

  assign past_window = {past_held, past_bits};

  always_ff @(posedge clk) begin
    past_held <= past_bits[2:0];
    for (int o = 0; o < 4; o++) begin
      past_one[o]  <= past_window[6-o -: 4] == ALIGN_WORD;
      past_zero[o] <= past_window[6-o -: 4] == ~ALIGN_WORD;
    end
    if (!past_all) begin
      past_one[2:0]  <= 3'd0;
      past_zero[2:0] <= 3'd0;
    end
    if (!past_any) begin
      past_one[3]  <= 1'b0;
      past_zero[3] <= 1'b0;
    end
  end

  // where the word a frame back is one that 1101 or 0010 follows in the pattern
  assign past_to_one  = (PATTERN_PAIRS[2'b11] ? past_one : '0) | (PATTERN_PAIRS[2'b01] ? past_zero : '0);
  assign past_to_zero = (PATTERN_PAIRS[2'b10] ? past_one : '0) | (PATTERN_PAIRS[2'b00] ? past_zero : '0);

  assign window_next = {held[2:0], bits};

  always_comb begin
    for (int o = 0; o < 4; o++)
      match_next[o] = (is_one[o] && past_to_one[o]) || (is_zero[o] && past_to_zero[o]);
  end

  function automatic logic [1:0] earliest(input logic [3:0] flags);
    logic [1:0] found;
    found = 2'd0;
    for (int o = 3; o >= 0; o--)
      if (flags[o]) found = 2'(o);
    return found;
  endfunction

  // The lane's place in the alignment pattern is the run of its last three pattern bits
  // (recent, newest at bit 0, 1 for 1101 and 0 for 0010). A take holds two words, and the first
  // check after it accepts either word that makes a run of the pattern with them. The word
  // check reads the place through allow_one and allow_zero, the words that the next check
  // accepts, a cycle after it.
  logic [2:0] recent;
  logic       run_check;
  logic       allow_one;
  logic       allow_zero;

  always_ff @(posedge clk) begin
    allow_one  <= run_check ? PATTERN_RUNS[{recent[1:0], 1'b1}] : PATTERN_FOLLOWS[recent];
    allow_zero <= run_check ? PATTERN_RUNS[{recent[1:0], 1'b0}] : !PATTERN_FOLLOWS[recent];
  end

  // The check at the current offset and place is registered too. A new offset or place only
  // takes effect at the next alignment word, 80 cycles after it is set. The word is checked in
  // two parts, so that word_ok is three LUT levels from flops. The bits that the window will hold
  // in the next cycle are checked a cycle early against both words, into one flag for each
  // value of the first bit of the pins' word, and a flag is cleared when the place does not
  // accept its word. The pins' word is then checked against its own first bit, which picks the
  // word. The head flags therefore follow the offset and the place up to three cycles late. No
  // check sees this, because neither changes in the three cycles before an alignment word.
  logic       word_ok;
  logic [3:0] word_one;
  logic       head_match_one;
  logic       head_match_zero;
  logic       head_one;
  logic       head_zero;
  logic [2:0] tail_ok;

  // the alignment word whose bit at the offset is 1
  assign word_one = ALIGN_WORD[offset] ? ALIGN_WORD : ~ALIGN_WORD;

  always_comb begin
    head_match_one  = 1'b1;
    head_match_zero = 1'b1;
    for (int b = 1; b < 4; b++)
      if (b > int'(offset)) begin
        head_match_one  = head_match_one && bits[b - int'(offset) - 1] == word_one[b];
        head_match_zero = head_match_zero && bits[b - int'(offset) - 1] != word_one[b];
      end
    for (int i = 0; i < 3; i++)
      tail_ok[i] = i + int'(offset) < 3
                   || (bits[i] == bits[3]) == word_one[(i + int'(offset) + 1) % 4];
  end

  always_ff @(posedge clk) begin
    head_one  <= head_match_one && (ALIGN_WORD[offset] ? allow_one : allow_zero);
    head_zero <= head_match_zero && (ALIGN_WORD[offset] ? allow_zero : allow_one);
    word_ok   <= (bits[3] ? head_one : head_zero) && &tail_ok;
  end

  // Register the earliest match and whether there is one, so that a take starts from flops. The
  // word select after a decode of the flags limited clk_link in run U51 (8.49 ns on seed 1), so
  // the word at the candidate's offset is registered apart below. A lane that fails a check
  // hunts on from the word a bit after the failed one, so the matches after the offset are
  // registered apart for a take in the cycle of a drop.
  logic [3:0] match_after;
  logic [1:0] later_offset;
  logic       later_match;

  always_comb
    for (int o = 0; o < 4; o++) match_after[o] = match_next[o] && o > int'(offset);

  always_ff @(posedge clk) begin
    held         <= bits[2:0];
    any_match    <= |match_next;
    first_offset <= earliest(match_next);
    later_match  <= |match_after;
    later_offset <= earliest(match_after);
    if (rst) begin
      any_match   <= 1'b0;
      later_match <= 1'b0;
    end
  end

  // The position count restarts a cycle after a candidate is taken, with the word of that
  // cycle at position 1, which keeps the take decision off the counter. A stray CRC position
  // in that cycle is harmless, as the CRC result is written again before it is used.
  logic [6:0] pos_now;
  logic       at_first;

  assign pos_now  = taken ? 7'd1 : pos;
  assign at_first = pos_first || taken;

  // The word at the offset is registered from the next window too, and beside it the word at
  // the candidate's offset. The cycle after a take reads the second, so that the CRC of the
  // lane's first frame after the take starts from its word 1 and the take stays out of the
  // word select.
  logic [3:0] current;
  logic [3:0] kept_word;
  logic [3:0] taken_word;
  logic [1:0] take_offset;
  logic       decide;
  logic       bad;

  assign take_offset = hunting ? first_offset : later_offset;

  always_ff @(posedge clk) begin
    kept_word  <= window_next[6-offset -: 4];
    taken_word <= window_next[6-take_offset -: 4];
  end

  assign current = taken ? taken_word : kept_word;

  // check the expected alignment word
  assign decide  = in_frame && pos_start;
  assign bad     = !(crc_ok && word_ok);


  // Arm the check of the next alignment word a cycle ahead, from the state at position 79,
  // which keeps the global link state out of the hunt decision. The count is stale in the
  // cycle after a take and must not arm the check then.
  logic checking;
  logic armed;

  assign checking = pos_crc && !taken && (confirming || (in_frame && !linked));

  always_ff @(posedge clk) begin
    armed <= checking;
    if (kill || rst) armed <= 1'b0;
  end

  // Until the link is up a wrong CRC fails the check as well. A lane that the deskew check
  // rejects fails its next check, so that it hunts on past its candidate.
  //
  // The CRC and reject terms are registered apart, each two LUT levels from flops. A stray CRC
  // position in the taken cycle must not fail a check, so the CRC term reads the taken flag.
  // Only a lane in frame can be rejected, and a lane in frame is never in its taken cycle. The
  // decision to become framed reads the CRC term alone.
  logic rejected;
  logic crc_failed;
  logic reject_failed;
  logic check_failed;

  always_ff @(posedge clk) begin
    crc_failed    <= pos_crc && !taken && (confirming || (in_frame && !linked)) && crc != current;
    reject_failed <= pos_crc && in_frame && !linked && (rejected || reject);
    if (kill || rst) begin
      crc_failed    <= 1'b0;
      reject_failed <= 1'b0;
    end
  end

  assign check_failed = crc_failed || reject_failed;

  // A lane that drops its alignment may take a later word of the same line at once.
  logic drop;
  logic take;
  logic becomes_framed;

  assign drop           = (armed && !word_ok) || check_failed;
  assign take           = (hunting && any_match) || (drop && later_match);
  assign becomes_framed = confirming && pos_start && word_ok && !crc_failed && count == 2'd3;

  // hold a deskew reject until the lane drops
  always_ff @(posedge clk) begin
    rejected <= (rejected || (reject && in_frame)) && !drop;
    if (kill || rst) rejected <= 1'b0;
  end

  // alignment state; the position decodes are kept as flags beside the count
  always_ff @(posedge clk) begin
    hunting    <= (hunting || drop) && !take;
    confirming <= take || (confirming && !drop && !becomes_framed);
    in_frame   <= (in_frame && !drop) || becomes_framed;

    // A take holds two words, so the lane is in frame after two more.
    if (take) begin
      offset <= take_offset;
      count  <= 2'd2;
    end else if (confirming && pos_start) begin
      count  <= count + 2'd1;
    end

    taken <= take;
    if (taken) begin
      pos       <= 7'd2;
      pos_start <= 1'b0;
      pos_first <= 1'b0;
      pos_crc   <= 1'b0;
    end else begin
      pos       <= pos_crc ? 7'd0 : pos + 7'd1;
      pos_start <= pos_crc && !take;
      pos_first <= pos_start;
      pos_crc   <= pos == 7'(FRAME_CYCLES - 2);
    end

    // Kill is a synchronous set and reset, so it stays out of the state's LUTs.
    if (kill) begin
      hunting    <= 1'b1;
      confirming <= 1'b0;
      in_frame   <= 1'b0;
    end

    // Only the offset, which leaves the aligner, is cleared; the rest is read while aligned.
    if (rst) offset <= 2'd0;
  end

  // Fill the run with the two taken words and the next word, whichever it is, and from the
  // fourth word on with the bit that the pattern gives. The taken words' first bits come from
  // the line that the take read and the flags of the line a frame back, kept for a cycle so
  // that the taken offset can pick them.
  logic [3:0] past_lead;
  logic [3:0] taken_lead;
  logic [3:0] taken_past_lead;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) lead[o] <= window_next[6-o];
    past_lead       <= past_one;
    taken_lead      <= lead;
    taken_past_lead <= past_lead;
    if (taken) begin
      recent    <= {recent[0], taken_past_lead[offset], taken_lead[offset]};
      run_check <= 1'b1;
    end else if (pos_start) begin
      recent    <= {recent[1:0], run_check ? current[3] : PATTERN_FOLLOWS[recent]};
      run_check <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // the pattern place, the word check and the check verdict in their plain forms, to compare with
  int         words_seen;
  int         place;
  logic [1:0] first_bits;
  logic       word_ok_whole;
  logic       check_failed_whole;

  // the place of the last of three words in a row, or -1 for a run that is not in the pattern
  function automatic int place_of(input logic [2:0] words);
    for (int at = 0; at < PATTERN_FRAMES; at++)
      if ({pattern_bit(at + PATTERN_FRAMES - 2), pattern_bit(at + PATTERN_FRAMES - 1),
           pattern_bit(at)} == words)
        return at;
    return -1;
  endfunction

  function automatic logic either_word(input logic [3:0] seen);
    return seen == ALIGN_WORD || seen == ~ALIGN_WORD;
  endfunction

  always_ff @(posedge clk) begin
    if (take) begin
      words_seen <= 2;
      first_bits <= {past_lead[take_offset], lead[take_offset]};
    end else if (pos_start) begin
      words_seen <= words_seen + 1;
      first_bits <= {first_bits[0], current[3]};
      if (words_seen == 2)  place <= place_of({first_bits, current[3]});
      else if (place >= 0)  place <= (place + 1) % PATTERN_FRAMES;
    end
    if (words_seen == 2)
      word_ok_whole <= either_word(window_next[6-offset -: 4])
                       && place_of({first_bits, window_next[6-offset]}) >= 0;
    else
      word_ok_whole <= window_next[6-offset -: 4] == (pattern_bit(place + 1) ? ALIGN_WORD : ~ALIGN_WORD);
    check_failed_whole <= checking && (crc != current || rejected || (reject && in_frame));
    if (kill || rst) check_failed_whole <= 1'b0;
  end

  // The state is random until the first kill clears it, so compare only after one.
  /* verilator lint_off PROCASSINIT */
  bit cleared = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) if (kill) cleared <= 1'b1;

  // A take in its plain form: the word that the take read and the word at the same bit a frame
  // back, both alignment words, one that follows the other in the pattern, and the earlier
  // one wholly in the lines since the reset. lines_after counts the lines since the first line
  // after the reset, and window_line[k] holds the window of the line k + 1 cycles back.
  logic [6:0] window_line [FRAME_CYCLES + 1];
  int         lines_after;

  always_ff @(posedge clk) begin
    window_line[0] <= window_next;
    for (int k = 1; k <= FRAME_CYCLES; k++) window_line[k] <= window_line[k-1];
    lines_after <= rst ? 0 : lines_after + 1;
  end

  function automatic bit pair_whole(input logic [3:0] earlier, input logic [3:0] later);
    return either_word(earlier) && either_word(later)
           && PATTERN_PAIRS[{earlier == ALIGN_WORD, later == ALIGN_WORD}];
  endfunction

  // the candidates of the line that a take reads, after the failed offset for a drop
  logic [3:0] candidates_open;

  always_comb
    for (int o = 0; o < 4; o++)
      candidates_open[o] = pair_whole(window_line[FRAME_CYCLES][6-o -: 4], window_line[0][6-o -: 4])
                           && (hunting || o > int'(offset));

  always @(negedge clk) begin
    if (cleared && !rst && take
        && (!pair_whole(window_line[FRAME_CYCLES][6-take_offset -: 4], window_line[0][6-take_offset -: 4])
            || lines_after < FRAME_CYCLES + (take_offset == 2'd3 ? 1 : 2)))
      $error("lane_aligner: take at offset %0d of %h after %h a frame back, %0d lines after the reset",
             take_offset, window_line[0][6-take_offset -: 4],
             window_line[FRAME_CYCLES][6-take_offset -: 4], lines_after);
    if (cleared && pos_start && (confirming || in_frame) && word_ok !== word_ok_whole)
      $error("lane_aligner: word_ok %b, plain form %b at offset %0d run %b run check %b",
             word_ok, word_ok_whole, offset, recent, run_check);
    if (cleared && !taken && (confirming || in_frame) && run_check !== (words_seen == 2))
      $error("lane_aligner: run_check %b after %0d words", run_check, words_seen);
    if (cleared && !taken && (confirming || in_frame) && words_seen >= 3 && place < 0)
      $error("lane_aligner: aligned past the run check on run %b, which the pattern does not hold",
             recent);
    if (cleared && !taken && (confirming || in_frame) && words_seen >= 3
        && PATTERN_FOLLOWS[recent] !== pattern_bit(place + 1))
      $error("lane_aligner: run %b expects %b, plain form %b at place %0d", recent,
             PATTERN_FOLLOWS[recent], pattern_bit(place + 1), place);
    if (cleared && !rst && check_failed !== check_failed_whole)
      $error("lane_aligner: check failed %b, plain form %b", check_failed, check_failed_whole);
    if (cleared && !rst && lines_after >= FRAME_CYCLES + 2 && (hunting || drop)
        && (take !== |candidates_open
            || (take && take_offset !== earliest(candidates_open))))
      $error("lane_aligner: take %b at offset %0d, plain form %b (%s, offset %0d)", take,
             take_offset, candidates_open, hunting ? "hunting" : "drop", offset);
    if (cleared && reject_failed && confirming)
      $error("lane_aligner: reject_failed while confirming");
  end
`endif

  // payload CRC
  always_ff @(posedge clk) begin
    crc <= crc4_step(at_first ? 4'd0 : crc, current);

    if (pos_crc) crc_ok <= crc == current;

    if (rst) begin
      crc    <= 4'd0;
      crc_ok <= 1'b0;
    end
  end

  // A lane's words count as positioned from the one after its candidate alignment word.
  always_ff @(posedge clk) begin
    word       <= current;
    position   <= pos_now;
    at_start   <= pos_now == 7'd0;
    positioned <= !hunting && !drop && run && !restart;
    if (rst) positioned <= 1'b0;
  end

  assign framed = in_frame;

  // bad frames while counting, and loss from one lane
  // A frame that fails both its CRC and the next alignment word counts as two bad frames, so
  // that a lane of random bits is still lost within two frames when one of them passes by chance.
  logic counted;
  logic both_failed;

  assign counted     = decide && counting && !restart;
  assign both_failed = !crc_ok && !word_ok;

  always_ff @(posedge clk) begin
    failed <= counted && bad;
    lost   <= counted && ((bad && prev_bad) || both_failed);

    if (counted) prev_bad <= bad;
    if (!counting || restart) prev_bad <= 1'b0;

    // prev_bad needs no reset, because counting falls with the link state's reset and clears it.
    if (rst) begin
      failed <= 1'b0;
      lost   <= 1'b0;
    end
  end

endmodule
