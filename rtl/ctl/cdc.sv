// Clock-domain crossing cells

// two-flop synchronizer for a level
module sync_level #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= INIT;
      q    <= INIT;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end
endmodule

// pulse crossing through a toggle
module sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_d;

  always_ff @(posedge src_clk) begin
    if (src_rst) src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  sync_level u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_toggle));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) dst_toggle_d <= 1'b0;
    else dst_toggle_d <= dst_toggle;
  end

  assign dst_pulse = dst_toggle ^ dst_toggle_d;
endmodule

// multi-bit value crossing with a request and acknowledge handshake
module sync_bundle #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] INIT = '0,
  // resend the value continuously, so that a destination reset alone is refilled
  parameter bit REFRESH = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_updated
);
  // The held copy changes only while no request is in flight, so the destination
  // samples it at least two of its own cycles after it last changed.
  logic [WIDTH-1:0] held;
  logic             req_toggle;
  logic             ack_toggle_src;
  logic             req_toggle_dst;
  logic             req_toggle_dst_d;

  sync_level u_ack (.clk(src_clk), .rst(src_rst), .d(req_toggle_dst_d), .q(ack_toggle_src));
  sync_level u_req (.clk(dst_clk), .rst(dst_rst), .d(req_toggle), .q(req_toggle_dst));

  // The source value is registered beside the held copy, and their comparison takes two
  // register stages (four bits, then the OR), so that neither the route from the source nor a
  // wide compare tree sits in front of the load enable. After a load at edge t the load
  // decisions at edges t + 1 and t + 2 see a stale comparison, but the acknowledge of that load
  // passes a two-flop synchronizer and reaches the decision at edge t + 3 at the earliest, so
  // no load happens on a stale comparison.
  localparam int PARTS = (WIDTH + 3) / 4;

  logic [WIDTH-1:0] source;
  logic [PARTS-1:0] differs_part;
  logic             differs;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      source       <= INIT;
      held         <= INIT;
      req_toggle   <= 1'b0;
      differs_part <= '0;
      differs      <= 1'b0;
    end else begin
      source <= src_value;
      for (int k = 0; k < PARTS; k++) begin
        logic [3:0] held_part, source_part;
        held_part   = 4'(held >> (4 * k));
        source_part = 4'(source >> (4 * k));
        differs_part[k] <= held_part != source_part;
      end
      differs <= |differs_part;
      if (ack_toggle_src == req_toggle && (REFRESH || differs)) begin
        held       <= source;
        req_toggle <= ~req_toggle;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      req_toggle_dst_d <= 1'b0;
      dst_value        <= INIT;
      dst_updated      <= 1'b0;
    end else begin
      req_toggle_dst_d <= req_toggle_dst;
      dst_updated      <= req_toggle_dst != req_toggle_dst_d;
      if (req_toggle_dst != req_toggle_dst_d) dst_value <= held;
    end
  end
endmodule

// reset synchronizer: asynchronous assert, synchronous release
// COPIES last stages take the same input and preset, so every copy equals the others in every
// cycle; each drives its own part of the domain and is kept apart from the others.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);
  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stages <= '1;
    else stages <= {stages[0], 1'b0};
  end

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* async_reg = "true" *) logic last;

    (* keep *) always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) last <= 1'b1;
      else last <= stages[1];
    end

    assign rst_out[i] = last;
  end
endmodule
