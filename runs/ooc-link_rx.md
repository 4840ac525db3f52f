# Link receive side out of context

`link_rx`, `slot_fifo` and `link_monitor` together (wrapper `link_receive` in
`flow/ooc/link_rx.sv`), clk_link constrained to 165 MHz and clk_dp to 110 MHz:

```
SEED=1 flow/ooc/link_rx.sh
```

Seeds 2 to 4 were placed and routed from the same netlist with the nextpnr line of the script
and `--seed 2`, `3`, `4`.

## Result

The release run of commit 62048c7 (fifth place and route record) failed clk_link on seeds 1, 2
and 4 in the receiver. The failing endpoints, listed with `scripts/timing_paths.py`, fall into
five groups:

| Seeds | Slack | Endpoints | Path |
|---|---|---|---|
| 1, 2 | -1.51 ns | `wr_word` (4) | `held` or `pair`, 5 to 6.5 ns of routing, then the 10-to-1 sample selection in three LUT levels |
| 1 | -0.04 ns | `held` LSR (3) | `load_late` and the bad flags into the reset input of the late lanes' `held` flops |
| 2 | -1.03 ns | 57 aligner and link-up flops | `rst_link`, two LUT levels with `link_enable` at the root, a 2.7 ns route, then the lane's LUT |
| 4 | -0.39 ns | `wr_ptr` CE, `wr_overflow` (11) | the 6-bit full compare and `accept` in six LUT levels |
| 1, 2, 4 | -0.66 to -0.05 ns | aligner `crc`, `later_match` (3) | `offset` through the 4-to-1 word mux into the CRC in five levels, and the later match in four |

The fixes, commits 59d5d1d to a4e6112:

- The frame hold selects a word's samples in two registered steps (taken back in commit
  47eea25, see below). The first ORs two of the
  ten candidate lanes, so a route from `held` ends in one LUT level and a flop. The second ORs
  the five parts and zeroes the samples of bad lanes, so the load strobes drive only clock
  enables. Each column is loaded a cycle earlier, straight from the RAM output, so every word
  is still written at the cycle the link testbench expects and the latency is unchanged.
- The lanes take one run flop, `link_enable` AND NOT `rst_link`, and apply it as a synchronous
  set and reset of their alignment state. No per-lane copy was added.
- The slot FIFO's full flag is a flop, computed from the next write pointer and the read
  pointer of its own cycle, so `accept` is one LUT from flops.
- The aligner registers the word at its offset from the next window, and keeps the offsets
  after the current one as three flags beside the offset. The stale cycle after a take is
  proved harmless in a comment in `lane_aligner.sv`.

LUT levels between flops, counted in the out-of-context netlists:

| Path | 8e05f66 | a4e6112 |
|---|---|---|
| `held`, `pair` to the registered samples | 3 | 1, then 2 from the parts |
| `held_bad` to `wr_word.bad` | 5 | 1, then 4 from the parts |
| `rst_link`, `link_enable` to `hunting`, `confirming`, `in_frame`, `armed` | 3 | 1 into LSR, 2 for `armed` |
| slot FIFO pointers to `wr_ptr` CE | 4 | 1 (`full` is a flop) |
| `offset` to `crc` | 4 | 3 to `current`, 3 from `current` |
| aligner input word to `later_match` | 4 | 3 |

The image's own synthesis of a4e6112 (`flow/build.py pack` in the CI run) gives the same
levels for the sample selection and the lane controls, but ABC built the slot FIFO's new full
flag as a chain of 6 LUT levels (4 out of context), and the word at the offset takes 4 levels
from `offset` and the CRC 4 from `pos_first` and `taken`. These paths end in one flop each,
next to their logic, but their routed delay in the image is not known.

Out of context, seeds 1 and 2 of each netlist were run side by side with the nextpnr line of
the script:

| Netlist | Seed | clk_link Fmax | clk_dp Fmax |
|---|---|---|---|
| 8e05f66 | 1 | 174.16 MHz | 165.23 MHz |
| 8e05f66 | 2 | 184.60 MHz | 159.52 MHz |
| a4e6112 | 1 | 192.05 MHz | 184.74 MHz |
| a4e6112 | 2 | 186.57 MHz | 173.43 MHz |

```
Info: 	          TRELLIS_FF:    4047/  83640     4%
Info: 	        TRELLIS_COMB:    3610/  83640     4%
Info: Max frequency for clock 'clk_link': 192.05 MHz (PASS at 165.02 MHz)
```

The selection adds 744 flip-flops (3,303 to 4,047), most of them in the slices of the first
LUT level, and 93 logic cells. The worst clk_link paths of a4e6112 are the link-up flag
(`in_frame` of lane 6 to the CE of `linked`, 5.21 ns, seed 1) and the error count write
(`add_write` to the count LUT RAM, 5.36 ns, seed 2), which are not among the release run's
failures. Out of context the long routes of the whole image do not appear, so these figures
only show that nothing became slower. Whether the release run's clk_link paths now meet
8.14 ns is known only from a routed image. One run of the whole image at commit 01c0ba4
(`flow/build.py pnr --seed 2 --timing-allow-fail`) was stopped at the start of routing for
lack of time. Its estimate after placement was 114.32 MHz for clk_link, against 110.60 MHz at
the same point of seed 2 of the release run, which routed to 103.59 MHz.

## Commit 2de23ad

The changes after commit 321472e were taken back in commit 9d82d75, because they made the whole
image harder to place and route (fifth place and route record), so the link receiver in the
image is that of 321472e: 174.16, 184.60 and 188.89 MHz on seeds 1 to 3 in the table of commits
below, and 171.64 MHz (clk_dp 165.13) on seed 4 of commit 9d82d75, against 165 MHz. The figures that follow are those of commit 2de23ad.

Netlist of commit 2de23ad, seed 1 from the script, seeds 2 to 4 from its nextpnr line:

| Seed | clk_link Fmax | clk_dp Fmax |
|---|---|---|
| 1 | 177.27 MHz | 185.63 MHz |
| 2 | 191.94 MHz | 190.66 MHz |
| 3 | 182.78 MHz | 179.15 MHz |
| 4 | 189.25 MHz | 178.86 MHz |

| Resource | Used | Budget (receiver, deskew, framing, CRC) |
|---|---|---|
| LUTs (TRELLIS_COMB) | 3,688 | 4,000 |
| Flip-flops | 3,352 | |
| EBR | 7 (3 frame hold, 4 slot FIFO) | 8 |
| Multipliers | 0 | 0 |

Seed 1 report lines:

```
Info: 	              DP16KD:       7/    208     3%
Info: 	          TRELLIS_FF:    3352/  83640     4%
Info: 	        TRELLIS_COMB:    3688/  83640     4%
Info: Max frequency for clock 'clk_link': 177.27 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock   'clk_dp': 185.63 MHz (PASS at 110.01 MHz)
```

The clk_link critical path of seed 1 is the error count scan, `count_full` through the count
adder into the LUT RAM write data, 5.64 ns (2.07 ns logic, 3.57 ns routing). Seeds 2 and 4
end in the frame hold's word table (`soon` to `slot_soon`, 5.21 and 5.28 ns) and seed 3 in
the frame hold's copy of the link-up flag (`in_frame` of lane 14 to `linked_hold`, 5.47 ns).
Every path stays inside one part of the receiver.

## The offset_later loop and the lane controls

In the whole image the lane aligner's one-cycle `offset_later` loop was the clk_link worst
path of runs I3, P1, P2, P4 and P5 (`runs/pnr-fourth.md`). All seven clk_link endpoints that
fail in run P5 are flops of this loop, worst -1.124 ns in lane 13. Yosys had turned the take
decision into the reset of the `offset_later` flops, and the placer put those flops up to 25
columns from their lane. The routed run P5 also shows the next clk_link endpoints, from the
pin arrival times in its report: the frame hold's readout restart (`u_hold.ahead`, slack 0.003 ns),
the crossbar into the slot word (0.52 ns and up) and the link-up flag (`linked`, 0.64 ns).

Five changes followed, each with the link testbench and the top-level cases passing
unchanged:

| Commit | Change | Out of context clk_link, seeds 1 to 4 |
|---|---|---|
| 43ebba1 | first closure, below | 184.30, 179.37, 177.59, 174.52 MHz |
| 321472e | `offset_later` removed. The match after the current offset, its offset and the hunt offset are registered from the next match and the present offset, so the take decision is two LUT levels from flops. The proof that the stale cycle is never read is a comment in `lane_aligner.sv`, and `tb_link_rx` checks it on every drop of every lane. | 174.16, 184.60, 188.89 MHz (seed 4 not counted, its netlist was replaced during the run) |
| 8b23311 | Every lane registers its own reset, enable and loss, a cycle ahead, and every frame hold column its own load strobe. The 82-load LUT of reset and enable and the two strobes of about 250 clock enables each are gone. | 171.59, 176.09, 179.69, 170.77 MHz |
| 659179e | Each lane registers its frame start, and the 20-lane AND of the deskew window flags is registered from their next values. | 182.48, 184.37, 188.01, 179.99 MHz |
| 415a136 | The frame hold's release takes its own copy of `linked`, and the slot FIFO's flag LUT RAM its own write address and enable. | 192.60, 166.42, 174.64, 187.69 MHz |
| 37eee27, 2de23ad | The frame hold's word and load tables are looked up from a count two cycles ahead, so no table sits behind the count's adder (seed 2 of 415a136 ended there, four LUT levels and a carry). | 177.27, 191.94, 182.78, 189.25 MHz |

The drop check in `tb_link_rx` was seen to fail on two planted versions of the aligner, one
registering the later match from the present match instead of the next one (49 stale reads in
the basic case) and one setting `pos_crc` for two cycles in a row (59 stale reads, each a cycle
after a take). The correct aligner meets it in every case, with 182 to 833 drops per case and
18 to 98 of them taking a later match.

## In the whole image

The image was placed and routed once with these changes, the netlist of commit 415a136 (the
frame hold table change was not in it), seed 1, with `python3 flow/build.py pnr
--timing-allow-fail` and the floorplan of commit 90d90f8. It did not finish. Placement took
575 s of refinement and gave 59,946 logic cells and 44,593 flip-flops (run P5: 59,966 and
44,514). The estimate after placement was 94.45 MHz for clk_link against 91.97 MHz at the same
point of run P5, which routed to 107.97 MHz, but router2 did not converge. The overuse fell to
439 wires by iteration 28 and then grew again, to 4,713 at iteration 83, where run P5 had 2.
The run was stopped there, after 40 minutes of routing, for lack of time:

```
Info:     iter=28 wires=1212554 overused=439 overuse=440 archfail=NA
Info:     iter=83 wires=1240067 overused=4713 overuse=4766 archfail=NA
```

So the routed clk_link figure of these changes is not known. Whether the congestion comes from
the new copies or from this one placement is not known either. Other seeds were not run.

## First closure

The first run of the complete receiver reached 100 MHz. The fixes, in order:

| Step | clk_link | Limiting path | Fix |
|---|---|---|---|
| 1 | 100.2 MHz | error count read, saturate, add and write back in one cycle | count read, checked and written back over three cycles of the scan |
| 2 | 106.7 MHz | slot FIFO full flag from the Gray read pointer to the EBR write enable | read pointer converted a cycle early, memory written a cycle after the accept |
| 3 | 102.3 MHz | two-lane rule as a 20-lane population count | at-least-two function of the new verdicts and a seen flag |
| 4 | 126.2 MHz | lane hunt: position compares, drop, take, position reload | position decodes kept as flags, alignment compares registered beside the input word |
| 5 (seven runs) | 129.1 to 165.9 MHz | readout tables, master position arithmetic, lane state priorities, count saturation | tables looked up a cycle ahead, master reloaded at lane 0's frame start, flat next-state equations, saturation checked a cycle earlier |
| 6 | 165.9 MHz, seeds 2 to 4 at 158.0 to 163.4 MHz | EBR read data, 5.05 ns clock to output, into the gather registers | frame hold EBRs instantiated as PDPW16KD with the output register (`hold_ram`) |
| 7 (four runs) | 161.1 to 175.1 MHz, seeds 2 to 4 down to 150.3 MHz | global `linked` net in the hunt decision, counted-verdict tree | check of each alignment word armed a cycle ahead per lane, one counted-failure output per lane |
| final | 184.3 MHz, 174.5 to 184.3 MHz over four seeds | lane hunt decision | |

The pipelining kept every receiver decision at the same line, so the testbench's cycle-exact
expectations did not change, except that the frame hold's readout grew by one cycle with the
EBR output register (first slot word at `c0 + 103` instead of `c0 + 102`).

## Not checked

`hold_ram` uses a behavioural two-cycle model in simulation and PDPW16KD in synthesis. The pin
mapping of the primitive (36-bit write and read, address on ADW0 to ADW7 and ADR5 to ADR12) has
not been checked against a simulation model of the primitive, and no hardware was run. The
placement here is out of context, without the rest of the image and without the
floorplan region of the receiver. The drop check sees no drop in the cycle after a reset,
because the link testbench resets the receiver only at its start, so that part of the proof
rests on the comment alone. So does the proof for the word at the offset, which is stale in
the cycle after a take. No assertion checks that the frame it starts is never released. The
link testbench compares every written word with the reference, which covers only the takes
of its cases.

## The two-step selection taken back

In the whole image the two-step selection's 720 flip-flops made the link band, already the most
used part of the die, unroutable: run U4 of the sixth place and route record diverged in router2
on three of four seeds, and its fourth seed routed with clk_link at 95.96 MHz on an 8.76 ns
route from a first-step register. Commit 47eea25 restores the one-step selection, the zeroing of
bad lanes at the load and the column load times of 8e05f66. The other fixes above stay, and
the link testbench (132 checks) and the smoke, lane_loss and skew cases pass with them. The
out-of-context figures above are those of a4e6112 and were not repeated on 47eea25.


## Commit acf84c7

With the slot FIFO's flags in block RAM and the frame hold's pair copies (the wrapper takes the
link reset as an input, so the FIFO's reset copy is not part of it), `flow/ooc/link_rx.sh` on
fresh clones, seeds 1 and 2: clk_link 197.55 and 183.42 MHz
against 165, clk_dp 189.47 and 190.26 MHz against 110. Seeds 3 and 4 were not run.

## Commit 391b3ce

The frame hold's held samples now shift down four lanes per cycle, and each sample of a slot
word chooses from 2 to 4 registers instead of 10 lanes (Deskew and frame hold).
`flow/ooc/link_rx.sh` on copies of the commit's files, seeds 1 and 2:

| Seed | clk_link (target 165) | clk_dp (target 110) | Total LUT4 | TRELLIS_FF |
|---|---|---|---|---|
| 1 | 181.85 MHz | 186.15 MHz | 2,965 | 3,405 |
| 2 | 190.62 MHz | 180.96 MHz | 2,965 | 3,405 |
| acf84c7, seeds 1 and 2 | 197.55 and 183.42 MHz | 189.47 and 190.26 MHz | 3,325 | 3,425 |

The unit lost 360 LUT4. Seed 1's worst clk_link path is the lane 0 position compare into the
master position's reset (5.50 ns, five LUT levels), not the frame hold. Seeds 3 and 4 were not
run.

## Commit a9b52a9

Lane 0's start flag is registered beside its position count in the aligner, and the master
position takes it instead of comparing the position. Seeds 1 and 2: clk_link 185.84 and
184.57 MHz against 165, clk_dp 188.79 and 185.15 MHz against 110, 2,978 LUT4 and 3,406
flip-flops.

## Commit 30ef51b

The lane aligner builds its later match as three terms and one LUT. `flow/ooc/link_rx.sh` on
clones of the commit, seeds 1 and 2, after routing: clk_link 181.82 and 184.09 MHz against 165,
clk_dp 152.81 and 174.64 MHz against 110. Seeds 3 and 4 were not run.

## Commit 9cc31ae

The bad-frame clear is registered beside the master count. `flow/ooc/link_rx.sh` on a clone of
commit 9cc31ae, seed 1, after routing: clk_link 176.62 MHz against 165 and clk_dp 184.09 MHz
against 110, with 3,130 `TRELLIS_COMB` and 3,407 flip-flops. Seed 2 was not run.

## Commit 2594f8d

The lane aligner forms its later match from registered compares again (design review row 53).
`flow/ooc/link_rx.sh` on clones of commit 2594f8d, seeds 1 and 2 side by side, after routing:
clk_link 176.77 and 180.90 MHz against 165, clk_dp 195.54 and 185.43 MHz against 110, with
3,140 `TRELLIS_COMB` and 3,467 flip-flops. Seeds 3 and 4 were not run.

## Commit c9db153

A lane frame that fails both its CRC and the next alignment word is loss of framing (Link
receiver, Link up and loss of framing). The lane aligner's `lost` flop takes the two check
flags beside the bad frame pair, with the same seven inputs as before. `flow/ooc/link_rx.sh` on
clones of commit c9db153, seeds 1 and 2 side by side, after routing:

| Seed | clk_link (target 165) | clk_dp (target 110) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 1 | 182.18 MHz | 173.13 MHz | 3,132 | 3,467 |
| 2 | 179.21 MHz | 194.93 MHz | 3,132 | 3,467 |
| 2594f8d, seeds 1 and 2 | 176.77 and 180.90 MHz | 195.54 and 185.43 MHz | 3,140 | 3,467 |

```
Info: Max frequency for clock 'clk_link': 182.18 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock   'clk_dp': 173.13 MHz (PASS at 110.01 MHz)
```

The worst clk_link path of both seeds is the link-up flag (`in_frame` of lane 13 or 14 to the
clock enable of `linked`, 5.49 and 5.58 ns, 4.20 and 4.29 ns of it routing). The worst clk_dp
paths are the slot FIFO's synchronized write pointer into the read enable of a sample EBR
(seed 1, 5.78 ns) and the clock monitor's edge count into `clock_present` (seed 2, 5.13 ns).
None of them touches the changed flop. Seeds 3 and 4 were not run, and the receiver was not placed in the
whole image.

## Commit 814bb4f

The slot FIFO gained its write overflow flag for ERROR[7] (commit 14736a9). The receiver was
run alone again on clones of commit 814bb4f, seeds 1 and 2 side by side.

| Seed | clk_link (target 165) | clk_dp (target 110) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 1 | 184.33 MHz | 192.12 MHz | 3,132 | 3,467 |
| 2 | 184.98 MHz | 173.34 MHz | | |

Seeds 3 and 4 were not run.

## Release 2.4 (commit 8ed6035)

The lane aligners check the CRC while confirming, and the deskew check counts the lanes outside
lane 0's window in two registered steps. `flow/ooc/link_rx.sh`, seeds 1 and 2:

| Seed | clk_link (target 165) | clk_dp (target 110) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 1 | 177.09 MHz | 203.96 MHz | 3,292 | 3,538 |
| 2 | 182.22 MHz | 181.69 MHz | | |

Neither worst path runs through the new logic. A first form with the count and the 20-lane
AND in one cycle reached 131.44 MHz. Seeds 3 and 4 were not run. In the whole image the link
receiver missed clk_link on three seeds of run U48 (`runs/pnr-sixteenth.md`).

## Release 2.5

The lane aligners take either alignment word and follow the four-frame alignment pattern, the
word check is split into parts registered a cycle ahead, the check verdict into a CRC and a
reject term, and the frame hold increments its readout count in LUTs (Link receiver, Lane
alignment). `flow/ooc/link_rx.sh`, seeds 1 and 2 side by side, on the branches that made the
changes in turn (the alternating word, the eight-frame pattern, then the four-frame pattern of
the release, whose RTL is that of main at 6d400d3):

| RTL | clk_link seed 1 | clk_link seed 2 | Worst clk_link path |
|---|---|---|---|
| release 2.4 (b406fd0) | 177.09 MHz | 182.22 MHz | frame hold `ahead` through a carry chain into `slot_now` (seed 1) |
| alternating word (c893720) | 185.08 MHz | 184.16 MHz | `in_window` into the `linked` enable, `add_write` into the error count RAM |
| eight-frame pattern (b48146e) | 180.51 MHz | 176.43 MHz | `add_write` and `count_full` through `count_next` into the `counts` RAM |
| four-frame pattern (46d5f71) | 191.13 MHz | 178.03 MHz | `add_write` into the `counts` RAM (seed 1), a lane's `in_frame` into the `linked` enable (seed 2) |

No worst path of the last three lies in the aligners or the frame hold. The two eight-frame
rows of the same logic moved by about 5 MHz between placements. At 200 MHz, seeds 1 and 2 of
the four-frame aligner failed only at `head_one`, by 0.042 ns, and no take-path endpoint. The
take path has 4 LUT levels into `pos_start`, `hunting` and `confirming` and 3 into the count's
reset in all three forms. In a run of the alternating form with every cell in the link box at
250 MHz its endpoints came out 1.0 to 1.19 ns short, against 0.67 to 0.83 ns for release 2.4.
Seeds 3 and 4 were not run. In the whole image every seed of run U50
met clk_link (`runs/pnr-seventeenth.md`).

## The new hunt

The lane aligners take a candidate only where the line a frame back, from a delay line of three
EBRs in `link_rx`, holds the word before it in the pattern, a failed check hunts on from the
next line, and the take picks the first payload word at its new offset (Link receiver, Lane
alignment). `flow/ooc/link_rx.sh`, seeds 1 and 2 side by side, on the forms tried in turn (the
eighteenth place and route record gives their sizes):

| RTL | clk_link seed 1 | clk_link seed 2 | Worst clk_link path |
|---|---|---|---|
| first form, in frame after five words | 178.51 MHz | 178.67 MHz | |
| one flag per word and offset | 173.91 MHz | 185.46 MHz | |
| in frame after four words, word picked at every take | **152.30 MHz** | **156.96 MHz** | `match` through the drop, the take and the offset into `current`, 6 levels |
| the same, the take on a drop unchecked | 174.19 MHz | 177.46 MHz | |
| no take on a drop (fffd665) | 185.56 MHz | 174.76 MHz | |
| earliest match registered (3df146e, this tree) | 168.01 MHz | 184.95 MHz | `add_write` into the `counts` RAM (seed 1), the frame hold's `ahead` into the slot FIFO read enable (seed 2) |

This tree's aligner alone packs to 122 LUT4 and 90 flip-flops (release 2.5: 111 and 86), and
the unit to 4,148 `TRELLIS_COMB` and 4,062 `TRELLIS_FF`. Seeds 3 and 4 were
not run. In the whole image fffd665 missed clk_link on the word select (run U51), which
commit 3df146e registers a step earlier (`runs/pnr-eighteenth.md`).

The new hunt's checks were seen to fail on planted faults, on clones of commit 2576d82 with
`python3 tb/link/run.py resets`:

- `past_any` held at 1 in `link_rx`, so that a lane may take against a line a frame back from
  before the reset: the aligner's own take assertion stops `tb_link_rx` at the first take, on
  lane 18, 3 lines after a reset (`take at offset 3 of d after b a frame back`), and the case
  fails without its summary line.
- The same fault with the take assertion switched off: the bench's first-take check gives 12
  misses (lanes taking before line 80 after a reset, and lane 0 not taking where the reference
  does), `link resets: 27 lanes take a candidate in the first line after a reset, 27 differ from
  the reference`, and 5 of 16 checks of the case fail.

`python3 tb/link/lock_time.py --trials 10 --frames 10`, a stream too short for some hunts, gives
6 of 10 trials without link-up and fails all three limit checks, exit 1. The median and 90th
percentile then print as `nan`, because the linear interpolation meets two infinite times; a
`nan` fails its check, so the judgement stands, but the figure printed is not a number.

## The hunt after a failed check, and the compare a cycle ahead

A lane that fails a check now hunts on from the word a bit after the failed one, so the
matches after the lane's offset are registered beside the earliest match for a take in the
cycle of the drop. Each word of the pins' next line is classed a cycle ahead from the gearbox
word, so the compare with the line a frame back is one LUT from flops, and the word at the
candidate's offset is registered apart from the word at the lane's offset, so the take no
longer drives the word select (Link receiver, Lane alignment). The wrapper registers the
gearbox word as `link_io` does. `flow/ooc/link_rx.sh` and its nextpnr line with seeds 2 to 4:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst clk_link path |
|---|---|---|---|---|---|
| 3df146e | 168.01 MHz | 184.95 MHz | not run | not run | see above |
| first try, the check line's flags cleared two cycles ahead with the receiver's next kill | **146.78 MHz** | not run | not run | not run | the receiver's loss logic through the next kill into every lane's flags, 6 levels |
| matches after the offset registered apart (30f4ed7) | 177.49 MHz | 167.64 MHz | 174.70 MHz | 188.47 MHz | the deskew vote (seeds 1 and 2), the frame hold's `ahead` (seed 3) |
| a run flop for each lane (3fba395, this tree) | 182.45 MHz | 168.01 MHz | 165.59 MHz | 182.98 MHz | `taken_word` through the word mux into `crc_failed` (seed 2), the lanes' in-frame AND into `linked` (seed 3) |

No seed of the last two forms is limited by the hunt decision. The aligner alone packs to 143
LUT4 and 105 flip-flops (`synth_ecp5 -nowidelut`, against 122 and 90 at 3df146e), and the unit
to 4,584 `TRELLIS_COMB` and 4,461 `TRELLIS_FF`.

The take on a drop was seen to fail its checks once: with the take reduced to
`hunting && any_match`, `python3 tb/link/run.py drop_2` stops at the aligner's plain-form take
assertion (`take 0 at offset 3, plain form 1000 (drop, offset 0)`, lane 19) and the case ends
without its summary line.

The testbench's drop check was seen to fail on its own: in a copy of the RTL whose matches after
the offset also take the failed offset (`o >= offset`) and whose aligner checks are compiled out,
`drop_2` gives `lane aligners: 96 drops, 13 taking a later word of the line, 11 an earlier one`
and `relock_time` `4142 drops, 432 taking a later word of the line, 414 an earlier one`, both as
FAIL lines.
