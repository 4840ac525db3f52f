// Bank swap against a builder write
module tb_swap_write;
  import ifagg_pkg::*;
  import pc_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic [16:0]             threshold = 17'd100000;
  comp_t                   z_in [COMP_LANES];
  logic [COMP_LANES-1:0]   frame_start_in = '0;
  logic                    valid_in = 1'b0;
  logic                    bank_swap_in = 1'b0;
  comp_t                   z_out [COMP_LANES];
  logic [COMP_LANES-1:0]   frame_start_out;
  logic                    valid_out, bank_swap_out, energy_valid;
  logic [47:0]             energy;
  logic [1:0]              overflow;
  logic                    wr_en = 1'b0;
  logic [PULSE_ADDR_W-1:0] wr_addr = '0;
  logic [35:0]             wr_data = '0;
  int                      swap_offset;
  int                      wrong;

  always #5 clk = ~clk;

  pc_stage dut (.*);

  function automatic logic [35:0] word(input int sub_bank, input int address);
    case (sub_bank)
      0:       return dut.g_generator[0].u_generator.g_bank[0].u_ram.memory[address];
      1:       return dut.g_generator[0].u_generator.g_bank[1].u_ram.memory[address];
      default: return dut.g_generator[0].u_generator.g_bank[2].u_ram.memory[address];
    endcase
  endfunction

  initial begin
    for (int l = 0; l < COMP_LANES; l++) z_in[l] = '0;
    if (!$value$plusargs("offset=%d", swap_offset)) swap_offset = 1;
    $display("swap %0d cycles after the last of six builder writes", swap_offset);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // write taps 0 to 5, swapping in the last write's cycle for offset 0
    for (int j = 0; j < 6; j++) begin
      wr_en   = 1'b1;
      wr_addr = PULSE_ADDR_W'(j);
      wr_data = 36'(1000 + j);
      if (swap_offset == 0 && j == 5) bank_swap_in = 1'b1;
      @(negedge clk);
      bank_swap_in = 1'b0;
    end
    wr_en = 1'b0;

    // swap the given number of cycles after the last write
    for (int k = 1; k < swap_offset; k++) @(negedge clk);
    if (swap_offset > 0) begin
      bank_swap_in = 1'b1;
      @(negedge clk);
      bank_swap_in = 1'b0;
    end
    repeat (5) @(negedge clk);

    // find each tap: sub-bank j' mod 3, row j' / 3 + 1, phase j mod 2, j' = j / 2 (L = 0)
    wrong = 0;
    for (int j = 0; j < 6; j++) begin
      int sub_bank, row, found;
      sub_bank = (j / 2) % 3;
      row      = (j / 2) / 3 + 1;
      found    = -1;
      for (int bank = 0; bank < 2; bank++) begin
        logic [35:0] stored;
        stored = word(sub_bank, int'({1'(bank), 1'(j % 2), PULSE_ROW_W'(row)}));
        if (stored[17:0] == 18'(1000 + j) || stored[35:18] == 18'(1000 + j)) found = bank;
      end
      $display("tap %0d in bank %0d, bank in force %0d", j, found, dut.bank_now);
      if (found != int'(dut.bank_now)) wrong++;
    end
    $display("%0d taps outside the bank in force", wrong);
    $finish;
  end
endmodule
