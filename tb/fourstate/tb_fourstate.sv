// Four-state run of the image
`timescale 1ps / 1fs

module tb_fourstate;
  localparam real REF_PS = 1.0e6 / 122.88;
  localparam real TICK_PS = 1.0e6 / 491.52;
  localparam int  LANES = 20;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endfunction

  // pins and the image
  logic refclk = 1'b0;
  logic rst_n = 1'b1;
  logic trig_in = 1'b0;
  wire spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire [3:0] status;
  wire link_clk;
  wire [LANES-1:0] link_d;
  wire [15:0] dac_d;
  wire dac_dci;

  always #(REF_PS / 2.0) refclk = !refclk;

  ifagg_top u_dut (.*);

  spi_master u_host (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  link_driver #(.LANES(LANES)) u_link (
    .link_clk (link_clk),
    .link_d   (link_d)
  );

  // Watch the pins once their domain has left reset. A pin that is unknown when watching starts
  // and never changes is caught by the first look.
  bit     ctl_live = 1'b0;
  bit     dac_live = 1'b0;
  int     unknown_control = 0;
  int     unknown_dac_data = 0;
  int     unknown_resets = 0;
  real    first_unknown_ps = -1.0;
  string  first_unknown = "";

  // note an unknown value; kind 0 is a control pin, 1 the DAC data, 2 a domain reset
  function automatic void unknown(input string what, input int kind);
    int count;
    case (kind)
      0: begin
        unknown_control++;
        count = unknown_control;
      end
      1: begin
        unknown_dac_data++;
        count = unknown_dac_data;
      end
      default: begin
        unknown_resets++;
        count = unknown_resets;
      end
    endcase
    if (first_unknown_ps < 0.0) begin
      first_unknown_ps = $realtime;
      first_unknown = what;
    end
    if (count <= 5) $display("  [%.3f us] unknown %s", $realtime / 1.0e6, what);
  endfunction

  function automatic void look_control();
    if (!ctl_live) return;
    if ($isunknown(status)) unknown($sformatf("status %b", status), 0);
    if ($isunknown(spi_miso)) unknown("spi_miso", 0);
  endfunction

  function automatic void look_dac();
    if (!dac_live) return;
    if ($isunknown(dac_dci)) unknown("dac_dci", 0);
    if ($isunknown(dac_d)) unknown($sformatf("dac_d %h", dac_d), 1);
  endfunction

  function automatic void look_resets();
    if (!ctl_live) return;
    if ($isunknown(u_dut.rst_link) || $isunknown(u_dut.rst_dp) || $isunknown(u_dut.rst_dac)
        || $isunknown(u_dut.rst_ts) || $isunknown(u_dut.rst_ctl))
      unknown($sformatf("domain resets link, datapath, DAC, timebase, control %b%b%b%b%b",
                        u_dut.rst_link, u_dut.rst_dp, u_dut.rst_dac, u_dut.rst_ts, u_dut.rst_ctl),
              2);
  endfunction

  always @(status or spi_miso) look_control();
  always @(dac_dci or dac_d) look_dac();
  always @(u_dut.rst_link or u_dut.rst_dp or u_dut.rst_dac or u_dut.rst_ts or u_dut.rst_ctl)
    look_resets();

  // Start watching on the first clock edge after each reset falls
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(negedge u_dut.rst_ctl);
    @(posedge u_dut.clk_ctl);
    ctl_live = 1'b1;
    $display("[%.3f us] control domain out of reset, watching status, spi_miso and the resets",
             $realtime / 1.0e6);
    look_control();
    look_resets();
  end

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(negedge u_dut.rst_dac);
    @(posedge u_dut.clk_dac);
    dac_live = 1'b1;
    $display("[%.3f us] DAC domain out of reset, watching dac_dci and dac_d", $realtime / 1.0e6);
    look_dac();
  end

  // dump the image between two times given in us, to trace an unknown value
  initial begin
    real dump_from, dump_to;
    if ($value$plusargs("dump_from_us=%f", dump_from)) begin
      if (!$value$plusargs("dump_to_us=%f", dump_to)) dump_to = dump_from + 1.0;
      $dumpfile("fourstate.vcd");
      $dumpvars(0, u_dut);
      $dumpoff;
      #(dump_from * 1.0e6);
      $dumpon;
      #((dump_to - dump_from) * 1.0e6);
      $dumpoff;
    end
  end

  // report progress every 10 us; Icarus holds its output in a buffer otherwise
  initial forever begin
    #(10.0e6);
    $display("[%.0f us] status %b, rst_ctl %b, rst_dac %b, link cycle %0d", $realtime / 1.0e6,
             status, u_dut.rst_ctl, u_dut.rst_dac, u_link.current_cycle);
    $fflush();
  end

  // run the register script: w address data, c address control (commit and wait)
  task automatic configure(input string path);
    int fd, code, writes, polls;
    string op;
    int address, data;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    writes = 0;
    forever begin
      code = $fscanf(fd, "%s %h %h", op, address, data);
      if (code != 3) break;
      if (op == "w") begin
        u_host.write(address[14:0], data);
        writes++;
      end else if (op == "c") begin
        u_host.write(address[14:0], data | 32'h1);
        polls = 0;
        do begin
          u_host.read(address[14:0], value);
          polls++;
          if (polls % 10 == 0) $display("[%.0f us] CONTROL reads %h after %0d polls",
                                        $realtime / 1.0e6, value, polls);
        end while (value[0] !== 1'b0 && polls < 60);
        check(value[0] === 1'b0, $sformatf("commit after %0d writes completes, CONTROL[0] %b",
                                           writes, value[0]));
      end else begin
        $fatal(1, "spi script: unknown operation %s", op);
      end
    end
    $fclose(fd);
  endtask

  string  spi_path, link_path;
  int     link_cycles, preroll_ticks;
  real    tail_us;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("spi=%s", spi_path) || !$value$plusargs("link=%s", link_path)
        || !$value$plusargs("link_cycles=%d", link_cycles)
        || !$value$plusargs("preroll=%d", preroll_ticks))
      $fatal(1, "plusargs +spi, +link, +link_cycles and +preroll are needed");
    if (!$value$plusargs("tail_us=%f", tail_us)) tail_us = 20.0;
    u_link.load(link_path, link_cycles);
    u_link.preroll_ticks = preroll_ticks;

    // Pull rst_n low just after time 0. A reset already low at time 0 gives the asynchronous
    // reset synchronizers no edge, and the link's one has no clock to take it before the link
    // starts, so it would stay unknown in simulation though the silicon holds it set.
    #1;
    rst_n = 1'b0;
    #(1.0e6);
    rst_n = 1'b1;
    fork
      wait (status[0] === 1'b1);
      #(50.0e6);
    join_any
    check(status[0] === 1'b1, "PLL lock within 50 us of rst_n");

    // configuration, then the link
    wait (ctl_live);
    u_host.read(15'h0000, value);
    check(value === 32'h1FA90001, $sformatf("ID reads %h", value));
    configure(spi_path);
    $display("[%.3f us] link starts, tick 0 after the pre-roll", $realtime / 1.0e6);
    fork
      u_link.run($realtime + real'(preroll_ticks) * TICK_PS);
    join_none
    wait (u_link.finished);
    #(tail_us * 1.0e6);

    // read back while the datapath runs
    u_host.read(15'h0001, value);
    $display("  STATUS reads %h", value);
    check(!$isunknown(value), "STATUS register reads back without unknown bits");
    u_host.read(15'h0308, value);
    $display("  FRAMING_LOSSES reads %h", value);
    check(value === 32'd0, "FRAMING_LOSSES reads 0 without unknown bits");

    check(ctl_live && dac_live, "the control and DAC domains left reset");
    check(unknown_control == 0,
          $sformatf("no unknown value on status, spi_miso or dac_dci after reset (%0d seen)",
                    unknown_control));
    check(unknown_resets == 0,
          $sformatf("no unknown domain reset after the control reset (%0d seen)", unknown_resets));
    check(unknown_dac_data == 0,
          $sformatf("no unknown value on dac_d after the DAC reset (%0d seen)", unknown_dac_data));
    if (first_unknown_ps >= 0.0)
      $display("  first unknown value: %s at %.3f us", first_unknown, first_unknown_ps / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
