// Link deskew, frame hold and slot word assembly

module frame_hold
  import ifagg_pkg::*;
  import link_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // aligned lane words
  input  logic [LANES-1:0][3:0]   word,
  input  logic [LANES-1:0][6:0]   position,
  input  logic [LANES-1:0]        positioned,

  // master frame position and hold control
  input  logic [6:0]              master,
  input  logic                    master_parity,
  input  logic                    hold_write,
  input  logic                    release_frame,
  input  logic                    release_go,
  input  logic [LANES-1:0]        release_bad,
  output logic                    busy,

  // slot words
  output logic                    wr_en,
  output slot_word_t              wr_word
);

  // Lanes 0 to 8 are read from the hold one cycle ahead of lanes 9 to 19, so a word that
  // spans two columns finds its upper lanes still holding the older column.
  localparam int SPLIT      = 9;
  localparam int LOAD_FIRST = 8;

  function automatic int lag(input int lane);
    return lane < SPLIT ? 0 : 1;
  endfunction

  // readout cycle range over which a lane holds a column
  function automatic int held_first(input int lane, input int column);
    return SAMPLE_CYCLES * column + LOAD_FIRST + 1 + lag(lane);
  endfunction

  function automatic int held_last(input int lane, input int column);
    if (column < COLUMNS - 1) return held_first(lane, column) + SAMPLE_CYCLES - 1;
    return FRAME_CYCLES + LOAD_FIRST + lag(lane);
  endfunction

  // earliest readout cycle for each word, one word per cycle in order
  function automatic int word_time(input int target);
    int t;
    int low;
    int g;
    t = -1;
    for (int k = 0; k <= target; k++) begin
      low = 0;
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        if (WORD_SAMPLES * (k % SLOT_WORDS) + v < SLOTS) begin
          g = SLOTS * (k / SLOT_WORDS) + WORD_SAMPLES * (k % SLOT_WORDS) + v;
          if (held_first(g % LANES, g / LANES) > low) low = held_first(g % LANES, g / LANES);
        end
      end
      t = t + 1 > low ? t + 1 : low;
    end
    return t;
  endfunction

  function automatic bit schedule_ok();
    int g;
    int t;
    for (int k = 0; k < FRAME_WORDS; k++) begin
      t = word_time(k);
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        if (WORD_SAMPLES * (k % SLOT_WORDS) + v < SLOTS) begin
          g = SLOTS * (k / SLOT_WORDS) + WORD_SAMPLES * (k % SLOT_WORDS) + v;
          if (t > held_last(g % LANES, g / LANES)) return 1'b0;
        end
      end
    end
    return word_time(FRAME_WORDS - 1) < word_time(0) + FRAME_CYCLES;
  endfunction

  function automatic logic [FRAME_CYCLES-1:0] slot_table();
    logic [FRAME_CYCLES-1:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < FRAME_WORDS; k++) table_bits[word_time(k) % FRAME_CYCLES] = 1'b1;
    return table_bits;
  endfunction

  function automatic logic [FRAME_CYCLES-1:0] load_table(input int delay);
    logic [FRAME_CYCLES-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++)
      table_bits[(SAMPLE_CYCLES * j + LOAD_FIRST + delay) % FRAME_CYCLES] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [FRAME_CYCLES-1:0] WRITE_SLOTS = slot_table();
  localparam logic [FRAME_CYCLES-1:0] LOAD_EARLY  = load_table(0);
  localparam logic [FRAME_CYCLES-1:0] LOAD_LATE   = load_table(1);
  localparam int                      FIRST_SLOT  = word_time(0);

  if (!schedule_ok()) begin : g_schedule_check
    $error("frame_hold: slot word schedule does not fit the column hold windows");
  end

  // deskew buffers, written at the lane's own frame position, read at the master's
  logic [LANES-1:0][3:0] aligned;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_deskew
    logic [3:0] buffer [16];

    always_ff @(posedge clk) begin
      if (positioned[lane]) buffer[position[lane][3:0]] <= word[lane];
      aligned[lane] <= buffer[master[3:0]];
    end
  end

  // hold rows of both frames
  logic [7:0] row;
  logic       row_write;

  always_ff @(posedge clk) begin
    row       <= {master_parity, master};
    row_write <= hold_write;
    if (rst) row_write <= 1'b0;
  end

  // hold RAMs, a row per master position, two frames deep
  logic [SPLIT*4-1:0]         read_early;
  logic [(LANES-SPLIT)*4-1:0] read_late;
  logic [7:0]                 read_row_early;
  logic [7:0]                 read_row_late;

  hold_ram #(.WIDTH(36)) u_ram_early (
    .clk (clk), .write (row_write), .write_address (row), .write_data (aligned[SPLIT-1:0]),
    .read_address (read_row_early), .read_data (read_early)
  );

  hold_ram #(.WIDTH(36)) u_ram_late (
    .clk (clk), .write (row_write), .write_address (row), .write_data (aligned[17:SPLIT]),
    .read_address (read_row_late), .read_data (read_late[35:0])
  );

  hold_ram #(.WIDTH(8)) u_ram_last (
    .clk (clk), .write (row_write), .write_address (row), .write_data (aligned[LANES-1:18]),
    .read_address (read_row_late), .read_data (read_late[43:36])
  );

  // readout cycle, restarted by every release decision, with the tables looked up a cycle ahead
  logic [6:0]       cycle;
  logic [6:0]       ahead;
  logic             slot_now;
  logic             load_early;
  logic             load_late;
  logic             at_first_slot;
  logic             at_mask;
  logic             read_parity;
  logic [LANES-1:0] bad_next;
  logic [LANES-1:0] bad_now;
  logic             release_now;

  always_ff @(posedge clk) begin
    if (release_frame) begin
      cycle         <= 7'd0;
      ahead         <= 7'd1;
      slot_now      <= WRITE_SLOTS[0];
      load_early    <= LOAD_EARLY[0];
      load_late     <= LOAD_LATE[0];
      at_first_slot <= FIRST_SLOT == 0;
      at_mask       <= 1'b0;
      read_parity   <= !master_parity;
      bad_next      <= release_bad;
    end else begin
      cycle         <= ahead;
      ahead         <= ahead == 7'(FRAME_CYCLES - 1) ? 7'd0 : ahead + 7'd1;
      slot_now      <= WRITE_SLOTS[ahead];
      load_early    <= LOAD_EARLY[ahead];
      load_late     <= LOAD_LATE[ahead];
      at_first_slot <= ahead == 7'(FIRST_SLOT);
      at_mask       <= ahead == 7'd1;
    end

    if (at_mask) bad_now <= bad_next;

    if (rst) begin
      cycle         <= 7'd0;
      ahead         <= 7'd1;
      slot_now      <= 1'b0;
      load_early    <= 1'b0;
      load_late     <= 1'b0;
      at_first_slot <= 1'b0;
      at_mask       <= 1'b0;
      read_parity   <= 1'b0;
      bad_next      <= '0;
      bad_now       <= '0;
    end
  end

  // read rows and gather columns; the RAMs return a row two cycles after its address
  assign read_row_early = {read_parity, cycle + 7'd1};
  assign read_row_late  = {read_parity, cycle};

  logic [LANES-1:0][23:0] gather;
  logic [LANES-1:0][23:0] held;
  logic [LANES-1:0]       held_bad;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    logic [3:0] nibble;
    logic       load;

    if (lane < SPLIT) begin : g_early
      assign nibble = read_early[lane*4 +: 4];
      assign load   = load_early;
    end else begin : g_late
      assign nibble = read_late[(lane-SPLIT)*4 +: 4];
      assign load   = load_late;
    end

    // Gather zeros for a lane whose frame failed its checks. Every nibble of a frame's columns
    // enters after bad_now takes that frame's flags (readout cycle 1) and before it takes the
    // next frame's, so this equals zeroing a column at its load. Zeroing at the load put the
    // load strobe and the flag into the reset input of all 24 held flops of the lane, a path
    // that failed clk_link in run U3.
    always_ff @(posedge clk) begin
      gather[lane] <= {gather[lane][19:0], bad_now[lane] ? 4'd0 : nibble};
      if (load) begin
        held[lane]     <= gather[lane];
        held_bad[lane] <= bad_now[lane];
      end
    end
  end

  // word writer
  logic [5:0] word_count;
  logic [3:0] slot_word;
  logic [9:0] pair;
  logic [9:0] pair_flag_n;
  logic       start;
  logic       write;

  assign start = slot_now && at_first_slot && release_now;
  assign write = slot_now && (word_count != 6'd0 || start);
  assign busy  = release_now || word_count != 6'd0;

  always_ff @(posedge clk) begin
    if (release_frame) release_now <= release_go;
    else if (start) release_now <= 1'b0;

    if (write) begin
      word_count <= word_count == 6'(FRAME_WORDS - 1) ? 6'd0 : word_count + 6'd1;
      slot_word  <= slot_word == 4'(SLOT_WORDS - 1) ? 4'd0 : slot_word + 4'd1;
      pair       <= slot_word == 4'(SLOT_WORDS - 1) ? {pair[7:0], pair[9:8]} : {pair[6:0], pair[9:7]};
      pair_flag_n <= ~(slot_word == 4'(SLOT_WORDS - 1) ? {pair[7:0], pair[9:8]}
                                                       : {pair[6:0], pair[9:7]});
    end

    if (rst) begin
      release_now <= 1'b0;
      word_count  <= 6'd0;
      slot_word   <= 4'd0;
      pair        <= 10'd1;
      pair_flag_n <= ~10'd1;
    end
  end

  // The bad flag has its own copy of pair, next to its OR tree: the route from a pair that
  // also steered the 144 sample multiplexers set the clk_link limit of the first routed image.
  // The copy is stored inverted, so that synthesis does not merge it with pair.
  logic [9:0] pair_flag;
  assign pair_flag = ~pair_flag_n;

  // Each sample position has its own copy of pair, which steers its 24 multiplexers of 10
  // inputs, so that no flip-flop drives all 144 (the clk_link limit of run U12 seed 3 was a
  // route of 3.19 ns from pair into the selection). Each copy rotates itself, and keep holds
  // the copies apart.
  logic [WORD_SAMPLES-1:0][9:0] pair_sample;

  for (genvar v = 0; v < WORD_SAMPLES; v++) begin : g_pair_copy
    logic [9:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (write)
        copy <= slot_word == 4'(SLOT_WORDS - 1) ? {copy[7:0], copy[9:8]} : {copy[6:0], copy[9:7]};
      if (rst) copy <= 10'd1;
    end

    assign pair_sample[v] = copy;
  end

  // select six lanes, starting at lane 2 * (index of the set bit of pair)
  slot_sample_t [WORD_SAMPLES-1:0] samples;
  logic                            any_bad;

  always_comb begin
    logic [23:0] value;
    logic        value_bad;
    any_bad = 1'b0;
    for (int v = 0; v < WORD_SAMPLES; v++) begin
      value     = 24'd0;
      value_bad = 1'b0;
      for (int i = 0; i < 10; i++) begin
        value     = value | ({24{pair_sample[v][i]}} & held[(2 * i + v) % LANES]);
        value_bad = value_bad | (pair_flag[i] & held_bad[(2 * i + v) % LANES]);
      end
      if (slot_word == 4'(SLOT_WORDS - 1) && v >= SLOTS - WORD_SAMPLES * (SLOT_WORDS - 1)) begin
        value     = 24'd0;
        value_bad = 1'b0;
      end
      samples[v] = value;
      any_bad    = any_bad | value_bad;
    end
  end

  always_ff @(posedge clk) begin
    wr_en                <= write;
    wr_word.period_start <= slot_word == 4'd0;
    wr_word.bad          <= any_bad;
    wr_word.word         <= slot_word;
    wr_word.sample       <= samples;
    if (rst) wr_en <= 1'b0;
  end

endmodule
