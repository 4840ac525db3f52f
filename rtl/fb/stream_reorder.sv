// IFFT output to composite-order streams

module stream_reorder
  import ifagg_pkg::*;
(
  input  logic                 clk_dp,
  input  logic                 rst_dp,

  // x[m1 + 8 m2] of frame P on lane m2, tag {P mod 2, P mod 3}
  input  logic                 ifft_valid,
  input  logic [2:0]           ifft_index,
  input  logic signed [17:0]   ifft_re [8],
  input  logic signed [17:0]   ifft_im [8],

  // ifft_valid, ifft_index and ifft_tag of the next cycle
  input  logic                 ifft_next_valid,
  input  logic [2:0]           ifft_next_index,
  input  logic [2:0]           ifft_next_tag,

  // lower half x_P[r] and upper half x_P[32 + r] of sample n = 32 P + r = 3 c + l on lane l
  output logic                 stream_valid,
  output comp_t                stream_lower [COMP_LANES],
  output comp_t                stream_upper [COMP_LANES],
  output logic [4:0]           stream_r [COMP_LANES],

  // sample position of the next cycle's stream word
  output logic [4:0]           next_r [COMP_LANES],
  output logic [2:0]           next_period [COMP_LANES]
);
  // The first stream read trails the first IFFT row by this many cycles. Seven is the least
  // that has every sample written before it is read, and eleven the most before frame P + 2
  // overwrites frame P.
  localparam int STREAM_DELAY = 7;

  // Entry (r mod 16) / 3 of sample r within its sub-bank, as a table
  function automatic logic [2:0] entry(input logic [3:0] r);
    case (r)
      4'd0, 4'd1, 4'd2:    return 3'd0;
      4'd3, 4'd4, 4'd5:    return 3'd1;
      4'd6, 4'd7, 4'd8:    return 3'd2;
      4'd9, 4'd10, 4'd11:  return 3'd3;
      4'd12, 4'd13, 4'd14: return 3'd4;
      default:             return 3'd5;
    endcase
  endfunction

  // Column of the first sample of the next row: (2 (P mod 3) + m1) mod 3
  logic [1:0] column;
  logic [2:0] index_low;
  logic [2:0] index_high;

  always_comb begin
    case ({ifft_next_tag[1:0], ifft_next_index})
      5'o00, 5'o03, 5'o06, 5'o11, 5'o14, 5'o17, 5'o22, 5'o25: column = 2'd0;
      5'o01, 5'o04, 5'o07, 5'o12, 5'o15, 5'o20, 5'o23, 5'o26: column = 2'd1;
      default:                                                 column = 2'd2;
    endcase
    index_low  = entry({1'b0, ifft_next_index});
    index_high = entry({1'b1, ifft_next_index});
  end

  logic [4:0] lane_r [COMP_LANES];
  logic       lane_odd [COMP_LANES];
  logic [2:0] lane_period [COMP_LANES];
  logic [3:0] read_address [COMP_LANES];

  // Sample r' of a half goes to column (32 P + r') mod 3, sub-bank r' >= 16, entry (r' mod 16) / 3
  logic [35:0] bank_data [2][3][2];

  for (genvar col = 0; col < 3; col++) begin : g_column
    for (genvar sub = 0; sub < 2; sub++) begin : g_sub
      logic       write;
      logic       first;
      logic [3:0] address;

      // Register the write control a cycle ahead, so that the IFFT's row count does not reach
      // the RAMs. Sub-bank 0 takes r' = m1 (column a) or m1 + 8 (column a + 2), sub-bank 1
      // takes r' = m1 + 16 (column a + 1) or m1 + 24 (column a).
      always_ff @(posedge clk_dp) begin
        logic [1:0] other;
        other = sub == 0 ? (column == 2'd0 ? 2'd2 : column - 2'd1)
                         : (column == 2'd2 ? 2'd0 : column + 2'd1);
        if (rst_dp) write <= 1'b0;
        else        write <= ifft_next_valid && (2'(col) == column || 2'(col) == other);
        first   <= 2'(col) == column;
        address <= {ifft_next_tag[2], ((2'(col) == column) == (sub == 0)) ? index_low : index_high};
      end

      for (genvar half = 0; half < 2; half++) begin : g_half
        localparam int LANE_FIRST = 4 * half + (sub == 0 ? 0 : 3);
        localparam int LANE_OTHER = 4 * half + (sub == 0 ? 1 : 2);

        logic [35:0] memory [16];
        logic [35:0] data;

        // Take lane 0 or 3 for column a, lane 1 or 2 for the others
        assign data = first ? {ifft_re[LANE_FIRST], ifft_im[LANE_FIRST]}
                            : {ifft_re[LANE_OTHER], ifft_im[LANE_OTHER]};

        always_ff @(posedge clk_dp) begin
          if (write) memory[address] <= data;
        end

        assign bank_data[half][col][sub] = memory[read_address[col]];
      end
    end
  end

  // Start the stream a fixed delay after the first row
  logic       pending;
  logic       running;
  logic [2:0] start_count;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      pending     <= 1'b0;
      running     <= 1'b0;
      start_count <= '0;
    end else if (!running) begin
      if (pending) begin
        start_count <= start_count + 3'd1;
        if (start_count == 3'(STREAM_DELAY - 1)) running <= 1'b1;
      end else if (ifft_valid && ifft_index == 3'd0) begin
        pending     <= 1'b1;
        start_count <= 3'd1;
      end
    end
  end

  // Step every lane by three samples per cycle, with the RAM address of the word it reads
  logic read_sub [COMP_LANES];

  always_ff @(posedge clk_dp) begin
    for (int l = 0; l < COMP_LANES; l++) begin
      if (rst_dp) begin
        lane_r[l]       <= 5'(l);
        lane_odd[l]     <= 1'b0;
        lane_period[l]  <= '0;
        read_address[l] <= {1'b0, entry(4'(l))};
        read_sub[l]     <= 1'b0;
      end else if (running) begin
        logic [4:0] r;
        logic       odd;
        r   = lane_r[l] + 5'd3;
        odd = lane_odd[l] ^ (lane_r[l] >= 5'd29);
        lane_r[l]       <= r;
        lane_odd[l]     <= odd;
        read_address[l] <= {odd, entry(r[3:0])};
        read_sub[l]     <= r[4];
        if (lane_r[l] >= 5'd29 && lane_period[l] != 3'd7) lane_period[l] <= lane_period[l] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < COMP_LANES; l++) begin
      next_r[l]      = lane_r[l];
      next_period[l] = lane_period[l];
    end
  end

  // Register the streams with their sample positions
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= running;
    end
  end

  always_ff @(posedge clk_dp) begin
    for (int l = 0; l < COMP_LANES; l++) begin
      stream_lower[l]  <= bank_data[0][l][read_sub[l]];
      stream_upper[l]  <= bank_data[1][l][read_sub[l]];
      stream_r[l]      <= lane_r[l];
    end
  end
endmodule
