// Link clock monitor

module link_monitor #(
  parameter int LOSS_CYCLES   = 16,
  parameter int RETURN_CYCLES = 1024,
  parameter int EDGES         = 384,
  parameter int EDGE_SLACK    = 8
) (
  input  logic fwd_div16,
  input  logic clk_dp,
  input  logic rst_dp,
  output logic clock_present,
  output logic clock_lost,
  output logic clock_returned
);

  localparam int WINDOW_W = $clog2(RETURN_CYCLES + 1);
  localparam int GAP_W    = $clog2(LOSS_CYCLES + 1);

  // edges of the forwarded clock divided by 16 ahead of its edge clock gate
  logic slow;
  logic slow_before;
  logic activity;

  sync_level u_slow (.clk (clk_dp), .rst (1'b0), .d (fwd_div16), .q (slow));

  always_ff @(posedge clk_dp) slow_before <= slow;

  assign activity = slow != slow_before;

  // gap since the last edge
  logic [GAP_W-1:0] gap;
  logic             quiet;

  assign quiet = gap == GAP_W'(LOSS_CYCLES);

  always_ff @(posedge clk_dp) begin
    if (activity) gap <= '0;
    else if (!quiet) gap <= gap + 1'b1;
    if (rst_dp) gap <= GAP_W'(LOSS_CYCLES);
  end

  // A window of steady running starts at the first edge after a gap and closes with a
  // count of the edges seen, which must match the nominal rate.
  logic [WINDOW_W-1:0] window;
  logic [WINDOW_W-1:0] edges;
  logic                counting;
  logic                window_end;
  logic                rate_ok;

  assign window_end = counting && window == WINDOW_W'(RETURN_CYCLES - 1);
  assign rate_ok    = edges >= WINDOW_W'(EDGES - EDGE_SLACK) && edges <= WINDOW_W'(EDGES + EDGE_SLACK);

  always_ff @(posedge clk_dp) begin
    clock_lost     <= 1'b0;
    clock_returned <= 1'b0;

    if (quiet) begin
      counting <= 1'b0;
      if (clock_present) begin
        clock_present <= 1'b0;
        clock_lost    <= 1'b1;
      end
    end else if (!counting) begin
      if (activity) begin
        counting <= 1'b1;
        window   <= '0;
        edges    <= '0;
      end
    end else begin
      window <= window + 1'b1;
      if (activity) edges <= edges + 1'b1;
      if (window_end) begin
        window <= '0;
        edges  <= '0;
        if (rate_ok && !clock_present) begin
          clock_present  <= 1'b1;
          clock_returned <= 1'b1;
        end
      end
    end

    if (rst_dp) begin
      counting       <= 1'b0;
      window         <= '0;
      edges          <= '0;
      clock_present  <= 1'b0;
      clock_lost     <= 1'b0;
      clock_returned <= 1'b0;
    end
  end

endmodule
