// Gain unit of two lanes

module gain_unit
  import ifagg_pkg::*;
(
  input  logic                 clk,

  input  logic                 in_valid,
  input  logic [3:0]           in_word,
  input  slot_sample_t         in_sample [2],
  input  logic                 in_first_short,
  input  logic                 in_last_short,
  input  logic                 in_accumulate,

  input  logic [8:0]           slot_bank [2],
  input  logic [8:0]           slot_backoff [2],
  input  logic [8:0]           slot_zero [2],
  input  logic [8:0]           slot_mute [2],
  input  logic [1:0]           backoff_shift,

  input  logic [1:0]           table_write,
  input  logic [4:0]           table_address,
  input  logic [GAIN_W-1:0]    table_data,
  input  logic [3:0]           lookup_word,
  input  logic                 lookup_idle_bank,
  output logic [GAIN_W-1:0]    lookup_gain [2],

  input  logic [6:0]           block_read_address,
  output logic [35:0]          block_data [2],
  input  logic                 block_clear,
  input  logic [1:0]           block_write,
  input  logic [6:0]           block_write_address,
  input  logic [35:0]          block_write_data,

  output bin_t                 out_sample [2]
);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    gain_lane lane_inst (
      .clk                  (clk),
      .in_valid             (in_valid),
      .in_word              (in_word),
      .in_sample            (in_sample[lane]),
      .in_first_short       (in_first_short),
      .in_last_short        (in_last_short),
      .in_accumulate        (in_accumulate),
      .slot_bank            (slot_bank[lane]),
      .slot_backoff         (slot_backoff[lane]),
      .slot_zero            (slot_zero[lane]),
      .slot_mute            (slot_mute[lane]),
      .backoff_shift        (backoff_shift),
      .table_write          (table_write[lane]),
      .table_address        (table_address),
      .table_data           (table_data),
      .lookup_word          (lookup_word),
      .lookup_idle_bank     (lookup_idle_bank),
      .lookup_gain          (lookup_gain[lane]),
      .block_read_address   (block_read_address),
      .block_data           (block_data[lane]),
      .block_clear          (block_clear),
      .block_write          (block_write[lane]),
      .block_write_address  (block_write_address),
      .block_write_data     (block_write_data),
      .out_sample           (out_sample[lane])
    );
  end

endmodule
