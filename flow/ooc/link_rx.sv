// Link receive side, out of context

module link_receive
  import ifagg_pkg::*;
(
  input  logic                   clk_link,
  input  logic                   rst_link,
  input  logic [LANES-1:0][3:0]  gear_word,
  input  logic                   link_enable,
  output logic                   frame_toggle,
  output logic [1:0]             lane0_offset,
  output logic                   link_up,
  output logic                   framing_lost,
  output logic [4:0]             loss_cause,
  output logic [LANES-1:0]       lane_in_frame,

  input  logic                   clk_dp,
  input  logic                   rst_dp,
  input  logic                   fwd_div16,
  input  logic                   rd_en,
  output logic                   rd_valid,
  output slot_word_t             rd_word,
  output logic                   rd_underflow,
  input  logic                   fill_clear,
  output logic [5:0]             fill,
  output logic [5:0]             fill_min,
  output logic [5:0]             fill_max,
  output logic                   dp_link_up,
  output logic                   dp_all_in_frame,
  output logic                   dp_framing_lost,
  output logic [4:0]             dp_loss_cause,
  output logic [LANES-1:0]       dp_lane_in_frame,
  output logic [LANES-1:0][15:0] dp_lane_errors,
  output logic                   dp_status_updated,
  output logic                   clock_present,
  output logic                   clock_lost,
  output logic                   clock_returned
);

  logic [LANES-1:0][3:0] lane_bits;
  logic       fifo_open;
  logic       fifo_wr_en;
  slot_word_t fifo_wr_word;
  logic       fifo_overflow;
  logic       fifo_underflow;

  // the gearbox word register of the link pins
  always_ff @(posedge clk_link) lane_bits <= gear_word;

  link_rx u_rx (
    .clk_link, .rst_link, .rst_lanes ({LANES{rst_link}}), .rst_hold (rst_link), .lane_bits, .lane_bits_next (gear_word), .link_enable,
    .fifo_open, .fifo_wr_en, .fifo_wr_word, .fifo_overflow, .fifo_underflow,
    .frame_toggle, .lane0_offset, .link_up, .framing_lost, .loss_cause, .lane_in_frame,
    .clk_dp, .rst_dp, .dp_link_up, .dp_all_in_frame, .dp_framing_lost, .dp_loss_cause,
    .dp_lane_in_frame, .dp_lane_errors, .dp_status_updated
  );

  slot_fifo u_fifo (
    .clk_link, .rst_link, .wr_open (fifo_open), .wr_en (fifo_wr_en), .wr_word (fifo_wr_word),
    .wr_overflow (fifo_overflow), .wr_underflow (fifo_underflow),
    .clk_dp, .rst_dp, .rd_en, .rd_valid, .rd_word, .rd_underflow, .fill_clear, .fill, .fill_min,
    .fill_max
  );

  link_monitor u_monitor (
    .fwd_div16, .clk_dp, .rst_dp, .clock_present, .clock_lost, .clock_returned
  );

endmodule
