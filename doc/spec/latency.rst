Fixed latency
=============

The pin-to-pin latency runs from the first bit of lane frame 0 at the input pins to DAC sample
``m = 223`` at the output pins, which is the centre of the impulse response of period 0. The
timebase (``timebase``) makes it equal to ``LATENCY_TARGET`` ticks after every reset and every
link recovery, to one tick. A tick is one DAC sample and one link bit, 1/491.52 MHz = 2.0345 ns.

The timebase has two clock domains. clk_ts (245.76 MHz, both edges) keeps only what must run at
tick rate: the free count, the frame-start samplers, the clk_dp and clk_dac phase trackers, the
restart phase ring and the start windows, which fire from a compare of the free count with a
static value. The offset arithmetic, the target check, the alignment state, the schedule, the
drift measurement and the measured latency run on clk_dp (81.92 MHz). clk_dp comes from the
same PLL and runs through a reset of any single domain. clk_dac would not do, because a DAC
domain reset stops it together with its edge clock. The clk_ts logic takes the timebase reset
through five local copies (count, frame start, phase trackers, windows, restart phase ring), a
cycle after the reset synchronizer, so that the reset's route is not in series with its LSR
logic. The late count, the count's copy for the compares, has no reset. It differs from the
count only in the first cycle after a reset, while the windows' copy holds every compare quiet.

Measurement
-----------

The only asynchronous measurement is the frame-start toggle of lane 0, which the link receiver
flips at a fixed point of every lane frame it writes into the slot FIFO. The timebase samples
it on both edges of clk_ts, through two flip-flops on each edge, and numbers the samples in
ticks: the rising clk_ts edge after which the free count reads ``c`` is tick ``2c``, and the
falling edge after it is tick ``2c + 1``. The first sample that shows the new level gives the
tick ``t_fs`` of the frame start, which clk_ts holds until the next frame start together with a
flag that flips with it. An edge close to a sampling point may resolve either way, which moves
``t_fs`` by one tick and never more, because only one of the two samplers can be close to it.
The routes from the toggle to the rising-edge and the falling-edge sampler must be nearly equal
(Spread below).

The link's bit offset (0 to 3) of lane 0 and the whole UIs that lane 0's input delay tap adds
(``delay_ui``, from the tap in force and not from a LANE_DELAY value that waits for the next
link restart) are quasi-static: the link sets them before the toggle runs and holds them while
in frame, and the timebase reads them into clk_dp through plain registers. The first bit of the
frame then reached the pins at::

    T0 = t_fs - LINK_FS_TICKS + bit_offset - delay_ui

``LINK_FS_TICKS`` is the link's fixed delay from the first bit of the lane 0 word that holds the
frame start, at the pin, to the toggle at the samplers. When the receiver flips the toggle as
it releases a held frame, this delay includes the frame of hold. The receiver flips it at lane
0's own decision point, 63.5 ticks less the bit offset after the first bit (Link receiver), and
the clk_link tree and the samplers add about 0.03 tick in the simulation models, so the image
uses 64 ticks.

The phases of clk_dp and clk_dac against clk_ts are fixed by construction (Clocks, Divider
phase) and are read, never measured. A toggle in each domain flips on every clock edge, and one
clk_ts flip-flop captures it on the next clk_ts edge. That path is timed: launch on a clk_dp or
clk_dac edge that lies on a clk_ts rising edge, capture one clk_ts period (4.07 ns) later. The
clk_dac tree lags clk_ts (I/O timing, Clock trees). With that lag added, the clk_dac toggle
must reach its sampler later than the hold time after the clk_ts edge that falls on its launch
edge, and earlier than the setup time before the next clk_ts edge. The timebase must not put a
synchronizer on it, because a second quantized event would let the
latency differ by two ticks from one reset to the next. From the captured toggles it keeps the
distance to the next clk_dp edge (modulo 3 clk_ts cycles) and to the next clk_dac edge
(modulo 2). Each distance locks after four changes in the right place, and any miss while
locked unlocks it. The clk_dp side takes a drop of the lock as a slip. A lock takes eight or
more clk_ts cycles to return, so a clk_dp sample every three clk_ts cycles sees every drop.

Spread
------

The sampling of the toggle places ``T0`` within one tick of the true first bit. With the
route of the toggle adding ``r`` ticks to the receiver's 63.5, ``T0`` lies between ``r - 0.5``
and ``r + 0.5`` ticks after the first bit, evenly over the link phase, and the latency at the
pins spreads the same way around ``L``. In the simulation models ``r`` is about 0.03, so the
latency lies between ``L - 0.47`` and ``L + 0.53`` ticks. The top-level testbench assigns each
pin sample to the nearest link tick and reads ``L + 1`` whenever an alignment falls in the last
0.03 tick of that range. The first alignment of ``latency_sweep`` (``T0`` 0.53 tick late) and
the third of ``resets`` (0.51 tick late) read 2,301 ticks, every other alignment of the cases
reads 2,300. This is the one tick that the requirement allows and no second quantized event.
The clk_dp and clk_dac phases add nothing to it: ``tb_timebase`` finds at most one tick between
four resets at one link phase, over 64 link phases and three placements of the clk_dp and
clk_dac edges.

The two samplers see the toggle at different times when their routes differ. If it reaches the
falling-edge sampler ``s`` ticks later than the rising-edge sampler (``s`` can be negative), the
falling-edge samples act ``s`` ticks early. Successive samples then lie ``1 - s`` and ``1 + s``
ticks apart, and ``T0`` falls in a window of ``1 + |s|`` ticks. A duty-cycle error ``d`` of
clk_ts moves the falling-edge samples in the same way. The requirement lets two resets differ
by one DAC sample, and the sampling alone takes that sample, so all of ``|s| + |d|`` is an
excess over it. Counted in whole DAC samples, the latency then takes a third value for a share
``(|s| + |d|) / 2`` of the possible toggle routes ``r``, and ``r`` in silicon depends on clock
insertion delays that no routed report gives. The image allows 0.1 tick (203 ps) for
``|s| + |d|``. The window then stays within 1.1 ticks, and at most one route in twenty gives a
third value. With the *assumed* duty-cycle error of 100 ps (I/O timing, Clock trees) the
routed spread may be at most 0.10 ns. ``scripts/pnr_report.py`` reads the arrival of
``u_link_rx.toggle`` at ``fs_pos_meta`` and at ``fs_neg_meta`` from every routed run, each
with its setup time, and fails a larger difference (Reading routed timing, Frame-start
samplers).

Alignment
---------

An alignment starts when ``align_request`` is high and the clk_dp state is idle. ``armed`` is
then high until the clk_dp side sees the next frame-start flag change, which it takes as
frame 0. It computes, one add per clk_dp cycle:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - DAC sample 0 at the pins
     - ``T0 + L - 223``, with ``L`` the latency in force
   * - read of samples 0 to 3 from the DAC FIFO
     - ``R0``, the latest clk_dac edge at or before ``T0 + L - 223 - OUT_TICKS``
   * - rotation
     - ``T0 + L - 223 - OUT_TICKS - R0`` (0 to 3)
   * - read start window
     - captured by the clk_dac edge ``R0 - 4 READ_CYCLES``
   * - ``dp_start``
     - the clk_dp edge in ``Y - 4 .. Y`` with ``Y = R0 - FIFO_TICKS - 6 WRITE_CYCLES``
   * - ``dp_start_early``
     - the clk_dp edge 6 ticks before the ``dp_start`` edge

Every DAC sample ``m`` then leaves the pins at ``T0 + L - 223 + m``, so sample 223 leaves ``L``
ticks after the first bit. The DAC FIFO write of samples 0 to 5 falls 6, 8 or 10 ticks before
``R0``, which is the window that Output section (DAC FIFO) proves.

The timebase hands both starts over as windows: a clk_ts register rises one clk_ts cycle before
the clk_dp or clk_dac edge that must take it and falls one cycle after that edge, so exactly
one edge of the slower clock sees it, with a full clk_ts period (4.07 ns) of setup and of hold.
For a window whose edge lies at count ``K``, clk_dp gives clk_ts the match value ``K - 7``.
clk_ts compares a copy of its free count, one cycle late, with it in four registered stages (two
bits per LUT, two halves, the whole, the fire flag), and the fire flag is high after the edge of
count ``K - 2``. The read
window fires at its match and checks the clk_dac phase one cycle later. The ``dp_start_early``
window waits from its match for the clk_dp phase. The rotation is captured with the read start.
``aligned`` rises when both windows have passed, unless clk_dac has slipped after the
``dp_start`` hand-over (DAC restart below).

Before it schedules, the clk_dp side checks that both match values lie 32 to 8,191 clk_ts
cycles ahead of the late copy of the count, which it samples, and that clk_dp is locked. clk_dac
must be locked too, unless its phase is known while it is stopped (DAC restart below). The
clk_dp side sets ``align_error`` when a check fails. A match 15 or more cycles ahead of the
sampled count is always taken (calculation steps, state register, synchronizer and compare), so
32 leaves 17 cycles of margin.

The toggle must therefore reach the timebase early enough. The sampled count is at most 46
ticks after the toggle: detection 8 (two sampler stages, the registered change and the tick),
the crossing into clk_dp 6, the wait state 6 and five calculation steps 30, less the lag of 4
of the late copy. The ``dp_start_early`` match lies 24 ticks
before ``Y``, and ``Y`` lies at least 4 ticks after ``T0 + FIFO_READY_TICKS + 2D``. With the 64
ticks of the check this gives::

    LINK_FS_TICKS + 130 + 2 <= FIFO_READY_TICKS + 2D

otherwise alignments near ``LATENCY_MIN`` end in ``align_error``. The 2 ticks are the largest
``delay_ui - bit_offset``. The image has 64 + 130 + 2 = 196 against 514. ``tb_timebase``, whose
constants are its own (440 for the right-hand side), aligned without error with the toggle at
313 ticks, and at 320 ticks three of its 768 sweep alignments and the alignment at
``LATENCY_MIN`` ended in ``align_error``. That probe was run before the detection took its
eighth tick and was not repeated.

The timebase sits beside the DAC pins, and the units that act on ``dp_start`` are spread across
the die. The timebase therefore hands over ``dp_start_early``, one clk_dp cycle ahead, and the
top level registers one copy for each far unit. Every copy rises in the ``dp_start`` cycle, so
the datapath schedule and the latency are exactly those of a single ``dp_start``, and the route
from the timebase to each copy has a whole clk_dp period (12.2 ns). Synthesis puts one LUT4,
which all six copies share, on that route. It holds the datapath reset gate and the state gate
below (``dp_window_seen`` and ``in_schedule``), as the synthesized netlist of commit 0675d66
shows.

.. list-table::
   :header-rows: 1

   * - Copy
     - Loads
   * - ``dp_start_fifo``
     - slot FIFO ``fill_clear``
   * - ``dp_start_control``
     - ``dp_control``
   * - ``dp_start_gain``
     - ``slot_gain`` and the stale-report counters of the cancellation energy
   * - ``dp_start_filterbank``
     - the filterbank reset
   * - ``dp_start_ramp``
     - the ramp state (``dp_started``, ``dp_aligned_once``)
   * - ``dp_start_output``
     - ``output_chain``

The copies carry the ``keep`` attribute, because synthesis would otherwise merge them into one
flip-flop. A floorplan must place each copy beside its unit.

The alignment runs through the clk_dp states below. A slip of clk_dp, a clk_dac edge of the other
parity at a read start, or a dropped ``align_request`` returns it to ``IDLE`` from any state,
the first two with ``align_error``. A clk_dac slip acts as the last column gives.

.. list-table::
   :header-rows: 1

   * - State
     - Left
     - clk_dac slip
   * - ``IDLE``
     - to ``WAIT`` when ``align_request`` is high
     - no effect
   * - ``WAIT`` (``armed``)
     - to ``CALC`` at the next frame-start flag change
     - to ``IDLE`` with ``align_error``
   * - ``CALC``
     - to ``SCHEDULE`` after the last step, or to ``IDLE`` with ``align_error`` when a match
       is too close, clk_dp is not locked, or clk_dac is neither locked nor of known phase
     - to ``IDLE`` with ``align_error``
   * - ``SCHEDULE``
     - to ``ALIGNED`` when both windows have passed, or to ``RESTART`` if clk_dac slipped after
       the ``dp_start`` hand-over or was not locked at the check
     - to ``IDLE`` with ``align_error`` before the ``dp_start`` hand-over, kept after it
   * - ``ALIGNED`` (``aligned``)
     - to ``RESTART`` on a clk_dac slip
     - restart
   * - ``RESTART``
     - to ``ALIGNED`` at the restart acknowledge
     - to ``IDLE`` with ``align_error``

The windows are cleared through the synchronized ``active`` level, which follows the clk_dp
state about ten clk_ts cycles late, so a window can still fire just after an abort (a dropped
``align_request``, a slip or a misplaced read). ``dp_start_early`` is therefore the AND of the
window's clk_dp register with ``in_schedule``, a flip-flop that is set and cleared with the
``SCHEDULE`` state. It is high only while the state is ``SCHEDULE``, so the far copies start the
datapath at the latest on the edge at which the state leaves it, which the datapath sees as an
abort just after the hand-over and already handles. The gate changes nothing in an alignment
that is not aborted. ``tb_timebase`` drops the request at 33 points from 24 clk_ts cycles
before to 8 cycles after the ``dp_start`` match and counts the cycles in which
``dp_start_early`` is high outside ``SCHEDULE``. Without the gate 9 of the 33 drops gave such a
cycle, and with it none.

The read start is gated the same way. ``read_open`` is a clk_dp flip-flop that is set with
``SCHEDULE``, stays set through ``ALIGNED`` and ``RESTART``, so that a restart's read start
passes, and is cleared at every return to ``IDLE``. The clk_dac register of ``rd_start`` takes the
read window only while ``read_open`` is high, and the rotation loads under the same condition.
``read_open`` reaches clk_dac on a timed path of one clk_ts period with no synchronizer
(Resets and clock-domain crossings), because a synchronizer would let the window through for
two more clk_dac cycles.

The gate acts at the first clk_dac edge after the clk_dp edge at which the state leaves, which
is 2 or 4 ticks (4.07 or 8.14 ns) later. A clk_dac edge that falls on that clk_dp edge itself
still samples ``read_open`` high and can take a window, as the far copies can take
``dp_start_early`` on that edge. The gate adds no latency to an alignment that is not aborted.
``read_open`` rises with ``SCHEDULE``, 22 or more clk_ts cycles before the read match (the check
before scheduling samples the count three clk_dp cycles ahead of ``SCHEDULE``), and falls only at an abort, so the read start, the rotation and the
latency are those of the ungated window. ``tb_timebase`` checks both gates on 84 aborts around
the two matches (Testbench, Start windows after an abort).

An abort between the ``dp_start`` hand-over and the read start leaves the datapath running on
the aborted schedule, and no read start follows. Unless the abort is a datapath reset, the
output chain writes samples 0 to 5 of the aborted run into the DAC FIFO ``WRITE_CYCLES`` after
``dp_start``, with the other run bit. The read side is then in one of two states:

- If no read start has come since the last board or DAC reset, it has not started and sends
  zeros.
- Otherwise it still follows the schedule of the last alignment that reached its read start. It
  meets the aborted run's rows (or, after a datapath reset, the cleared rows) as another run,
  stops and sends zeros without setting the DAC FIFO ``error`` (Output section, DAC FIFO).

No sample of the aborted run reaches the pins, and the read side waits for the read start of the
next alignment, which places it on that alignment's schedule. Before the read gate, a late read
start put the read side on the aborted schedule instead, and before the stop, the next run's
first rows could meet the old schedule with the old run bit. ``tb_timebase`` runs this case at
the unit level (Output section, DAC FIFO). At the top level ``abort_after_dp_start`` (a
datapath reset just after the read match) takes no read start after the abort, and in
``lap_mask_after_abort`` (a loss after a realignment) the read side stops at the aborted run's
first row (Testbench, Aborted alignments).

Crossings inside the timebase
-----------------------------

clk_ts values reach clk_dp through plain registers on timed paths of one clk_ts period: the
frame-start tick and its flag (which change on the same clk_ts edge and are held for a frame;
the tick is used a clk_dp cycle after its flag, so a slow tick bus cannot pair a new flag with
an old tick), the free count, the lock levels, the clk_dac parity, the fire flags, the restart
acknowledge and ``LATENCY_TARGET``. The arming logic that raises ``align_request`` runs on
clk_dp beside the alignment state and is reset with the timebase. Nothing on clk_ts depends on
the cycle in which clk_dp results arrive, so the levels back to clk_ts (active, restart request,
``armed``, ``aligned``, ``align_error``, ``target_low``, ``drift_alarm``) pass two-flop
synchronizers, and the drift and the measured latency pass a request and acknowledge bundle. The
match values and the rotation are written four or more clk_dp cycles before the level that arms
the compare and hold until the next alignment, so clk_ts reads them as they are. The timebase
reset reaches clk_dp through a two-flop synchronizer. Neither the datapath reset nor the DAC
reset touches the clk_dp state: a datapath reset stops the clk_dp toggle and ends the alignment
as a slip, as before.

The read window and the rotation reach clk_dac through plain registers on timed paths of one
clk_ts period, and so does the read gate ``read_open`` from clk_dp. The next clk_dac edge after
a clk_dp edge lies 2 or 4 ticks later, so the gate's bound is one clk_ts period (4.07 ns) as
well. Where the edges of both clocks fall together, the path must also meet hold against the
skew between the two clock trees, which nextpnr does not check (Reading routed timing, Hold).
``read_open`` changes only at an abort, so a hold failure can only move a window taken at the
abort edge itself, where either outcome is allowed.

Latency budget
--------------

``dp_start`` must leave the slot FIFO a pre-fill of 2D of wander after period 0 and every later
period have become readable at nominal phase. ``D`` is an *assumed* peak wander of 50 ns, so
2D is 100 ns (49.2 ticks), which the timebase takes as 50 ticks. The smallest latency the
schedule can always reach is therefore::

    LATENCY_MIN = FIFO_READY_TICKS + 2D + 223 + OUT_TICKS + 7 + FIFO_TICKS + 6 WRITE_CYCLES

The 7 ticks cover the placement of ``dp_start`` on a clk_dp edge (up to 4 ticks) and of the
read on a clk_dac edge (up to 3 ticks). A ``LATENCY_TARGET`` below ``LATENCY_MIN`` is raised to
it and ``target_low`` is set. The defaults of the timebase parameters are the figures below:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ticks
     - Source
   * - Link: pin to period 0 readable in the slot FIFO, with frame hold and crossing
       (``FIFO_READY_TICKS``)
     - 464
     - Link receiver: earliest read 461.5 ticks less the bit offset plus the whole UIs of lane
       0's delay tap (up to 2), rounded up
   * - Drift margin 2D (slot FIFO pre-fill)
     - 50
     - D = 50 ns *assumed*
   * - Slot FIFO read, slot gain, frame assembler, IFFT and polyphase, ``dp_start`` to
       composite sample 0
     - 330
     - RTL, 1 + 6 + 48 clk_dp cycles
   * - Two peak cancellation stages
     - 720
     - 2 x 60 clk_dp cycles (Peak cancellation, Timing)
   * - Output chain, input to DAC FIFO write (``HB_LATENCY`` + 5 + 1 cycles)
     - 120
     - RTL, 20 clk_dp cycles
   * - DAC FIFO, write to read of samples 0 to 3 (``FIFO_TICKS``)
     - 6
     - RTL, 6 to 10 by placement
   * - DAC transmitter and ``dac_io`` to the pin (``OUT_TICKS``)
     - 16
     - RTL 4 (``dac_tx``) and 12 from I/O timing (DAC, *assumed* for silicon)
   * - Centre of the impulse response of period 0
     - 223
     - Datapath arithmetic
   * - Placement of ``dp_start`` and of the read
     - 7
     - timebase
   * - ``LATENCY_MIN``
     - 1,936
     - 3.93 us
   * - Default ``LATENCY_TARGET``
     - 2,400
     - 4.88 us, below the 5 us (2,457 ticks) of the requirement

``WRITE_CYCLES`` is the number of clk_dp cycles from the ``dp_start`` cycle to the DAC FIFO
write of samples 0 to 5, which is ``DP_LATENCY`` of the output chain (175) plus 20, so 195. The
default target leaves 466 ticks (0.95 us) above ``LATENCY_MIN``, and the testbench cases use a
target of 2,300 ticks (4.68 us). The excess of the target over ``LATENCY_MIN`` waits in the slot FIFO, which therefore
needs room for ``LATENCY_TARGET - LATENCY_MIN + 4D`` ticks of slot words, 9 words per 64 ticks:
80 words at the default target and 318 words at the largest target (4,095 ticks), and the
FIFO holds 512.

Link loss
---------

After a link failure the output must be at zero within 2 us (983 ticks), and the latency must
exceed that time plus the precursor of the impulse response, so that no sample of a frame
after the failure reaches the pins before the ramp is closed. The slowest case that the
receiver rules bound is one lane failing just after its alignment word at pin tick ``t``, with
a check of its first frame passing by chance, so that the verdict of its second frame declares
the loss (Link receiver, Loss with random bits). A lane stuck at zero takes the same path,
because its CRC always passes. Each step below is taken at its worst:

.. list-table::
   :header-rows: 1

   * - Step
     - Ticks
     - Ticks after ``t``
   * - Fault to the last bit of the second frame's verdict (the alignment word after it) at the
       pin
     - 639
     - 639
   * - ``link_io``, the place of that bit in its line and the receiver's four cycles to
       ``framing_lost`` (Link receiver)
     - 24.5
     - 663.5
   * - ``link_up`` falls a clk_link cycle later
     - 4
     - 667.5
   * - Two-flop synchronizer into clk_dp, with a whole clk_dp cycle for the first flop to see
       the change and one more for a flop that resolves to the old level
     - 18
     - 685.5
   * - ``ramp_down`` registered in the output chain, then the ramp gain, product and rounding
       registers and the DAC FIFO write (5 clk_dp cycles)
     - 30
     - 715.5
   * - DAC FIFO (``FIFO_TICKS``, at most 10), ``dac_tx`` and ``dac_io`` (``OUT_TICKS``, 16) to
       the pin, first sample with a lower gain
     - 26
     - 741.5
   * - Ramp from 1 to 0, which reaches 0 on the 128th lowered sample
     - 127
     - 868.5
   * - Precursor, samples before the centre
     - 223
     - 1,091.5

The output is at zero 868.5 ticks (1.767 us) after the fault, 114.5 ticks inside the budget.
Both ``LATENCY_MIN`` and the default target exceed the 1,092 ticks that a clean close needs.
Only the first row depends on the failing lane's bits. When both checks of its first frame
fail, as they do for a lane stuck at one, it is 320 ticks shorter and the output is at zero by
548.5 ticks. When three of the four checks pass by chance, it is 320 ticks longer (1,188.5)
and the budget is missed. A loss of every lane is declared with the first frame too, and a
clock loss 100 to 120 ticks after the last edge of the clock (Clock stop).

The top-level cases measured in the CI run of commit 3f71422, from the fault at the pins to a
zero output, 528 ticks for one lane stuck at one (``lane_loss``), 840 ticks for one lane stuck
at zero (``lane_loss_zero``), 528 ticks for every lane stuck (``all_lane_loss``) and 276 ticks
for the clock (``clock_loss``).

Clock stop
----------

When the link clock stops, the words still in the receiver never reach the slot FIFO, while the
datapath goes on reading the FIFO until the loss closes it. A read that finds the FIFO empty
is an underflow and sets ERROR[4]. The table gives the latest read that can still find it
open, counted from the last clk_link edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Ticks
     - Ticks after the last clk_link edge
   * - Last edge of the forwarded clock, and on it at the latest the last change of the clock
       divided by 16
     - 2
     - 2
   * - ``link_monitor``'s two-flop synchronizer, and the register that restarts its gap count
     - 18
     - 20
   * - 16 clk_dp cycles without a change, and ``clock_present`` falls a cycle later
     - 102
     - 122
   * - Two-flop synchronizer into clk_ctl, the supervisor's link state and ``rst_link_req``
     - 32
     - 154
   * - ``rst_link`` asserts at once, and the slot FIFO's copy of it in clk_dp takes two flops.
       A read on the edge that takes it still counts.
     - 12
     - 166

Each synchronizer step allows a whole cycle for its first flop to take the change. That also
covers a first flop that resolves to the old level, because this needs the change to come just
before an edge. The datapath stops reading at the first period end under ``hold``, up to 66
ticks after ``clock_present`` falls, so in the worst case the FIFO's copy of the reset ends the
reads. The last change of the divided clock comes up to 14 ticks before the last edge of the
forwarded clock, so ``clock_present`` falls 100 to 120 ticks after that edge.

At the phase of the alignment, every word is read at least ``LATENCY_TARGET - LATENCY_MIN`` plus
2D plus 26 ticks after the clk_link edge that writes it. The 26 ticks are the crossing allowance
of 44.8 ns (22 ticks) and the 4 ticks of margin of the word schedule (Link receiver, Timebase
outputs and latency). With the link up to 2D later than at the alignment, the 2D drops out. The
write pointer of a word taken on the last clk_link edge is never passed on, so the first missing
word is read at least ``LATENCY_TARGET - LATENCY_MIN + 26`` ticks after that edge. That read can
fall inside the 166 ticks while ``LATENCY_TARGET`` is at most ``LATENCY_MIN + 140``, which is
2,076 ticks, or 2,026 ticks with the link at the phase of the alignment. Above 2,076 ticks, and
with the link within 2D of its phase at the alignment, a stop of the link clock cannot set
ERROR[4]. The default target and the 2,300 ticks of the testbench cases lie above it. No CI
case stops the clock at a target below it, and ``make clock-stop`` runs such stops outside CI
(Top-level testbench, Clock stops at low targets).

Such an underflow is not a loss of framing. It reaches the receiver through clk_link, which is
stopped and then held in reset, so only CLOCK_LOSSES counts the stop. The output ramps down and
returns as for any clock loss, and ERROR[4] holds the alarm pin until you clear it.

Drift and status
----------------

After the alignment the timebase measures every frame start against frame 0 plus 320 ticks per
frame. ``drift`` is the last difference in ticks (positive when the link is late), the
measured latency is ``L - drift``, and ``drift_alarm`` rises when the drift reaches 50 ticks
either way (more than 2D) and holds until the next alignment. The drift is kept modulo 4,096
ticks. The measurement runs on clk_dp, and ``tb_timebase`` reads the status on clk_ts 60 clk_ts
cycles after the frame start.

DAC restart
-----------

A reset of the DAC domain alone stops the clk_dac toggle, so the clk_dac lock drops and the
clk_dp state, which the DAC reset does not touch, sees a slip. In ``ALIGNED`` it drops
``aligned``, goes to ``RESTART`` and sends clk_ts a restart request. clk_ts waits for clk_dac to
lock again, checks that its edges fall on the same clk_ts parity, reissues the read start a
whole number of 72-tick DAC FIFO cycles after the first one, where the rows, phases and laps of
both FIFO sides agree again, and acknowledges the request. The state then returns to
``ALIGNED``.

A slip in ``SCHEDULE`` after ``dp_start_early`` has been handed over is kept as well, because the
datapath already runs on the schedule. The read window fires on its match whether clk_dac runs
or not, and that fire places the restart phase ring. When both windows have passed, the state
goes to ``RESTART`` instead of ``ALIGNED``, and clk_ts reissues the read start that clk_dac
missed on the same 72-tick grid. If the DAC domain was released before the read match, the
first read start is taken as scheduled and the restart repeats it on the grid, where the read
side already stands at the same row, phase and lap, so no sample changes. A slip in
``SCHEDULE`` before the hand-over still ends the alignment.

An alignment can also be made while the DAC domain is held in reset, for example when RESET
0x5 is followed by 0x4 and the link comes into frame before the DAC domain is released. clk_dac
is then stopped and not locked, but its phase is still known. While clk_dac is stopped, the
clk_ts phase tracker keeps alternating on the phase at which it last locked, and the gearbox
start brings clk_dac back on that phase (Clocks, Divider phase). The check before scheduling
therefore accepts a clk_dac that is not locked, provided clk_dac has locked since the timebase
reset. The state goes to ``SCHEDULE`` as after a slip kept there, and the datapath starts on the
schedule. The read window fires on its match and places the restart phase ring. It fires on
the parity that the tracker holds, so while clk_dac is stopped it is never taken for a read
start on the other parity. When both windows have passed, the state goes to ``RESTART`` and waits
for the DAC release, after which clk_ts places the read start on the 72-tick grid as above. The
link stays up throughout, and the output ramps up after the restart at the latency of that
alignment. ``tb_timebase`` makes 36 such alignments and releases the DAC domain from the start
of ``SCHEDULE`` to 2,500 clk_ts cycles after it (Top-level testbench, Alignment while the DAC
domain is held).

After a timebase reset the clk_dac phase is not known until clk_dac has locked, and an
alignment made before then would end in ``align_error``. The timebase gives this state to the
arming logic as ``dp_dac_phase_known``, and the arming logic does not raise ``align_request``
while it is low. When the DAC domain is still held after a timebase reset (RESET 0xC and then
0x4, for example), the receiver therefore does not hunt and ``status[1]`` stays low until
clk_dac has locked after the DAC release. The link then comes up once, and the output returns
at the target latency. The level gates only the end of the arming logic's 31-cycle settle
count. After a timebase reset alone, ``dp_dac_phase_known`` rises 3 clk_dp cycles after the
arming logic leaves its reset, long before that count ends, so the request rises in the same
cycle as it would without the wait. At power-up it rises once the DAC gearbox has started, long
before the first commit, which the arming logic waits for as well.

An alignment can end while a restart request is still pending, for example when a link or
datapath reset comes while the DAC domain is held in reset. Between alignments the restart
acknowledge on clk_ts follows the request, so that request is withdrawn. Served in the next
alignment, it would fire from the old phase ring in place of that alignment's own read start,
and the read side would stop at a stale row and send zeros.

The latency after a restart equals the latency without it, because nothing is computed again.
``dp_start``, the rotation and the first read start ``R0`` all come from the calculation before
the slip, and a restart only repeats the read start so that a read falls at ``R0 + 72 k``, which
reads DAC samples ``72 k`` to ``72 k + 3`` with the same rotation, as the first read start
would have done. Every DAC sample ``m`` still leaves the pins at ``T0 + L - 223 + m``. Only the
parity of the clk_dac edges is checked again, and the gearbox start fixes it (Clocks, Divider
phase).

The top level opens the output ramp at ``dp_start`` and closes it when an alignment that
reached ``ALIGNED`` is lost, and also while the read side waits for a DAC restart. The timebase
raises ``dp_dac_wait`` from a slip kept in ``SCHEDULE``, or from the start of ``SCHEDULE`` for an
alignment made with clk_dac not locked, until the state leaves ``RESTART``, and the top level
adds it to ``ramp_down``. A DAC reset between ``dp_start`` and the first read start
therefore ramps the output down and up again, as a DAC reset in ``ALIGNED`` does (Design review,
row 26).

Interfaces
----------

The link must flip the toggle at the same point of every lane 0 frame that it writes into the
slot FIFO, and never while it is not writing. The supervisor raises ``align_request`` and waits
for ``armed`` before the link starts writing into an empty slot FIFO, so that the first toggle
change after ``armed`` belongs to frame 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``fs_toggle``
     - asynchronous (clk_link)
     - lane 0 frame-start toggle
   * - ``bit_offset[1:0]``, ``delay_ui[1:0]``
     - quasi-static
     - lane 0 bit offset, whole UIs of the lane 0 delay tap
   * - ``align_request``
     - clk_dp
     - start an alignment
   * - ``latency_target[11:0]``
     - clk_ts
     - LATENCY_TARGET
   * - ``armed``, ``aligned``, ``align_error``, ``target_low``
     - clk_ts
     - state of the alignment
   * - ``drift[15:0]``, ``latency_measured[15:0]``, ``drift_alarm``
     - clk_ts
     - drift monitor
   * - ``dp_start_early``
     - clk_dp
     - one cycle, one cycle before the datapath reads period 0 from the slot FIFO
   * - ``dp_armed``, ``dp_align_error``, ``dp_latency_measured[15:0]``
     - clk_dp
     - ``armed``, ``align_error`` and the measured latency on clk_dp, for the arming logic and
       the read-back
   * - ``dp_dac_wait``
     - clk_dp
     - high in ``SCHEDULE`` after a clk_dac slip kept there or an alignment made with clk_dac
       not locked, and in ``RESTART``; the top level closes the output ramp with it (DAC
       restart)
   * - ``dp_active``
     - clk_dp
     - high in ``SCHEDULE``, ``ALIGNED`` and ``RESTART``; the output chain drops its check of
       sample 0 when it falls
   * - ``dp_dac_phase_known``
     - clk_dp
     - clk_dac has locked since the timebase reset; the arming logic waits for it (DAC restart)
   * - ``rd_start``, ``rotation[1:0]``
     - clk_dac
     - DAC FIFO read start and the rotation for ``dac_tx``

.. list-table::
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``LINK_FS_TICKS``
     - link delay from the pin to the toggle at the samplers
   * - ``FIFO_READY_TICKS``
     - first bit at the pin to period 0 readable in the slot FIFO
   * - ``TWO_D_TICKS``
     - 2D in ticks (50)
   * - ``WRITE_CYCLES``
     - ``dp_start`` cycle to the DAC FIFO write of samples 0 to 5, in clk_dp cycles
   * - ``OUT_TICKS``
     - DAC FIFO read of samples 0 to 3 to sample 0 at the pin, rotation 0
   * - ``READ_CYCLES``, ``FIFO_TICKS``
     - DAC FIFO read start to first read (2), least write-to-read spacing (6)

Resources and timing
--------------------

The timebase takes 420 LUT4 (182 logic, 238 in carry chains) and 652 flip-flops in the
synthesis of the out-of-context run. Placed and routed alone with clk_ts at 330 MHz, clk_dp at
110 MHz and clk_dac at 165 MHz (run record, Timebase out of context, alignment while the DAC
domain is held), clk_ts reaches 385.65, 332.01, 385.65 and 385.65 MHz on seeds 1 to 4. Its
crossings route in 2.59 ns or less, against the bound of one clk_ts period. The lag of the clk_dac
tree (I/O timing, Clock trees) gives these captures no room, because its least value is zero.
