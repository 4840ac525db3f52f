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

  // Every lane's column is held for six cycles from the cycle after its load. The held samples
  // shift down by four lanes in each of the first four of these cycles, so that positions 0 to 7
  // always hold the lanes that the next slot word can start at, and each sample of a word
  // chooses from at most four sources instead of ten lanes. A word that spans two columns is
  // written in the last held cycle, from positions 0 to 3 (lanes 16 to 19 after four shifts)
  // and the next column's first lanes, which are complete in the gather registers then.
  localparam int LOAD_FIRST = 8;
  localparam int SHIFTS     = 4;
  localparam int STEP       = 4;
  localparam int POSITIONS  = 8;
  localparam int HEADS      = 4;
  localparam int SOURCES    = POSITIONS + HEADS;

  // first readout cycle in which column j is held
  function automatic int held_first(input int column);
    return SAMPLE_CYCLES * column + LOAD_FIRST + 1;
  endfunction

  // first slot of word k in the frame, its number of slots, its column and its first lane
  function automatic int word_slot(input int k);
    return SLOTS * (k / SLOT_WORDS) + WORD_SAMPLES * (k % SLOT_WORDS);
  endfunction

  function automatic int word_size(input int k);
    int rest;
    rest = SLOTS - WORD_SAMPLES * (k % SLOT_WORDS);
    return rest < WORD_SAMPLES ? rest : WORD_SAMPLES;
  endfunction

  function automatic bit word_spans(input int k);
    return word_slot(k) % LANES + word_size(k) > LANES;
  endfunction

  // readout cycle of word k: after (first lane / 4) shifts, or the last held cycle if it spans
  function automatic int word_time(input int k);
    int lane;
    lane = word_slot(k) % LANES;
    if (word_spans(k)) return held_first(word_slot(k) / LANES) + SAMPLE_CYCLES - 1;
    return held_first(word_slot(k) / LANES) + lane / STEP;
  endfunction

  // source of sample v of word k: held positions 0 to 7, then the gather registers of lanes
  // 0 to 3 as sources 8 to 11; -1 for a sample with no slot
  function automatic int word_source(input int k, input int v);
    int lane;
    lane = word_slot(k) % LANES;
    if (v >= word_size(k)) return -1;
    if (!word_spans(k)) return lane % STEP + v;
    if (lane + v < LANES) return lane + v - STEP * SHIFTS;
    return POSITIONS + lane + v - LANES;
  endfunction

  function automatic bit schedule_ok();
    int lane;
    int source;
    for (int k = 0; k < FRAME_WORDS; k++) begin
      lane = word_slot(k) % LANES;
      if (lane % 2 != 0) return 1'b0;
      if (k > 0 && word_time(k) <= word_time(k - 1)) return 1'b0;
      if (word_spans(k) && (lane < STEP * SHIFTS || word_slot(k) / LANES + 1 >= COLUMNS))
        return 1'b0;
      if (!word_spans(k) && lane / STEP > SHIFTS) return 1'b0;
      for (int v = 0; v < WORD_SAMPLES; v++) begin
        source = word_source(k, v);
        if (source >= SOURCES) return 1'b0;
        if (source >= POSITIONS && !word_spans(k)) return 1'b0;
      end
    end
    // the last column is held, and its words written, before the next frame's first load
    return word_time(FRAME_WORDS - 1) < word_time(0) + FRAME_CYCLES &&
           held_first(COLUMNS - 1) + SAMPLE_CYCLES <= held_first(0) + FRAME_CYCLES;
  endfunction

  function automatic logic [FRAME_CYCLES-1:0] slot_table();
    logic [FRAME_CYCLES-1:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < FRAME_WORDS; k++) table_bits[word_time(k) % FRAME_CYCLES] = 1'b1;
    return table_bits;
  endfunction

  // cycles in which sample v takes source s
  function automatic logic [FRAME_CYCLES-1:0] source_table(input int v, input int s);
    logic [FRAME_CYCLES-1:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < FRAME_WORDS; k++)
      if (word_source(k, v) == s) table_bits[word_time(k) % FRAME_CYCLES] = 1'b1;
    return table_bits;
  endfunction

  // cycles before a load edge, and cycles before a shift edge
  function automatic logic [FRAME_CYCLES-1:0] load_table();
    logic [FRAME_CYCLES-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++)
      table_bits[(held_first(j) - 1) % FRAME_CYCLES] = 1'b1;
    return table_bits;
  endfunction

  function automatic logic [FRAME_CYCLES-1:0] shift_table();
    logic [FRAME_CYCLES-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++)
      for (int q = 0; q < SHIFTS; q++)
        table_bits[(held_first(j) + q) % FRAME_CYCLES] = 1'b1;
    return table_bits;
  endfunction

  // a table one cycle later, for lookups registered twice
  function automatic logic [FRAME_CYCLES-1:0] advance(input logic [FRAME_CYCLES-1:0] table_bits);
    return {table_bits[0], table_bits[FRAME_CYCLES-1:1]};
  endfunction

  localparam logic [FRAME_CYCLES-1:0] WRITE_SLOTS = slot_table();
  localparam logic [FRAME_CYCLES-1:0] LOADS       = load_table();
  localparam logic [FRAME_CYCLES-1:0] SHIFT_EDGES = shift_table();
  localparam logic [FRAME_CYCLES-1:0] LOADS_NEXT  = advance(LOADS);
  localparam logic [FRAME_CYCLES-1:0] SHIFTS_NEXT = advance(SHIFT_EDGES);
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
  logic [LANES*4-1:0] read_data;
  logic [7:0]         read_row;

  hold_ram #(.WIDTH(36)) u_ram_early (
    .clk (clk), .write (row_write), .write_address (row), .write_data (aligned[8:0]),
    .read_address (read_row), .read_data (read_data[35:0])
  );

  hold_ram #(.WIDTH(36)) u_ram_late (
    .clk (clk), .write (row_write), .write_address (row), .write_data (aligned[17:9]),
    .read_address (read_row), .read_data (read_data[71:36])
  );

  hold_ram #(.WIDTH(8)) u_ram_last (
    .clk (clk), .write (row_write), .write_address (row), .write_data (aligned[LANES-1:18]),
    .read_address (read_row), .read_data (read_data[79:72])
  );

  // readout cycle, restarted by every release decision, with the tables looked up a cycle ahead
  logic [6:0]       cycle;
  logic [6:0]       ahead;
  logic             slot_now;
  logic             at_first_slot;
  logic             at_mask;
  logic             read_parity;
  logic [LANES-1:0] bad_next;
  logic [LANES-1:0] bad_now;
  logic             release_now;

  // Increment the count in LUTs. Synthesis takes a bit of a carry chain's sum into the table
  // lookups, which puts the chain on their paths.
  function automatic logic [6:0] increment(input logic [6:0] count);
    logic [6:0] sum;
    logic       carry;
    carry = 1'b1;
    for (int b = 0; b < 7; b++) begin
      sum[b] = count[b] ^ carry;
      carry  = carry & count[b];
    end
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    if (release_frame) begin
      cycle         <= 7'd0;
      ahead         <= 7'd1;
      slot_now      <= WRITE_SLOTS[0];
      at_first_slot <= FIRST_SLOT == 0;
      at_mask       <= 1'b0;
      read_parity   <= !master_parity;
      bad_next      <= release_bad;
    end else begin
      cycle         <= ahead;
      ahead         <= ahead == 7'(FRAME_CYCLES - 1) ? 7'd0 : increment(ahead);
      slot_now      <= WRITE_SLOTS[ahead];
      at_first_slot <= ahead == 7'(FIRST_SLOT);
      at_mask       <= ahead == 7'd1;
    end

    if (at_mask) bad_now <= bad_next;

    if (rst) begin
      cycle         <= 7'd0;
      ahead         <= 7'd1;
      slot_now      <= 1'b0;
      at_first_slot <= 1'b0;
      at_mask       <= 1'b0;
      read_parity   <= 1'b0;
      bad_next      <= '0;
      bad_now       <= '0;
    end
  end

  // read rows; the RAMs return a row two cycles after its address
  assign read_row = {read_parity, cycle + 7'd1};

  // Gather each lane's six nibbles into a sample, and hold it with the lane's bad flag. Every
  // nibble of a frame's columns enters after bad_now takes that frame's flags (readout cycle 1)
  // and before it takes the next frame's, so gathering zeros equals zeroing a column at its
  // load. Each lane has its own copies of the load and shift strobes, taken from one lookup a
  // cycle earlier, so that no flip-flop steers all 480 held bits and no copy waits on a table.
  logic [LANES-1:0][23:0] gather;
  logic [LANES-1:0][24:0] held;
  logic                   load_next;
  logic                   shift_next;

  always_ff @(posedge clk) begin
    if (release_frame) begin
      load_next  <= LOADS[1];
      shift_next <= SHIFT_EDGES[1];
    end else begin
      load_next  <= LOADS_NEXT[ahead];
      shift_next <= SHIFTS_NEXT[ahead];
    end
    if (rst) begin
      load_next  <= 1'b0;
      shift_next <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    logic load;

    (* keep *) always_ff @(posedge clk) begin
      if (release_frame) load <= LOADS[0];
      else load <= load_next;
      if (rst) load <= 1'b0;
    end

    always_ff @(posedge clk) begin
      gather[lane] <= {gather[lane][19:0], bad_now[lane] ? 4'd0 : read_data[lane*4 +: 4]};
    end

    // position lane takes lane + 4 on a shift; the last four positions only load
    if (lane < LANES - STEP) begin : g_shift
      logic shift;

      (* keep *) always_ff @(posedge clk) begin
        if (release_frame) shift <= SHIFT_EDGES[0];
        else shift <= shift_next;
        if (rst) shift <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (load) held[lane] <= {bad_now[lane], gather[lane]};
        else if (shift) held[lane] <= held[lane + STEP];
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (load) held[lane] <= {bad_now[lane], gather[lane]};
      end
    end
  end

  // sources of the word's samples: held positions 0 to 7 and the gather registers of lanes
  // 0 to 3, each a sample with its bad flag in bit 24
  logic [SOURCES-1:0][24:0] source;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    if (s < POSITIONS) begin : g_held
      assign source[s] = held[s];
    end else begin : g_head
      assign source[s] = {bad_now[s - POSITIONS], gather[s - POSITIONS]};
    end
  end

  // word writer
  logic [5:0] word_count;
  logic [3:0] slot_word;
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
    end

    if (rst) begin
      release_now <= 1'b0;
      word_count  <= 6'd0;
      slot_word   <= 4'd0;
    end
  end

  // Each sample position has one select flip-flop per source that it uses, set from the tables
  // in the cycles where a word takes that source, so that a select drives only its 25 bits. Like
  // the strobes, each select is looked up a cycle earlier. A
  // sample with no slot, or a cycle with no word, selects nothing and is zero.
  slot_sample_t [WORD_SAMPLES-1:0] samples;
  logic [WORD_SAMPLES-1:0]         sample_bad;

  for (genvar v = 0; v < WORD_SAMPLES; v++) begin : g_sample
    logic [SOURCES-1:0][24:0] chosen;

    for (genvar s = 0; s < SOURCES; s++) begin : g_choice
      localparam logic [FRAME_CYCLES-1:0] TAKES      = source_table(v, s);
      localparam logic [FRAME_CYCLES-1:0] TAKES_NEXT = advance(TAKES);

      if (TAKES != '0) begin : g_used
        logic select_next;
        logic select;

        always_ff @(posedge clk) begin
          if (release_frame) select_next <= TAKES[1];
          else select_next <= TAKES_NEXT[ahead];
          if (rst) select_next <= 1'b0;
        end

        (* keep *) always_ff @(posedge clk) begin
          if (release_frame) select <= TAKES[0];
          else select <= select_next;
          if (rst) select <= 1'b0;
        end

        assign chosen[s] = {25{select}} & source[s];
      end else begin : g_unused
        assign chosen[s] = '0;
      end
    end

    always_comb begin
      logic [24:0] value;
      value = '0;
      for (int s = 0; s < SOURCES; s++) value = value | chosen[s];
      samples[v]    = value[23:0];
      sample_bad[v] = value[24];
    end
  end

  always_ff @(posedge clk) begin
    wr_en                <= write;
    wr_word.period_start <= slot_word == 4'd0;
    wr_word.bad          <= |sample_bad;
    wr_word.word         <= slot_word;
    wr_word.sample       <= samples;
    if (rst) wr_en <= 1'b0;
  end

endmodule
