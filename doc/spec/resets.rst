Resets and clock-domain crossings
=================================

Reset domains
-------------

Every clock domain has its own reset, asserted asynchronously and released synchronously to its
clock by a three-flop synchronizer. The board reset (``rst_n``) and the PLL lock reset every
domain. The RESET register holds one domain in reset alone. The supervisor in clk_ctl also
holds the link domain in reset while the link clock is absent or the link is disabled, and
restarts both gearboxes with the sequence below.

Gearbox start
~~~~~~~~~~~~~

The edge clock of each side is started the same way, one step every 16 clk_ctl cycles:

1. ECLKSYNCB stopped and CLKDIVF in reset.
2. CLKDIVF released while the edge clock is still stopped.
3. ECLKSYNCB started. The divider's first edge then follows the first edge clock edge, so its
   phase against the other PLL outputs is the same after every start.
4. The domain's logic reset released.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain held in reset
     - Effect inside the domain
     - Effect on the other domains
   * - link (clk_link)
     - Lane aligners, frame buffers and counters cleared. The slot FIFO accepts no write.
     - The datapath sees loss of framing: the output ramps to zero and the gains, sums and
       feedback hold. After the release every lane hunts from scratch and the output returns
       as after any link recovery.
   * - datapath (clk_dp)
     - Gains cleared to zero, filter histories and delay lines flushed, ramp at zero, committed
       configuration cleared. The slot FIFO read side accepts no read.
     - The DAC receives zeros. After the release the image requests a commit of the shadow
       registers by itself, and the output ramps up once the datapath is aligned and the gains
       are valid. A commit that completes while the datapath runs holds the ramp-up for
       another 321 clk_dp cycles, until the samples with the new gains and the filter
       histories behind them have reached the output chain.
   * - DAC (clk_dac)
     - DAC FIFO emptied, the pins send zero, clip counters cleared. The samples in front of the
       output gearboxes are cleared with the divider and held at zero until the reset falls, so
       no sample from before the stop leaves when the clock starts again.
     - The datapath ramps the output down. After the release the timebase sets the DAC read
       start again from the last link alignment, and the output ramps up.
   * - timebase (clk_ts)
     - Alignment lost. The timebase's clk_dp part is reset with it through a synchronizer; the
       datapath and DAC resets leave that part alone.
     - As a link recovery: the output ramps to zero, and after the release the timebase aligns
       on the next frame start, restarts the datapath at period 0 and the output ramps up.
   * - control (clk_ctl)
     - Registers return to their reset values, SPI transaction discarded.
     - Only the board reset and PLL lock reset this domain, and they reset every domain.

Registers stay readable while a domain is held in reset. The clk_dp copies of the lane error
counts, the clip counts and the measured latency are cleared while their source domain is in
reset, and the control side answers every read-back with 0 while the datapath itself is in
reset. A link domain held in reset by the supervisor for a missing or disabled clock keeps its
lane error counts readable, and only a RESET write of the link domain clears them.

No port accepts a transfer while the logic behind it is in reset: the slot FIFO ignores writes
while the link domain is in reset and reads while the datapath is in reset, the DAC FIFO neither
reads nor writes while either of its sides is in reset, and the SPI port discards every bit
while the control domain is in reset.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Carries
     - Method
     - Bound on the routed delay
   * - clk_link
     - clk_dp
     - slot words with period start and bad flag
     - dual-clock FIFO in EBR, Gray pointers through two-flop synchronizers
     - pointer bit skew below one source period (8.1 ns)
   * - clk_link
     - clk_ts
     - lane 0 frame-start toggle
     - toggle sampled on both edges of clk_ts; this is the only asynchronous measurement of the
       latency scheme
     - toggle source to first sampling flop below one tick (2.03 ns) of spread between the
       rising-edge and falling-edge samplers
   * - clk_link
     - clk_dp (timebase)
     - lane 0 bit offset
     - held stable from before the toggle until the next alignment, read after the toggle has
       been seen
     - below one destination period (12.2 ns)
   * - clk_ts
     - clk_dp (timebase)
     - frame-start tick and flag, free count, lock levels, clk_dac parity, fire flags, restart
       acknowledge, ``align_request``, ``LATENCY_TARGET``
     - plain registers on timed paths; the tick and its flag change on one clk_ts edge and are
       held for a frame, and the tick is used a clk_dp cycle after its flag
     - one clk_ts period (4.07 ns)
   * - clk_dp (timebase)
     - clk_ts
     - alignment levels and status; match values and rotation; drift and measured latency
     - two-flop synchronizers for the levels; the match values and the rotation are static
       from four clk_dp cycles before the level that arms the compare; a request and
       acknowledge bundle for drift and latency
     - below two clk_ts periods (8.1 ns)
   * - clk_link
     - clk_dp
     - lane status, error counts, loss of framing
     - two-flop synchronizers for levels, toggle for events, request and acknowledge for counts
     - below one destination period (12.2 ns)
   * - forwarded clock
     - clk_dp
     - clock activity
     - divide-by-4 toggle counter clocked by the forwarded clock ahead of ECLKSYNCB, outside
       the link reset, sampled by two flops
     - below one destination period (12.2 ns)
   * - clk_dp
     - clk_dac
     - DAC samples
     - see the output section
     - see the output section
   * - clk_ctl, clk_link, clk_dp
     - clk_ts
     - levels that gate the timebase arming: link enable, tap load busy (clk_ctl), link up
       (clk_link), forwarded clock present and output ramp closed (clk_dp)
     - two-flop synchronizers; the timebase arms only after 63 clk_ts cycles in which all of them
       stayed in the arming state
     - below two clk_ts periods (8.1 ns)
   * - clk_ts
     - clk_dp
     - measured latency, for the read-back
     - held copy with request and acknowledge toggles
     - below two destination periods (24.4 ns); the place and route report holds it to one
       clk_ts period, the bound of the dp_start capture, because nextpnr reports one path per
       pair of clocks, so the bundle stays inside the timebase box
   * - clk_ts
     - clk_link
     - link open: the receiver may start hunting
     - two-flop synchronizer
     - below one destination period (8.1 ns)
   * - clk_dp, clk_dac
     - clk_ts
     - cycle boundaries
     - synchronous capture on a chosen clk_ts edge; the phases are fixed by the PLL and the
       gearbox start, so no synchronizer is used
     - checked as a timed path from the routed delays
   * - clk_ctl
     - clk_dp, clk_link, clk_dac, clk_ts
     - static settings
     - held copy with request and acknowledge toggles; the copy does not change while a request
       is in flight
     - below two destination periods
   * - clk_ctl
     - clk_dp
     - shadow configuration
     - quasi-static. The enables, bins and thresholds are flip-flops, and the targets and manual
       gains are LUT RAM with one asynchronous read port per reader. Shadow writes are refused
       while a commit is pending, and the datapath reads the values only between seeing the
       commit request and returning its acknowledge. The commit that a datapath reset starts by
       itself has no request, so a write during it is not refused.
     - below two clk_dp periods (24.4 ns)
   * - clk_dp
     - clk_ctl
     - read-back of gains, powers and statistics
     - request and response bundles
     - below two destination periods
   * - clk_dp
     - clk_ctl
     - capture data
     - dual-clock EBR; the read side reads rows whose write has completed
     - none needed (RAM ports)
   * - clk_dac
     - clk_dp
     - clip counts
     - request and response bundle
     - below two clk_dp periods
   * - pins
     - clk_ctl, clk_dp
     - SPI, ``rst_n``, PLL lock, ``trig_in``
     - two-flop synchronizers, reset synchronizers
     - not applicable (asynchronous inputs)
