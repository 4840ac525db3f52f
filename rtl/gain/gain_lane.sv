// Gain lane

module gain_lane
  import ifagg_pkg::*;
(
  input  logic                 clk,

  // word in stage 0
  input  logic                 in_valid,
  input  logic [3:0]           in_word,
  input  slot_sample_t         in_sample,
  input  logic                 in_first_short,
  input  logic                 in_last_short,
  input  logic                 in_accumulate,

  // state of the nine slots of this lane
  input  logic [8:0]           slot_bank,
  input  logic [8:0]           slot_backoff,
  input  logic [8:0]           slot_zero,
  input  logic [8:0]           slot_mute,
  input  logic [1:0]           backoff_shift,

  // gain table
  input  logic                 table_write,
  input  logic [4:0]           table_address,
  input  logic [GAIN_W-1:0]    table_data,
  input  logic [3:0]           lookup_word,
  input  logic                 lookup_idle_bank,
  output logic [GAIN_W-1:0]    lookup_gain,

  // window scan and block memory
  input  logic [6:0]           block_read_address,
  output logic [35:0]          block_data,
  input  logic                 block_clear,
  input  logic                 block_write,
  input  logic [6:0]           block_write_address,
  input  logic [35:0]          block_write_data,

  // gained sample
  output bin_t                 out_sample
);

  localparam int PRODUCT_W = SAMPLE_W + GAIN_W + 1;

  // stage 1: per-slot flags
  logic         s1_valid;
  logic         s1_zero;
  logic [1:0]   s1_shift;
  slot_sample_t s1_sample;

  always_ff @(posedge clk) begin
    s1_valid  <= in_valid;
    s1_sample <= in_sample;
    s1_shift  <= '0;
    s1_zero   <= 1'b1;
    if (in_word < 4'd9) begin
      s1_shift <= slot_backoff[in_word] ? backoff_shift : 2'd0;
      s1_zero  <= slot_zero[in_word] || slot_mute[in_word];
    end
  end

  // gain table, two banks of nine
  logic [GAIN_W-1:0] gain_table [32];
  logic [4:0]        gain_address;
  logic              lookup_zero;
  logic [GAIN_W-1:0] table_gain;

  always_ff @(posedge clk)
    if (table_write) gain_table[table_address] <= table_data;

  // Outside words the table is read for the host and the controller. Their
  // address is registered first, so a requester holds it for two cycles.
  // The controller reads staged gains in the idle bank.
  always_ff @(posedge clk)
    lookup_zero <= slot_zero[lookup_word] && !lookup_idle_bank;

  // Select the table address a cycle ahead, the word's in stage 0 or the
  // lookup's. keep gives every lane its own register beside its table,
  // because the word bits are equal in all lanes and would be merged.
  (* keep *) always_ff @(posedge clk) begin
    if (!in_valid) gain_address <= {slot_bank[lookup_word] ^ lookup_idle_bank, lookup_word};
    else if (in_word < 4'd9) gain_address <= {slot_bank[in_word], in_word};
    else gain_address <= {1'b0, in_word};
  end

  assign table_gain = gain_table[gain_address];

  always_ff @(posedge clk)
    if (!s1_valid) lookup_gain <= lookup_zero ? '0 : table_gain;

  // stages 2 and 3: effective gain and products
  // The operand registers of stage 2 and the product register of stage 3 sit
  // inside the multiplier blocks, because the placer can put a block far
  // from the gain table. Rounding needs bit 7 of the product and up.
  logic [GAIN_W-1:0] effective_gain;
  logic signed [17:0] gain_operand;

  assign effective_gain = s1_zero ? '0 : table_gain >> s1_shift;
  assign gain_operand   = 18'(effective_gain);

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] s3_i, s3_q;
  /* verilator lint_on UNUSEDSIGNAL */

  fb_multiplier multiplier_i (
    .clk_dp (clk),
    .a      (gain_operand),
    .b      (18'($signed(s1_sample.i))),
    .p      (s3_i)
  );

  fb_multiplier multiplier_q (
    .clk_dp (clk),
    .a      (gain_operand),
    .b      (18'($signed(s1_sample.q))),
    .p      (s3_q)
  );

  // stage 4: round, adding 128 only carries bit 7 into bit 8
  logic signed [PRODUCT_W-9:0] s4_i, s4_q;

  always_ff @(posedge clk) begin
    s4_i <= s3_i[PRODUCT_W-1:8] + (PRODUCT_W - 8)'(s3_i[7]);
    s4_q <= s3_q[PRODUCT_W-1:8] + (PRODUCT_W - 8)'(s3_q[7]);
  end

  // stage 5: saturate to +-32767
  function automatic logic signed [BIN_W-1:0] saturate(logic signed [PRODUCT_W-9:0] value);
    logic high, low;
    high = !value[PRODUCT_W-9] && value[PRODUCT_W-10:BIN_W-1] != '0;
    low  = value[PRODUCT_W-9] && (value[PRODUCT_W-10:BIN_W-1] != '1 || value[BIN_W-2:0] == '0);
    if (high) return BIN_W'(2 ** (BIN_W - 1) - 1);
    if (low) return BIN_W'(-(2 ** (BIN_W - 1) - 1));
    return value[BIN_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    out_sample.i <= saturate(s4_i);
    out_sample.q <= saturate(s4_q);
  end

  // power, ready in stage 4
  logic [23:0] power;

  power_detector detector (
    .clk   (clk),
    .i     (in_sample.i),
    .q     (in_sample.q),
    .clear (!in_accumulate),
    .power (power)
  );

  // carry the short sum controls to stage 4
  logic [3:0] short_word [4];
  logic [3:0] short_first, short_last, short_write;

  always_ff @(posedge clk) begin
    short_word[0]  <= in_word;
    short_first[0] <= in_first_short;
    short_last[0]  <= in_last_short;
    short_write[0] <= in_valid;
    for (int k = 1; k < 4; k++) begin
      short_word[k]  <= short_word[k - 1];
      short_first[k] <= short_first[k - 1];
      short_last[k]  <= short_last[k - 1];
      short_write[k] <= short_write[k - 1];
    end
  end

  // Short sums sit in LUT RAM by word. Stage 4 reads, stage 5 adds and stage
  // 6 writes. In the last period of a window the finished sums also go to the
  // block memory, where the window scan reads them.
  logic [29:0] short_memory [16];
  logic [3:0]  s5_short_word, s6_short_word;
  logic [29:0] s5_short_value, s6_short_sum;
  logic [23:0] s5_power;
  logic        s5_short_write, s5_first, s5_last, s6_short_write, s6_last;

  always_ff @(posedge clk) begin
    s5_short_write <= short_write[3];
    s5_short_word  <= short_word[3];
    s5_short_value <= short_memory[short_word[3]];
    s5_power       <= power;
    s5_first       <= short_first[3];
    s5_last        <= short_last[3];
    s6_short_write <= s5_short_write;
    s6_short_word  <= s5_short_word;
    s6_last        <= s5_short_write && s5_last;
    s6_short_sum   <= (s5_first ? 30'd0 : s5_short_value) + 30'(s5_power);
  end

  always_ff @(posedge clk)
    if (s6_short_write) short_memory[s6_short_word] <= s6_short_sum;

  // Block sums at {00, bank, word}, hot thresholds at {01, bank, word} and
  // finished short sums at {10, 0, word}. Apart from the finished short sums
  // only the window scan and the controller use this memory. No read whose
  // data is used meets a write to the same address (the testbench checks
  // it), so the memory needs no collision logic.
  (* ram_style = "block", no_rw_check *) logic [35:0] block_memory [128];
  logic [35:0] write_value;
  logic [6:0]  write_address;

  // The read register clears for the first window of a block, which maps
  // onto the memory's own read reset. Its output is slow, so it is taken
  // into the fabric before any logic.
  logic [35:0] block_read;

  always_ff @(posedge clk)
    if (block_clear) block_read <= '0;
    else block_read <= block_memory[block_read_address];

  always_ff @(posedge clk)
    block_data <= block_read;

  always_comb begin
    write_address = block_write_address;
    write_value   = block_write_data;
    if (s6_last) begin
      write_address = {3'b100, s6_short_word};
      write_value   = 36'(s6_short_sum);
    end
  end

  always_ff @(posedge clk)
    if (block_write || s6_last) block_memory[write_address] <= write_value;

endmodule
