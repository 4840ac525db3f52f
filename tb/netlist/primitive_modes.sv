// Block RAM and multiplier uses of the image, for the netlist model check

// Each block follows a use in the image: the cancellation stage's delay line, the polyphase
// coefficient table with its reset read, the pulse builder's phasor table, a capture slice on
// two clocks, the slot FIFO's flags, the frame hold RAM, the filterbank multiplier and inferred
// multipliers.
module primitive_modes (
  input  logic               clk,
  input  logic               clk_read,
  input  logic               rst,
  input  logic [8:0]         address,
  input  logic [7:0]         table_address,
  input  logic [12:0]        row,
  input  logic               write,
  input  logic [107:0]       data,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  input  logic [16:0]        c,
  output logic [107:0]       delay_out,
  output logic [17:0]        coefficient_out,
  output logic [17:0]        coefficient_reset_out,
  output logic [35:0]        phasor_out,
  output logic [1:0]         slice_out,
  output logic [5:0]         flag_out,
  output logic [35:0]        hold_out,
  output logic signed [35:0] registered_product,
  output logic signed [35:0] signed_product,
  output logic [33:0]        unsigned_product
);
  // delay line, read 5 words behind the write
  logic [107:0] delay_ram [512];
  logic [8:0]   delay_write;

  initial for (int i = 0; i < 512; i++) delay_ram[i] = '0;

  always_ff @(posedge clk) begin
    if (rst) delay_write <= '0;
    else     delay_write <= delay_write + 1'b1;
    delay_ram[delay_write] <= data;
    delay_out <= delay_ram[delay_write - 9'd5];
  end

  // coefficient table with two reads, one of them held at zero in reset
  (* ram_style = "block" *) logic [17:0] coefficient_rom [256];

  initial for (int i = 0; i < 256; i++) coefficient_rom[i] = 18'(i * 1103 + 7 * i * i);

  always_ff @(posedge clk) begin
    coefficient_out <= coefficient_rom[table_address];
    if (rst) coefficient_reset_out <= '0;
    else     coefficient_reset_out <= coefficient_rom[~table_address];
  end

  // phasor table of 36-bit words
  logic [35:0] phasor_rom [128];

  initial for (int i = 0; i < 128; i++) phasor_rom[i] = {18'(i * 40503), 18'(~(i * 9973))};

  always_ff @(posedge clk) phasor_out <= phasor_rom[table_address[6:0]];

  // capture slice, written on one clock and read on the other
  logic [1:0] slice [8192];

  always_ff @(posedge clk) if (write) slice[row] <= data[1:0];
  always_ff @(posedge clk_read) slice_out <= slice[~row];

  // slot FIFO flags, written on one clock and read with an enable on the other
  (* ram_style = "block" *) logic [5:0] flag_ram [512];

  always_ff @(posedge clk) if (write) flag_ram[address] <= data[5:0];
  always_ff @(posedge clk_read) if (row[0]) flag_out <= flag_ram[~address];

  // frame hold RAM and filterbank multiplier, primitives in synthesis
  hold_ram #(.WIDTH(36)) u_hold (
    .clk           (clk),
    .write         (write),
    .write_address (address[7:0]),
    .write_data    (data[35:0]),
    .read_address  (table_address),
    .read_data     (hold_out)
  );

  fb_multiplier u_multiplier (
    .clk_dp (clk),
    .a      (a),
    .b      (b),
    .p      (registered_product)
  );

  // inferred multipliers, signed and unsigned
  always_ff @(posedge clk) begin
    signed_product   <= a * b;
    unsigned_product <= c * 17'(data[16:0]);
  end
endmodule
