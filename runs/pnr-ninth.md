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
every seed. Overuse fell to 240 to 760 wires by iteration 40 and then rose again, to 2,000 to
3,500 overused wires by iterations 54 to 101, when the eight runs were stopped:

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
