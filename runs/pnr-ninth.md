# Place and route, ninth record

Runs of the whole image after the clk_dp limits of run U20 were cut at their cause. Tools,
device, options and scripts are those of the eighth record: `python3 flow/build.py release` on a
clean clone of the commit (seeds 1 to 4 side by side), and seeds 5 to 8 with `flow/build.py pnr
--seed N --heatmap` on a second clone of the same commit. Reports are read with
`scripts/pnr_report.py`, congestion with `scripts/congestion_map.py`.

## Run U21 (commit 27a335d)

Commit 27a335d takes each limit of run U20 at its cause:

| U20 limit | Change |
|---|---|
| frame assembler read address into its 48 memories (seeds 4 and 8, routes of 8.5 to 9.1 ns) | a kept read address register beside each lane's memory of each bank |
| stage 2 threshold choice into the peak search (seeds 2 and 5) | the choice registered beside `start_p` and `swap_p` |
| gain controller state decode into the divisor (seeds 1 and 2) | one-hot state register |
| gain controller clamp (seed 6, a 7.39 ns route from the limits) | compares registered with their limits in a cycle of their own |
| settings' margin into the controller's dividend (seed 6, -1.20 ns) | the shift `8 - margin` registered |
| gain table write data into the farthest unit (seed 4, a 9.28 ns route) | each unit registers the write once more beside its tables |

Synthesis was taken from the working tree of the commit (same content). Router2 diverged on
every seed. Overuse fell to a few hundred wires by iteration 30 to 40 and then rose again. When
the eight runs were stopped it stood at 2,165 to 3,519 overused wires on seeds 1 to 6 and 8
(iterations 54 to 101) and at 1,075 on seed 7 (iteration 159):

```
seed 2  iter=20 overused=649   iter=30 overused=455   iter=40 overused=494   iter=50 overused=981   iter=60 overused=1824
seed 5  iteration 67: overuse 6607
  region link               columns   2- 30 rows 30-93:    5949
  region gain               columns   2- 45 rows  2-66:    6211
  region filterbank         columns  20- 85 rows  2-93:     626
  8x8 blocks with the most overuse: (0,48) 701, (8,48) 688, (8,40) 686, (0,40) 572, (0,56) 551
```

The overuse lay along the left edge, in columns 0 to 24, rows 24 to 72, where the slot gain's
controller, its first two units and part of the frame assembler sit. The one-hot controller
took 2,080 cells against 1,714 in run U20 (seed 5 placement dump), 366 more, and 1,343 of its
LUTs lay in columns 0 to 24, rows 30 to 66, against 1,113 before. The image as a whole grew by
34 LUTs and 327 flip-flops. Synthesis had warned that recoding the controller's state might
give a larger circuit. Commit 06b0d33 takes the one-hot encoding back and keeps the other
changes. Placement of seed 1 before routing: `pnr-ninth-u21s1.png`, key in
`pnr-ninth-u21s1.txt`.

Out of context at 27a335d (`flow/ooc/*.sh`, seeds 1 and 2, after routing): slot gain 140.23 and
126.36 MHz, cancellation stage 124.75 and 120.12 MHz, pulse builder 130.12 and 139.98 MHz, all
against 110 MHz. The filterbank reached 111.81 MHz on seed 1 and 90.77 MHz on seed 2, where the
placement without a floorplan put polyphase 1's third multiplier at column 17 and its adder at
columns 59 to 81 (a 3.99 ns route from the product, then 2.05 and 1.54 ns inside the adder).

## Run U23 (commit 06b0d33)

Commit 06b0d33 is 27a335d and af59cef without the one-hot controller: the IFFT banks count
their own write beats and select their lanes, the lane aligner's later match is written as
three terms and one LUT, and the commit control keeps its build end as a flag. Release target
on a clean clone (fresh synthesis), seeds 5 to 8 on a second clone.

| Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 86 iterations | 317.36 | **117.44** | 166.56 | **70.24** | 73.19 | met, 0.37 ns |
| 2 | 152 iterations | 250.63 | 128.55 | 162.73 | **76.03** | 68.98 | met, 0.24 ns |
| 3 | 990 wires overused at iteration 39 and rising, stopped | | | | | | |
| 4 | 91 iterations | 332.89 | 134.64 | 162.36 | **72.99** | 76.64 | met, 0.24 ns |
| 5 | 5,409 wires overused at iteration 67 and rising, stopped | | | | | | |
| 6 | 3,409 wires overused at iteration 82 and rising, stopped | | | | | | |
| 7 | 160 iterations | 260.96 | 124.02 | 152.49 | **67.06** | 71.53 | met, 0.46 ns |
| 8 | 2,793 wires overused at iteration 41 and rising, stopped | | | | | | |

Every crossing of the routed seeds is within its bound. Router2 diverged on half of the seeds,
and clk_dp is worse than in run U20 (74.59 to 80.87 MHz) on every routed seed:

| Seed | Failing clk_dp endpoints by unit (worst slack) |
|---|---|
| 1 | frame assembler bin tracking (-2.03 ns, 49 endpoints), gain controller (-1.13 ns) |
| 2 | gain controller (-0.95 ns), frame assembler (-0.75 ns), stage 2 peak search (-0.54 ns), polyphase into the capture (-0.30 ns) |
| 4 | stage 2 generator multiplier (-1.49 ns), IFFT write (-0.62 ns), stage 1 generator (-0.39 ns), slot gain (-0.07 ns) |
| 7 | controller's gain lookup (-2.70 ns, 35 endpoints), IFFT write (-0.34 ns), read-back (-0.27 ns) |

The worst paths are short distances with long detours, the mark of congestion rather than of
logic depth:

```
seed 1  -2.03 ns  u_assembler.lane_bin[4] (36,51) -> (35,48), 8.13 ns route, then 6 LUTs to shift_winner
seed 2  -0.54 ns  g_stage[1].u_stage.limit_next (104,28) -> (109,24), 5.55 ns route, into peak2
seed 7  -2.70 ns  u_slot_gain.lookup_lane -> gain_data multiplexer, 11.83 ns route, into result_gain
seed 1  -0.38 ns  lane_bits (9,45) -> aligner (9,71), 2.89 ns, then four LUTs to later_match
```

The image took 916 logic cells more than in run U20 (61,406 against 60,490 on seed 1). The
IFFT alone took 911 more (9,142 against 8,231), from its per-bank 8-to-1 write multiplexers,
which replaced the shared three-level rotation. Commit 6dd7d98 takes that change back. The
later match still had four LUT levels on seed 1: synthesis reused the `match_next` compare of
the next offset, and it maps paths well below the design's deepest one for area.
Placement of seed 1: `pnr-ninth-u23s1.png`, key in `pnr-ninth-u23s1.txt`.

## Runs U24 and U24b (commits 6dd7d98 and 30ef51b)

Two netlists side by side, each with the release target and an empty build folder, and seeds 5
and 6 on a second clone. U24 ran on a fresh clone of 6dd7d98. U24b ran on a fresh clone of
6dd7d98 on which 30ef51b was then committed, with nothing else in the tree. Commit 6dd7d98 (U24) is 06b0d33 with the IFFT's shared write
rotation back. Commit 30ef51b (U24b) also takes back the two register copies of 27a335d that
sat in the crowded left of the die: the frame assembler's 48 read address registers and the
gain units' registered table writes, so that its frame assembler and slot gain top are those of
c4a0aa8. Both keep the gain controller's clamp cycle and margin register, the cancellation
stage's registered threshold choice, the lane aligner's later match as three terms and the
commit control's build flag.

| Run | Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|---|
| U24 | 1 | 82 iterations | 294.12 | 124.53 | 159.85 | **79.23** | 70.02 | met, 0.46 ns |
| U24 | 2 | 80 iterations | 290.44 | 132.91 | 155.40 | 83.18 | 71.78 | met, 0.44 ns |
| U24 | 3 | 109 iterations | 318.57 | 131.18 | 135.74 | 87.37 | 68.43 | met, 0.37 ns |
| U24 | 4 | 158 iterations | 288.52 | 129.10 | 152.88 | **78.81** | 65.57 | met, 0.37 ns |
| U24 | 5 | 73 iterations | 272.18 | 126.58 | 146.82 | **74.33** | 70.14 | met, 0.24 ns |
| U24 | 6 | 95 iterations | 310.95 | 125.53 | 145.33 | **79.67** | 69.16 | met, 0.24 ns |
| U24b | 1 | 70 iterations | 309.98 | 131.70 | 139.39 | 84.28 | 73.80 | met, 0.46 ns |
| U24b | 2 | 86 iterations | 301.75 | **119.35** | 148.63 | **77.50** | 72.33 | met, 0.37 ns |
| U24b | 3 | 89 iterations | 297.09 | 136.63 | 147.10 | **70.21** | 68.28 | met, 0.37 ns |
| U24b | 4 | 78 iterations | 259.88 | 133.26 | 140.75 | 86.76 | 71.68 | met, 0.44 ns |
| U24b | 5 | 166 iterations | 317.46 | 136.86 | 147.89 | **65.53** | 66.56 | met, 0.46 ns |
| U24b | 6 | 88 iterations | 259.07 | 125.60 | 153.54 | **79.08** | 74.07 | met, 0.46 ns |

Every seed routed, in 70 to 166 iterations, and every crossing and timed net of every seed is
within its bound (`pnr_report.py`).

The release target of U24b met the release rule: seeds 1 and 4 met every clock with hold, and
`pnr_report.py` found no problem on either (`build/release/summary.md`: "Committed seed 1:
pass. Other seeds passing: 4. Release rule: met."). Its seed 1 used 60,530 logic cells (72%),
45,280 flip-flops, 125 DP16KD and 114 MULT18X18D, and its bitstream was packed. In U24, seeds 2
and 3 met every clock, but the committed seed missed clk_dp by 0.41 ns.

```
U24b seed 1  clk_dp  worst 0.34 ns  u_output_chain.enable -> u_output_chain.a, 80,729 endpoints, 0 failing
U24b seed 1  clk_link worst 0.55 ns lane_bits -> g_lane[0] later_match
U24b seed 4  clk_dp  worst 0.68 ns; clk_ts worst 0.22 ns (read_fire -> read_phase)
```

| Run, seed | Failing clk_dp endpoints by unit (worst slack) |
|---|---|
| U24, 1 | slot gain `controller_idle_bank` (-0.41 ns), stage 2 halfband reset (-0.25 ns) |
| U24, 4 | gain controller remainder (-0.48 ns) |
| U24, 5 | IFFT second transform (-1.25 ns), stage 2 generator multiplier (-0.60 ns) |
| U24, 6 | gain controller (-0.34 ns), settings into the output chain (-0.17 ns) |
| U24b, 2 | commit control into the slot gain's `host_idle_bank` (-0.70 ns); clk_link a later match (-0.24 ns) |
| U24b, 3 | polyphase into the capture's write enable (-2.04 ns), power detector reset (-1.96 ns, 57 endpoints), stage 2 generator (-1.82 ns), IFFT (-0.77 ns) |
| U24b, 6 | frame assembler (-0.44 ns), stage 1 generator (-0.43 ns), commit control into `target_read` (-0.27 ns) |

Four or five of the six seeds of each netlist still miss clk_dp, by 0.17 to 2.04 ns, in units
spread over the die, so the margin is small and the result depends on the seed. Commit
30ef51b is the release candidate, and run U25 repeats its release target from a fresh clone.
Placement of U24b seed 1: `pnr-ninth-u24bs1.png`, key in `pnr-ninth-u24bs1.txt`; of U24 seed 1:
`pnr-ninth-u24s1.png`, key in `pnr-ninth-u24s1.txt`.

## Run U25 (commit 30ef51b again)

The release target on a fresh clone of 30ef51b, checked out by its hash, with an empty build
folder. The synthesized netlist was byte for byte that of U24b, router2 took the same 70, 86,
89 and 78 iterations, and every figure of the four reports equals U24b's:

```
Committed seed 1: pass. Other seeds passing: 4. Release rule: met.
seed 1  clk_dp 84.28  clk_link 131.70 MHz   pass
seed 2  clk_dp 77.50  clk_link 119.35 MHz   FAIL
seed 3  clk_dp 70.21  clk_link 136.63 MHz   FAIL
seed 4  clk_dp 86.76  clk_link 133.26 MHz   pass
```

Synthesis took 8 minutes, place and route 25 to 29 minutes per seed, and the whole release
target 41 minutes, with about a dozen other runs on the machine.
