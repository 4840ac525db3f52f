Testbench vectors
=================

The top-level testbench plays a link stimulus into the image's pins and compares the DAC pins
with the bit-exact model. Each test case is a folder ``tests/cases/<name>/`` holding one
``case.json``. You generate its vectors with::

    python3 -m model.stimulus tests/cases/<name> <outdir>

which writes ``link.hex``, ``config.json``, the reference DAC files and ``meta.json`` into
``<outdir>`` (a folder under ``build/``; the generated files are never committed). The
generator prints its progress and the receiver events it found.

Time base
---------

Every time in the vectors is a tick, one link bit and one DAC sample (1/491.52 MHz). Tick 0 is
the first bit of the first line of ``link.hex`` at the input pins. The reference lane is lane
0: a frame's first bit is the tick at which bit 0 of that frame reaches the pins on lane 0,
including lane 0's skew.

The model counts datapath periods from the first period of a segment's frame 0 (a segment is a
run of frames sent without a break, see below). DAC sample ``m`` of a segment is line ``m`` of
its reference file and must appear at the DAC pins at tick::

    dac0_pin_tick + m        with  dac0_pin_tick = first_bit_tick + LATENCY_TARGET - 223

because pin-to-pin latency is measured to the centre of the impulse response of the frame's
first slot sample, which is DAC sample 223 of its period (composite index 111.5).

Case description (``case.json``)
--------------------------------

Keys that are left out take the default.

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``title``
     -
     - One line saying what the case tests
   * - ``seed``
     - 1
     - Seed of the slot plan and the carriers
   * - ``slots``
     - 48
     - Slots 0 to ``slots - 1`` are enabled
   * - ``bins``
     - ``-(slots // 2)`` upwards
     - Bin of each enabled slot, -26 to 25
   * - ``spread_db``
     - 30
     - Target powers are spread evenly in dB over this range, in an order drawn from the seed
   * - ``composite_dbfs``
     - -12
     - Rms of the real DAC signal that the targets add up to, relative to 32767
   * - ``input_dbfs``
     - ``[-27, -12]``
     - Each slot's input level is drawn uniformly in dB from this range (rms of I relative to 2048)
   * - ``preamble_frames``
     - 12
     - Frames with zero payload at the start of every segment
   * - ``payload_frames``
     - 16
     - Frames of band-limited Gaussian carriers (3.6 MHz wide) after the preamble
   * - ``tail_frames``
     - 4
     - Frames with zero payload at the end of every segment, which flush the filters
   * - ``gain_mode``
     - ``manual``
     - ``manual``: each gain is ``round(256 sqrt(T_s / P_s))`` for the slot's measured input
       power ``P_s``. ``automatic``: SLOT_GAIN is not written and the model's AGC sets the
       gains, see Automatic gain cases
   * - ``disabled``
     - ``[]``
     - Slots below ``slots`` that carry a carrier but start disabled
   * - ``input_dbfs_slots``
     - ``{}``
     - Input level in dBFS by slot number, in place of the drawn one
   * - ``constant_slots``
     - ``{}``
     - Payload sample ``[I, Q]`` by slot number (0 to 51, enabled or not), repeated in every
       payload period in place of the slot's carrier, as a carrier at the slot's centre or a DC
       offset gives it
   * - ``tone_slots``
     - ``{}``
     - ``[amplitude, cycles]`` by slot number: the slot carries a complex tone of that amplitude
       and frequency (cycles per slot sample) in every payload period, in place of its carrier
   * - ``steps``
     - ``[]``
     - Level steps of segment 0, each ``{"slot", "frame", "db"}``: the slot's carrier changes
       by ``db`` from the first period of that frame on
   * - ``gain_reads``
     - false
     - Plan SLOT_GAIN reads for the testbench (automatic gain mode only)
   * - ``expect``
     - ``{}``
     - Extra checks after the run: ``backoff_slots`` (the slots that must be read back and
       modelled as backed off, and no others) and ``no_clip_from_segment`` (no DAC pin at a
       full-scale code from that segment's first DAC tick on)
   * - ``start_tick``
     - 0
     - Tick of frame 0's first bit before the skews
   * - ``skews``
     - 20 zeros
     - Delay of each lane in bits, lane 0 first
   * - ``registers``
     - ``{}``
     - Overrides of ``config.json`` values by name
   * - ``faults``
     - ``[]``
     - Faults, see below
   * - ``commit``
     - none
     - A second configuration committed in mid-traffic, see below

A fault names a frame of segment 0 and a bit in it (``bit``, default 4, the first bit after the
alignment word). Its tick is ``start_tick + 320 frame + bit``, plus the lane's skew for a lane
fault.

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Other keys
     - Effect
   * - ``crc_error``
     - ``lane``
     - That one bit of the lane is inverted
   * - ``lane_loss``
     - ``lane``, ``value`` (0, 1 or ``"random"``)
     - The lane is stuck at the value from the fault on
   * - ``all_lane_loss``
     - ``value``, ``restart``
     - Every lane is stuck from the fault on
   * - ``clock_loss``
     - ``duration_us``, ``restart``
     - The forwarded clock stops at the clk_link cycle that holds the fault, for the duration
       rounded up to whole cycles

``restart`` starts segment 1: ``{"frame": F, "preamble_frames": ..., "payload_frames": ...}``
after an all-lane loss (segment 1 starts where frame ``F`` of segment 0 would have started,
and the stuck lanes end there), or ``{"phase_bits": p, ...}`` after a clock stop (segment 1
starts ``p`` ticks after the clock restarts). Segment 1 has its own preamble, so the output
after recovery does not depend on the frame at which the receiver aligns. ``input_db`` in
``restart`` changes the level of the listed slots by that many dB over segment 1.

Configuration commit in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A case can commit a second configuration while payload flows. The ``commit`` key holds:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``write_frame``
     - Frame of segment 0 at whose first bit the host starts writing the shadow registers
   * - ``request_period``
     - The request period ``Pc`` of the commit rule (Gain control and feedback, Configuration
       commit), counted in periods of segment 0 from its frame 0, five per frame
   * - ``targets_db``
     - Change of SLOT_TARGET in dB, by slot number. The slot's manual gain is computed again
       from the new target with the rule of ``gain_mode``
   * - ``bins``
     - New SLOT_BIN, by slot number
   * - ``thresholds``
     - New PC_THRESHOLD1 and PC_THRESHOLD2 (optional)
   * - ``enable``, ``disable``
     - Slots that the commit enables or disables
   * - ``align_frame``
     - Alignment frame whose reference the generator's checks of the commit use (0)

A commit is generated only for a case without faults, and every enabled slot must keep a bin
of its own. A case holds one commit, and the testbench plays one, so a change and its reversal
are two cases (``commit_enable52`` enables slots 48 to 51 and ``commit_disable52`` disables
them). The reference files hold the output with the second
configuration in force from period ``request_period + 700`` of the segment, which is the commit
rule of manual gain mode. The request is counted in periods of the segment rather than of the
datapath, so the testbench places it at datapath period ``request_period - 5 F`` and the six
phase files stay exact for every ``F`` in ``align_frames``. The generator stops with an error
if the commit changes no DAC sample, or changes a sample that lies more than the halfband's
length (26 taps) before the first sample of the effective period. In automatic gain mode the
effective period is the gain update of the commit rule, so it depends on ``F``, and a commit
that holds the ramp-up (Gain control and feedback, Configuration commit) may change the output
from the ramp-up start of the run without it.

Automatic gain cases
~~~~~~~~~~~~~~~~~~~~

In automatic gain mode the blocks count from the datapath's period 0, so the output depends on
``F`` itself and not only on its phase. The file of phase ``p`` is computed with period 0 on
frame ``(5 p) mod 6``, which is exact for ``F`` of 0 to 5 only, and ``align_frames`` is cut to
that range. The model is told which periods of a segment follow a loss of the link and which
frames were bad, so that its blocks are used or skipped like the image's. Each segment and
phase also carries ``gain_changes``: every period at which the gain in force or a backoff of
some slot changes, with the 52 gains and backoff flags from then on. A later segment's model
starts with the backoffs held at the end of the previous segment, because backoffs hold through
a loss (Gain control and feedback, Blocks and link loss), and a held backoff stays after the
first update for a slot that is still hot. The held backoffs must be the same in every phase
file of the previous segment, or the generation fails, because one reference serves whichever
phase the image aligned on. The model's gains of that segment start from zero, which is the
mute of every slot until its first update, and the testbench takes the gains that the image
holds from the previous segment for the read-back. Its hot thresholds also start from none,
while the image holds ``H_s``. No output depends on that difference, because every slot is
muted until the first update, which gives each enabled slot a new ``H_s``, but a backoff of a
disabled slot across a loss would be released at that update in the model and kept in the
image if the slot is still hot. With ``gain_reads``, ``meta.json`` lists ``gain_reads``: the slots
to read and the ticks of the read rounds, one in the middle of the first block, one 94
periods after every update of the phase 0 file (late enough for every ``F`` of 0 to 5) and one
94 periods after a loss.

Link stimulus (``link.hex``)
----------------------------

One line per clk_link cycle (4 ticks), starting at tick 0. A line holds 20 hexadecimal digits,
lane 19 first and lane 0 last (the rightmost digit). Bit 3 of a digit is the earliest of the
cycle's four bits on the wire and bit 0 the latest, so line ``c`` digit of lane ``L`` holds the
bits of ticks ``4c`` to ``4c + 3``. A line ``-`` is a cycle in which the forwarded clock is
stopped and the lanes are undefined. Before a lane's first frame (its skew) and after its last
one, the lane sends zeros.

Configuration (``config.json``)
-------------------------------

The register-level configuration, by register or field name of the Interface register map.
The testbench writes it over SPI, writes CONTROL with the commit bit, and waits until the
commit is no longer pending before it starts ``link.hex``; otherwise the ramp-up start would
depend on the commit.

.. list-table::
   :header-rows: 1

   * - Key
     - Register
   * - ``MANUAL_GAIN``, ``FB_ENABLE``
     - CONTROL bits 1 and 2
   * - ``BLOCK_LENGTH``
     - BLOCK_LENGTH, the value ``BL`` (1 to 4, default 3) and not the block in periods
   * - ``GAIN_MIN``, ``GAIN_MAX``, ``FB_BUDGET``
     - registers of the same name
   * - ``FB_MARGIN``, ``FB_BACKOFF_SHIFT``
     - FB_CONFIG fields
   * - ``PC_THRESHOLD1``, ``PC_THRESHOLD2``, ``LATENCY_TARGET``, ``RAMP_STEP``
     - registers of the same name
   * - ``SLOT_ENABLE[s]``, ``SLOT_BIN[s]``
     - SLOT_CONFIG[s] bit 31 and bits 5:0, for s = 0 to 51
   * - ``SLOT_TARGET[s]``, ``SLOT_GAIN[s]``
     - SLOT_TARGET[s] and SLOT_GAIN[s]
   * - ``COMMIT``
     - The second configuration of a case with a ``commit``: ``write_frame``,
       ``request_period``, and the slot and threshold values in the form above

The manual gain cases keep the feedback disabled, because in manual gain mode its decisions
depend on the position of the feedback windows, which the RTL sets at its own alignment. The
automatic gain cases ``agc_hot``, ``agc_hot_long`` and ``agc_hot52`` enable it, since there the
references are computed for the alignment frame itself. They use a ramp step of 512 (128
ticks) so that the ramp-up is over before the payload reaches the output.

Reference output (DAC files)
----------------------------

A reference file holds one line per DAC sample of a segment, from ``m = 0``: four hexadecimal
digits, the 16-bit two's complement DAC code. It is the model's output for the slot samples
that the model receiver releases (a bad lane frame is zero, a frame not released is zero)
with the ramp at one after the ramp-up.

The output depends on where the datapath's period 0 falls. The sign ``(-1)**(k P)`` at the IFFT
input depends on ``P`` mod 2 and the generators' cycle grouping ``floor(n / 3)`` on ``P`` mod 3,
and the RTL sets ``P = 0`` at a frame of its own choosing. The generator therefore writes six
files per segment. If the datapath's period 0 falls on frame ``F`` of the segment, the file of
phase ``(5 F) mod 6`` applies, provided ``F`` lies in the segment's ``align_frames`` range.
In that range the ramp-up ends before the first live sample, so the file is exact for every such
``F``. For segment 0 phase 0 the file is ``dac.hex``, and every other file is
``dac_s<segment>_p<phase>.hex``. You find ``F`` from the datapath's period count, not by trying
every file.

Expected results (``meta.json``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``link_cycles``, ``link_ticks``
     - Lines of ``link.hex`` and the ticks they span
   * - ``skews``, ``reference_lane``
     - Lane skews in bits, and the lane that times the frames (0)
   * - ``latency_ticks``
     - The latency that the DAC pins must show, equal to ``LATENCY_TARGET``
   * - ``impulse_centre_dac``
     - 223
   * - ``ramp_up_samples``
     - Length of the ramp-up in DAC samples
   * - ``segments[i]``
     - ``first_bit_tick``, ``dac0_pin_tick``, ``dac_samples``, ``first_live_dac`` (first
       non-zero reference sample), ``align_frames`` (range of ``F`` for which the files hold),
       ``files`` (file per phase), and the model's clip, peak, overflow and bad-period counts
   * - ``losses[i]``
     - ``fault_tick`` (first corrupt bit, or the clock stop), ``frame_first_bit_tick``,
       ``declared_tick`` and ``reason`` of the model receiver's loss of framing, and
       ``zero_from_tick`` (fault plus 983 ticks, 2 us)
   * - ``events``
     - Model receiver events: ``link_in_frame``, ``bad_frame``, ``loss``, ``clock_restart``
   * - ``lane_errors``
     - Bad lane frames per lane counted by the model receiver
   * - ``checks``
     - Pin-tick intervals ``[from_tick, to_tick)`` with the rule for every DAC sample in them
   * - ``gain_mode``, ``gain_reads``, ``expect``
     - As in the case, with the read slots and round ticks in ``gain_reads``
   * - ``commit``
     - ``request_period``, ``effective_period``, ``effective_dac`` (its first DAC sample),
       ``ramp_start_period``, ``write_tick``, and from the file of ``align_frame`` ``first_changed_dac`` and ``changed_samples``
       against the output without the commit, ``late_changed_samples`` against a commit one
       period later (null where the model refuses that request), and ``periods_after``
       (periods of the segment from the effective period)

The rules are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Every DAC sample at a pin tick in the interval
   * - ``exact``
     - equals line ``tick - dac0_pin_tick`` of the segment's reference file for its phase
   * - ``envelope``
     - has a magnitude no larger than that reference line (the ramp-down may start anywhere in
       the interval)
   * - ``zero``
     - is 0

A case without a loss has one ``exact`` interval. A case with a loss is exact until the fault,
within the envelope until 983 ticks after it, then zero until segment 1's reference begins,
which is exact again. The model receiver's ``declared_tick`` is the tick at which the last bit
that the decision needs has arrived, so the RTL declares the loss later by its own pipeline
delay. The time to a zero output is judged against ``zero_from_tick`` only.

Receiver reference
------------------

The model receiver follows Link and frame format (Receiver rules) with these choices, which
the RTL must share for the event ticks to match:

- A lane hunts for the first bit position at which an alignment word follows, 320 bits after
  it, the word before it in the alignment pattern, the earlier word received since the link
  clock last started. It then checks the words at 320-bit spacing, the first against the runs
  of the pattern and the later ones against the pattern, with the CRC of every frame from the
  one that the take's second word starts. A failed check restarts the hunt from the bit
  after the first bit of the alignment word that ends the failed frame. The fourth correct word, the two of the take included, puts the lane in frame.
- A lane frame is decided 324 ticks after its first bit, when the next alignment word is in.
  It is bad if its CRC or the next alignment word is wrong. Its own alignment word is not
  checked again.
- Line ``c`` holds ticks ``4c`` to ``4c + 3``, as in the link receiver. The link is in frame
  at the end of the line in which the last lane comes into frame, if every lane's alignment
  word ends at most 8 lines before and at most 7 lines after lane 0's. Otherwise the lanes
  outside that window, or lane 0 alone when they are 10 or more, fail their first check in
  line ``c + 4`` or later, and the others stay in frame (Link receiver, Link up and loss of
  framing). The first frame released is lane 0's whose alignment word ends no more than 8
  lines before that line, and every lane's frame goes with the lane 0 frame nearest to it.
- Until the last lane is in frame, a lane whose frame is bad hunts again by itself. In the
  line after, it hunts again and the link does not come up. Two or three lines after, that is
  loss of framing. Later, a bad frame leaves the lane's alignment as it is.
- Loss of framing is declared at the decision that completes a rule: the second bad lane of one
  frame, the second of two consecutive bad frames of one lane, or a frame that fails both its
  CRC and the next alignment word. Lanes deciding in the same
  line are still counted. Every lane then hunts for words that start at tick ``4c + 13`` or
  later, ``c`` being the line of the loss.
- Loss of the link clock is declared 96 ticks (16 clk_dp cycles) after the last clock edge.
  The image takes 100 to 120 ticks (Fixed latency, Clock stop).
  The receiver hunts from scratch when the clock returns.

Loss timing
~~~~~~~~~~~

The model gives these declaration times, in ticks after the first bit of the frame in which the
fault starts. The fault is at bit 4, just after the alignment word, which is the worst phase.

.. list-table::
   :header-rows: 1

   * - Fault
     - Declared
     - Left of the 983-tick budget after the fault
   * - One lane stuck at 1
     - 324
     - 663
   * - One lane stuck at 0
     - 644
     - 343
   * - One lane with random bits
     - 324, 644, or 964 and later in 9.3e-4 of faults (Link receiver, Loss with random bits)
     - 663, 343, or 23 and less
   * - Every lane stuck
     - 324
     - 663
   * - Forwarded clock stopped at any tick
     - stop plus 96
     - 887

The remainder must hold the RTL's decision pipeline, the crossing into clk_dp, the 128-tick
ramp and the path to the pins, which Fixed latency (Link loss) adds up. The model run
``python3 model/runs_sys.py loss --trials 20000`` repeats the table with the random lane over
20,000 seeds (run record, Model loss timing). The top-level cases use stuck lanes, which are
deterministic.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``smoke``
     - 8 slots on bins -26 to 25, 12 payload frames, for CI
   * - ``slots48``
     - 48 slots over 30 dB, composite at -12 dBFS, 8-frame preamble and 40 payload frames
   * - ``crc_error``
     - One bit of lane 5 inverted in frame 20: one bad frame, released as zeros, no loss
   * - ``lane_loss``
     - Lane 7 stuck at 1 from bit 4 of frame 20: both checks of frame 20 fail, loss at 324
       ticks, output zero within 2 us
   * - ``lane_loss_zero``
     - Lane 7 stuck at 0 from bit 4 of frame 20: every CRC passes and the alignment words of
       frames 21 and 22 fail, loss at 644 ticks, the slowest path that the rules bound
   * - ``all_lane_loss``
     - Every lane stuck at 0 from bit 4 of frame 20, back at frame 40 with a new preamble
   * - ``clock_loss``
     - Clock stopped for 20 us from bit 150 of frame 20, restarted 123 bits off the old phase
   * - ``skew``
     - Lanes delayed by 0 to 7 bits
   * - ``commit_midtraffic``
     - 8 slots with thresholds of 24,000 and 25,000 and a commit requested at period 331: slot 7
       up 20 dB, slot 1 down 10 dB, slots 2 and 5 swap bins, thresholds down to 22,000 and 23,000
   * - ``slots52``
     - 52 slots over 30 dB on bins -26 to 25, composite at -12 dBFS, 8-frame preamble and 40
       payload frames
   * - ``slots52_long``
     - As ``slots52`` with 1,536 payload frames (1.0 ms), outside CI
   * - ``lane_loss52``, ``all_lane_loss52``, ``clock_loss52``
     - The faults of ``lane_loss``, ``all_lane_loss`` and ``clock_loss`` with 52 slots
   * - ``commit_enable52``
     - 52 slots, slots 48 to 51 disabled, thresholds of 26,000 and 28,000, and a commit requested
       at period 331 that enables slots 48 to 51
   * - ``commit_disable52``
     - 52 slots, the same thresholds, and a commit requested at period 331 that disables slots
       48 to 51
   * - ``commit_bin_swap``
     - 48 slots and a commit requested at period 331 in which slots 20 and 40 swap bins (-4 and
       16)
   * - ``stats_clip52``
     - 52 slots over 20 dB, composite at -8 dBFS, thresholds of 26,000 and 31,000

