I/O timing
==========

Both high-speed interfaces run at one unit interval (UI) per tick: 1/491.52 MHz = 2034.5 ps.
The link arrives as 20 LVDS lanes with a forwarded 245.76 MHz clock, and the DAC bus leaves as
16 LVDS data pairs with a forwarded 245.76 MHz DCI. Both use double data rate on an edge clock
and 4:1 gearing to a 122.88 MHz fabric clock.

Every figure marked *assumed* below is an engineering estimate that the board, the transmitter
on the receive card or the DAC must meet or replace. Nothing here was measured.

Gearing and bit order
---------------------

================  =====================================================================
Port              Order on the wire
================  =====================================================================
``lane_bits[L]``  bit 3 is the earliest bit of the four, bit 0 the latest. The IDDRX2F
                  output Q0 (earliest) drives bit 3. Concatenating successive words
                  gives the lane in wire order, MSB first.
``dac_sample``    ``dac_sample[0]`` leaves first, then 1, 2 and 3. ``dac_sample[i]`` drives
                  ODDRX2F input Di of every data pair.
``dac_dci``       high during samples 0 and 2, low during 1 and 3, so each DCI edge
                  starts a sample and the rising edges start samples 0 and 2.
================  =====================================================================

The word boundary of the link is wherever the first edge clock edge after a restart falls, so
it moves from restart to restart. The link aligner removes it with its 0 to 3 bit shift.

The latencies of the gearing in the simulation models are given below. Lattice does not
document the internal pipeline of IDDRX2F and ODDRX2F, so these figures are *assumed* for the
silicon. The CLKDIVF model delays the divided clock by 100 ps, which is included.

=======  =========================================================  ============================
Path     From, to                                                   Latency
=======  =========================================================  ============================
Link     start of the earliest bit of a word at the pin, to the     8.5 UI + 100 ps
         clk_link edge that loads it into ``lane_bits``
DAC      clk_dac edge that presents ``dac_sample``, to the start    3 clk_dac cycles (12 ticks)
         of sample 0 at the pin                                     less 100 ps
=======  =========================================================  ============================

Link input budget
-----------------

The receive card is *assumed* to launch data on its clock edges and to forward a clock shifted
by half a UI, so each clock edge sits in the centre of a bit. At the FPGA the clock passes the
PCLK input, ECLKSYNCB and the bank 6 edge clock tree, while each lane passes DELAYF into
IDDRX2F. The difference between these two insertion delays is not in the Trellis timing
database. The per-lane delay taps absorb it, together with the static part of the skews below.

==========================================================  ========  ======================
Item                                                        ps        Basis
==========================================================  ========  ======================
Unit interval                                               2034.5    491.52 Mb/s
IDDRX2F setup plus hold at the register (365 + 55)          420       Trellis speed 7
                                                                      timing database
Transmitter skew, clock to any lane and lane to lane        300       *assumed*, +/-150
Board skew after length matching                            100       *assumed*, +/-50
Clock-to-data jitter, peak to peak                          150       *assumed*
Edge clock skew across bank 6 (rows 47 to 89)               100       *assumed*
Tap quantization, half a step either side                   25        *assumed* 25 ps step
Tap drift with temperature and voltage after setting        100       *assumed*
Total                                                       1195
Margin                                                      839.5     +/-420 around the
                                                                      sample point
==========================================================  ========  ======================

The budget holds with one tap value for all lanes. When the taps are set per lane from the
framing and CRC counts, the static part of the transmitter and board skews (at most 400 ps)
drops out, and the margin grows to at most 1239.5 ps.

DELAYF has 128 taps. With the *assumed* 25 ps step the range is 127 x 25 = 3175 ps, more than
one UI, so any fixed offset between the clock and data paths can be centred. The loader in
``link_io`` returns every lane to tap 0 with LOADN and then pulses MOVE upwards (DIRECTION
low) ``lane_tap[L]`` times. A load takes 516 clk_ctl cycles (8.4 us), and the lanes carry
glitches while it runs, so taps are loaded only while the link is out of frame or its errors
are being counted for training.

A tap that delays a lane by one UI or more moves the captured stream by one bit per whole UI
and adds one tick per whole UI to the latency from the pin. The testbench shows this at tap 81
(2025 ps). The pin-to-pin latency is counted from the pin, so the timebase must subtract the
whole UIs that each lane's tap adds.

DAC output budget
-----------------

All 17 ODDRX2F run from one edge clock, so DCI and data leave on the same edges and DCI is
edge-aligned with the data. The DAC is *assumed* to delay DCI internally by half a UI before
it samples. Without that, the board has to add the half UI (1017 ps) to the DCI trace.

==========================================================  ========  ======================
Item                                                        ps        Basis
==========================================================  ========  ======================
Unit interval                                               2034.5    491.52 MS/s
FPGA output skew, data against DCI (+/-160)                 320       data sheet GDDRX2
                                                                      transmit figure at
                                                                      400 MHz, *assumed* for
                                                                      speed 7 at 245.76 MHz
Edge clock skew between banks 2 and 3 through the bridge    100       *assumed*
Board skew after length matching                            100       *assumed*, +/-50
Duty-cycle error of the edge clock (odd samples)            100       *assumed*
CLKOP jitter at the pins, peak to peak                      100       *assumed*
DAC setup plus hold at its delayed DCI (150 + 150)          300       *assumed*
Total                                                       1020
Margin                                                      1014.5    +/-507 around the
                                                                      sample point
==========================================================  ========  ======================

The data sheet figure is the one that the High-Speed I/O Interface technical note quotes for
an aligned GDDRX2 transmit interface at 400 MHz (tDIA and tDIB of 0.16 ns). The speed 7 value at
this rate must replace it.

While the DAC gearing is held in reset, every data pair and DCI drive a steady low level, so the
DAC sees no DCI edges.

Clock trees
-----------

nextpnr gives every clock tree zero delay, so no routed report holds the skew between the
clocks of the local family. clk_ts, clk_dp and clk_ctl leave the PLL on primary clocks. clk_dac
passes ECLKBRIDGECS, ECLKSYNCB and CLKDIVF before it reaches its primary clock (Clocks, Edge
clock gearing), so its tree lags the others. The Trellis timing database has no entry for these
cells, and the figures below are *assumed* for the checks of the routed delays.

==================================================  ============  ==========================
Item                                                ps            Basis
==================================================  ============  ==========================
clk_dac lag behind clk_ts, clk_dp and clk_ctl       0 to 1500     *assumed*, up to 500 each
                                                                  for the bridge, the edge
                                                                  clock gate and the divider
Duty-cycle error of clk_ts (falling-edge samples)   100           *assumed*, as for the DAC
                                                                  edge clock
==================================================  ============  ==========================

The lag is taken as never negative, because the route from the divider into the primary clock
network is taken as equal to the route from the PLL. ``scripts/pnr_report.py`` subtracts the
most lag from the setup bound of every crossing launched on clk_dac. The clk_dac toggle capture
(Fixed latency, Measurement), the DAC FIFO store (Output section, DAC FIFO) and the read start
window (Fixed latency, Alignment) are also checked on their hold edge, the toggle capture with
the least lag and the other two with the most lag on their capture edge. No crossing gains room
from the lag, because its least value is zero. The
duty-cycle error enters the spread of the frame-start samplers (Fixed latency, Spread). Both
figures must be replaced by the vendor's when they are known.

Primitives in reset
-------------------

The board reset stops the PLL, so the pins must go low in reset without any clock edge
(Resets and clock-domain crossings, Board reset). The image relies on the behaviour below. The
simulation models in the testbench follow it.

=========  ==============================================================  ===================
Primitive  Behaviour in reset                                              Basis
=========  ==============================================================  ===================
ODDRX2F    RST high clears the gearbox asynchronously and holds Q low,     vendor simulation
           whatever SCLK and ECLK do                                       model, *assumed*
                                                                           for silicon
CLKDIVF    RST high forces CDIVX low asynchronously                        *assumed*
ECLKSYNCB  STOP takes effect on ECLKI edges only, so it does not act       *assumed*, not
           while the PLL is stopped                                        relied on
EHXPLLL    RST stops every output and drops LOCK. The level at which an    *assumed*, level
           output stops is not relied on                                   not relied on
=========  ==============================================================  ===================
