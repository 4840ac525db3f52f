# Fifth place and route of the whole image: every failing endpoint, and the next round of fixes

From this record on, every run is read with `scripts/timing_paths.py` (Reading routed timing in
the specification), which times every register input from the routed delays and the Trellis
database for speed grade 7 and agrees with nextpnr's own figure for every clock to within
0.001 ns on each run below. So a round of fixes no longer sees only one path per clock, and the
endpoint counts below are complete. nextpnr's hold check (Reading routed timing, Hold) found no
violation on any run here; the least hold slack within a clock was 0.44 to 0.46 ns.
Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1, static placer, router2, 3 threads.

```
python3 flow/build.py pnr --seed N --timing-allow-fail     # runs P6, Q1 to Q3
python3 scripts/timing_paths.py <run folder> --list failing.txt
python3 scripts/placement_png.py <run folder>/routed.json pnr-fifth-<run>.png
```

## Runs

| Run | Netlist (commit) | Seed | Router2 iterations | clk_ts (MHz) | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|---|---|---|
| constraint | | | | 245.76 | 122.88 | 122.88 | 81.92 | 61.44 |
| P5 (fourth record) | d3937dc | 1 | 91 | 197.08 | 107.97 | 141.72 | 73.30 | 71.80 |
| P6 | d3937dc | 2 | 54 | 172.71 | 102.08 | 138.16 | 77.83 | 71.46 |
| Q1 | fde3ca6 | 1 | 116 | 178.99 | 127.70 | 97.99 | 80.85 | 74.25 |
| Q2 | 7153237 | 2 | 72 | 153.92 | 124.08 | 107.84 | 80.94 | 73.81 |
| Q3 | 4550d6e | 3 | did not route | | | | | |
| R1 | 48f3b6e | 1 | stopped, 3,808 overused at 19 | | | | | |
| R2 | bfad77f | 2 | stopped, rising to 4,103 overused at 37 | | | | | |
| S1 | 62048c7 | 1 | 149 | 201.37 | 118.68 | 109.70 | 67.57 | 70.57 |

Every crossing and every timed net (cycle boundary captures, DAC edge clock stop, slot FIFO Gray
pointers) passed its bound in P6, Q1 and Q2. The worst crossing was clk_dp to clk_dac, the DAC
FIFO's tags into its read check: 7.31 ns against 8.14 in Q1. Logic cells 59,966 to 60,020 of
83,640 (71 to 72%), flip-flops 44,514 to 44,595, block RAM 124, multipliers 114 in the rows of
the fourth record. Placement 12 to 13 minutes of annealing, router2 13 to 17 minutes.

P6 was run without `--timing-allow-fail`, to see what the release target gets from a failing
run: nextpnr reports the failing clocks as errors and exits 1, but still writes the routed
netlist, the report and the text configuration, so the release target can report every seed.

## Failing endpoints

| Run | clk_dp | clk_ts | clk_link | clk_dac |
|---|---|---|---|---|
| P5 | 45 (dp_start to the slot gain -1.44; link monitor through the hold to the commit switch -0.97; slot gain lookup -0.60; read-back multiplexer -0.45) | 25 (offset adjust -1.00; top-level arming -0.97; timebase reset -0.18) | 7 (lane aligner loop -1.12) | 0 |
| P6 | 15 (IFFT row index to the reorder's write address -0.64; filterbank reset to the assembler -0.26; commit switch -0.19) | 13 (arming -1.72; offset adjust -0.87) | 14 (frame hold pair to its write word -1.66; aligner loop -1.37) | 0 |
| Q1 | 3 (read-back multiplexer -0.16; reorder write -0.03) | 17 (arming -1.52; latency bundle compare -0.71; offset adjust -0.37) | 0 | 58 (DAC FIFO read row to the clear of its read registers -2.07) |
| Q2 | 4 (read-back multiplexer -0.15; output chain multiplier -0.02) | 23 (arming -2.43; offset adjust -1.88) | 0 | 65 (DAC FIFO read phase to the same clear -1.14) |

What the fixes between the runs did:

- Q1 took the dp_start hand-over (six kept copies, one clk_dp cycle after the timebase's early
  start), the registered commit-at-once flag, a registered read-back multiplexer and the first
  lane aligner fix. The dp_start group, the commit switch group and the aligner loop are gone,
  and clk_link passes (127.70 MHz).
- The DAC FIFO's read check, which passed in P5 and P6, failed in Q1 and Q2. Its branch of the
  read row net, which also selects the samples at some 200 multiplexer inputs along the DAC
  pins, took 3.67 ns for two tiles in Q1, and the four levels of tag compare then cleared 64
  read registers across the pins. Commit 193f565 gives the check its own kept copy of the phase
  and row, and commit 301ca4c a floorplan box for the check and the tags at the middle of the
  DAC pins.
- The read-back multiplexer still failed in Q1 and Q2, because its inputs sit beside their
  sources all over the die. Commit fbe0a31 splits it over two registered levels.
- The arming logic and the latency bundle compare were the worst clk_ts paths. Commit 4550d6e
  moves the arming to clk_dp, and commit d8fd4cc reads the latency on clk_dp directly. The
  offset adjust is timebase arithmetic that the rework of commit 43f1421 (after Q2's netlist)
  moves to clk_dp.
- The filterbank reset copies of commit 7153237 were merged into one flip-flop by synthesis
  (design review row 25) and so were not in Q2 either; commit 301ca4c keeps them apart.

## Q3, R1, R2 and the other runs that did not route

Runs R1 and R2 placed the netlist with every change of this round merged: the timebase on
clk_dp, the arming on clk_dp, the lane and frame hold copies, the automatic gain, capture,
statistics and reset fixes, and the DAC FIFO's check copy and floorplan box. Neither routed.
R1 had 6,334 overused wires at iteration 10 and 3,808 at iteration 19, where P5, P6, Q1 and Q2
had 2,568 to 3,068 at iteration 10 and 253 to 407 at iteration 20, and was stopped. R2 came down to 2,106 at iteration 20 and
then rose again, to 4,103 at iteration 37, and was stopped.

The one figure that separates the runs that routed from those that did not is how far the
static placer's legaliser moved the global placement ("HPWL after legalise" in the log):

| Run | Lane and frame hold copies | Wire length added by the legaliser | Routed |
|---|---|---|---|
| P5, P6 | no | 64,700, 68,800 | yes |
| Q1, Q2 | no | 72,500, 84,800 | yes |
| T1 (runs/pnr-timebase.md) | no | 71,700 | yes |
| Q3 | yes | 96,900 | no |
| run of commit 415a136 | yes | 88,700 | no |
| R1, R2 | yes | 102,800, 95,400 | no |

The copies give each of the 20 lanes its own reset, enable and loss flip-flops and each frame
hold column its own load strobe, so many more flip-flops carry a control set of their own, which
a slice must not mix. Commit 9d82d75 takes them back, with the deskew and look-ahead registers
that came with them, and keeps the lane aligner's registered later match, which met clk_link in
Q1 and Q2. The release run is the first routed run after that commit.

Q3 (seed 3, netlist of commit 4550d6e: the timebase rework, the arming move and the first lane copies) placed
with a wire length estimate of 561,000 after 10 annealing iterations, close to Q2's 556,000, but
router2 diverged: 9,219 overused wires at iteration 78 and rising. It was stopped there. A run
of the lane aligner's later commits (415a136, seed 1, outside this record's runs) also diverged
after 28 iterations (439 overused wires, then 4,713 at iteration 83). Which part of the netlist
made these two harder to route was not found. runs/pnr-timebase.md holds run T1 of the timebase
rework alone (seed 1, routed after 53 iterations).

## Release attempt at commit 3a861ff

`make release` ran from a clean clone of commit 3a861ff (the copies taken back, the latency read
on clk_dp, the drift alarm held), seeds 1 to 4 side by side without a timing override. Synthesis
took 524 s. All four seeds finished the static placer's global placement (wire length before
legalisation 513,700 to 514,500, as in the runs above) and then stayed in its strict
legalisation ("Strict legalising 46960 cells..."), which R1 and R2 had passed within the nine
to thirteen minutes from the start of placement to the start of annealing. They were still there after 71 minutes, with one core each busy, and were stopped. The release
target then reported every seed, as it must for a run without a report:

```
| Seed | place and route | report | result |
|---|---|---|---|
| 1 | exit 1 | exit 1, build/release/seed1.txt | FAIL |
| 2 | exit 1 | exit 1, build/release/seed2.txt | FAIL |
| 3 | exit 1 | exit 1, build/release/seed3.txt | FAIL |
| 4 | exit 1 | exit 1, build/release/seed4.txt | FAIL |

Committed seed 1: FAIL. Other seeds passing: none. Release rule: NOT MET.
```

Each seed's report says `error: .../pnr-seed1/report.json missing`. Two single
runs of seed 1 did the same: one without the DAC FIFO check box, and one with the timebase box
as in R2. So the release target produced no routed run, no bitstream and no figures for this
commit.

The static placer's strict legaliser (nextpnr 0.11) searches for each cell at random within a
growing radius and has no bound on the search for a cell that is part of a cluster (a carry
chain or a distributed RAM), so a cluster with no legal place left in its region loops for good.
Which cell it is was not found: `--debug-placer` prints nothing in this step.
Three single runs of seed 1 then took one change out each. With the lane copies put back the
legalisation still did not finish (stopped after 9 minutes). Without the drift alarm hold of
commit 026076c it finished, adding 83,200 to the wire length; without the latency read of commit
d8fd4cc it finished too, adding 80,500. So the two changes together, both in the timebase's
clk_dp part, give a netlist that this legaliser cannot finish, and either alone does not.
Commit 62048c7 takes back the drift alarm hold, and its netlist is that of the run without it
(run S1 below).

## Run S1: the netlist of commit 62048c7

S1 is the single run of seed 1 without the drift alarm hold, on a clone whose RTL, constraints,
floorplan and scripts equal commit 62048c7 (`python3 flow/build.py pnr --seed 1
--timing-allow-fail`). It legalised (83,200 added), annealed for 464 s and routed after 149
router2 iterations (700 s), the most of any run. Logic cells 60,475 of 83,640 (72%),
flip-flops 44,849. nextpnr's hold check found no violation. Every clock but clk_ctl fails, and
one crossing fails its bound: clk_dp to clk_dac, the DAC FIFO's tags into its read check, 8.34
ns against 8.14.

| Clock | Failing endpoints | Worst slack (ns) | Group |
|---|---|---|---|
| clk_dp | 15 | -2.59 | slot gain: the controller's slot to its `wanted` flag across 9.05 ns of route, and a lane's gain into its product |
| clk_dac | 23, and 5 crossing | -0.98 | DAC FIFO read check into the clear of its read registers |
| clk_ts | 21 | -0.90 | the clk_ts reset into the phase trackers' reset logic; a timebase synchronizer's second flop placed 50 columns away (`ts_aligned`) |
| clk_link | 6 | -0.29 | the frame hold's lane pair register into its write word, which the copies taken back had registered |

S1 has the best clk_ts of all runs, and clk_link fails by less than in any run before Q1, but
clk_dp and clk_dac are worse than in Q1 and Q2. The slot gain path and the DAC FIFO check did
not fail in the earlier runs, or not by this much, and the router needed more iterations than
ever, so the placement of this netlist is more congested: the fixes of this round moved the
worst paths to other units rather than removing them. What the next round must change: the
slot gain controller's slot and the lanes' gain into registered copies beside each unit, the
DAC FIFO check out of the path of the read register clear (a registered clear, with the samples
of that cycle held), `ts_aligned` and the clk_ts reset's LSR logic into the timebase box, the
frame hold pair register beside its lanes, and a smaller netlist (the halfband copies, the frame
assembler) to bring the router back under 100 iterations.

## Release run at commit 62048c7

`make release` from a clean clone of commit 62048c7, seeds 1 to 4 side by side without a timing
override, finished in 39 minutes (synthesis 8 of them). Every seed routed
(router2 iterations 149, 80, 78, 115); seed 1 is identical to S1. nextpnr's hold check found no
violation on any seed (least hold slack 0.44 to 0.47 ns). No seed meets every clock, so the
release rule is not met.

| Seed | clk_ts (MHz) | clk_link | clk_dac | clk_dp | clk_ctl | Failing crossing |
|---|---|---|---|---|---|---|
| constraint | 245.76 | 122.88 | 122.88 | 81.92 | 61.44 | |
| 1 (committed) | 201.37 | 118.68 | 109.70 | 67.57 | 70.57 | clk_dp to clk_dac 8.34 ns |
| 2 | 205.38 | 103.59 | 126.84 | 82.30 | 69.17 | none |
| 3 | 226.40 | 131.82 | 107.11 | 80.25 | 70.71 | clk_dp to clk_dac 8.85 ns |
| 4 | 229.62 | 117.29 | 140.25 | 67.98 | 71.65 | none |

Failing endpoints by seed (from `build/release/seedN.txt`):

```
seed 1: clk_dac 23 (-0.98) and 5 crossing (-0.20); clk_dp 15 (-2.59); clk_link 6 (-0.29); clk_ts 21 (-0.90)
seed 2: clk_link 60 (-1.51); clk_ts 49 (-0.80)
seed 3: clk_dac 68 (-1.20) and 32 crossing (-0.70); clk_dp 6 (-0.25); clk_ts 9 (-0.35)
seed 4: clk_dp 290 (-2.50); clk_link 12 (-0.39); clk_ts 8 (-0.29)

Committed seed 1: FAIL. Other seeds passing: none. Release rule: NOT MET.
```

Each of clk_dp, clk_link and clk_dac is met on one seed or more (clk_dp on 2, clk_link on 3,
clk_dac on 2 and 4), but never together, and clk_ts is met on none (229.62 MHz at best). The
groups repeat those of S1: the DAC FIFO read check and its clear (clk_dac, and the crossing from
the tags), the slot gain controller (clk_dp), the frame hold's pair register (clk_link) and the
clk_ts reset logic. The placement of seed 3, with the best clk_ts and clk_link, is
`pnr-fifth-release3.png`.

## Not checked

- Hold with the least routed delays (`timing_paths.py --early-hold`) on these runs.
- The congestion of Q3, R1 and R2: nextpnr writes no map of the overused wires in this flow
  (`--router2-heatmap` was not used).
- Timing of the netlist of commit 3a861ff: it was never placed.
