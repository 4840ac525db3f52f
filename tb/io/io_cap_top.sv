// I/O capability test top

// Same ports, clock net names and instance names as ifagg_top, with a few registers in every
// domain in place of the datapath, so the real pin plan and clock constraints can be placed,
// routed and packed on their own.
module io_cap_top (
  input  logic        refclk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        trig_in,
  output logic [3:0]  status,
  input  logic        link_clk,
  input  logic [19:0] link_d,
  output logic [15:0] dac_d,
  output logic        dac_dci
);
  localparam int LANES = 20;

  logic pll_clkop, clk_dp, clk_ctl, clk_ts, pll_lock;

  clock_gen u_clock_gen (
    .refclk    (refclk),
    .pll_reset (1'b0),
    .pll_clkop (pll_clkop),
    .clk_dp    (clk_dp),
    .clk_ctl   (clk_ctl),
    .clk_ts    (clk_ts),
    .pll_lock  (pll_lock)
  );

  // reset and gearing sequence in clk_ctl
  logic [2:0] reset_pipe;
  logic       rst_ctl;
  logic [5:0] gear_count;
  logic       eclk_stop, div_reset;

  always_ff @(posedge clk_ctl or negedge rst_n) begin
    if (!rst_n) reset_pipe <= '1;
    else reset_pipe <= {reset_pipe[1:0], !pll_lock};
  end

  assign rst_ctl = reset_pipe[2];

  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) begin
      gear_count <= '0;
      eclk_stop  <= 1'b1;
      div_reset  <= 1'b1;
    end else begin
      if (!(&gear_count)) gear_count <= gear_count + 6'd1;
      div_reset <= gear_count < 6'd16;
      eclk_stop <= gear_count < 6'd32;
    end
  end

  // host shift register for the delay taps
  logic [2:0]                sck_pipe;
  logic [LANES*7-1:0]        tap_shift;
  logic [1:0]                trig_pipe;
  logic                      tap_load, tap_busy;

  always_ff @(posedge clk_ctl) begin
    sck_pipe  <= {sck_pipe[1:0], spi_sck};
    trig_pipe <= {trig_pipe[0], trig_in};
    if (!spi_cs_n && sck_pipe[1] && !sck_pipe[2]) tap_shift <= {tap_shift[LANES*7-2:0], spi_mosi};
    tap_load <= trig_pipe[0] && !trig_pipe[1];
  end

  assign spi_miso = tap_shift[LANES*7-1] ^ tap_busy;

  // link gearing
  logic                  clk_link;
  logic [LANES-1:0][3:0] lane_bits;
  logic                  link_clk_raw, link_clk_div16;

  link_io #(.LANES(LANES)) u_link_io (
    .link_clk       (link_clk),
    .link_d         (link_d),
    .eclk_stop      (eclk_stop),
    .div_reset      (div_reset),
    .clk_ctl        (clk_ctl),
    .rst_ctl        (rst_ctl),
    .lane_tap       (tap_shift),
    .tap_load       (tap_load),
    .tap_busy       (tap_busy),
    .clk_link       (clk_link),
    .lane_bits      (lane_bits),
    .lane_bits_next (),
    .link_clk_raw   (link_clk_raw),
    .link_clk_div16 (link_clk_div16)
  );

  // fold the lanes into a signature in clk_link
  logic [15:0] lane_fold;
  logic [15:0] link_signature;

  always_comb begin
    lane_fold = '0;
    for (int lane = 0; lane < LANES; lane++) lane_fold[lane % 16] ^= ^lane_bits[lane];
  end

  always_ff @(posedge clk_link)
    link_signature <= {link_signature[14:0], link_signature[15] ^ link_signature[13]} ^ lane_fold;

  // carry the signature to clk_dp
  logic [1:0]  signature_sync;
  logic [15:0] dp_count;

  always_ff @(posedge clk_dp) begin
    signature_sync <= {signature_sync[0], link_signature[0]};
    dp_count <= dp_count + {15'd0, signature_sync[1]};
  end

  // DAC gearing fed from a counter in clk_dac
  logic             clk_dac;
  logic [3:0][15:0] dac_sample;
  logic [1:0]       dp_sync;
  logic [13:0]      dac_count;

  always_ff @(posedge clk_dac) begin
    dp_sync <= {dp_sync[0], dp_count[15]};
    dac_count <= dac_count + 14'd1;
    for (int index = 0; index < 4; index++)
      dac_sample[index] <= {dac_count, 2'(index)} ^ {16{dp_sync[1]}};
  end

  dac_io u_dac_io (
    .pll_clkop  (pll_clkop),
    .eclk_stop  (eclk_stop),
    .div_reset  (div_reset),
    .clk_dac    (clk_dac),
    .dac_sample (dac_sample),
    .dac_d      (dac_d),
    .dac_dci    (dac_dci)
  );

  // sample the other clocks on both edges of clk_ts, as the timebase does
  logic [1:0] ts_rise, ts_fall;
  logic       ts_seen;

  always_ff @(posedge clk_ts) ts_rise <= {ts_rise[0], dac_count[0] ^ dp_count[0]};
  always_ff @(negedge clk_ts) ts_fall <= {ts_fall[0], link_clk_div16};
  always_ff @(posedge clk_ts) ts_seen <= ts_rise[1] ^ ts_fall[1];

  assign status = {ts_seen, dac_count[13], dp_count[15], pll_lock};
endmodule
