// Link receiver constants

package link_pkg;

  // lane frame
  localparam int FRAME_CYCLES  = 80;
  localparam int SAMPLE_CYCLES = 6;
  localparam int COLUMNS       = 13;
  localparam int CRC_POSITION  = 79;
  localparam int FRAME_WORDS   = 45;
  localparam logic [3:0] ALIGN_WORD = 4'b1101;

  // Alignment pattern, the first bit of word F mod 8 at bit 7 - F (1 for 1101, 0 for 0010)
  localparam logic [7:0] ALIGN_PATTERN = 8'b1110_0010;

  // Bit r of the table is the pattern bit that follows the run of three bits r, oldest at bit 2.
  function automatic logic [7:0] pattern_follows();
    logic [7:0] table_bits;
    logic [2:0] run;
    table_bits = '0;
    for (int place = 0; place < 8; place++) begin
      run = {ALIGN_PATTERN[7 - place], ALIGN_PATTERN[7 - (place + 1) % 8],
             ALIGN_PATTERN[7 - (place + 2) % 8]};
      table_bits[run] = ALIGN_PATTERN[7 - (place + 3) % 8];
    end
    return table_bits;
  endfunction

  localparam logic [7:0] PATTERN_FOLLOWS = pattern_follows();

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
