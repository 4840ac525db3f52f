Synthesis filterbank
====================

The filterbank (``filterbank``, ``rtl/fb/``, clk_dp) turns the 52 gained slot samples of each
slot period into 32 composite samples. It follows the arithmetic of Datapath arithmetic (Frame
assembler and slot map, IFFT, Polyphase filter and Composite stream) to the bit. A frame
assembler scatters the six samples of every slot word into a double-buffered 64-bin frame, a
64-point IFFT transforms the frame on eight lanes in eight cycles, a reorder buffer turns the
IFFT rows into composite order, and three polyphase units each produce one composite sample per
cycle. Lane ``l`` of the output carries samples ``n = 3 t + l``, with no gap from sample 0 on.

Operation
---------

The unit takes the first slot word after its reset as word 0 of period 0 and from then on
expects the schedule of RTL structure (Datapath schedule): period ``3 u + i`` arrives as words 0
to 8 on consecutive cycles ``32 u + 11 i`` to ``32 u + 11 i + 8``, counted from that first word.
``bin_period_odd`` must be bit 0 of ``P``. The unit counts ``P mod 3`` itself from its reset.

Composite sample ``n`` leaves on lane ``n mod 3`` in cycle ``T0 + 48 + floor(n / 3)``, where
``T0`` is the cycle of word 0 of period 0. ``comp_valid`` rises in cycle ``T0 + 48`` and stays
high until the next reset. Measured from word 0 of period ``P``, sample ``32 P`` leaves 48 cycles
later when ``P mod 3 = 0`` and 47 cycles later otherwise.

The slot map is read from ``slot_enable`` and ``slot_bin`` in the cycle each word arrives. A
committed map that takes effect at period ``P`` must therefore reach these ports after word 8 of
period ``P - 1`` and before word 0 of period ``P``, and stay there for the whole period. Any
6-bit bin value is handled as in the model (bin ``b mod 64``), including the values that the
register refuses.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_dp``, ``rst_dp``
     - in
     - datapath clock and its synchronous reset
   * - ``bin_x[6]`` (``bin_t``), ``bin_word[3:0]``, ``bin_period_last``, ``bin_period_odd``,
       ``bin_valid``
     - in
     - gained samples of slots ``6 word`` to ``6 word + 5`` from ``slot_gain``
   * - ``slot_enable[51:0]``, ``slot_bin[51:0][5:0]``
     - in
     - committed SLOT_CONFIG enables and bins
   * - ``comp_z[3]`` (``comp_t``), ``comp_frame_start[2:0]``, ``comp_valid``
     - out
     - composite samples ``3 t + l`` on lane ``l``; ``comp_frame_start[l]`` marks ``r = 0``

The prototype is the parameter ``PROTOTYPE`` (224 taps of 18 bits, tap 0 in the low bits),
which defaults to ``H_TABLE`` of ``rtl/ifagg_tables_pkg.sv``.

Frame assembler
---------------

Every enabled sample is written into one of 48 distributed RAMs of 16 by 32 bits, chosen by
its input lane ``v`` and the bank ``k1 = k >> 3`` of its bin ``k``, at address
``{P mod 2, k mod 8}``. Odd bins of odd periods are negated on the way in. The RAMs have one
write port each, so the six lanes of a word never collide, and a bank holds exactly the eight
bins that IFFT lane ``k1`` reads.

An enabled lane is left out of the bin tracking when a higher enabled lane of the same word
has the same bin, so at most one lane of a word hits any bin. Six registers per bin then
record, one-hot, the lane that hit the bin last in this period. Words arrive in slot order, so
that lane holds the highest-numbered slot, as the model requires, and a bin with no bit set
reads as zero. The records follow the RAM writes by one cycle. Word 0 of a period clears every
record that it does not hit, and a reset clears them all. Both frame buffers share one set of
records. That is exact while every period starts with word 0 or follows a reset. A period that
starts after word 0 without a reset keeps the records of the period before in the bins that
its missing words feed, and reads those bins from the RAMs of the lanes that won them in that
period. The slot gain reports the missing words as a word order fault, and Interface (Fault
bits of ERROR) gives the outcome at the pins.

From the third cycle after word 8, the assembler reads bins ``8 k1 + k2`` for ``k2 = 0`` to 7
on eight consecutive cycles, taking each bin from the lane that won it, or zero if no slot
wrote it. The winning lane is looked up a cycle ahead of the data. Bin ``8 k1`` takes word 8's
hits on their way into the records, and bin ``8 k1 + 1`` the finished records in the next
cycle. In that cycle each bank also copies the records of its bins 2 to 7 into a shift register
and shifts one bin out per cycle, because the next period's word 0 can clear the records at
the end of that cycle even when it follows word 8 without a gap.

IFFT
----

The first eight-point transform (``idft8``) works over ``k1`` on the eight lanes, one ``k2`` per
cycle. Its outputs ``B[m1][k2]`` fit 18 bits, because each butterfly sum stays at or below
316,432 before the shift by 2. A corner turn of eight distributed RAMs stores ``B[m1][k2]`` in
bank ``(m1 + k2) mod 8`` at address ``m1``, double-buffered, so that one row ``m1`` can be read
per cycle after the eighth column has arrived. A rotator of three mux levels on each side moves
the lanes to and from the banks. On the read side each bank counts its own read address and
each output lane its own rotation, so that no register drives all 72 RAMs and their
multiplexers.

The twiddle stage multiplies lanes ``k2 = 1`` to 7 by ``W[k2 m1]`` on four MULT18X18D each (28
in all), with the operand and product registers inside the blocks. Lane 0 is delayed to match.
``C = CMUL(B, W)`` stays at or below 111,876 and fits 18 bits. The second transform works over
``k2`` and saturates to 18 bits, giving ``x[m1 + 8 m2]`` on lane ``m2`` in cycle ``m1``. Each
transform has five register stages. ROT45 is built from adders as ``46341 d + 2**15 =
(45 d << 10) + ((d + 128) << 8) + 5 d``, and the rounding constant of the output shift is added
into ``a[0]`` and ``a[4]``, which reach every output once with a plus sign.

Reorder buffer
--------------

The polyphase units read the lower half ``x_P[r]`` and the upper half ``x_P[32 + r]`` of each
frame as two streams in composite order, three samples per cycle. Sample ``r`` of a half goes
to column ``(32 P + r) mod 3``, which is the lane that needs it, and within the column to
sub-bank ``r >= 16`` at entry ``{P mod 2, (r mod 16) / 3}``. The four samples of a half that one
IFFT row delivers land in four different column and sub-bank pairs, so twelve distributed RAMs
of 16 by 36 bits take every row in one cycle.

The write enable, the write address and the lane select of each column and sub-bank pair are
registered in the reorder buffer. The IFFT gives the valid flag, row index and tag of its next
row one cycle ahead (``next_valid``, ``next_index``, ``next_tag``), so every RAM is still written
in the cycle its row leaves the IFFT. The IFFT row counter drives only these registers, and the
write data pass through one 2:1 select between the IFFT output register and the RAM.

The stream starts 7 cycles after the first IFFT row of period 0 and then reads three samples of
each half per cycle. With rows of period ``3 u + i`` written 11 and 22 cycles after those of
period ``3 u``, 7 cycles is the least delay at which every sample has been written before it is
read, and 11 cycles the most before the rows of period ``P + 2`` overwrite period ``P``.

Polyphase units
---------------

Unit ``l`` computes sample ``n = 3 c + l``. Tap ``t`` needs ``x_{P-t}[r + 32 (t mod 2)]``, which
is sample ``n - 32 t`` of the lower stream (even ``t``) or of the upper stream (odd ``t``). It
is held in column ``3 q - 32 t + l`` of stream word ``c - q``, with
``q = floor((32 t - l + 2) / 3)``, so each delayed tap is one block RAM (128 by 36 bits) written
with one fixed stream column every cycle and read ``q`` words back. Tap 0 is taken from the
stream directly.

.. list-table:: Stream word delay ``q`` and column of each tap
   :header-rows: 1

   * - Tap
     - Stream
     - Lane 0
     - Lane 1
     - Lane 2
   * - 1
     - upper
     - 11, column 1
     - 11, column 2
     - 10, column 0
   * - 2
     - lower
     - 22, column 2
     - 21, column 0
     - 21, column 1
   * - 3
     - upper
     - 32, column 0
     - 32, column 1
     - 32, column 2
   * - 4
     - lower
     - 43, column 1
     - 43, column 2
     - 42, column 0
   * - 5
     - upper
     - 54, column 2
     - 53, column 0
     - 53, column 1
   * - 6
     - lower
     - 64, column 0
     - 64, column 1
     - 64, column 2

The coefficients ``h[r + 32 t]`` come from four block RAMs per unit, each holding the whole
prototype and read on both ports, so that one block serves two taps. A read port's output is
reset to zero while ``P < t``. This is how the unit meets the rule that all history before
period 0 is zero: the history RAMs are not cleared after a reset, and whatever they hold is
multiplied by zero until the stream has overwritten it. The unit therefore needs no clearing
pass and has no ready output. A block RAM output takes 5 ns from the clock, so every history and
coefficient read is issued one cycle ahead (the reorder buffer gives the sample position of the
next stream word) and lands in a fabric register before the multiplier.

Each unit multiplies on 14 MULT18X18D, with operand and product registers inside the blocks,
and adds the seven products in two register stages. The sum needs 35 bits for this table (the
largest branch sum of ``|h|`` is 97,058), and the unit derives the width from the table when it
is elaborated. The sum is rounded by 13 bits, as ``((sum >> 12) + 1) >> 1``, and saturated to 18
bits.

Schedule
--------

.. list-table:: Cycles after word 0 of a period with ``P mod 3 = 0``
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 8
     - words 0 to 8 in, written one cycle later
   * - 10 to 17
     - winner lookup for ``k2 = 0`` to 7
   * - 12 to 19
     - IFFT input registers
   * - 17 to 24
     - first transform out, written to the corner turn
   * - 25 to 32
     - rows ``m1 = 0`` to 7 read from the corner turn
   * - 34 to 41
     - second transform out, written to the reorder buffer
   * - 41
     - stream starts (period 0 only)
   * - 48
     - composite sample ``32 P`` out on lane 0

Periods with ``P mod 3 = 1`` and 2 run the same steps 11 and 22 cycles later, and their first
composite sample leaves on lane 2 and lane 1 in cycles 58 and 69. The IFFT is busy on 24 of
every 32 cycles.

Reset
-----

A reset clears every control register, the bin records and the period count. Most datapath
registers and all RAMs keep their contents, which are never used: the bin records mask the frame
RAMs, each frame is fully written before the corner turn and the reorder buffer read it, and
the zeroed coefficients hide the history RAMs. No output is valid from the reset until cycle
``T0 + 48``. The first word may arrive in the first cycle after the reset ends.

Resources
---------

.. list-table:: Out-of-context build, seed 1 unless stated
   :header-rows: 1

   * - Item
     - Count
   * - MULT18X18D
     - 70 (IFFT 28, polyphase 42)
   * - DP16KD
     - 30 (history 18 and coefficients 12, ten per polyphase unit)
   * - Distributed RAM of 16 by 4
     - 564 (assembler 384, corner turn 72, reorder buffer 108)
   * - LUT4 before packing, with carry and RAM
     - 16,795
   * - Flip-flops
     - 7,278
   * - Fmax, seeds 1 to 3
     - 123.72, 115.11 and 114.27 MHz against 110 MHz

The out-of-context run puts the multipliers and block RAMs on their sites of the image
floorplan, because without them the placer can put a polyphase multiplier tens of columns from
its adder. The table is from an earlier commit, and the run record OOC filterbank holds the
figures of each commit since.

The frame assembler takes 5,297 of the unit's 18,392 logic cells after packing (commit
a7dbba5, run record OOC filterbank), most of them in its 384 distributed RAMs. Six write lanes
and eight read lanes need that many, because any lane can write any bank.

Developer testbench
-------------------

``tb/fb/run.sh`` writes vectors with ``model/dsp.py`` (``frame_assemble``, ``ifft64`` and
``polyphase``, with ``h`` from ``model/tables.json``), runs ``tb/fb/tb_filterbank.sv`` in
Verilator (or Icarus with ``SIM=icarus``) and ends with ``N passed, N failed``. It drives the
input on the schedule above from a reset and compares every composite sample and frame-start
flag, every IFFT row inside the unit, and the cycle of the first output.

.. list-table::
   :header-rows: 1

   * - Segment
     - Content
   * - random
     - 48 periods of random bins at full scale, all 52 slots enabled, a random map with shared
       bins
   * - tone
     - one slot on bin 5 with a constant sample
   * - random_map
     - random enables and 6-bit bins (values outside -26 to 25 included), map changed at two
       period boundaries
   * - tone_edge
     - slot 51 alone on bin -26 at full scale, starting in the first cycle after the reset
   * - fullscale
     - every bin at plus or minus full scale, saturating the IFFT and the polyphase output
   * - abort
     - random traffic, reset in mid-traffic after about 200 cycles
   * - random
     - a new run from period 0 right after that reset, against the model with zero history

Frame assembler lockstep testbench
----------------------------------

``tb/fb/run_assembler.py`` builds ``tb/fb/tb_assembler.sv`` in Verilator with the assembler
and ``frame_assembler_reference``, the release 1.1 assembler that
``tb/fb/assembler_reference.py`` writes from the history. Both get the same inputs, and every
output of the two is compared in every cycle, including the frame data outside
``frame_valid``. Two seeds of two million cycles each run in CI (``assembler-lockstep``), and a
third seed with ``+headless``. The run ends with ``N passed, N failed`` over the compared cycles
and checked frames.

With ``+headless``, about one period in 50 that follows a full period without a reset starts
at word 1 to 8, with idle cycles in place of its missing words. The testbench keeps its own
copy of the lane RAMs and the bin records as this section describes them, and checks the frame
of that period and of the full period after it against that copy in every bin. The release 1.1
assembler keeps a record per frame buffer and differs in the first of these frames, so the
lockstep compare is left out there and its differing cycles are counted. The two periods after
a headless period keep alternating parity and have no reset before them, so that no write or
reset meets a checked frame while it is read. A run without a headless frame, a following
frame or a bin that keeps a nonzero record of the period before fails.

.. list-table::
   :header-rows: 1

   * - Input
     - Content
   * - Periods
     - nine words on the superframe schedule (gaps of 2, 2 and 1 cycles), or with random gaps
       of 0 to 40 cycles
   * - Slot maps
     - random 6-bit bins, bins -26 to 25, up to six shared bins, the identity with two entries
       swapped, bins of banks 0 and 1 only, and slot number plus 0 to 2, each with all, none,
       48, about nine in ten or half of the slots enabled
   * - Map changes
     - in any cycle from word 8 to the next word 0, and in one mode at any word inside a period
   * - Parity
     - alternating, and repeated in one period of 20, as after a restart
   * - Resets
     - one per 300 periods, 1 to 6 cycles long, at any word or gap, with random inputs during
       the reset, and the words resuming at word 0 or inside a period
   * - Periods without their first words (``+headless``)
     - one in 50 of the periods that follow a full period without a reset, starting at a
       random word from 1 to 8
   * - Samples
     - random, with -32768 and 32767 in both halves
   * - Cycles without a word
     - random word number, last-word flag, parity and samples
