// Eight-point inverse DFT, five register stages

module idft8 #(
  parameter int IN_W     = 16,
  parameter int SHIFT    = 2,
  parameter int OUT_W    = 18,
  parameter bit SATURATE = 1'b0
) (
  input  logic                    clk_dp,
  input  logic signed [IN_W-1:0]  in_re [8],
  input  logic signed [IN_W-1:0]  in_im [8],
  output logic signed [OUT_W-1:0] out_re [8],
  output logic signed [OUT_W-1:0] out_im [8]
);
  localparam int A_W = IN_W + 2;
  localparam int D_W = IN_W + 2;
  localparam int B_W = IN_W + 3;
  localparam int C_W = IN_W + 4;

  localparam logic signed [A_W-1:0] ROUND = SHIFT > 0 ? A_W'(1) <<< (SHIFT - 1) : '0;
  localparam logic signed [C_W-SHIFT-1:0] LIMIT = (C_W-SHIFT)'((1 << (OUT_W - 1)) - 1);

  function automatic int bitrev3(input logic [2:0] i);
    return int'({i[0], i[1], i[2]});
  endfunction

  // Stage 1: first butterflies and the sums that enter ROT45. The rounding constant of the
  // output goes into a0 and a4, which reach every output once with a plus sign. a5 and a7 are
  // carried only as these sums.
  logic signed [A_W-1:0] a_re [8], a_im [8];
  logic signed [D_W-1:0] d5, e5, d7, e7;

  always_ff @(posedge clk_dp) begin
    for (int i = 1; i < 4; i++) begin
      a_re[i] <= A_W'(in_re[i]) + A_W'(in_re[i + 4]);
      a_im[i] <= A_W'(in_im[i]) + A_W'(in_im[i + 4]);
    end
    a_re[0] <= A_W'(in_re[0]) + A_W'(in_re[4]) + ROUND;
    a_im[0] <= A_W'(in_im[0]) + A_W'(in_im[4]) + ROUND;
    a_re[4] <= A_W'(in_re[0]) - A_W'(in_re[4]) + ROUND;
    a_im[4] <= A_W'(in_im[0]) - A_W'(in_im[4]) + ROUND;
    a_re[6] <= A_W'(in_im[6]) - A_W'(in_im[2]);
    a_im[6] <= A_W'(in_re[2]) - A_W'(in_re[6]);
    d5 <= D_W'(in_re[1]) - D_W'(in_re[5]) - D_W'(in_im[1]) + D_W'(in_im[5]);
    e5 <= D_W'(in_re[1]) - D_W'(in_re[5]) + D_W'(in_im[1]) - D_W'(in_im[5]);
    d7 <= D_W'(in_re[3]) - D_W'(in_re[7]) - D_W'(in_im[3]) + D_W'(in_im[7]);
    e7 <= D_W'(in_re[3]) - D_W'(in_re[7]) + D_W'(in_im[3]) - D_W'(in_im[7]);
  end

  // Stage 2: 46341 d + 2**15 = (45 d << 10) + ((d + 128) << 8) + 5 d
  localparam int H_W = D_W + 6;
  localparam int L_W = D_W + 10;

  logic signed [A_W-1:0] a2_re [8], a2_im [8];
  logic signed [H_W-1:0] high [4];
  logic signed [L_W-1:0] low [4];
  logic signed [D_W-1:0] rot_in [4];

  assign rot_in[0] = d5;
  assign rot_in[1] = e5;
  assign rot_in[2] = d7;
  assign rot_in[3] = e7;

  always_ff @(posedge clk_dp) begin
    for (int i = 0; i < 8; i++) begin
      if (i != 5 && i != 7) begin
        a2_re[i] <= a_re[i];
        a2_im[i] <= a_im[i];
      end
    end
    for (int j = 0; j < 4; j++) begin
      logic signed [D_W+2:0] five;
      five    = (D_W+3)'(rot_in[j]) + ((D_W+3)'(rot_in[j]) <<< 2);
      high[j] <= H_W'(five) + (H_W'(five) <<< 3);
      low[j]  <= ((L_W'(rot_in[j]) + L_W'(128)) <<< 8) + L_W'(five);
    end
  end

  // Stage 3: finish ROT45; the low ten bits of (45 d << 10) are zero, so they never carry
  logic signed [A_W-1:0] a3_re [8], a3_im [8];
  logic signed [D_W-1:0] rot [4];

  always_ff @(posedge clk_dp) begin
    for (int i = 0; i < 8; i++) begin
      if (i != 5 && i != 7) begin
        a3_re[i] <= a2_re[i];
        a3_im[i] <= a2_im[i];
      end
    end
    for (int j = 0; j < 4; j++) begin
      logic signed [H_W:0] sum;
      sum = (H_W+1)'(high[j]) + (H_W+1)'(low[j] >>> 10);
      rot[j] <= D_W'(sum >>> 6);
    end
  end

  // Stage 4: second butterflies
  logic signed [B_W-1:0] b_re [8], b_im [8];

  always_ff @(posedge clk_dp) begin
    b_re[0] <= B_W'(a3_re[0]) + B_W'(a3_re[2]);
    b_im[0] <= B_W'(a3_im[0]) + B_W'(a3_im[2]);
    b_re[1] <= B_W'(a3_re[1]) + B_W'(a3_re[3]);
    b_im[1] <= B_W'(a3_im[1]) + B_W'(a3_im[3]);
    b_re[2] <= B_W'(a3_re[0]) - B_W'(a3_re[2]);
    b_im[2] <= B_W'(a3_im[0]) - B_W'(a3_im[2]);
    b_re[3] <= B_W'(a3_im[3]) - B_W'(a3_im[1]);
    b_im[3] <= B_W'(a3_re[1]) - B_W'(a3_re[3]);
    b_re[4] <= B_W'(a3_re[4]) + B_W'(a3_re[6]);
    b_im[4] <= B_W'(a3_im[4]) + B_W'(a3_im[6]);
    b_re[5] <= B_W'(rot[0]) - B_W'(rot[3]);
    b_im[5] <= B_W'(rot[1]) + B_W'(rot[2]);
    b_re[6] <= B_W'(a3_re[4]) - B_W'(a3_re[6]);
    b_im[6] <= B_W'(a3_im[4]) - B_W'(a3_im[6]);
    b_re[7] <= B_W'(rot[2]) - B_W'(rot[1]);
    b_im[7] <= B_W'(rot[0]) + B_W'(rot[3]);
  end

  // Shift, then saturate by checking the bits above the output sign and the code below -LIMIT
  function automatic logic signed [OUT_W-1:0] finish(input logic signed [C_W-1:0] c);
    logic signed [C_W-SHIFT-1:0] shifted;
    logic                        sign;
    shifted = (C_W-SHIFT)'(c >>> SHIFT);
    sign    = shifted[C_W-SHIFT-1];
    if (SATURATE && shifted[C_W-SHIFT-1:OUT_W-1] != {(C_W-SHIFT-OUT_W+1){sign}})
      return sign ? OUT_W'(-LIMIT) : OUT_W'(LIMIT);
    if (SATURATE && shifted[OUT_W-1:0] == {1'b1, {(OUT_W-1){1'b0}}})
      return OUT_W'(-LIMIT);
    return OUT_W'(shifted);
  endfunction

  // Stage 5: last butterflies, in bit-reversed order
  always_ff @(posedge clk_dp) begin
    for (int p = 0; p < 4; p++) begin
      out_re[bitrev3(3'(2 * p))]     <= finish(C_W'(b_re[2 * p]) + C_W'(b_re[2 * p + 1]));
      out_im[bitrev3(3'(2 * p))]     <= finish(C_W'(b_im[2 * p]) + C_W'(b_im[2 * p + 1]));
      out_re[bitrev3(3'(2 * p + 1))] <= finish(C_W'(b_re[2 * p]) - C_W'(b_re[2 * p + 1]));
      out_im[bitrev3(3'(2 * p + 1))] <= finish(C_W'(b_im[2 * p]) - C_W'(b_im[2 * p + 1]));
    end
  end
endmodule
