// Composite capture buffer

module capture
  import ifagg_pkg::*;
(
  // datapath side
  input  logic                    clk_dp,
  input  logic                    rst_dp,
  input  comp_t                  before_pc [COMP_LANES],
  input  logic                    before_valid,
  input  comp_t                  after_pc [COMP_LANES],
  input  logic                    after_valid,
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

  // control requests
  // An arm and a trigger cross as one request word, which carries the tap, source and depth
  // taken at the arm, so the datapath applies the arm and its settings in the same cycle. The
  // word holds still from its toggle until the acknowledge returns, and a request that comes
  // meanwhile is merged into the next word.
  typedef struct packed {
    logic        arm;
    logic        force_trigger;
    logic        tap_after;
    logic [1:0]  source;
    logic [12:0] pretrigger;
  } request_t;

  request_t request;
  request_t pending;
  logic     request_toggle;
  logic     ack_toggle_ctl;
  logic     pending_valid;

  always_ff @(posedge clk_ctl) begin
    request_t merged;
    merged = pending_valid ? pending : '0;
    if (arm) begin
      merged.arm        = 1'b1;
      merged.tap_after  = tap_after;
      merged.source     = source;
      merged.pretrigger = pretrigger;
    end
    if (force_trigger) merged.force_trigger = 1'b1;

    if (rst_ctl) begin
      request        <= '0;
      pending        <= '0;
      request_toggle <= 1'b0;
      pending_valid  <= 1'b0;
    end else if (request_toggle == ack_toggle_ctl && (pending_valid || arm || force_trigger)) begin
      request        <= merged;
      request_toggle <= ~request_toggle;
      pending_valid  <= 1'b0;
    end else if (arm || force_trigger) begin
      pending       <= merged;
      pending_valid <= 1'b1;
    end
  end

  // take the request word in clk_dp
  logic       request_toggle_dp;
  logic       request_toggle_seen;
  logic [1:0] settle;
  logic       request_event;

  sync_level u_request (.clk(clk_dp), .rst(rst_dp), .d(request_toggle), .q(request_toggle_dp));
  sync_level u_ack (.clk(clk_ctl), .rst(rst_ctl), .d(request_toggle_seen), .q(ack_toggle_ctl));

  // After a datapath reset alone, follow the toggle for three cycles without acting on it, so
  // that a request word left from before the reset is not taken again.
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      request_toggle_seen <= 1'b0;
      settle              <= '0;
    end else begin
      request_toggle_seen <= request_toggle_dp;
      if (settle != 2'd3) settle <= settle + 2'd1;
    end
  end

  assign request_event = settle == 2'd3 && request_toggle_dp != request_toggle_seen;

  wire arm_dp   = request_event && request.arm;
  wire force_dp = request_event && request.force_trigger;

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
  logic        trigger_now;
  logic        trigger_held;
  logic [12:0] oldest_dp;
  logic [12:0] depth_dp;
  logic        tap_after_dp;
  logic [1:0]  source_dp;
  logic [12:0] pretrigger_dp;
  logic        tap_valid;

  assign tap_valid = tap_after_dp ? after_valid : before_valid;

  always_comb begin
    unique case (source_t'(source_dp))
      SOURCE_CLIP: trigger_now = clip_event;
      SOURCE_PIN:  trigger_now = pin_sync && !pin_prev;
      default:     trigger_now = 1'b0;
    endcase
    trigger_now = trigger_now || force_dp || trigger_held;
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      write_row      <= '0;
      remaining      <= '0;
      running        <= 1'b0;
      triggered      <= 1'b0;
      done_dp        <= 1'b0;
      pin_prev       <= 1'b0;
      trigger_held   <= 1'b0;
      oldest_dp      <= '0;
      depth_dp       <= '0;
      tap_after_dp   <= 1'b0;
      source_dp      <= '0;
      pretrigger_dp  <= '0;
    end else begin
      pin_prev <= pin_sync;

      // keep a trigger that comes in a cycle without a sample for the next sample
      if (arm_dp) trigger_held <= force_dp;
      else if (running && !triggered && !tap_valid && trigger_now) trigger_held <= 1'b1;
      else if (tap_valid) trigger_held <= 1'b0;

      if (arm_dp) begin
        running       <= 1'b1;
        triggered     <= 1'b0;
        done_dp       <= 1'b0;
        tap_after_dp  <= request.tap_after;
        source_dp     <= request.source;
        pretrigger_dp <= request.pretrigger;
      end else if (running && tap_valid) begin
        write_row <= write_row + 13'd1;
        if (!triggered && trigger_now) begin
          triggered      <= 1'b1;
          // latch the read mapping, so a later pretrigger write leaves the capture alone
          oldest_dp      <= write_row - pretrigger_dp;
          depth_dp       <= pretrigger_dp;
          remaining      <= 13'(ROWS - 1) - pretrigger_dp;
          if (pretrigger_dp == 13'(ROWS - 1)) begin
            running <= 1'b0;
            done_dp <= 1'b1;
          end
        end else if (triggered) begin
          remaining <= remaining - 13'd1;
          if (remaining == 1) begin
            running <= 1'b0;
            done_dp <= 1'b1;
          end
        end
      end
    end
  end

  // three lanes of 8192 x 36 in dual-clock block RAM
  wire write_enable = running && tap_valid;

  comp_t tap [COMP_LANES];

  always_comb begin
    for (int l = 0; l < COMP_LANES; l++) tap[l] = tap_after_dp ? after_pc[l] : before_pc[l];
  end

  // read side: the index holds the row counted from the oldest, then the lane
  logic [12:0] read_row;
  logic [12:0] oldest_ctl;
  logic [1:0]  read_lane, read_lane_d;
  logic [COMP_LANES-1:0][35:0] word;

  always_ff @(posedge clk_ctl) begin
    read_row    <= read_index[14:2] + oldest_ctl;
    read_lane   <= read_index[1:0];
    read_lane_d <= read_lane;
  end

  // Slice each lane into 8192 x 2 memories, one block RAM each, so that a read needs no
  // multiplexer across 16 block RAMs. It costs two block RAMs per lane.
  for (genvar l = 0; l < COMP_LANES; l++) begin : g_lane
    for (genvar b = 0; b < 18; b++) begin : g_slice
      logic [1:0] memory [ROWS];
      logic [1:0] slice_word;

      always_ff @(posedge clk_dp) begin
        if (write_enable) memory[write_row] <= tap[l][2*b +: 2];
      end

      always_ff @(posedge clk_ctl) slice_word <= memory[read_row];

      assign word[l][2*b +: 2] = slice_word;
    end
  end

  always_comb begin
    unique case (read_lane_d)
      2'd1:    read_data = word[1];
      2'd2:    read_data = word[2];
      default: read_data = word[0];
    endcase
  end

  // status to control
  logic running_ctl;
  sync_level #(.WIDTH(2)) u_status (.clk(clk_ctl), .rst(rst_ctl), .d({running, done_dp}),
                                    .q({running_ctl, done}));
  assign armed = running_ctl;

  // The mapping holds still from the trigger on, and done crosses at least a cycle after it.
  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) begin
      trigger_row <= '0;
      oldest_ctl <= '0;
    end else if (!done) begin
      trigger_row <= depth_dp;
      oldest_ctl <= oldest_dp;
    end
  end
endmodule
