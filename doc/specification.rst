Uplink IF aggregator specification
==================================

The image takes up to 52 slot streams from the receive card's LVDS link, sets each slot's gain
from its own power detector, combines the slots in a 64-channel polyphase synthesis filterbank,
cancels composite peaks with pulses held in RAM, and drives a real IF at 491.52 MS/s into a
16-bit LVDS DAC. Release 1 enables 48 slots, and release 2.0, the field upgrade, enables all 52
with the same pins, clocks and floorplan. The device is an LFE5U-85F, speed grade 7, in the CABGA554 package.

Data moves through two clock families. The link family is driven by the receive card's forwarded
clock, and the local family (datapath, DAC, control and timebase) comes from one on-chip PLL fed
by the board reference. The two families share a reference far upstream, so their frequencies
are equal on average while their phase drifts. A tick is one DAC sample period (1/491.52 MHz),
which is also one link bit period, and every latency figure is given in ticks.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Rate at its output
   * - Link receiver, deskew, framing, CRC
     - clk_link 122.88 MHz
     - 52 slot samples per 130.2 ns
   * - Slot FIFO
     - clk_link to clk_dp
     - same
   * - Slot power detector and gain (3)
     - clk_dp 81.92 MHz
     - 2 slot samples per cycle per unit
   * - Frame assembler and slot map
     - clk_dp
     - 8 bins per cycle
   * - 64-point IFFT
     - clk_dp
     - 8 points per cycle, 3 frames per 32 cycles
   * - Polyphase filter (3)
     - clk_dp
     - 1 composite sample per cycle per unit
   * - Peak cancellation stage (2)
     - clk_dp
     - 3 composite samples per cycle, checked as 6 output samples
   * - Pulse builder and gain feedback
     - clk_dp
     - background
   * - Interpolator, upconverter, output ramp
     - clk_dp
     - 6 real samples per cycle
   * - DAC transmitter, clip counters
     - clk_dac 122.88 MHz, eclk_dac 245.76 MHz
     - 4 samples per cycle per pair
   * - Timebase and latency alignment
     - clk_ts 245.76 MHz
     - ticks of 2.0345 ns
   * - Registers, SPI, supervisor, capture
     - clk_ctl 61.44 MHz
     -

.. include:: spec/structure.rst
.. include:: spec/link_format.rst
.. include:: spec/link.rst
.. include:: spec/datapath.rst
.. include:: spec/gain.rst
.. include:: spec/agc.rst
.. include:: spec/filterbank.rst
.. include:: spec/dsp_design.rst
.. include:: spec/pc.rst
.. include:: spec/output.rst
.. include:: spec/latency.rst
.. include:: spec/clocks.rst
.. include:: spec/resets.rst
.. include:: spec/pins.rst
.. include:: spec/io_timing.rst
.. include:: spec/timing.rst
.. include:: spec/vectors.rst
.. include:: spec/testbench.rst
