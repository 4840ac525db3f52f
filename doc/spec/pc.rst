Peak cancellation
=================

Each of the two stages (``pc_stage``) takes three composite samples per clk_dp cycle, finds
the peaks of the six DAC values that those samples become, and subtracts a scaled copy of the
cancellation pulse around every peak that a free generator takes. The pulse builder
(``pulse_builder``) computes the pulse from the committed slot configuration and writes it into
the shadow pulse bank of both stages. The arithmetic is fixed in Datapath arithmetic (Halfband
odd phase, Peak cancellation stage, Pulse builder), and the model in ``model/dsp.py`` and
``model/chain.py`` follows it. This section gives the structure, the timing and the rules that
the arithmetic leaves to the RTL. The figures are for the tables in force (K = 13, L = 96,
G = 2). Every one of them is derived in ``rtl/pc/pc_pkg.sv`` from ``K`` and ``L``, so a new table
only changes the numbers.

Stage
-----

Detection
~~~~~~~~~

The stage keeps its own copy of the halfband odd phase (``halfband_odd``), so it sees
``d[2n] = I[n]`` and ``d[2n+1] = Qodd[n]`` for the three samples of a cycle. The halfband adds the
symmetric pairs first and then sums the non-adjacent-form digits of ``hb[0..K-1]`` in an adder
tree sorted by shift, one register per level. With the current table that is 51 terms in six
levels per output, built from carry chains only, so no multiplier is used. Its latency is
``ceil(K/3) + 3 + levels`` cycles (14).

One cycle later each of the six values is compared with its two neighbours and with the
threshold. A value in a cycle without valid input counts as zero, so a peak is found at the
first and last sample of a stream exactly as the model finds it. The magnitude of -131072 is
taken as 131071. That value never occurs, because every composite is saturated symmetrically.

Generator allocation
~~~~~~~~~~~~~~~~~~~~

Up to three peaks can appear in one cycle, at positions ``k = m - 6u`` of cycle ``u``. Every
span quantity depends on ``k`` only, so the stage holds them as constants:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - First cycle of the span
     - ``u + floor((k/2 + k%2 - L) / 3)``, which is ``u - 32`` for ``k`` = 0 to 4 and ``u - 31``
       for ``k`` = 5
   * - First lane of the span
     - ``(k/2 + k%2 - L) mod 3``
   * - Last cycle of the span
     - ``u + floor((k/2 + L) / 3)``, which is ``u + 32``
   * - Span length
     - 65 cycles (64 for ``k`` = 5)

Each generator has a down-counter ``busy`` that holds its last span cycle relative to the
earliest possible first cycle of the next cycle's peaks. Two registered flags derived from it
say whether the generator is free for a span that starts in that earliest cycle or in the one
after. The allocator gives each peak, in order of ``k``, the lowest-numbered free generator not
taken by an earlier peak of the same cycle. The flags for the next cycle are the counter
comparison ANDed with "not taken in this cycle or the one before", and the counter itself is
loaded from the registered allocation a cycle late. The loop from the flags through the
allocator back to the flags is therefore a few LUT levels with no span arithmetic inside it.
Precomputing the flags is exact because a span lasts 64 cycles or more, so a generator taken in
one cycle is never free in the next two.

Generators
~~~~~~~~~~

A taken peak waits in its generator as a pending span until its first cycle reaches the
subtraction point, and then plays for 64 or 65 cycles. Because the rule admits a span only
after the previous one's last cycle, a generator holds at most one pending and one playing
span. A simulation assertion checks both facts. The pending span holds the magnitude and sign
of its coefficient, and the negation is done when the span starts to play, so the load path
from the allocation to the pending registers contains no adder.

Each generator reads three taps per cycle from its own copy of the bank, split into three
sub-banks by tap index modulo 3, so that the three lanes never hit the same RAM. The taps go to
six MULT18X18D, two per lane, each with its operand and product registers inside the block,
because the multiplier rows can lie far from the generator's logic. For an odd peak the multipliers compute ``(-c) pi`` and ``c pr``,
and the first is rounded with 0x7FFF instead of 0x8000, which gives ``-R(c pi, 16)`` exactly.
The three products are rotated onto the lanes by the span's first lane, the generators are
summed per lane, and the sum is subtracted from the composite delayed in EBR.

Pulse bank layout
~~~~~~~~~~~~~~~~~

The builder writes tap ``h`` at address ``h + 2L``. The stage stores it in sub-bank
``j mod 3``, row ``j / 3 + 1``, phase ``h mod 2``, where ``j = (h + 2L) / 2`` is the tap's index
within its phase, and the odd phase is stored with its halves swapped, as (``pi``, ``pr``).
Row 0 and the rows past the end of each phase are never written and stay zero, so the partial
first and last cycles of a span need no masking. Each stage registers the builder's write on
entry, with its own registers, and decodes it a cycle later, so a write lands in its sub-bank
two cycles after the builder's cycle. The decode reads the bank in force in that later cycle,
which is the bank of the builder's cycle because no swap comes in the cycle of a write. The
commit control switches only once the builder has raised ``bank_ready`` after its last write,
and the swap reaches the builder and stage 1 ``SWAP_DELAY`` (55) cycles later. A build that a
queued commit starts meanwhile is still in its slot pass then, and it holds its first write until
1024 cycles after the swap (Guard).
Stage 2 takes its swap 60 cycles after stage 1. A simulation assertion in ``pc_stage`` stops a
testbench that swaps in the cycle of a write. In that case the tap would go to the bank just
taken out of force.

.. list-table:: RAM per stage
   :header-rows: 1

   * - Use
     - Words
     - DP16KD
   * - Tap sub-banks, 3 per generator, word = bank, phase, 7-bit row
     - 512 x 36
     - 6
   * - Composite delay, 56 cycles in a 64-entry ring
     - 64 x 108
     - 3

Bank swaps and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_swap_in`` is sampled with an input cycle. If that cycle holds a frame start, the new bank
is in force for every span that starts at or after the frame start sample. Otherwise it is in
force from the cycle's first sample. The threshold port is latched at the same cycle and is in force for every
peak whose ``n0`` is at or after that sample, which is the rule of the model
(``model/chain.py``, a bank's first composite index). Outside a swap the threshold port is not
read, except during reset, when the stage loads it. The stage passes the swap on at
``bank_swap_out``, aligned with its output, so stage 2 switches at the same composite sample.
Writes from the builder always go to the bank that is not in force at the time of the write.

A reset puts bank 0 in force and leaves the taps of both banks. The stage keeps a flag per bank,
cleared by the reset and set by the first tap write into that bank. A generator loaded for a
span in a bank without the flag plays the span with a coefficient of 0, so the stale taps never
reach the output. The peak still counts in ``energy`` with its own ``c``, as in the model, where
the cleared configuration has an all-zero pulse.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles after the input cycle that causes it
   * - ``z_out``, ``frame_start_out``, ``valid_out``, ``bank_swap_out``
     - 60 (``PC_LATENCY``), fixed
   * - ``overflow`` for the peaks of a cycle
     - 19 (``PC_ALLOCATION_LATENCY``)
   * - ``energy`` of frame ``f``
     - 39 (``PC_ENERGY_LATENCY``) after the cycle with the first sample of frame ``f + 1``

The latency is the allocation latency, plus the 32 cycles by which a span starts before its
peak, plus the pipeline of a generator (9 cycles).

Ports
~~~~~

.. list-table:: ``pc_stage``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``threshold[16:0]``
     - in
     - PC_THRESHOLD1 or PC_THRESHOLD2, committed, latched at a swap
   * - ``z_in[3]``, ``frame_start_in[2:0]``, ``valid_in``
     - in
     - composite stream; a cycle without ``valid_in`` enters as zeros
   * - ``bank_swap_in``
     - in
     - one cycle, with the frame start of the first period of the new configuration
   * - ``z_out[3]``, ``frame_start_out``, ``valid_out``, ``bank_swap_out``
     - out
     - the same stream after cancellation
   * - ``energy[47:0]``, ``energy_valid``
     - out
     - sum of ``c*c`` of the taken peaks whose ``n0`` lies in one frame, once per frame in
       frame order
   * - ``overflow[1:0]``
     - out
     - number of peaks dropped in one cycle, 0 to 3
   * - ``wr_en``, ``wr_addr[8:0]``, ``wr_data[35:0]``
     - in
     - shadow bank writes from the builder, ``wr_data`` = (``pr``, ``pi``)

Pulse builder
-------------

The builder runs once per ``build_start``. It reads the 52 slots of the shadow configuration
through a read port with a fixed latency (``CONFIG_LATENCY``, 2 in the testbench) and computes
the pulse on two MULT18X18D, whose operand and product registers sit inside the blocks, in
five passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Work
     - Cycles
   * - Slots
     - From slot 51 down to 0, the first enabled slot to claim a bin wins it, which is the
       higher-numbered slot as in the frame assembler. ``W_b = isqrt(T_s)`` two bits per cycle.
     - up to 52 x 22
   * - Divide
     - ``V_b = (W_b << 16) // S`` for bins ``j`` and ``-j`` at once, 17 cycles per pair, then
       ``A_j = V_j + V_-j`` and ``B_j = V_j - V_-j``
     - 27 x 18
   * - Sums
     - ``sum A_j Ec[(j u) mod 128]`` and ``sum B_j Es[(j u) mod 128]`` for ``u`` = 0 to 64,
       one product pair per cycle. ``q[128 - u]`` is written from the same sums, with ``qi``
       rounded from the negated sum.
     - 65 x 27
   * - Guard
     - wait until 1024 cycles have passed since the last ``bank_swap``
     - 0 normally
   * - Window
     - ``p[h]`` for ``h`` = -2L to 2L, one tap per cycle, written to both stages
     - 4L + 1

A full build takes 2,949 to 3,781 cycles (36 to 46 us) in the testbench, against 700 slot
periods (7,466 cycles) allowed. The automatic gain section (Configuration commit) adds up the
passes. The folded sums are exact only if ``Ec[128 - i] = Ec[i]`` and
``Es[128 - i] = -Es[i]``. The builder checks that on the table at elaboration and stops with an
error otherwise. Bins outside -26 to 25 are ignored. The register map refuses them, so the
model never sees one.

The guard keeps the bank that a swap has just taken out of force from being rewritten while a
span still reads it. The last such span starts at stage 2 at most 60 cycles after the swap
reaches stage 1, plays from 53 cycles after its first sample enters stage 2 and lasts 65 cycles,
so the bank is read until 178 cycles after the swap. The guard of 1024 cycles leaves room for
the stage latencies to grow with the tables.

.. list-table:: ``pulse_builder``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``build_start``
     - in
     - start (or restart) a build from the shadow configuration
   * - ``slot_index[5:0]``
     - out
     - slot to read
   * - ``slot_enable``, ``slot_bin[5:0]``, ``slot_target[30:0]``
     - in
     - SLOT_CONFIG[31], SLOT_CONFIG[5:0] and SLOT_TARGET of ``slot_index``, ``CONFIG_LATENCY``
       cycles later
   * - ``bank_swap``
     - in
     - the swap as it reaches stage 1; clears ``bank_ready`` and restarts the guard
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - out
     - to both stages
   * - ``bank_ready``, ``busy``
     - out
     - the shadow bank is complete; a build is running

A swap must never come while the builder writes, and no more often than once per 1024 cycles.
The datapath control switches only while ``bank_ready`` is high, so the bank it puts in force is
complete. Its swap can still reach the builder with ``bank_ready`` low, when a queued commit has
started a new build in the ``SWAP_DELAY`` cycles between, and that build then waits out the
guard before its window pass.

Resources and timing
--------------------

Each unit is placed and routed alone with ``flow/ooc/pc_stage.sh``. The results are kept in
``runs/ooc-pc_stage.md``.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 (``TRELLIS_COMB``)
     - FF
     - DP16KD
     - MULT18X18D
     - Fmax, seeds 1 and 2
   * - ``pc_stage`` (of which ``halfband_odd``)
     - 8,800 (4,191)
     - 8,184 (4,742)
     - 9
     - 12
     - 118.37 and 116.33 MHz
   * - ``pulse_builder``
     - 1,471, with 36 RAM write ports
     - 679
     - 3
     - 2
     - 118.29 and 115.70 MHz

The figures are those of commit 81bbd41, whose ``rtl/pc`` is that of release 1.1. Both meet
the 110 MHz target. The worst paths run from a tap or table RAM's output into a
multiplier's operand register. The halfband figures are those of the unit synthesized alone
(LUT4 counts each carry cell as two), and the halfband is within about 5% of the LUT4 that its
adder tree needs (run record, eleventh place and route record).

Verification
------------

``tb/pc/run.sh`` writes vectors with ``tb/pc/pc_vectors.py`` from the model and runs two
Verilator testbenches, each ending with a line ``N passed, N failed``. ``tb_pc_stage`` drives six
streams: noise at several levels, a dense stream in which most peaks are dropped, a zero
threshold with impulses at both ends, two peaks in one cycle whose spans start either side of a
swap, rounding ties on both phases, and a composite from the model's filterbank. All but the
third swap the bank and threshold at a frame start, on each of the three lanes. Every output sample, every frame
energy and the overflow count of every cycle is compared with ``model.chain.StageStream``. The
first stream is also cut off halfway, so that the next reset falls with the pipeline full.
``tb_pulse_builder`` compares every tap of eight configurations with ``model.dsp.pulse_build``
and checks the build time, then repeats one with a swap just before the window pass and with a
restart. Neither testbench covers gaps in ``valid_in``. The RTL also compiles in Icarus, but the
testbenches run in Verilator only.

The stage bench of ``tb/unit/pc`` (CI check ``unit-pc``) ends with a noise stream that starts
straight after a reset, with no bank write and no swap before it. Bank 0 is in force then and
still holds the second pulse of the stream before, and the model expects an all-zero pulse for
every span up to the swap.

``tb/unit/pc/run.py --power-up`` (CI check ``unit-pc-power-up``) runs the stage bench of
``tb/unit/pc`` from two kinds of start. In the first, every reset begins with a tap write to row 0
of bank 1 held in the stage's write register, as a random power-up state can leave it. In the
second, Verilator starts every flip-flop at random (``--x-initial unique`` and
``+verilator+rand+reset+2``) with the seeds in ``RANDOM_START_SEEDS`` (106, 234 and 329). Each
of them starts with a tap write pending to a row that the builder never writes (row 65 of bank 1,
row 0 of bank 0, row 0 of bank 1), which about 2% of seeds do. Every output sample
must equal the model in both, because no tap write may land while the stage is in reset.
A change to the stage's flip-flops can change the state that a seed gives, so only the first run
is certain to place the pending write. ``--seeds`` runs other seeds.
