Resets and clock-domain crossings
=================================

Reset domains
-------------

Every clock domain has its own reset, asserted asynchronously and released synchronously to its
clock by a three-flop synchronizer. The link domain's synchronizer has two third flops with
the same input and the same asynchronous preset, so the two copies are equal in every cycle:
``rst_link`` for the receiver and a copy that drives only the slot FIFO's write side, so that
the placer can put it beside the FIFO and the reset's route across the link band ends at a
flip-flop and not in the FIFO's full flag compare. The floorplan keeps it in the link band only. The board reset (``rst_n``) and the PLL lock reset every domain. The RESET register holds one domain in reset alone. The supervisor in clk_ctl also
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

Board reset
~~~~~~~~~~~

``rst_n`` also resets the PLL, so every local clock stops while it is low, and no flop of the
image sees an edge until the PLL runs again. What must act during the board reset therefore
takes it asynchronously. ``rst_n`` and the PLL lock feed the asynchronous preset of every
domain's reset synchronizer. The supervisor's gearing controls (``eclk_stop`` and ``div_reset``
of both sides), the status pins and the SPI port take rst_ctl as an asynchronous reset.
``div_reset`` clears the ODDRX2F of every DAC pair and of DCI, the sample registers in front of
them and the DAC CLKDIVF. The DAC FIFO's read side takes its own copy of the clk_dac reset
asynchronously, so that it is cleared at once and reads nothing at the first clk_dac edge after
the restart. While ``rst_n`` is low the DAC pins, DCI, the status pins and MISO are therefore
low and both edge clocks are held. After ``rst_n`` rises the control domain stays in reset
until the PLL has locked, and the gearboxes then start as above.

The path from ``rst_n`` to the output pins passes the synchronizer's preset, the primary clock
buffer of rst_ctl and the asynchronous clears. It starts at a pin and has no clock, so ``rst_n``
is left unconstrained and the timing reader counts the path as not timed. The release of
rst_ctl is timed as a clk_ctl path into the reset inputs of these flops. The primitive
behaviour that this relies on is listed in I/O timing (Primitives in reset).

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
       configuration cleared. The slot FIFO read side accepts no read. Until the datapath's own
       commit takes effect, both cancellation stages run with a threshold of 0 and bank 0 in
       force. They still find peaks and take generators, and a taken peak adds its ``c * c`` to
       the cancellation energy. The reset leaves the taps of both banks, but a span in a bank
       that the builder has not written since the reset plays an all-zero pulse, as for a
       configuration with no enabled slot.
     - The DAC receives zeros. After the release of a RESET write the image requests a commit
       of the shadow registers by itself, and the output ramps up once the datapath is aligned
       and the gains are valid. In manual gain mode a commit that completes while the datapath runs holds
       the ramp-up for another 343 clk_dp cycles (Ramp hold below).
   * - DAC (clk_dac)
     - DAC FIFO emptied, the pins send zero, clip counters cleared. The samples in front of the
       output gearboxes are cleared with the divider and held at zero until the reset falls, so
       no sample from before the stop leaves when the clock starts again.
     - The datapath ramps the output down. After the release the timebase sets the DAC read
       start again from the last link alignment, and the output ramps up. A reset that takes
       hold after ``dp_start`` and before the first read start of an alignment keeps that
       alignment as well. So does an alignment made while the DAC domain is held, such as the
       one after a link reset that is released first, and the link stays up. The ramp closes
       while the read side waits for the restart and opens again after it (Fixed latency, DAC
       restart). After a timebase reset the timebase is armed only once clk_dac has locked, so
       with the DAC domain still held the receiver does not hunt before the DAC release, and
       the link comes up once after it.
   * - timebase (clk_ts)
     - Alignment lost. The timebase's clk_dp part is reset with it through a synchronizer; the
       datapath and DAC resets leave that part alone.
     - As a link recovery: the output ramps to zero, and after the release the timebase aligns
       on the next frame start, restarts the datapath at period 0 and the output ramps up.
   * - control (clk_ctl)
     - Registers return to their reset values, SPI transaction discarded.
     - Only the board reset and PLL lock reset this domain, and they reset every domain, also
       when the testbench forces the supervisor's board reset input alone. The shadow
       registers return to their reset values while the host writes them again, so the
       datapath makes no commit of its own. The timebase does not arm until the first commit
       after the reset has completed in clk_ctl. Until then the receiver does not hunt and the
       output stays at zero, and the first alignment takes the host's ``LATENCY_TARGET``. The
       image then aligns and ramps up on that commit's configuration, as at power-up.

Registers stay readable while a domain is held in reset. The clk_dp copies of the lane error
counts, the clip counts and the measured latency are cleared while their source domain is in
reset, and the control side answers every read-back with 0 while the datapath itself is in
reset. A link domain held in reset by the supervisor for a missing or disabled clock keeps its
lane error counts readable, and only a RESET write of the link domain clears them.

No port accepts a transfer while the logic behind it is in reset: the slot FIFO ignores writes
while the link domain is in reset and reads while the datapath is in reset, the DAC FIFO neither
reads nor writes while either of its sides is in reset, and the SPI port discards every bit
while the control domain is in reset. A DAC FIFO row is written once its lap tag is set. Its
sample flops have no reset and can take one write on the first clk_dp edge of the reset, but
the tags clear on that same edge, so no read returns it. The pulse builder's writes into the
tap RAMs are gated with the datapath reset itself, because the rows past the last tap are never
written and must read zero.

Settle wait after a datapath reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its reset the commit control in ``dp_control`` waits 31 clk_dp cycles before it starts
the commit of its own. In that time the commit toggle and the datapath settings (manual gain
mode among them) must have crossed from clk_ctl, or the first crossing of the toggle would be
taken for a request and the commit would start on stale settings. A crossing takes up to
three destination cycles (two synchronizer flops and the register behind them), and an
acknowledge back into clk_ctl up to three clk_ctl cycles.

After a RESET write of the datapath the request toggle has been held at 1 since the write, and
the settings bundle has a request in flight that its source sent while the destination was in
reset. Both arrive within three clk_dp cycles of the release. The testbench, which counts
falling edges from the last one in reset, sees them on the fourth.

The commit control takes the crossed toggle at the end of the wait as the request of its own
commit. After a RESET write it reads 1, so the datapath commits the shadow registers by itself.
After the board reset or a PLL lock it reads 0, and no commit starts until the host requests
one. The shadow tables are read across the clock boundary only while the control side refuses
writes to them, and after the board reset the control side knows of no pending commit.

After the board reset or a PLL lock the control domain can leave reset up to three clk_ctl
cycles after the datapath. Its first bundle request loads the reset value of the source
register, so the settings arrive with the second request:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - control domain leaves reset after the datapath
     - 3 clk_ctl cycles
   * - first load, crossing, acknowledge
     - 1 clk_ctl + 3 clk_dp + 3 clk_ctl cycles
   * - second load and crossing
     - 1 clk_ctl + 3 clk_dp cycles
   * - total
     - 8 x 16.28 ns + 6 x 12.21 ns = 203.5 ns, 17 clk_dp cycles

The wait of 31 cycles leaves 14 cycles of margin. The testbench checks at the end of every
wait that both have crossed (Top-level testbench, Reset monitor). In ``reset_commit`` and
``reset_datapath`` they had crossed 11 cycles after the board reset and 4 cycles after the
datapath reset.

Ramp hold after a commit
~~~~~~~~~~~~~~~~~~~~~~~~

A commit that completes while the datapath runs, such as the one after a datapath reset, keeps
``ramp_up_enable`` low for 343 clk_dp cycles. The first group that the ramp can open must be
computed from the new configuration only, with no filter history and no cancellation pulse left
from before. The count is the sum below, in clk_dp cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - the slot gain takes the new gains at the next period end
     - 11
   * - slot gain pipeline (``SLOT_GAIN_PIPE``)
     - 6
   * - filterbank, first bins of a period to its first composite sample (``FB_LATENCY``)
     - 48
   * - polyphase history: output frame ``k`` sums input frames ``k - 6`` to ``k``, so the first
       frame with new gains only starts six periods (two superframes) after the first new one
     - 64
   * - two cancellation stages (``PC_LATENCY`` each)
     - 120
   * - in each stage, a peak decided up to ``HB_AHEAD`` cycles after the last old sample starts
       a pulse that runs on for ``SPAN_FIRST_MIN + SPAN_CYCLES_MAX - 1`` cycles (5 + 32)
     - 74
   * - output halfband look-ahead (``HB_AHEAD``)
     - 5
   * - the ramp acts on the group that entered ``HB_LATENCY + 1`` cycles earlier
     - 15
   * - total
     - 343

The earlier count of 321 allowed seven periods of history and four periods for the pulses.
Against the sum above it was 22 cycles short in the worst case, and the testbench's check
found it 11 cycles short in ``reset_datapath`` with the count of commit 8ee9151. The testbench
checks every hold against the composite frames it observes (Top-level testbench, Reset
monitor). With 343 the first group that the ramp can open entered 11 cycles after the first
clean one in ``reset_datapath`` and ``reset_commit``. There the first clean frame left stage 2
239 cycles after the commit, against at most 249 by the sum.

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
     - arrivals at the rising-edge and falling-edge samplers within the spread limit (Fixed
       latency, Spread), each below two clk_ts periods (8.1 ns)
   * - clk_link
     - clk_dp (timebase)
     - lane 0 bit offset
     - held stable from before the toggle until the next alignment, read after the toggle has
       been seen
     - below one destination period (12.2 ns)
   * - clk_ts
     - clk_dp (timebase)
     - frame-start tick and flag, free count, lock levels, clk_dac parity, fire flags, restart
       acknowledge, ``LATENCY_TARGET``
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
   * - clk_ts
     - clk_dac (timebase)
     - read start window and rotation
     - plain registers on timed paths; the window rises one clk_ts cycle before the clk_dac
       edge that takes it and falls one cycle after, and the rotation is static from four
       clk_dp cycles before the level that arms the compare
     - one clk_ts period (4.07 ns)
   * - clk_dp (timebase)
     - clk_dac (timebase)
     - read gate ``read_open``, set with ``SCHEDULE`` and cleared at an abort
     - plain register on a timed path, no synchronizer; the next clk_dac edge lies 2 or 4 ticks
       after the clk_dp edge that launches it (Fixed latency, Crossings inside the timebase)
     - one clk_ts period (4.07 ns), checked at the ``rd_start`` and ``rotation`` registers
   * - clk_link
     - clk_dp
     - lane status, error counts, loss of framing
     - two-flop synchronizers for levels, toggle for events, request and acknowledge for counts
     - below one destination period (12.2 ns)
   * - forwarded clock
     - clk_dp
     - clock activity
     - divide-by-16 counter clocked by the forwarded clock ahead of ECLKSYNCB, outside
       the link reset, sampled by two flops
     - below one destination period (12.2 ns)
   * - clk_dp
     - clk_dac
     - DAC samples
     - see the output section
     - see the output section
   * - clk_ctl, clk_link
     - clk_dp (arming)
     - levels that gate the timebase arming: link enable, tap load busy, a commit completed
       since the board reset (clk_ctl), link up (clk_link); forwarded clock present and output
       ramp closed come from clk_dp itself
     - two-flop synchronizers; the timebase arms only after 31 clk_dp cycles in which all of
       them stayed in the arming state, and only while the timebase's clk_dp level
       ``dp_dac_phase_known`` is high (Fixed latency, DAC restart)
     - below one destination period (12.2 ns)
   * - clk_dp (arming)
     - clk_link
     - link open: the receiver may start hunting
     - two-flop synchronizer
     - below one destination period (8.1 ns)
   * - clk_dp, clk_dac
     - clk_ts
     - cycle boundaries
     - synchronous capture on a chosen clk_ts edge; the phases are fixed by the PLL and the
       gearbox start, so no synchronizer is used
     - one clk_ts period (4.07 ns), less the clk_dac lag for the clk_dac toggle, whose hold
       edge is checked as well (I/O timing, Clock trees)
   * - clk_ctl
     - clk_dp, clk_link, clk_dac, clk_ts
     - static settings
     - held copy with request and acknowledge toggles; the copy does not change while a request
       is in flight
     - below two destination periods
   * - clk_ctl
     - clk_dp
     - capture arm and trigger with the tap, source and depth
     - one request word with request and acknowledge toggles; the word holds still while a
       request is in flight, and a request that comes meanwhile is merged into the next word
     - below two destination periods
   * - clk_ctl
     - clk_dp
     - shadow configuration
     - quasi-static. The enables, bins, thresholds and the gain mode of the pending commit are
       flip-flops, and the targets and manual gains are LUT RAM with one asynchronous read port
       per reader. Shadow writes are refused
       while a commit is pending, and the datapath reads the values only between seeing the
       commit request and returning its acknowledge. A datapath reset clears the acknowledge
       toggle, so from a RESET write of the datapath until its release has been seen the
       control side holds its request toggle at 1, and from the release it keeps the commit
       pending until the datapath's own commit echoes that 1.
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
   * - clk_dp, clk_ts, clk_dac, clk_link
     - clk_ctl
     - STATUS levels and the ramp-down level of the alarm pin, and the fault flags of ERROR[7:4]
       (slot FIFO underflow and the datapath's faults from clk_dp, the DAC FIFO error from
       clk_dac, the slot FIFO overflow from clk_link)
     - two-flop synchronizers. Each fault flag is first stretched to eight cycles of its own
       clock, so that it spans two clk_ctl edges. The DAC FIFO flag and the overflow flag are
       taken only outside their domain's reset, because clk_dac and clk_link stop in it
     - below two destination periods (32.6 ns)
   * - pins
     - clk_ctl, clk_dp
     - SPI, ``rst_n``, PLL lock, ``trig_in``
     - two-flop synchronizers, reset synchronizers
     - not applicable (asynchronous inputs)
