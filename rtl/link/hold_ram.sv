// Frame hold RAM, 256 rows in one EBR with its output register

module hold_ram #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             write,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [7:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

`ifdef SYNTHESIS
  // Instantiate the EBR so that its output register is used. Without it the read data leaves
  // the block 5 ns after the clock, which alone fills a 165 MHz cycle.
  logic [35:0] data;
  logic [35:0] out;

  assign data      = 36'(write_data);
  assign read_data = out[WIDTH-1:0];

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .GSR          ("DISABLED")
  ) u_ebr (
      .DI35(data[35]), .DI34(data[34]), .DI33(data[33]), .DI32(data[32]), .DI31(data[31]),
      .DI30(data[30]), .DI29(data[29]), .DI28(data[28]), .DI27(data[27]), .DI26(data[26]),
      .DI25(data[25]), .DI24(data[24]), .DI23(data[23]), .DI22(data[22]), .DI21(data[21]),
      .DI20(data[20]), .DI19(data[19]), .DI18(data[18]), .DI17(data[17]), .DI16(data[16]),
      .DI15(data[15]), .DI14(data[14]), .DI13(data[13]), .DI12(data[12]), .DI11(data[11]),
      .DI10(data[10]), .DI9(data[9]), .DI8(data[8]), .DI7(data[7]), .DI6(data[6]),
      .DI5(data[5]), .DI4(data[4]), .DI3(data[3]), .DI2(data[2]), .DI1(data[1]), .DI0(data[0]),
      .ADW8(1'b0), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]),
      .ADW4(write_address[4]), .ADW3(write_address[3]), .ADW2(write_address[2]),
      .ADW1(write_address[1]), .ADW0(write_address[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
      .CEW(write), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(1'b0), .ADR12(read_address[7]), .ADR11(read_address[6]), .ADR10(read_address[5]),
      .ADR9(read_address[4]), .ADR8(read_address[3]), .ADR7(read_address[2]),
      .ADR6(read_address[1]), .ADR5(read_address[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0),
      .ADR1(1'b0), .ADR0(1'b0),
      .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
      .DO35(out[35]), .DO34(out[34]), .DO33(out[33]), .DO32(out[32]),
      .DO31(out[31]), .DO30(out[30]), .DO29(out[29]), .DO28(out[28]),
      .DO27(out[27]), .DO26(out[26]), .DO25(out[25]), .DO24(out[24]),
      .DO23(out[23]), .DO22(out[22]), .DO21(out[21]), .DO20(out[20]),
      .DO19(out[19]), .DO18(out[18]), .DO17(out[17]), .DO16(out[16]),
      .DO15(out[15]), .DO14(out[14]), .DO13(out[13]), .DO12(out[12]),
      .DO11(out[11]), .DO10(out[10]), .DO9(out[9]), .DO8(out[8]),
      .DO7(out[7]), .DO6(out[6]), .DO5(out[5]), .DO4(out[4]),
      .DO3(out[3]), .DO2(out[2]), .DO1(out[1]), .DO0(out[0])
  );
`else
  // two-cycle read, as the EBR with its output register
  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] latch;

  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_data;
    latch     <= memory[read_address];
    read_data <= latch;
  end
`endif

endmodule
