// Peak cancellation stage

module pc_stage
  import ifagg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [16:0]                       threshold,

  // composite in
  input  comp_t                             z_in [COMP_LANES],
  input  logic [COMP_LANES-1:0]             frame_start_in,
  input  logic                              valid_in,
  input  logic                              bank_swap_in,

  // composite out
  output comp_t                             z_out [COMP_LANES],
  output logic [COMP_LANES-1:0]             frame_start_out,
  output logic                              valid_out,
  output logic                              bank_swap_out,

  // feedback and statistics
  output logic [47:0]                       energy,
  output logic                              energy_valid,
  output logic [1:0]                        overflow,

  // shadow pulse bank writes from the builder
  input  logic                              wr_en,
  input  logic [pc_pkg::PULSE_ADDR_W-1:0]   wr_addr,
  input  logic [35:0]                       wr_data
);

  import pc_pkg::*;

  localparam int ROW_W   = PULSE_ROW_W;
  localparam int HIST    = PC_ALLOCATION_LATENCY - SPAN_FIRST_MIN;
  localparam int HIST_W  = $clog2(HIST);
  localparam int Z_DELAY = PC_PLAY_OFFSET + 3;
  localparam int Z_ADDR  = $clog2(Z_DELAY + 2);
  localparam int TAIL    = PC_LATENCY - 1;

  localparam bit [5:0] LATE_START = {
    span_first_cycle(5) > SPAN_FIRST_MIN, span_first_cycle(4) > SPAN_FIRST_MIN,
    span_first_cycle(3) > SPAN_FIRST_MIN, span_first_cycle(2) > SPAN_FIRST_MIN,
    span_first_cycle(1) > SPAN_FIRST_MIN, span_first_cycle(0) > SPAN_FIRST_MIN
  };

  // span constants by position k, one byte each; the busy count is loaded a cycle late
  localparam logic [47:0] BUSY_LOAD = {
    8'(span_last_cycle(5) - SPAN_FIRST_MIN - 2), 8'(span_last_cycle(4) - SPAN_FIRST_MIN - 2),
    8'(span_last_cycle(3) - SPAN_FIRST_MIN - 2), 8'(span_last_cycle(2) - SPAN_FIRST_MIN - 2),
    8'(span_last_cycle(1) - SPAN_FIRST_MIN - 2), 8'(span_last_cycle(0) - SPAN_FIRST_MIN - 2)
  };
  localparam logic [47:0] BANK_AGE = {
    8'(PC_ALLOCATION_LATENCY - 1 - span_first_cycle(5)), 8'(PC_ALLOCATION_LATENCY - 1 - span_first_cycle(4)),
    8'(PC_ALLOCATION_LATENCY - 1 - span_first_cycle(3)), 8'(PC_ALLOCATION_LATENCY - 1 - span_first_cycle(2)),
    8'(PC_ALLOCATION_LATENCY - 1 - span_first_cycle(1)), 8'(PC_ALLOCATION_LATENCY - 1 - span_first_cycle(0))
  };
  localparam logic [47:0] FIRST_LANE = {
    8'(span_first_lane(5)), 8'(span_first_lane(4)), 8'(span_first_lane(3)),
    8'(span_first_lane(2)), 8'(span_first_lane(1)), 8'(span_first_lane(0))
  };

  if (span_first_cycle(5) - SPAN_FIRST_MIN > 1 || span_first_cycle(0) != SPAN_FIRST_MIN) begin : g_span_check
    $error("pc_stage: span starts of one cycle must lie within two cycles");
  end

  if (SPAN_CYCLES_MAX + 1 >= 2**ROW_W) begin : g_row_check
    $error("pc_stage: pulse rows overflow the bank word");
  end

  // Register the input, zero in idle cycles
  logic [2:0]         start_in;
  logic [107:0]       z0;
  logic [2:0]         start0;
  logic               valid0;
  logic               swap0;

  assign start_in = valid_in ? frame_start_in : 3'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      start0 <= '0;
      swap0  <= 1'b0;
      z0     <= '0;
    end else begin
      valid0 <= valid_in;
      start0 <= start_in;
      swap0  <= bank_swap_in;
      z0     <= valid_in ? {z_in[2], z_in[1], z_in[0]} : '0;
    end
  end

  // Record the bank in force for a span starting on each lane
  logic               bank_now;
  logic [2:0]         lane_bank;
  logic [2:0]         bank_history [HIST];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      if (bank_swap_in && (start_in == 3'b0 || (4'(start_in) & ((4'd2 << l) - 4'd1)) != 4'd0))
        lane_bank[l] = ~bank_now;
      else
        lane_bank[l] = bank_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_now <= 1'b0;
      for (int j = 0; j < HIST; j++) bank_history[j] <= '0;
    end else begin
      bank_now        <= bank_now ^ bank_swap_in;
      bank_history[0] <= lane_bank;
      for (int j = 1; j < HIST; j++) bank_history[j] <= bank_history[j-1];
    end
  end

  // Compute Qodd and carry I and the flags alongside
  logic signed [17:0] q_in [3];
  logic signed [17:0] q_odd [3];
  logic [58:0]        aux_in;
  logic [58:0]        aux_out;

  always_comb begin
    for (int l = 0; l < 3; l++) q_in[l] = z0[36*l +: 18];
    aux_in = {swap0, valid0, start0, z0[90 +: 18], z0[54 +: 18], z0[18 +: 18]};
  end

  halfband_odd #(.AUX_W(59)) u_halfband (
    .clk     (clk),
    .rst     (rst),
    .q_in    (q_in),
    .aux_in  (aux_in),
    .qodd    (q_odd),
    .aux_out (aux_out)
  );

  // Take the magnitudes of the six DAC values, zero outside the stream
  logic [16:0]        magnitude [6];
  logic [5:0]         negative;
  logic [2:0]         start1;
  logic               swap1;

  always_ff @(posedge clk) begin
    logic signed [17:0] value;
    if (rst) begin
      start1 <= '0;
      swap1  <= 1'b0;
      for (int k = 0; k < 6; k++) magnitude[k] <= '0;
      negative <= '0;
    end else begin
      start1 <= aux_out[56:54];
      swap1  <= aux_out[58];
      for (int k = 0; k < 6; k++) begin
        value = k[0] ? q_odd[k/2] : aux_out[18*(k/2) +: 18];
        negative[k] <= value < 0;
        if (!aux_out[57])
          magnitude[k] <= '0;
        else if (value == -18'sd131072)
          magnitude[k] <= 17'h1FFFF;
        else
          magnitude[k] <= 17'(value < 0 ? -value : value);
      end
    end
  end

  // Hold one cycle back so each value sees both neighbours
  logic [16:0]        magnitude_p [6];
  logic [16:0]        before_first;
  logic [5:0]         negative_p;
  logic [2:0]         start_p;
  logic               swap_p;
  logic [5:0]         next_p;

  // Which of the two thresholds each value takes depends on swap1 and start1 alone, so the
  // choice is registered here beside start_p and swap_p, and the threshold compares start from
  // a two-way multiplexer on flip-flops (stage 2's peak search set the clk_dp limit of run U20
  // seeds 2 and 5).
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 6; k++) magnitude_p[k] <= '0;
      before_first <= '0;
      negative_p   <= '0;
      start_p      <= '0;
      swap_p       <= 1'b0;
      next_p       <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        magnitude_p[k] <= magnitude[k];
        next_p[k]      <= swap1 && (start1 == 3'b0 || (4'(start1) & ((4'd2 << (k / 2)) - 4'd1)) != 4'd0);
      end
      before_first <= magnitude_p[5];
      negative_p   <= negative;
      start_p      <= start1;
      swap_p       <= swap1;
    end
  end

  // Check that swaps are far enough apart for the latched threshold
`ifndef SYNTHESIS
  int since_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_swap <= PC_LATENCY;
    end else begin
      if (bank_swap_in && since_swap < PC_LATENCY)
        $error("pc_stage: bank swaps %0d cycles apart", since_swap);
      since_swap <= bank_swap_in ? 0 : (since_swap < PC_LATENCY ? since_swap + 1 : since_swap);
    end
  end
`endif

  // Switch the threshold at the swap sample, as the bank
  logic [16:0]        limit_now;
  logic [16:0]        limit_next;
  logic [16:0]        limit [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_now  <= threshold;
      limit_next <= threshold;
    end else begin
      if (bank_swap_in) limit_next <= threshold;
      if (swap_p) limit_now <= limit_next;
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) limit[k] = next_p[k] ? limit_next : limit_now;
  end

  // Find local maxima above the threshold
  logic [5:0]         peak2;
  logic [16:0]        excess2 [6];
  logic [5:0]         negative2;
  logic [2:0]         start2;

  always_ff @(posedge clk) begin
    logic [16:0] previous;
    logic [16:0] next;
    if (rst) begin
      peak2 <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        previous = (k == 0) ? before_first : magnitude_p[k-1];
        next     = (k == 5) ? magnitude[0] : magnitude_p[k+1];
        peak2[k] <= magnitude_p[k] > limit[k] && magnitude_p[k] >= previous && magnitude_p[k] > next;
      end
    end
    for (int k = 0; k < 6; k++) excess2[k] <= magnitude_p[k] - limit[k];
    negative2 <= negative_p;
    start2    <= start_p;
  end

  // Allocate generators in order of m. The free flags are registered for both possible
  // span-start cycles, so the loop holds only the priority pick.
  logic [G-1:0]       free0;
  logic [G-1:0]       free1;
  logic signed [7:0]  busy [G];
  logic [G-1:0]       take;
  logic [2:0]         take_position [G];
  logic [1:0]         dropped;

  always_comb begin
    logic [G-1:0] available;
    logic         placed;
    take    = '0;
    dropped = '0;
    for (int i = 0; i < G; i++) take_position[i] = '0;
    for (int k = 0; k < 6; k++) begin
      available = (LATE_START[k] ? free1 : free0) & ~take;
      placed    = 1'b0;
      if (peak2[k]) begin
        for (int i = 0; i < G; i++) begin
          if (!placed && available[i]) begin
            take[i]          = 1'b1;
            take_position[i] = 3'(k);
            placed           = 1'b1;
          end
        end
        if (!placed) dropped = dropped + 2'd1;
      end
    end
  end

  logic [G-1:0]       alloc;
  logic [2:0]         alloc_position [G];
  logic [16:0]        excess3 [6];
  logic [5:0]         negative3;
  logic [2:0]         start3;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < G; i++) busy[i] <= -8'sd1;
      free0    <= '1;
      free1    <= '1;
      alloc    <= '0;
      overflow <= '0;
      start3   <= '0;
    end else begin
      // Keep the busy count out of the loop. It is loaded from the registered allocation,
      // and a generator taken in the last cycle is masked from the flags by alloc.
      for (int i = 0; i < G; i++) begin
        if (alloc[i])
          busy[i] <= BUSY_LOAD[8*alloc_position[i] +: 8];
        else if (busy[i] >= 0)
          busy[i] <= busy[i] - 8'sd1;
      end
      for (int i = 0; i < G; i++) begin
        free0[i] <= !take[i] && !alloc[i] && busy[i] <= 8'sd0;
        free1[i] <= !take[i] && !alloc[i] && busy[i] <= 8'sd1;
      end
      alloc    <= take;
      overflow <= dropped;
      start3   <= start2;
    end
    for (int i = 0; i < G; i++) alloc_position[i] <= take_position[i];
    for (int k = 0; k < 6; k++) excess3[k] <= excess2[k];
    negative3      <= negative2;
  end

  // Load the generators and the energy squarers
  logic [G-1:0]       sq_done;
  logic [33:0]        sq_value [G];
  logic [G-1:0]       sq_new;
  logic [1:0]         start_lane;
  logic               start_here;

  always_comb begin
    start_here = start3 != 3'b0;
    start_lane = start3[0] ? 2'd0 : (start3[1] ? 2'd1 : 2'd2);
  end

  logic [59:0]        gen_delta_i [G];
  logic [59:0]        gen_delta_q [G];

  // The builder's write reaches both stages. Each stage registers it on entry, and keep holds
  // the two stages' registers apart, so that synthesis cannot share one decode between the
  // stages across the die (the clk_dp limit of run U12 seed 3 ran from the builder through a
  // shared decode near stage 2 to stage 1's sub-bank enables). The write lands a cycle later.
  // The decode then reads bank_now a cycle later too, which names the same bank unless a swap
  // comes in the cycle of the builder's write. None does, because the commit control swaps the
  // banks only once the builder has raised bank_ready, and a build that a queued commit starts
  // before the swap arrives holds its writes until 1024 cycles after it. The assertion below
  // holds the testbenches to that. A span reads the bank a swap puts in force
  // from PC_PLAY_OFFSET cycles after the swap on, long after the last write has landed.
  logic                    wr_en_in;
  logic [PULSE_ADDR_W-1:0] wr_addr_in;
  logic [35:0]             wr_data_in;

  (* keep *) always_ff @(posedge clk) begin
    wr_en_in   <= wr_en && !rst;
    wr_addr_in <= wr_addr;
    wr_data_in <= wr_data;
  end

  // Decode the builder's tap address h + 2L into phase, lane residue and row
  logic [2:0]         wr_lane;
  logic [ROW_W+1:0]   wr_word;
  logic [35:0]        wr_word_data;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && bank_swap_in && wr_en)
      $error("pc_stage: bank swap in the cycle of a builder write");
`endif

  // Split the tap index as j = 16 a + b. Since 16 mod 3 = 1, j / 3 = 16 a / 3 + (a mod 3 + b) / 3
  // and j mod 3 = (a mod 3 + b) mod 3, so the lane comes from two small tables and the row from
  // the same tables and one adder. Keep the lane decode free of carry chains, because synthesis
  // folds it into the clear of wr_lane.
  localparam int HIGH_W = PULSE_ADDR_W - 5;

  function automatic logic [ROW_W*2**HIGH_W-1:0] high_rows();
    logic [ROW_W*2**HIGH_W-1:0] rows;
    for (int a = 0; a < 2**HIGH_W; a++) rows[ROW_W*a +: ROW_W] = ROW_W'(16 * a / 3 + 1);
    return rows;
  endfunction

  function automatic logic [2*2**HIGH_W-1:0] high_residues();
    logic [2*2**HIGH_W-1:0] residues;
    for (int a = 0; a < 2**HIGH_W; a++) residues[2*a +: 2] = 2'(a % 3);
    return residues;
  endfunction

  function automatic logic [3*64-1:0] low_rows();
    logic [3*64-1:0] rows;
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 16; b++) rows[3*(16*r+b) +: 3] = 3'((r + b) / 3);
    return rows;
  endfunction

  function automatic logic [3*64-1:0] low_lanes();
    logic [3*64-1:0] lanes;
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 16; b++) lanes[3*(16*r+b) +: 3] = r < 3 ? 3'b1 << ((r + b) % 3) : 3'b0;
    return lanes;
  endfunction

  localparam logic [ROW_W*2**HIGH_W-1:0] HIGH_ROW     = high_rows();
  localparam logic [2*2**HIGH_W-1:0]     HIGH_RESIDUE = high_residues();
  localparam logic [3*64-1:0]            LOW_ROW      = low_rows();
  localparam logic [3*64-1:0]            LOW_LANE     = low_lanes();

  always_ff @(posedge clk) begin
    logic [HIGH_W-1:0] high;
    logic [5:0]        low;
    high = wr_addr_in[PULSE_ADDR_W-1:5];
    low  = {HIGH_RESIDUE[2*high +: 2], wr_addr_in[4:1]};
    wr_lane <= (rst || !wr_en_in) ? 3'b0 : LOW_LANE[3*low +: 3];
    wr_word <= {~bank_now, wr_addr_in[0], HIGH_ROW[ROW_W*high +: ROW_W] + ROW_W'(LOW_ROW[3*low +: 3])};
    wr_word_data <= wr_addr_in[0] ? {wr_data_in[17:0], wr_data_in[35:18]} : wr_data_in;
  end

  // Gate the tap writes with the reset. wr_lane clears only at the reset's first edge, and a
  // write it still held then could land in a row that the builder never writes again.
  logic [2:0] tap_write;

  assign tap_write = rst ? 3'b0 : wr_lane;

  // Mark the banks written since the reset. The reset leaves the taps of both banks, so a span
  // in a bank that the builder has not written since then plays silent (an all-zero pulse).
  logic [1:0] bank_written;

  always_ff @(posedge clk) begin
    if (rst)
      bank_written <= '0;
    else if (wr_lane != 3'b0)
      bank_written[wr_word[ROW_W+1]] <= 1'b1;
  end

  for (genvar i = 0; i < G; i++) begin : g_generator
    logic [16:0]        c_magnitude;
    logic               c_negative;
    logic               new_frame;
    logic               span_bank;

    always_comb begin
      c_magnitude = excess3[alloc_position[i]];
      c_negative  = negative3[alloc_position[i]];
      new_frame   = start_here && alloc_position[i][2:1] >= start_lane;
      span_bank   = bank_history[HIST_W'(BANK_AGE[8*alloc_position[i] +: 8])][FIRST_LANE[8*alloc_position[i] +: 2]];
    end

    pc_generator u_generator (
      .clk            (clk),
      .rst            (rst),
      .load           (alloc[i]),
      .load_position  (alloc_position[i]),
      .load_magnitude (c_magnitude),
      .load_negative  (c_negative),
      .load_bank      (span_bank),
      .load_silent    (!bank_written[span_bank]),
      .wr_en          (tap_write),
      .wr_word        (wr_word),
      .wr_data        (wr_word_data),
      .delta_i        (gen_delta_i[i]),
      .delta_q        (gen_delta_q[i])
    );

    // Square c serially, MSB first, in a fixed number of cycles
    logic [16:0] multiplicand;
    logic [16:0] bits_left;
    logic [4:0]  count;
    logic [33:0] accumulator;
    logic        new_flag;
    logic        done;

    // The count and done flag take the reset. The operand registers do not, so their
    // enables are alloc alone and the count's decode stays out of them; what they hold
    // matters only between a load and its done, and alloc is low in the cycle after reset.
    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        done  <= 1'b0;
      end else if (alloc[i]) begin
        count <= 5'd17;
        done  <= 1'b0;
      end else begin
        done <= count == 5'd1;
        if (count != 0) count <= count - 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc[i]) begin
        multiplicand <= c_magnitude;
        bits_left    <= c_magnitude;
        accumulator  <= '0;
        new_flag     <= new_frame;
      end else if (count != 0) begin
        accumulator <= (accumulator << 1) + (bits_left[16] ? 34'(multiplicand) : 34'd0);
        bits_left   <= bits_left << 1;
      end
    end

    assign sq_done[i]  = done;
    assign sq_value[i] = accumulator;
    assign sq_new[i]   = new_flag;
  end

  // Sum the generators per lane
  logic signed [22:0] cancel_i [3];
  logic signed [22:0] cancel_q [3];

  always_ff @(posedge clk) begin
    logic signed [22:0] sum_i;
    logic signed [22:0] sum_q;
    for (int l = 0; l < 3; l++) begin
      sum_i = '0;
      sum_q = '0;
      for (int i = 0; i < G; i++) begin
        sum_i = sum_i + 23'($signed(gen_delta_i[i][20*l +: 20]));
        sum_q = sum_q + 23'($signed(gen_delta_q[i][20*l +: 20]));
      end
      cancel_i[l] <= sum_i;
      cancel_q[l] <= sum_q;
    end
  end

  // Delay the composite in EBR to meet its pulses
  logic [107:0]       delay_ram [2**Z_ADDR];
  logic [Z_ADDR-1:0]  delay_write;
  logic [107:0]       delay_read;
  logic [107:0]       z_late;
  logic [107:0]       z_result;

  initial begin
    for (int i = 0; i < 2**Z_ADDR; i++) delay_ram[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) delay_write <= '0;
    else     delay_write <= delay_write + 1'b1;
    delay_ram[delay_write] <= z0;
    delay_read <= delay_ram[delay_write - Z_ADDR'(Z_DELAY)];
    z_late <= delay_read;
  end

  // Delay the flags
  logic [4:0]         flag_pipe [TAIL];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < TAIL; j++) flag_pipe[j] <= '0;
    end else begin
      flag_pipe[0] <= {swap0, valid0, start0};
      for (int j = 1; j < TAIL; j++) flag_pipe[j] <= flag_pipe[j-1];
    end
  end

  // Subtract and saturate
  always_ff @(posedge clk) begin
    logic signed [23:0] out_i;
    logic signed [23:0] out_q;
    for (int l = 0; l < 3; l++) begin
      out_i = 24'($signed(z_late[36*l+18 +: 18])) - 24'(cancel_i[l]);
      out_q = 24'($signed(z_late[36*l +: 18])) - 24'(cancel_q[l]);
      z_result[36*l+18 +: 18] <= out_i > 131071 ? 18'sd131071 : (out_i < -131071 ? -18'sd131071 : 18'(out_i));
      z_result[36*l +: 18]    <= out_q > 131071 ? 18'sd131071 : (out_q < -131071 ? -18'sd131071 : 18'(out_q));
    end
  end

  assign {bank_swap_out, valid_out, frame_start_out} = flag_pipe[TAIL-1];

  for (genvar l = 0; l < 3; l++) begin : g_out
    assign z_out[l] = z_result[36*l +: 36];
  end

  // Close each frame's energy when the next frame starts
  logic [PC_SQUARE_CYCLES-1:0] start_pipe;
  logic               close;
  logic [35:0]        old_part;
  logic [35:0]        new_part;
  logic               frame_open;
  logic [47:0]        frame_energy;

  // Split the finished squares into the closing and the opening frame
  always_ff @(posedge clk) begin
    logic [35:0] old_sum;
    logic [35:0] new_sum;
    if (rst) begin
      start_pipe <= '0;
      close      <= 1'b0;
    end else begin
      start_pipe <= {start_pipe[PC_SQUARE_CYCLES-2:0], start_here};
      close      <= start_pipe[PC_SQUARE_CYCLES-1];
    end
    old_sum = '0;
    new_sum = '0;
    for (int i = 0; i < G; i++) begin
      if (sq_done[i] && !sq_new[i]) old_sum = old_sum + 36'(sq_value[i]);
      if (sq_done[i] && sq_new[i])  new_sum = new_sum + 36'(sq_value[i]);
    end
    old_part <= old_sum;
    new_part <= new_sum;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open   <= 1'b0;
      frame_energy <= '0;
      energy_valid <= 1'b0;
      energy       <= '0;
    end else begin
      energy_valid <= 1'b0;
      if (close) begin
        if (frame_open) begin
          energy       <= frame_energy + 48'(old_part);
          energy_valid <= 1'b1;
        end
        frame_energy <= 48'(new_part);
        frame_open   <= 1'b1;
      end else begin
        frame_energy <= frame_energy + 48'(old_part);
      end
    end
  end

endmodule
