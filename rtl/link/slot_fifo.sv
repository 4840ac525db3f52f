// Slot FIFO, clk_link to clk_dp

module slot_fifo
  import ifagg_pkg::*;
#(
  parameter int ADDR_W = 5
) (
  // write side, clk_link
  input  logic            clk_link,
  input  logic            rst_link,
  input  logic            wr_open,
  input  logic            wr_en,
  input  slot_word_t      wr_word,
  output logic            wr_overflow,
  output logic            wr_full_drop,
  output logic            wr_underflow,

  // read side, clk_dp
  input  logic            clk_dp,
  input  logic            rst_dp,
  input  logic            rd_en,
  output logic            rd_valid,
  output slot_word_t      rd_word,
  output logic            rd_underflow,
  input  logic            fill_clear,
  output logic [ADDR_W:0] fill,
  output logic [ADDR_W:0] fill_min,
  output logic [ADDR_W:0] fill_max
);

  localparam int DEPTH     = 1 << ADDR_W;
  localparam int SAMPLES_W = $bits(wr_word.sample);
  localparam int FLAGS_W   = $bits(wr_word) - SAMPLES_W;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] value;
    value[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // The samples fill four EBRs and the six flag bits take a fifth. In LUT RAM the flags of 512
  // words took 64 blocks and a 32-way read multiplexer in the link band, the most congested
  // part of the die.
  (* ram_style = "block" *)
  logic [SAMPLES_W-1:0] sample_mem [DEPTH];
  (* ram_style = "block" *)
  logic [FLAGS_W-1:0]   flag_mem   [DEPTH];

  // Neither pointer is ever cleared. Each starts at zero on power-up and only counts, or in
  // the read side's case jumps to the write pointer while no write can be in flight, so the
  // Gray code crossing never sees a multi-bit step while it matters.
  /* verilator lint_off PROCASSINIT */
  logic [ADDR_W:0] wr_ptr  = '0;
  logic [ADDR_W:0] wr_next = (ADDR_W + 1)'(1);
  logic [ADDR_W:0] wr_gray = '0;
  logic [ADDR_W:0] rd_ptr  = '0;
  logic [ADDR_W:0] rd_gray = '0;
  /* verilator lint_on PROCASSINIT */

  // pointer and reset crossings
  logic [ADDR_W:0] rd_gray_link;
  logic [ADDR_W:0] wr_gray_dp;
  logic            rd_reset_link;
  logic            wr_reset_dp;
  logic            open_dp;

  sync_level #(.WIDTH(ADDR_W + 1)) u_rd_ptr (
    .clk (clk_link), .rst (1'b0), .d (rd_gray), .q (rd_gray_link)
  );

  sync_level #(.WIDTH(ADDR_W + 1)) u_wr_ptr (
    .clk (clk_dp), .rst (1'b0), .d (wr_gray), .q (wr_gray_dp)
  );

  // The reset copies are not cleared by the local reset, so that a side leaving its own
  // reset sees the other side's state at once.
  sync_level u_rd_reset (
    .clk (clk_link), .rst (1'b0), .d (rst_dp), .q (rd_reset_link)
  );

  sync_level u_wr_reset (
    .clk (clk_dp), .rst (1'b0), .d (rst_link), .q (wr_reset_dp)
  );

  sync_level u_open (
    .clk (clk_dp), .rst (rst_dp), .d (wr_open), .q (open_dp)
  );

  // write side
  // The read pointer is converted a cycle ahead and the memory written a cycle after the
  // write is accepted. The full flag is a flop, which compares the next write pointer with
  // the read pointer of its own cycle, so the pointer compare stays off the write enable.
  // These delays only make the FIFO look fuller or emptier for a cycle. wr_next is wr_ptr + 1,
  // kept as a count of its own, so that the near-full compare needs no adder after the
  // pointer's conversion from Gray code.
  logic [ADDR_W:0]      rd_ptr_link;
  logic                 at_full;
  logic                 near_full;
  logic                 accept;
  logic                 mem_write;
  logic [ADDR_W-1:0]    mem_address;
  logic [SAMPLES_W-1:0] mem_samples;
  logic [FLAGS_W-1:0]   mem_flags;

  /* verilator lint_off PROCASSINIT */
  logic full = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign at_full   = wr_ptr == {!rd_ptr_link[ADDR_W], rd_ptr_link[ADDR_W-1:0]};
  assign near_full = wr_next == {!rd_ptr_link[ADDR_W], rd_ptr_link[ADDR_W-1:0]};
  assign accept    = wr_en && !rst_link && !rd_reset_link && !full;

  always_ff @(posedge clk_link) begin
    rd_ptr_link <= from_gray(rd_gray_link);
    full        <= accept ? near_full : at_full;

    mem_write   <= accept;
    mem_address <= wr_ptr[ADDR_W-1:0];
    mem_samples <= wr_word.sample;
    mem_flags   <= wr_word[$bits(wr_word)-1 -: FLAGS_W];
    if (accept) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_next <= wr_next + 1'b1;
    end

    if (mem_write) begin
      sample_mem[mem_address] <= mem_samples;
      flag_mem[mem_address]   <= mem_flags;
    end
    wr_gray <= to_gray(wr_ptr);

    wr_overflow  <= wr_en && !accept && !rst_link;
    wr_full_drop <= wr_en && wr_open && full && !rst_link && !rd_reset_link;
    if (rst_link) begin
      wr_overflow  <= 1'b0;
      wr_full_drop <= 1'b0;
      mem_write    <= 1'b0;
    end
  end

  sync_pulse u_underflow (
    .src_clk   (clk_dp),
    .src_rst   (rst_dp),
    .src_pulse (rd_underflow),
    .dst_clk   (clk_link),
    .dst_rst   (rst_link),
    .dst_pulse (wr_underflow)
  );

  // read side
  logic [ADDR_W:0] wr_ptr_dp;
  logic            open_dp_before;
  logic            flush;
  logic            empty;
  logic            take;

  assign wr_ptr_dp = from_gray(wr_gray_dp);
  assign empty     = wr_ptr_dp == rd_ptr;
  assign flush     = rst_dp || (open_dp && !open_dp_before);
  assign take      = rd_en && !flush && !wr_reset_dp && !empty;

  // Empty the FIFO when a new run opens, so that the first word read is period 0 of the
  // run's first frame.
  always_ff @(posedge clk_dp) begin
    open_dp_before <= open_dp;
    if (flush) begin
      rd_ptr  <= wr_ptr_dp;
      rd_gray <= wr_gray_dp;
    end else if (take) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
    if (rst_dp) open_dp_before <= 1'b0;
  end

  logic [SAMPLES_W-1:0] read_samples;
  logic [FLAGS_W-1:0]   read_flags;

  always_ff @(posedge clk_dp) begin
    if (take) begin
      read_samples <= sample_mem[rd_ptr[ADDR_W-1:0]];
      read_flags   <= flag_mem[rd_ptr[ADDR_W-1:0]];
    end
    rd_valid     <= take;
    rd_underflow <= rd_en && empty && open_dp && !flush && !wr_reset_dp;
    if (rst_dp) begin
      rd_valid     <= 1'b0;
      rd_underflow <= 1'b0;
    end
  end

  assign rd_word = {read_flags, read_samples};

  // fill level and its extremes over the run, from the first read on
  logic tracking;

  always_ff @(posedge clk_dp) begin
    fill <= wr_ptr_dp - rd_ptr;

    if (take) tracking <= 1'b1;
    if (tracking) begin
      if (fill < fill_min) fill_min <= fill;
      if (fill > fill_max) fill_max <= fill;
    end

    if (rst_dp || flush || fill_clear) begin
      tracking <= 1'b0;
      fill_min <= '1;
      fill_max <= '0;
    end
    if (rst_dp) fill <= '0;
  end

endmodule
