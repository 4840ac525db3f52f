Release history
===============

Every release is named by its commit, because a clone of the repository holds no release tags.
Release 1 enables 48 slots and reads 48 in BUILD. From the 2.0 candidate on, the image enables
52 slots and reads 52, and the field upgrade loads it on units that ran release 1. The pins,
clocks, constraints and floorplan of releases 2.0 to 2.2 are those of commit 5e69071, and those
of releases 2.3 to 2.5 are those of commit 5e69071 with one box added for the capture buffer
(and, from release 2.4 on, two comment lines in the constraints, and in release 2.5 the sites
of the frame-start toggle and samplers). Release 2.5 changes the link format's alignment word,
so it needs a receive card that sends the alignment pattern (Link and frame format).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Place and route
     - State
   * - 2.5
     - 6d400d3
     - run U50, every check on four seeds
     - current image and field upgrade image
   * - 2.4
     - 73c1878
     - run U48 of c39084d, committed seed 1 only, every seed misses the frame-start spread
     - replaced by release 2.5
   * - 2.3
     - bf0b2a9
     - run U44, seeds 2, 3 and 4, committed seed 1 misses clk_ts
     - replaced by release 2.4
   * - 2.2
     - fe8fc43
     - run U41, every clock on four seeds
     - withdrawn, output not that of the first release
   * - 2.1
     - 2594f8d
     - run U39, every clock on four seeds
     - field upgrade image until release 2.3
   * - 2.0 candidate
     - 9cc31ae
     - run U36, committed seed only
     - not closed
   * - 1.1
     - 5e69071
     - run U32, seeds 1, 3 and 4
     - reference of the bit identity
   * - 1.0
     - 30ef51b
     - runs U24b and U25, seeds 1 and 4
     - replaced by release 1.1

Release 2.5
-----------

Release 2.5 fixes a fault of release 2.4 at its link pins and one after a datapath reset, each
with a case that fails on release 2.4 and passes now, and recovers the timing that release 2.4
had lost.

- The frame alignment words follow a four-frame pattern of ``1101`` and ``0010``. A lane takes
  either word, its first three words must be a run of the pattern, and from the fourth it
  expects the pattern's word. A lane whose payload is static, or whose only changing sample is
  a tone that repeats after 1, 2 or 4 frames, can no longer come into frame on a payload word,
  which had brought the link up with the lane shifted and, on lane 0, the latency with it
  (design review row 94, ``static_lane0_first_commit``, ``static_lane0_link_reset``,
  ``static_lane5_link_reset``, link cases ``static_lane0`` and ``static_lane5``). A lane now
  meets twice as many false candidates in noise, so the link comes up later (row 109).
- A span in a bank that the builder has not written since a datapath reset plays an all-zero
  pulse, so peaks before the datapath's own commit no longer take the pulse left from before
  the reset (row 106, ``unit-pc``). The top-level case ``reset_datapath_stale_pulse`` stays a
  known miss, because its reference cannot follow the cleared configuration (row 110).
- The lane aligners, the frame hold, the cancellation stages' tap decode and the timebase's
  fired flag and phase tracker were restructured for timing, and the frame-start toggle and
  samplers are bound to sites where the toggle's route feeds both samplers from one wire
  (rows 99 and 107).

The release is commit 6d400d3 (netlist MD5 bd6caff0…). Run U50 met every clock with hold,
every crossing bound, the frame-start spread and the clk_dac lag windows on all four seeds, so
the release rule is met (``runs/pnr-seventeenth.md``).

On clean clones of commit 6d400d3, ``make full``, ``make top-long``, ``make capture-full``,
``make fourstate`` and ``make netlist`` passed, and the line coverage is 96.8%. ``make
identity`` gave 62 identical cases, 10 known and 4 accepted differences and 19 differing cases
with the tables of release 2.4. The 19 are relinks at another tick (row 109), the static-lane
cases, which release 2.1 fails, ``lane_random_chance_pass``, whose output is identical and whose
release run fails one explained check, and one case that both trees fail. With the tables of
release 2.5 a rerun of 20 of the 21 changed cases (``reset_datapath_stale_pulse``, a known miss,
not run) gave each the verdict of its entry (``runs/identity.md``). ``.ci/run`` with an empty
HOME on a clean clone of 4627a32, whose later commits change documents and run records, gave
128 passed, 0 failed in 390 s, with four known misses. ``make release`` on the clean clone gave the figures of run U50
again.

Release 2.4 (commit 73c1878)
----------------------------

Release 2.4 fixes eight faults that cases at the ports of release 2.3 showed, each with a case
that fails on release 2.3 and passes now, and adds two crossing checks that the specification
claimed and no script made. The arithmetic and the DAC output of every earlier case are those
of release 2.3, except where a fix moves them (``runs/identity.md``).

- A DAC reset together with a link or datapath reset no longer leaves a restart request
  pending across the end of the alignment, which had silenced the output for good (design
  review row 90, ``reset_link_dac_*`` and ``reset_datapath_dac*``).
- In automatic gain mode the ramp-up opens at the period of the first update applied, so a bad
  lane frame in block 0 no longer brings the output up at full gain (row 91,
  ``agc_block0_error``).
- A commit carries the gain mode written with it, and gains_valid rises in manual gain mode
  only for a commit that staged manual gains (row 92, ``control_commit_manual``).
- The lane aligners check the CRC while confirming, and a failed deskew check rejects only the
  lanes at fault, so a slot with a constant sample no longer keeps the link down (row 93,
  ``constant_slot``, ``constant_slot_disabled`` and ``tone_slot_skew``). A failed deskew check
  is no loss of framing any more.
- A read that ends early no longer advances CAPTURE_INDEX or sets ERROR[2] (row 95).
- While rst_n is low the DAC pins, DCI, the status pins and MISO are low, cleared without a
  clock edge (row 96, ``board_reset``).
- A RESET write no longer sets ERROR[6] through the output chain's sample 0 check (row 97,
  ``reset_link_after_dp_start`` and ``reset_timebase_after_dp_start``).
- The pulse tap RAM writes are gated with the datapath reset (row 98, ``unit-pc-power-up``).
- ``pnr_report.py`` reads the spread between the frame-start samplers and checks the clk_dac
  captures on both edges with an assumed clk_dac tree lag (rows 99 and 100).

Two changes serve the layout only. The frame-start tick's enables come from a registered change
flag (commit 548084d), because a gate between the change and 17 enables missed clk_ts on seed 1
of run U44, and the timebase's late count copy has no reset (commit c39084d), because its reset
route missed clk_ts on seed 1 of run U47.

The release is commit 73c1878, which holds the RTL of commit c39084d (netlist MD5 d27cf69b…).
Run U48 met every clock with hold on the committed seed 1 only. Seeds 2, 3 and 4 missed
clk_link in the link receiver, and every seed's frame-start spread (0.171 to 0.414 ns) is above
its limit of 0.10 ns, so the release rule is not met (``runs/pnr-sixteenth.md``). Run U47 of the
same fixes before c39084d met every check on seed 4 only, and a box for the samplers (run U46)
kept three seeds in the legaliser.

On clean clones of commit 73c1878, ``make full``, ``make top-long``, ``make capture-full``,
``make fourstate`` and ``make netlist`` passed, the line coverage is 97.2%, and ``make
identity`` gives the output of release 2.1 except in the cases of the faults fixed since and
in ``lane_loss``, ``lane_loss52``, ``reset_control`` and ``reset_commit``, whose output a fix
moves (``runs/identity.md``). ``.ci/run`` with an empty HOME on a clean clone of 22f9086, whose
later commits change documents and the text of one known miss, gave 122 passed, 0 failed in
413 s, with three known misses.

Release 2.3 (commit bf0b2a9)
----------------------------

Release 2.3 goes back to the arithmetic of release 2.1. Both cancellation stages detect with
the output halfband ``hb`` again, with ``T1`` at 31000 and ``T2`` at 32000 and stages of 60
clk_dp cycles, so ``LATENCY_MIN`` is 1,936 ticks and the ramp hold after a manual commit 343
cycles. Design review rows 62 to 67, which read the interpolator, are closed by its withdrawal,
and ``detector-margin-cases`` left CI with it. ``make runs`` on commit e18651f gives the model
figures of release 2.1: no full-scale sample in 1.22e8 at 48 and 52 slots (bound 2.45e-8), a
largest cancellation error of 0.83% and 0.74%, settling in 0.933 ms with 0 of 3,504 and 3,796
steady updates off, the hot carrier with 0 clipped and other slots at most 0.77% and 0.75%, and a
mirror rejection of 75.4 dB. ``make identity`` now compares the DAC output with release 2.1
(commit 2594f8d) instead of the 2.0 candidate (Top-level testbench, Bit identity with release
2.1).

The release also fixes the open faults of the image:

- A commit in automatic gain mode that has passed its block end switches in an outage again
  (design review row 54, commits bee7a22 and e26e627), and the capture buffer, whose write
  enable limited seed 2 of run U40, has a floorplan box (commit a702691).
- The timebase's read start window and rotation are taken only while the clk_dp level
  ``read_open`` is high, a path bounded to 4.07 ns in the routed delays (commit bc2d79e), and
  the DAC FIFO read side stops at a row of another run until the next read start (commit
  90b8748). ``timebase-aborts`` passes, and ``abort_after_dp_start`` runs an abort after the
  ``dp_start`` hand-over at the top level.
- A lane frame that fails both its CRC and the next alignment word is loss of framing, so that
  a lane of random bits with one chance pass in its first two frames is declared at 644 ticks
  and the output is at zero 868.5 ticks after the fault at worst (commit c9db153, design review
  row 19). ``lane_random_chance_pass`` reaches zero 840 ticks after the fault, against 1,164
  before. Still late are 9.3e-4 of random-bit lane failures at the worst phase.
- ERROR[6] rises again after its write-back, a new ERROR[7] reports a slot FIFO write
  overflow, and the alarm rises for a loss during the first ramp-up after a board reset
  (commit 14736a9).
- A commit whose builder has not finished when its 700 build periods end waits for
  ``bank_ready`` and sets ERROR[6] (commits dde33ce and a67098d). The builder's budget in Gain
  control and feedback was corrected from 6,656 to 2,897 + 16 cycles per claimed bin (commit
  d9ed77e).
- The outcome of a period that starts after word 0 without a reset is stated in the interface
  and driven in the frame assembler's lockstep testbench (commit f0aecd6).
- The timing of GAIN_MIN, GAIN_MAX and the margin is stated in the specification and checked by
  ``gain-limit-timing`` (commit 71a3263).
- The link testbench resets the link domain in mid-hunt and in frame, with an access in the
  first cycle after each reset (commit 19f51fa).
- ``polyphase_saturation`` reaches the polyphase filter's saturation, whose code was written as
  one if / else-if / else chain so that the line coverage can count it (commits 71cbaa9 and
  ade5c0b).

The release is commit bf0b2a9 (netlist MD5 2897abff…). On clean clones of it, ``make full``,
``make top-long``, ``make capture-full``, ``make fourstate`` and ``make netlist`` passed, the line
coverage is 97.2%, and ``make identity`` gives the output of release 2.1 except in the two
cases whose lane is lost a frame earlier and the new chance pass case (``runs/identity.md``).
``.ci/run`` with an empty HOME on a clean clone of bec91c1 gave 107 passed, 0 failed in 454 s.
Run U44 met every clock with hold on seeds 2, 3 and 4, but the committed seed 1 missed clk_ts
by 0.65 ns, so the release rule is not met (``runs/pnr-fifteenth.md``). The capture buffer's
registered write (run U43) and a box for the timebase's sampling flops (run U45) were tried and
taken back.

Release 2.2 was withdrawn for three reasons. It changed the DAC output, so with slots 48 to 51
off the image no longer gave the output of the first release bit for bit, which the field
upgrade requires. The logic that it freed lifted no clk_dp limit. And its threshold margin
failed in three worked cases (design review rows 62 to 64).

Release 2.2 (commit fe8fc43)
----------------------------

Release 2.2 changed only the arithmetic of the cancellation stages. BUILD stayed at 52.

- Each stage found its peaks with a detection interpolator ``hd`` of four symmetric pairs (10
  CSD digits) instead of its own copy of the output halfband ``hb`` (13 pairs, 51 digits). The
  output chain kept ``hb``, so the mirror rejection did not move.
- ``hd`` misreads a peak by at most 7.63% of its height where its parts add in phase in the
  52-slot band, and both thresholds dropped by that share of the levels that the stages hold,
  ``T1`` from 31000 to 28634 and ``T2`` from 32000 to 29557.
- The stages took 55 clk_dp cycles instead of 60, so ``LATENCY_MIN`` dropped from 1,936 to
  1,876 ticks and the ramp hold after a manual commit from 343 to 327 cycles. The pin-to-pin
  latency is the target and did not change.
- The image was 7,261 LUT4 and 7,592 flip-flops smaller, 52,548 logic cells against 59,809
  packed (Specification, RTL structure, Changes in release 2.2, and ``runs/image-logic.md``).

``KD = 4`` was the shortest detector that met every model target at 48 and 52 slots. ``KD = 3``
missed the clipping bound at 48 slots and clipped with a hot carrier
(``runs/model-detector-study.md``). The room was paid for in cancellation error, which moved
from 0.83% to 1.50% (48 slots) and from 0.74% to 1.43% (52), and in clipping, which moved from
none to 12 and 11 full-scale samples in 1.22e8 (bounds 1.6e-7 and 1.5e-7). The thresholds also
applied to even samples, which the detector does not misread, so even peaks between the
thresholds and the levels were cancelled although the output would hold them. That share of
the error was not measured apart.

.. list-table:: Runs of release 2.2
   :header-rows: 1

   * - Target
     - Figure
   * - Place and route
     - run U41 on a clean clone of fe8fc43 (``runs/pnr-fourteenth.md``): every clock with hold on
       all four seeds, clk_dp 86.80, 85.62, 83.91 and 84.22 MHz, clk_link 133.99, 131.80,
       145.86 and 138.10 MHz, clk_ts at least 264.06, clk_dac at least 148.94, clk_ctl at least
       76.77 MHz, least hold slack 0.24 ns (0.23 ns with the least delays), router2 35 to 74
       iterations, 0 problems from ``timing_paths.py --early-hold``, least clk_dp crossing
       margin 1.84 ns. Netlist MD5 1df8ac979c80e0df94f7683dab8ae02f
   * - Model (commit 8d672f6, ``runs/model-clipping.md`` and the other model records)
     - Clipping 12 (48 slots) and 11 (52) in 1.22e8, and in other slot orders up to 48 with a
       bound of at most 5.0e-7 (design review row 65). Cancellation error 1.50% and 1.43%, hot
       carrier 1.44% and 1.38% with 0 clipped, settling 0.933 ms with 0 of 3,504 (48) and 3,796
       (52) steady updates off, one full-scale sample in 14.1 million in the steady case at 48
       slots, mirror rejection 75.4 dB
   * - CI
     - ``.ci/run`` with an empty HOME on a clean clone of 10da3fd: 97 passed, 0 failed, 340 s,
       known misses ``top-agc-commit-loss-apply``, ``timebase-aborts`` and
       ``detector-margin-cases``. Latency 2,300 ticks on every alignment of ``latency_sweep``
       and ``resets``, loss to zero in 846, 528 and 276 ticks
   * - Release runs (clean clones of 5310ff7, the netlist of U41)
     - ``make full`` and ``make top-long`` pass (``runs/full-length.md``), ``make capture-full``
       37 passed in 648 s, ``make netlist`` 21 passed, ``make fourstate`` 9 passed in 223 s,
       coverage 97.2% (3,487 of 3,589 lines, ``rtl/pc/halfband_odd.sv`` 29 of 29)
   * - Units alone
     - cancellation stage with the detector 120.18, 123.59, 117.32 and 123.67 MHz against 110,
       4,355 LUT4 against 7,454 (``runs/ooc-pc_stage.md``)
   * - Bit identity
     - not run, because the arithmetic changed, so the parts that release 2.2 did not change
       were covered by the top-level cases against the new model only. ``identity-planted``
       still ran in CI

What release 2.2 left open:

- The margin did not hold exactly (design review rows 62 to 64). A peak exactly at a stage's
  level could tie with the threshold, because the margin came from the absolute response error
  (7.6319%) and not from the error relative to ``hb`` at the band edge (7.6325%). With the
  strongest slots near bins -16 and 16, parts out of phase were misread by up to 8.78%, and a
  peak at the level was read below ``T1``. At the low band edge the detector could move a peak
  onto its even neighbour, which left 33,086 after stage 1 against the derivation's 31,561.
  The model targets held on the slot orders run. ``detector-margin-cases`` held the three
  cases as a known miss.
- The detector study ran one slot order per slot count for every target. Other orders were run
  for clipping only and not with the AGC, and composite content outside 101.76 MHz, where the
  detector's response error reaches 28%, was not studied. Coefficient slack other than 1 dB was
  not run, and no other ``KD`` was synthesized.
- The stages' floorplan boxes were not shrunk, and each held about half the logic it was drawn
  for. The freed logic lifted no clk_dp limit: run U41 ended in the output chain's ramp (seed
  1), the gain controller's fetch request (seed 2), stage 2's generator allocation (seed 3) and
  the IFFT's first-beat flag (seed 4).
- ``unit-pc`` drove fixed thresholds (31000, 30000 and 32000, 29000 and 31500, 20000), not the
  new defaults, which ``pc-developer`` and the top-level cases used.

Release 2.1 (commit 2594f8d)
----------------------------

Release 2.1 was the field upgrade image until release 2.3. Its RTL is that of commit 89dc2e2.
Against the 2.0 candidate it fixes the switch of a waiting commit inside a period (design review
row 52), the manual gain mode read-back that could miss its time-out (commit 44ddfd0), and the
alarm pin, which follows the interface with the fault bits ERROR[6:4] (row 51). It loads the
filterbank's map from the shadow registers, records each bin's winning lane one-hot in one set
of records for both frame buffers, steers the gain controller's operand registers by step flags,
and takes up again the lane aligner's registered later match and the builder's delayed clear of
runs U37 and U38. The image is 954 LUT4 and 285 flip-flops smaller (Specification, RTL
structure, Changes in release 2.1).

.. list-table:: Runs of release 2.1
   :header-rows: 1

   * - Target
     - Figure
   * - Place and route
     - run U39 on a clean clone of 2594f8d (``runs/pnr-thirteenth.md``): every clock with hold on
       all four seeds, clk_dp 87.10, 88.05, 84.51 and 83.42 MHz, clk_link 128.97, 139.78, 127.21
       and 125.52 MHz, clk_ts at least 269.54, clk_dac at least 134.35, clk_ctl at least
       74.94 MHz, least hold slack 0.24 ns (0.23 ns with the least delays), router2 51 to 72
       iterations, no problem from ``pnr_report.py`` and ``timing_paths.py --early-hold``.
       Netlist MD5 eab78538ebbc4e90c7d1f4d8a2dea1c4
   * - Model
     - clipping 0 in 1.22e8 at 48 and 52 slots, bound 2.5e-8 (``runs/clipping-52.md``), cancellation
       error 0.83% and 0.74%, settling 0.933 ms, hot carrier 0.77% with 0 clipped, mirror 75.4 dB
   * - CI
     - ``make test`` on a clean clone of ba9c32d: 96 passed, 0 failed, 492 s, known misses
       ``top-agc-commit-loss-apply`` and ``timebase-aborts``. ``.ci/run`` with an empty HOME on
       a clean clone of ed3a5bf gave the same in 466 s. The 52-slot cases (``slots52``,
       ``agc_auto52``, ``agc_hot52``, ``commit_enable52``, ``commit_enable52_gain``,
       ``commit_disable52``, ``readback_threshold52``, the three loss cases, ``stats_clip52``,
       ``slots52_off``, ``agc_off52`` and the commit map cases) pass among them. Latency 2,300
       ticks (4.68 us) on every alignment of ``latency_sweep`` and ``resets``, loss to zero in
       846 (one lane), 528 (all lanes) and 276 ticks (clock)
   * - Release runs
     - ``make full`` (``slots48_long`` and ``slots52_long``, 1.0 ms of link each) on a clean
       clone of 939ae84: 496,960 DAC samples equal, no FIFO overflow or underflow, no alarm rise
       in the stream, ERROR 0x0. On clean clones of 0dec541: ``make top-long`` (``top-long: 0
       of 6 cases failed``), ``make capture-full`` (37 passed, 912 s), ``make netlist`` on the
       netlist of U39 (21 passed), ``make fourstate`` (9 passed in 713 s, no unknown value on
       ``status``, ``spi_miso``, ``dac_dci``, ``dac_d`` or a domain reset, FRAMING_LOSSES 0),
       and coverage of 97.2% (3,487 of 3,589 lines over the 43 RTL files, ``capture_full``
       left out). ``rtl/fb/polyphase.sv`` reached 82.3% and ``rtl/link/frame_hold.sv`` 59.1%,
       whose uncovered lines are elaboration-time functions except the polyphase filter's
       saturation (``runs/coverage-low-files.md``)
   * - Units alone
     - Slot gain 138.60 and 139.14 MHz, filterbank 133.26, 133.51, 131.49 and 128.83 MHz,
       cancellation stage 121.36 and 120.02 MHz and pulse builder 114.52 and 114.90 MHz against
       110. Link receiver 176.77 and 180.90 MHz and DAC FIFO with transmitter 205.13 and
       187.09 MHz against 165 (``runs/ooc-link_rx.md``, ``runs/ooc-output.md``). Timebase
       370.92, 365.63 and 337.27 MHz on seeds 1, 2 and 4 and 329.38 MHz on seed 3 against 330,
       on paths that its ``dp_start`` gate does not touch (``runs/ooc-timebase.md``). The output
       chain was run at earlier commits, and the datapath control and the register block were
       not run alone
   * - Bit identity with the 2.0 candidate
     - ``make identity`` on a clean clone of ba9c32d (``runs/identity.md``): 66 cases identical,
       1 known difference, 1 accepted difference, 1 not run (the known miss
       ``agc_commit_loss_apply``). 66 candidate runs fail only checks of faults fixed here

The known difference is ``agc_commit_mode_switch``, in which the candidate switches its slot map
inside a period and stops (row 52). The accepted difference is ``reset_control``: the commit
acknowledge waits for the filterbank's map load, so after a control reset the lanes come into
frame 7 frames later, and both trees match the model (row 61). The identity holds in RTL
simulation at the DAC pins. Read-backs, captures and status pins are not compared. The
candidate's failures of the checks of fixed faults are forgiven by their text
(``RELEASE_CHECK_FAILURES``), so a new check with matching text would be forgiven as well.

Run U40 placed the fix of row 54 (commits bbd6d1c and 8b42eaa), which adds one LUT4 to the
datapath control. The committed seed diverged in router2, and seed 2 routed 7.69 ns into a
capture RAM's write enable (clk_dp 77.26 MHz). The capture buffer has no floorplan box, and the
fix was taken back in commits e60e5ed and ba9c32d. Seed 4 of U39 kept only 0.22 ns on clk_dp
and 0.17 ns on clk_link.

What release 2.1 left open:

- A commit in automatic gain mode that has passed its block end waits in ``WAIT_APPLY`` through
  a whole loss and switches at the first gain update of the next alignment, 268 us after the
  return in ``agc_commit_loss_apply``, while CONTROL[0] reads 1 and every shadow write is
  refused. The same commit switches in the outage when the loss comes before its block end.
- The timebase's read start window can still fire for up to about ten clk_ts cycles after the
  cause of an abort (a dropped request or a slip), until the clk_dp state and its synchronized
  level clear the windows. In ``timebase-aborts`` 17 of 84 aborts on a dropped request or a
  datapath reset take a read start after the abort. A late read start can only follow an abort
  after the ``dp_start`` hand-over and puts the read side on the schedule that the datapath
  already writes, which was argued from the RTL and not run as a top-level case. Gating it
  needs a crossing from clk_dp into clk_dac.
- The slot gain's word order flag ``sequence_error`` is cleared only by a datapath reset. A slot
  FIFO underflow raises it, so after ``drift_underflow`` ERROR[6] is set with ERROR[4], and a
  later word order fault does not set ERROR[6] again until a datapath reset. A slot FIFO
  overflow shows only as a loss of framing.
- The alarm pin counts a ramp-down only after the output has once been active, so it stays low
  for a loss during the first ramp-up after a board reset. Every RESET write and every
  realignment raises it. After an alignment that aborts after the datapath start with no read
  start to follow, the DAC FIFO's lap faults stay masked until the next read start.
- The frame assembler keeps one set of bin records for both frame buffers, which is exact when
  every period starts at word 0 or follows a reset. A period that starts in mid-period without a
  reset, which the slot gain reports as a sequence error, takes the bins of the period before,
  where release 2.0 took those of two periods before. The lockstep testbench does not drive
  that case (design review row 58).
- The acknowledge of a commit waits for the filterbank's map load, so CONTROL[0] falls about 6
  clk_dp cycles later than in release 2.0. A host that wrote a shadow register without polling
  could otherwise reach the shadow map about 49 ns after a switch, before the map load at about
  73 ns. No check looks at the later fall.
- In automatic gain mode a SLOT_GAIN or SLOT_POWER read answers in up to 21 clk_dp cycles
  against the 21 that the dummy bits leave at 15 MHz, because the controller's fetch keeps
  priority at the block memory. With host reads back to back, about 20 times faster than the
  SPI allows, threshold work in manual gain mode takes up to 7,496 cycles, over the 7,466 of a
  commit, so the bound holds at the SPI rate only (design review row 57).
- The commit control does not wait for the builder's ``bank_ready``. What keeps a bank swap out
  of a builder write's cycle is the 700-period budget against builds of at most 3,781 cycles
  (design review row 29). A queued commit can swap while ``bank_ready`` is low, which the pulse
  builder's port table says must not happen. It is harmless, because the builder's guard
  restarts. Gain control and feedback (Configuration commit) gives the builder's sums 6,656
  cycles, while the builder testbench measures whole builds of 2,949 to 3,781. The figure was
  not traced.
- The ramp hold after a commit (343 cycles) and the settle wait after a datapath reset (31
  cycles) are derived in the specification and checked by the testbench in manual gain mode.
  In automatic gain mode the ramp opens at the commit's period.
- The halfbands were not made smaller. Their adder trees are within about 5% of the LUT4 that
  their CSD terms need, and a register cut on every second tree level cost about 700 LUT4 per
  copy. The frame assembler's one-hot records took it from 5,980 to 5,297 logic cells and from
  1,688 to 1,608 flip-flops out of context. Its floor without any bin tracking is about 4,050
  LUT4 (48 lane memories, the six-to-one read select and the negation) against the 3,009 of
  half. A bin-to-slot table built at the commit would need as much comparing per period, and
  a slot-ordered buffer read in bin order eight copies of the lane memories
  (``runs/ooc-filterbank.md``).
- The image is larger than the customer's estimates. The filterbank takes 16,800 LUTs against
  14,700 (17,498 LUT4 out of context), each cancellation stage about 7,800, and each of the
  three halfband copies about 4,200.

Release 2.0 candidate (commit 9cc31ae)
--------------------------------------

The 2.0 candidate sets BUILD to 52 and enables slots 48 to 51. The slot gain grows by 26 LUT4 and
16 flip-flops (0.4%) and the register block by 52 LUT4 (2.5%) in the image, and the pulse
builder not at all (Specification, RTL structure, Growth in release 2.0). It holds the commit
map fix of design review row 48 (commit faa3bb0), which adds 367 LUT4 and 364 flip-flops to
the datapath control, and for timing the generators' tap RAMs without the collision logic
that synthesis adds behind a block RAM read (as commit 8c6f806 did before release 1.1) and the
link receiver's registered bad-frame clear.

The release target was not met. Run U36 (``runs/pnr-twelfth.md``) met every clock with hold on
the committed seed 1 (clk_dp 84.95 MHz) and on no other seed. Seed 4 missed clk_dp by
0.043 ns and clk_ts by 0.268 ns. Runs U34 (commit 140d0bf) and U35 (faa3bb0) met no seed and
seed 4 only. Run U37 (efc1973) formed the lane aligner's later match from registers and met
clk_link on every seed but missed clk_dp on every seed, and run U38 (9f584ef) added the
builder's delayed clear and missed seeds 1 and 2. Both were taken back. The netlist of run U36
has MD5 3bc2110249c7926459bee122cfbd657b.

With slots 48 to 51 off the candidate gives the DAC output of release 1.1 bit for bit, except in
``commit_bin_swap`` and its two copies, where release 1.1 is wrong against the model. A manual
commit that changes the enable or bin of a slot from 18 up is applied one period early there
(row 48). ``make identity`` on a clean clone of c834be7 found 45 cases identical, among them
``slots52_off`` and ``agc_off52`` with slots 48 to 51 on the link and off (row 49), 3 known
differences and 17 not run. With a one-bit change planted in the release side, five cases
still passed their own checks, because the changed sample fell in an envelope window after a
domain reset (``runs/identity.md``).

The other release runs of the candidate passed on clean clones of it: ``make full`` at 48 and
52 slots, ``make top-long`` with ``agc_auto52_long``, ``make capture-full`` (632 s),
``make fourstate`` (9 passed, 357 s), ``make netlist`` (15 passed) and coverage of 97.0%
(3,434 of 3,541 lines, c834be7). The image's clip counters equal the model's in ``slots52_long``
(0 and 0) and ``stats_clip52`` (139 and 137).

The tap RAMs without collision logic rest on the builder writing only the bank that is not in
force, which ``pc-swap-write`` checks for a swap against a builder write. The netlist smoke
test does not reach a read that meets a write.

Release 1.1 (commit 5e69071)
----------------------------

Release 1.1 is the reference of the bit identity (design review row 50). Its release target
(run U32, ``runs/pnr-eleventh.md``) met every clock with hold on the committed seed 1 (clk_dp
82.14 MHz) and on seeds 3 and 4 (85.34 and 83.91 MHz), with least hold slack 0.47, 0.24 and
0.24 ns (0.39, 0.23 and 0.23 ns with the least delays). Seed 2 missed clk_dp (78.18 MHz) in the
slot gain's lane multiplier operand and from the datapath control into the pulse builder. The
netlists before it missed on every seed (runs U29 to U31), limited in the gain controller, the
frame assembler, the IFFT's bank rotation and single detours of up to 12.23 ns into a stage 2
multiplier. Boxes for the gain controller and the frame assembler and one multiplier row for the
output chain made every seed of run U29 fail and were taken back. Only about 14 free
multipliers lie beside the output chain, and the halfband's pair sums are 19 bits wide, one more
than a MULT18X18D port. The netlist has MD5 1959ba2490f3d61b527b82e5f39a3d7d.

Against release 1.0 it holds the loss toggle gate, the fixes of rows 26 and 36, the board reset
rule (row 40), the switch at once before the first gain update (row 41), the saturating clip
counters and the read-back time-out fix, and for timing the multipliers' inner registers in the
cancellation stages and the pulse builder, the datapath control's floorplan box, a ramp step
copy and the frame assembler's per-bank copies. The clean-clone CI run of 2d81433 gave 69
passed, 0 failed, with one known miss, and coverage reached 97.0% (3,410 of 3,517 lines).

What release 1.1 left open:

- After a board reset or a PLL lock the image makes no commit of its own and does not arm the
  timebase until the host's first commit has completed, so the output stays at zero until then
  and returns on that configuration at its LATENCY_TARGET. Before this rule ``reset_control``
  failed, because the datapath committed the shadow registers that the host was still writing
  and the timebase aligned on the reset value of LATENCY_TARGET (2,400 ticks). A board on which
  the link runs from power-up therefore no longer aligns before the first commit. A LANE_DELAY
  write after a board reset still waits for the next restart of the link domain, because the
  link clock runs meanwhile (design review row 40, and Resets and clock-domain crossings, What
  a reset of one domain does). ``reset_control`` forces the supervisor's board reset input, so
  ``rst_n`` and the PLL lock are not moved in mid-traffic.
- A commit that switches before the first update of an alignment restarts the controller's run
  of that update when the run has begun (row 41). With 52 enabled slots the latest restart
  leaves 7,456 cycles for a run of about 7,150. The commit cases at the pins have 9 slots, and
  ``gain-restart`` restarts 52-slot runs with unchanged targets and enables, which cannot show
  a stale slot mark. The stop cycle before the new start is not shown to be needed, because
  ``gain-restart`` also passes without it. Only ``agc_commit_restart`` restarts a run whose
  enables change, at one phase of the run. Out of context the slot gain grew by 59 LUT4 and 3
  flip-flops with the change, more than the added logic (``runs/ooc-slot_gain.md``). The
  change is in every place and route run from U32 on.
- The slot gain's limit and clamp registers make GAIN_MIN and GAIN_MAX act two clk_dp cycles
  after they arrive, and its margin shift makes the margin act one cycle later. The statistics
  and lane read-back selects answer one clk_dp cycle later than before their split. The
  register testbenches pass with both, and the read-back time in the interface counts the
  later select. The GAIN_MIN, GAIN_MAX and margin timing was not read again against the
  specification.

Release 1.0 (commit 30ef51b)
----------------------------

Release 1.0 met every clock with hold on the committed seed 1 (clk_dp 84.28 MHz) and on seed 4
(86.76 MHz) in run U24b, and run U25 from a fresh clone gave the same netlist and figures
(``runs/pnr-ninth.md``). Seeds 2 and 3 missed clk_dp. It lacks the fixes of design review rows
26, 36, 40 and 41, so its output differs from that of release 1.1 after a board reset and at a
commit before the first gain update. In ``agc_commit_early_last`` the two differ on 65,891 ticks
(row 50). It does not hold the loss toggle gate, so FRAMING_LOSSES reads xxxxxxxx in the
four-state run of its RTL.

Its coverage figure of 93.5% of 1,603 lines undercounted, and the script was fixed in commit
a0f7c04 for release 1.1. The coverage figures of commits 5d1fa98 (2,153 lines) and 30ef51b
(1,603 lines) counted only lines whose count had at most six digits, because the coverage script
matched a six-digit pattern while verilator_coverage writes a count of a million or more in
full. The counts of every instance and run are summed, so most clocked logic passes a million,
and each run added since 5d1fa98 (24 runs and 50 coverage files there, 49 runs and 79 files at
30ef51b) pushed more lines out of the count. On the data of commit 9aa5d83 the old reading gives
1,513 of 1,620 lines (93.4%) and the fixed one 3,361 of 3,468 (96.9%), and each of the 1,848
lines that the old reading dropped has a count of seven digits or more. The figure of 30ef51b
was not measured again with the fixed script.

What release 1.0 left open:

- The latency at the pins spreads over one tick from the sampling of the frame start, from
  0.47 tick below to 0.53 tick above the target in the simulation models (Fixed latency,
  Spread). The first alignment of ``latency_sweep`` read 2,301 ticks at commits 713f564 and
  4550d6e, and the third of ``resets`` at 5623ee5. At bd4c90b and 01a247d every alignment read
  2,300.
- Each lane hunts on its own, so the link takes time to come into frame: a median of 12.8 us,
  21.0 us at the 90th percentile and 26.8 us at the worst of 100 random streams of the
  reference model (Link, Link-up time). These figures are not a bound, because a lane in frame
  on a false candidate makes the link-up fail and costs another hunt.

Limits of the checks and tools
------------------------------

These limits were found over several releases and hold for release 2.3 as well. The README
lists each of them in short.

Checks:

- The status pins are not judged from a RESET write until the output is active again, and
  ``status[1]`` is not judged after a slot FIFO fault. ``status[2]`` is only required to rise at
  least once. ERROR[5] and ERROR[6] have no probe, so the alarm check expects them clear, and a
  case that sets them without a slot FIFO underflow fails it. Abort windows taken at the abort
  edge (2 of 84) are counted but not judged.
- With ``BL = 1`` a read-back round of 52 slots takes about 210 us, longer than the 133 us
  block, so the 52-slot automatic gain cases use ``BL = 2`` (``agc_auto52``, ``agc_hot52``) and
  ``BL = 3`` (``agc_auto52_long``), and no 52-slot case runs the shortest block.
- The testbench's check of a commit request's period demands 3 clk_dp cycles from its own period
  start, while the commit control's boundary lies after cycle 8, so the check passes a request
  with no slack left (a request at cycle 8 of ``commit_midtraffic`` still gave the planned
  period). The aim of a gain mode write rests on a crossing window derived from the RTL by hand
  (about 9.3 clk_dp cycles against a period of 10 or 11) and on the measured request delay of
  the first commit (design review row 52).
- The commit check allows the longest commit of automatic gain mode (632 us at ``BL = 3``) in
  manual gain mode too, where a commit takes 700 periods (91 us), so a manual commit late by up
  to about 540 us passes. The first commit of every case reads CONTROL[0] as 0 after about
  100 us.
- The model cannot combine a commit with a loss or a domain reset, so the loss-and-restart and
  idle-tick switches of a commit are placed by the unit testbench ``tb/unit/dp_control`` only.
  ``agc_commit_loss`` relies on the map assertion, which treats any map change after a link
  reset that stops the reads in mid-period as inside a period.
- The model follows a change from automatic to manual gain mode during a pending commit only
  after the ramp-up and in the first segment, and refuses a mode change in the period right
  after the block end, where the exact cycle decides. It passes over CONTROL writes that keep
  the gain mode and the feedback (commit requests), so a case must keep such commits away from
  the pins. STATUS[8] is not checked after a mode change.
- ``readback_threshold52`` met a slow read on the 2.0 candidate in 2 of 216 reads, so a change
  that makes such reads rarer could pass it. The read-back answer check skips reads within 2
  cycles of a commit. ``tb/gain/operand_sources.py``, which shows that no state or margin
  register reaches the gain controller's operand registers, runs in the slot gain's
  out-of-context script and not in CI.
- The reset window rule is exercised with resets during a loss and in a second segment
  (``reset_during_loss``, ``reset_second_segment``), but every reset there is released before
  the link returns, no datapath reset falls in a loss or a second segment, and no reset is made
  in automatic gain mode, whose references after a reset would lack the lost periods. The Lane
  errors check counts the model's bad frames from the last link reset only, which holds while a
  case keeps its bad frames clear of its link resets. The link testbench resets only at its
  start, so the reset leg of the lane aligner's proof is not exercised.
- The automatic gain cases are exact only for an alignment on frames 0 to 5, because the AGC
  blocks count from the alignment frame, and they align on frame 3. ``agc_commit`` puts the end
  of the builder's 700 periods on a block end only for an alignment on frame 3.
- The model carries the backoffs through a loss (``agc_hot_loss``) but not the hot thresholds,
  which it starts again while the image holds them, so a backoff of a disabled slot across a
  loss would be released at the first update in the model and kept in the image if the slot is
  still hot. No case has one. The model also needs the held backoffs to be the same in every
  phase file of the earlier segment.
- The model's receiver restarts its hunt when the forwarded clock returns, while the image
  hunts only after its clock monitor and gearbox restart (about 4 us later). The frames that
  only the model releases lie in the preamble of the restarted segment, whose samples are zero,
  so the references do not depend on them.
- The statistics are compared with the model only in cases with a single alignment
  (``capture_pin``, ``capture_register``, ``stats_clip``, ``agc_hot52``). CANCEL_ENERGY is
  judged from five reads in mid-traffic, each of which must equal one of the model's window
  values, so a window read in the wrong order would pass. The drop of the stale energy report
  after a restart is not compared, and the CANCEL_ENERGY window fix was checked against the
  model at the first datapath start in manual gain mode only.
- CLIP_EVEN and CLIP_ODD saturate at 0xFFFFFFFF, which only the statistics and read-back
  testbench reaches, by forcing the counters near the limit. The capture's clip trigger and a
  second arm during a running capture are checked in the capture testbench only. No case
  reaches the polyphase filter's saturation (``runs/coverage-low-files.md``).
- The slot FIFO faults are reached in ``drift_underflow`` and ``drift_overflow`` with frequency
  offsets of 1% and 1.5%, far beyond a real link, so that a short run gets there. The clock
  monitor does not check the rate while the clock is present.
- ``make full`` covers manual gain only. The automatic gain cases at full size run with
  ``make top-long``, and the full capture with ``make capture-full``.
- The cancellation stages' squarer state and the slot gain's ``backoff_hold`` start unknown in
  the four-state run, and the smoke case does not exercise them (``runs/fourstate.md``). In
  silicon the flip-flops start at 0. The adder tree of ``halfband_odd`` has no reset, so its
  odd output ``qodd`` in the cycles after a reset is not defined by the specification and no
  bench checks it. The side data that carries the valid flags is reset and checked
  (``unit-halfband``).
- The slot FIFO's write side has its own copy of the link reset. The reset monitor, the
  top-level testbench and the four-state run watch only ``rst_link``, so no committed
  simulation check compares the copy with it. The kept-copies check of the synthesis holds
  them apart (design review row 28).
- The out-of-context script of the DAC path leaves the transmitter's ``clip_counted`` output
  unconnected, so its figures do not include that flip-flop. The filterbank's out-of-context
  run binds its multipliers and block RAMs to their sites of the image floorplan. Without that
  binding it missed 110 MHz on seed 2 at commits a9b52a9 and 27a335d (107.02 and 90.77 MHz),
  with a polyphase multiplier placed 42 to 64 columns from its adder (``runs/ooc-filterbank.md``).
- The DELAYF step (25 ps), the silicon latencies of IDDRX2F and ODDRX2F, the block RAM read
  during a write on the other port in the netlist model, and every transmitter, board and DAC
  figure in the I/O budgets are assumed.

Tools:

- Router2 converged on every seed of runs U24 and U24b (70 to 166 iterations at 72% of the logic
  cells), but not with netlists that put more logic into the left part of the die. A one-hot
  gain controller (366 cells more, run U21) diverged on all eight seeds, and the IFFT's per-bank
  write multiplexers (911 cells more, run U23) on half of them (``runs/pnr-ninth.md``).
  ``--tmg-ripup`` (U8) and abc9 (U7) gave nothing (``runs/pnr-sixth.md``). Router2 did not
  route the netlist that gave every lane and frame hold column its own control flip-flops (runs
  Q3, R1 and R2 of ``runs/pnr-fifth.md``), and those copies were taken back in commit 9d82d75.
  The runs that routed needed 54 to 158 iterations, so a changed netlist may not route. CI
  applies ``flow/floorplan.py`` to the packed image but does not place or route.
- The release target on commit 3a861ff, and all four seeds of commit 06b9df3, stayed in the
  static placer's strict legalisation (``runs/pnr-fifth.md``, ``runs/pnr-sixth.md``). A group
  of cells that must share a slice (slot gain flip-flops on the direct input of LUTs that
  synthesis had named after an output chain net) was split between two boxes that do not
  overlap, and the legaliser's search for such a group has no bound. ``flow/floorplan.py``
  gives each such group one region (commit 01fac6b), and the drift alarm hold, taken back in
  62048c7 on a wrong diagnosis, is back (commit 9097bbf). No check outside the floorplan script
  looks for a split group.
- nextpnr-ecp5 0.11 checks hold only within one clock edge and between clocks with a common
  driver, and gives the global clock network no delay, so the skew of the global network in
  silicon is not analysed. It also takes the late routing delay for the early arrival.
  ``timing_paths.py --early-hold`` repeats the check with the least delays (0.23 to 0.39 ns
  least slack on the four seeds of run U32).
- nextpnr-ecp5 0.11 routes at most eight nets on the global network, and the image uses all
  eight (six clocks and the clk_dp and clk_ctl resets), so the filterbank's resets stay on the
  fabric as six kept copies.
- nextpnr reports one path per pair of clocks, so the arming levels into clk_dp are held to
  their own bound of one clk_dp period (12.2 ns) by ``timing_paths.py`` from its list of every
  endpoint (``ENDPOINT_BOUNDS`` in ``pnr_report.py``). Only the capture cells of
  ``u_align_inputs`` are named there, so a new arming level must go through that synchronizer
  to be checked. The route from the clk_ctl flop that stops the DAC edge clock to its ECLKSYNCB
  is not timed by nextpnr either. ``pnr_report.py`` holds it to one edge clock period
  (4.07 ns), and each build must be read (design review row 22).
- Icarus warns of a constant initial value in the frame assembler's loop that drops the lanes
  that a higher lane of their word overrides. A form without the warning cost 4 LUT4 in
  synthesis, so the loop stays.
- In Verilator, a check in a posedge ``always_ff`` saw a continuous assign of registers at a
  different value than the same check at the negedge, so the lane aligner's check of its
  registered later match uses the negedge. The cause was not traced.
