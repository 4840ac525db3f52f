# Uplink IF aggregator

FPGA image for the uplink of an analog fronthaul remote unit, on a Lattice LFE5U-85F, speed
grade 7, package CABGA554. It receives up to 52 slot streams over a 20-lane LVDS link, sets each
slot's gain from its own power detector, combines the slots in a 64-channel polyphase synthesis
filterbank, cancels composite peaks with pulses held in RAM and feeds the cancellation error
back into the slot gains, interpolates to a real IF and drives a 16-bit LVDS DAC at
491.52 MS/s. Release 1 enables 48 slots. Release 2.5, the field upgrade image, enables all 52.

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design unit by unit, with its budgets (parts in `doc/spec/`) |
| `doc/interface.rst` | ports and registers as seen from outside |
| `doc/design_review.rst` | review findings, fixes and the checks that cover them |
| `doc/releases.rst` | what each release changed, named by commit, with its runs |
| `model/`, `rtl/`, `tb/` | bit-exact Python model, SystemVerilog RTL (top `rtl/ifagg_top.sv`), testbenches and primitive models |
| `constraints/`, `flow/` | constraints (`pins.lpf` from `scripts/pinplan.py`), synthesis, place and route |
| `tests/` | CI check list, model tests, test cases and planted bugs |
| `runs/` | records of the runs that decided something |

## Build and test

You need Yosys with `read_slang` built in, nextpnr-ecp5 with the Trellis database, ecppack,
Verilator 5.046 and Icarus Verilog on the path. The CI command is `.ci/run`, which checks the
tools, installs numpy and pytest if needed, and calls `make test`.

`make test` runs the checks of `tests/checks.py` five at a time (`CI_JOBS`), logs each to
`build/ci/` and ends with `N passed, N failed in S s`. They cover the model, lint, the unit
testbenches (among them the link receiver's resets in mid-hunt and in frame, its link-up time
after 100 link resets against the limit, the frame assembler with periods that start after
word 0, and the slot gain's limit timing), every top-level case bit for bit against the model
at 48 and 52 slots with the status pins judged against the interface, the link receiver's
alignment pattern against static and tone payloads, the reference's link-up time against the
limit, synthesis and pack, the floorplan, the timing reader, a planted
difference and the stimulus comparison of the identity run, and three planted bugs. The known
misses `top-lap-mask-after-abort`, `top-midperiod-start`, `top-mode-switch-dac-reset` and
`top-reset-datapath-stale-pulse` are listed under Known issues.

Release runs, made outside CI from a clean checkout:

| Command | Result |
|---|---|
| `python3 tb/top/run_top.py <case>` | one case of `tests/cases/` (`--netlist` on the synthesized image) |
| `make release` | seeds 1 to 4 side by side without a timing override, release rule in `build/release/summary.md` |
| `make pnr` | seed 1 into `build/pnr-seed1/` (`flow/build.py pnr --seed N --timing-allow-fail` keeps a failing run) |
| `scripts/pnr_report.py <run>`, `scripts/timing_paths.py <run> --list <file>` | clocks, crossings, the frame-start spread, the clk_dac capture windows, hold and utilization of a routed run, failing endpoints by unit (`--early-hold` with the least delays) |
| `make full`, `make top-long`, `make capture-full` | full-length cases at 48 and 52 slots, full-size automatic gain cases, a capture of 24,576 samples (30 minutes) |
| `make coverage`, `make netlist`, `make fourstate` | line coverage into `runs/coverage.md`, the smoke case on the netlist, the four-state run (Top-level testbench) |
| `make identity` | every case on the RTL of release 2.1 (commit 2594f8d) and of this tree, DAC outputs compared (Top-level testbench, Bit identity with release 2.1) |
| `make runs` | the model target runs at 48 and 52 slots |
| `make clock-stop` | 1,048 stops of the link clock at low latency targets against their bound (Top-level testbench, Clock stops at low targets) |
| `python3 tb/link/tone_scan.py` | single tones in one slot against the alignment pattern, failing on a persistent false link-up (`--form wide` for every multiple of 1/400 cycles per sample, `runs/link-tone-scan.md`) |

Build stages rerun only when the content of their inputs changes.

## Field upgrade to 52 slots

The upgrade enables slots 48 to 51, which the link frame has always carried. You load the
bitstream, configure the image as before, and add the four slots with one commit, which you can
make in mid-traffic. The receive card must send the four-frame alignment pattern of release
2.5 (Link and frame format, Lane frame), which an image of release 2.4 or earlier does not come
into frame on.

1. Read ID (0x0000) and BUILD (0x0001). The upgrade image reads 0x1FA90001 and 52. An image of
   release 1 reads 48 and keeps the enables of slots 48 to 51 at 0 whatever you write.
2. For each slot `s` from 48 to 51, write SLOT_TARGET[s] (0x0140 + s), in manual gain mode
   SLOT_GAIN[s] (0x0180 + s), and SLOT_CONFIG[s] (0x0100 + s) with bit 31 set and a bin from
   -26 to 25 that no other enabled slot uses. Scale the targets of all enabled slots so that
   their sum keeps the composite level of 48 slots, because the clipping figures hold for the
   composite level.
3. Write CONTROL (0x0002) with bit 0 set and bits 1 to 3 as they were, and read it until bit 0
   reads 0. Map, enables and targets take effect together at a gain update (Interface,
   Configuration commit).
4. Read ERROR (0x0010) and clear it by writing the bits back. Bit 0 is a shadow write refused
   during the commit, bit 1 a bin out of range, and bits 4 to 7 a slot FIFO underflow, a DAC
   FIFO fault, a late or out-of-order datapath step and a slot FIFO overflow. The alarm pin
   `status[3]` is high while any bit is set.
5. Read SLOT_CONFIG[48] to SLOT_CONFIG[51] back (bit 31 and your bin). SLOT_POWER[s]
   (0x01C0 + s) gives the input power over the last block and SLOT_GAIN[s] the gain in force.

To take the slots out again, write their SLOT_CONFIG with bit 31 clear and commit.

With slots 48 to 51 off the output must equal that of the first release bit for bit. Release
2.1 gave the output of the 2.0 candidate except where it fixes a fault (design review rows 52
and 61), and the candidate that of release 1.1 except where 1.1 is wrong against the model
(row 48). Release 1.0 differs from 1.1 after a board reset and at a commit before the first
gain update (rows 40, 41 and 50). This tree gives the output of release 2.1 in every case
except `lane_loss` and `lane_loss52`, whose lane is lost a frame earlier (row 19),
`reset_control`, whose forced board reset now clears the DAC pins at once (row 96), the cases
whose link comes up again after a reset or a loss in traffic at another tick, because the hunt
now takes a candidate only where the line a frame back holds the word before it in the pattern
and hunts on from the bit after a failed word (rows 109 and 113), and the cases of faults fixed since, in which release 2.1 fails its own checks
(`runs/identity.md`). The first link-up of every case comes on the same frame as on release
2.1.

## Status

Release 2.5 is the current image and the field upgrade image (commit 6d400d3, netlist MD5
bd6caff0…, run U50, BUILD 52). `doc/releases.rst` lists its changes. This tree holds three
repairs on top of it, each with a case that fails without it:

- The receiver's new hunt brings the link into frame within the limit again (design review
  row 109, link case `relock_time`, which fails on release 2.5).
- A lane that fails a check hunts on from the bit after the failed word, so a payload that comes
  back to the same bits of every frame can no longer hold a lane off its own word (row 113, link
  cases `hunt_constant`, `hunt_tone` and `hunt_random`, which fail on the new hunt alone).
- An alignment made while the DAC domain is held in reset is kept, and after a timebase reset
  the arming waits for the clk_dac phase, so the link no longer comes up and goes down again
  until the DAC release (row 111, top cases `reset_link_dac_dac_held`, which fails on release
  2.5 too, and `reset_timebase_dac_dac_held`).

Its layout does not close. No place and route run of this RTL met the release rule (row 112,
runs U54 to U62, `runs/pnr-nineteenth.md`), so it is not a release, and the field keeps release
2.5, with its slow link-up and the fault of row 111. The rows below that name U50 or 6d400d3 describe
release 2.5, and the others this tree (the RTL of commit 2aeff5f, netlist MD5 54a9a96a…, the
floorplan of commit 301cddd). Later commits change only comments of the RTL, and the netlist
keeps its MD5. The arithmetic is that of release 2.1, and the figures of the model
runs are those of commit e18651f. `make runs` was not run again, because the model changes of
releases 2.5 and this tree are the link format and the receiver's rules.

| Target | Figure | Run or commit | Status |
|---|---|---|---|
| Clipping below 1e-6 (model, 48 and 52 slots) | 0 in 1.22e8, bound 2.5e-8 | `runs/model-clipping.md`, e18651f | met |
| Cancellation error at most 3% (model) | 0.83% (48), 0.74% (52) | `runs/model-cancellation-error.md`, e18651f | met |
| Settling within 0.5 dB in 1 ms (model) | 0.933 ms, no steady backoff | `runs/model-gain-settling.md`, e18651f | met |
| Hot carrier, others at most 3% (model) | 0.77% (48), 0.75% (52), 0 clipped | `runs/model-hot-carrier.md`, e18651f | met |
| Mirror rejection 70.5 dB (derived) | 75.4 dB | `runs/model-mirror-rejection.md`, e18651f | met |
| RTL equals the model | 132 passed, 0 failed, 4 known misses, 536 s | `.ci/run`, empty HOME, clean clone of 70ad3cc | met, except the known misses |
| Link-up time within 19.7, 32.3 and 41.2 frames (median, 90th percentile, worst of 100 hunts) | reference 8.6, 12.0 and 13.1 frames, RTL after 100 link resets 8.7, 11.2 and 15.0, and at worst 7.2, 8.2 and 11.2 frames over 320 hunts of each repeating payload (limits 10.3, 12.3 and 16.3) | `tb/link/lock_time.py`, `relock_time`, `link-hunt`, in CI | met in simulation |
| Full-size runs | 48 and 52 slots, 6 automatic gain cases, full capture: all pass | `runs/full-length.md`, 91da269 (the RTL of 2aeff5f) | met |
| Output of the first release, slots 48 to 51 off | 64 identical, 17 accepted and 15 known differences, 4 known misses not compared | `runs/identity.md`, 3040dd2 against 2594f8d | met, except where a fix or a relink at another tick changes the output |
| Latency 2,300 ticks (4.68 us), to one tick after every reset | 2,300 in simulation | `latency_sweep`, `resets` and the new reset cases in CI | met to one tick in simulation, see the spread and row 101 |
| Output at zero within 2 us (983 ticks) of a loss | 528 (lane at one), 840 (lane at zero, random lane with a chance pass), 528 (all lanes), 276 (clock), 868.5 derived worst | loss cases in CI, `runs/model-loss-timing.md` | met for one chance pass, 9.3e-4 of random-lane failures late (row 19) |
| No corrupt sample after a loss | none in the cases | loss cases | met, except a random frame that passes both checks (row 83) |
| Line coverage 90% | 96.8% (3,690 of 3,812 lines) | `runs/coverage.md`, 20342c9 (the RTL of 2aeff5f) | met |
| Netlist smoke, four-state run | 22 passed, 9 passed, 0 failed | `runs/netlist-smoke.md`, `runs/fourstate.md`, 91da269 | met in simulation |
| Clock stops at low latency targets | 1,048 runs, 0 problems, highest targets with ERROR[4] 1,992 and 2,040 ticks | `make clock-stop`, 91da269 | met |
| Every clock and hold, seed 1 and one other (release 2.5) | every seed meets every clock with hold: clk_dp 82.42 to 88.04, clk_link 124.86 to 136.67, clk_ts 278.78 to 339.56 MHz, least hold 0.24 ns | U50, `runs/pnr-seventeenth.md` | met on all four seeds |
| Every clock and hold, seed 1 and one other (this tree) | seed 1 meets every clock with hold (clk_link 130.24, clk_dp 83.72, clk_ts 260.76 MHz); seeds 2 to 4 miss clk_link (110.95, 119.89, 117.01 MHz) and clk_dp (80.66, 77.44, 80.75 MHz) | U57, `runs/pnr-nineteenth.md` | not met (row 112) |
| Crossings within their routed bounds | every bound and the clk_dac lag windows met on all four seeds of U50 and of U57 | U50, U57 | met |
| Units a third above their clock | timebase 332.01 to 385.65 MHz (clk_ts, 330, at 89fb499), link receiver 182.45, 168.01, 165.59 and 182.98 MHz (clk_link, 165, at 3fba395), cancellation stage 131.77, 134.97, 129.23 and 122.49 MHz (clk_dp, 110), DAC path 205.89 and 197.01 MHz (clk_dac, 165), output chain 138.45 and 113.48 MHz | `runs/ooc-*.md`; the DAC path and the output chain at 73c1878, whose RTL of them is unchanged | met on every seed run |
| Upgrade growth under a tenth | slot gain 0.4%, registers 2.5% | Specification, RTL structure | met |
| Pins, clocks, floorplan of release 1.1 | `git diff 5e69071 -- constraints` adds two comment lines, `flow/floorplan.py` adds a capture buffer box and binds the frame-start toggle and samplers, and this tree places the receiver's delay line in block RAM row 70 and widens the link box to column 40 | missed targets | pins and clocks met, floorplan missed |

## Known issues

Each item names its design review row or run record, and `doc/releases.rst` says which release
fixed the items that are gone from this list.

### Faults of the image

- A lane of random bits that passes three or four of the four checks of its first two frames
  by chance is declared lost at 964 ticks or later and misses the 2 us ramp: 61 in 65,536 such
  failures at the worst phase, 6.2e-4 over all phases. The link format's two 4-bit checks allow
  no better rule that keeps a single bit error from dropping the link (row 19,
  `runs/model-loss-timing.md`).
- A burst that breaks both checks of one lane frame now takes the link down, and a random lane's
  frame that passes both checks by chance enters the slot FIFO as good (rows 82 and 83).
- `top-reset-datapath-stale-pulse` stays a known miss. Its realignment reference runs the new
  configuration from period 0 of the restart, while the image runs the cleared configuration
  until its own commit near period 545, and with the generators saturated the two never
  converge. The fix it was written for changes 27,126 DAC samples against release 2.4 from the
  first ramp sample on, and `unit-pc` checks the fix at the stage (rows 106 and 110).
- `top-lap-mask-after-abort` stays a known miss. It was written for a rule in which the DAC
  FIFO's reads of an aborted run set ERROR[5], but the image stops the read side at the first
  row of another run and sends zeros until the next read start, so ERROR[5] stays clear. Every
  other check of the case passes (row 78).
- The late flags of ERROR[6] (schedule, commit bank, gain controller, gain feedback) hold until
  a datapath reset and set the bit once each, and the controller's three overruns share one
  flag (row 81).
- Hold between the clk_dp gate `read_open` and the timebase's read start in clk_dac is not
  analysed at coincident edges, so an abort on the window's capture edge could leave the read
  start metastable (row 74).
- CONTROL[0] falls about 6 clk_dp cycles later than in release 2.0, and no check looks at it.
  `reset_control` comes into frame 7 frames later than on the 2.0 candidate (row 61).
- In automatic gain mode a SLOT_GAIN or SLOT_POWER read answers in up to 21 clk_dp cycles, all
  that the dummy bits leave at 15 MHz. Reads back to back stretch threshold work past a commit's
  7,466 cycles (row 57).
- The tap RAMs have no read-during-write logic, which rests on the builder writing only the idle
  bank (`pc-swap-write`, row 29). The netlist smoke test does not reach such a read.
- A whole-tick reading of the latency gives the target plus one for about 3% of link phases
  (Fixed latency, Spread, and row 7).
- After a board reset or PLL lock the output stays at zero until the host's first commit has
  completed, and a LANE_DELAY write waits for the next link restart (row 40).
- A commit before the first update restarts that update's run. With 52 slots the latest restart
  leaves 7,456 cycles for about 7,150, which no case with 52 slots runs (row 41).
- The ramp hold after a commit (343 clk_dp cycles) and the settle wait after a datapath reset
  (31) apply in manual gain mode only (Resets and clock-domain crossings).
- A relink in traffic comes at another tick than on release 2.1, mostly earlier, because the
  hunt now takes a candidate only where the line a frame back holds the word before it in the
  alignment pattern and hunts on from the bit after a failed word. That moves the DAC output of
  the cases that relink against release 2.1 (rows 109 and 113, `runs/identity.md`).
- A tone at another period than 1, 2 or 4 frames can show four words of the alignment pattern
  at a payload position. In a scan of 818,800 tones in slot 32, 622 brought a lane into frame
  off its alignment words at some hunt start and 136 brought the link up on it, against 15 under
  release 2.5's slower hunt. Each such link-up ended in a loss of framing 0.9 to 2.0 frames
  later, counted in FRAMING_LOSSES, and none stayed up (row 108, `runs/link-tone-scan.md`).
- `tb/link/lock_time.py` prints the median and 90th percentile as `nan` where two or more
  hunts have no link-up, because the interpolation meets two infinite times. Such a figure fails
  its check, so the run still exits 1, but the printed figure is not a number
  (`runs/ooc-link_rx.md`).
- A stop of the link clock at a `LATENCY_TARGET` of 2,076 ticks or less can set ERROR[4],
  because the datapath can read the slot FIFO for up to 166 ticks after the last clock edge
  (Fixed latency, Clock stop). The default target of 2,400 ticks lies above it. CI runs no
  such stop, and `make clock-stop` runs them outside CI (`runs/clock-stop-sweep.md`, row 105).
- The toggle's routed arrival at the frame-start samplers is about two ticks, while the latency
  arithmetic takes about 0.03 tick, so the latency at the pins would be a constant of about two
  ticks above `LATENCY_TARGET` (row 101).
- A datapath RESET whose own commit is still pending when the link clock stops stopped a scratch
  simulation on the assertion that the slot map reaches the filterbank inside a period. It was
  not traced (row 102).
- After a commit written in automatic gain mode takes effect in manual gain mode, the output
  stays at zero after a realignment or a DAC reset until the host commits manual gains, as
  after any switch to manual gain mode. `top-mode-switch-dac-reset` stays a known miss, because
  its testbench does not model the ramp around a RESET written through the case's writes
  (row 103).
- The datapath control's switch does not wait for a manual commit's staging, which a CONTROL
  write within 0.7 us of the commit could cut short. No SPI host can write that fast (row 104).

- A span of a cancellation stage plays silent only while its bank has had no tap write since
  the datapath reset. The stage relies on the commit control never swapping to a bank that the
  builder is still writing (it waits for `bank_ready`), and no assertion checks that. A span that
  starts before the first swap after a reset but is loaded after the builder has begun writing
  bank 0 again would play the new taps, which the history depth makes practically unreachable
  (row 106).
- Out of context the link receiver reaches 165.59 MHz on seed 3 (commit 3fba395), just above its target of
  165 MHz, with the limit in the lanes' in-frame AND into `linked` (`runs/ooc-link_rx.md`). Each
  lane aligner packs to 143 LUT4 and 105 flip-flops, against 111 and 86 in release 2.5.

### Missed targets

- This tree does not close in the image. Run U57 of its RTL meets every clock with hold on seed
  1 only. Seeds 2 to 4 miss clk_link (110.95 to 119.89 MHz against 122.88) and clk_dp (77.44 to
  80.75 MHz against 81.92), on routes of 2 to 7 ns inside one lane, from the link reset, through
  the slot FIFO's pointer compare and in the datapath units beside the link box. Runs U54 to U62
  tried the link box, the slot FIFO's compare, the link reset on copies and on a primary clock
  line, and a box for each lane aligner, and none met the release rule, so the field keeps
  release 2.5, whose link-up time is the slow one and which has the fault of row 111
  (row 112, `runs/pnr-nineteenth.md`).
- The image is larger than the customer's estimates: release 2.5 packs to 60,666 LUT4 and
  44,727 flip-flops against about 45,300 LUTs (Specification, RTL structure, Changes in release
  2.5), and the aligners of this tree add about 50 cells a lane. The
  filterbank takes 18,383 LUT4 against 14,700, each cancellation stage about 8,700 and each of
  the three halfband copies about 4,200 (`runs/ooc-filterbank.md`, `runs/pnr-eleventh.md`).
- The field upgrade keeps the pins, clocks and constraints of release 1.1 (commit 5e69071), but
  its floorplan adds one box for the capture buffer and binds the frame-start toggle and its two
  samplers to sites of row 49, which the requirements' "same floorplan" does not allow. Without
  the box the fix of row 54 missed clk_dp in the capture buffer's write enable (run U40,
  `runs/pnr-thirteenth.md`), and without the sites every seed of run U48 missed the frame-start
  spread (row 99, `runs/pnr-seventeenth.md`). Every other box is unchanged.
- The halfbands and the frame assembler were not made smaller (`runs/pnr-eleventh.md`,
  `runs/ooc-filterbank.md`, row 23).

### Limits of the checks

- The windows for a DAC restart after the link-up (`reset_link_dac_dac_held`) allow 128 ticks
  before the ramp. That figure counts a clk_dp register in front of `ramp_down` (`dp_dac_wait`)
  that the specification does not state and that was taken from the RTL. The window that
  checks that no DAC restart was served where none is due was never seen to fail on a bad input
  (Top-level testbench, Realignment while the DAC domain is held).
- The hunt cases judge each hunt against 341 + 160 K lines, where K, the number of false
  candidate offsets of the worst lane, is counted by `tb/link/link_cases.py` from the stream.
  That count and the reference share the model's pattern class, so they are not independent of
  each other (Link receiver testbench, Hunt over a repeating payload).
- `reset_datapath_stale_pulse` reports 3 slot FIFO overflows, while ERROR[7] reads 0 at the
  end. This was not traced. It may be the rule that a RESET write sets no bit of ERROR[7:4]
  (row 97).
- The reasons of the row 90 known differences of `make identity` were not derived again for
  release 2.5 and this tree. Release 2.1 fails `reset_datapath_dac` and `reset_datapath_dac_dac_last`
  on their latency (2,308 ticks) rather than by sending zeros as the reason says. Three relinks
  of `tone_slot_sign` come later than on release 2.1 while every other relink comes earlier or
  at the same tick, and the relink of `reset_commit` under the new hunt was not traced. The
  relink ticks in the accepted entries are text that no check compares. They were read against
  both logs of the run at 91da269 by hand (`runs/identity.md`).
- The tone scan puts one tone into one slot with every other slot at zero. It runs no noise, no
  lane skew, no DC offset and no second tone, and did not check that the link came up on the
  true words after each of its transient false link-ups (`runs/link-tone-scan.md`). The model
  and the link testbench's reference share one class for the alignment pattern, so they are
  not independent of each other there.
- No link case rejects a lane for a constant sample any more, because a lane never takes a
  static `1101` and drops a static `0010` within two frames, so `skew_beyond` alone reaches the
  deskew reject. A copy of `link_rx` that rejects lanes without counting them was not run
  against it.
- `tb/link/run.py --icarus` counts the testbenches' summary lines only, so an `$error` line that
  Icarus prints without stopping is no failure there. Verilator, which CI runs, stops on one.
- The status pins are not judged from a RESET write until the output is active, `status[1]`
  not after a slot FIFO fault, and ERROR[6] has no probe. Abort windows at the abort edge (2 of
  84) are not judged. No case raises a late flag of ERROR[6] or ends the first ramp-up by a
  RESET write.
- No 52-slot case runs `BL = 1`, whose read-back round (210 us) exceeds the block.
- The commit request check passes a request with no slack left, the mode write aim rests on a
  window derived by hand (row 52), and a manual commit up to about 540 us late passes.
- The model cannot combine a commit with a loss or a reset (`tb/unit/dp_control` places those
  switches), follows a mode change during a commit in the first segment only, and restarts the
  hot thresholds after a loss. Automatic gain cases hold for alignment frames 0 to 5.
- No case resets in automatic gain mode, holds a reset across the link's return, or resets the
  datapath in a loss. The link testbench resets the link domain in mid-hunt and in frame
  (`resets`), but no reset there lasts one cycle, and its reference was written from the
  receiver's rules (row 89).
- `make identity` compares DAC pins in RTL simulation only and forgives release-side failures
  by their text (`runs/identity.md`).
- Statistics are compared in single-alignment cases only, and the clip counters' saturation,
  the capture's clip trigger and a second arm in unit benches only. `polyphase_saturation`
  reaches the polyphase limits 94 times upward and 75 downward in one 48-slot manual gain case,
  and the slot gain's and power detector's saturations are written as early returns, which the
  line coverage does not count (row 87, `runs/coverage-low-files.md`).
- No top-level stimulus starts a period after word 0 at the filterbank input, so the frame
  assembler's shared bin records are checked in its lockstep testbench only (2,810 such
  periods at seed 3), and `top-midperiod-start` stays a known miss (row 88).
- The commit's wait for `bank_ready` and ERROR[6] from it are exercised in the `dp_control`
  unit testbench only, because no configuration builds longer than its 700 periods
  (row 85). GAIN_MIN, GAIN_MAX and the margin are checked at the slot gain unit
  (`gain-limit-timing`), and no case writes them in mid-traffic (row 86).
- The slot FIFO faults need frequency offsets of 1% and 1.5%, and `make full` runs manual gain
  only.
- The four-state run starts the squarer state and `backoff_hold` unknown (`runs/fourstate.md`),
  and no bench checks the output of `halfband_odd` right after a reset.
- No simulation check compares the slot FIFO's link reset copy with `rst_link` (row 28).
- The filterbank alone meets 110 MHz only with its sites bound (`runs/ooc-filterbank.md`).
- The DELAYF step, the I/O cell latencies and the board and DAC figures are assumed, and so
  are the clk_dac tree lag of 0 to 1.5 ns, the clk_ts duty-cycle error of 100 ps and the
  behaviour in reset of ODDRX2F, CLKDIVF, ECLKSYNCB and EHXPLLL (I/O timing). The SPI timing
  at the pins assumes 0.5 to 16.1 ns of SCK input and MISO output path together, which no run
  times, because nextpnr does not time I/O (Interface, SPI protocol).
- The reference model declares a clock loss 96 ticks after the last clock edge, the RTL 100
  to 120 ticks (Testbench vectors). The output is judged from the model's zero deadline, which
  the difference does not move.
- A change from manual to automatic gain mode runs in the slot gain unit testbench only, at
  period 3200 of its second alignment. The rule that a block ending in manual gain mode gives
  no update, also within the 27 periods before its controller run would start, comes from
  the RTL and is not simulated there (Gain control and feedback, Rules).
- The pins in a board reset are judged from 100 ns after it rises, which the specification does
  not state, MISO is not judged, no minimum low time of rst_n is stated, and the PLL model locks
  again 16 reference periods after its reset. The DAC FIFO read side's clear in a board reset has
  no case of its own (`board_reset` and `reset_control` judge the pins).
- The registers testbench answers remote reads by echoing a 4-bit tag, so 16 unanswered reads
  in a row would look answered. No check holds 16 reads outstanding on the RTL.
- A reset that ends an alignment just after its DAC read start leaves that alignment without an
  exact window, and a short rise of status[2] inside the later reset is judged as running
  output. The older reset cases check ERROR[6] only where they set `error_end`. The two resets
  after the dp_start hand-over are aimed by a planned start time, in a window of 0.1 to 0.4 us.
- The first commit after power-up with a constant slot is not run, because the testbench starts
  the forwarded clock after the commit. A commit together with a fault in block 0 is checked by
  the model's unit tests only, and a CONTROL write that changes the gain mode and commits in
  mid-traffic by the `dp_control` testbench only.
- The stores that the tap RAMs' reset gate left alone were read for the same pattern, not
  simulated from random states, and the hot thresholds after a datapath reset are not checked.

### Limits of the tools

- Router2 diverged with more logic on the left of the die and took up to 166 iterations, and
  CI does not route (`runs/pnr-ninth.md`, `runs/pnr-fifth.md`).
- The placer's legaliser has no bound on a slice group split between boxes. The floorplan gives
  each group one region, and nothing else checks it (`runs/pnr-sixth.md`).
- With a box for each lane aligner (runs U58 and U62), the static placer's strict legalisation
  ran for 8 to 13 minutes on every seed without finishing, and the cause was not traced
  (`runs/pnr-nineteenth.md`).
- nextpnr-ecp5 0.11 checks hold only within an edge or a common driver, without global skew and
  with late delays (`timing_paths.py --early-hold` repeats it). It reports one path per clock
  pair, so the arming levels and the DAC edge clock stop are bound by the scripts (row 22).
- All eight global nets are used, so the filterbank resets stay on the fabric.
- Icarus warns in the frame assembler's loop, and Verilator saw an assign differ between a
  posedge and a negedge check.
