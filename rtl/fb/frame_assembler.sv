// Frame assembler and slot map

module frame_assembler
  import ifagg_pkg::*;
(
  input  logic                    clk_dp,
  input  logic                    rst_dp,

  // gained slot words
  input  bin_t                    bin_x [WORD_SAMPLES],
  input  logic [3:0]              bin_word,
  input  logic                    bin_period_last,
  input  logic                    bin_period_odd,
  input  logic                    bin_valid,

  // committed slot map
  input  logic [SLOTS-1:0]        slot_enable,
  input  logic [SLOTS-1:0][5:0]   slot_bin,

  // bins 8 k1 + k2 on lane k1, k2 = 0 to 7 on eight consecutive cycles
  output logic                    frame_valid,
  output logic                    frame_odd,
  output logic [1:0]              frame_mod3,
  output logic signed [BIN_W-1:0] frame_re [8],
  output logic signed [BIN_W-1:0] frame_im [8]
);
  localparam int BANKS = 8;

  // Gather each lane's map entry for every word
  logic [SLOT_WORDS-1:0]      word_enable [WORD_SAMPLES];
  logic [5:0]                 word_bin [WORD_SAMPLES][SLOT_WORDS];

  always_comb begin
    for (int v = 0; v < WORD_SAMPLES; v++) begin
      for (int w = 0; w < SLOT_WORDS; w++) begin
        if (WORD_SAMPLES * w + v < SLOTS) begin
          word_enable[v][w] = slot_enable[WORD_SAMPLES * w + v];
          word_bin[v][w]    = slot_bin[WORD_SAMPLES * w + v];
        end else begin
          word_enable[v][w] = 1'b0;
          word_bin[v][w]    = '0;
        end
      end
    end
  end

  // Register the word with its map entries
  bin_t                    lane_x [WORD_SAMPLES];
  logic [WORD_SAMPLES-1:0] lane_enable;
  logic [5:0]              lane_bin [WORD_SAMPLES];
  logic                    word_first;
  logic                    word_last;
  logic                    word_odd;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      lane_enable <= '0;
      word_first  <= 1'b0;
      word_last   <= 1'b0;
      word_odd    <= 1'b0;
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        lane_x[v]   <= '0;
        lane_bin[v] <= '0;
      end
    end else begin
      word_first <= bin_valid && bin_word == 4'd0;
      word_last  <= bin_valid && bin_period_last;
      word_odd   <= bin_period_odd;
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        lane_x[v]      <= bin_x[v];
        lane_enable[v] <= bin_valid && bin_word < 4'(SLOT_WORDS) && word_enable[v][bin_word];
        lane_bin[v]    <= word_bin[v][bin_word];
      end
    end
  end

  // Negate odd bins of odd periods; slot_gain saturates symmetrically, so this cannot overflow
  logic [2*BIN_W-1:0] lane_data [WORD_SAMPLES];

  always_comb begin
    for (int v = 0; v < WORD_SAMPLES; v++) begin
      bin_t sample;
      sample = lane_x[v];
      if (word_odd && lane_bin[v][0]) lane_data[v] = {-sample.i, -sample.q};
      else lane_data[v] = sample;
    end
  end

  // Drop a lane whose bin a higher lane of the same word also takes, so that at most one lane
  // of a word hits a bin and the records below need no priority encoder
  logic [WORD_SAMPLES-1:0] lane_keep;

  always_comb begin
    for (int v = 0; v < WORD_SAMPLES; v++) begin
      lane_keep[v] = lane_enable[v];
      for (int u = v + 1; u < WORD_SAMPLES; u++)
        if (lane_enable[u] && lane_bin[u] == lane_bin[v]) lane_keep[v] = 1'b0;
    end
  end

  // Mark word 8 at the records and the cycle after it
  logic track_last;
  logic track_second;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      track_last   <= 1'b0;
      track_second <= 1'b0;
    end else begin
      track_last   <= word_last;
      track_second <= track_last;
    end
  end

  // Track the winning lane of every bin, one-hot, a cycle behind the memory writes. Each bank
  // has its own copy of the kept lanes and their bins, because one copy spread over all 64
  // bins took routes of up to 8.47 ns (runs U28 and U30).
  logic [WORD_SAMPLES-1:0] bank_lane [BANKS];

  for (genvar k1 = 0; k1 < BANKS; k1++) begin : g_track
    // packed, because synthesis merged the copies of an unpacked array across the banks
    logic [WORD_SAMPLES-1:0]      track_enable;
    logic [WORD_SAMPLES-1:0][5:0] track_bin;
    logic                         track_first;

    (* keep *) always_ff @(posedge clk_dp) begin
      if (rst_dp) begin
        track_enable <= '0;
        track_first  <= 1'b0;
        for (int v = 0; v < WORD_SAMPLES; v++) track_bin[v] <= '0;
      end else begin
        track_enable <= lane_keep;
        track_first  <= word_first;
        for (int v = 0; v < WORD_SAMPLES; v++) track_bin[v] <= lane_bin[v];
      end
    end

    logic [WORD_SAMPLES-1:0] match [8];
    logic [7:0]              hit;

    always_comb begin
      for (int k2 = 0; k2 < 8; k2++) begin
        for (int v = 0; v < WORD_SAMPLES; v++)
          match[k2][v] = track_enable[v] && track_bin[v] == 6'(8*k1+k2);
        hit[k2] = |match[k2];
      end
    end

    // Record each bin's last hit, clearing at word 0 the bins it misses. Both frame buffers
    // share the records, which holds while every period starts with word 0 (slot_gain checks
    // the word order) or after a reset.
    logic [WORD_SAMPLES-1:0] winner [8];

    always_ff @(posedge clk_dp) begin
      for (int k2 = 0; k2 < 8; k2++) begin
        if (rst_dp) winner[k2] <= '0;
        else if (track_first || hit[k2]) winner[k2] <= match[k2];
      end
    end

    // Look up bin 8 k1 + k2 one cycle ahead of the data. Bin 0 takes word 8's hit on its way
    // into the record and bin 1 the finished record. Bins 2 to 7 shift out of a copy taken in
    // that same cycle, because the next period's word 0 can clear the records at its end.
    logic [WORD_SAMPLES-1:0] held [2:7];

    always_ff @(posedge clk_dp) begin
      if (rst_dp) begin
        for (int k2 = 2; k2 < 8; k2++) held[k2] <= '0;
      end else if (track_second) begin
        for (int k2 = 2; k2 < 8; k2++) held[k2] <= winner[k2];
      end else begin
        for (int k2 = 2; k2 < 7; k2++) held[k2] <= held[k2+1];
        held[7] <= '0;
      end
    end

    logic [WORD_SAMPLES-1:0] read_lane;

    always_ff @(posedge clk_dp) begin
      if (track_last) read_lane <= track_first || hit[0] ? match[0] : winner[0];
      else if (track_second) read_lane <= winner[1];
      else read_lane <= held[2];
    end

    assign bank_lane[k1] = read_lane;
  end

  // Count periods and run the eight read cycles after the last word
  logic [1:0] period_mod3;
  logic       select_active;
  logic [2:0] select_index;
  logic       select_odd;
  logic [1:0] select_mod3;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      period_mod3   <= '0;
      select_active <= 1'b0;
      select_index  <= '0;
      select_odd    <= 1'b0;
      select_mod3   <= '0;
    end else begin
      if (word_last) begin
        period_mod3   <= period_mod3 == 2'd2 ? 2'd0 : period_mod3 + 2'd1;
        select_active <= 1'b1;
        select_index  <= '0;
        select_odd    <= word_odd;
        select_mod3   <= period_mod3;
      end else if (select_active) begin
        select_active <= select_index != 3'd7;
        select_index  <= select_index + 3'd1;
      end
    end
  end

  // Follow the read cycles one cycle behind the selection
  logic       read_active;
  logic       read_odd;
  logic [1:0] read_mod3;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      read_active <= 1'b0;
      read_odd    <= 1'b0;
      read_mod3   <= '0;
    end else begin
      read_active <= select_active;
      read_odd    <= select_odd;
      read_mod3   <= select_mod3;
    end
  end

  // Give each bank's six memories their own read address, because one register driving all
  // 48 took a route of 9.08 ns (run U30 seed 1)
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    logic [3:0] read_address;

    (* keep *) always_ff @(posedge clk_dp) begin
      if (rst_dp) read_address <= '0;
      else read_address <= {select_odd, select_index};
    end
  end

  // Write each sample into the bank of its bin, one memory per lane and bank
  logic [2*BIN_W-1:0] bank_data [WORD_SAMPLES][BANKS];

  for (genvar v = 0; v < WORD_SAMPLES; v++) begin : g_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [2*BIN_W-1:0] memory [16];

      always_ff @(posedge clk_dp) begin
        if (lane_enable[v] && lane_bin[v][5:3] == 3'(b))
          memory[{word_odd, lane_bin[v][2:0]}] <= lane_data[v];
      end

      assign bank_data[v][b] = memory[g_read[b].read_address];
    end
  end

  // Read bin 8 k1 + k2 from the lane that won it
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      frame_valid <= 1'b0;
      frame_odd   <= 1'b0;
      frame_mod3  <= '0;
    end else begin
      frame_valid <= read_active;
      frame_odd   <= read_odd;
      frame_mod3  <= read_mod3;
    end
  end

  always_ff @(posedge clk_dp) begin
    for (int k1 = 0; k1 < BANKS; k1++) begin
      logic [2*BIN_W-1:0] data;
      data = '0;
      for (int v = 0; v < WORD_SAMPLES; v++)
        data = data | (bank_data[v][k1] & {(2*BIN_W){bank_lane[k1][v]}});
      {frame_re[k1], frame_im[k1]} <= data;
    end
  end
endmodule
