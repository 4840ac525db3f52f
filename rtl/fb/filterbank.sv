// Synthesis filterbank

module filterbank
  import ifagg_pkg::*;
#(
  parameter logic [224*18-1:0] PROTOTYPE = ifagg_tables_pkg::H_TABLE
) (
  input  logic                   clk_dp,
  // one reset copy per part: assembler, IFFT, reorder and the three polyphase units
  input  logic [5:0]             rst_dp,

  // gained slot words from slot_gain
  input  bin_t                   bin_x [WORD_SAMPLES],
  input  logic [3:0]             bin_word,
  input  logic                   bin_period_last,
  input  logic                   bin_period_odd,
  input  logic                   bin_valid,

  // committed SLOT_CONFIG
  input  logic [SLOTS-1:0]       slot_enable,
  input  logic [SLOTS-1:0][5:0]  slot_bin,

  // composite stream, sample 3 t + l on lane l
  output logic                   comp_valid,
  output comp_t                  comp_z [COMP_LANES],
  output logic [COMP_LANES-1:0]  comp_frame_start
);
  // Frame assembler
  logic                    frame_valid;
  logic                    frame_odd;
  logic [1:0]              frame_mod3;
  logic signed [BIN_W-1:0] frame_re [8], frame_im [8];

  frame_assembler u_assembler (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp[0]),
    .bin_x           (bin_x),
    .bin_word        (bin_word),
    .bin_period_last (bin_period_last),
    .bin_period_odd  (bin_period_odd),
    .bin_valid       (bin_valid),
    .slot_enable     (slot_enable),
    .slot_bin        (slot_bin),
    .frame_valid     (frame_valid),
    .frame_odd       (frame_odd),
    .frame_mod3      (frame_mod3),
    .frame_re        (frame_re),
    .frame_im        (frame_im)
  );

  // IFFT
  logic                    ifft_valid;
  logic [2:0]              ifft_index;
  logic signed [FFT_W-1:0] ifft_re [8], ifft_im [8];
  logic                    ifft_next_valid;
  logic [2:0]              ifft_next_index;
  logic [2:0]              ifft_next_tag;

  // Leave out_tag open because the reorder takes the tag a cycle ahead
  /* verilator lint_off PINCONNECTEMPTY */
  ifft64 #(.TAG_W(3)) u_ifft (
    .clk_dp     (clk_dp),
    .rst_dp     (rst_dp[1]),
    .in_valid   (frame_valid),
    .in_tag     ({frame_odd, frame_mod3}),
    .in_re      (frame_re),
    .in_im      (frame_im),
    .out_valid  (ifft_valid),
    .out_index  (ifft_index),
    .out_tag    (),
    .out_re     (ifft_re),
    .out_im     (ifft_im),
    .next_valid (ifft_next_valid),
    .next_index (ifft_next_index),
    .next_tag   (ifft_next_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reorder into composite order
  logic       stream_valid;
  comp_t      stream_lower [COMP_LANES], stream_upper [COMP_LANES];
  logic [4:0] stream_r [COMP_LANES];
  logic [4:0] next_r [COMP_LANES];
  logic [2:0] next_period [COMP_LANES];

  stream_reorder u_reorder (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp[2]),
    .ifft_valid      (ifft_valid),
    .ifft_index      (ifft_index),
    .ifft_re         (ifft_re),
    .ifft_im         (ifft_im),
    .ifft_next_valid (ifft_next_valid),
    .ifft_next_index (ifft_next_index),
    .ifft_next_tag   (ifft_next_tag),
    .stream_valid    (stream_valid),
    .stream_lower    (stream_lower),
    .stream_upper    (stream_upper),
    .stream_r        (stream_r),
    .next_r          (next_r),
    .next_period     (next_period)
  );

  // Polyphase units, one per composite lane
  logic [COMP_LANES-1:0] lane_valid;

  for (genvar l = 0; l < COMP_LANES; l++) begin : g_polyphase
    polyphase #(.LANE(l), .PROTOTYPE(PROTOTYPE)) u_polyphase (
      .clk_dp        (clk_dp),
      .rst_dp        (rst_dp[3 + l]),
      .stream_valid  (stream_valid),
      .stream_lower  (stream_lower),
      .stream_upper  (stream_upper),
      .stream_r      (stream_r[l]),
      .next_r        (next_r[l]),
      .next_period   (next_period[l]),
      .z_valid       (lane_valid[l]),
      .z             (comp_z[l]),
      .z_frame_start (comp_frame_start[l])
    );
  end

  assign comp_valid = &lane_valid;
endmodule
