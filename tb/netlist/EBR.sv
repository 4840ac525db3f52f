// ECP5 DP16KD and PDPW16KD behavioural models
`timescale 1ps / 1fs

// INITVAL_00 to INITVAL_3F and their concatenation INIT, for both primitives
`define EBR_INITVAL \
  parameter logic [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0; \
  parameter logic [319:0] INITVAL_02 = 320'h0, INITVAL_03 = 320'h0; \
  parameter logic [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0; \
  parameter logic [319:0] INITVAL_06 = 320'h0, INITVAL_07 = 320'h0; \
  parameter logic [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0; \
  parameter logic [319:0] INITVAL_0A = 320'h0, INITVAL_0B = 320'h0; \
  parameter logic [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0; \
  parameter logic [319:0] INITVAL_0E = 320'h0, INITVAL_0F = 320'h0; \
  parameter logic [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0; \
  parameter logic [319:0] INITVAL_12 = 320'h0, INITVAL_13 = 320'h0; \
  parameter logic [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0; \
  parameter logic [319:0] INITVAL_16 = 320'h0, INITVAL_17 = 320'h0; \
  parameter logic [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0; \
  parameter logic [319:0] INITVAL_1A = 320'h0, INITVAL_1B = 320'h0; \
  parameter logic [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0; \
  parameter logic [319:0] INITVAL_1E = 320'h0, INITVAL_1F = 320'h0; \
  parameter logic [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0; \
  parameter logic [319:0] INITVAL_22 = 320'h0, INITVAL_23 = 320'h0; \
  parameter logic [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0; \
  parameter logic [319:0] INITVAL_26 = 320'h0, INITVAL_27 = 320'h0; \
  parameter logic [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0; \
  parameter logic [319:0] INITVAL_2A = 320'h0, INITVAL_2B = 320'h0; \
  parameter logic [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0; \
  parameter logic [319:0] INITVAL_2E = 320'h0, INITVAL_2F = 320'h0; \
  parameter logic [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0; \
  parameter logic [319:0] INITVAL_32 = 320'h0, INITVAL_33 = 320'h0; \
  parameter logic [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0; \
  parameter logic [319:0] INITVAL_36 = 320'h0, INITVAL_37 = 320'h0; \
  parameter logic [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0; \
  parameter logic [319:0] INITVAL_3A = 320'h0, INITVAL_3B = 320'h0; \
  parameter logic [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0; \
  parameter logic [319:0] INITVAL_3E = 320'h0, INITVAL_3F = 320'h0; \
  localparam logic [64*320-1:0] INIT = { \
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, \
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, \
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, \
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, \
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, \
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, \
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, \
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00 \
  };

// Behaviour after the ECP5 and ECP5-5G Memory Usage Guide, sections True Dual-Port RAM and
// Pseudo Dual-Port RAM (EBR based). Port widths of 1 to 18 bits, and the pseudo dual-port 36-bit
// mode in which port A writes {DIB, DIA} and port B reads {DOB, DOA}, as Yosys maps it.
// INITVAL_xx holds words 16 xx to 16 xx + 15 of 18 bits, each in the low bits of 20.
module DP16KD (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
  input  logic DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
  input  logic ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
  output logic DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
  input  logic DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
  input  logic ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
  output logic DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter WID = 0;
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  `EBR_INITVAL


  // keep the clocks as they are; other polarity settings are not declared and fail the build
  initial if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
    $fatal(1, "DP16KD %m: inverted clocks are not modelled");

  logic [35:0] do_a, do_b;
  localparam bit PSEUDO = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  ebr_core #(
    .WIDTH_A     (DATA_WIDTH_A),
    .WIDTH_B     (DATA_WIDTH_B),
    .PSEUDO      (PSEUDO),
    .OUTREG_A    (REGMODE_A == "OUTREG"),
    .OUTREG_B    (REGMODE_B == "OUTREG"),
    .ASYNC       (RESETMODE == "ASYNC"),
    .CSDECODE_A  (CSDECODE_A),
    .CSDECODE_B  (CSDECODE_B),
    .WRITEMODE_A (WRITEMODE_A),
    .WRITEMODE_B (WRITEMODE_B),
    .INIT        (INIT)
  ) u_core (
    .clk_a (CLKA), .ce_a (CEA), .oce_a (OCEA), .we_a (WEA), .rst_a (RSTA),
    .cs_a  ({CSA2, CSA1, CSA0}),
    .ad_a  ({ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0}),
    .di_a  ({DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
              DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
              DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
              DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}),
    .do_a  (do_a),
    .clk_b (CLKB), .ce_b (CEB), .oce_b (OCEB), .we_b (WEB), .rst_b (RSTB),
    .cs_b  ({CSB2, CSB1, CSB0}),
    .ad_b  ({ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0}),
    .di_b  ({18'd0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
              DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}),
    .do_b  (do_b)
  );

  // the pseudo dual-port mode reads both halves through port B
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = PSEUDO ? do_b[17:0] : do_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = PSEUDO ? do_b[35:18] : do_b[17:0];
endmodule

module PDPW16KD (
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23,
  input  logic DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
  input  logic DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  logic BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1,
  input  logic ADR0,
  input  logic CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23,
  output logic DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
  output logic DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);
  parameter DATA_WIDTH_W = 36;
  parameter DATA_WIDTH_R = 36;
  parameter REGMODE = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_W = "0b000";
  parameter CSDECODE_R = "0b000";
  parameter CLKWMUX = "CLKW";
  parameter CLKRMUX = "CLKR";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  `EBR_INITVAL


  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "PDPW16KD %m: only 36-bit ports are modelled");
    if (CLKWMUX != "CLKW" || CLKRMUX != "CLKR")
      $fatal(1, "PDPW16KD %m: inverted clocks are not modelled");
  end

  logic [35:0] unused, data_out;

  // write port A with the byte enables in the low address bits, read port B
  ebr_core #(
    .WIDTH_A     (36),
    .WIDTH_B     (36),
    .PSEUDO      (1'b1),
    .OUTREG_A    (1'b0),
    .OUTREG_B    (REGMODE == "OUTREG"),
    .ASYNC       (RESETMODE == "ASYNC"),
    .CSDECODE_A  (CSDECODE_W),
    .CSDECODE_B  (CSDECODE_R),
    .WRITEMODE_A ("NORMAL"),
    .WRITEMODE_B ("NORMAL"),
    .INIT        (INIT)
  ) u_core (
    .clk_a (CLKW), .ce_a (CEW), .oce_a (1'b0), .we_a (1'b1), .rst_a (1'b0),
    .cs_a  ({CSW2, CSW1, CSW0}),
    .ad_a  ({ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0, 1'b0, BE3, BE2, BE1, BE0}),
    .di_a  ({DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22,
              DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8,
              DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0}),
    .do_a  (unused),
    .clk_b (CLKR), .ce_b (CER), .oce_b (OCER), .we_b (1'b0), .rst_b (RST),
    .cs_b  ({CSR2, CSR1, CSR0}),
    .ad_b  ({ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0}),
    .di_b  (36'd0),
    .do_b  (data_out)
  );

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22,
          DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7,
          DO6, DO5, DO4, DO3, DO2, DO1, DO0} = data_out;
endmodule

// Storage and the two ports of one EBR
module ebr_core #(
  parameter int              WIDTH_A = 18,
  parameter int              WIDTH_B = 18,
  parameter bit              PSEUDO = 1'b0,
  parameter bit              OUTREG_A = 1'b0,
  parameter bit              OUTREG_B = 1'b0,
  parameter bit              ASYNC = 1'b0,
  parameter                  CSDECODE_A = "0b000",
  parameter                  CSDECODE_B = "0b000",
  parameter                  WRITEMODE_A = "NORMAL",
  parameter                  WRITEMODE_B = "NORMAL",
  parameter logic [20479:0]  INIT = '0
) (
  input  logic        clk_a, ce_a, oce_a, we_a, rst_a,
  input  logic [2:0]  cs_a,
  input  logic [13:0] ad_a,
  input  logic [35:0] di_a,
  output logic [35:0] do_a,
  input  logic        clk_b, ce_b, oce_b, we_b, rst_b,
  input  logic [2:0]  cs_b,
  input  logic [13:0] ad_b,
  input  logic [35:0] di_b,
  output logic [35:0] do_b
);
  // Settings are compared as bit vectors, because Icarus 13 aborts on a constant compare of
  // strings of unequal length
  function automatic logic [2:0] decode(input logic [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  function automatic int write_mode(input logic [127:0] text);
    if (text == "NORMAL") return 0;
    if (text == "WRITETHROUGH") return 1;
    if (text == "READBEFOREWRITE") return 2;
    return -1;
  endfunction

  function automatic bit legal(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  localparam logic [2:0] SELECT_A = decode(CSDECODE_A);
  localparam logic [2:0] SELECT_B = decode(CSDECODE_B);
  localparam int MODE_A = write_mode(WRITEMODE_A);
  localparam int MODE_B = write_mode(WRITEMODE_B);

  initial begin
    if (PSEUDO && (WIDTH_A != 36 || WIDTH_B != 36))
      $fatal(1, "EBR %m: a 36-bit port needs the other port at 36 bits");
    if (!PSEUDO && !(legal(WIDTH_A) && legal(WIDTH_B)))
      $fatal(1, "EBR %m: port widths %0d and %0d", WIDTH_A, WIDTH_B);
    if (MODE_A < 0 || MODE_B < 0) $fatal(1, "EBR %m: unknown write mode");
  end

  // 1,024 words of 18 bits; the 16,384 data bits of the narrow modes skip bits 8 and 17
  logic [17:0] memory [1024];
  initial for (int word = 0; word < 1024; word++) memory[word] = INIT[20 * word +: 18];

  function automatic int data_bit(input int index);
    return 18 * (index / 16) + (index % 16 < 8 ? index % 16 : index % 16 + 1);
  endfunction

  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [35:0] value = '0;
    int first;
    case (width)
      36: value = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
      18: value[17:0] = memory[address[13:4]];
      9:  value[8:0] = memory[address[13:4]][9 * address[3] +: 9];
      default: begin
        first = width_index(width, address);
        for (int j = 0; j < width; j++)
          value[j] = memory[data_bit(first + j) / 18][data_bit(first + j) % 18];
      end
    endcase
    return value;
  endfunction

  // ports A and B; a write lands after the reads of the same edge on either port

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int WIDTH = port == 0 ? WIDTH_A : WIDTH_B;
    localparam int MODE = port == 0 ? MODE_A : MODE_B;
    localparam bit OUTREG = port == 0 ? OUTREG_A : OUTREG_B;
    localparam logic [2:0] SELECT = port == 0 ? SELECT_A : SELECT_B;
    logic clk, ce, oce, we, rst;
    logic [2:0] cs;
    logic [13:0] address;
    logic [35:0] data;
    logic [35:0] latch = '0;
    logic [35:0] out_register = '0;
    assign {clk, ce, oce, we, rst, cs, address, data} = port == 0
      ? {clk_a, ce_a, oce_a, we_a, rst_a, cs_a, ad_a, di_a}
      : {clk_b, ce_b, oce_b, we_b, rst_b, cs_b, ad_b, di_b};

    task automatic access();
      logic [35:0] old, merged;
      int first;
      old = read_word(WIDTH, address);
      merged = old;
      if (we) begin
        case (WIDTH)
          36: begin
            for (int b = 0; b < 4; b++) if (address[b]) merged[9 * b +: 9] = data[9 * b +: 9];
            memory[{address[13:5], 1'b0}] <= merged[17:0];
            memory[{address[13:5], 1'b1}] <= merged[35:18];
          end
          18: begin
            for (int b = 0; b < 2; b++) if (address[b]) merged[9 * b +: 9] = data[9 * b +: 9];
            memory[address[13:4]] <= merged[17:0];
          end
          9: begin
            merged[8:0] = data[8:0];
            memory[address[13:4]][9 * address[3] +: 9] <= data[8:0];
          end
          default: begin
            merged = data;
            first = width_index(WIDTH, address);
            for (int j = 0; j < WIDTH; j++)
              memory[data_bit(first + j) / 18][data_bit(first + j) % 18] <= data[j];
          end
        endcase
      end
      if (!we || MODE == 2) latch <= old;
      else if (MODE == 1) latch <= merged;
    endtask

    if (ASYNC) begin : g_async
      always @(posedge clk or posedge rst)
        if (rst) latch <= '0;
        else if (ce && cs == SELECT) access();
      always @(posedge clk or posedge rst)
        if (rst) out_register <= '0;
        else if (oce) out_register <= latch;
    end else begin : g_sync
      always @(posedge clk)
        if (rst) latch <= '0;
        else if (ce && cs == SELECT) access();
      always @(posedge clk)
        if (rst) out_register <= '0;
        else if (oce) out_register <= latch;
    end
  end

  function automatic int width_index(input int width, input logic [13:0] address);
    return width * (int'(address) >> $clog2(width));
  endfunction

  assign do_a = OUTREG_A ? g_port[0].out_register : g_port[0].latch;
  assign do_b = OUTREG_B ? g_port[1].out_register : g_port[1].latch;
endmodule
