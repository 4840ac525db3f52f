Uplink IF aggregator interface
==============================

This document describes the image as you see it from its pins and its registers. The package
pins, banks and I/O standards of every port are given in the pin and bank plan of the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - ``refclk``
     - in
     - LVCMOS33
     - 122.88 MHz board reference for the PLL
   * - ``rst_n``
     - in
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - LVCMOS33
     - host SPI, mode 0
   * - ``spi_miso``
     - out
     - LVCMOS33
     - host SPI read data, low from at most three clk_ctl cycles after ``spi_cs_n`` rises
       until the next read presents its data
   * - ``trig_in``
     - in
     - LVCMOS33
     - capture trigger, rising edge, at least 50 ns high
   * - ``status[3:0]``
     - out
     - LVCMOS33
     - PLL lock, all lanes in frame, output active, alarm
   * - ``link_clk``
     - in
     - LVDS
     - forwarded link clock, 245.76 MHz, both edges carry data
   * - ``link_d[19:0]``
     - in
     - LVDS
     - link lanes, 491.52 Mb/s each, frame format in the specification
   * - ``dac_d[15:0]``
     - out
     - LVDS
     - DAC sample bits, one 16-bit two's complement sample per tick (491.52 MS/s)
   * - ``dac_dci``
     - out
     - LVDS
     - DAC data clock, 245.76 MHz, one edge per sample

``status[3]`` (alarm) is high while any bit of the ERROR register is set, while the drift alarm
(STATUS[7]) is raised, or while the output is below full scale (STATUS[4] low) once its first
ramp-up since the board reset has ended. That first ramp-up starts when the ramp leaves zero
(STATUS[5] rises) and ends when the output reaches full scale, starts to ramp down, or drops to
zero for a RESET write. The pin therefore rises when the output starts to ramp down for a loss
of the link clock or of framing, a slot FIFO fault, a realignment or a RESET write, also during
the first ramp-up, and falls when the output is back at full scale, unless an ERROR bit or the
drift alarm still holds it. It stays low after the board reset, through the wait for the first
commit and through a first ramp-up that reaches full scale, unless an ERROR bit or the drift
alarm raises it. It follows the STATUS bits one clk_ctl cycle later.

While ``rst_n`` is low, ``status[3:0]``, ``spi_miso``, every ``dac_d`` pair and ``dac_dci`` are
held low, and the status pins stay low until the control domain leaves the reset that follows.
The board reset also stops the PLL, so these pins follow ``rst_n`` through asynchronous clears
with no clock edge. That path is not timed (Resets and clock-domain crossings, Board reset).

SPI protocol
------------

The host is the SPI master, in mode 0 (SCK idle low, data sampled on the rising edge). Every
transaction starts with ``spi_cs_n`` falling and carries one register access, most significant
bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 0
     - 0
     - 1
   * - 1 to 15
     - register address
     - register address
   * - 16 to 23
     - data bits 31 to 24
     - dummy bits, MISO low
   * - 24 to 47
     - data bits 23 to 0
     - data bits 31 to 8 on MISO
   * - 48 to 55
     - not used
     - data bits 7 to 0 on MISO

A write takes effect when its 48th bit is sampled, and a read needs 56 bits. A transaction that
ends early is discarded. Extra clocks after the last bit are ignored until ``spi_cs_n`` rises.

The pins are sampled in clk_ctl (61.44 MHz, 16.28 ns) through two-flop synchronizers. The image
presents each MISO bit after it has seen the preceding rising edge. MISO changes on the third
clk_ctl edge after SCK rises at the synchronizer, which is more than two and at most three
clk_ctl cycles after the edge (32.6 to 48.8 ns at the RTL ports, as the registers testbench
measures). The pin figures of the table below add the SCK input path and the MISO output path,
which together must take at least 0.5 ns and at most 16.1 ns.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Minimum
     - Maximum
   * - SCK frequency
     -
     - 15 MHz
   * - SCK high time, SCK low time
     - 33 ns
     -
   * - CS_N falling to first SCK rising edge
     - 33 ns
     -
   * - last SCK falling edge to CS_N rising
     - 33 ns
     -
   * - CS_N high between transactions
     - 50 ns
     -
   * - MOSI setup to SCK rising edge, hold after it (at the pins)
     - 5 ns, 5 ns
     -
   * - MISO valid after SCK rising edge
     - 33 ns (hold)
     - 65 ns

At 15 MHz the host samples MISO 66.7 ns after the edge that started the bit, which leaves
1.7 ns for board delay and the host's setup time. Hosts with a longer path must run SCK slower.

Read-back time
--------------

SLOT_GAIN, SLOT_POWER, LANE_ERRORS and the statistics are kept in clk_dp. A read of one of them
is sent across to clk_dp once its last address bit (bit 15) has been sampled, and the answer
must be back in the read data register one clk_ctl cycle before the image acts on the rising
SCK edge of the last dummy bit (bit 23), because bit 31 of the data is put on MISO at that
edge. That edge is the read-back time-out. A read whose answer is not back by then returns
0xDEAD0000 and sets ERROR[2] at its 56th bit, and a late answer is dropped. The time-out is
counted in SCK edges, so it grows as you run SCK slower. At 15 MHz the eight dummy bits take 533 ns, which is
at least 32 clk_ctl cycles between the two sampled edges.

The answer passes the request and response bundles (Resets and clock-domain crossings,
Crossings) and waits in the slot gain unit for a free cycle of its gain table and of its block
memory (Slot power detectors and gain, Read-back and status). The slot gain unit's answer time
is counted in clk_dp cycles from its request to its answer. The return synchronizer and the
read data register take three clk_ctl edges after the return toggle, so the toggle must be
seen by edge 28 after the address. The table gives the worst case at 15 MHz, with each
synchronizer missing an edge. The other registers in clk_dp are answered by the read-back unit
itself three clk_dp cycles after the request, well inside the time-out.

.. list-table:: Read-back time at 15 MHz, from the clk_ctl edge that takes bit 15
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - address register and the request bundle's source side (copy, compare, load)
     - 5 clk_ctl
     - 81.4 ns
   * - request synchronizer with one edge missed, and the read-back unit's register
     - 4 clk_dp
     - 48.8 ns
   * - slot gain unit answer, worst case in automatic gain mode
     - 21 clk_dp
     - 256.3 ns
   * - answer register and the response bundle's source side
     - 5 clk_dp
     - 61.0 ns
   * - return toggle, worst case
     -
     - 447.6 ns
   * - clk_ctl edge 28, the latest edge at which the toggle can be seen
     -
     - 455.7 ns
   * - margin
     -
     - 8.1 ns

The margin is less than one clk_dp cycle, so a slot gain answer of 22 clk_dp cycles can miss
the dummy bits at 15 MHz, and the slot gain unit must answer within 21. In automatic gain mode
it does so, also while a controller run meets a window scan. In manual gain mode the host's
read takes the gain table ahead of the controller's threshold work for staged gains, and
answers within 14 clk_dp cycles. At 14 MHz or below a read has more room, because the dummy
bits then last at least 35 clk_ctl cycles.

Registers
---------

Registers are 32 bits wide at 15-bit word addresses. Bits not listed read as zero and are
ignored on write, except in BLOCK_LENGTH, which is compared as a whole word. A BLOCK_LENGTH
write outside 1 to 4 and a CAPTURE_INDEX write with lane 3 are refused and set ERROR[3], and
a SLOT_CONFIG write with a bin outside -26 to 25 is refused and sets ERROR[1]. A shadow write
while a commit is pending is refused and sets ERROR[0] only (Outcomes of colliding requests).
RO registers ignore writes. A shadow register only takes effect at a commit.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x1FA90001
     -
   * - 0x0001
     - BUILD
     - RO
     - 52
     - [7:0] slots that the build can enable (52 from release 2.0, 48 in release 1)
   * - 0x0002
     - CONTROL
     - RW
     - 0x0000000C
     - [0] commit (write 1 to request, reads 1 while pending), [1] manual gain mode,
       [2] gain feedback enable, [3] link enable. A write with bit 0 set commits in the gain
       mode that it writes.
   * - 0x0003
     - STATUS
     - RO
     -
     - [0] PLL lock, [1] link clock present, [2] all lanes in frame, [3] timebase aligned,
       [4] output active (ramp at 1), [5] ramp moving, [6] commit pending, [7] drift alarm,
       [8] gains valid
   * - 0x0004
     - RESET
     - RW
     - 0
     - [0] link, [1] datapath, [2] DAC, [3] timebase; 1 holds that domain in reset
   * - 0x0005
     - BLOCK_LENGTH
     - RW
     - 3
     - [2:0] BL, the AGC block is 1024 BL slot periods; 1 to 4. A write reaches the datapath
       at most 0.25 us after the rising SCK edge of its 48th bit and takes effect at the next
       block end after that. The first block of an alignment takes the value in force at the
       datapath start.
   * - 0x0006
     - GAIN_MIN
     - RW
     - 256
     - [16:0] lowest gain that the AGC sets
   * - 0x0007
     - GAIN_MAX
     - RW
     - 131071
     - [16:0] highest gain that the AGC sets
   * - 0x0008
     - FB_BUDGET
     - RW
     - 0xFFFFFFFF
     - [31:0] cancellation energy budget per feedback window, in units of 2^16 LSB^2
   * - 0x0009
     - FB_CONFIG
     - RW
     - 0x32
     - [1:0] margin, a slot is hot above 2^margin times its target; [5:4] backoff shift
   * - 0x000A
     - PC_THRESHOLD1
     - RW, shadow
     - see tables
     - [16:0] stage 1 threshold in DAC LSB
   * - 0x000B
     - PC_THRESHOLD2
     - RW, shadow
     - see tables
     - [16:0] stage 2 threshold in DAC LSB
   * - 0x000C
     - LATENCY_TARGET
     - RW
     - see latency
     - [11:0] pin-to-pin latency in ticks
   * - 0x000D
     - RAMP_STEP
     - RW
     - 64
     - [16:0] ramp-up step per tick; 65536 is one step (immediate), 64 takes 1,024 ticks.
       A write is in use at most 0.25 us after the rising SCK edge of its 48th bit, also by a
       ramp-up in progress. The ramp-down does not use it.
   * - 0x0010
     - ERROR
     - RW1C
     - 0
     - [0] shadow write refused during a commit, [1] slot bin out of range refused,
       [2] read-back time-out, [3] value out of range refused, [4] slot FIFO read underflow,
       [5] DAC FIFO read out of place, [6] datapath step late or out of order, [7] slot FIFO
       write overflow

.. list-table:: Per-slot and per-lane registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100 + s
     - SLOT_CONFIG[s]
     - RW, shadow
     - 0
     - [31] enable, [5:0] bin, signed, -26 to 25. A write with another bin is refused. The
       enable of a slot at or above the BUILD count always reads 0.
   * - 0x0140 + s
     - SLOT_TARGET[s]
     - RW, shadow
     - 0
     - [30:0] target output power ``T_s`` in LSB^2 of the 16-bit bin value
   * - 0x0180 + s
     - SLOT_GAIN[s]
     - RW, shadow on write
     - 0
     - [16:0] a write sets the manual gain used in manual gain mode; a read returns the gain
       in force, [20] backed off
   * - 0x01C0 + s
     - SLOT_POWER[s]
     - RO
     - 0
     - [31:0] input power sum of the last usable block of the alignment, ``A_s >> 4``, and 0
       until the first (Gain control, Blocks and link loss); divide by the block length in
       periods for the mean
   * - 0x0200 + L
     - LANE_DELAY[L]
     - RW
     - 0
     - [6:0] input delay taps of lane L (0 to 19), applied while the link domain is in reset
   * - 0x0220 + L
     - LANE_ERRORS[L]
     - RO
     - 0
     - [15:0] bad lane frames since reset (saturating) and [16] in frame. Frames are counted
       while the link is up (Link receiver, Link up and loss of framing).
       The counts are kept while the link domain is held in reset for a missing or disabled
       link clock, so that you can read them after a loss, and return to 0 when the link domain
       leaves reset. A RESET write clears them. [16] reads 0 while the link domain is in
       reset.

.. list-table:: Statistics (read-only)
   :header-rows: 1

   * - Address
     - Name
     - Fields
   * - 0x0300
     - CLIP_EVEN
     - even DAC samples at full scale, stops at 0xFFFFFFFF
   * - 0x0301
     - CLIP_ODD
     - odd DAC samples at full scale, stops at 0xFFFFFFFF
   * - 0x0302
     - OVERFLOW1
     - stage 1 peaks dropped for want of a generator
   * - 0x0303
     - OVERFLOW2
     - stage 2 peaks dropped for want of a generator
   * - 0x0304
     - CANCEL_ENERGY
     - ``E_w >> 16`` of the last feedback window (composite frames ``64 w`` to ``64 w + 63``
       from the datapath start), all ones above 2^32 - 1
   * - 0x0305
     - BACKOFF_EVENTS
     - slots backed off since reset
   * - 0x0306
     - FIFO_FILL
     - [15:0] lowest and [31:16] highest slot FIFO fill since alignment, in words
   * - 0x0307
     - LATENCY
     - measured latency in ticks at the last alignment, 0 while the timebase is in reset
   * - 0x0308
     - FRAMING_LOSSES
     - losses of framing since reset
   * - 0x0309
     - CLOCK_LOSSES
     - link clock losses since reset. A clock loss counts here only, not in FRAMING_LOSSES.
       A link clock that has not run since the reset counts no loss.

.. list-table:: Capture registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0400
     - CAPTURE_CONTROL
     - RW
     - 0
     - [0] arm (write 1), [1] trigger now (write 1), [3:2] source (0 register, 1 clip,
       2 ``trig_in``), [4] tap after peak cancellation
   * - 0x0401
     - CAPTURE_PRETRIGGER
     - RW
     - 0
     - [12:0] rows kept before the trigger
   * - 0x0402
     - CAPTURE_STATUS
     - RO
     -
     - [0] armed, [1] done, [28:16] row of the trigger, counted from the oldest as in
       CAPTURE_INDEX
   * - 0x0403
     - CAPTURE_INDEX
     - RW
     - 0
     - [14:2] row counted from the oldest, [1:0] lane 0 to 2 (3 is refused)
   * - 0x0404
     - CAPTURE_DATA_I
     - RO
     -
     - I of the sample at CAPTURE_INDEX, 18 bits sign-extended
   * - 0x0405
     - CAPTURE_DATA_Q
     - RO
     -
     - Q of that sample; a whole read (56 bits) advances CAPTURE_INDEX to the next sample

A capture holds 8,192 rows of three consecutive composite samples (24,576 samples, 100 us).
Sample ``3 row + lane`` of the capture is read from row ``row`` and lane ``lane``. Rows written
before the capture was armed may be stale, so arm it at least 8,192 rows (100 us) before a
trigger if you need the full pre-trigger depth. The source, the tap and the pre-trigger depth
are taken when the capture is armed and the read mapping is fixed at the trigger, so a later
write of CAPTURE_PRETRIGGER, or of CAPTURE_CONTROL without bit 0, applies to the next capture
only. Rows are counted in samples of the selected tap, so the first row written after the arm
already holds a sample of the new tap.

ERROR[7:4] report faults of the image itself. Of the top-level cases only those whose link
drifts beyond the slot FIFO's margin, such as ``drift_underflow`` and ``drift_overflow``, set
any of them. Each bit is set when one of its fault flags rises and stays set until you write 1
to it. A flag that stays raised sets its bit only once, so the bit can be cleared while the flag
is still up, and it is set again only by the next rise of that flag or of another flag of the
same bit.

.. list-table:: Fault bits of ERROR
   :header-rows: 1

   * - Bit
     - Set by
     - Flag held until
   * - 4
     - a read of the empty slot FIFO while it is open, which also ends the alignment as a loss
       of framing while the link clock runs
     - eight clk_dp cycles after the last such read
   * - 5
     - a DAC FIFO read whose lap tag does not match within one run, as a read start off the
       schedule gives. The expected mismatches at a realignment and while the datapath is in
       reset send zeros and do not set it
     - the next DAC read start
   * - 6
     - a slot word out of order at the slot gain input
     - eight clk_dp cycles after the last such word
   * - 6
     - the output chain not finding sample 0 where the schedule puts it while the alignment
       lasts, a commit whose pulse builder had not finished when its 700 build periods ended,
       a gain controller run or a gain feedback run that missed its deadline (four flags)
     - the next datapath reset, and for the output chain's check also the next datapath start
   * - 7
     - a write into the full slot FIFO while it is open, which drops the word and, while the
       link is up, ends the alignment as a loss of framing
     - eight clk_link cycles after the last such write

A RESET write sets no bit of ERROR[7:4].

A slot FIFO underflow sets ERROR[4] and, about 120 ns later, ERROR[6], because the missing words
break the word order at the slot gain input (``drift_underflow`` ends with ERROR at 0x50). A
slot FIFO overflow sets ERROR[7] (``drift_overflow`` ends with ERROR at 0x80).

A stop of the link clock at a LATENCY_TARGET of 2,076 ticks or less can also set ERROR[4],
because the datapath can go on reading the slot FIFO for up to 166 ticks after the last clk_link
edge, past the last word that the FIFO holds (Fixed latency, Clock stop). Such a stop is not a
loss of framing. It counts in CLOCK_LOSSES only, and the output ramps down and returns as for
any clock loss. ERROR[4] then holds the alarm pin until you clear it.

The DAC FIFO's read side follows the run of the write side on which its last read start placed
it. At the first read that meets a row of another run, or of a write side in reset, the read
side stops and sends zeros until the next read start. This happens at every realignment, after
a datapath reset and after an alignment that ends after the datapath start with no read start
to follow. No read is then left unchecked, and the next read start checks every read again, so
a read that it places off the schedule sets ERROR[5].

A period that starts after word 0 without a datapath reset before it, because its first words
never reached the slot gain, sets ERROR[6] through the same word order check. The output is not
ramped down for it. The filterbank builds that period's frame from the words that arrived, and
those bins are exact. A bin that only the missing words feed keeps its record from the period
before. It then takes the last sample written for that bin into the frame buffer of this
period's parity by a slot in the same word position (the same ``s mod 6``) as the slot that won
the bin in the period before. With an unchanged slot map that is the winning slot's own sample
of two periods before. A bin that no slot fed in the period before reads as
zero. The next period starts at word 0 and its frame is exact again. Because the polyphase
filter keeps every frame for seven periods, the DAC output carries the old samples in the
composite of that period and of the six periods after it, and in whatever the cancellation
stages derive from those samples. The frames are checked in the frame assembler's lockstep
testbench (Synthesis filterbank, Frame assembler lockstep testbench), and the DAC output
follows from them through the filterbank.

Configuration commit
--------------------

Slot enables, bins, targets, manual gains and the cancellation thresholds are shadow registers.
You write them in any order and then write CONTROL with bit 0 set. The pulse builder then
computes the pulse from the shadow values, which takes about 90 us. The new map, enables,
targets, thresholds and pulse bank take effect together at the next gain update after the
builder has finished, and the gains computed at that update already use the new targets.
CONTROL[0] reads 1 until then. A commit never takes effect before the builder has finished.
Its build ends within 46 us, so the 700-period wait covers it, and a build that ran longer
would hold the commit and set ERROR[6].

In manual gain mode, while the link is down and the output is at zero, and after an alignment
when the builder finishes by the first gain update, the commit takes effect as soon as the
builder finishes. In the last case the first update already uses the new targets. A commit
whose builder finishes after a lost link has returned, but before the datapath has restarted,
takes effect after the first period of the restart. A commit that already waits for its gain
update when the link is lost takes effect once the output has reached zero, because the loss
drops that update. The output never starts to ramp up while a commit is pending.

After the board reset (``rst_n``) or a loss of PLL lock, every register holds its reset value
and the image waits for your configuration. It neither hunts the link nor aligns, and the DAC
pins stay at zero, until your first commit after the reset has taken effect. The image then
aligns on the next frame start and ramps up on that commit's configuration, as at power-up.
Write every register before that commit, LATENCY_TARGET included, because the alignment takes
the target in force at that time. Note that the link runs meanwhile, so a LANE_DELAY write
waits for the next restart of the link domain (see Outcomes of colliding requests).

Outcomes of colliding requests
------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Shadow register write while a commit is pending
     - The write is refused and ERROR[0] is set. The pending commit uses the values from before.
   * - Commit request while a commit is pending
     - Ignored. The pending commit completes as requested first.
   * - CONTROL write selecting manual gain mode while a commit waits for its gain update
     - The commit takes effect at the end of the period in which the new mode reaches the
       datapath, or when the builder finishes if that is later. The update's gains are dropped
       and the gains in force stay. The commit was written in automatic gain mode, so it is no
       commit of manual gains, and STATUS[8] reads 0 from the switch until one (Gains valid). The
       output keeps running until then, but after a realignment or a DAC reset it stays at zero.
   * - Read of a shadow register while a commit is pending
     - Returns the shadow value being committed.
   * - GAIN_MIN, GAIN_MAX or FB_CONFIG write while the gain controller computes an update, or
       the hot thresholds of manual gains
     - These registers are not shadow registers. A write is in use in the datapath at most
       0.2 us after its 48th bit is sampled (Slot power detectors and gain, Limits and margin).
       The controller clamps each slot's gain with GAIN_MIN and GAIN_MAX of one instant and
       computes its threshold with the margin of one instant, so the slots that it reaches
       before the new value use the old one and the rest the new one. Every update from a block
       that ends after the write, and every threshold of a commit that you request after it,
       uses the new value for all slots. The backoff shift acts on every sample of a
       backed-off slot from its arrival on.
   * - Read of SLOT_GAIN during a gain update
     - Returns either the old or the new gain of that slot, never a mix of the two.
   * - Capture read while a capture is running or triggered
     - Allowed. Rows not yet written in this capture return older data.
   * - Arm while a capture is running
     - The capture restarts and the earlier trigger is forgotten.
   * - Trigger before the pre-trigger rows have been written
     - The capture completes; the oldest rows hold data from before the arm.
   * - Reset of the control domain (board reset or PLL unlock) during an SPI transaction
     - The transaction is discarded. The next transaction starting after the reset ends is
       decoded normally.
   * - Board reset or PLL unlock while the link runs
     - Every domain is reset, and the shadow registers return to their reset values. The
       datapath makes no commit of its own, so your shadow writes after the reset are accepted
       as before any commit. The output stays at zero and STATUS[2] and STATUS[3] read 0 until
       your first commit has taken effect, and the output then returns on that commit's
       configuration at LATENCY_TARGET.
   * - RESET write holding a domain in reset
     - Registers stay accessible. Read-back of values kept in a domain held in reset returns
       their reset values, which are 0 for SLOT_GAIN, SLOT_POWER, LANE_ERRORS and the
       statistics. While the datapath is in reset, every read of these registers is answered at
       once with 0 and sets no ERROR flag. A commit requested while the datapath is in reset
       stays pending until the datapath leaves reset and the builder has run.
   * - Release of a RESET write of the datapath
     - The datapath commits the shadow registers by itself. CONTROL[0] reads 1 from the
       release until that commit has taken effect, and shadow writes are refused meanwhile as
       for any pending commit. A commit requested during the reset or during that commit is
       served by it.
   * - Read-back whose answer is not back by the last dummy bit (Read-back time)
     - Returns 0xDEAD0000 and sets ERROR[2]. The late answer is dropped.
   * - LANE_DELAY write while the link is running
     - Stored, and applied at the next restart of the link domain.
