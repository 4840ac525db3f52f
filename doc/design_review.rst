Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. Each row gives the
failing case they showed, its severity, the fix now in the specification, and the test or run
that covers it. A second reading of the plan added rows 12 to 16, and rows 17 to 23 are faults
found during the design. Rows 28 to 30 come from a separate reading of the link reset copy, the
stages' builder write registers, the frame hold's pair copies and the slot FIFO's flag RAM
against the specification. Rows 31 to 33 come from a review of the frame hold's shifted column
hold (commit 391b3ce), its specification and the receiver testbench that checks it. Rows 34 to
39 come from a review of commit 27a335d, which registers the gain table writes beside the gain
units, adds the controller's clamp cycle and one-hot state register, and registers the
cancellation stage's threshold choice and the frame assembler's read addresses for clk_dp
timing. Of these, the one-hot state register was taken back in commit 06b0d33, and the gain
units' registered table writes (row 34) and the assembler's read address copies (row 39) in
commit 30ef51b, with the assertion that row 36 names, so those rows describe code that is no
longer in the image. The fault of row 36 does not depend on them. Row 40 is a fault that the
top-level case ``reset_control`` showed, and row 41 one that the top-level case
``agc_commit_early`` showed against the model. Rows 42 to 46 come from a separate reading of
the structural changes made for release 1.1 (the multipliers' inner registers, the datapath
control's box, the ramp step copy and the frame assembler's per-bank copies). Rows 47 to 51
come from a review of the field upgrade to 52 slots (release 2.0, commits 140d0bf and 4f32f5a),
which also read the bit identity target of commit 29068e3 and the 52-slot cases of commit
80aa66e as they stood then. Row 52 comes from a separate reading of the commit map fix of row 48
(commit faa3bb0), and row 53 from a separate reading of the registered later match of the lane
aligner and the pulse builder's delayed clear (commits efc1973 and 9f584ef). Rows 54 to 60 come
from a separate reading of the changes between commit 77dc47f and commit 2594f8d (the datapath
control's switch at once and map load, the slot gain's read-back order and the controller's
step flags, the frame assembler's shared records, the alarm pin and the fault bits of ERROR,
and the re-applied lane aligner and pulse builder forms). Rows 62 to 67 come from a separate
reading of the detection interpolator change (commits fe8fc43 to 111766a) of release 2.2. Release
2.3 withdrew that interpolator, and both stages detect with ``hb`` again, so rows 62 to 67
describe code that is no longer in the image, and the checks they name left with it. Rows 68 to
70 come from a separate reading of the release 2.3 changes to loss detection, the read start
gate and the commit wait. Rows 71 to 89 are faults and limits that the work on release 2.3
found in its own changes, in the model and in the checks. Rows 90 to 98 are faults of release 2.3 that
cases at its ports showed, and rows 99 and 100 crossing checks that the specification claimed
and no script made. Rows 101 to 104 come from a separate reading of the release 2.4 changes
(commits 548084d to 4b12164) and from the work on them. Row 105 is a limit that the interface
did not state, shown by stops of the link clock at low latency targets. Rows 106 and 107 are a
fault and lost timing of release 2.4 that cases at its ports and its run records showed, and
rows 108 to 110 limits that the work on release 2.5 found in its own changes and checks. Rows
111 to 113 are faults of the receiver's new hunt and of a DAC domain held in reset that cases at
the ports and the place and route runs showed. The "Status" column says whether the covering
check exists and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - One lane fails just after its alignment word. The two-miss rule declares loss at 1.30 us,
       a 256-tick ramp and the pin path bring the output to zero at about 1.97 us, and at 2.6 us
       when garbage happens to match the 4-bit alignment word.
     - high
     - Lane frames are held until the CRC and the next alignment word are checked, and bad
       frames are released as zeros. The ramp is 128 ticks.
     - Top-level cases ``lane_loss``, ``lane_loss_zero`` and ``all_lane_loss``: time from the
       loss at the pins to a zero DAC output, against 2 us
     - met: 528 ticks for one lane at one, 840 for one lane at zero and 528 for all lanes,
       against 983 (846 for one lane at one before row 19's fix)
   * - 2
     - Before loss is declared, corrupt samples reach the power detectors (a -40 dBFS slot returns
       4 to 7 dB low) and, through the filter precursor, the DAC pins.
     - high
     - As row 1. A block that contains a bad frame is not used for a gain update.
     - Top-level case ``lane_loss``: no DAC sample above the ramp envelope; top-level case
       ``agc_loss``: gains read back unchanged
     - met: no sample above the reference envelope in either loss case; in ``agc_loss`` every
       SLOT_GAIN read during the outage and after the return until the first new update
       equals the gain held from before the loss
   * - 3
     - With one pulse generator per stage, 44% of peaks are dropped in stage 1 and about 5e-6 of
       DAC samples clip.
     - high
     - At least two generators per stage, sized by the model.
     - Model run "clipping" at 48 and 52 slots, overflow per stage
     - met in the model: 0 of 1.22e8 samples at full scale, stage 1 overflow 1.1%
   * - 4
     - Detection on the complex samples misses peaks on the odd DAC samples, which are halfband
       values between composite samples.
     - high
     - Each stage checks all six real output samples per cycle with its own halfband odd-phase
       filter and cancels with a real or imaginary coefficient at the integer or half-sample
       pulse phase.
     - Model run "clipping", clip count by phase; RTL testbench of ``pc_stage`` against the model
     - met in the model (0 clips on either phase); ``pc_stage`` matches the model
   * - 5
     - A 15-tap halfband in 12 multipliers gives 34 dB where the mirror of a strong slot on a
       slot 30 dB weaker needs about 60 dB, and a filter tuned for 48 slots changes every output
       sample at 52.
     - medium
     - The halfband is built from LUT constant multipliers for the 52-slot band from the first
       release. The slot map refuses bins outside -26 to 25.
     - Model run "mirror rejection"; register test of an out-of-range bin
     - met: 75.4 dB against 70.5 dB; the register testbench sees out-of-range bins refused
   * - 6
     - Slot gain and IFFT need 36 multipliers in DSP row 58, but only 28 fit next to bank 6.
     - medium
     - Regions are defined by DSP column and every row's multiplier count is planned.
     - Placement record in runs/ with multipliers per row and region
     - met: every multiplier and block RAM is bound to a planned row by unit before placement;
       the routed image has 42, 35 and 37 multipliers in rows 10, 34 and 58, each unit's count
       per row recorded (runs/pnr-third.md, run I1)
   * - 7
     - The clk_dp and clk_dac boundary toggles, if synchronized like the link toggle, resolve
       either way from reset to reset and add a second tick of latency spread.
     - medium
     - Only the link frame start is measured asynchronously. The other phases are fixed by
       construction and read over timed paths.
     - Timebase test sweeping the link phase; routed timing of the timebase paths
     - ``latency_sweep`` case: 2,301 then 2,300 ticks over seven alignments; routed capture
       nets 1.54 and 1.52 ns against 4.07 in run P1 (runs/pnr-fourth.md), 1.81 and 2.06 in
       run I1 (runs/pnr-third.md), setup only; hold open
   * - 8
     - The receive card reboots and its clock returns with a new frame phase while the frozen
       receiver still believes it is in frame.
     - high
     - Clock loss holds the link domain in reset, stops its edge clock and resets its divider.
       The receiver hunts from scratch and the output stays at zero until a fresh alignment.
     - Top-level case ``clock_loss`` (stop mid-frame, restart at another frame phase)
     - met: output back by itself, latency 2,300 after the recovery
   * - 9
     - A target change reaches the pulse weight at once and the gain up to a block later, so the
       slot's cancellation error reaches 30% in between.
     - medium
     - Map, enables, targets and the pulse bank switch together at the gain apply instant after
       the pulse builder has finished. Generators latch their bank at the start of a span.
     - Top-level case changing a target and swapping two slots in mid-traffic; top-level cases
       ``agc_commit`` and ``agc_commit_hold`` in automatic gain mode
     - met: ``commit_midtraffic`` (manual gain) and ``agc_commit`` (a switch at a block update
       that enables one slot and disables another) match the model at every DAC sample across
       the switch, and ``agc_commit_hold`` opens the held ramp at the model's period. The
       automatic gain cases found a pulse bank swap 6 cycles late and a ramp 15 periods late,
       both fixed
   * - 10
     - Alignment at +D of the wander followed by a swing to -D is a 2D excursion, so a FIFO
       sized for D underflows.
     - medium
     - The slot FIFO is pre-filled and sized for plus and minus 2D, 2D is in the latency
       budget, and an overflow or underflow is loss of framing.
     - Top-level case drifting the link phase from +D to -D, and beyond 2D
     - met: top-level cases run with a wander of plus and minus D from +D, and
       ``drift_underflow`` and ``drift_overflow`` drift beyond 2D. The alarm rises past 2D,
       each FIFO fault is loss of framing, and the realignment gives 2,300 ticks again.
   * - 11
     - In the steady case, 17 to 34% of 10 us windows exceed the error budget by chance and
       would back off the momentarily strongest slot.
     - medium
     - Only a slot whose short-term power exceeds its target by a margin is backed off, and the
       backoff ends at its next block gain.
     - Model run "gain settling": steady case without backoff, +20 dB step on the strongest slot
     - met in the model: no backoff in 30 ms, settling 0.533 ms
   * - 12
     - After a link clock loss the only clock detector watches clk_link, which cannot toggle
       while its edge clock is stopped and its divider held in reset, so the return of the clock
       is never seen and the output stays at zero.
     - high
     - The monitor counts the forwarded clock ahead of ECLKSYNCB, outside the link reset, and
       restarts the gearing once the clock has run steadily for a set time.
     - Top-level case ``clock_loss``; ``link_monitor`` testbench
     - met: ``clock_loss`` recovers with the monitor's 256-cycle return window
   * - 13
     - On link return the ramp starts on gains measured before the outage. A slot that rose
       20 dB during the outage takes the composite to 1.6 dB below full scale and it clips.
     - high
     - On return the accumulators restart and the output stays at zero until every enabled slot
       has a gain from a complete new block and that data has reached the ramp.
     - Model chain with a step during an outage; top-level case ``agc_loss``
     - met: ``agc_loss`` returns with the strongest slot 20 dB higher, matches the model from
       the realignment with the output at zero until the first new update, and has no pin at
       full scale. It first found samples gained with the held gains in the filter histories
       at the ramp-up, now muted until each slot's first new gain
   * - 14
     - With lane skew, the common frame start can fall one word later after a restart in the
       other divider phase, moving the latency by four DAC samples.
     - high
     - The frame toggle and the bit offset are both taken from lane 0 before deskew, and the
       latency is defined at lane 0's pins.
     - Top-level case ``skew`` in both divider phases
     - met: ``skew`` passes bit for bit at 2,300 ticks in divider phase 1, and
       ``lane_delay_phase0`` and ``lane_delay_phase1`` force each phase, with lane 0 three bits
       late and one more bit of delay tap, and give 2,300 ticks in both
   * - 15
     - While the link is down no AGC block ends, so a commit that waits for a block boundary
       never completes and the host and the image wait for each other.
     - medium
     - While the AGC is held and the output is at zero, a pending commit applies as soon as the
       pulse builder finishes, and the ramp never starts with a commit pending.
     - Model rule in the AGC section; top-level case committing with the link down
     - met: every top-level case commits with the link down first
   * - 16
     - The crossing table synchronizes the clk_dac boundary toggle into clk_ts, a second
       quantized measurement that can read tick n or n+1 between resets.
     - medium
     - The row is a synchronous capture on a chosen clk_ts edge, checked from the routed
       delays at both corners.
     - Routed timing report of the timebase capture paths
     - open: the timebase reads the phases over timed paths, and in the routed images the
       capture nets take 1.54 and 1.52 ns (run P1, runs/pnr-fourth.md) and 1.81 and 2.06 ns
       (run I1, runs/pnr-third.md) against 4.07; nextpnr models one corner and no hold, so
       the second corner and hold are not checked
   * - 17
     - A slot held hot with its gain at ``g_min`` is released from backoff at every gain update
       and runs unprotected for 96 periods of every block, which clips 1.2e-4 of DAC samples.
     - high
     - A slot whose block power is still above its new hot threshold keeps its backoff across
       the update.
     - Model run "hot carrier"; slot gain testbench
     - met: 0 clipped, other slots at most 0.77%
   * - 18
     - With a 2048-period AGC block, estimation noise alone puts one gain update in 2,600 more
       than 0.5 dB off target.
     - medium
     - The block is 1024 BL periods with BL = 3 by default, which keeps the error at 4.4
       standard deviations and settles a step in 0.933 ms.
     - Model run "gain settling", steady case
     - met: 0 of 3,504 updates off, worst 0.424 dB
   * - 19
     - A lane sending random data passes CRC-4 and the next alignment word once in 256 frames,
       so loss is declared a frame late in about 0.7% of such failures and the 2 us ramp is
       missed.
     - medium
     - A lane frame that fails both its CRC and the next alignment word is loss of framing
       (commit c9db153). Any two failed checks in a lane's first two frames then declare the
       loss by 644 ticks, and the output is at zero 868.5 ticks after the fault at worst. The
       format is unchanged. Three or four of the four checks passing by chance is still late,
       which its 4-bit checks allow no rule to avoid.
     - Link cases ``lane_chance``, ``both_checks`` and ``lane_chance_late``; top-level cases
       ``lane_random_chance_pass`` (zero 840 ticks after the fault, at a seed chosen again for
       the alignment pattern),
       ``lane_loss`` and ``lane_loss_zero``; model run "loss timing"
     - met for one chance pass; 9.3e-4 of random-bit lane failures at the worst phase (6.2e-4
       over all phases) still miss the 2 us, listed
   * - 20
     - The output depends on the alignment frame modulo 6 (the odd-bin sign and the three-lane
       cycle grouping), so a testbench that assumes frame 0 compares against the wrong
       reference.
     - low
     - The testbench takes the alignment frame from the timebase and compares with the
       reference of phase (5F) mod 6.
     - Top-level testbench self-test with a wrong phase file
     - met
   * - 21
     - A 32-word slot FIFO overflows, because the difference between the latency target and the
       least latency (368 ticks at the default) waits in it.
     - high
     - The FIFO holds 512 words, enough for the largest target.
     - Top-level ``smoke`` case
     - met
   * - 22
     - The clk_ctl flop that stops the DAC edge clock is not timed by nextpnr. A route longer
       than one edge-clock period moves the DAC divider phase by two ticks between builds.
     - medium
     - The routed delay of that net must be read from each build.
     - Not yet checked
     - open, listed
   * - 23
     - The assembled image uses 77% of the LUTs, and its first place and route had not routed
       after more than an hour.
     - high
     - Regions per unit, the per-slot tables in LUT RAM and the capture buffer in sliced block
       RAM, which bring the image to 71% of the logic cells. The halfband cannot move onto the
       spare multipliers, because its pair sums are 19 bits wide.
     - Place and route record in runs/
     - open, listed: the best route left 167 wires overused in the filterbank and diverged
   * - 24
     - The slot gain unit writes ``scan_done`` and ``scan_block_done`` from two ``always_ff``
       blocks. Lint and the gain testbench accept this, but synthesis resolves the conflict
       with a constant: in the netlist of commit bda3f28 ``scan_block_done``,
       ``done_ready`` and the gain controller's ``run_start`` are constant 0 and ``scan_done``
       constant 1. In automatic gain mode, the reset default, no block gain is ever computed,
       ``gains_valid`` stays low and the output never ramps up. In both modes ``SLOT_POWER``
       reads 0. Every top-level case and the netlist smoke test run in manual gain mode, so
       none of them sees it.
     - high
     - Give each flag one driver, for example by setting them in the scan block from a
       registered finish pulse of the read pipeline, and fail the build on any net with more
       than one driver.
     - ``synth-drivers`` check (``scripts/check_synth.py drivers``) on the synthesis log
     - fixed: both flags are written in the scan block from the read pipeline's finish of the
       last slot; no net has two drivers in the synthesis of the fix, and the gain testbench
       passes
   * - 25
     - The six filterbank reset copies, added to close the clk_dp path of run P6 (12.47 ns
       against 12.21), are one flip-flop in the netlist of commit bda3f28:
       ``g_filterbank_rst[5].copy`` drives the assembler, the IFFT, the reorder and all three
       polyphase units as before. Their ``keep`` attribute sits on the wire, and synthesis still
       merges flip-flops with equal inputs.
     - medium
     - Put ``keep`` on each copy's ``always_ff``, as the ``dp_start`` copies and the lane copies
       have it. A synthesis of commit bda3f28 with only that change keeps six flip-flops, and
       the check passes on it.
     - ``kept-copies`` check (``scripts/check_synth.py copies``), which counts the flip-flops
       behind every group of kept copies in the netlist
     - fixed: ``keep`` on each copy's ``always_ff``; the synthesis of the fix keeps every group
       apart, the DAC FIFO's check copy of the read row included
   * - 26
     - A DAC domain reset that takes hold between ``dp_start`` and the DAC read start of an
       alignment (about 2.4 us at the default figures) ends the alignment with ``align_error``
       instead of restarting the read side, because the timebase takes a clk_dac slip outside
       the aligned state as a failure. The link is closed and hunts again, twice more while
       clk_dac is stopped, and the output returns 14 us after the release. The resets part of
       the specification says that a DAC reset keeps the last link alignment, and the testbench
       expects this, so it measures no latency after such a reset. The clk_ts state machine
       before the move to clk_dp had the same rule.
     - low
     - The timebase keeps the schedule through a clk_dac slip once ``dp_start`` has been handed
       over. The read window still fires on its match while clk_dac is stopped and places the
       restart phase ring, and when both windows have passed the clk_dp state goes to
       ``RESTART``, which reissues the read start on the 72-tick grid once clk_dac is locked
       again (Fixed latency, DAC restart). A slip before the hand-over still ends the
       alignment. The top level closes the output ramp while the read side waits for the
       restart (``dp_dac_wait``, commit c493712). The testbench starts a reset's windows no
       earlier than the first DAC sample of the segment in force and cuts each model interval
       at every reset that overlaps it in time (Top-level testbench, Domain resets).
     - Top-level case ``dac_reset_schedule``
     - fixed: ``dac_reset_schedule`` passes 24 checks and fails none, against 22 and 3 before
       the testbench change. The alignment on frame 3 is kept, with one alignment in the run.
       The RESET write begins at tick 840, before the first DAC sample at tick 2,077, where the
       reset's windows now start, and the reset holds from 252.76 to 262.94 us. The read
       restarts 28 clk_dac cycles after the release and ``status[2]`` rises 0.63 us after it.
       The envelope windows compare 361 and 696 samples, and the 56,784 samples from 256 ticks
       after that rise to the end of the run equal the model at 2,300 ticks. ``tb_timebase``
       passes 3,425 checks at commit c493712. The timebase alone reached clk_ts 362.32 and
       358.94 MHz against 330 and clk_dp 205.00 and 218.96 MHz against 110 on seeds 1 and 2
       (351.00, 335.68, 221.19 and 216.22 MHz on seeds 3 and 4) at commit 27fb597, and the
       register that commit c493712 adds was not placed out of context. Release 1.0 (commit
       30ef51b) does not hold the fix. It was taken out after run U27 of the tenth place and
       route record and put back for release 1.1.
   * - 27
     - With lane 0's delay tap at 123 taps or more (``delay_ui`` = 2) and a bit offset of 0,
       period 0 is readable in the slot FIFO 463.5 ticks after ``T0``, but ``FIFO_READY_TICKS``
       is 462, which covers the bit offset only. At ``LATENCY_MIN`` ``dp_start`` can fall at
       ``T0 + 512``, which leaves a pre-fill of 48.5 ticks against the 49.2 ticks of 2D. The
       bound ``LINK_FS_TICKS + 128 <= FIFO_READY_TICKS + 2D`` on the toggle misses the same
       ``delay_ui - bit_offset`` of up to 2 ticks.
     - low
     - Count the whole UIs of the tap in ``FIFO_READY_TICKS`` (461.5 + 2, rounded up to 464),
       which raises ``LATENCY_MIN`` to 1,936 ticks and leaves the default target 464 ticks
       above it, and add 2 ticks to the left-hand side of the bound (194 against 512 in the
       image).
     - Arithmetic in this row. No case runs at ``LATENCY_MIN`` with lane 0's tap at two UIs.
     - fixed: ``FIFO_READY_TICKS`` is 464 and ``LATENCY_MIN`` 1,936 (Fixed latency); not
       simulated at ``LATENCY_MIN``
   * - 28
     - The slot FIFO's write side takes its own copy of the link reset. The reset monitor, the
       top-level testbench and the four-state run watch only ``rst_link``, so a copy that
       released a cycle late would refuse the first write after a link reset, which the link
       section says is accepted, and no top-level check would see it.
     - low
     - The copies are two last stages of one synchronizer with the same input, clock and
       asynchronous preset (Resets and clock-domain crossings, Reset domains).
     - Kept-copies check of the synthesis (two distinct flip-flops). An equality probe of the
       two copies in ``resets`` and ``clock_loss`` found no difference; it is not in CI.
     - open, listed: no committed check compares the copies in simulation
   * - 29
     - Each cancellation stage registers the builder's write and decodes it a cycle later. A
       swap in the cycle of a builder write would then send that tap to the bank just taken
       out of force, where the earlier decode sent it to the new bank. This needs a build that
       overruns its 700-period budget (builds take 2,949 to 3,781 cycles against 7,466), and
       the commit control does not wait for ``bank_ready``.
     - low
     - The commit control now holds the last build period until ``bank_ready``, and sets
       ERROR[6] when it does, so a swap always follows the builder's last write. A queued
       build that starts before the swap reaches the builder waits out the 1024-cycle guard.
       A simulation assertion in ``pc_stage`` stops a run with a swap in the cycle of a builder
       write. The pulse bank section names ``bank_ready`` and the guard as the guarantee
     - CI check ``pc-swap-write``: a swap one cycle after the last write puts all six taps in
       the bank in force, and a swap in the last write's cycle stops on the assertion.
       ``unit-dp-control`` holds ``bank_ready`` low past the build periods in manual and
       automatic gain mode
     - fixed. ``unit-dp-control`` passes, and four of its checks fail on the commit control
       that did not wait (a switch 45 cycles before ``bank_ready`` rose)
   * - 30
     - The slot FIFO's flag bits moved to a block RAM in 9-bit mode, the only such use in the
       image, and the netlist model check covered widths 2, 18 and 36 only.
     - low
     - The netlist model check writes 6 bits of 512 words on one clock and reads them with an
       enable on the other.
     - CI check ``netlist-primitives``
     - met: netlist equals RTL over 20,000 cycles
   * - 31
     - No fault was found in the shifted column hold. It was worked cycle by cycle for a bad frame
       on each lane in turn and on lanes 16 to 19 and 0 to 3 in consecutive frames, which covers
       the samples and the bad flag of every word that spans two columns. It was also worked for
       a loss of framing while a frame is written, with words 41 to 44 at readout cycles 80, 82,
       83 and 85 of the free-running count, and for release decisions 80 cycles apart and at any
       count after a master jump or a reset. Word 44 is written before the next frame's first
       load (readout cycle 8) and shift (cycle 9), slots 52 and 53 select nothing, and
       ``bad_now`` changes after word 41 has taken it. A reset in mid-frame stops the writes
       until the next release with ``release_go``. The two-step lookups equal the tables one
       cycle later, and a release loads entries 0 and 1. Row 80, read in the release cycle,
       leaves the gather registers before the load in readout cycle 8, so a four-state run
       writes no unknown word. read_slang puts ``keep`` on the 18 select, 20 load and 16 shift
       flip-flops, and opt_merge never merges two cells that both carry it.
     - none
     - None needed.
     - ``tb_link_rx`` with the receiver cases ``every_lane``, ``spanning_lanes`` and
       ``loss_writing`` (these bad lanes and losses), and ``tb_slot_fifo``. A testbench of
       ``frame_hold`` alone with random bad lanes, losses, master jumps and resets against a copy
       of the hold RAM was run but is not committed.
     - met: 162 passed, 0 failed in Verilator and 324 in Verilator and Icarus together, every
       case in both; the ``frame_hold`` testbench matched about 13,000 words per seed in
       Verilator and 3,790 in Icarus. CI check ``kept-copies`` passes on the synthesis of
       391b3ce (18 selects, 20 load and 16 shift strobes).
   * - 32
     - The link section says that the 69.2 ns read start is set by word 8 of period 1 when period
       1 follows period 0 by 10 clk_dp cycles, and that 61.1 ns would do in the other phases. The
       phases are fixed by ``dp_start``, which puts period 0 of frame 0 on superframe cycle 0.
       Frames 1, 4, 7 and so on are read in the 10-cycle phase. Frame 1 has its period 0 read 54
       cycles (659.2 ns) after that of frame 0, while its word 0 is written 651.0 ns later, and
       the later frames repeat this. Their read start is therefore 8.1 ns later than that of
       frame 0, and their word 8 of period 1 (readout cycle 39 in both schedules) needs only
       61.1 ns at frame 0. Word 6 of period 0 set the 69.2 ns of the earlier schedule, and it
       moved from readout cycle 21 to 20. With the 44.8 ns crossing the new schedule needs
       61.1 ns, so the 69.2 ns budget holds 8.1 ns (4 ticks) that the text does not show.
     - low
     - State that the schedule needs 61.1 ns, set by word 6 of period 0 in frames read from
       superframe cycle 0 and equally by word 8 of period 1 in frames read from cycle 22, and
       that the budget keeps 69.2 ns as margin. ``FIFO_READY_TICKS`` is left at 464.
     - Arithmetic in this row, from the write times of Deskew and frame hold and the read cycles
       of Datapath schedule
     - fixed: the link section now gives 61.1 ns and the 8.1 ns of margin
   * - 33
     - The receiver testbench ends the link reset and presents line 0 with blocking assignments
       on a clk_link edge, so whether the receiver sees them at that edge depends on the
       simulator. Verilator takes both at the edge, and Icarus takes each a cycle later. In a
       case whose noise holds an alignment word that begins in line 0 (noise seed 28, lane 0
       start tick 333), lane 5 takes that word in Verilator but a later one in Icarus. The link
       then comes up at cycle 3,057 instead of 2,657, and Icarus fails the case on every slot
       word, the toggles and the link-up. Only the first case runs in Icarus, and the basic case
       has no such word, so the four-state run passes on its data alone.
     - low
     - Release both resets and present line 0 at the falling edge before the first sampling
       edge, so that every simulator starts the wire in the same cycle, and run every receiver
       case in Icarus. With that change the case passes in both simulators, and the basic and
       spanning cases still pass in Verilator.
     - ``tb_link_rx`` on every receiver case in Icarus (``tb/link/run.py --icarus``, outside
       CI, now runs them all)
     - fixed: the testbench changes its inputs at the falling edge; 324 passed, 0 failed with
       every case in both simulators
   * - 34
     - Automatic gain mode, a gain table write against the bank switch. The controller's last
       write of an update is granted in cycle W and is ``table_write_now`` in W+1, so the units
       write at the end of W+2. The controller is in SELECT in W+1, CHECK in W+2 and IDLE in W+3,
       and ``busy`` (registered) is low from W+4. ``apply_now`` needs ``busy``,
       ``write_request`` and ``result_valid`` low, so ``apply_event`` comes in W+5 at the
       earliest. An aborted run writes no update result after the abort and clears
       ``update_pending``, and a run still busy at the instant is not applied. The lanes take
       the bank bit in stage 0 and read the table in the next cycle, the read-back reads the bank
       in force, and a threshold job reads a staged gain in X+4 after its write in X (SELECT in
       X+1, CHECK in X+2, request in X+3), so no read meets the write's extra cycle. No failing
       case was found.
     - none
     - None needed.
     - ``tb/gain/run.py`` and the top-level cases ``agc_auto`` and ``agc_commit``, run with the
       change
     - no fault: 553,428 passed, 0 failed, as at 5b7739f, and both top-level cases pass with no
       assertion message
   * - 35
     - Manual gain mode as ``dp_control`` drives it. The 52 staged gains come in the 52 cycles
       after a build start, and the commit 700 periods later. With the datapath running, the
       switch follows the period tick of the read of word 8 in cycle c, so ``gain_commit`` is in
       c+2. The slot FIFO returns the word a cycle after the read, so the period end reaches
       ``slot_gain`` in c+2 as well and ``commit_event`` falls in c+3, two cycles before the
       first write of any later build. Before the first word
       after a reset, ``commit_now`` follows ``gain_commit`` in the same cycle. The register
       block refuses a new request while a commit is pending, so a build can start only after
       ``dp_control`` has switched. No failing case was found while the datapath runs (row 36
       covers a stopped datapath).
     - none
     - None needed.
     - ``tb/gain/run.py`` (scenarios ``events`` and ``gain``) and the top-level cases
       ``slots48`` and ``reset_commit`` in manual gain mode, run with the change
     - no fault: all pass with no assertion message
   * - 36
     - Manual gain mode, a link loss across a commit. The datapath has stopped at a period end
       under hold, after words have been seen, when ``dp_control`` switches, so ``slot_gain``
       keeps the commit waiting. The host reads the commit as complete and requests the next
       one while the link is still lost. That build writes slot 0 in cycle B and slot 1 in B+1
       (``table_write_now``), and the restarted datapath's first word 8 reaches stage 0 in B-1,
       so ``commit_event`` is in B. Every staged slot flips at the end of B. Slots 0 and 1 take
       their idle bank from the bank bits of B-1 and B, before the flip, so both new gains go
       into the bank just put in force. Their ``written`` bits are set again after the flip, and
       the next commit flips them back to the gains of two commits before (2000 and 2001 where
       4000 and 4001 were staged). Nothing is pending when the commit is taken in B-1, so
       ``controller_late`` stays low. With the word 8 in B+16, slots 17 and 18 are hit and
       ``controller_late`` is set. 5b7739f gives the same read-backs and output words, so the
       later unit write changes no gain, but the new assertion fires in B. The fault is older
       than the change.
     - medium
     - ``slot_gain`` takes a manual commit at once while its words are stopped, as before the
       first word after a reset. A registered flag is set on the third cycle in a row without a
       word in stage 0 and cleared at the next period end. While the datapath runs, the
       superframe schedule leaves at most two cycles without a word (two, two and one after the
       word 8 of its three periods), so the flag never rises with traffic and a commit then
       still switches at the first period end after it. Only an underflow of the slot FIFO can
       drop enough words with the datapath running, and it is handled as a loss. The flag does
       not use ``hold``, because ``dp_control`` reads on under hold up to the first period end,
       a link reset stops the slot FIFO's reads in mid-period (after word 6 in ``clock_loss``,
       seen with a simulation probe), and ``hold`` falls before the restart while the datapath
       is still stopped. It lasts until the restarted stream's first period end, not its first
       word, because ``tb_commit_loss`` puts ``gain_commit`` up to two cycles before that period
       end. In the image ``dp_control`` switches either on an idle tick, so that ``gain_commit``
       comes at most two cycles after ``dp_start``, no later than the first word reaches stage
       0, or on the read of word 8, which reaches stage 0 together with ``gain_commit``. Both
       ends therefore give the same switch there. A commit in the restarted stream's first
       period can change gains in mid-period, but the ramp is closed then and the commit holds
       it for 343 cycles. The flag replaces ``!words_seen`` in ``commit_now``, which keeps its
       six inputs. The write side takes the idle bank after a flip in registered form.
       ``host_flip`` registers the slot's ``written`` bit with the flip of the request cycle
       beside ``host_idle_bank``, and the table address takes their XOR, which is ``!bank_next``
       of the slot. Indexing ``bank_next`` itself put the 54-way mux behind the flip.
     - ``tb/gain/tb_commit_loss.sv``, which puts ``gain_commit`` in B-3 and starts the writes at
       once, the earliest that ``dp_control`` can, run by CI check ``gain-commit-loss``
       (``tb/gain/commit_loss.sh``) with the restart 1, 2 and 3 cycles after the commit.
       ``tb/gain/run.py``, the Verilator lint and the top-level loss, reset, commit and
       automatic gain cases, run with the change
     - fixed: ``gain-commit-loss`` gives 48 passed, 0 failed for each of the three restarts
       (before, 48 and 0, 47 and 1, 46 and 2). The restart 2 case passes with ``host_flip``
       alone and the restart 3 case needs the flag, and with the flag cleared at the first word
       the restart 3 case still fails on slot 0. ``tb/gain/run.py`` gives 553,428 passed, 0
       failed, and lint 0 messages. ``lane_loss``, ``all_lane_loss``, ``clock_loss``,
       ``resets``, ``reset_datapath``, ``reset_commit``, ``commit_midtraffic`` and six of the
       seven ``agc_*`` cases pass. ``reset_control``, ``agc_commit_early`` and
       ``dac_reset_schedule`` fail on the same checks with the same counts as at the parent
       commit. No top-level case takes a commit while the words are stopped. ``synth_ecp5`` of
       the unit gives 4,447 LUT4 and 4,446 flip-flops against 4,404 and 4,442, with 6 LUT levels
       from ``gain_write_slot`` into ``host_idle_bank`` as before and into ``host_flip``, and 2
       into ``commit_event`` as before. With ``bank_next`` indexed it gave 7 from
       ``commit_event`` and ``apply_event``. Out of context (``flow/ooc/slot_gain.sh``, seeds 1
       to 4) the unit reached 127.40, 136.52, 131.93 and 123.89 MHz against 137.40, 137.44,
       133.83 and 110.73 MHz for the parent commit, all above 110 MHz. The worst paths of these
       runs lie in the feedback, the controller and the hot compare, not in the changed logic.
       Release 1.0 (commit 30ef51b) does not hold the fix. It was taken out after run U27 of
       the tenth place and route record and put back for release 1.1
   * - 37
     - Gain controller clamp cycle and one-hot state. CLAMP_WAIT registers both compares and
       the limits from ``limit_min``, ``limit_max`` and ``limits_ordered`` of one cycle, the
       cycle after the last root step, which is the sample the old CLAMP state used. Worked
       through: a normal root, a saturated quotient (root ``2**17`` and up, above every
       ``g_max``), limits with ``g_max <= g_min`` (``g_min`` in both versions), and a limit that
       changes in the cycles around the clamp. The result is ``max(g_min, min(g_max, root))``
       of the same sample in every case. The hot shift is used only in DIVIDE_INIT of the
       second division. An enabled slot takes one cycle more, so 52 enabled slots with the
       longest waits for the scan take about 7,100 cycles, within the 10,922 of 1,024 periods.
       No state reads a value that is now a cycle stale.
     - none
     - None needed.
     - ``tb/gain/run.py``, longest controller runs, and the synthesis log in ``build/synth``
       (read, synthesis not run here)
     - no fault: the longest run in ``agc_52`` is 6,016 cycles (5,996 at 5b7739f), and the log
       recodes ``u_slot_gain.controller.state`` as one-hot. The one-hot encoding was taken back
       after run U21 (the controller grew by 366 cells and router2 diverged), and the clamp cycle
       stays
   * - 38
     - Cancellation stage threshold choice. ``next_p`` is loaded in the same branch as
       ``start_p`` and ``swap_p``, from the same ``start1`` and ``swap1``, with the old
       expression, and all three are cleared by the reset. From the first edge on, ``next_p[k]``
       therefore equals the old decode of ``start_p`` and ``swap_p`` in every cycle, and after
       the reset every value takes ``limit_now`` as before. No failing case was found.
     - none
     - None needed.
     - ``tb/unit/pc/run.py``, run with the change
     - no fault: 63,770 and 3,515 passed, 0 failed
   * - 39
     - Frame assembler read addresses. Each of the 48 ``address`` registers is loaded every
       cycle with ``{select_odd, select_index}`` and cleared by ``rst_dp``, as ``read_odd`` and
       ``read_index`` were, so it equals the old read address in every cycle, including the
       reset and the cycle after ``word_last``, when ``select_index`` is 0 and ``select_odd``
       takes ``word_odd``. No failing case was found.
     - none
     - None needed.
     - ``tb/fb/run.sh``, run with the change. The kept copies in the netlist were not checked
       here (``scripts/check_synth.py copies`` needs a synthesis)
     - no fault: 7,762 passed, 0 failed
   * - 40
     - Board reset in mid-traffic, forced at the supervisor's board reset input during a
       RAMP_STEP write at frame 20 (``reset_control``). Every domain is reset. The datapath
       starts a commit of its own 31 cycles after the release and reads the shadow tables while
       the host writes them again, and the control side, which knows of no pending commit,
       refuses none of those writes. The timebase arms at once and aligns on frame 54 with the
       reset value of LATENCY_TARGET (2,400 ticks against the host's 2,300). That commit
       switches with 25 of the 34 writes done, the ramp opens at 363.0 us, and the host's own
       commit, requested at 386.3 us, switches in mid-stream. The latency after the reset is
       then not the one before it, against the requirement of the same latency after every
       reset.
     - high
     - After a reset the commit control takes the crossed request toggle at the end of its
       settle wait as its own request. The control side holds the toggle at 1 only from a
       RESET write of the datapath, so the datapath commits by itself after that write and not
       after a board reset. A clk_ctl flag set by the first commit that completes after the
       control reset joins the timebase arming levels, so after a board reset the receiver
       does not hunt and the output stays at zero until the host's commit has taken effect, and
       the first alignment takes the host's target. The flag and the toggle sampling add no
       logic to the commit control's switch or to the slot gain.
     - Top-level case ``reset_control`` (160 more payload frames than before, 520 in all, with
       realignment references for frames 352 to 399) and its check that no alignment after the
       control reset comes before the last CONTROL read that found the commit pending. The
       other CI top-level cases, run with the change and a pin dump against the parent commit
     - fixed: ``reset_control`` gives 28 passed, 0 failed (26 and 2 before), aligned on frame
       367 at 2,300 ticks and exact for 55,680 samples from there. With the parent RTL the new
       check fails (alignment at 281.7 us, last pending read at 477.7 us). The other 28 cases
       give the same DAC pins bit for bit and the same check counts, ``reset_datapath`` and
       ``reset_commit`` with the image's own commit at the same time. ``synth_ecp5`` of
       ``dp_control`` gives 272 LUT4 and 483 flip-flops before and after. The whole image gives
       45,291 flip-flops against 45,287, and 26,106 LUT4 and 11,948 CCU2C against 26,072 and
       11,977, a shift between carry chains and LUTs that the flag does not explain and that was
       not traced. The change has not been placed and routed
   * - 41
     - Commit before the first update. With ``BL = 1`` a commit requested at segment period 515
       is built by 1,215, inside block 1 and before the ramp-up start, so the commit rule puts
       it in force at once and the update at 2,048 uses the new targets and enables. The image
       took the switch at once only with the link lost, so it waited for the end of block 1 at
       2,048 and switched at that block's update at 3,072, with slot 8 ungained and the ramp
       closed until then. 65,891 DAC samples differed. Switching at once alone is
       not enough, because the run of block 0 starts about 27 periods after the block end with
       the committed values, and a request up to ``Pc = N_b + 324`` must still reach it.
     - medium
     - The commit control also switches at once until the first ``gain_apply`` of the
       alignment, a flag in the top level beside its switch-at-once register. At the commit's first counted period it turns the controller's targets and
       enables to the shadow values if the period lies within 325 of the end of block 0, which
       a 9-bit count in ``dp_control`` decides, and pulses ``update_restart``. The slot gain
       then stops the controller for a cycle and starts the run of the pending update again.
     - Top-level cases ``agc_commit_early`` (request before block 0 ends),
       ``agc_commit_restart`` (request during the run of block 0), ``agc_commit_early_last``
       (the last period that switches at once) and ``agc_commit_early_next`` (one period
       later, switching at the update at 4,096). CI check ``gain-restart`` restarts the
       unit's update runs with unchanged targets and enables
     - fixed: the four cases pass, exact at every compared tick and in all 36 SLOT_GAIN reads.
       With the restart disabled ``agc_commit_early_last`` gave 65,891 mismatches and
       ``agc_commit_restart`` 3 differing SLOT_GAIN reads. ``gain-restart`` passes with 69
       restarts per scenario (68 during a run), fails with 309,865 checks when the restart only
       stops the run, and also passes without the stop cycle, which it cannot tell apart.
       Out of context, seeds 1 and 2:
       129.84 and 120.25 MHz against 127.40 and 136.52 before, 7,068 against 7,009 TRELLIS_COMB and
       4,449 against 4,446 flip-flops. ``dp_control`` alone grew from 272 to 285 LUT4, 15 to
       20 CCU2C and 483 to 495 flip-flops. Not placed and routed in the full image
   * - 42
     - Frame assembler bin copies of commit 3a41bcb, declared as an unpacked array. In the
       synthesized image each of the 36 ``g_track[k].track_bin[v]`` bits of the eight banks is
       driven by one flip-flop, which also drives ``lane_bin``, so one copy still feeds the
       tracking of all 64 bins. The enable copies and the read addresses stayed apart. The
       kept-copies check tested only the enables
     - medium
     - The bins are declared packed, which gives 8 distinct flip-flops per bit (commit
       5e69071), and the kept-copies check gains the bins
     - ``scripts/check_synth.py copies`` (CI ``kept-copies``), which fails on the netlist of
       3a41bcb with 0 nets of the packed name
     - fixed at 5e69071: 8 nets, 8 distinct flip-flops. Run U31 placed the netlist of
       3a41bcb with the merged copies
   * - 43
     - Frame assembler copies, function: reset, the cycle after ``word_last``, odd and even
       frames, and a slot map change in mid-frame, with each bank's read address and bin copy
       loaded from the same expressions as ``{read_odd, read_index}``, ``lane_enable`` and
       ``lane_bin``
     - none
     - none needed: the copies equal the old registers in every cycle
     - A Verilator testbench running the old and new module side by side for 400,000 cycles
       in each of two modes (ordered words with gaps, random words and period ends), with a
       reset about every 3,000 cycles and a new slot map about every 500. A planted fault
       (``word_odd`` in the read address) gave 716,045 differences. ``tb/fb/run.sh``
     - no fault: 0 differences over 266,045 and 88,585 frame cycles
   * - 44
     - Generator and pulse builder multipliers with their registers inside the MULT18X18D
       (commit 81bbd41): latency, signedness and reset of the products, in the behavioural
       model and in synthesis with ``tb/netlist/MULT18X18D.sv``
     - none
     - none needed: the generator's product is still ``c_a * tap`` three edges after the
       load, the builder's product still the operand selection two edges later, and neither the
       removed fabric registers nor the DSP registers are reset, before or after
     - Old and new side by side with random loads, pulse bank writes including -2^17 words and
       resets, built without and with ``SYNTHESIS``: 300,000 cycles for the generator, 400,000
       for the builder. ``tb/pc/run.sh``
     - no fault: 0 differences in both builds
   * - 45
     - The datapath control's box between the slot gain and the control box (commit 4960bb8)
       lies 28 columns from the pulse builder's box. In run U29 the datapath control's route
       into the builder's ``claimed`` failed on seeds 1 and 3 (68 endpoints, -1.15 ns, and 10
       endpoints, -0.16 ns), with boxes that were taken back afterwards
     - low
     - none while the path passes: it did not fail in runs U28 and U30. If it returns,
       ``build_start`` is registered inside the builder's box
     - ``timing_paths.py --list`` of every release run
     - open: the path passed on the three release seeds of run U32 that met every clock and
       failed on seed 2 by 0.01 ns (17 endpoints)
   * - 46
     - Ramp step copy (commit d42f82f): a RAMP_STEP write while a ramp runs takes effect one
       clk_dp cycle later than before. All six step multiples come from the one copy, so the
       change takes effect whole at a cycle boundary, and the specification gives no cycle for
       it. No testbench changes RAMP_STEP while a ramp runs, before or after the change
     - low
     - none: the setting crosses from clk_ctl on no fixed cycle. A ``tb/out`` case with a
       mid-ramp change would show that each DAC cycle uses one step
     - the output bench (``tb/out``) changes RAMP_STEP at seven points around the ramp start
       and in mid-ramp and checks that every clk_dp cycle of the ramp rises by one step; a
       copy that takes three of the step multiples a cycle late fails it
     - no fault: every change takes effect whole at a cycle boundary. The first cycle of a ramp
       takes a new step one edge later than a running ramp does. The crossing from clk_ctl is
       not in the bench
   * - 47
     - The netlist of commit 140d0bf, placed and routed on the committed seed 1
       (``flow/build.py pnr --seed 1 --timing-allow-fail``). With ``SLOTS_ACTIVE`` at 52 the
       netlist is no longer that of run U32: 26,327 LUT4, 11,942 CCU2C and 44,304 flip-flops
       against 26,304, 11,964 and 44,288. clk_dp reaches 72.12 MHz against 81.92, and 78
       endpoints fail by up to 1.66 ns (69.80 ns in all), every one inside the slot gain, from
       the gain controller's state register into its remainder through one route of 9.56 ns.
       The requirement asks the upgraded image to close again, and the change has no place and
       route run
     - high
     - none in this review. The path is the gain controller limit that the known issues
       name. It needs a register between the state decode and the subtractor's operand
       selection, or a floorplan change, and then the release target on all four seeds
     - ``scripts/pnr_report.py`` and ``scripts/timing_paths.py --list`` of the seed 1 run,
       and the same flow on the netlist of 5e69071 for comparison
     - open. The release target ran five times on clean clones (runs U34 to U38 of the twelfth
       place and route record). U34 (140d0bf) met no seed, U35 (faa3bb0, the fix of row 48) met
       seed 4 only, and U36 (9cc31ae, the tap RAMs without collision logic and the registered
       bad-frame clear, the limits of U35) met every clock on the committed seed 1 (clk_dp
       84.95 MHz) and on no other seed. Seed 4 of U36 missed clk_dp by 0.043 ns and clk_ts by
       0.268 ns. The controller decode limited U34 seed 1 and U36 seed 3, and the lane
       aligner's later match U34 seed 2 and U36 seeds 2 and 3. Run U37 (efc1973) formed the
       later match from registers and met clk_link on every seed, but missed clk_dp on every
       seed, and was taken back, as was U38 (9f584ef), which added the builder's delayed clear
       of row 53 and missed on seeds 1 and 2. The controller decode was not changed in 2.0.
       Release 2.1 steers the controller's operand registers by step flags and takes up the
       changes of U37 and U38 again, and run U39 (commit 2594f8d) met every clock with hold and
       early hold on all four seeds (thirteenth place and route record)
   * - 48
     - Manual gain mode, a commit in mid-traffic that changes the enable or the bin of a slot
       from 18 up, which every change of slots 48 to 51 does. ``dp_control`` switches the
       committed map and enables right after the period end of its own schedule, which is the
       read of word 8, while words 3 to 8 of that period are still in the slot gain (a word
       reaches the frame assembler 7 cycles after its read). Slots 18 to 51 therefore take the
       new enables and bins one period before the effective period, while their gains and the
       pulse bank change at it. Release 1.1 has the same logic, so the identity target cannot
       see it. A slot enabled with its gain still at 0 writes zeros one period early, which
       does not show at the pins (``commit_enable52`` passes)
     - medium
     - Delay the map and enables into the filterbank by ``READ_LATENCY + SLOT_GAIN_PIPE``
       cycles after a switch at once, as the pulse bank swap is delayed. A switch at a gain
       update already comes with the slot gain's output word 8 and needs no delay
     - Top-level cases ``commit_disable17``, ``commit_disable18`` and ``commit_disable49``
       (each disables one slot, in force from segment period 1031), and ``commit_disable52`` and
       ``commit_bin_swap`` of commit 80aa66e, which CI keeps as known misses
     - fixed in commit faa3bb0, which loads the filterbank's own map ``SLOT_GAIN_PIPE`` (6)
       cycles after an immediate switch. Before it, ``commit_disable18`` and
       ``commit_disable49`` differed from the model in 449 and 416 DAC samples and matched a
       model variant that switches slots 18 and up one period early. With it, these cases,
       ``commit_disable52``, ``commit_bin_swap`` and their copies with the last old period in
       the other two places of the superframe pass, and an assertion that the filterbank's map
       changes only between two periods holds in every top-level case in CI. A copy of the RTL
       with the map loaded two cycles after the switch stops on that assertion. The delay of
       7 also passes and 8 stops after a period of ``P mod 3 = 2``, so 6 is the earliest legal
       cycle and leaves one cycle of room
   * - 49
     - ``scripts/identity.py slots52_off``, a case with carriers on all 52 slots and slots 48
       to 51 disabled, is not run, because the target runs only the cases that the tree of
       release 1.1 also holds. None of those carries anything above slot 47, since every case
       there has 48 slots or fewer, and ``make identity`` passes with the case listed as not
       run. The target therefore shows the identity only with slots 48 to 51 silent on the
       link, not while an upgraded receive card sends them and the host keeps them off
     - low
     - Run every case whose enables stay below slot 48, wherever it comes from, and add
       ``slots52_off`` and ``agc_off52`` to the cases of the target
     - ``slots52_off`` (manual gains) and ``agc_off52`` (automatic gain with the feedback) on
       the RTL of 5e69071 and of 140d0bf with a DAC pin dump each
     - no fault in the image: both pairs of pin dumps agree on every tick (81,074 and 293,600
       ticks), and all four runs match the model. The target now runs every case with slots 48
       to 51 off, and ``make identity`` at commit c834be7 found both cases identical
   * - 50
     - The requirement asks for the output of the first release, while the identity target
       and the specification take release 1.1. Release 1.0 (commit 30ef51b) and this tree
       differ at the DAC pins of ``agc_commit_early_last``, a case of 9 slots, on 65,891
       ticks (134,121 to 200,027), because 1.0 switches that commit at the second update
       (row 41). Row 40 changes the output after a board reset as well. A unit that goes
       from 1.0 straight to 2.0 sees its output change with slots 48 to 51 off
     - low
     - none in the RTL, because taking back rows 40 and 41 would bring their faults back. The
       specification must name release 1.1 as the reference of the identity and state where
       1.0 differs, so that the customer can confirm which image the first release means
     - ``agc_commit_early_last`` on the RTL of 30ef51b and of this tree with the testbench
       of this tree and a pin dump each
     - 1.0 gives 17 passed, 2 failed (65,891 mismatches against the model), this tree 19
       passed, 0 failed. The specification (Top-level testbench, Bit identity with release 1.1)
       and the README's upgrade procedure now name release 1.1 as the reference and say where
       1.0 differs. Whether the customer means 1.0 or 1.1 is open
   * - 51
     - ``lane_loss`` (lane 7 stuck from frame 20, no return). The output is at zero from tick
       7,250 to the end of the run, but ``status[3]`` stays low throughout. The interface
       says the alarm pin is high while any ERROR bit is set, while the drift alarm is raised,
       or while the output is ramped down after the link had been running. The image drives
       it from the drift alarm and the datapath error flags only (``dac_alarm`` in
       ``ifagg_top``). No top-level check reads the pin outside the drift cases, and the alarm
       check that commit 80aa66e adds to ``scripts/full_runs.py`` counts any rise in a clean
       case as a failure, which every case would give with the pin as specified, because
       every case ends with the link clock stopped
     - medium
     - Add the ramp-down after a running link and the ERROR bits to the alarm, or correct the
       interface. Judge ``status[3]`` in the loss cases, and let ``full_runs.py`` expect the
       rise after the end of the stream
     - ``full_runs.py`` fails a clean case on a rise of the pin before the output's fall at the
       end and on a fault bit in ERROR[6:4]; a copy whose output chain always raises its
       schedule error fails ``smoke`` on both. ``tb_timebase`` realigns 24 times without a
       reset and counts DAC FIFO error rises (6 with the old check, 0 with the new)
     - fixed in the RTL. The pin follows the interface: ERROR bits, the drift alarm, and the
       output below full scale after it was active once. The DAC FIFO error, the slot FIFO
       underflow and the datapath's late and sequence flags set ERROR[6:4] instead of the pin.
       The pulse before the output returned was the DAC FIFO's error flag for the one clk_dac
       cycle between a new run's first write and its read start, and the flag now counts a
       mismatch within one run only. ``all_lane_loss`` shows the pin rise with the loss and fall
       when the output is active again. Every top-level case now judges the four status pins
       against the interface in windows (Top-level testbench, Status pins), the loss cases
       included, and all pass
   * - 52
     - ``agc_commit_mode_switch``: automatic gain mode with the output open, a commit whose 700
       periods end inside a block, and CONTROL written to manual gain mode while the commit
       waits for the block end. ``dp_control`` goes back from ``WAIT_BLOCK`` to ``BUILD`` with
       ``built`` already set and switches in that cycle, which can lie inside a period, so the
       filterbank's map changes between two words of one period. A commit that waits through
       a loss in automatic gain mode and switches when ``before_update`` rises at the datapath
       start can do the same (worked by hand, not run). Release 1.1 switches its map at once in
       these cases as well
     - medium
     - A switch at once is taken only in the cycle after a period tick, and an idle tick in
       the ``dp_start`` cycle does not count (commits 1a13e63 and 598d6a4). The model takes a
       change to manual gain mode during a commit, at the period that the case gives as
       ``manual_period`` (commit 42d2a7e)
     - ``top-agc-commit-mode-switch`` and ``unit-dp-control`` in CI
     - fixed in the RTL and the model. The testbench aims the CONTROL write at the case's
       ``manual_period`` (3,050) from the request delay that it measures at the first commit
       and the derived crossing window, and checks on a probe of the commit control that the
       flag arrives inside the window with 2 cycles to spare either way. The case passes
       (291,520 DAC samples, 0 mismatches), and moving the flag's period by one either way
       (``+mode_period_shift``) gives 377 and 392 mismatches. The unit testbench shows the
       restart and idle-tick switches 3 and 1 cycles after ``dp_start`` before the fix and 9
       cycles after it with the fix
   * - 53
     - The pulse builder's check of its delayed clear asserted that the clear never meets
       LOOKUP or DECIDE. The clear always falls in READ, the state that the build start sets,
       so the check could never fire, and it left out the later states that read or write the
       claimed flags and the weight sum (NEXT_SLOT, DIVIDE, DIVIDE_STORE)
     - low
     - The check asserts that the clear falls in READ, which covers every reader and writer.
       The reading found both changes sound: an equivalence proof of the old and new lane
       aligner (``equiv_simple -seq 5`` and ``equiv_induct``, 93 cells proven) and a lockstep
       run of the old and new pulse builder over 1.46 million cycles with starts during a
       build, resets after a start and bank swaps gave no difference at the outputs (neither
       the proof script nor the lockstep testbench is committed)
     - ``unit-pc`` with the check; a copy that sets LOOKUP at the build start stops on it
     - fixed in commit 1be45f5. Both changes were taken back in commit a478cc4 after run U38,
       so this row describes code that is no longer in the image
   * - 54
     - ``agc_commit_loss_apply``: automatic gain mode at ``BL`` 1, a commit whose build ends at
       about 592 us inside a block, whose block ends at about 623 us, and every lane lost at
       690.91 us, before that block's gain update. ``dp_control`` waits in ``WAIT_APPLY`` for
       ``gain_apply`` and does not look at the switch-at-once flag that the loss raises. The
       datapath start of the new alignment clears the slot gain's pending instant, so the next
       ``gain_apply`` is the first update of the new alignment. The pulse bank swaps at
       1,012.61 us, 268 us after the alignment at 744.22 us, and CONTROL[0] reads 1 and every
       shadow write is refused for the whole outage. The same commit switches 0.3 us into the
       outage when the loss comes before its block end (``agc_commit_loss``). The AGC
       specification (Configuration commit) says that a commit takes effect at ``Pc + 700``
       whenever the output is at zero with the link lost, and the interface gives no outcome
       for a loss between the block end and the update
     - low
     - ``WAIT_APPLY`` goes back to ``BUILD`` when the switch-at-once flag rises, as
       ``WAIT_BLOCK`` does, so the commit switches at the next ``switch_tick`` through the
       ``MAP_DELAY`` map path, and the dropped update leaves the gains in force. ``use_shadow``
       stays set until the switch, because the shadow targets are committed there. A change to
       manual gain mode after the block end now also switches the commit at once, at ``Pm``,
       instead of at the dropped update. The model follows and refuses a mode change in the
       period after the update, and the AGC specification and the interface state both cases
       (commits bbd6d1c and 8b42eaa). It was taken back in commit e60e5ed after run U40 and
       applied again in commits bee7a22 and e26e627, together with a floorplan box for the
       capture buffer, whose write enable limited seed 2 of run U40
     - ``agc_commit_loss_apply`` with the testbench setting ``commit_in_outage``, which requires
       the planned commit's bank swap between the loss and the return, in CI as
       ``top-agc-commit-loss-apply``. A copy of ``agc_commit_loss`` with the setting passes
       (swap at 606.555 us, outage 606.254 to 659.558 us)
     - fixed. ``top-agc-commit-loss-apply`` passes in CI, with the bank swap at 691.284 us
       against an outage from 690.906 to 744.177 us, 0 mismatches in all four DAC windows and
       48 of 48 SLOT_GAIN reads. ``unit-dp-control`` has a loss and a mode change during the
       wait for the update, and both fail on the previous RTL (no switch within 40 cycles).
       No top-level case changes the mode after a block end
   * - 55
     - The host's gain read goes ahead of threshold work since commit 44ddfd0, and
       ``gain-readback-manual`` answers 4,719 reads within 14 clk_dp cycles with 52 staged
       gains. The interface (Read-back time), the gain specification (Read-back and status),
       the testbench specification (Statistics and read-back testbench) and the README's known
       issues still say that threshold work takes the gain table first, that a manual-mode read
       takes up to 25 cycles and returns 0xDEAD0000 with ERROR[2] at 15 MHz, and that
       ``gain-readback-manual`` stays a known miss
     - low
     - Describe the host-first order and the 14-cycle answer in those four places
     - ``gain-readback-manual`` in CI: pass, longest answer 14 cycles, and its planted
       controller-first run fails at 25
     - fixed in commit 9263cd9
   * - 56
     - A reading of the datapath control's switch at once, its map load from the shadow
       registers and its delayed acknowledge (commits 1a13e63, 598d6a4 and b0ec31a) against the
       slot gain pipeline and the frame assembler: a switch at once, at a gain update, after a
       return from the block wait, at a datapath start and after a reset. A word read from the
       slot FIFO in cycle ``r`` reaches the assembler's map registers in cycle ``r + 7``, and the
       map loaded ``MAP_DELAY`` cycles after a switch in cycle ``s`` is first used by the word
       read in cycle ``s``. A switch one cycle after a period tick therefore lands between two
       periods, also across the single idle cycle 31 of the superframe and in the ``dp_start``
       cycle. The staged manual gains commit at the slot gain's period end in cycle 10 of the
       period that the switch closes, the cycle in which ``gain_commit`` arrives, also after a
       restart while ``commit_at_once`` is still set. The acknowledge leaves only with the map
       load, and after a datapath reset release the control side marks the commit pending
       within three clk_ctl cycles, ahead of the 32-cycle settle, so no shadow write reaches
       the map. No fault was found
     - none
     - None needed
     - ``tb/unit/dp_control`` with a build end on an idle tick in the cycle before
       ``dp_start`` added: the switch falls in the ``dp_start`` cycle and the map 7 cycles
       later (21 passed, the planted shadow write stops the run). ``top-agc-commit-loss``,
       ``top-agc-commit-restart``, ``top-commit-enable52-gain`` and ``top-reset-datapath`` pass
     - no fault found
   * - 57
     - A reading of the read-back order at the gain table (commit 44ddfd0) and the gain
       controller's step flags (commit 89d11ed) against threshold work and block updates. The
       host holds the table from its request until its take, which needs one cycle without a
       word in stage 1, so each SPI read costs threshold work a few cycles, and a host at
       15 MHz reads at most once in 306 clk_dp cycles. Block updates in automatic gain mode do
       not read the gain table. The step flags follow the block length latched at the run
       start, which an assertion checks. With reads at the SPI rate, thresholds for 52 staged
       gains took at most 5,224 cycles against the 7,466 of 700 periods. With reads back to
       back, which no SPI host can issue, they took 7,496 cycles, beyond 700 periods, and the
       testbench judges only the SPI rate. No fault was found
     - none
     - None needed
     - ``gain-readback-manual`` (4,711 answers and 520 staged gains compared, none wrong),
       ``gain-readback-automatic``, ``gain-restart``, ``gain-commit-loss`` and
       ``top-readback-threshold52`` pass
     - no fault found
   * - 58
     - A reading of the frame assembler's one-hot records shared by both frame buffers
       (commit b35b7c7) against the filterbank: periods that start without word 0, resets, a
       period right after word 8, and map changes at the first period of a new map. The
       lockstep testbench now takes ``+headless``, which starts about one period in 50 after
       word 0 without a reset. Seeds 1 and 2 then differ from release 1.1 in 11,129 and 12,015
       of 2,000,000 cycles, because the shared records keep the previous period's winners where
       release 1.1 keeps those of two periods back. Only a slot FIFO underflow gives such a
       period, and ``drift_underflow`` is identical at the DAC pins to the release 2.0
       candidate. No fault was found at the pins
     - none
     - None needed. ``+headless`` stays out of CI, because the two copies must differ there
     - ``assembler-lockstep`` (4,000,005 cycles, none differing) and ``make identity`` on
       ``drift_underflow`` (255,405 DAC samples identical)
     - no fault at the pins
   * - 59
     - The alarm pin after a board reset. The host writes SLOT_CONFIG with bin 30 before its
       first commit. ERROR[1] is set at the end of clk_ctl cycle ``t``, ``error_any`` is high in
       cycle ``t + 1`` and ``status[3]`` in cycle ``t + 2``, while the output has never been
       active. The interface (Pins) says that after the board reset the pin stays low until the
       output has first been active, which holds only while no ERROR bit is set. The rest of the
       alarm pin, the fault bits ERROR[6:4], the DAC FIFO's run check and the timebase's
       ``dp_start`` gate were read against the interface (Fault bits of ERROR) without a
       further fault
     - low
     - Say in the interface that the pin stays low after the board reset unless an ERROR bit
       is set
     - Worked by hand from ``regs`` and ``ifagg_top``, not run. ``top-drift-underflow`` ends
       with ERROR at 0x50 and the alarm pin as the interface says in 5 of 5 windows, and
       ``top-all-lane-loss`` and ``top-reset-datapath`` pass
     - fixed in the interface text (Pins); no case sets an ERROR bit before the first commit
   * - 60
     - A reading of the lane aligner's registered later match and the pulse builder's delayed
       clear as re-applied in commit 56049a6. Both files are identical to those of commit
       1be45f5 that row 53 read, so that row's proof and lockstep run apply. No fault was found
     - none
     - None needed
     - ``unit-pc`` passes with the check of row 53. The proof and the lockstep run of row 53
       were not repeated
     - no fault found
   * - 61
     - ``reset_control`` on this tree and on the release 2.0 candidate (``make identity``). The
       DAC outputs differ from tick 119,526 on, while both runs pass every check against the
       model. After the control reset the lanes come into frame at 491.39 us instead of
       486.84 us, and the timebase aligns on frame 374 instead of 367. The commit acknowledge
       now waits for the filterbank's map load (row 56), about 6 clk_dp cycles after the switch,
       and the lanes start their hunt only after the host's first commit has completed (row
       40), so their hunt starts later and ends on another frame. The same tree with the
       datapath control of the candidate comes into frame at 486.84 us again, and with the
       candidate's lane aligner it stays at 491.39 us
     - low
     - None in the RTL. The acknowledge must wait for the map load, because the map now loads
       from the shadow registers, which a host that does not poll could otherwise write
       between the switch and the load. The realignment lands on whichever frame its hunt ends
       on, which the model follows. The identity target lists the case as an accepted
       difference, which must differ with both runs passing
     - ``make identity`` with ``ACCEPTED_DIFFERENCES`` in ``scripts/identity.py``, and
       ``reset_control`` on copies of this tree with the candidate's ``dp_control.sv`` and with
       its ``lane_aligner.sv`` (not committed)
     - accepted: the DAC output after a control reset is not that of the candidate, and it
       equals the model in both trees
   * - 62
     - A Q-only tone at 101.76 MHz of amplitude 31002, its crest on an odd sample, gives 31000
       through ``hb`` (the stage 1 level) and 28634 through ``hd``, which equals ``T1``, so the
       peak is not detected. The margin is ``ceil(e L)`` with ``e`` the absolute response
       error 7.6319%, but a peak of height ``v`` from parts in phase is misread by ``v`` times
       ``|A_hd - A_hb| / A_hb``, 7.6325% at 101.76 MHz, which needs 2366.07 LSB against the margin
       of 2366. The rounding of the two filter outputs adds up to 1 LSB
     - low
     - Closed by release 2.3, which withdrew ``hd``. The fix proposed for ``hd`` was to take the margin from the largest ``|A_hd - A_hb| / A_hb`` and add 1 LSB for rounding,
       or detect at ``|d| >= T``
     - ``test_in_phase_peak_at_level_is_detected`` in ``tests/detector``
     - closed, ``hd`` withdrawn with its check
   * - 63
     - 48 slots spread over 30 dB at -12 dBFS, the strongest next to bins -16 and 16 (the
       arrangement of the clipping run with another order of the slots). Over 96 segments
       (1.22e8 samples), 123 odd samples above ``T1`` are misread by more than 2366, by up to
       8.78% of the sample against ``e = 7.63%``. Composite sample 365156 of segment seed
       1480024 reads 31004 through ``hb`` and 28577 through ``hd``, so a peak above the stage 1
       level goes undetected. At 52 slots the same order gives 125 such samples and one missed
       peak (-31026 read as -28563). The bound ``e v`` holds only where the parts add in phase,
       and the detector record runs one slot order
     - medium
     - Closed by release 2.3, which withdrew ``hd``. The fix proposed for ``hd`` was to derive the margin from a run over several slot orders (or over the worst order for
       the error curve of ``hd``), or take a longer ``hd``, and run the detector record on them
     - ``test_no_peak_at_level_read_below_threshold_with_strong_slots_near_61_mhz`` in
       ``tests/detector``
     - closed, ``hd`` withdrawn with its check
   * - 64
     - 52 slots spread over 30 dB, the strongest on bin -26 and the weakest on bin 25. At
       composite sample 525670 of segment seed 1520087 (DAC index 1051341) the detection values are
       22069, -38349 and -38308 through ``hb``. ``hd`` reads the odd sample as -38127, below its
       even neighbour, so the stage cancels the even sample and the true peak keeps 33086 after
       stage 1, against the residue bound ``T1 + e v = 31561`` of the derivation. The derivation
       counts a peak as detected once its estimate is above ``T``, but detection also needs a
       local maximum, which ``hd`` can move to a neighbour. Over 96 segments, 40 peaks move and 8
       exceed the bound. With the strongest slot on bin 23 at 48 slots, 29 move and 6 exceed it
     - medium
     - Closed by release 2.3, which withdrew ``hd``. The fix proposed for ``hd`` was to add the local maximum to the derivation, for example by taking an odd estimate as
       the peak when it lies within the margin of its larger even neighbour, and state the
       residue bound that results
     - ``test_peak_residue_within_bound_with_strong_slots_at_low_band_edge`` in
       ``tests/detector``
     - closed, ``hd`` withdrawn with its check
   * - 65
     - Full-scale samples of the clipping run (1.22e8 samples, 30 dB spread, -12 dBFS) in other
       slot orders, with ``hd`` and with the arithmetic of release 2.1: at 48 slots 48 and 5
       (outer bins strongest), 39 and 20 (centre strongest), 37 and 12 (bins near 16 strongest),
       12 and 1 (bin 23 strongest). At 52 slots 38 and 1 (outer), 47 and 16 (centre). The
       largest 95% bound is 5.0e-7, so the target holds in every order run, with half the room
       that the 12 samples of the record suggest
     - low
     - None needed for the target. The clipping record states one slot order only, and these
       orders were run outside the project's run scripts (not committed). Release 2.3 withdrew ``hd``, so the arithmetic of release 2.1 applies again
     - the model runs of this reading
     - closed, ``hd`` withdrawn
   * - 66
     - ``chain.StageStream`` with ``hd`` against ``dsp.pc_stage`` on the whole stream: 24 bank
       switches with the input cut 6, 4, 3 and 1 samples before the switch, at it and 1, 3 and
       4 after it, and 16 threshold switches fed one sample at a time. The stream stays exact,
       and its look-ahead of ``KD`` samples is enough. No fault was found. The bank test fails
       when the stream is given ``hb`` instead of ``hd``
     - none
     - none
     - ``tests/model/test_detector_stream.py``
     - passes
   * - 67
     - A reading of the derived constants against ``KD = 4``: ``HD_LATENCY`` 9 (2 + 3 + 4 tree
       levels), ``PC_ALLOCATION_LATENCY`` 14, ``PC_PLAY_OFFSET`` 48, ``PC_LATENCY`` 55, the
       bank history of 46 cycles against its oldest read of 45, the composite delay ring of
       51, ``STALE_CYCLES`` 94 and 149 (8-bit count), ``PULSE_REACH`` 34,
       ``GAIN_SETTLE_CYCLES`` 327, ``WRITE_CYCLES`` 185, ``LATENCY_MIN`` 1,876 ticks, 327
       slot FIFO words of 512, and the pulse builder's last old-bank read 168 cycles after a
       swap within its guard of 1024. The stages use ``HD_AHEAD`` and the output chain
       ``HB_*`` everywhere. On the record's own slot order no peak moves to a neighbour, the
       largest misreading is 1,904 and 1,837, and the full-scale samples (12 and 11) all come
       from dropped peaks. No fault was found
     - none
     - none
     - top-level cases ``slots48``, ``slots52``, ``agc_commit_hold``, ``commit_midtraffic`` and
       ``latency_sweep`` (all pass), ``tests/model`` (190 tests pass)
     - passes
   * - 68
     - The loss rule for a lane frame that fails both its CRC and the next alignment word (commit
       c9db153), worked through the lane aligner, ``link_rx`` and the model receiver. The
       aligner pairs the CRC of frame ``k`` (``crc_ok``, written at position 79) with the
       alignment word of frame ``k + 1`` (``word_ok`` in the position 0 cycle), as the model does.
       Counting starts at the first release decision, 13 lines after lane 0's alignment word of
       the first written frame, so every lane's verdict on that frame is counted and none of the
       frame before it. The first frame after a take is never counted, because the lane
       confirms for three more frames, and a link reset clears ``crc_ok`` while the lanes hunt
       again for at least three frames. A lane that was never in frame keeps the link down.
       The table of Loss with random bits was recomputed (225/256, 7,875/65,536, 61/65,536),
       and so was its average over the 320 fault phases with the 229.5-tick chain after the
       deciding bit: 6.28e-4 with the rule and 6.43e-3 without it, as stated. The Link loss
       chain adds up to 868.5 ticks. A single bit error fails one check only. A burst of two or
       more bits across the CRC field and the next alignment word fails both and takes the
       link down, which the link case ``both_checks`` tests on purpose, but Link and frame
       format names single bit errors only. No fault was found
     - none
     - None needed in the RTL. Link and frame format can add that a burst across the CRC field
       and the next alignment word is loss of framing, because no rule that catches a random
       lane in its first frame can tell the two apart
     - ``link-developer`` (209 passed), ``top-lane-loss`` and ``top-lane-loss-zero`` pass
     - no fault found
   * - 69
     - The read start gate ``read_open`` and the DAC FIFO read stop (commits bc2d79e and
       90b8748). clk_dp and clk_dac come from one PLL, and their edges meet every 6 clk_ts
       cycles. Every clk_dp edge falls on a clk_dac edge or 2 ticks before one, for either
       clk_dac parity, so the bound of one clk_ts period (4.07 ns) on the gate's path holds. At a
       coincident abort edge the clk_dac register still takes the window, which the 84 aborts
       of ``timebase-aborts`` show twice, and the read side then stops at the next run's row
       0 or at a write side in reset. Every way out of ``SCHEDULE``, ``ALIGNED`` and
       ``RESTART`` that does not return to ``IDLE`` keeps ``read_open`` high, and every return
       to ``IDLE`` passes through a branch that clears it, so an alignment that is not aborted
       always has the gate open at its read start and at its restarts. At a realignment the
       first write (6 to 10 ticks before ``R0``) comes before the read side takes ``rd_start``
       (4 ticks before ``R0``), and where a stop raised by the old schedule falls on that edge,
       the read start takes precedence in the read side's register. Fixed latency (Alignment) says that ``read_open`` rises 32 or
       more clk_ts cycles before the read match, but the check before scheduling samples the
       count three clk_dp cycles before ``SCHEDULE``, so it rises 22 or more cycles before the
       match and 29 or more before the clk_dac edge that takes the window. No fault was found
     - none
     - None needed in the RTL. Fixed latency (Alignment) can give 22 clk_ts cycles in place of
       32. The hold of the gate at coincident edges is not checked by nextpnr, as the
       specification says
     - ``timebase-aborts`` (84 aborts, none with a window taken after the abort),
       ``top-abort-after-dp-start`` and ``output-developer`` pass
     - no fault found
   * - 70
     - The commit wait for ``bank_ready`` and the return from ``WAIT_APPLY`` (commits
       bee7a22, dde33ce and a67098d). The count holds at period 699 while the
       builder's ``bank_ready`` is low, and nothing else clears ``bank_ready`` except the
       builder's own start, a swap and the datapath reset, which resets the builder and the
       datapath control together. Every builder pass ends in a fixed number of cycles, and its
       guard waits at most 1024 cycles after a swap, so no commit waits forever. A loss or
       manual gain mode in ``WAIT_APPLY`` returns to ``BUILD`` with the count at 700, where it
       switches at the next period end. The first switch after the bank is ready comes 5 or
       more cycles after ``bank_ready`` rises and reaches the builder 49 or 55 cycles later, after
       the builder's last write has landed. A build that a queued commit starts meanwhile is
       still in its slot pass (260 cycles or more). The pass sums were recomputed from the
       builder's states: 52 (``c`` + 4) + 16 ``n`` + 487 + 1,755 + 385 + 10, so 2,897 to 3,729
       cycles in the image against 7,466. No fault was found
     - none
     - None needed
     - ``unit-dp-control`` on that change (50 passed and the planted write caught)
     - no fault found
   * - 71
     - ``tb_timebase +aborts``: a dropped request or a datapath reset from 16 clk_ts cycles
       before the read match to 4 after it takes the read start window up to 28.7 ns after the
       abort in 17 of 84 runs, and ``abort_after_dp_start`` (a datapath reset 2,380 ns after
       the ``dp_start`` hand-over) takes it 12.3 ns after the abort, because only the
       ``dp_start`` window was gated by the clk_dp state
     - medium
     - The read start window and the rotation are taken only while the clk_dp level
       ``read_open`` is high, which is set with SCHEDULE and cleared at every return to IDLE.
       The path is timed between the two related clocks and bounded to 4.07 ns in the routed
       delays (``ENDPOINT_BOUNDS`` in ``scripts/pnr_report.py``), which a planted bound of
       1.50 ns fails (commit bc2d79e)
     - ``timebase-aborts``, ``top-abort-after-dp-start``
     - fixed, both pass in CI
   * - 72
     - An aligned run, a realignment aborted after its hand-over and a third alignment moved by
       11 or 12 clk_dac cycles: the DAC FIFO's run bit flips back to the old read side's value,
       and the read side sends the third run's first samples once ahead of sample 0, with no
       ERROR bit, in 6 of 54 runs of ``tb_timebase``
     - medium
     - The read side stops at a row of another run or at a write side in reset and sends zeros
       until the next read start (commit 90b8748). The interface states that no read is then
       out of place, so ERROR[5] stays clear
     - the hand-over sweep of ``timebase-aborts`` (0 of 54)
     - fixed. ``lap_mask_after_abort``, written for a rule in which those reads set ERROR[5],
       stays a known miss
   * - 73
     - The crossing table of the specification did not list the read window and the rotation
       from clk_ts into clk_dac, although ``pnr_report.py`` bounded that pair
     - low
     - Rows added for clk_ts to clk_dac and for the new clk_dp to clk_dac gate
     - ``pnr_report.py`` crossing check of every release run
     - fixed
   * - 74
     - Hold between ``read_open`` in clk_dp and ``rd_start`` in clk_dac at coincident edges is
       not analysed, because nextpnr-ecp5 checks hold only within one clock edge or driver. An
       abort that lands on the window's capture edge could leave ``rd_start`` metastable
     - low
     - None. In an alignment that is not aborted ``read_open`` rises 22 or more clk_ts cycles before
       the read match, so only an abort on that edge is exposed
     - none
     - open
   * - 75
     - ``seq_error_rearm``: a slot FIFO underflow sets ERROR[4] and ERROR[6], the host writes
       them back, the drift restarts and a second underflow leaves ERROR[6] clear, because the
       slot gain's word order flag was held until a datapath reset
     - medium
     - The word order flag is one cycle per out-of-order word and held eight clk_dp cycles
       after the last, and the top level takes each late flag of ERROR[6] by its rise
     - ``top-seq-error-rearm``, the slot gain testbench probe
     - fixed
   * - 76
     - ``fifo_overflow_error`` and ``drift_overflow``: a slot FIFO write overflow ended with
       ERROR at 0 and showed only as a loss of framing
     - medium
     - ERROR[7] from the slot FIFO's ``wr_full_drop``, held eight clk_link cycles and
       synchronized into clk_ctl
     - ``top-fifo-overflow-error``, ``tb_slot_fifo``, ``registers``
     - fixed
   * - 77
     - ``alarm_first_rampup_loss``: every lane lost during the first ramp-up after a board
       reset (RAMP_STEP 8) leaves ``status[3]`` low from 661.9 us to 674.5 us while the output
       ramps down, because the alarm counted a ramp-down only after the output had been at
       full scale once
     - medium
     - A clk_dp level ``ramp_falling`` marks a ramp-down, and the first ramp-up ends at full
       scale, at a ramp-down or when the output drops to zero
     - ``top-alarm-first-rampup-loss`` and the first ramp-up window of every case
     - fixed
   * - 78
     - ``lap_mask_after_abort``: a timebase reset whose realignment a loss of every lane aborts
       after its hand-over, with no read start to follow. The case expects the DAC FIFO's reads
       of the aborted run to set ERROR[5], but with the read side's stop (second row above) no
       read is out of place, and ERROR[5] stays clear
     - low
     - None in the image. The interface states the stop, and the case keeps the rule it was
       written for. Every other check of the case passes, with no read start after the three
       aborts and the next segment exact against the model
     - ``top-lap-mask-after-abort``
     - open, a known miss
   * - 79
     - ``lap_mask_after_abort``: the model's receiver declared the loss from both checks of lane 0
       and then never hunted again, because no lane decision was left queued, so the reference
       after the link's return was all zero and 13,182 of 19,520 samples differed from the image,
       which realigned on segment 1 frame 3 as the link specification says
     - medium
     - The model restarts the hunt on a pending loss when its queue is empty (commit f5a0a0d).
       Of the 18 top-level cases with link faults only this one changes
     - ``model-selftest-sys`` (a check that fails on the old model), ``top-lap-mask-after-abort``
     - fixed
   * - 80
     - A segment whose model reference stays zero only prints "the reference is zero, latency
       not measured", so a model that never brings the link back passed unnoticed until the
       comparison of the next segment
     - low
     - None in this release. The stimulus could fail a segment with payload frames and no
       link-up
     - none
     - open
   * - 81
     - The late flags of ERROR[6] (schedule, commit bank, gain controller, gain feedback) hold
       until a datapath reset, and the controller's three overruns share one flag, so after one
       overrun another kind does not set ERROR[6] again before a datapath reset
     - low
     - None in this release. No case raises a late flag, and ERROR[6] has no testbench probe
     - none
     - open
   * - 82
     - A burst of 5 bits or more across a lane's CRC and the next alignment word, or two errors
       that hit both checks of one lane frame, is now loss of framing (about 20 us to come back
       into frame) where it was one bad frame
     - low
     - None. It is the cost of declaring a random lane a frame earlier (row 19), and a single bit
       error still costs one bad frame
     - link case ``both_checks``
     - accepted
   * - 83
     - A frame of a random lane that passes both checks by chance (1 in 256) is released as
       good, so random samples enter the slot FIFO. Whether the gain hold comes before the
       datapath reads that frame depends on the latency target
     - low
     - None within the link format
     - none
     - open
   * - 84
     - The capture buffer's write enable is one LUT that drives 54 RAM write enables from an
       unregistered valid that starts in the filterbank and stage logic. It set the clk_dp
       limit of seed 1 at 0.2 ns slack in a run of commit 43f16cb, and its box does not shorten
       the fan-out
     - medium
     - Registering the write enable, row and samples a clk_dp cycle ahead of the RAMs was tried
       (commit 814bb4f) and passed the capture checks, but run U43 of that netlist missed clk_dp
       on seeds 1 and 2 on paths elsewhere (a 9.52 ns route into the slot gain controller), so it
       was taken back (commit bf0b2a9). The capture buffer's box keeps the fan-out short
     - ``capture``, ``top-capture-pin``, ``top-capture-register``, runs U43 and U44
     - open
   * - 85
     - A commit whose builder has not finished when its 700 build periods end now waits for
       ``bank_ready`` in whole periods and sets ERROR[6]. Builds take 2,897 + 16 cycles per
       claimed bin, at most 3,729 of 7,466, so no configuration reaches the wait, and the model
       leaves it out
     - low
     - None needed
     - ``unit-dp-control`` (two cases hold ``bank_ready`` low in manual and automatic gain mode)
     - covered at unit level only
   * - 86
     - GAIN_MIN, GAIN_MAX and the margin are not shadow registers. A write during a 52-slot
       update reaches only the slots clamped after it, and the interface did not say when a
       write takes effect
     - low
     - Specification only: the clamp uses the limits from two clk_dp cycles before it and the
       margin one cycle after it arrives, at most 175 ns after the write's last SPI bit
       (derived), and an update starts 27 periods after its block ends (Slot power detectors
       and gain, Limits and margin)
     - ``gain-limit-timing``, which a limit one cycle late and a margin one cycle early fail
     - fixed in the specification
   * - 87
     - Verilator's line coverage does not count an ``if`` branch whose statement is a
       ``return``, so the polyphase filter's saturation read as not covered whatever the cases
       did. The same form is in ``gain_lane.sv`` and ``power_detector.sv``
     - low
     - The polyphase saturation is written as one if / else-if / else chain, proved equal to the
       old form with a Yosys SAT proof at the image's widths. The other two are open
     - ``top-polyphase-saturation`` with ``make coverage``
     - fixed for the polyphase filter
   * - 88
     - A period that starts after word 0 without a reset, after a full period: the frame
       assembler's shared bin records give the bins fed by the missing words samples of the
       period before. Probes of ``drift_underflow``, ``drift_overflow`` and eight reset and
       loss cases found no such period at the filterbank input
     - low
     - None. The interface states the outcome, the slot gain reports it as ERROR[6], and the
       lockstep testbench drives 2,810 such periods at seed 3 (``+headless``)
     - ``assembler-lockstep``; ``top-midperiod-start`` cannot reach the case and stays a
       known miss
     - stated, not reached at the top level
   * - 89
     - A one-cycle ``rst_link`` while a lane is armed: the lane aligner's reset clear of
       ``armed`` is not exercised, because the link testbench's resets last 3 and 65 cycles
     - low
     - None. The run flop's kill clears ``armed`` one cycle later
     - link case ``resets`` (longer resets only)
     - open
   * - 90
     - RESET = 0x5 or 0x6: the DAC reset's slip leaves a restart request pending when the link
       or datapath reset ends the alignment, and the next alignment's schedule serves it from
       the old phase ring. The DAC FIFO read side starts before the new run's first write and
       sends zeros for good, with STATUS, LATENCY and ERROR healthy
     - high
     - Between alignments the timebase's restart acknowledge follows the request, which
       withdraws a request still pending when the alignment ends (Fixed latency, DAC restart)
     - ``top-reset-link-dac-link-last``, ``top-reset-link-dac-dac-last``,
       ``top-reset-datapath-dac``, ``top-reset-datapath-dac-datapath-last``,
       ``top-reset-datapath-dac-dac-last``, and 36 runs of ``timebase-aborts`` that end an
       alignment during a DAC restart
     - fixed
   * - 91
     - Automatic gain mode, one bad lane frame in block 0: the ramp-up opened at the constant
       period N_b + 1024 while the first applied update came a block later, so the first gained
       period reached the pins at full scale
     - high
     - The ramp-up opens at the period of the first update applied in the alignment, or of the
       update at which a held commit switched, registered so that it reaches the output chain
       before the enable
     - ``top-agc-block0-error``
     - fixed
   * - 92
     - CONTROL = 0xF in one write: the commit toggle reached clk_dp before the manual gain flag,
       so the commit staged no gain, and the slot gain took it as a manual commit. Every gain
       read 0 and the output stayed silent with STATUS healthy
     - high
     - A commit carries the gain mode written with it, stages manual gains once the datapath is
       in manual gain mode, and raises gains_valid in manual gain mode only for a commit that
       staged gains (Interface, CONTROL)
     - ``top-control-commit-manual``, two ``unit-dp-control`` cases and three ``registers``
       checks
     - fixed
   * - 93
     - A slot with a constant sample puts ``1101`` at the same bit of every frame of its lanes.
       The aligners took that word, the deskew check declared loss of framing, and every lane
       took the same word again from the common hunt floor, so the link never came up
     - high
     - The aligners check the CRC of every frame but the first while confirming and until
       link-up, and a failed deskew check rejects only the lanes at fault, which hunt on past
       their word. A failed deskew check is no loss of framing (Link receiver, Lane alignment;
       Link up and loss of framing)
     - ``top-constant-slot``, ``top-constant-slot-disabled``, ``top-tone-slot-skew``, link cases
       ``constant``, ``constant_lane``, ``constant_lane0`` and ``tone_skew``
     - fixed
   * - 94
     - A payload word that passes the CRC in every frame and lies inside the deskew window
       brought the link up with its lane shifted by up to 32 ticks. On lane 0 the latency moved
       by the same amount, and no check failed. It needs a lane whose whole payload is static,
       for example slot 32 alone at I = 1247, Q = 256, which puts ``1101`` at bit 296 of every
       lane 0 frame
     - high
     - The alignment words follow the four-frame pattern ``1101``, ``0010``, ``0010``,
       ``0010`` (Link and frame format, Lane frame). A lane takes a word only where the word a
       frame back is the one before it in the pattern, its third word must make a run of the
       pattern with them, and from the fourth it expects the pattern's word. A static ``1101``
       is never taken, a static ``0010`` is dropped within two frames, and so is a tone whose
       samples repeat after 1, 2 or 4 frames (Link receiver, Lane alignment)
     - ``top-static-lane0-first-commit``, ``top-static-lane0-link-reset``,
       ``top-static-lane5-link-reset``, ``top-tone-slot-sign``, link cases ``static_lane0``
       and ``static_lane5``, ``link-tone-frame``, and ``tb/link/tone_scan.py`` outside CI
       (``runs/link-tone-scan.md``)
     - fixed
   * - 95
     - A read of CAPTURE_DATA_Q cut short advanced CAPTURE_INDEX, and an unanswered read-back
       cut short set ERROR[2], against "a transaction that ends early is discarded"
     - medium
     - Both act on the 56th bit of a read only (Interface, SPI protocol)
     - ``registers`` (cut CAPTURE_DATA_Q reads, cut unanswered SLOT_GAIN and SLOT_POWER reads)
     - fixed
   * - 96
     - While rst_n is low the PLL is in reset and every clock stops, so the DAC pins held the
       last sample and the status pins claimed lock and active output until a clock edge came
     - medium
     - The board reset clears the DAC gearing, the DAC FIFO read side, the status pins and the
       SPI port asynchronously and releases them synchronously (Resets and clock-domain
       crossings, Board reset; I/O timing, Primitives in reset, with the primitives' behaviour
       assumed)
     - ``top-board-reset``, which drives rst_n
     - fixed
   * - 97
     - A link or timebase RESET, or a loss, that ends an alignment just after its dp_start
       hand-over made the output chain miss sample 0 and set ERROR[6]
     - medium
     - The output chain checks sample 0 only while the alignment that issued dp_start lasts.
       A RESET write sets no bit of ERROR[7:4] (Interface, ERROR)
     - ``top-reset-link-after-dp-start``, ``top-reset-timebase-after-dp-start``, two
       ``output-developer`` runs with sample 0 missing
     - fixed
   * - 98
     - The tap RAMs' write enable came from a register with a synchronous clear, so the first
       clk_dp edge of a reset wrote whatever it held. A configured device starts it at 0, so
       only a simulation with random flip-flop states showed it
     - low
     - The write enable is gated with the reset. The other stores (slot FIFO, DAC FIFO, capture
       buffer, gain tables, sum memories, targets, filterbank memories, link buffers, register
       tables) were read for the same pattern, and in each a stray write is overwritten, masked
       or flushed before it is read
     - ``unit-pc-power-up`` (a pending write at reset and three random power-up seeds)
     - fixed
   * - 99
     - The spread between the frame-start toggle's routes to the rising-edge and falling-edge
       samplers was bounded in the specification but read by no script. In a run of commit
       548084d it was 0.943 ns, which gives a third latency value for about a quarter of
       toggle routes
     - medium
     - ``pnr_report.py`` reads both arrivals and fails a spread above 0.10 ns (Fixed latency,
       Spread, with an assumed duty-cycle error). The toggle and both samplers are bound to
       sites of row 49 where the toggle's route ends on one wire that feeds both samplers
       (``flow/floorplan.py``, trials T1 to T4 in ``runs/pnr-seventeenth.md``)
     - ``pnr_report.py`` on every seed, ``timing-reader`` (planted spread)
     - checked, met: 0.000 to 0.005 ns on the four seeds of run U50
   * - 100
     - The clk_dac captures were bounded with zero clock tree lag, though clk_dac passes
       ECLKBRIDGECS, ECLKSYNCB and CLKDIVF and clk_ts does not
     - medium
     - An *assumed* lag of 0 to 1.5 ns (I/O timing, Clock trees) is taken from every crossing
       launched on clk_dac, and the toggle capture, the DAC FIFO store and the read start window
       are checked on both edges
     - ``pnr_report.py`` on every seed, ``timing-reader`` (three planted captures)
     - checked, met on every seed of runs U46 to U48
   * - 101
     - The toggle's routed arrival at the samplers is 3.7 to 4.8 ns (about two ticks) in runs
       U46 to U48 and the run of commit 548084d in ``runs/pnr-sixteenth.md``, while the latency arithmetic takes the route ``r`` as about
       0.03 tick, as in the simulation models. The latency at the pins would then be a constant
       of about two ticks above ``LATENCY_TARGET``, against "equal to ``LATENCY_TARGET``, to one
       tick"
     - medium
     - None yet. The constant would have to take the routed arrival and the clock insertion
       delays, which no routed report gives
     - ``pnr_report.py`` prints the arrival (Frame-start samplers)
     - open
   * - 102
     - A datapath RESET whose own commit is still pending when the link clock stops, with the
       stream ending about 20 us later, stops a simulation on the assertion that the slot map
       reaches the filterbank inside a period. Seen on commit 548084d and after, in a scratch
       copy of ``abort_after_dp_start`` with a datapath reset at frame 30 and a 120-frame
       payload. With 260 frames the commit completes first and the run is clean
     - unknown
     - Not traced. It looks like a commit switching the map during an outage while the
       filterbank's last period was cut short
     - none in CI
     - open
   * - 103
     - A commit written in automatic gain mode that takes effect in manual gain mode (the mode
       written while the commit waits for its update) is no commit of manual gains, so after a
       realignment or a DAC reset the output stays at zero until the host commits manual gains.
       Release 2.3 took it as a manual commit and ramped up again
     - low
     - Stated in the interface (Outcomes of colliding requests) and in Gains valid, as after any
       switch to manual gain mode
     - ``top-mode-switch-dac-reset`` (a known miss, because the testbench does not model the ramp
       around a RESET written through the case's writes)
     - stated
   * - 104
     - The datapath control starts staging a manual commit once its copy of the gain mode is
       manual, and its WAIT_APPLY switch does not wait for the staging to end. A CONTROL write
       that set automatic gain mode again within about 0.7 us of the commit's request would
       switch a target bank that was never written. One SPI write takes at least 3.2 us, so no
       host can do it
     - low
     - None needed at the specified SPI rates
     - none
     - open
   * - 105
     - A stop of the link clock at a ``LATENCY_TARGET`` near ``LATENCY_MIN`` sets ERROR[4],
       because the datapath reads the slot FIFO past its last word before the loss closes it.
       The interface said that only a drift beyond the FIFO's margin sets ERROR[7:4], and the
       clock monitor was said to declare the loss 16 to 19 clk_dp cycles (96 ticks) after the
       stop, where the RTL takes 100 to 120 ticks
     - low
     - Stated in the interface with the bound derived in Fixed latency, Clock stop: a target of
       2,076 ticks or less. The stop counts in CLOCK_LOSSES only, and the output ramps down and
       returns as for any clock loss
     - ``make clock-stop``, outside CI (``runs/clock-stop-sweep.md``)
     - stated
   * - 106
     - After a datapath RESET, peaks that the stages found before the datapath's own commit
       took effect were cancelled with the pulse that the reset had left in bank 0. The reset
       cleared the bank in force to 0 but kept its taps, and both thresholds read 0 until the
       commit, so two peaks at the switch took generators whose spans read that bank. Their
       residues changed stage 2's choices, and with the generators saturated the DAC output
       differed from that of the new configuration from the first ramp sample on
     - medium
     - Each stage keeps a flag per bank, cleared by the reset and set by the bank's first tap
       write. A span in a bank without the flag plays with a coefficient of 0, so a peak before
       the datapath's own commit is cancelled with an all-zero pulse, as for a configuration
       with no enabled slot (Resets and clock-domain crossings, What a reset of one domain
       does; Peak cancellation)
     - ``unit-pc`` (a stream that starts after a reset on a bank that holds the pulse of the
       stream before), ``top-reset-datapath-stale-pulse`` (a known miss, row 110)
     - fixed
   * - 107
     - Release 2.4 lost timing that release 2.3 had met. In run U48 seeds 2, 3 and 4 missed
       clk_link in the lane aligners and the frame hold, out of context the cancellation stage
       reached 101.25 MHz against 110 and the timebase 321.75 MHz against 330 on seed 1
     - medium
     - The lane aligner checks the alignment word in parts registered a cycle ahead and splits
       its check verdict into a CRC and a reject term, the frame hold increments its readout
       count in LUTs, the stage decodes the tap address by table look-ups, and the timebase
       decides its fired flag a cycle ahead and writes its clk_dp phase tracker as gates
     - run U50 (``runs/pnr-seventeenth.md``), ``runs/ooc-pc_stage.md``,
       ``runs/ooc-timebase.md``
     - fixed: every clock with hold on four seeds of U50 (clk_link 124.86 to 136.67 MHz), the
       stage 122.49 to 134.97 MHz and the timebase 365.10 to 385.65 MHz alone on four seeds
   * - 108
     - A tone at another period than 1, 2 or 4 frames can show four words of the alignment
       pattern at a payload position, as random data can by chance. Of 818,800 tones in slot 32
       (every amplitude, every multiple of 1/400 cycles per sample), 622 bring a lane into
       frame off its alignment words at some hunt start, and 136 bring the link up on it, 15
       under release 2.5's slower hunt
     - low
     - None within the link format's 8 bits of overhead per frame. Such a tone cannot keep
       matching, and every false link-up seen ended in a loss of framing 0.9 to 2.0 frames
       later, which FRAMING_LOSSES counts
     - ``tb/link/tone_scan.py`` outside CI (``runs/link-tone-scan.md``)
     - open
   * - 109
     - A hunting lane took either alignment word, so it met twice as many false candidates in
       noise as with one word, and each cost it a frame. Over 100 random streams the link came
       up a median of 44.7 frames after the hunt began, 72.2 at the 90th percentile and 86.3 at
       the worst, against 19.7, 32.3 and 41.2 before, and every link reset, loss of framing and
       clock return waited that long
     - medium
     - A hunting lane takes an alignment word only where the word 320 ticks earlier at the
       same bit, read from an 80-line delay line, is the word before it in the pattern, so a
       position of random payload is a candidate for 3 of 256 values. The take holds two words,
       and the lane is in frame after four with the CRCs of the second and third frames, as
       before. The link must come into frame within 19.7, 32.3 and 41.2 frames at the median,
       90th percentile and worst, and came up after 8.7, 12.0 and 15.0 frames over the 100
       streams (Link receiver, Lane alignment and Link-up time). Relinks in traffic come at
       other ticks than on release 2.1, and those outputs differ from the relink on
     - link case ``relock_time``, which fails on release 2.5, ``tb/link/lock_time.py``,
       ``make identity`` (``runs/identity.md``)
     - fixed
   * - 110
     - The top-level testbench cannot judge a datapath restart while the generators are
       saturated. Its realignment reference runs the new configuration from period 0 of the
       restart, while the image runs the cleared configuration until its own commit near period
       545, and with saturated generators the two never converge
     - low
     - None yet. The reference would have to follow the cleared configuration until the period
       at which the image switches
     - ``top-reset-datapath-stale-pulse`` (a known miss)
     - open
   * - 111
     - An alignment that the image makes while the DAC domain alone is still held in reset is
       dropped about 0.2 us later, and the image aligns again each time the link comes up,
       until the DAC is released. Interface and Resets (DAC row) have the DAC restart take the
       read start from the last link alignment. ``reset_link_dac_dac_last`` with its 0x4 held
       2.0 us aligned on frame 47 during the DAC reset and again on frame 54 after the release,
       and its exact window against frame 47's reference failed (24,372 of 26,876 samples).
       Release 2.5 does the same with the 0x4 held 30 us (alignments on frames 59, 75 and 94)
     - low
     - The phase tracker keeps the clk_dac parity while clk_dac is stopped, so an alignment
       made with clk_dac not locked is no alignment error once clk_dac has locked since the
       timebase reset. It goes to ``SCHEDULE`` as after a slip kept there, the datapath starts
       on its schedule, and the DAC restart takes the read start from it after the release
       (Fixed latency, DAC restart). After a timebase reset the clk_dac phase is not known
       until clk_dac has locked, so the timebase exports that state (``dp_dac_phase_known``)
       and the arming logic waits for it. With the DAC domain held after a timebase reset the
       link is therefore not opened before the DAC release
     - ``output-developer`` (``tb_timebase``, 36 alignments with the DAC domain held, and
       ``dp_dac_phase_known`` low after a timebase reset with the DAC domain held and high
       after the clk_dac lock), ``top-reset-link-dac-dac-held`` (the link up once while the
       DAC domain is held), ``top-reset-timebase-dac-dac-held`` (the link opened once, after the
       DAC release), ``top-reset-link-dac-dac-last`` (the DAC released before the link is up).
       Both held cases fail on the image without the fix
     - fixed
   * - 112
     - The image with the hunt of rows 109 and 113 does not close. In run U57 seed 1 meets every
       clock with hold, and seeds 2 to 4 miss clk_link (110.95 to 119.89 MHz, 122.88 needed)
       and clk_dp (77.44 to 80.75 MHz, 81.92 needed). The clk_link limits are routes of 2 to 7 ns
       inside one lane, from the link reset and through the slot FIFO's pointer compare, and the
       clk_dp limits routes of 4 to 7 ns in the datapath units beside the link box
     - high
     - Partly. Each word of the pins' next line is classed a cycle ahead, so the hunt decision
       is two LUT levels from flops and no seed is limited by it, and the link box reaches column
       40, on which every seed of run U55 routed. Neither the slot FIFO's compare without an
       adder, the link reset on copies or on a primary clock line, nor a box for each lane
       aligner gave a run that meets the release rule (runs U58 to U62)
     - ``make release`` (``runs/pnr-nineteenth.md``)
     - open
   * - 113
     - After a failed check a lane hunted on from the words that end in the line after the failed
       word, so a true alignment word later in that line was skipped. A payload that comes back
       to the same place every four frames skipped it every time. With slot 32 at I = 41,
       Q = -1083 and every other slot zero, lane 4 took and dropped a payload word every frame
       from 158 of the 320 lines of four frames in which the hunt can begin, and the link never
       came up
     - high
     - A lane that fails a check hunts on from the word that starts a bit after the failed one.
       The matches after the lane's offset are registered beside the earliest match, and a drop
       takes the earliest of them in the same cycle. The true word is a candidate in every
       frame, so no false position is taken twice before it (Link receiver, Lane alignment)
     - link cases ``hunt_constant``, ``hunt_tone`` and ``hunt_random`` (``link-hunt``), which
       fail on the hunt of row 109 alone, the receiver testbench's drop check and the aligner's
       plain-form take assertion
     - fixed
