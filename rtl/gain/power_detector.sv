// Slot sample power

module power_detector
  import ifagg_pkg::*;
(
  input  logic                       clk,
  input  logic signed [SAMPLE_W-1:0] i,
  input  logic signed [SAMPLE_W-1:0] q,
  input  logic                       clear,
  output logic [2*SAMPLE_W-1:0]      power
);

  localparam int SQUARE_W = 2 * SAMPLE_W - 1;

  typedef logic [SAMPLE_W-1:0] magnitude_t;
  typedef logic [SQUARE_W-1:0] square_t;

  function automatic magnitude_t magnitude(logic signed [SAMPLE_W-1:0] value);
    return value[SAMPLE_W-1] ? magnitude_t'(-value) : magnitude_t'(value);
  endfunction

  // The table holds (b * b) >> 2 for b = 0 to 1023, since the two bits it
  // drops are always 0 and b[0]. The square of a = 2 b + c is rebuilt as
  // 16 table[b] + 4 b[0] + c (4 b + 1). Only a = 2048 is outside the table.
  logic [17:0] square_table [1024];

  initial
    for (int b = 0; b < 1024; b++) square_table[b] = 18'((b * b) >> 2);

  // look up the squares of the upper magnitude bits
  magnitude_t  magnitude_i, magnitude_q;
  logic [17:0] table_i, table_q;
  logic [10:0] half_i, half_q;
  logic        odd_i, odd_q;

  assign magnitude_i = magnitude(i);
  assign magnitude_q = magnitude(q);

  // A cleared sample reads as zero power, using the table's read reset.
  always_ff @(posedge clk)
    if (clear) begin
      table_i <= '0;
      table_q <= '0;
    end else begin
      table_i <= square_table[magnitude_i[10:1]];
      table_q <= square_table[magnitude_q[10:1]];
    end

  always_ff @(posedge clk) begin
    half_i <= clear ? '0 : magnitude_i[11:1];
    half_q <= clear ? '0 : magnitude_q[11:1];
    odd_i  <= !clear && magnitude_i[0];
    odd_q  <= !clear && magnitude_q[0];
  end

  // The table output is slow, so take it into the fabric before using it.
  logic [17:0] entry_i, entry_q;
  logic [10:0] entry_half_i, entry_half_q;
  logic        entry_odd_i, entry_odd_q;

  always_ff @(posedge clk) begin
    entry_i      <= table_i;
    entry_q      <= table_q;
    entry_half_i <= half_i;
    entry_half_q <= half_q;
    entry_odd_i  <= odd_i;
    entry_odd_q  <= odd_q;
  end

  // rebuild the squares
  function automatic square_t rebuild(logic [17:0] entry, logic [10:0] half, logic odd);
    square_t base, odd_term;
    if (half[10]) return square_t'(1) << (SQUARE_W - 1);
    base  = {1'b0, entry, 1'b0, half[0], 2'b00};
    odd_term = odd ? square_t'({half[9:0], 2'b01}) : '0;
    return base + odd_term;
  endfunction

  square_t square_i, square_q;

  always_ff @(posedge clk) begin
    square_i <= rebuild(entry_i, entry_half_i, entry_odd_i);
    square_q <= rebuild(entry_q, entry_half_q, entry_odd_q);
  end

  // add components
  always_ff @(posedge clk)
    power <= {1'b0, square_i} + {1'b0, square_q};

endmodule
