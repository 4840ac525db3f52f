// Uplink IF aggregator common definitions

package ifagg_pkg;

  // link and slots
  localparam int LANES        = 20;
  localparam int SLOTS        = 52;
  localparam int SLOT_WORDS   = 9;
  localparam int WORD_SAMPLES = 6;
  localparam int SAMPLE_W     = 12;

  // datapath words
  localparam int GAIN_W = 17;
  localparam int BIN_W  = 16;
  localparam int FFT_W  = 18;
  localparam int COMP_W = 18;
  localparam int DAC_W  = 16;

  // composite stream
  localparam int COMP_LANES   = 3;
  localparam int DAC_PER_DP   = 6;
  localparam int DAC_PER_DAC  = 4;
  localparam int SUPERFRAME   = 32;

  typedef struct packed {
    logic signed [SAMPLE_W-1:0] i;
    logic signed [SAMPLE_W-1:0] q;
  } slot_sample_t;

  // one slot FIFO entry: six samples of slots 6*word .. 6*word+5
  typedef struct packed {
    logic                                 period_start;
    logic                                 bad;
    logic [3:0]                           word;
    slot_sample_t [WORD_SAMPLES-1:0]      sample;
  } slot_word_t;

  typedef struct packed {
    logic signed [BIN_W-1:0] i;
    logic signed [BIN_W-1:0] q;
  } bin_t;

  typedef struct packed {
    logic signed [COMP_W-1:0] i;
    logic signed [COMP_W-1:0] q;
  } comp_t;

endpackage
