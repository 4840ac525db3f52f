// Cancellation pulse builder

module pulse_builder #(
  parameter int CONFIG_LATENCY = 1,
  parameter int SWAP_GUARD     = 1024
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            build_start,

  // shadow slot configuration, read one slot at a time
  output logic [5:0]                      slot_index,
  input  logic                            slot_enable,
  input  logic signed [5:0]               slot_bin,
  input  logic [30:0]                     slot_target,

  input  logic                            bank_swap,

  // shadow bank writes to both stages
  output logic                            wr_en,
  output logic [pc_pkg::PULSE_ADDR_W-1:0] wr_addr,
  output logic [35:0]                     wr_data,
  output logic                            bank_ready,
  output logic                            busy
);

  import pc_pkg::*;

  localparam int SLOTS   = ifagg_pkg::SLOTS;
  localparam int PAIRS   = 27;
  localparam int TAPS    = 4 * L + 1;
  localparam int HALF    = 2 * L;
  localparam int HALF_W  = $clog2(HALF + 1);
  localparam int WAIT_W  = $clog2(CONFIG_LATENCY + 1);
  localparam int GUARD_W = $clog2(SWAP_GUARD + 1);

  if (!phasor_symmetric()) begin : g_phasor_check
    $error("pulse_builder: the folded sums need Ec even and Es odd about 0");
  end

  if (ifagg_tables_pkg::win_tap(0) != 18'sd65536) begin : g_window_check
    $error("pulse_builder: w[0] must be 65536");
  end

  typedef enum logic [3:0] {
    IDLE, READ, LOOKUP, DECIDE, ROOT, NEXT_SLOT, DIVIDE, DIVIDE_STORE, SUMS, GUARD, WINDOW, DRAIN
  } state_t;

  state_t state;

  // Count cycles since a swap. The bank just taken out of force must not be rewritten while
  // a span still reads it.
  logic [GUARD_W-1:0] since_swap;

  always_ff @(posedge clk) begin
    if (rst)
      since_swap <= GUARD_W'(SWAP_GUARD);
    else if (bank_swap)
      since_swap <= '0;
    else if (since_swap != GUARD_W'(SWAP_GUARD))
      since_swap <= since_swap + 1'b1;
  end

  // per-bin weights, bins 0 to 25 and -1 to -26 in two tables
  // Clear the claimed flags and the weight sum a cycle after the build start, from a register
  // inside the unit. From the datapath control the start crossed the die into their resets
  // (run U37 seed 3, -1.150 ns). The slot reads wait CONFIG_LATENCY cycles after the start,
  // so nothing reads them before they clear.
  logic               start_clear;

  always_ff @(posedge clk) start_clear <= build_start && !rst;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && start_clear && state != READ)
      $error("pulse_builder: the claimed flags and the weight sum clear outside READ");
`endif

  logic [51:0]        claimed;
  logic [15:0]        weight_positive [32];
  logic [15:0]        weight_negative [32];
  logic [21:0]        weight_sum;

  // Claimed flags of bins +pair and -pair, indexed by pair without an adder
  logic [31:0]        claimed_positive;
  logic [31:0]        claimed_negative;

  always_comb begin
    claimed_positive = {6'd0, claimed[51:26]};
    claimed_negative = '0;
    for (int p = 1; p <= 26; p++) claimed_negative[p] = claimed[26 - p];
  end

  // Folded amplitudes A_j = V_j + V_-j and B_j = V_j - V_-j
  logic signed [17:0] fold_sum [32];
  logic signed [17:0] fold_difference [32];

  // Sequencing
  logic [5:0]          slot;
  logic [WAIT_W-1:0]   wait_count;
  logic                enable_q;
  logic                claim;
  logic signed [5:0]   bin_q;
  logic [30:0]         target_q;
  logic [4:0]          step;
  logic [4:0]          pair;

  // Square root, two radicand bits per step
  logic [31:0]        radicand;
  logic [17:0]        root_rest;
  logic [15:0]        root;

  // Two dividers, for bins j and -j
  logic [21:0]        rest_positive;
  logic [21:0]        rest_negative;
  logic [16:0]        quotient_positive;
  logic [16:0]        quotient_negative;
  logic               odd_positive;
  logic               odd_negative;
  logic               use_positive;
  logic               use_negative;

  assign slot_index = slot;

  logic               bin_in_range;
  logic [5:0]         bin_slot;

  // Sums of the folded amplitudes over the phasor table
  logic [6:0]         u;
  logic [6:0]         phase;
  logic               sums_last;
  logic               sums_first;

  // Window pass
  logic [PULSE_ADDR_W-1:0] tap;

  // Pipelines still holding work
  logic                    sums_busy;
  logic                    window_busy;

  always_ff @(posedge clk) begin
    logic [19:0] shifted;
    logic [19:0] trial;
    logic [22:0] next_positive;
    logic [22:0] next_negative;
    if (rst) begin
      state      <= IDLE;
      bank_ready <= 1'b0;
      busy       <= 1'b0;
      slot       <= '0;
    end else begin
      if (bank_swap) bank_ready <= 1'b0;

      if (build_start) begin
        state      <= READ;
        busy       <= 1'b1;
        bank_ready <= 1'b0;
        slot       <= 6'(SLOTS - 1);
        wait_count <= '0;
        step       <= '0;
      end else begin
        case (state)
          IDLE: ;

          // Read the slots in descending order, so the highest-numbered slot claims a shared bin
          READ: begin
            if (wait_count == WAIT_W'(CONFIG_LATENCY)) begin
              enable_q     <= slot_enable;
              bin_q        <= slot_bin;
              bin_in_range <= slot_bin >= -6'sd26 && slot_bin <= 6'sd25;
              bin_slot     <= 6'(slot_bin + 6'sd26);
              target_q     <= slot_target;
              wait_count   <= '0;
              state        <= LOOKUP;
            end else begin
              wait_count <= wait_count + 1'b1;
            end
          end

          LOOKUP: begin
            claim <= enable_q && bin_in_range && !claimed[bin_slot];
            state <= DECIDE;
          end

          DECIDE: begin
            if (claim) begin
              claimed[bin_slot] <= 1'b1;
              radicand  <= {1'b0, target_q};
              root_rest <= '0;
              root      <= '0;
              step      <= '0;
              state     <= ROOT;
            end else begin
              state <= NEXT_SLOT;
            end
          end

          ROOT: begin
            shifted = {root_rest[17:0], radicand[31:30]};
            trial   = {2'b0, root, 2'b01};
            if (shifted >= trial) begin
              root_rest <= 18'(shifted - trial);
              root      <= {root[14:0], 1'b1};
            end else begin
              root_rest <= 18'(shifted);
              root      <= {root[14:0], 1'b0};
            end
            radicand <= radicand << 2;
            step     <= step + 1'b1;
            if (step == 5'd15) state <= NEXT_SLOT;
          end

          NEXT_SLOT: begin
            if (step == 5'd16) begin
              if (bin_q < 0)
                weight_negative[5'(-bin_q)] <= root;
              else
                weight_positive[5'(bin_q)] <= root;
              weight_sum <= weight_sum + 22'(root);
            end
            step <= '0;
            if (slot == 0) begin
              pair  <= '0;
              state <= DIVIDE_STORE;
              use_positive <= 1'b0;
              use_negative <= 1'b0;
            end else begin
              slot  <= slot - 1'b1;
              state <= READ;
            end
          end

          // Divide (W_b << 16) by S. The remainder starts at W >> 1 because the quotient is
          // below 2**17.
          DIVIDE: begin
            next_positive = {rest_positive, odd_positive & (step == 0)};
            next_negative = {rest_negative, odd_negative & (step == 0)};
            if (next_positive >= 23'(weight_sum)) begin
              rest_positive     <= 22'(next_positive - 23'(weight_sum));
              quotient_positive <= {quotient_positive[15:0], 1'b1};
            end else begin
              rest_positive     <= 22'(next_positive);
              quotient_positive <= {quotient_positive[15:0], 1'b0};
            end
            if (next_negative >= 23'(weight_sum)) begin
              rest_negative     <= 22'(next_negative - 23'(weight_sum));
              quotient_negative <= {quotient_negative[15:0], 1'b1};
            end else begin
              rest_negative     <= 22'(next_negative);
              quotient_negative <= {quotient_negative[15:0], 1'b0};
            end
            step <= step + 1'b1;
            if (step == 5'd16) state <= DIVIDE_STORE;
          end

          DIVIDE_STORE: begin
            // Store the pair just divided, then start the next
            if (step == 5'd17) begin
              fold_sum[pair - 1'b1] <=
                18'(use_positive ? quotient_positive : 17'd0) + 18'(use_negative ? quotient_negative : 17'd0);
              fold_difference[pair - 1'b1] <=
                18'(use_positive ? quotient_positive : 17'd0) - 18'(use_negative ? quotient_negative : 17'd0);
            end
            step <= '0;
            if (pair == 5'(PAIRS)) begin
              u          <= '0;
              pair       <= '0;
              phase      <= '0;
              state      <= SUMS;
            end else begin
              use_positive       <= claimed_positive[pair] && weight_sum != 0;
              use_negative       <= claimed_negative[pair] && weight_sum != 0;
              odd_positive       <= weight_positive[pair][0];
              odd_negative       <= weight_negative[pair][0];
              rest_positive      <= 22'(weight_positive[pair] >> 1);
              rest_negative      <= 22'(weight_negative[pair] >> 1);
              pair               <= pair + 1'b1;
              state              <= DIVIDE;
            end
          end

          // Step j from 0 to 26 within u from 0 to 64
          SUMS: begin
            phase    <= phase + u;
            if (pair == 5'(PAIRS - 1)) begin
              pair  <= '0;
              phase <= '0;
              if (u == 7'd64) begin
                state <= GUARD;
              end else begin
                u <= u + 1'b1;
              end
            end else begin
              pair <= pair + 1'b1;
            end
          end

          GUARD: begin
            tap <= '0;
            if (since_swap == GUARD_W'(SWAP_GUARD) && !sums_busy) state <= WINDOW;
          end

          WINDOW: begin
            tap        <= tap + 1'b1;
            if (tap == PULSE_ADDR_W'(TAPS - 1)) state <= DRAIN;
          end

          DRAIN: begin
            if (!window_busy) begin
              state      <= IDLE;
              busy       <= 1'b0;
              bank_ready <= 1'b1;
            end
          end

          default: state <= IDLE;
        endcase
      end

      if (start_clear) begin
        claimed    <= '0;
        weight_sum <= '0;
      end
    end
  end

  // Phasor and window tables
  logic [35:0] phasor_rom [128];
  logic [17:0] window_rom [HALF+1];

  initial begin
    for (int i = 0; i < 128; i++) phasor_rom[i] = {ifagg_tables_pkg::ec_tap(i), ifagg_tables_pkg::es_tap(i)};
    for (int i = 0; i <= HALF; i++) window_rom[i] = ifagg_tables_pkg::win_tap(i);
  end

  // Sum pipeline: table reads, multiply, accumulate
  logic               s1_run, s2_run, s3_run;
  logic               s1_first, s2_first, s3_first;
  logic               s1_last, s2_last, s3_last;
  logic [6:0]         s1_u, s2_u, s3_u;
  logic signed [17:0] s1_a, s1_b;
  logic [35:0]        s1_phasor;

  always_comb begin
    sums_first = pair == 0;
    sums_last  = pair == 5'(PAIRS - 1);
  end

  // Shared multiplier operands
  logic signed [17:0] mul_a_left, mul_a_right, mul_b_left, mul_b_right;
  logic signed [35:0] product_a, product_b;

  always_ff @(posedge clk) begin
    s1_run    <= state == SUMS && !build_start;
    s1_first  <= sums_first;
    s1_last   <= sums_last;
    s1_u      <= u;
    s1_a      <= fold_sum[pair];
    s1_b      <= fold_difference[pair];
    s1_phasor <= phasor_rom[phase];

    s2_run   <= s1_run;
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s2_u     <= s1_u;

    s3_run   <= s2_run;
    s3_first <= s2_first;
    s3_last  <= s2_last;
    s3_u     <= s2_u;
  end

  // Window pipeline: addresses, table reads, multiply, round
  logic                    w1_run, w2_run, w3_run;
  logic [PULSE_ADDR_W-1:0] w1_tap, w2_tap, w3_tap;
  logic [17:0]             w1_window;
  logic [35:0]             w1_q;
  logic [HALF_W-1:0]       magnitude_index;
  logic [6:0]              q_index;

  always_comb begin
    magnitude_index = HALF_W'((tap >= PULSE_ADDR_W'(HALF)) ? tap - PULSE_ADDR_W'(HALF) : PULSE_ADDR_W'(HALF) - tap);
    q_index         = 7'(tap - PULSE_ADDR_W'(HALF));
  end

  logic [35:0] q_table [128];
  logic [35:0] q_read;

  always_ff @(posedge clk) begin
    w1_run    <= state == WINDOW && !build_start;
    w1_tap    <= tap;
    w1_window <= window_rom[magnitude_index];
    q_read    <= q_table[q_index];

    w2_run <= w1_run;
    w2_tap <= w1_tap;
    w3_run <= w2_run;
    w3_tap <= w2_tap;
  end

  assign w1_q = q_read;

  // Select the operands for the two multipliers, whose operand and product registers sit
  // inside the MULT18X18D
  always_comb begin
    if (s1_run) begin
      mul_a_left  = s1_a;
      mul_a_right = s1_phasor[35:18];
      mul_b_left  = s1_b;
      mul_b_right = s1_phasor[17:0];
    end else begin
      mul_a_left  = w1_window;
      mul_a_right = w1_q[35:18];
      mul_b_left  = w1_window;
      mul_b_right = w1_q[17:0];
    end
  end

  fb_multiplier u_multiply_a (.clk_dp (clk), .a (mul_a_left), .b (mul_a_right), .p (product_a));
  fb_multiplier u_multiply_b (.clk_dp (clk), .a (mul_b_left), .b (mul_b_right), .p (product_b));

  // Accumulate over the pairs and round at the last one
  logic signed [39:0] sum_real;
  logic signed [39:0] sum_imag;
  logic signed [39:0] total_real;
  logic signed [39:0] total_imag;
  logic               total_valid;
  logic [6:0]         total_u;
  logic               mirror_pending;
  logic [35:0]        mirror_word;
  logic [6:0]         mirror_u;

  always_comb begin
    total_real = (s3_first ? 40'sd0 : sum_real) + 40'(product_a);
    total_imag = (s3_first ? 40'sd0 : sum_imag) + 40'(product_b);
  end

  always_ff @(posedge clk) begin
    logic [17:0] rounded_real;
    logic [17:0] rounded_imag;
    logic [17:0] rounded_mirror;
    if (rst) begin
      total_valid    <= 1'b0;
      mirror_pending <= 1'b0;
    end else begin
      if (s3_run) begin
        sum_real <= total_real;
        sum_imag <= total_imag;
      end
      total_valid <= s3_run && s3_last;
      total_u     <= s3_u;

      // Write qr and qi for u, then for 128 - u with qi rounded from the negated sum
      rounded_real   = 18'((sum_real + 40'sd32768) >>> 16);
      rounded_imag   = 18'((sum_imag + 40'sd32768) >>> 16);
      rounded_mirror = 18'((-sum_imag + 40'sd32768) >>> 16);
      if (total_valid) begin
        q_table[total_u] <= {rounded_real, rounded_imag};
        mirror_pending   <= total_u != 0 && total_u != 7'd64;
        mirror_word      <= {rounded_real, rounded_mirror};
        mirror_u         <= 7'(8'd128 - 8'(total_u));
      end else if (mirror_pending) begin
        q_table[mirror_u] <= mirror_word;
        mirror_pending    <= 1'b0;
      end
    end
  end

  assign sums_busy   = s1_run || s2_run || s3_run || total_valid || mirror_pending;
  assign window_busy = w1_run || w2_run || w3_run;

  // Round the windowed taps and write them out
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en   <= w3_run;
      wr_addr <= w3_tap;
      wr_data <= {18'((product_a + 36'sd32768) >>> 16), 18'((product_b + 36'sd32768) >>> 16)};
    end
  end

endmodule
