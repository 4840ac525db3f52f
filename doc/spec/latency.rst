Fixed latency
=============

The pin-to-pin latency runs from the first bit of lane frame 0 at the input pins to DAC sample
``m = 223`` at the output pins, which is the centre of the impulse response of period 0. The
timebase (``timebase``, clk_ts at 245.76 MHz) makes it equal to ``LATENCY_TARGET`` ticks after
every reset and every link recovery, to one tick. A tick is one DAC sample and one link bit,
1/491.52 MHz = 2.0345 ns.

Measurement
-----------

The only asynchronous measurement is the frame-start toggle of lane 0, which the link receiver
flips at a fixed point of every lane frame it writes into the slot FIFO. The timebase samples
it on both edges of clk_ts, through two flip-flops on each edge, and numbers the samples in
ticks: the rising edge of clk_ts count ``c`` is tick ``2c`` and the falling edge after it is tick
``2c + 1``. The first sample that shows the new level gives the tick ``t_fs`` of the frame start.
An edge close to a sampling point may resolve either way, which moves ``t_fs`` by one tick and
never more, because only one of the two samplers can be close to it. The rising-edge and
falling-edge samplers must be placed so that their routes from the toggle differ by less than
one tick.

The link's bit offset (0 to 3) of lane 0 and the whole UIs that lane 0's input delay tap adds
(``delay_ui``, from the tap in force and not from a LANE_DELAY value that waits for the next
link restart) are quasi-static: the link sets them before the toggle runs and holds them while
in frame, and the timebase reads them through plain registers. The first bit of the frame then
reached the pins at::

    T0 = t_fs - LINK_FS_TICKS + bit_offset - delay_ui

``LINK_FS_TICKS`` is the link's fixed delay from the first bit of the lane 0 word that holds the
frame start, at the pin, to the toggle at the samplers. When the receiver flips the toggle as
it releases a held frame, this delay includes the frame of hold. The receiver flips it at lane
0's own decision point, 63.5 ticks less the bit offset after the first bit (Link receiver), and
the image uses 66 ticks, measured in simulation of the integrated image with the primitive
models. The toggle must reach the timebase early enough for the calculation:
``LINK_FS_TICKS`` plus about 40 ticks of detection and calculation must stay below
``FIFO_READY_TICKS + 2D``, otherwise every alignment ends in ``align_error``.

The phases of clk_dp and clk_dac against clk_ts are fixed by construction (Clocks, Divider
phase) and are read, never measured. A toggle in each domain flips on every clock edge, and one
clk_ts flip-flop captures it on the next clk_ts edge. That path is timed: launch on a clk_dp or
clk_dac edge that lies on a clk_ts rising edge, capture one clk_ts period (4.07 ns) later. The
timebase must not put a synchronizer on it, because a second quantized event would let the
latency differ by two ticks from one reset to the next. From the captured toggles it keeps the
distance to the next clk_dp edge (modulo 3 clk_ts cycles) and to the next clk_dac edge
(modulo 2). Each distance locks after four changes in the right place, and any miss while
locked is a slip.

Alignment
---------

An alignment starts when ``align_request`` is high and the timebase is idle. ``armed`` is then
high until the next toggle change, which the timebase takes as frame 0. It computes, one add
per clk_ts cycle:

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

Every DAC sample ``m`` then leaves the pins at ``T0 + L - 223 + m``, so sample 223 leaves ``L``
ticks after the first bit. The DAC FIFO write of samples 0 to 5 falls 6, 8 or 10 ticks before
``R0``, which is the window that Output section (DAC FIFO) proves.

The timebase hands both starts over as windows: a clk_ts register rises one clk_ts cycle before
the clk_dp or clk_dac edge that must take it and falls one cycle after that edge, so exactly
one edge of the slower clock sees it, with a full clk_ts period (4.07 ns) of setup and of hold.
The rotation is captured with the read start. ``aligned`` rises when both windows have passed.
The timebase checks before it schedules that both windows lie ahead and that both clocks are
locked, and sets ``align_error`` otherwise.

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
     - 462
     - Link receiver: earliest read 461.5 ticks less the bit offset, rounded up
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
     - 14
     - measured in simulation with the primitive models; the budget of RTL 4 and 12 from I/O
       timing (DAC, *assumed* for silicon) gives 16, and the two ticks are not explained
   * - Centre of the impulse response of period 0
     - 223
     - Datapath arithmetic
   * - Placement of ``dp_start`` and of the read
     - 7
     - timebase
   * - ``LATENCY_MIN``
     - 1,932
     - 3.93 us
   * - Default ``LATENCY_TARGET``
     - 2,400
     - 4.88 us, below the 5 us (2,457 ticks) of the requirement

``WRITE_CYCLES`` is the number of clk_dp cycles from the ``dp_start`` cycle to the DAC FIFO
write of samples 0 to 5, which is ``DP_LATENCY`` of the output chain (175) plus 20, so 195. The
default target leaves 468 ticks (0.95 us) above ``LATENCY_MIN``, and the testbench cases use a
target of 2,300 ticks (4.68 us). The excess of the target over ``LATENCY_MIN`` waits in the slot FIFO, which therefore
needs room for ``LATENCY_TARGET - LATENCY_MIN + 4D`` ticks of slot words, 9 words per 64 ticks:
80 words at the default target and 318 words at the largest target (4,095 ticks), and the
FIFO holds 512.

Link loss
---------

The latency must exceed the time from a link failure to a closed ramp plus the precursor of
the impulse response, so that no sample of a frame after the failure reaches the pins before
the ramp is at zero. With one lane failing just after its alignment word:

.. list-table::
   :header-rows: 1

   * - Step
     - Ticks
   * - Loss of framing declared at the end of the second bad frame
     - 640
   * - Crossing of the loss into clk_dp
     - 18, *estimated*
   * - Output chain to the pins, first sample with a lower gain
     - 60
   * - Ramp from 1 to 0
     - 128
   * - Time to zero at the pins
     - 846 (1.72 us, below 2 us)
   * - Precursor, samples before the centre
     - 223
   * - Least latency for a clean close
     - 1,069

Both ``LATENCY_MIN`` (1,932) and the default target (2,400) exceed 1,069 ticks. The top-level
lane loss case measured 846 ticks from the loss at the pins to a zero output, the all-lane loss
case 528 and the clock loss case 276.

Drift and status
----------------

After the alignment the timebase measures every frame start against frame 0 plus 320 ticks per
frame. ``drift`` is the last difference in ticks (positive when the link is late), the
measured latency is ``L - drift``, and ``drift_alarm`` rises when the drift reaches 50 ticks
either way (more than 2D) and holds until the next alignment. The drift is kept modulo 4,096
ticks.

A reset of the DAC domain alone stops the clk_dac toggle. The timebase then drops ``aligned``,
waits for clk_dac to lock again, checks that its edges fall on the same clk_ts parity, and
reissues the read start a whole number of 72-tick DAC FIFO cycles after the first one, where
the rows, phases and laps of both FIFO sides agree again. The latency is unchanged. A slip of
clk_dp, a DAC phase of the other parity, or a dropped ``align_request`` returns the timebase to
idle, the first two with ``align_error``.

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
   * - ``align_request``, ``latency_target[11:0]``
     - clk_ts
     - start an alignment, LATENCY_TARGET
   * - ``armed``, ``aligned``, ``align_error``, ``target_low``
     - clk_ts
     - state of the alignment
   * - ``drift[15:0]``, ``latency_measured[15:0]``, ``drift_alarm``
     - clk_ts
     - drift monitor
   * - ``dp_start``
     - clk_dp
     - one cycle, the datapath reads period 0 from the slot FIFO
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

The timebase takes 357 LUT4 and 483 flip-flops. Placed and routed alone with clk_ts at
330 MHz (run record, Output section out of context), it reaches 341.1 MHz on seed 1 and
334.8 MHz on seed 4, and misses on seeds 2 and 3 (326.0 and 328.3 MHz). The crossings to and
from clk_dp and clk_dac route in 1.8 ns or less against the bound of one clk_ts period less the
clock skew.
