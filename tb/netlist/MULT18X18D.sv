// ECP5 MULT18X18D behavioural model
`timescale 1ps / 1fs

// Behaviour after the ECP5 and ECP5-5G sysDSP Usage Guide, section MULT18X18D. The shift and
// cascade paths, dynamic operand sources and the high-speed clock stop the simulation.

module MULT18X18D (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK3, CLK2, CLK1, CLK0,
  input  logic CE3, CE2, CE1, CE0,
  input  logic RST3, RST2, RST1, RST0,
  input  logic SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  logic SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  logic SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  logic SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output logic SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output logic SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output logic SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output logic SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output logic ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output logic ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output logic ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output logic ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output logic ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output logic ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output logic P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output logic P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output logic SIGNEDP
);
  parameter REG_INPUTA_CLK   = "NONE";
  parameter REG_INPUTA_CE    = "CE0";
  parameter REG_INPUTA_RST   = "RST0";
  parameter REG_INPUTB_CLK   = "NONE";
  parameter REG_INPUTB_CE    = "CE0";
  parameter REG_INPUTB_RST   = "RST0";
  parameter REG_INPUTC_CLK   = "NONE";
  parameter REG_INPUTC_CE    = "CE0";
  parameter REG_INPUTC_RST   = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE  = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK   = "NONE";
  parameter REG_OUTPUT_CE    = "CE0";
  parameter REG_OUTPUT_RST   = "RST0";
  parameter CLK0_DIV         = "ENABLED";
  parameter CLK1_DIV         = "ENABLED";
  parameter CLK2_DIV         = "ENABLED";
  parameter CLK3_DIV         = "ENABLED";
  parameter HIGHSPEED_CLK    = "NONE";
  parameter GSR              = "ENABLED";
  parameter CAS_MATCH_REG    = "FALSE";
  parameter SOURCEB_MODE     = "B_SHIFT";
  parameter MULT_BYPASS      = "DISABLED";
  parameter RESETMODE        = "SYNC";

  // Select the clock, enable and reset of a register by name. The names are compared as bit
  // vectors, because Icarus 13 aborts on a constant compare of strings of unequal length.
  function automatic int index_of(input logic [63:0] name, input logic [31:0] prefix);
    if (name == "NONE") return -1;
    for (int i = 0; i < 4; i++)
      if (name == {prefix, 8'h30 + 8'(i)}) return i;
    return -2;
  endfunction

  localparam int A_CLK = index_of(REG_INPUTA_CLK, "CLK");
  localparam int B_CLK = index_of(REG_INPUTB_CLK, "CLK");
  localparam int C_CLK = index_of(REG_INPUTC_CLK, "CLK");
  localparam int M_CLK = index_of(REG_PIPELINE_CLK, "CLK");
  localparam int P_CLK = index_of(REG_OUTPUT_CLK, "CLK");
  localparam int A_CE  = index_of(REG_INPUTA_CE, "CE");
  localparam int B_CE  = index_of(REG_INPUTB_CE, "CE");
  localparam int C_CE  = index_of(REG_INPUTC_CE, "CE");
  localparam int M_CE  = index_of(REG_PIPELINE_CE, "CE");
  localparam int P_CE  = index_of(REG_OUTPUT_CE, "CE");
  localparam int A_RST = index_of(REG_INPUTA_RST, "RST");
  localparam int B_RST = index_of(REG_INPUTB_RST, "RST");
  localparam int C_RST = index_of(REG_INPUTC_RST, "RST");
  localparam int M_RST = index_of(REG_PIPELINE_RST, "RST");
  localparam int P_RST = index_of(REG_OUTPUT_RST, "RST");
  localparam bit ASYNC = RESETMODE == "ASYNC";

  // refuse what the model does not cover
  initial begin
    if (A_CLK < -1 || B_CLK < -1 || C_CLK < -1 || M_CLK < -1 || P_CLK < -1 ||
        A_CE < 0 || B_CE < 0 || C_CE < 0 || M_CE < 0 || P_CE < 0 ||
        A_RST < 0 || B_RST < 0 || C_RST < 0 || M_RST < 0 || P_RST < 0)
      $fatal(1, "MULT18X18D %m: unknown register selection");
    if (HIGHSPEED_CLK != "NONE" || CAS_MATCH_REG != "FALSE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: high-speed clock, cascade match and bypass are not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "MULT18X18D %m: RESETMODE %s", RESETMODE);
  end

  // check the operand source controls
  always @(SOURCEA, SOURCEB)
    if ($time > 0 && (SOURCEA !== 1'b0 || SOURCEB !== 1'b0))
      $fatal(1, "MULT18X18D %m: shift operand sources are not modelled");

  logic [3:0]  clk, ce, rst;
  logic [17:0] a, b, c;
  assign clk = {CLK3, CLK2, CLK1, CLK0};
  assign ce  = {CE3, CE2, CE1, CE0};
  assign rst = {RST3, RST2, RST1, RST0};
  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  // input registers; each sign control travels with its operand
  logic [18:0] a_in, b_in;
  logic [17:0] c_in;
  logic [36:0] product, m_out, p_out;

  dsp_register #(19, A_CLK, A_CE, A_RST, ASYNC) u_reg_a (clk, ce, rst, {SIGNEDA, a}, a_in);
  dsp_register #(19, B_CLK, B_CE, B_RST, ASYNC) u_reg_b (clk, ce, rst, {SIGNEDB, b}, b_in);
  dsp_register #(18, C_CLK, C_CE, C_RST, ASYNC) u_reg_c (clk, ce, rst, c, c_in);

  // multiply, signed or unsigned per operand
  logic signed [18:0] a_value, b_value;
  assign a_value = {a_in[18] & a_in[17], a_in[17:0]};
  assign b_value = {b_in[18] & b_in[17], b_in[17:0]};
  assign product = {a_in[18] | b_in[18], 36'(a_value * b_value)};

  // pipeline and output registers, with the sign flag beside the product
  dsp_register #(37, M_CLK, M_CE, M_RST, ASYNC) u_reg_m (clk, ce, rst, product, m_out);
  dsp_register #(37, P_CLK, P_CE, P_RST, ASYNC) u_reg_p (clk, ce, rst, m_out, p_out);

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
          P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1,
          P0} = p_out;

  // registered operands out, for the cascade and shift ports
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
          ROA4, ROA3, ROA2, ROA1, ROA0} = a_in[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
          ROB4, ROB3, ROB2, ROB1, ROB0} = b_in[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
          ROC4, ROC3, ROC2, ROC1, ROC0} = c_in;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
          SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_in[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
          SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_in[17:0];
endmodule

// One DSP register stage, or a wire when no clock is selected
module dsp_register #(
  parameter int WIDTH = 18,
  parameter int CLOCK = -1,
  parameter int ENABLE = 0,
  parameter int RESET = 0,
  parameter bit ASYNC = 1'b0
) (
  input  logic [3:0]       clk,
  input  logic [3:0]       ce,
  input  logic [3:0]       rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  if (CLOCK < 0) begin : g_wire
    assign q = d;
  end else if (ASYNC) begin : g_async
    logic [WIDTH-1:0] value = '0;
    always @(posedge clk[CLOCK] or posedge rst[RESET])
      if (rst[RESET]) value <= '0;
      else if (ce[ENABLE]) value <= d;
    assign q = value;
  end else begin : g_sync
    logic [WIDTH-1:0] value = '0;
    always @(posedge clk[CLOCK])
      if (rst[RESET]) value <= '0;
      else if (ce[ENABLE]) value <= d;
    assign q = value;
  end
endmodule
