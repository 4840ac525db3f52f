// Link input gearing

module link_io #(
  parameter int LANES = 20
) (
  // pins, true side only
  input  logic                  link_clk,
  input  logic [LANES-1:0]      link_d,

  // gearing control from the supervisor, asynchronous
  input  logic                  eclk_stop,
  input  logic                  div_reset,

  // per-lane delay taps, clk_ctl domain
  input  logic                  clk_ctl,
  input  logic                  rst_ctl,
  input  logic [LANES-1:0][6:0] lane_tap,
  input  logic                  tap_load,
  output logic                  tap_busy,

  // captured lanes, clk_link domain, bit 3 earliest on the wire
  output logic                  clk_link,
  output logic [LANES-1:0][3:0] lane_bits,
  output logic [LANES-1:0][3:0] lane_bits_next,

  // forwarded clock ahead of the edge clock gate, for the activity monitor
  output logic                  link_clk_raw,
  output logic                  link_clk_div16
);
  logic eclk_link;

  // gate and divide the forwarded clock
  ECLKSYNCB u_eclk_sync (
    .ECLKI (link_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk_link)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_clk_div (
    .CLKI    (eclk_link),
    .RST     (div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link)
  );

  // divide the raw clock for the monitor, which must see it while the edge clock is stopped
  // The DCCA puts the pin's clock on a primary clock, so the divider is not clocked over
  // general routing.
  logic       monitor_clk;
  logic [3:0] monitor_count;

  DCCA u_monitor_buffer (
    .CLKI (link_clk),
    .CE   (1'b1),
    .CLKO (monitor_clk)
  );

  initial monitor_count = '0;

  always_ff @(posedge monitor_clk) monitor_count <= monitor_count + 4'd1;

  assign link_clk_raw   = monitor_clk;
  assign link_clk_div16 = monitor_count[3];

  // load the delay taps
  // LOADN returns every lane to tap 0, then lane L gets lane_tap[L] MOVE pulses upwards.
  // Each MOVE level is held for two clk_ctl cycles, so one load takes about 8.4 us.
  typedef enum logic [1:0] {TAP_IDLE, TAP_CLEAR, TAP_MOVE} tap_state_t;

  tap_state_t                  tap_state;
  logic [LANES-1:0][6:0]       tap_target;
  logic [7:0]                  tap_step;
  logic [1:0]                  tap_phase;
  logic                        delay_loadn;
  logic [LANES-1:0]            delay_move;

  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) begin
      tap_state   <= TAP_CLEAR;
      tap_target  <= '0;
      tap_step    <= '0;
      tap_phase   <= '0;
      delay_loadn <= 1'b0;
      delay_move  <= '0;
    end else begin
      tap_phase <= tap_phase + 2'd1;
      case (tap_state)
        TAP_IDLE: begin
          tap_phase <= '0;
          if (tap_load) begin
            tap_target  <= lane_tap;
            tap_state   <= TAP_CLEAR;
            delay_loadn <= 1'b0;
          end
        end
        TAP_CLEAR: begin
          if (tap_phase == 2'd3) begin
            delay_loadn <= 1'b1;
            tap_step    <= '0;
            tap_state   <= TAP_MOVE;
          end
        end
        TAP_MOVE: begin
          for (int lane = 0; lane < LANES; lane++) begin
            delay_move[lane] <= !tap_phase[1] && (tap_step < {1'b0, tap_target[lane]});
          end
          if (tap_phase == 2'd3) begin
            tap_step <= tap_step + 8'd1;
            if (tap_step == 8'd127) tap_state <= TAP_IDLE;
          end
        end
        default: tap_state <= TAP_IDLE;
      endcase
    end
  end

  assign tap_busy = tap_state != TAP_IDLE;

  // capture each lane
  logic [LANES-1:0][3:0] gear_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic delayed;

    // verilator lint_off PINCONNECTEMPTY
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (link_d[lane]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[lane]),
      .DIRECTION (1'b0),
      .Z         (delayed),
      .CFLAG     ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // Q0 holds the earliest bit of the four
    IDDRX2F u_iddr (
      .D       (delayed),
      .SCLK    (clk_link),
      .ECLK    (eclk_link),
      .RST     (div_reset),
      .ALIGNWD (1'b0),
      .Q0      (gear_word[lane][3]),
      .Q1      (gear_word[lane][2]),
      .Q2      (gear_word[lane][1]),
      .Q3      (gear_word[lane][0])
    );
  end

  always_ff @(posedge clk_link) lane_bits <= gear_word;

  assign lane_bits_next = gear_word;
endmodule
