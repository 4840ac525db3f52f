// Composite capture buffer

module capture
  import ifagg_pkg::*;
(
  // datapath side
  input  logic                    clk_dp,
  input  logic                    rst_dp,
  input  comp_t                  before_pc [COMP_LANES],
  input  comp_t                  after_pc [COMP_LANES],
  input  logic                    comp_valid,
  input  logic                    clip_event,
  input  logic                    trig_pin,

  // control side
  input  logic                    clk_ctl,
  input  logic                    rst_ctl,
  input  logic                    arm,
  input  logic                    force_trigger,
  input  logic [1:0]              source,
  input  logic                    tap_after,
  input  logic [12:0]             pretrigger,
  input  logic [14:0]             read_index,
  output logic [35:0]             read_data,
  output logic                    armed,
  output logic                    done,
  output logic [12:0]             trigger_row
);
  localparam int ROWS = 8192;

  typedef enum logic [1:0] {
    SOURCE_REGISTER,
    SOURCE_CLIP,
    SOURCE_PIN
  } source_t;

  // control to datapath
  logic arm_dp;
  logic force_dp;
  logic tap_after_dp;
  logic [1:0] source_dp;
  logic [12:0] pretrigger_dp;

  sync_pulse u_arm (.src_clk(clk_ctl), .src_rst(rst_ctl), .src_pulse(arm),
                    .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_pulse(arm_dp));
  sync_pulse u_force (.src_clk(clk_ctl), .src_rst(rst_ctl), .src_pulse(force_trigger),
                      .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_pulse(force_dp));
  /* verilator lint_off PINCONNECTEMPTY */
  sync_bundle #(.WIDTH(16)) u_settings (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_value({tap_after, source, pretrigger}),
    .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_value({tap_after_dp, source_dp, pretrigger_dp}),
    .dst_updated()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // external trigger pin
  logic pin_sync;
  logic pin_prev;
  sync_level u_pin (.clk(clk_dp), .rst(rst_dp), .d(trig_pin), .q(pin_sync));

  // write side: a ring of 8192 rows of three samples
  logic [12:0] write_row;
  logic [12:0] remaining;
  logic        running;
  logic        triggered;
  logic        done_dp;
  logic [12:0] trigger_row_dp;
  logic        trigger_now;

  always_comb begin
    unique case (source_t'(source_dp))
      SOURCE_CLIP: trigger_now = clip_event;
      SOURCE_PIN:  trigger_now = pin_sync && !pin_prev;
      default:     trigger_now = 1'b0;
    endcase
    trigger_now = trigger_now || force_dp;
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      write_row      <= '0;
      remaining      <= '0;
      running        <= 1'b0;
      triggered      <= 1'b0;
      done_dp        <= 1'b0;
      trigger_row_dp <= '0;
      pin_prev       <= 1'b0;
    end else begin
      pin_prev <= pin_sync;
      if (arm_dp) begin
        running   <= 1'b1;
        triggered <= 1'b0;
        done_dp   <= 1'b0;
      end else if (running && comp_valid) begin
        write_row <= write_row + 13'd1;
        if (!triggered && trigger_now) begin
          triggered      <= 1'b1;
          trigger_row_dp <= write_row;
          remaining      <= 13'(ROWS - 1) - pretrigger_dp;
        end else if (triggered) begin
          remaining <= remaining - 13'd1;
          if (remaining == 0) begin
            running <= 1'b0;
            done_dp <= 1'b1;
          end
        end
      end
    end
  end

  // three lanes of 8192 x 36 in dual-clock block RAM
  logic [35:0] memory0 [ROWS];
  logic [35:0] memory1 [ROWS];
  logic [35:0] memory2 [ROWS];
  wire write_enable = running && comp_valid;

  comp_t tap [COMP_LANES];

  always_comb begin
    for (int l = 0; l < COMP_LANES; l++) tap[l] = tap_after_dp ? after_pc[l] : before_pc[l];
  end

  always_ff @(posedge clk_dp) begin
    if (write_enable) begin
      memory0[write_row] <= tap[0];
      memory1[write_row] <= tap[1];
      memory2[write_row] <= tap[2];
    end
  end

  // read side: the index holds the row counted from the oldest, then the lane
  logic [12:0] read_row;
  logic [1:0]  read_lane;
  logic [1:0]  read_lane_d;
  logic [35:0] word0, word1, word2;

  assign read_row  = read_index[14:2] + trigger_row - pretrigger;
  assign read_lane = read_index[1:0];

  always_ff @(posedge clk_ctl) begin
    word0       <= memory0[read_row];
    word1       <= memory1[read_row];
    word2       <= memory2[read_row];
    read_lane_d <= read_lane;
  end

  always_comb begin
    unique case (read_lane_d)
      2'd1:    read_data = word1;
      2'd2:    read_data = word2;
      default: read_data = word0;
    endcase
  end

  // status to control
  logic running_ctl;
  sync_level #(.WIDTH(2)) u_status (.clk(clk_ctl), .rst(rst_ctl), .d({running, done_dp}),
                                    .q({running_ctl, done}));
  assign armed = running_ctl;

  // the trigger row is stable once done is seen
  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) trigger_row <= '0;
    else if (!done) trigger_row <= trigger_row_dp;
  end
endmodule
