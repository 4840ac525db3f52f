// Polyphase filter, one composite lane

module polyphase
  import ifagg_pkg::*;
#(
  parameter int LANE = 0,
  parameter logic [224*18-1:0] PROTOTYPE = ifagg_tables_pkg::H_TABLE
) (
  input  logic        clk_dp,
  input  logic        rst_dp,

  // composite-order streams from the reorder buffer
  input  logic        stream_valid,
  input  comp_t       stream_lower [COMP_LANES],
  input  comp_t       stream_upper [COMP_LANES],
  input  logic [4:0]  stream_r,
  input  logic [4:0]  next_r,
  input  logic [2:0]  next_period,

  // composite sample 3 c + LANE
  output logic        z_valid,
  output comp_t       z,
  output logic        z_frame_start
);
  localparam int TAPS    = 7;
  localparam int LATENCY = 6;

  // Tap t reads sample n - 32 t, found in stream word c - tap_delay(t) at column tap_column(t)
  function automatic int tap_delay(input int t);
    return (32 * t - LANE + 2) / 3;
  endfunction

  function automatic int tap_column(input int t);
    return 3 * tap_delay(t) - 32 * t + LANE;
  endfunction

  // Tap i of the prototype, element 0 in the low bits
  function automatic logic signed [17:0] prototype_tap(input int i);
    return $signed(PROTOTYPE[18 * i +: 18]);
  endfunction

  // Size the sum for the largest polyphase branch of this table
  function automatic int sum_width();
    longint bound;
    bound = 0;
    for (int r = 0; r < 32; r++) begin
      longint total;
      total = 0;
      for (int t = 0; t < TAPS; t++) begin
        if (prototype_tap(r + 32 * t) < 0) total -= longint'(prototype_tap(r + 32 * t));
        else total += longint'(prototype_tap(r + 32 * t));
      end
      if (total > bound) bound = total;
    end
    return $clog2(bound * 131071 + 1) + 1;
  endfunction

  localparam int SUM_W = sum_width();
  localparam int LIMIT = (1 << (COMP_W - 1)) - 1;

  // History: one block RAM per delayed tap, written with one stream column every cycle. Each
  // read is issued a cycle ahead, with the address of the next stream word, so that a fabric
  // register can take the slow block RAM output.
  logic [6:0]  write_address;
  logic [35:0] history [TAPS];

  always_ff @(posedge clk_dp) begin
    if (rst_dp) write_address <= '0;
    else if (stream_valid) write_address <= write_address + 7'd1;
  end

  logic [35:0] current;

  always_ff @(posedge clk_dp) begin
    current <= stream_lower[LANE];
  end

  assign history[0] = current;

  // The read address trails the write address by q - 1 words (9 to 63 of 128), so a read never
  // meets the write of the same cycle and the collision logic is left out (no_rw_check).
  for (genvar t = 1; t < TAPS; t++) begin : g_tap
    (* ram_style = "block", no_rw_check *) logic [35:0] memory [128];
    logic [35:0] data;
    logic [35:0] held;

    // Clear the array for simulation; the zeroed coefficients hide it in hardware
    initial begin
      for (int i = 0; i < 128; i++) memory[i] = '0;
    end

    always_ff @(posedge clk_dp) begin
      if (stream_valid)
        memory[write_address] <= t % 2 == 1 ? stream_upper[tap_column(t)]
                                            : stream_lower[tap_column(t)];
      data <= memory[write_address + 7'd1 - 7'(tap_delay(t))];
      held <= data;
    end

    assign history[t] = held;
  end

  // Look up h[r + 32 t] in block RAM, two taps per block, a cycle ahead like the history. The
  // read is reset to zero while P < t.
  logic signed [17:0] coefficient [TAPS];

  for (genvar pair = 0; pair < (TAPS + 1) / 2; pair++) begin : g_coefficient
    (* ram_style = "block" *) logic [17:0] table_rom [256];

    initial begin
      for (int i = 0; i < 256; i++) table_rom[i] = i < 224 ? prototype_tap(i) : '0;
    end

    for (genvar side = 0; side < 2; side++) begin : g_port
      if (2 * pair + side < TAPS) begin : g_read
        localparam int T = 2 * pair + side;

        logic [17:0] data;
        logic [17:0] held;

        always_ff @(posedge clk_dp) begin
          if (int'(next_period) >= T) data <= table_rom[{3'(T), next_r}];
          else data <= '0;
          held <= data;
        end

        assign coefficient[T] = held;
      end
    end
  end

  // Multiply on two multipliers per tap
  logic signed [35:0] product_i [TAPS], product_q [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_multiply
    comp_t operand;

    assign operand = history[t];

    fb_multiplier u_i (.clk_dp(clk_dp), .a(coefficient[t]), .b(operand.i), .p(product_i[t]));
    fb_multiplier u_q (.clk_dp(clk_dp), .a(coefficient[t]), .b(operand.q), .p(product_q[t]));
  end

  // Add the seven products and keep bits 12 and up, since R(x, 13) = ((x >> 12) + 1) >> 1
  logic signed [SUM_W-1:0] part_i [2], part_q [2];
  logic signed [SUM_W-13:0] sum_i, sum_q;

  always_ff @(posedge clk_dp) begin
    part_i[0] <= SUM_W'(product_i[0]) + SUM_W'(product_i[1]) + SUM_W'(product_i[2])
                 + SUM_W'(product_i[3]);
    part_q[0] <= SUM_W'(product_q[0]) + SUM_W'(product_q[1]) + SUM_W'(product_q[2])
                 + SUM_W'(product_q[3]);
    part_i[1] <= SUM_W'(product_i[4]) + SUM_W'(product_i[5]) + SUM_W'(product_i[6]);
    part_q[1] <= SUM_W'(product_q[4]) + SUM_W'(product_q[5]) + SUM_W'(product_q[6]);
    sum_i <= (SUM_W-12)'((part_i[0] + part_i[1]) >>> 12);
    sum_q <= (SUM_W-12)'((part_q[0] + part_q[1]) >>> 12);
  end

  // Round and saturate to 18 bits, with no early return, which line coverage would not count
  function automatic logic signed [COMP_W-1:0] finish(input logic signed [SUM_W-13:0] upper);
    logic signed [SUM_W-12:0] rounded;
    rounded = ((SUM_W-11)'(upper) + (SUM_W-11)'(1)) >>> 1;
    if (rounded > (SUM_W-11)'(LIMIT)) finish = COMP_W'(LIMIT);
    else if (rounded < (SUM_W-11)'(-LIMIT)) finish = COMP_W'(-LIMIT);
    else finish = COMP_W'(rounded);
  endfunction

  always_ff @(posedge clk_dp) begin
    z.i <= finish(sum_i);
    z.q <= finish(sum_q);
  end

  // Carry valid and frame start along
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] start_pipe;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], stream_valid};
      start_pipe <= {start_pipe[LATENCY-2:0], stream_valid && stream_r == 5'd0};
    end
  end

  assign z_valid       = valid_pipe[LATENCY-1];
  assign z_frame_start = start_pipe[LATENCY-1];
endmodule
