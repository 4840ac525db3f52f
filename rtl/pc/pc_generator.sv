// Cancellation pulse generator

module pc_generator (
  input  logic                          clk,
  input  logic                          rst,

  // span from the allocator
  input  logic                          load,
  input  logic [2:0]                    load_position,
  input  logic [16:0]                   load_magnitude,
  input  logic                          load_negative,
  input  logic                          load_bank,
  input  logic                          load_silent,

  // pulse bank writes, one sub-bank per lane residue
  input  logic [2:0]                    wr_en,
  input  logic [pc_pkg::PULSE_ROW_W+1:0] wr_word,
  input  logic [35:0]                   wr_data,

  output logic [59:0]                   delta_i,
  output logic [59:0]                   delta_q
);

  import pc_pkg::*;

  localparam int ROW_W  = PULSE_ROW_W;
  localparam int WORD_W = ROW_W + 2;

  // span constants by position k, one byte each
  localparam logic [47:0] START_DELAY = {
    8'(span_first_cycle(5) - SPAN_FIRST_MIN), 8'(span_first_cycle(4) - SPAN_FIRST_MIN),
    8'(span_first_cycle(3) - SPAN_FIRST_MIN), 8'(span_first_cycle(2) - SPAN_FIRST_MIN),
    8'(span_first_cycle(1) - SPAN_FIRST_MIN), 8'(span_first_cycle(0) - SPAN_FIRST_MIN)
  };
  localparam logic [47:0] LAST_STEP = {
    8'(span_cycles(5) - 1), 8'(span_cycles(4) - 1), 8'(span_cycles(3) - 1),
    8'(span_cycles(2) - 1), 8'(span_cycles(1) - 1), 8'(span_cycles(0) - 1)
  };
  localparam logic [47:0] FIRST_LANE = {
    8'(span_first_lane(5)), 8'(span_first_lane(4)), 8'(span_first_lane(3)),
    8'(span_first_lane(2)), 8'(span_first_lane(1)), 8'(span_first_lane(0))
  };

  // Hold a taken span until its first cycle
  logic                    pending;
  logic [7:0]              pending_count;
  logic [ROW_W-1:0]        pending_last;
  logic [1:0]              pending_lane;
  logic                    pending_odd;
  logic [16:0]             pending_magnitude;
  logic                    pending_negative;
  logic                    pending_bank;
  logic                    pending_silent;
  logic                    fire;

  // Register the start one cycle ahead, since it enables every span register
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      fire    <= 1'b0;
    end else if (load) begin
      pending           <= 1'b1;
      pending_count     <= START_DELAY[8*load_position +: 8];
      fire              <= START_DELAY[8*load_position +: 8] == 8'd0;
      pending_last      <= ROW_W'(LAST_STEP[8*load_position +: 8]);
      pending_lane      <= FIRST_LANE[8*load_position +: 2];
      pending_odd       <= load_position[0];
      pending_magnitude <= load_magnitude;
      pending_negative  <= load_negative;
      pending_bank      <= load_bank;
      pending_silent    <= load_silent;
    end else if (fire) begin
      pending <= 1'b0;
      fire    <= 1'b0;
    end else if (pending) begin
      pending_count <= pending_count - 8'd1;
      fire          <= pending_count == 8'd1;
    end
  end

  // Play the span, three taps per clock
  logic                    active;
  logic [ROW_W-1:0]        last_step;
  // Start the span layout at 0 as the configuration does. An idle generator still reads its
  // sub-banks at the address it forms, and only the zero coefficients clear its deltas.
  /* verilator lint_off PROCASSINIT */
  logic [ROW_W-1:0]        step       = '0;
  logic [1:0]              first_lane = '0;
  logic                    odd        = 1'b0;
  logic                    bank       = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic                    silent;
  logic signed [17:0]      c_a;
  logic signed [17:0]      c_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      silent <= 1'b0;
      c_a    <= '0;
      c_b    <= '0;
    end else if (fire) begin
      active     <= 1'b1;
      step       <= '0;
      last_step  <= pending_last;
      first_lane <= pending_lane;
      odd        <= pending_odd;
      bank       <= pending_bank;
      silent     <= pending_silent;
      c_a        <= (pending_negative ^ pending_odd) ? -18'(pending_magnitude) : 18'(pending_magnitude);
      c_b        <= pending_negative ? -18'(pending_magnitude) : 18'(pending_magnitude);
    end else if (active) begin
      if (step == last_step) begin
        active <= 1'b0;
        c_a    <= '0;
        c_b    <= '0;
      end
      step <= step + 1'b1;
    end
  end

  // Address the sub-banks. Sub-bank s holds tap j = 3 (row - 1) + s, which lane (s + first_lane) mod 3 needs.
  logic [WORD_W-1:0] rd_word [3];

  always_comb begin
    for (int s = 0; s < 3; s++)
      rd_word[s] = {bank, odd, step + ROW_W'((s + int'(first_lane) >= 3) ? 0 : 1)};
  end

  logic [35:0] tap [3];

  for (genvar s = 0; s < 3; s++) begin : g_bank
    pc_tap_ram #(.ADDR_W(WORD_W)) u_ram (
      .clk     (clk),
      .wr_en   (wr_en[s]),
      .wr_addr (wr_word),
      .wr_data (wr_data),
      .rd_addr (rd_word[s]),
      .rd_data (tap[s])
    );
  end

  // Carry the coefficients and span layout alongside the read. A silent span plays with a
  // coefficient of 0. It is cleared here, behind the negation, to keep the gate off the load path.
  logic signed [17:0] c_a1, c_b1;
  logic               odd1, odd2, odd3;
  logic [1:0]         lane1, lane2, lane3, lane4;

  always_ff @(posedge clk) begin
    c_a1  <= silent ? 18'sd0 : c_a;
    c_b1  <= silent ? 18'sd0 : c_b;
    odd1  <= odd;
    lane1 <= first_lane;
    odd2  <= odd1;
    lane2 <= lane1;
    odd3  <= odd2;
    lane3 <= lane2;
    lane4 <= lane3;
  end

  // Multiply on six MULT18X18D. The odd phase word is stored as (pi, pr). The operand and
  // product registers sit inside each multiplier, because its row can lie far from this logic.
  logic signed [35:0] product_a [3];
  logic signed [35:0] product_b [3];
  logic signed [19:0] round_a [3];
  logic signed [19:0] round_b [3];

  for (genvar s = 0; s < 3; s++) begin : g_multiply
    fb_multiplier u_multiply_a (.clk_dp (clk), .a (c_a1), .b (tap[s][35:18]), .p (product_a[s]));
    fb_multiplier u_multiply_b (.clk_dp (clk), .a (c_b1), .b (tap[s][17:0]), .p (product_b[s]));
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      // Round the negated odd product with 0x7FFF, which gives -R(c pi, 16) exactly
      round_a[s] <= 20'((product_a[s] + (odd3 ? 36'sh7FFF : 36'sh8000)) >>> 16);
      round_b[s] <= 20'((product_b[s] + 36'sh8000) >>> 16);
    end
  end

  // Rotate sub-banks onto lanes
  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      delta_i[20*l +: 20] <= round_a[(l + 3 - int'(lane4)) % 3];
      delta_q[20*l +: 20] <= round_b[(l + 3 - int'(lane4)) % 3];
    end
  end

  // Check that allocation never overlaps two spans
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && load && pending && !fire)
      $error("pc_generator: span loaded while another is pending");
    if (!rst && fire && active && step != last_step)
      $error("pc_generator: span starts before the previous one ends");
  end
`endif

endmodule

// Pulse sub-bank, one write and one registered read port
module pc_tap_ram #(
  parameter int ADDR_W = 9
) (
  input  logic              clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [35:0]       wr_data,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [35:0]       rd_data
);

  // The builder writes only the bank that is not in force, so a read never meets a write to
  // the same row (pc-swap-write), and the RAM is built without collision logic
  (* no_rw_check *) logic [35:0] memory [2**ADDR_W];

  // Clear every row, because rows that are never written end each span with zeros
  initial begin
    for (int i = 0; i < 2**ADDR_W; i++) memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
    rd_data <= memory[rd_addr];
  end

endmodule
