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
    GAIN_FETCH, GAIN_DATA, TARGET_WAIT, SCALE, DIVIDE_INIT, DIVIDE_WAIT, DIVIDE_CHECK,
    DIVIDE_STEP, ROOT_STEP, CLAMP_WAIT, CLAMP, SQUARE_INIT, SQUARE_STEP, KEEP_INIT, KEEP_ADD,
    KEEP_LOAD, KEEP_WAIT, KEEP_CHECK, WRITE
  } state_t;

  state_t      state;
  logic        job;
  logic [36:0] remainder;
  logic [33:0] low;
  logic [35:0] divisor, block_sum;
  logic [32:0] quotient, scaled_target, dividend;
  logic [5:0]  count;
  logic [2:0]  wait_count;
  logic        second, saturated, wanted;
  logic [17:0] root;
  logic [3:0]  shift;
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

  // The quotient q takes bits 33 to 0 of (T * BL) << 26, and H takes bits
  // 29 to 0 of T << (22 + margin), which sit at the top of the same register.
  // The margin comes from the settings crossing across the die, and its route into the
  // dividend's shift set the clk_dp limit of run U20 seed 6. Its shift is registered here, so
  // a new margin acts a cycle later, as the gain limits do.
  logic [3:0] hot_shift;
  always_ff @(posedge clk) hot_shift <= 4'(8 - margin);

  assign dividend = second ? 33'(target) : scaled_target;
  assign shift    = second ? hot_shift : 4'd8;
  assign root     = {saturated, quotient[16:0]};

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
    state     <= SELECT;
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
        state  <= CHECK;
      end

      CHECK:
        if (slot == 6'(SLOTS)) begin
          job   <= 1'b0;
          state <= IDLE;
        end else if (!wanted) begin
          next_slot();
          state <= SELECT;
        end else begin
          wait_count    <= 3'(TARGET_LATENCY);
          result_update <= !job && slot_enable[slot];
          if (job) begin
            job_take     <= 1'b1;
            gain_request <= 1'b1;
            state        <= GAIN_FETCH;
          end else begin
            fetch_request <= 1'b1;
            fetch_hot     <= 1'b0;
            state         <= FETCH;
          end
        end

      // read the block sum
      FETCH: begin
        fetch_request <= 1'b1;
        if (fetch_grant) begin
          fetch_request <= 1'b0;
          state         <= FETCH_WAIT;
        end
      end

      FETCH_WAIT:
        if (fetch_valid) begin
          divisor   <= fetch_data;
          block_sum <= fetch_data;
          if (result_update) begin
            state <= TARGET_WAIT;
          end else begin
            fetch_request <= 1'b1;
            fetch_hot     <= 1'b1;
            state         <= HOT_FETCH;
          end
        end

      // a disabled slot keeps its threshold, which the hold rule reads back
      HOT_FETCH: begin
        fetch_request <= 1'b1;
        if (fetch_grant) begin
          fetch_request <= 1'b0;
          state         <= HOT_WAIT;
        end
      end

      HOT_WAIT:
        if (fetch_valid) begin
          result_hot <= fetch_data[29:0];
          state      <= KEEP_INIT;
        end

      // read the gain the host wrote
      GAIN_FETCH: begin
        gain_request <= 1'b1;
        if (gain_grant) begin
          gain_request <= 1'b0;
          state        <= GAIN_DATA;
        end
      end

      GAIN_DATA: begin
        result_gain <= gain_data;
        state       <= SQUARE_INIT;
      end

      TARGET_WAIT:
        if (wait_count == 0) state <= SCALE;

      // T * BL, BL being 1 to 4
      SCALE: begin
        case (units)
          3'd2:    scaled_target <= {1'b0, target, 1'b0};
          3'd3:    scaled_target <= {2'b0, target} + {1'b0, target, 1'b0};
          3'd4:    scaled_target <= {target, 2'b0};
          default: scaled_target <= {2'b0, target};
        endcase
        second <= 1'b0;
        state  <= DIVIDE_INIT;
      end

      // q = ((T << 16) * N_b) // A or H = (T << (22 + margin)) // (g * g)
      DIVIDE_INIT: begin
        case (shift)
          4'd5:    begin remainder <= 37'(dividend[32:5]); low <= {dividend[4:0], 29'b0}; end
          4'd6:    begin remainder <= 37'(dividend[32:6]); low <= {dividend[5:0], 28'b0}; end
          4'd7:    begin remainder <= 37'(dividend[32:7]); low <= {dividend[6:0], 27'b0}; end
          default: begin remainder <= 37'(dividend[32:8]); low <= {dividend[7:0], 26'b0}; end
        endcase
        quotient  <= '0;
        saturated <= 1'b0;
        count     <= second ? 6'd30 : 6'd34;
        state     <= DIVIDE_WAIT;
      end

      DIVIDE_WAIT: state <= DIVIDE_CHECK;

      // a quotient that would not fit saturates
      DIVIDE_CHECK:
        if (at_least) begin
          if (second) begin
            result_hot <= '1;
            state      <= job ? WRITE : KEEP_INIT;
          end else begin
            saturated <= 1'b1;
            state     <= CLAMP_WAIT;
          end
        end else begin
          state <= DIVIDE_STEP;
        end

      DIVIDE_STEP: begin
        low   <= low << 1;
        count <= count - 1'b1;
        if (!difference[37]) begin
          remainder <= difference[36:0];
          quotient  <= {quotient[31:0], 1'b1};
        end else begin
          remainder <= shifted;
          quotient  <= {quotient[31:0], 1'b0};
        end
        if (count == 6'd1) begin
          if (second) begin
            result_hot <= {quotient[28:0], !difference[37]};
            state      <= job ? WRITE : KEEP_INIT;
          end else begin
            low       <= {quotient, !difference[37]};
            remainder <= '0;
            quotient  <= '0;
            count     <= 6'd17;
            state     <= ROOT_STEP;
          end
        end
      end

      // isqrt(q), two radicand bits per step
      ROOT_STEP: begin
        low   <= low << 2;
        count <= count - 1'b1;
        if (!root_difference[19]) begin
          remainder <= 37'(root_difference);
          quotient  <= {quotient[31:0], 1'b1};
        end else begin
          remainder <= 37'(root_shifted);
          quotient  <= {quotient[31:0], 1'b0};
        end
        if (count == 6'd1) state <= CLAMP_WAIT;
      end

      // the compares of the final root are registered
      CLAMP_WAIT: state <= CLAMP;

      // clamp as max(g_min, min(g_max, root))
      CLAMP: begin
        result_gain <= clamp_min;
        if (above_max) begin
          if (clamp_ordered) result_gain <= clamp_max;
        end else if (above_min) begin
          result_gain <= root[GAIN_W-1:0];
        end
        state <= SQUARE_INIT;
      end

      SQUARE_INIT: begin
        low         <= {result_gain, 17'b0};
        square_term <= result_gain[GAIN_W-1] ? result_gain : '0;
        divisor     <= '0;
        count       <= 6'd17;
        state       <= SQUARE_STEP;
      end

      // g * g, most significant multiplier bit first, with the term of
      // each bit selected a step ahead
      SQUARE_STEP: begin
        count       <= count - 1'b1;
        low         <= low << 1;
        square_term <= low[32] ? result_gain : '0;
        divisor     <= (divisor << 1) + 36'(square_term);
        if (count == 6'd1) begin
          second <= 1'b1;
          state  <= DIVIDE_INIT;
        end
      end

      // The backoff is kept when A > H * 16 * BL, that is A >= H * 16 * BL + 1.
      // A saturated H keeps no backoff, as the true one would not: A is at
      // most BL * 2**33.
      KEEP_INIT: begin
        case (units)
          3'd2:    divisor <= 36'({result_hot, 1'b0});
          3'd4:    divisor <= 36'({result_hot, 2'b0});
          default: divisor <= 36'(result_hot);
        endcase
        state <= units == 3'd3 ? KEEP_ADD : KEEP_LOAD;
      end

      KEEP_ADD: begin
        divisor <= (divisor << 1) + 36'(result_hot);
        state   <= KEEP_LOAD;
      end

      KEEP_LOAD: begin
        remainder <= {1'b0, block_sum};
        divisor   <= {divisor[31:0], 4'b0001};
        state     <= KEEP_WAIT;
      end

      KEEP_WAIT: state <= KEEP_CHECK;

      KEEP_CHECK: begin
        result_keep <= at_least;
        state       <= WRITE;
      end

      WRITE: begin
        write_request <= 1'b1;
        if (write_grant) begin
          write_request <= 1'b0;
          next_slot();
          state <= SELECT;
        end
      end

      default: state <= IDLE;
    endcase

    // A block update preempts threshold work, which is picked up again later.
    if (start) begin
      if (job && state != IDLE && state != SELECT && state != CHECK) job_return <= 1'b1;
      job <= 1'b0;
      first_slot();
    end

    if (rst || (abort && running)) begin
      state         <= IDLE;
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

endmodule
