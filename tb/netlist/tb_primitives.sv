// Netlist model check of the block RAM and multiplier uses
`timescale 1ps / 1fs

module tb_primitives;
  localparam int CYCLES = 20000;

  logic               clk = 1'b0;
  logic               clk_read = 1'b0;
  logic               rst = 1'b1;
  logic [8:0]         address;
  logic [7:0]         table_address;
  logic [12:0]        row;
  logic               write;
  logic [107:0]       data;
  logic signed [17:0] a, b;
  logic [16:0]        c;

  // outputs of the RTL and of the netlist, in port order
  logic [107:0] delay_out [2];
  logic [17:0]  coefficient_out [2];
  logic [17:0]  coefficient_reset_out [2];
  logic [35:0]  phasor_out [2];
  logic [1:0]   slice_out [2];
  logic [5:0]   flag_out [2];
  logic [35:0]  hold_out [2];
  logic [35:0]  registered_product [2];
  logic [35:0]  signed_product [2];
  logic [33:0]  unsigned_product [2];

  primitive_modes u_rtl (
    .clk, .clk_read, .rst, .address, .table_address, .row, .write, .data, .a, .b, .c,
    .delay_out (delay_out[0]), .coefficient_out (coefficient_out[0]),
    .coefficient_reset_out (coefficient_reset_out[0]), .phasor_out (phasor_out[0]),
    .slice_out (slice_out[0]), .flag_out (flag_out[0]), .hold_out (hold_out[0]),
    .registered_product (registered_product[0]), .signed_product (signed_product[0]),
    .unsigned_product (unsigned_product[0])
  );

  primitive_modes_netlist u_netlist (
    .clk, .clk_read, .rst, .address, .table_address, .row, .write, .data, .a, .b, .c,
    .delay_out (delay_out[1]), .coefficient_out (coefficient_out[1]),
    .coefficient_reset_out (coefficient_reset_out[1]), .phasor_out (phasor_out[1]),
    .slice_out (slice_out[1]), .flag_out (flag_out[1]), .hold_out (hold_out[1]),
    .registered_product (registered_product[1]), .signed_product (signed_product[1]),
    .unsigned_product (unsigned_product[1])
  );

  // two unrelated clocks
  always #5000 clk = !clk;
  always #3700 clk_read = !clk_read;

  int mismatches [10] = '{default: 0};
  string names [10] = '{"delay line", "coefficient table", "coefficient table with reset",
                        "phasor table", "capture slice", "frame hold RAM",
                        "MULT18X18D with registers", "signed product", "unsigned product",
                        "slot FIFO flags"};

  // compare between the edges, once both have settled
  always @(negedge clk) if (!rst) begin
    if (delay_out[0] !== delay_out[1]) mismatches[0]++;
    if (coefficient_out[0] !== coefficient_out[1]) mismatches[1]++;
    if (coefficient_reset_out[0] !== coefficient_reset_out[1]) mismatches[2]++;
    if (phasor_out[0] !== phasor_out[1]) mismatches[3]++;
    if (hold_out[0] !== hold_out[1]) mismatches[5]++;
    if (registered_product[0] !== registered_product[1]) mismatches[6]++;
    if (signed_product[0] !== signed_product[1]) mismatches[7]++;
    if (unsigned_product[0] !== unsigned_product[1]) mismatches[8]++;
  end

  always @(negedge clk_read) if (!rst && slice_out[0] !== slice_out[1]) mismatches[4]++;
  always @(negedge clk_read) if (!rst && flag_out[0] !== flag_out[1]) mismatches[9]++;

  // random stimulus, with a reset now and then
  initial begin
    int passed, failed;
    {address, table_address, row, write, data, a, b, c} = '0;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1000;
      rst = cycle % 5000 < 3;
      address = 9'($urandom);
      table_address = 8'($urandom);
      row = 13'($urandom);
      write = $urandom % 4 != 0;
      data = {$urandom, $urandom, $urandom, $urandom};
      a = 18'($urandom);
      b = 18'($urandom);
      c = 17'($urandom);
      if (cycle % 5000 == 0) $display("cycle %0d of %0d", cycle, CYCLES);
    end
    passed = 0;
    failed = 0;
    foreach (names[index]) begin
      if (mismatches[index] == 0) begin
        passed++;
        $display("  pass: %s, netlist equals RTL over %0d cycles", names[index], CYCLES);
      end else begin
        failed++;
        $display("  FAIL: %s, %0d cycles differ", names[index], mismatches[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
