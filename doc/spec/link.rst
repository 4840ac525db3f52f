Link receiver
=============

The receive side turns the 20 lane streams of the link into slot words for the datapath. In
clk_link, ``link_rx`` aligns every lane to its frame, checks each lane frame, holds it until the
check is complete, deskews the lanes against lane 0 and writes the 260 samples of a frame into
``slot_fifo`` as 45 slot words. ``slot_fifo`` carries the words to clk_dp, where the datapath
reads them on its own schedule. ``link_monitor`` watches the forwarded clock ahead of its edge
clock gate and tells the supervisor when the clock is lost and when it has returned. The frame
format and the receiver rules are those of Link and frame format. This section fixes the
points that those rules leave open, which the model's receiver must follow too.

Times are given in lines. Line ``c`` is the 4-bit word that ``link_io`` presents on
``lane_bits`` during clk_link cycle ``c``. It holds ticks ``4c`` to ``4c + 3``, and bit 3 of each
lane's word is the earliest on the wire. An event is dated by the line that holds the last bit
it needs.

Lane alignment
--------------

Each lane has its own ``lane_aligner``. While hunting it looks at the four words that end in
the current line and takes the earliest candidate that starts at or after the lane's hunt
floor. A candidate is an alignment word whose bit 320 ticks earlier starts the word before it in
the alignment pattern: ``0010`` before ``1101``, and either word before ``0010``. The earlier
word must lie wholly in the lines since the link domain left reset. Counting the first line
after a reset as line 0, the first candidates therefore end in line 80, and only where the
earlier word lies wholly in line 0. ``link_rx`` keeps the last 80 lines of every lane in a
delay line of three EBRs, from which each aligner reads the line a frame back beside the
current one.

A take holds two words of the pattern. The lane then expects an alignment word 320 ticks later
at the same bit offset, and checks the CRC of every frame from the one that starts with the
second word of the take. The third word may be either word, but with the two of the take it must
be a run of the pattern (``1101 0010 0010``, ``0010 0010 0010``, ``0010 0010 1101`` or
``0010 1101 0010``), which fixes the lane's place in the pattern, and any other run fails the
check. From the fourth word on, the lane expects the word that the pattern gives, whatever the
wire held. The lane is in frame after four correct alignment words, the two of the take
included, with a correct CRC in the second and third frames. A wrong word or CRC while
confirming sends the lane back to hunting from the word that starts one bit after the failed
alignment word, so a candidate later in the same line is taken in the cycle of the failure. The
true alignment word is a candidate in every frame, so the hunt passes it before it can come
back to a false bit position that it has dropped, and no false position is taken twice before
the true word.

A lane in frame checks the CRC of every frame and the alignment word that follows it. The
frame is good when both are right. This verdict falls in the line that holds the last bit of
the next alignment word. Before the link is up a bad frame sends a lane in frame back to
hunting like a failed confirmation. Once the link is up a lane never leaves its alignment on
its own.

A constant sample in a slot, which a carrier at the slot's centre or a DC offset gives, can put
either alignment word at the same bit of every frame of the five lanes that carry the slot. A
repeated ``1101`` is never taken, because ``1101`` never follows itself in the pattern. A lane
that takes a repeated ``0010`` drops it at the second check after the take, whether or not the
payload passes the CRC, because after three ``0010`` words the pattern gives ``1101``.

A tone whose samples repeat after ``P`` whole frames cannot follow the pattern at a payload
position either. On a lane whose other samples are static, its words would repeat after the
greatest common divisor of ``P`` and 4 frames, and the pattern repeats after no fewer than 4,
so ``P`` would be a multiple of 4. The tone negates its samples after ``P / 2`` frames. Negation complements the
bits of a two's complement value above its lowest set bit, and a word that reaches down to that
bit shows no alignment word after it, so the word of frame ``F + P / 2`` would be the
complement of that of frame ``F``. With ``P / 2`` a multiple of 4 a word would be its own
complement, and with ``P / 2`` two more than a multiple of 4 the pattern breaks the rule at its
second and fourth words, which are both ``0010``. A tone that changes sign every frame or every
second frame shows runs of four words that the pattern does not hold, and is dropped at its
third or fourth word, counted from the first of the take. A tone at another period can match
four words of the pattern by chance, as random data can (Link-up time). When its samples repeat
after whole frames it cannot follow the pattern for good, so the lane leaves its alignment
before the link comes up, or the link is lost at the checks that it fails. The argument assumes
that the samples negate exactly after half the period. It does not cover a word that overlaps
the CRC field, nor a tone whose samples do not repeat after whole frames.

The aligners see the reset and ``link_enable`` through one run flop, so a lane leaves its
alignment a cycle after either. The link-up state takes ``link_enable`` through the same flop.

The bit offset of a lane is the wire position (0 for the earliest, 3 for the latest) of the last
bit of its alignment word within its line. The first bit of a frame whose alignment word ends
in line ``c`` is therefore tick ``4c + offset - 3``.

Deskew and frame hold
---------------------

Every lane writes its aligned words into a 16-word deskew buffer at its own frame position,
and all lanes are read back at a common master position that trails lane 0 by 8 cycles. The
master is set at lane 0's take and again at each of its frame starts. A lane is inside the
deskew window when its alignment word ends at most 8 lines before and at most 7 lines after
lane 0's, which is about 32 ticks ahead to 28 ticks behind it. The window is checked when the
last lane comes into frame, from a flag that each lane sets at its frame starts.

The deskewed rows, 20 lanes of 4 bits, are written into three EBRs that hold two frames. A frame
stays there until its verdicts are in. At master position 2 of the next frame (12 cycles after
the line of lane 0's next alignment word) the frame is released. It is read back one row per
cycle, 6 rows per column, and each lane gathers its six nibbles into a sample. A lane whose
frame is bad gathers zeros. Column ``j`` is loaded into the hold registers at the edge that ends
readout cycle ``6j + 8`` and is held in readout cycles ``6j + 9`` to ``6j + 14``, each sample
with its lane's bad flag.

After each of the first four held cycles the hold registers shift down by four lanes, so that
in held cycle ``q`` (0 to 4, counted from ``6j + 9``) position ``i`` holds lane ``i + 4q``. The
sixth held cycle keeps the fifth's contents, lanes 16 to 19 in positions 0 to 3. A slot word takes its samples from hold
positions 0 to 7 and from the gather registers of lanes 0 to 3:

- A word whose slots lie in column ``j`` and start at lane ``L`` is written in readout cycle
  ``6j + 9 + floor(L / 4)``, and sample ``v`` comes from position ``L mod 4 + v``.
- A word that starts at lane ``L`` (16 or 18) of column ``j`` and ends in column ``j + 1`` is
  written in readout cycle ``6j + 14``, the last held cycle of column ``j``. Its samples of
  lanes ``L`` to 19 come from positions ``L - 16`` to 3, and the rest from the gather registers
  of lanes 0 and up, which hold column ``j + 1`` complete in that cycle.

Slot ``s`` of period ``p`` is lane ``(52p + s) mod 20`` of column ``floor((52p + s) / 20)``. Every
word starts at an even lane, and a word never spans two frames. The 45 slot words of a frame are
therefore written in period order at fixed readout cycles, 9 to 85 after the release, one word
per cycle at most. ``frame_hold`` derives these cycles and the selects from the same rules and
refuses to elaborate if a word would fall outside its columns' hold cycles or two words would
share a cycle.

Each sample position has one select flip-flop for each source that it uses (2, 3 or 4), set
from the schedule a cycle ahead, so that a select drives only its sample's 25 bits. Each lane has
its own load strobe, and each of lanes 0 to 15 its own shift strobe, so that no flip-flop
steers all 480 hold bits. A
sample with no slot, and every cycle without a word, selects nothing and reads zero.

A slot word holds six samples. Word ``w`` of period ``p`` carries slots ``6w`` to ``6w + 5`` of
period ``p`` as ``sample[0]`` to ``sample[5]``, and slots 52 and 53 are zero. ``period_start`` is
set on word 0, and ``bad`` is set when any of the word's samples comes from a bad lane frame.

Link up and loss of framing
---------------------------

Let line ``c`` hold the fourth alignment word of the last lane to come into frame.

- If any lane is outside the deskew window, the link does not come up, and the lanes at fault
  are rejected in cycle ``c + 4``. They are the lanes outside lane 0's window, or lane 0 alone
  when 10 or more of the other 19 lanes are outside it. A rejected lane fails its first check
  in line ``c + 4`` or later and hunts on from the word one bit after its failed alignment
  word, unless it has left its alignment before. The other lanes stay in frame. This is not loss of
  framing.
- A lane that drops its alignment in line ``c + 1`` stops the link coming up, and the lanes go
  on as before.
- A lane that drops its alignment in line ``c + 2`` or ``c + 3`` is loss of framing, declared in
  that line. From line ``c + 4`` no lane drops its alignment.
- Otherwise the link is up. The first frame written is the lane 0 frame whose alignment word
  ends in lines ``c - 7`` to ``c + 8``.

From that frame on, every verdict counts. A bad frame is counted for its lane, and every bad
verdict is counted up to and including the line that declares a loss, even several in that
line. When the link has come up with a lane in frame on a false candidate, that lane counts its
bad verdicts until the loss, although the wire carried no bad frame. Verdicts before the link
is up are not counted, so a rejected lane counts none. Loss of framing is declared in the line
of the verdict that makes it:

- a second bad frame among the lanes' frames that belong to one lane 0 frame,
- a lane's second bad frame in a row, or
- a lane frame whose CRC and next alignment word are both wrong.

A slot FIFO overflow or underflow while the link is up is loss of framing as well, at a time
set by the FIFO. A frame with a loss declared among its own verdicts is not written.

A rejected lane passes over its payload word and takes the next candidate of its own frame,
while the other lanes keep their alignment. A lane with several payload words
that pass the CRC passes over one of them at each failed check. If the failed check restarted
every lane from a common hunt floor instead, that floor would lie just after the true alignment
words of the last lanes to come into frame, and every lane would take the same payload words
again.

After loss of framing declared in line ``c``, ``framing_lost`` pulses in cycle ``c + 4`` and every
lane hunts again with its floor at tick ``4c + 13``, so that the words ending in line ``c + 4`` are
the first it looks at. The lane 0 frame that was being written when the loss came is written to
its end.

A lane that fails just after its alignment word, say from tick ``t``, has its first frame
decided in the line that holds tick ``t + 319`` and its second in the line that holds tick
``t + 639``. When the first verdict declares the loss, ``framing_lost`` rises 332 to 335 ticks
after ``t`` at ``lane_bits``. When the second does, it rises 652 to 655 ticks after ``t``, or
660.5 to 663.5 ticks (1.344 to 1.350 µs) after the failing bit reached the pin, with the 8.5
ticks of ``link_io``. ``dp_framing_lost`` follows within four clk_dp cycles (49 ns). Fixed
latency (Link loss) carries the second case on to the pins.

Loss with random bits
~~~~~~~~~~~~~~~~~~~~~

A lane that fails and sends random bits from then on passes each check by chance with a probability of 1/16, the CRC because x^4 + x + 1 maps any four or more
random bits onto every remainder equally, and the alignment word because it is four random
bits. With the fault at bit 4, the checks of its first two frames are all that the 2 us budget
can wait for. The CRC of the third frame is complete 956 ticks after the fault, and the 27
ticks left could not hold the crossing, the ramp and the path to the pins. The rules above
declare the loss from any two failures among those four checks:

.. list-table::
   :header-rows: 1

   * - Checks of the first two frames
     - Loss declared (ticks after the frame's first bit)
     - Probability
   * - Both checks of the first frame fail
     - 324
     - 225/256 (87.9%)
   * - Two or more of the four fail, but not both of the first frame
     - 644
     - 7,875/65,536 (12.0%)
   * - Three or four of the four checks pass by chance
     - 964 or later
     - 61/65,536 (9.3e-4)

Only the last row misses the 2 us of the requirement. It is a limit of the link format, whose
two 4-bit checks cannot tell a random lane from a good one more surely within two frames, and
no rule that keeps a single failed check from taking the link down can do better. Before the
third rule the first frame alone never declared a loss, and a first or second frame that passed
both checks (1 - (255/256)^2, 0.78%) put the loss at 964 or 1,284 ticks.

The fault phase of the table is the worst. A fault in the last 114 ticks of a frame, or in its
alignment word, leaves time for a fifth or sixth check. Taken evenly over the 320 phases, with
the chain of Fixed latency (Link loss) after the deciding bit, 6.2e-4 of random-bit failures
miss the 2 us, against 6.4e-3 before the third rule. A frame that passes both checks by chance
is released as good with its random payload, as before.

Link-up time
~~~~~~~~~~~~

Each lane hunts alone. In random payload a bit position is a candidate for 3 of the 256 values
of its two words a frame apart. A false candidate costs its lane one frame in 11 of 12 cases,
because its third word makes a run of the pattern with the two taken for 1 in 12 random words
on average (1/16 after ``1101 0010`` or ``0010 1101``, 2/16 after ``0010 0010``). It reaches the
link-up check only if its third word makes such a run (1/12), its fourth is the word that the
pattern gives (1/16), and the CRCs of its second and third frames pass (1/16 each). This happens
for 1 in 49,152 candidates (about 2^-15.6), so for 1 in 2^22 bit positions of random payload.
The first take after a reset has the first word after the reset as its word a frame back, so
the delay line adds no time to a link-up on clean words.

The link must come into frame within 19.7 frames of the start of the hunt at the median,
32.3 frames at the 90th percentile and 41.2 frames at the worst of 100 hunts in random payload
(12.8, 21.0 and 26.8 µs). Over the 100 random streams of the reference in
``tb/link/lock_time.py`` the link came up a median of 8.6 frames after the hunt began,
12.0 frames at the 90th percentile and 13.1 frames at the worst (5.6, 7.8 and 8.5 µs). Over the
100 link resets of the link testbench case ``relock_time`` the receiver RTL came up a median of
8.7 frames after the first line of the hunt, 11.2 frames at the 90th percentile and 15.0 frames
at the worst (5.7, 7.3 and 9.8 µs). A lane in frame on a false candidate makes the link-up
fail. It hunts again alone when it drops its alignment in the line after the last lane came
into frame, and every lane hunts again when the failure comes later, as a loss of framing
(Link up and loss of framing).

A constant sample costs its lanes at most two frames for each payload word that they take,
as they drop it at the first check after the take or the second. A payload that comes back to the same bits of
every frame cannot hold a lane off its own word, because the lane hunts on from the bit after
each failed word and meets its own word before a dropped position comes round again. Over 320
hunts that start at every line of the pattern's four frames, the receiver RTL came up at worst
7.2 frames after the first line of the hunt with slot 32 at a constant sample, 8.2 frames with
a tone in slot 32, and 11.2 frames with a random constant in one column of every lane (link
cases ``hunt_constant``, ``hunt_tone`` and ``hunt_random``, Link receiver testbench, Hunt
over a repeating payload). In the link testbench the case
``constant`` links up 4.2 frames after the first bit of the stream, as the same stream without
the constant sample does. In ``constant_lane`` and ``constant_lane0`` lanes take static ``0010``
words, and the link comes up 7.2 and 5.2 frames after the first bit, 3 and 1 frames later than
without the constant sample.

Timebase outputs and latency
----------------------------

``frame_toggle`` changes for every frame that the receiver writes, and also for a frame that a
loss among its own verdicts then keeps back. It changes at master position 2, which is a fixed
point of lane 0's frame and is not moved by the skew of the other lanes. ``lane0_offset`` is
lane 0's bit offset. It changes only when lane 0 takes a candidate, so it is stable from more
than three frames before the first change of the toggle. The
toggle is not reset, so that a reset never looks like a frame start.

In the table, lane 0's alignment word ends in line ``c0``, ``offset`` is ``lane0_offset`` and
``T_k`` is the readout cycle of word ``k`` (9 for word 0, 85 for word 44). Pin times include the
8.5 ticks of ``link_io`` from the pin to ``lane_bits``.

.. list-table::
   :header-rows: 1

   * - Event
     - clk_link cycle
     - Ticks from the frame's first bit at the pin
   * - ``frame_toggle`` changes for the frame, ``link_up`` rises with the first one
     - ``c0 + 13``
     - ``63.5 - offset``
   * - ``fifo_wr_en`` with word ``k`` of the frame
     - ``c0 + 94 + T_k``
     -
   * - slot FIFO takes word 0 (edge ending cycle ``c0 + 103``)
     - ``c0 + 104``
     - ``427.5 - offset`` (863.6 to 869.8 ns)
   * - earliest read of word 0 by the datapath
     -
     - ``461.5 - offset``

The last row allows one clk_link cycle and three clk_dp cycles (44.8 ns) for the crossing of a
word. With that, the datapath may start reading a frame 69.2 ns after the FIFO took its word 0,
and the later words of every period are still written ahead of a read of nine words in nine
cycles. The word schedule above needs 61.1 ns. It is set by words 6 and 8 of period 0 in the
frames whose period 0 is read at superframe cycle 0, and equally by word 8 of period 1 in those read
from cycle 22. The budget keeps the 69.2 ns of the earlier schedule, which leaves 8.1 ns
(4 ticks) of margin.

Slot FIFO
---------

``slot_fifo`` holds 512 slot words, the full depth of its block RAMs, enough for the excess of
the largest latency target over the least latency (324 words). The samples are in four EBRs and
the six flag bits in a fifth. The pointers cross in Gray code through two-flop synchronizers. The write side converts the
read pointer a cycle early, registers its full flag from the read pointer of the cycle before
and writes the memory a cycle after accepting a word, all of which only make the FIFO look
fuller. A read returns the word in the next cycle with ``rd_valid``,
and ``rd_word`` holds the last word read while ``rd_valid`` is low.

The writes of a frame are spread over 77 cycles and come no faster than the reads, so the fill
does not carry a whole frame. With the datapath reading word 0 of each frame 69.2 ns after it
was written, at most 7 words are in the FIFO. Each 100 ns that the read point lies later adds
about 7 words, so with the drift margin of the Fixed latency section (D = 50 ns, *assumed*) the
pre-fill is 2D (100 ns) and the fill reaches 21 words at a wander of +2D. To that the fill adds
the excess of the latency target over the least latency (up to 324 words at the largest target)
and the start quantization of the timebase, within the 512 words. A read that finds the FIFO empty while the link is
open is an underflow, and a write that finds it full is an overflow. A write that finds it full
while it is open and neither side is in reset also raises ``wr_full_drop``, which the top level
takes into ERROR[7]. ``tb_slot_fifo`` requires it for each of the 58 refused writes of its run
without reads, not for a write into the full FIFO after it has closed, and not for the writes
refused during a datapath reset.

Before its first write the receiver opens the FIFO one frame ahead, and the read side then
empties itself, so that the first word of a run is word 0 of period 0 of its first frame. The
words of the last frame of a run stay readable after a loss until the next run opens.
``fill`` is the level seen by the read side, and ``fill_min`` and ``fill_max`` are its extremes
from the first read of a run until ``fill_clear``.

Clock monitor
-------------

``link_io`` divides the forwarded clock by 16 ahead of ECLKSYNCB, in a counter that no reset
touches, and ``link_monitor`` samples the divided clock in clk_dp. Its level changes every 8
forwarded clock cycles, 2.67 clk_dp cycles. The clock is lost when 16 clk_dp cycles pass without
a change, which ``clock_present`` shows 100 to 120 ticks (16.7 to 20 clk_dp cycles) after the
last edge of the clock (Fixed latency, Clock stop). It has returned when, for 256 clk_dp cycles
(3.1 us) from the first change after a loss, no such gap occurs and 94 to 98 changes are counted
(96 nominal). ``clock_present`` is low from a reset until the first return, so a link clock that
has not run since the reset counts no loss.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - link (``rst_link``)
     - Lanes hunt, counts cleared in the 20 cycles after the release, FIFO closed. The FIFO takes
       no write, and its read side takes no read while it sees the write side in reset. The
       write pointer is never cleared. ``frame_toggle`` holds.
   * - datapath (``rst_dp``)
     - The read side empties the FIFO and takes no read. Writes are refused and reported as
       overflow, which is loss of framing, so the link comes up again with a new first frame.
       The clk_dp status and the clock monitor are cleared.

Both sides of the FIFO see the other side's reset through a synchronizer that their own reset
does not clear, so a side leaving reset knows the other side's state at once. A write in the
first clk_link cycle after a link reset is accepted. A read in the first clk_dp cycle after a
datapath reset finds the FIFO empty.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Carries
     - Method
   * - clk_link
     - clk_dp
     - slot FIFO write pointer, write side reset, FIFO open
     - Gray code or level, two flops
   * - clk_dp
     - clk_link
     - slot FIFO read pointer, read side reset, underflow
     - Gray code or level, two flops, underflow by toggle
   * - clk_link
     - clk_dp
     - lanes in frame, all in frame, link up, last loss cause
     - levels, two flops each
   * - clk_link
     - clk_dp
     - loss of framing
     - toggle, neither side reset
   * - clk_link
     - clk_dp
     - bad frame counts
     - one lane at a time, lane and count held from a toggle until its acknowledge returns
   * - forwarded clock
     - clk_dp
     - divided forwarded clock
     - two flops
   * - clk_link
     - clk_ts
     - ``frame_toggle``, ``lane0_offset``
     - sampled by the timebase (Fixed latency)

There is no multicycle or false path inside a clock domain.

Ports
-----

``link_rx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``lane_bits[19:0][3:0]``
     - clk_link
     - from ``link_io``, bit 3 the earliest (parameter ``FIRST_BIT_HIGH``)
   * - ``link_enable``
     - clk_link
     - CONTROL[3]; low holds every lane out of the hunt
   * - ``fifo_open``, ``fifo_wr_en``, ``fifo_wr_word``
     - clk_link
     - to ``slot_fifo``
   * - ``fifo_overflow``, ``fifo_underflow``
     - clk_link
     - from ``slot_fifo``, loss of framing while the link is up
   * - ``frame_toggle``, ``lane0_offset[1:0]``
     - clk_link
     - to the timebase
   * - ``link_up``, ``framing_lost``, ``loss_cause[4:0]``, ``lane_in_frame[19:0]``
     - clk_link
     - link up from the first frame written to a loss; loss pulse and its cause: two lanes
       (bit 0), one lane (two bad frames in a row, or both checks of one frame, bit 1), FIFO
       (bit 3), a lane dropped while coming up (bit 4). Bit 2 reads 0
   * - ``dp_link_up``, ``dp_all_in_frame``, ``dp_lane_in_frame[19:0]``, ``dp_loss_cause[4:0]``
     - clk_dp
     - the levels above; use the fall of ``dp_link_up`` to hold the datapath
   * - ``dp_framing_lost``
     - clk_dp
     - one cycle per loss of framing
   * - ``dp_lane_errors[19:0][15:0]``, ``dp_status_updated``
     - clk_dp
     - LANE_ERRORS[15:0] per lane, saturating; a pulse when one lane's copy is written

``slot_fifo``:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``wr_open``, ``wr_en``, ``wr_word``
     - clk_link
     - from ``link_rx``
   * - ``wr_overflow``, ``wr_underflow``
     - clk_link
     - a write refused, an underflow seen by the read side
   * - ``wr_full_drop``
     - clk_link
     - a write refused because the FIFO is full while it is open and neither side is in reset,
       for ERROR[7]
   * - ``rd_en``
     - clk_dp
     - read one word
   * - ``rd_valid``, ``rd_word``
     - clk_dp
     - the word, one cycle after ``rd_en``
   * - ``rd_underflow``
     - clk_dp
     - ``rd_en`` on an empty FIFO while the link is open
   * - ``fill[5:0]``, ``fill_min[5:0]``, ``fill_max[5:0]``, ``fill_clear``
     - clk_dp
     - level and its extremes, for FIFO fill statistics and the drift alarm

``link_monitor``:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``fwd_div16``
     - forwarded clock
     - ``link_clk_div16`` of ``link_io``
   * - ``clock_present``, ``clock_lost``, ``clock_returned``
     - clk_dp
     - level, and a pulse at each change
