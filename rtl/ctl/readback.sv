// Register read-back in the datapath domain

module readback
  import ifagg_pkg::*;
(
  input  logic                    clk_ctl,
  input  logic                    rst_ctl,
  input  logic [14:0]             remote_addr,
  input  logic [3:0]              remote_tag,
  output logic [31:0]             remote_data,
  output logic [3:0]              remote_done_tag,

  input  logic                    clk_dp,
  input  logic                    rst_dp,

  // per-slot values from slot_gain
  output logic                    slot_request,
  output logic [5:0]              slot_index,
  input  logic                    slot_valid,
  input  logic [GAIN_W-1:0]       slot_gain,
  input  logic                    slot_backed_off,
  input  logic [31:0]             slot_power,

  // per-lane values
  input  logic [LANES-1:0][15:0]  lane_errors,
  input  logic [LANES-1:0]        lane_in_frame,

  // statistics, 0x0300 to 0x030F
  input  logic [15:0][31:0]       statistics
);
  // request from the control domain
  logic [18:0] request;
  logic        request_updated;

  sync_bundle #(.WIDTH(19)) u_request (
    .src_clk(clk_ctl), .src_rst(rst_ctl), .src_value({remote_tag, remote_addr}),
    .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_value(request), .dst_updated(request_updated)
  );

  // The statistics come from units all over the die. A copy beside the read-back multiplexer
  // keeps their routes off the path through the multiplexer, which set the clk_dp limit of a
  // routed image; a read takes the values of one cycle before.
  logic [15:0][31:0] statistics_copy;

  always_ff @(posedge clk_dp) statistics_copy <= statistics;

  wire [14:0] addr = request[14:0];
  wire        is_gain  = addr[14:6] == 9'h006;
  wire        is_power = addr[14:6] == 9'h007;

  logic        busy;
  logic [2:0]  direct;
  logic [31:0] lane_value, statistic_value;
  logic        lane_hit, statistic_hit;
  logic [31:0] direct_value;
  logic [36:0] response;

  // Select within groups of eight lanes and within quarters of the statistics in one cycle,
  // between the groups and between the quarters in the next, and between lanes and statistics
  // in the third. A direct read is answered from the result three cycles after the request.
  // The sources sit all over the die, so one multiplexer level per cycle leaves room for the
  // routes.
  logic [2:0][16:0] lane_group;
  logic [1:0]       group;
  logic [3:0][31:0] statistic_quarter;
  logic [1:0]       quarter;
  logic             lane_hit_late;

  always_ff @(posedge clk_dp) begin
    for (int g = 0; g < 3; g++) begin
      lane_group[g] <= '0;
      if (8 * g + int'(addr[2:0]) < LANES)
        lane_group[g] <= {lane_in_frame[8 * g + int'(addr[2:0])],
                          lane_errors[8 * g + int'(addr[2:0])]};
    end
    group           <= addr[4:3];
    lane_hit        <= addr[14:5] == 10'h011 && addr[4:0] < 5'(LANES);
    for (int q = 0; q < 4; q++)
      statistic_quarter[q] <= statistics_copy[{2'(q), addr[1:0]}];
    quarter         <= addr[3:2];
    statistic_hit   <= addr[14:4] == 11'h030;
    lane_value      <= {15'd0, group < 2'd3 ? lane_group[group] : 17'd0};
    lane_hit_late   <= lane_hit;
    statistic_value <= statistic_quarter[quarter];
    direct_value    <= statistic_hit ? statistic_value : lane_hit_late ? lane_value : 32'h0;
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      busy         <= 1'b0;
      direct       <= '0;
      slot_request <= 1'b0;
      slot_index   <= '0;
      response     <= '0;
    end else begin
      slot_request <= 1'b0;
      direct       <= {direct[1:0], 1'b0};
      if (direct[2]) response <= {1'b1, request[18:15], direct_value};
      if (request_updated) begin
        if ((is_gain || is_power) && addr[5:0] < 6'(SLOTS)) begin
          busy         <= 1'b1;
          slot_request <= 1'b1;
          slot_index   <= addr[5:0];
        end else begin
          direct[0] <= 1'b1;
        end
      end else if (busy && slot_valid) begin
        busy     <= 1'b0;
        response <= {1'b1, request[18:15], is_gain ? {11'd0, slot_backed_off, 3'd0, slot_gain}
                                                : slot_power};
      end
    end
  end

  // response back to the control domain
  logic        dp_reset_ctl;
  logic        answer_valid;
  logic [3:0]  answer_tag;
  logic [31:0] answer_data;

  sync_level #(.INIT(1'b1)) u_dp_reset (.clk(clk_ctl), .rst(rst_ctl), .d(rst_dp), .q(dp_reset_ctl));

  // Clear the copy while the datapath is in reset, so that no answer from before the reset
  // can match a later tag.
  /* verilator lint_off PINCONNECTEMPTY */
  sync_bundle #(.WIDTH(37)) u_response (
    .src_clk(clk_dp), .src_rst(rst_dp), .src_value(response),
    .dst_clk(clk_ctl), .dst_rst(rst_ctl || dp_reset_ctl),
    .dst_value({answer_valid, answer_tag, answer_data}), .dst_updated()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // answer with the reset value while the datapath is in reset
  always_comb begin
    remote_done_tag = ~remote_tag;
    remote_data     = '0;
    if (dp_reset_ctl) begin
      remote_done_tag = remote_tag;
    end else if (answer_valid) begin
      remote_done_tag = answer_tag;
      remote_data     = answer_data;
    end
  end
endmodule
