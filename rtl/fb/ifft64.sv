// 64-point IFFT, radix 8 by 8 on eight lanes

module ifft64
  import ifagg_tables_pkg::tw_cos, ifagg_tables_pkg::tw_sin;
#(
  parameter int TAG_W = 3
) (
  input  logic                    clk_dp,
  input  logic                    rst_dp,

  // X'[8 k1 + k2] on lane k1, k2 = 0 to 7 on eight consecutive cycles
  input  logic                    in_valid,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic signed [15:0]      in_re [8],
  input  logic signed [15:0]      in_im [8],

  // x[m1 + 8 m2] on lane m2, m1 = out_index
  output logic                    out_valid,
  output logic [2:0]              out_index,
  output logic [TAG_W-1:0]        out_tag,
  output logic signed [17:0]      out_re [8],
  output logic signed [17:0]      out_im [8],

  // out_valid, out_index and out_tag of the next cycle
  output logic                    next_valid,
  output logic [2:0]              next_index,
  output logic [TAG_W-1:0]        next_tag
);
  // Register stages of idft8
  localparam int IDFT_LATENCY = 5;

  // Transform over k1
  logic signed [17:0] first_re [8], first_im [8];

  idft8 #(.IN_W(16), .SHIFT(2), .OUT_W(18), .SATURATE(1'b0)) u_first (
    .clk_dp (clk_dp),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (first_re),
    .out_im (first_im)
  );

  // Follow the beats through the first transform
  logic [IDFT_LATENCY-1:0] first_valid;
  logic [TAG_W-1:0]        first_tag [IDFT_LATENCY];
  logic [2:0]              first_beat;
  logic                    first_buffer;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      first_valid  <= '0;
      first_beat   <= '0;
      first_buffer <= 1'b0;
      for (int s = 0; s < IDFT_LATENCY; s++) first_tag[s] <= '0;
    end else begin
      first_valid  <= {first_valid[IDFT_LATENCY-2:0], in_valid};
      first_tag[0] <= in_tag;
      for (int s = 1; s < IDFT_LATENCY; s++) first_tag[s] <= first_tag[s - 1];
      if (first_valid[IDFT_LATENCY-1]) begin
        first_beat <= first_beat + 3'd1;
        if (first_beat == 3'd7) first_buffer <= ~first_buffer;
      end
    end
  end

  // Rotate eight lanes so that lane j takes lane (j + amount) mod 8, in three mux levels
  function automatic logic [7:0][35:0] rotate(input logic [7:0][35:0] value,
                                              input logic [2:0]        amount);
    logic [7:0][35:0] result;
    result = value;
    if (amount[0]) result = {result[0], result[7:1]};
    if (amount[1]) result = {result[1:0], result[7:2]};
    if (amount[2]) result = {result[3:0], result[7:4]};
    return result;
  endfunction

  // Corner turn: B[m1][k2] goes to bank (m1 + k2) mod 8 at address m1
  logic             write_valid;
  logic [TAG_W-1:0] buffer_tag [2];
  logic [7:0][35:0] first_lanes;
  logic [7:0][35:0] write_data;

  assign write_valid = first_valid[IDFT_LATENCY-1];

  always_comb begin
    for (int m1 = 0; m1 < 8; m1++) first_lanes[m1] = {first_re[m1], first_im[m1]};
    write_data = rotate(first_lanes, 3'd0 - first_beat);
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      buffer_tag[0] <= '0;
      buffer_tag[1] <= '0;
    end else if (write_valid && first_beat == 3'd0) begin
      buffer_tag[first_buffer] <= first_tag[IDFT_LATENCY-1];
    end
  end

  logic       read_active;
  logic [2:0] read_index;
  logic       read_buffer;
  logic       read_start;
  logic [7:0][35:0] bank_data;

  assign read_start = write_valid && first_beat == 3'd7;

  // Each bank counts its own read address, and each output lane its own rotation, the same way
  // as read_index, so that no flip-flop drives all 72 RAMs and the 288 multiplexers. The route
  // from read_index to the far banks set the clk_dp limit of run U17 seed 4.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [35:0] memory [16];
    logic [3:0]  address;

    always_ff @(posedge clk_dp) begin
      if (write_valid) memory[{first_buffer, 3'(bank) - first_beat}] <= write_data[bank];
    end

    (* keep *) always_ff @(posedge clk_dp) begin
      if (rst_dp) address <= '0;
      else if (read_start) address <= {first_buffer, 3'd0};
      else if (read_active) address[2:0] <= address[2:0] + 3'd1;
    end

    assign bank_data[bank] = memory[address];
  end

  // Read row m1 once all eight beats are in
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      read_active <= 1'b0;
      read_index  <= '0;
      read_buffer <= 1'b0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_index  <= '0;
      read_buffer <= first_buffer;
    end else if (read_active) begin
      read_active <= read_index != 3'd7;
      read_index  <= read_index + 3'd1;
    end
  end

  // Register the row in lane order with its twiddles, ahead of the multipliers
  logic [7:0][35:0]   bank_rotated;
  logic signed [17:0] turn_re [8], turn_im [8];
  logic signed [17:0] twiddle_re [8], twiddle_im [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_rotate
    logic [2:0] amount;

    (* keep *) always_ff @(posedge clk_dp) begin
      if (rst_dp || read_start) amount <= '0;
      else if (read_active) amount <= amount + 3'd1;
    end

    assign bank_rotated[lane] = bank_data[3'(lane) + amount];
  end

  always_ff @(posedge clk_dp) begin
    for (int k2 = 0; k2 < 8; k2++) begin
      {turn_re[k2], turn_im[k2]} <= bank_rotated[k2];
      for (int m1 = 0; m1 < 8; m1++) begin
        if (read_index == 3'(m1)) begin
          twiddle_re[k2] <= tw_cos(k2 * m1);
          twiddle_im[k2] <= tw_sin(k2 * m1);
        end
      end
    end
  end

  // Twiddle C = CMUL(B, W[k2 m1]) on four multipliers per lane; lane 0 has W = 1
  logic signed [35:0] product_rr [8], product_ii [8], product_ri [8], product_ir [8];
  logic signed [17:0] lane0_re [2], lane0_im [2];
  logic signed [17:0] mid_re [8], mid_im [8];

  always_ff @(posedge clk_dp) begin
    lane0_re[0] <= turn_re[0];
    lane0_im[0] <= turn_im[0];
    lane0_re[1] <= lane0_re[0];
    lane0_im[1] <= lane0_im[0];
  end

  for (genvar k2 = 1; k2 < 8; k2++) begin : g_twiddle
    fb_multiplier u_rr (.clk_dp(clk_dp), .a(turn_re[k2]), .b(twiddle_re[k2]), .p(product_rr[k2]));
    fb_multiplier u_ii (.clk_dp(clk_dp), .a(turn_im[k2]), .b(twiddle_im[k2]), .p(product_ii[k2]));
    fb_multiplier u_ri (.clk_dp(clk_dp), .a(turn_re[k2]), .b(twiddle_im[k2]), .p(product_ri[k2]));
    fb_multiplier u_ir (.clk_dp(clk_dp), .a(turn_im[k2]), .b(twiddle_re[k2]), .p(product_ir[k2]));
  end

  always_ff @(posedge clk_dp) begin
    mid_re[0] <= lane0_re[1];
    mid_im[0] <= lane0_im[1];
    for (int k2 = 1; k2 < 8; k2++) begin
      logic signed [36:0] sum_re, sum_im;
      sum_re = 37'(product_rr[k2]) - 37'(product_ii[k2]) + 37'sd32768;
      sum_im = 37'(product_ri[k2]) + 37'(product_ir[k2]) + 37'sd32768;
      mid_re[k2] <= 18'(sum_re >>> 16);
      mid_im[k2] <= 18'(sum_im >>> 16);
    end
  end

  // Transform over k2
  idft8 #(.IN_W(18), .SHIFT(1), .OUT_W(18), .SATURATE(1'b1)) u_second (
    .clk_dp (clk_dp),
    .in_re  (mid_re),
    .in_im  (mid_im),
    .out_re (out_re),
    .out_im (out_im)
  );

  // Follow the rows through the twiddle and the second transform
  localparam int ROW_LATENCY = 4 + IDFT_LATENCY;

  logic [ROW_LATENCY-1:0] row_valid;
  logic [2:0]             row_index [ROW_LATENCY];
  logic [TAG_W-1:0]       row_tag [ROW_LATENCY];

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      row_valid <= '0;
      for (int s = 0; s < ROW_LATENCY; s++) begin
        row_index[s] <= '0;
        row_tag[s]   <= '0;
      end
    end else begin
      row_valid    <= {row_valid[ROW_LATENCY-2:0], read_active};
      row_index[0] <= read_index;
      row_tag[0]   <= buffer_tag[read_buffer];
      for (int s = 1; s < ROW_LATENCY; s++) begin
        row_index[s] <= row_index[s - 1];
        row_tag[s]   <= row_tag[s - 1];
      end
    end
  end

  assign out_valid = row_valid[ROW_LATENCY-1];
  assign out_index = row_index[ROW_LATENCY-1];
  assign out_tag   = row_tag[ROW_LATENCY-1];

  assign next_valid = row_valid[ROW_LATENCY-2];
  assign next_index = row_index[ROW_LATENCY-2];
  assign next_tag   = row_tag[ROW_LATENCY-2];
endmodule
