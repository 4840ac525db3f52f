// DAC transmitter

module dac_tx (
  input  logic               clk_dac,
  input  logic               rst_dac,

  // from dac_fifo, sample 4k + i on lane i
  input  logic signed [15:0] fifo_dac [4],

  // from timebase, captured with the read start
  input  logic [1:0]         rotation,

  // to dac_io, sample 0 first on the wire
  output logic [3:0][15:0]   dac_sample,

  output logic [31:0]        clip_even,
  output logic [31:0]        clip_odd,

  // a full-scale sample was counted, for the capture's clip trigger
  output logic               clip_counted
);

  logic signed [15:0] previous [4];
  logic [1:0]         clip_flags_even, clip_flags_odd;
  logic [1:0]         clip_count_even, clip_count_odd;

  function automatic logic full_scale(input logic signed [15:0] sample);
    return sample == 16'sh7FFF || sample == 16'sh8000;
  endfunction

  // Take the rotation a cycle late into a register beside the multiplexers. The route from
  // the timebase along the DAC pins took 5.8 ns in the release run of 62048c7. The first
  // samples of a read reach this unit two cycles after the read start, and the FIFO sends
  // zeros before them, so the late copy changes no sample.
  logic [1:0] rotation_local;

  always_ff @(posedge clk_dac) begin
    if (rst_dac)
      rotation_local <= '0;
    else
      rotation_local <= rotation;
  end

  // rotate by 0 to 3 samples: wire lane i carries stream sample 4k + i - rotation
  always_ff @(posedge clk_dac) begin
    if (rst_dac) begin
      for (int i = 0; i < 4; i++) begin
        previous[i]   <= '0;
        dac_sample[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        previous[i] <= fifo_dac[i];
        if (i >= int'(rotation_local))
          dac_sample[i] <= fifo_dac[i - int'(rotation_local)];
        else
          dac_sample[i] <= previous[i + 4 - int'(rotation_local)];
      end
    end
  end

  // flag full-scale codes, lanes 0 and 2 hold even m
  always_ff @(posedge clk_dac) begin
    if (rst_dac) begin
      clip_flags_even <= '0;
      clip_flags_odd  <= '0;
    end else begin
      clip_flags_even <= {full_scale(fifo_dac[2]), full_scale(fifo_dac[0])};
      clip_flags_odd  <= {full_scale(fifo_dac[3]), full_scale(fifo_dac[1])};
    end
  end

  // Saturate at 2**32 - 1 by cutting the step to what is left below all ones. The all-ones
  // flag of bits 31:2 is taken from a register, to keep its AND off the adder's path. It is a
  // cycle late, which is safe: in the cycle in which bits 31:2 first read all ones the count is
  // at most 0xFFFFFFFD, and a step is at most 2.
  logic       even_high_full, odd_high_full;
  logic [1:0] even_step, odd_step;

  always_comb begin
    even_step = 2'(clip_count_even[0]) + 2'(clip_count_even[1]);
    odd_step  = 2'(clip_count_odd[0]) + 2'(clip_count_odd[1]);
    if (even_high_full && even_step > ~clip_even[1:0]) even_step = ~clip_even[1:0];
    if (odd_high_full && odd_step > ~clip_odd[1:0]) odd_step = ~clip_odd[1:0];
  end

  // Count. The flags are registered once more on their way: the flags sit with the samples
  // beside the DAC pins and the counters with the register read-back, and the route between
  // them limited clk_dac.
  always_ff @(posedge clk_dac) begin
    if (rst_dac) begin
      clip_count_even <= '0;
      clip_count_odd  <= '0;
      clip_even       <= '0;
      clip_odd        <= '0;
      clip_counted    <= 1'b0;
      even_high_full  <= 1'b0;
      odd_high_full   <= 1'b0;
    end else begin
      clip_count_even <= clip_flags_even;
      clip_count_odd  <= clip_flags_odd;
      clip_even       <= clip_even + 32'(even_step);
      clip_odd        <= clip_odd + 32'(odd_step);
      clip_counted    <= |{clip_count_even, clip_count_odd};
      even_high_full  <= &clip_even[31:2];
      odd_high_full   <= &clip_odd[31:2];
    end
  end

endmodule
