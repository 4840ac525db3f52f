// Link receiver constants

package link_pkg;

  // lane frame
  localparam int FRAME_CYCLES  = 80;
  localparam int SAMPLE_CYCLES = 6;
  localparam int COLUMNS       = 13;
  localparam int CRC_POSITION  = 79;
  localparam int FRAME_WORDS   = 45;
  localparam logic [3:0] ALIGN_WORD = 4'b1101;

  // Alignment pattern, the first bit of word F mod 4 at bit 3 - F (1 for 1101, 0 for 0010)
  localparam int         PATTERN_FRAMES = 4;
  localparam logic [3:0] ALIGN_PATTERN  = 4'b1000;

  function automatic logic pattern_bit(input int place);
    return ALIGN_PATTERN[PATTERN_FRAMES - 1 - place % PATTERN_FRAMES];
  endfunction

  // Bit r of the runs table is set when the run of three bits r (oldest at bit 2) occurs in
  // the pattern, and bit r of the follows table is the pattern bit after it.
  function automatic logic [7:0] pattern_table(input bit follows);
    logic [7:0] table_bits;
    logic [2:0] run;
    table_bits = '0;
    for (int place = 0; place < PATTERN_FRAMES; place++) begin
      run = {pattern_bit(place), pattern_bit(place + 1), pattern_bit(place + 2)};
      table_bits[run] = follows ? pattern_bit(place + 3) : 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [7:0] PATTERN_RUNS    = pattern_table(1'b0);
  localparam logic [7:0] PATTERN_FOLLOWS = pattern_table(1'b1);

  // Bit {e, l} of the pairs table is set when pattern bit l follows pattern bit e.
  function automatic logic [3:0] pair_table();
    logic [3:0] table_bits;
    table_bits = '0;
    for (int place = 0; place < PATTERN_FRAMES; place++)
      table_bits[{pattern_bit(place), pattern_bit(place + 1)}] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [3:0] PATTERN_PAIRS = pair_table();

  // The master frame position trails lane 0 by this many cycles. A lane's deskew buffer
  // holds 16 words, so a lane may lead lane 0 by up to LEAD and trail it by up to 15 - LEAD.
  localparam int LEAD = 8;

  // master position of the release decision for the frame before
  localparam int DECISION = 2;

  // CRC-4, x^4 + x + 1, four bits with bit 3 the earliest
  function automatic logic [3:0] crc4_step(input logic [3:0] crc, input logic [3:0] bits);
    logic [3:0] state;
    logic       feedback;
    state = crc;
    for (int i = 3; i >= 0; i--) begin
      feedback = bits[i] ^ state[3];
      state    = {state[2:0], 1'b0} ^ {2'b00, feedback, feedback};
    end
    return state;
  endfunction

endpackage
