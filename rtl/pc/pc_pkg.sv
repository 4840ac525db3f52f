// Peak cancellation constants

package pc_pkg;

  localparam int K = ifagg_tables_pkg::K;
  localparam int L = ifagg_tables_pkg::L;
  localparam int G = ifagg_tables_pkg::G;

  // halfband term plan
  localparam int HB_DIGITS    = 20;
  localparam int HB_TERM_MAX  = 96;
  localparam int HB_LEAF_W    = 19;
  localparam longint HB_LEAF_MAX = 64'd262144;

  // look-ahead of the halfband in cycles
  localparam int HB_AHEAD = (K + 2) / 3;

  // plan layout, header words 0 to 15 and then one word per node
  localparam int HB_NODE_MAX = 2 * HB_TERM_MAX;
  localparam int HB_PLAN_W   = 32 * (HB_NODE_MAX + 16);

  localparam int WORD_TERMS  = 0;
  localparam int WORD_LEVELS = 1;
  localparam int WORD_NODES  = 2;
  localparam int WORD_WIDEST = 3;
  localparam int WORD_BASE   = 4;
  localparam int WORD_NODE   = 16;

  // Build the halfband adder tree once. The terms are the non-adjacent-form digits of
  // hb[0..K-1] sorted by shift. Node (level, index) adds the terms from index << level to
  // ((index + 1) << level) - 1 and holds the sum in units of its lowest shift. A node word
  // holds width [5:0], shift step to the right child [11:6], subtract [12], pass [13],
  // tap [18:14], lowest shift [23:19] and sign [24].
  function automatic logic [HB_PLAN_W-1:0] hb_build_plan();
    logic [HB_PLAN_W-1:0] plan;
    int     shift [HB_TERM_MAX];
    int     tap [HB_TERM_MAX];
    bit     negative [HB_TERM_MAX];
    int     digit [K*HB_DIGITS];
    longint v;
    int     terms;
    int     levels;
    int     size;
    int     previous;
    int     base;
    int     first;
    int     last;
    int     width;
    int     widest;
    int     word;
    longint bound;

    plan = '0;

    // Digits of each coefficient
    for (int i = 0; i < K; i++) begin
      v = longint'(ifagg_tables_pkg::hb_tap(i));
      for (int b = 0; b < HB_DIGITS; b++) begin
        digit[i*HB_DIGITS+b] = 0;
        if (v[0]) begin
          digit[i*HB_DIGITS+b] = (v[1] == 1'b0) ? 1 : -1;
          v = v - longint'(digit[i*HB_DIGITS+b]);
        end
        v = v >>> 1;
      end
    end

    // Terms in order of shift
    terms = 0;
    for (int b = 0; b < HB_DIGITS; b++)
      for (int i = 0; i < K; i++)
        if (digit[i*HB_DIGITS+b] != 0 && terms < HB_TERM_MAX) begin
          shift[terms]    = b;
          tap[terms]      = i;
          negative[terms] = digit[i*HB_DIGITS+b] < 0;
          terms++;
        end

    // Leaves
    for (int t = 0; t < terms; t++) begin
      word = WORD_NODE + t;
      plan[32*word +: 6]  = 6'(HB_LEAF_W);
      plan[32*word+14 +: 5] = 5'(tap[t]);
      plan[32*word+19 +: 5] = 5'(shift[t]);
      plan[32*word+24]      = negative[t];
    end

    // Levels above the leaves
    widest   = HB_LEAF_W;
    levels   = 0;
    size     = terms;
    base     = 0;
    plan[32*WORD_BASE +: 32] = 0;
    while (size > 1) begin
      previous = size;
      base += size;
      size = (size + 1) / 2;
      levels++;
      plan[32*(WORD_BASE+levels) +: 32] = 32'(base);
      for (int n = 0; n < size; n++) begin
        first = n << levels;
        last  = ((n + 1) << levels) - 1;
        if (last >= terms) last = terms - 1;
        bound = 0;
        for (int t = first; t <= last; t++) bound += HB_LEAF_MAX << (shift[t] - shift[first]);
        width = $clog2(bound + 1) + 1;
        if (width > widest) widest = width;
        word = WORD_NODE + base + n;
        plan[32*word +: 6] = 6'(width);
        if (2 * n + 1 >= previous) begin
          plan[32*word+13] = 1'b1;
        end else begin
          plan[32*word+6 +: 6] = 6'(shift[(2 * n + 1) << (levels - 1)] - shift[first]);
          plan[32*word+12]     = negative[(2 * n + 1) << (levels - 1)] != negative[first];
        end
        plan[32*word+19 +: 5] = 5'(shift[first]);
        plan[32*word+24]      = negative[first];
      end
    end

    plan[32*WORD_TERMS +: 32]  = 32'(terms);
    plan[32*WORD_LEVELS +: 32] = 32'(levels);
    plan[32*WORD_NODES +: 32]  = 32'(base + size);
    plan[32*WORD_WIDEST +: 32] = 32'(widest);
    return plan;
  endfunction

  localparam logic [HB_PLAN_W-1:0] HB_PLAN = hb_build_plan();

  localparam int HB_TERMS  = int'(HB_PLAN[32*WORD_TERMS +: 32]);
  localparam int HB_LEVELS = int'(HB_PLAN[32*WORD_LEVELS +: 32]);
  localparam int HB_NODES  = int'(HB_PLAN[32*WORD_NODES +: 32]);
  localparam int HB_NODE_W = int'(HB_PLAN[32*WORD_WIDEST +: 32]);

  // latency of history, pre-add, tree levels and rounding
  localparam int HB_LATENCY = HB_AHEAD + 3 + HB_LEVELS;

  function automatic bit hb_symmetric();
    for (int i = 0; i < K; i++)
      if (ifagg_tables_pkg::hb_tap(i) != ifagg_tables_pkg::hb_tap(2*K-1-i)) return 1'b0;
    return 1'b1;
  endfunction

  // pulse spans, indexed by the peak's position k = m - 6u in its cycle
  function automatic int floor_div3(input int x);
    return (x >= 0) ? x / 3 : -((2 - x) / 3);
  endfunction

  function automatic int span_start_offset(input int k);
    return k / 2 + k % 2 - L;
  endfunction

  function automatic int span_first_cycle(input int k);
    return floor_div3(span_start_offset(k));
  endfunction

  function automatic int span_first_lane(input int k);
    return span_start_offset(k) - 3 * span_first_cycle(k);
  endfunction

  function automatic int span_last_cycle(input int k);
    return floor_div3(k / 2 + L);
  endfunction

  function automatic int span_cycles(input int k);
    return span_last_cycle(k) - span_first_cycle(k) + 1;
  endfunction

  function automatic int span_first_cycle_min();
    int lowest;
    lowest = span_first_cycle(0);
    for (int k = 1; k < 6; k++)
      if (span_first_cycle(k) < lowest) lowest = span_first_cycle(k);
    return lowest;
  endfunction

  function automatic int span_cycles_max();
    int longest;
    longest = 0;
    for (int k = 0; k < 6; k++)
      if (span_cycles(k) > longest) longest = span_cycles(k);
    return longest;
  endfunction

  localparam int SPAN_FIRST_MIN  = span_first_cycle_min();
  localparam int SPAN_CYCLES_MAX = span_cycles_max();

  // pulse bank word of bank, phase and row
  localparam int PULSE_ROW_W  = $clog2(SPAN_CYCLES_MAX + 2);
  localparam int PULSE_ADDR_W = $clog2(4 * L + 1);

  // stage timing in clk_dp cycles from the input port
  localparam int PC_ALLOCATION_LATENCY = HB_LATENCY + 5;
  localparam int PC_PLAY_OFFSET        = PC_ALLOCATION_LATENCY + 2 - SPAN_FIRST_MIN;
  localparam int PC_LATENCY            = PC_PLAY_OFFSET + 7;
  localparam int PC_SQUARE_CYCLES      = 18;
  localparam int PC_ENERGY_LATENCY     = PC_ALLOCATION_LATENCY + PC_SQUARE_CYCLES + 2;

  // pulse builder phasor symmetry, needed by its folded sums
  function automatic bit phasor_symmetric();
    for (int i = 0; i < 128; i++) begin
      if (ifagg_tables_pkg::ec_tap((128 - i) % 128) != ifagg_tables_pkg::ec_tap(i)) return 1'b0;
      if (ifagg_tables_pkg::es_tap((128 - i) % 128) != -ifagg_tables_pkg::es_tap(i)) return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
