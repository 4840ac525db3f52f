// Gain controller

module gain_controller
  import ifagg_pkg::*;
#(
  parameter int TARGET_LATENCY = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  // block updates
  input  logic                 start,
  input  logic                 abort,
  output logic                 busy,

  // hot thresholds for gains written by the host
  input  logic [SLOTS-1:0]     job_pending,
  input  logic                 job_waiting,
  output logic                 job_take,
  output logic                 job_return,
  output logic                 job_busy,

  input  logic [2:0]           block_units,
  input  logic [1:0]           margin,
  input  logic [GAIN_W-1:0]    gain_min,
  input  logic [GAIN_W-1:0]    gain_max,
  input  logic [SLOTS-1:0]     slot_enable,

  output logic [5:0]           slot,
  output logic [3:0]           slot_word,
  output logic [2:0]           slot_lane,
  input  logic [30:0]          target,

  // block memory reads (block sum, or the threshold in force), and gain
  // table reads, whose data follow one cycle after the grant
  output logic                 fetch_request,
  output logic                 fetch_hot,
  input  logic                 fetch_grant,
  input  logic                 fetch_valid,
  input  logic [35:0]          fetch_data,
  output logic                 gain_request,
  input  logic                 gain_grant,
  input  logic [GAIN_W-1:0]    gain_data,

  output logic                 write_request,
  input  logic                 write_grant,
  output logic                 result_job,
  output logic                 result_update,
  output logic                 result_keep,
  output logic [GAIN_W-1:0]    result_gain,
  output logic [29:0]          result_hot
);

  typedef enum logic [4:0] {
    IDLE, SELECT, CHECK, FETCH, FETCH_WAIT, HOT_FETCH, HOT_WAIT,
    GAIN_FETCH, GAIN_DATA, TARGET_WAIT, SCALE, HOT_SCALE, DIVIDE_INIT, DIVIDE_WAIT, DIVIDE_CHECK,
    DIVIDE_STEP, ROOT_STEP, CLAMP_WAIT, CLAMP, SQUARE_INIT, SQUARE_STEP, KEEP_INIT, KEEP_ADD,
    KEEP_LOAD, KEEP_WAIT, KEEP_CHECK, WRITE
  } state_t;

  // The arithmetic registers are steered by flags that are set together with the state that
  // uses them, and with the block length for the scaling. The state's decode into the operand
  // selection of the divider, the root and the square limited clk_dp in runs U34 to U38.
  typedef struct packed {
    logic scale_one;
    logic scale_two;
    logic scale_three;
    logic scale_four;
    logic hot_scale;
    logic fetch;
    logic hot;
    logic load;
    logic check;
    logic divide;
    logic root;
    logic square_load;
    logic square;
    logic accumulate;
    logic keep_one;
    logic keep_two;
    logic keep_four;
    logic keep_add;
    logic keep_load;
  } steps_t;

  function automatic steps_t steps_of(state_t value, logic [2:0] length);
    steps_t steps;
    steps.scale_one   = value == SCALE && length != 3'd2 && length != 3'd3 && length != 3'd4;
    steps.scale_two   = value == SCALE && length == 3'd2;
    steps.scale_three = value == SCALE && length == 3'd3;
    steps.scale_four  = value == SCALE && length == 3'd4;
    steps.hot_scale   = value == HOT_SCALE;
    steps.fetch       = value == FETCH_WAIT;
    steps.hot         = value == HOT_WAIT;
    steps.load        = value == DIVIDE_INIT;
    steps.check       = value == DIVIDE_CHECK;
    steps.divide      = value == DIVIDE_STEP;
    steps.root        = value == ROOT_STEP;
    steps.square_load = value == SQUARE_INIT;
    steps.square      = value == SQUARE_STEP;
    steps.accumulate  = value == SQUARE_STEP || value == KEEP_ADD;
    steps.keep_one    = value == KEEP_INIT && length != 3'd2 && length != 3'd4;
    steps.keep_two    = value == KEEP_INIT && length == 3'd2;
    steps.keep_four   = value == KEEP_INIT && length == 3'd4;
    steps.keep_add    = value == KEEP_ADD;
    steps.keep_load   = value == KEEP_LOAD;
    return steps;
  endfunction

  state_t      state;
  steps_t      step;
  logic        job;
  logic [36:0] remainder;
  logic [33:0] low, numerator;
  logic [35:0] divisor, block_sum;
  logic [32:0] quotient;
  logic [5:0]  count;
  logic [2:0]  wait_count;
  logic        second, saturated, wanted;
  logic        final_step, root_start;
  logic [17:0] root;
  logic [GAIN_W-1:0] square_term;

  // One comparison serves the saturation checks and the backoff hold. It
  // is registered, so each check waits a cycle after loading its operands.
  logic        at_least;
  always_ff @(posedge clk) at_least <= remainder >= {1'b0, divisor};

  // one restoring division step
  logic [36:0] shifted;
  logic [37:0] difference;
  assign shifted    = {remainder[35:0], low[33]};
  assign difference = {1'b0, shifted} - {2'b0, divisor};

  // one square root step
  logic [19:0] root_shifted, root_difference;
  assign root_shifted    = {remainder[17:0], low[33:32]};
  assign root_difference = root_shifted - {1'b0, quotient[16:0], 2'b01};

  // The quotient q takes bits 33 to 0 of (T * BL) << 26, and H takes bits 29 to 0 of
  // T << (22 + margin). Both dividends are shifted into the numerator a cycle before the
  // division, which then always loads the same bits of it.
  // The margin comes from the settings crossing across the die, and its route into the
  // dividend's shift set the clk_dp limit of run U20 seed 6. It is registered here, so
  // a new margin acts a cycle later, as the gain limits do.
  logic [1:0] hot_margin;
  always_ff @(posedge clk) hot_margin <= margin;

  assign root = {saturated, quotient[16:0]};

  // Register the gain limits beside the clamp, because they arrive from the
  // settings crossing across the die. A new limit acts a cycle later, well
  // within the crossing's own uncertainty of arrival.
  logic [GAIN_W-1:0] limit_min, limit_max;
  logic              limits_ordered;

  always_ff @(posedge clk) begin
    limit_min      <= gain_min;
    limit_max      <= gain_max;
    limits_ordered <= gain_max > gain_min;
  end

  // The clamp's two compares are registered, with the limits they used, in the cycle after the
  // last root step (CLAMP_WAIT), so that the clamp selects on flip-flops. The route from the
  // limits into the compares set the clk_dp limit of run U20 seed 6. A limit therefore acts
  // two cycles after it arrives.
  logic [GAIN_W-1:0] clamp_min, clamp_max;
  logic              clamp_ordered, above_max, above_min;

  always_ff @(posedge clk) begin
    clamp_min     <= limit_min;
    clamp_max     <= limit_max;
    clamp_ordered <= limits_ordered;
    above_max     <= root > {1'b0, limit_max};
    above_min     <= root > {1'b0, limit_min};
  end

  // Take the block length at the start of each update, beside the scaling. The scan's copy sits
  // with the slot gain's block logic, and its route into the scaled target and the hold
  // threshold set the clk_dp limit of run U17 seeds 1 and 2. It changes only with the start.
  logic [2:0] units;

  always_ff @(posedge clk) if (start) units <= block_units;

  logic running;
  assign running    = state != IDLE && !job;
  assign job_busy   = state != IDLE && job;

  // registered for the period logic, one cycle late
  always_ff @(posedge clk) busy <= running && !rst;
  assign result_job = job;

  // enter a state with its flags
  task automatic go(state_t value);
    state <= value;
    step  <= steps_of(value, units);
  endtask

  // step to the next slot, lane first
  task automatic next_slot();
    slot <= slot + 1'b1;
    if (slot_lane == 3'd5) begin
      slot_lane <= '0;
      slot_word <= slot_word + 1'b1;
    end else begin
      slot_lane <= slot_lane + 1'b1;
    end
  endtask

  task automatic first_slot();
    slot      <= '0;
    slot_word <= '0;
    slot_lane <= '0;
    go(SELECT);
  endtask

  always_ff @(posedge clk) begin
    fetch_request <= 1'b0;
    gain_request  <= 1'b0;
    write_request <= 1'b0;
    job_take      <= 1'b0;
    job_return    <= 1'b0;
    if (wait_count != 0) wait_count <= wait_count - 1'b1;

    case (state)
      IDLE:
        if (job_waiting) begin
          job <= 1'b1;
          first_slot();
        end

      // A block update visits every slot, since the backoff hold applies to
      // disabled slots too. Threshold work skips slots without a new gain.
      SELECT: begin
        wanted <= slot < 6'(SLOTS) && (!job || job_pending[slot]);
        go(CHECK);
      end

      CHECK:
        if (slot == 6'(SLOTS)) begin
          job <= 1'b0;
          go(IDLE);
        end else if (!wanted) begin
          next_slot();
          go(SELECT);
        end else begin
          wait_count    <= 3'(TARGET_LATENCY);
          result_update <= !job && slot_enable[slot];
          if (job) begin
            job_take     <= 1'b1;
            gain_request <= 1'b1;
            go(GAIN_FETCH);
          end else begin
            fetch_request <= 1'b1;
            fetch_hot     <= 1'b0;
            go(FETCH);
          end
        end

      // read the block sum
      FETCH: begin
        fetch_request <= 1'b1;
        if (fetch_grant) begin
          fetch_request <= 1'b0;
          go(FETCH_WAIT);
        end
      end

      FETCH_WAIT:
        if (fetch_valid) begin
          if (result_update) begin
            go(TARGET_WAIT);
          end else begin
            fetch_request <= 1'b1;
            fetch_hot     <= 1'b1;
            go(HOT_FETCH);
          end
        end

      // a disabled slot keeps its threshold, which the hold rule reads back
      HOT_FETCH: begin
        fetch_request <= 1'b1;
        if (fetch_grant) begin
          fetch_request <= 1'b0;
          go(HOT_WAIT);
        end
      end

      HOT_WAIT:
        if (fetch_valid) go(KEEP_INIT);

      // read the gain the host wrote
      GAIN_FETCH: begin
        gain_request <= 1'b1;
        if (gain_grant) begin
          gain_request <= 1'b0;
          go(GAIN_DATA);
        end
      end

      GAIN_DATA: begin
        result_gain <= gain_data;
        go(SQUARE_INIT);
      end

      TARGET_WAIT:
        if (wait_count == 0) go(SCALE);

      SCALE: begin
        second <= 1'b0;
        go(DIVIDE_INIT);
      end

      HOT_SCALE: go(DIVIDE_INIT);

      // q = ((T << 16) * N_b) // A or H = (T << (22 + margin)) // (g * g)
      DIVIDE_INIT: begin
        saturated <= 1'b0;
        go(DIVIDE_WAIT);
      end

      DIVIDE_WAIT: go(DIVIDE_CHECK);

      // a quotient that would not fit saturates
      DIVIDE_CHECK:
        if (at_least) begin
          if (second) begin
            go(job ? WRITE : KEEP_INIT);
          end else begin
            saturated <= 1'b1;
            go(CLAMP_WAIT);
          end
        end else begin
          go(DIVIDE_STEP);
        end

      DIVIDE_STEP:
        if (final_step) begin
          if (second) go(job ? WRITE : KEEP_INIT);
          else go(ROOT_STEP);
        end

      // isqrt(q), two radicand bits per step
      ROOT_STEP:
        if (final_step) go(CLAMP_WAIT);

      // the compares of the final root are registered
      CLAMP_WAIT: go(CLAMP);

      // clamp as max(g_min, min(g_max, root))
      CLAMP: begin
        result_gain <= clamp_min;
        if (above_max) begin
          if (clamp_ordered) result_gain <= clamp_max;
        end else if (above_min) begin
          result_gain <= root[GAIN_W-1:0];
        end
        go(SQUARE_INIT);
      end

      SQUARE_INIT: go(SQUARE_STEP);

      SQUARE_STEP:
        if (final_step) begin
          second <= 1'b1;
          go(HOT_SCALE);
        end

      // The backoff is kept when A > H * 16 * BL, that is A >= H * 16 * BL + 1.
      // A saturated H keeps no backoff, as the true one would not: A is at
      // most BL * 2**33.
      KEEP_INIT: go(units == 3'd3 ? KEEP_ADD : KEEP_LOAD);

      KEEP_ADD: go(KEEP_LOAD);

      KEEP_LOAD: go(KEEP_WAIT);

      KEEP_WAIT: go(KEEP_CHECK);

      KEEP_CHECK: begin
        result_keep <= at_least;
        go(WRITE);
      end

      WRITE: begin
        write_request <= 1'b1;
        if (write_grant) begin
          write_request <= 1'b0;
          next_slot();
          go(SELECT);
        end
      end

      default: go(IDLE);
    endcase

    // A block update preempts threshold work, which is picked up again later.
    if (start) begin
      if (job && state != IDLE && state != SELECT && state != CHECK) job_return <= 1'b1;
      job <= 1'b0;
      first_slot();
    end

    if (rst || (abort && running)) begin
      go(IDLE);
      fetch_request <= 1'b0;
      write_request <= 1'b0;
    end
    if (rst) begin
      job          <= 1'b0;
      gain_request <= 1'b0;
      wait_count   <= '0;
      slot         <= '0;
      slot_word    <= '0;
      slot_lane    <= '0;
    end
  end

  // Division, root, square and hold arithmetic, steered by the flags alone. Each register
  // takes the OR of its flagged terms, whose flags are never set together. The last step of
  // each loop is flagged a cycle ahead from the count.
  logic [36:0] remainder_next;
  logic [33:0] numerator_next, low_next;
  logic [35:0] sum, divisor_next;
  logic [29:0] addend;
  logic [GAIN_W-1:0] term_next;

  assign addend = step.keep_add ? result_hot : 30'(square_term);
  assign sum    = (divisor << 1) + 36'(addend);

  always_comb begin
    // T * BL with BL from 1 to 4, or T << margin for the threshold
    numerator_next = {34{step.scale_one}} & 34'(target)
                   | {34{step.scale_two}} & 34'({target, 1'b0})
                   | {34{step.scale_three}} & 34'({2'b0, target} + {1'b0, target, 1'b0})
                   | {34{step.scale_four}} & 34'({target, 2'b0})
                   | {34{step.hot_scale}} & 34'(34'(target) << hot_margin);

    remainder_next = {37{step.load}} & 37'(numerator[33:8])
                   | {37{step.divide}} & (difference[37] ? shifted : difference[36:0])
                   | {37{step.root}} & 37'(root_difference[19] ? root_shifted : root_difference)
                   | {37{step.keep_load}} & {1'b0, block_sum};

    low_next = {34{step.load}} & {numerator[7:0], 26'b0}
             | {34{step.divide || step.square}} & {low[32:0], 1'b0}
             | {34{step.root}} & {low[31:0], 2'b0}
             | {34{step.square_load}} & {result_gain, 17'b0};

    divisor_next = {36{step.fetch}} & fetch_data
                 | {36{step.accumulate}} & sum
                 | {36{step.keep_one}} & 36'(result_hot)
                 | {36{step.keep_two}} & 36'({result_hot, 1'b0})
                 | {36{step.keep_four}} & 36'({result_hot, 2'b0})
                 | {36{step.keep_load}} & {divisor[31:0], 4'b0001};

    term_next = (step.square_load ? result_gain[GAIN_W-1] : low[32]) ? result_gain : '0;
  end

  always_ff @(posedge clk) begin
    final_step <= (step.divide || step.root || step.square) && count == 6'd2;
    root_start <= step.divide && !second && count == 6'd2;

    if (step.scale_one || step.scale_two || step.scale_three || step.scale_four || step.hot_scale)
      numerator <= numerator_next;
    if (step.load || step.divide || step.root || step.keep_load) remainder <= remainder_next;
    if (step.load || step.divide || step.root || step.square_load || step.square) low <= low_next;
    if ((step.fetch && fetch_valid) || step.accumulate || step.keep_one || step.keep_two
        || step.keep_four || step.keep_load)
      divisor <= divisor_next;
    if (step.fetch && fetch_valid) block_sum <= fetch_data;
    if (step.square_load || step.square) square_term <= term_next;

    if (step.divide || step.root)
      quotient <= {quotient[31:0], step.divide ? !difference[37] : !root_difference[19]};
    if (step.load) quotient <= '0;

    if (step.divide || step.root || step.square) count <= count - 1'b1;
    if (step.load) count <= second ? 6'd30 : 6'd34;
    if (step.square_load) count <= 6'd17;

    // hand the first quotient to the root
    if (step.divide && root_start) begin
      low       <= {quotient, !difference[37]};
      remainder <= '0;
      quotient  <= '0;
      count     <= 6'd17;
    end

    if (step.square_load) divisor <= '0;

    // the threshold in force of a disabled slot, or a new one, saturated or from the last step
    if (step.hot && fetch_valid) result_hot <= fetch_data[29:0];
    if (step.check && at_least && second) result_hot <= '1;
    if (step.divide && final_step && second) result_hot <= {quotient[28:0], !difference[37]};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && step != steps_of(state, units))
      $error("gain_controller: step flags out of step with the state");
    if (!rst && (step.divide || step.root || step.square) && final_step != (count == 6'd1))
      $error("gain_controller: last step flag out of step with the count");
  end
`endif

endmodule
