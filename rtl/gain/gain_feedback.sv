// Gain feedback

module gain_feedback
  import ifagg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    realign,

  // cancellation energy per composite frame from the two stages
  input  logic [47:0]             energy [2],
  input  logic [1:0]              energy_valid,
  input  logic [31:0]             fb_budget,
  input  logic                    feedback_enable,

  // slot period events
  input  logic                    window_end,
  input  logic                    decide,
  input  logic                    decide_usable,

  // hot slots of the finished window, one word at a time
  input  logic                    scan_done,
  input  logic                    hot_valid,
  input  logic [3:0]              hot_word,
  input  logic [WORD_SAMPLES-1:0] hot0,
  input  logic [WORD_SAMPLES-1:0] hot1,
  input  logic [SLOTS-1:0]        slot_enable,
  input  logic [SLOTS-1:0]        slot_bank,
  input  logic [SLOTS-1:0]        slot_zero,

  input  logic                    release_all,
  input  logic                    release_update,
  input  logic [SLOTS-1:0]        backoff_hold,

  output logic [SLOTS-1:0]        backoff,
  output logic [31:0]             backoff_events,
  output logic [31:0]             window_energy,
  output logic                    late
);

  localparam int PADDED = SLOT_WORDS * WORD_SAMPLES;

  // window energy per stage
  logic [5:0]  frame [2];
  logic [53:0] running [2];
  logic [53:0] finished [2];
  logic [1:0]  stage_done;
  logic        stage_error;

  always_ff @(posedge clk) begin
    stage_error <= 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (energy_valid[s]) begin
        frame[s] <= frame[s] + 1'b1;
        if (frame[s] == 6'd63) begin
          finished[s]   <= running[s] + 54'(energy[s]);
          running[s]    <= '0;
          stage_done[s] <= 1'b1;
          if (stage_done[s]) stage_error <= 1'b1;
        end else begin
          running[s] <= running[s] + 54'(energy[s]);
        end
      end
    end
    if (stage_done == 2'b11 && energy_valid == 2'b00) stage_done <= 2'b00;
    if (rst || realign) begin
      for (int s = 0; s < 2; s++) begin
        frame[s]   <= '0;
        running[s] <= '0;
      end
      stage_done <= 2'b00;
    end
  end

  // E_w against the budget: (E >> 16) > budget exactly when E > budget * 2**16 + 0xffff
  logic        total_valid;
  logic [54:0] total;
  logic        over;
  logic [7:0]  energy_windows, short_windows;

  always_ff @(posedge clk) begin
    total_valid <= stage_done == 2'b11 && energy_valid == 2'b00;
    total       <= {1'b0, finished[0]} + {1'b0, finished[1]};
    if (total_valid) begin
      over           <= total > {7'b0, fb_budget, 16'hffff};
      energy_windows <= energy_windows + 1'b1;
    end
    if (window_end) short_windows <= short_windows + 1'b1;
    if (rst || realign) begin
      total_valid    <= 1'b0;
      energy_windows <= '0;
      short_windows  <= '0;
    end
  end

  // E_w >> 16 of the last finished window for the statistics, all ones above 32 bits
  always_ff @(posedge clk) begin
    if (rst) window_energy <= '0;
    else if (total_valid) window_energy <= |total[54:48] ? '1 : total[47:16];
  end

  // hot slots by word against each bank, taken from the bank in force when
  // the backoff starts
  logic [WORD_SAMPLES-1:0] hot [2][SLOT_WORDS];
  logic [SLOTS-1:0]        hot_flat;

  always_ff @(posedge clk)
    if (hot_valid) begin
      hot[0][hot_word] <= hot0;
      hot[1][hot_word] <= hot1;
    end

  always_comb
    for (int s = 0; s < SLOTS; s++)
      hot_flat[s] = hot[slot_bank[s]][s / WORD_SAMPLES][s % WORD_SAMPLES] && !slot_zero[s];

  // back off hot slots at the decision, release at gain updates and instants
  logic             ready, act;
  logic [SLOTS-1:0] set, cleared;

  // Both are settled long before a decision, so a register is enough.
  always_ff @(posedge clk) ready <= scan_done && energy_windows == short_windows;

`ifndef SYNTHESIS
  // The scan's last hot word is written at the edge where ready rises, so no hot word may
  // be pending while ready is high; a later write would let a decision read a stale word.
  always_ff @(posedge clk)
    if (!rst && ready && hot_valid)
      $error("gain_feedback: hot word written while ready is high");
`endif
  assign act   = decide && decide_usable && feedback_enable;
  assign set   = act && ready && over ? hot_flat & slot_enable : '0;

  // an update keeps the backoff of a slot still hot under its new threshold
  always_comb begin
    cleared = backoff;
    if (release_update) cleared = backoff & backoff_hold;
    if (release_all) cleared = '0;
  end

  // count new backoffs one word per cycle
  logic [PADDED-1:0] newly;
  logic [3:0]        count_word;

  always_ff @(posedge clk) begin
    backoff <= cleared | set;
    if (act && ready && over) begin
      newly      <= PADDED'(SLOTS'(set & ~cleared));
      count_word <= 4'd9;
    end else if (count_word != 0) begin
      newly          <= newly >> WORD_SAMPLES;
      count_word     <= count_word - 1'b1;
      backoff_events <= backoff_events + 32'($countones(newly[WORD_SAMPLES-1:0]));
    end
    if ((act && !ready) || stage_error) late <= 1'b1;
    if (rst) begin
      backoff        <= '0;
      backoff_events <= '0;
      count_word     <= '0;
      late           <= 1'b0;
    end
  end

endmodule
