// Halfband odd phase, three outputs per cycle

module halfband_odd #(
  parameter int AUX_W = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic signed [17:0]      q_in [3],
  input  logic [AUX_W-1:0]        aux_in,
  output logic signed [17:0]      qodd [3],
  output logic [AUX_W-1:0]        aux_out
);

  import pc_pkg::*;

  localparam int HISTORY = 3 * HB_AHEAD + K + 2;

  if (!hb_symmetric()) begin : g_table_check
    $error("halfband_odd: the hb table is not symmetric");
  end

  if (HB_TERMS > HB_TERM_MAX) begin : g_term_check
    $error("halfband_odd: the hb table has more CSD terms than the plan holds");
  end

  // Shift in one group per cycle, newest sample at index 0
  logic signed [17:0] history [HISTORY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < HISTORY; j++) history[j] <= '0;
    end else begin
      for (int j = HISTORY - 1; j >= 3; j--) history[j] <= history[j-3];
      history[0] <= q_in[2];
      history[1] <= q_in[1];
      history[2] <= q_in[0];
    end
  end

  // Align the side data with the output
  logic [AUX_W-1:0] aux_pipe [HB_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < HB_LATENCY; j++) aux_pipe[j] <= '0;
    end else begin
      aux_pipe[0] <= aux_in;
      for (int j = 1; j < HB_LATENCY; j++) aux_pipe[j] <= aux_pipe[j-1];
    end
  end

  assign aux_out = aux_pipe[HB_LATENCY-1];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane

    // Pre-add the symmetric pairs of output 3u + lane, where u lags the newest group by HB_AHEAD
    logic signed [HB_LEAF_W-1:0] pair [K];

    for (genvar i = 0; i < K; i++) begin : g_pair
      localparam int EARLY = 3 * HB_AHEAD + 2 - (lane - K + 1 + i);
      localparam int LATE  = 3 * HB_AHEAD + 2 - (lane + K - i);

      always_ff @(posedge clk)
        pair[i] <= HB_LEAF_W'(history[EARLY]) + HB_LEAF_W'(history[LATE]);
    end

    // Sum the CSD terms in a tree, one register per level
    logic signed [HB_NODE_W-1:0] node [HB_NODES];

    for (genvar t = 0; t < HB_TERMS; t++) begin : g_leaf
      localparam int TAP = int'(HB_PLAN[32*(WORD_NODE+t)+14 +: 5]);

      assign node[t] = HB_NODE_W'(pair[TAP]);
    end

    for (genvar level = 1; level <= HB_LEVELS; level++) begin : g_level
      localparam int BASE      = int'(HB_PLAN[32*(WORD_BASE+level) +: 32]);
      localparam int BASE_DOWN = int'(HB_PLAN[32*(WORD_BASE+level-1) +: 32]);

      for (genvar index = 0; index < (BASE - BASE_DOWN + 1) / 2; index++) begin : g_node
        localparam int SELF  = BASE + index;
        localparam int LEFT  = BASE_DOWN + 2 * index;
        localparam int RIGHT = LEFT + 1;
        localparam logic [31:0] PLAN_SELF  = HB_PLAN[32*(WORD_NODE+SELF) +: 32];
        localparam logic [31:0] PLAN_LEFT  = HB_PLAN[32*(WORD_NODE+LEFT) +: 32];
        localparam logic [31:0] PLAN_RIGHT = HB_PLAN[32*(WORD_NODE+RIGHT) +: 32];
        localparam int W  = int'(PLAN_SELF[5:0]);
        localparam int WL = int'(PLAN_LEFT[5:0]);

        logic signed [W-1:0] sum;

        if (PLAN_SELF[13]) begin : g_pass
          assign sum = W'($signed(node[LEFT][WL-1:0]));
        end else begin : g_add
          localparam int WR  = int'(PLAN_RIGHT[5:0]);
          localparam int D   = int'(PLAN_SELF[11:6]);

          logic signed [WL-1:0] a;
          logic signed [WR-1:0] b;
          logic signed [W-D-1:0] upper;

          assign a = node[LEFT][WL-1:0];
          assign b = node[RIGHT][WR-1:0];

          // The right operand has no bits below D, so only the upper part is added
          if (PLAN_SELF[12]) begin : g_sub
            assign upper = (W-D)'(a >>> D) - (W-D)'(b);
          end else begin : g_plus
            assign upper = (W-D)'(a >>> D) + (W-D)'(b);
          end

          if (D == 0) begin : g_flush
            assign sum = upper;
          end else begin : g_low
            assign sum = {upper, a[D-1:0]};
          end
        end

        logic signed [W-1:0] sum_q;

        always_ff @(posedge clk) sum_q <= sum;

        assign node[SELF] = HB_NODE_W'(sum_q);
      end
    end

    // Round by 17 and saturate to 18 bits
    localparam logic [31:0] PLAN_ROOT = HB_PLAN[32*(WORD_NODE+HB_NODES-1) +: 32];
    localparam int WROOT = int'(PLAN_ROOT[5:0]);
    localparam int SHIFT = int'(PLAN_ROOT[23:19]);
    localparam int WFULL = WROOT + SHIFT + 2;

    logic signed [WFULL-1:0] total;
    logic signed [WFULL-18:0] rounded;

    always_comb begin
      total = WFULL'($signed(node[HB_NODES-1][WROOT-1:0])) <<< SHIFT;
      if (PLAN_ROOT[24]) total = -total;
      rounded = (WFULL-17)'((total + WFULL'(65536)) >>> 17);
    end

    always_ff @(posedge clk) begin
      if (rounded > 131071)
        qodd[lane] <= 18'sd131071;
      else if (rounded < -131071)
        qodd[lane] <= -18'sd131071;
      else
        qodd[lane] <= 18'(rounded);
    end
  end

endmodule
