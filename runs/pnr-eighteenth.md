# Place and route, eighteenth record

Runs of the whole image for the receiver's new hunt, whose lane aligners take a candidate only
where the line a frame back holds the word before it in the alignment pattern (Link receiver,
Lane alignment). No run met the release rule, so the hunt is not laid out as a release yet.
Tools, device, options and scripts are those of the seventeenth record: `make release`
(`flow/build.py release`, seeds 1 to 4 side by side) on a clean clone with an empty
build folder, reports read with `scripts/pnr_report.py`, router2's iterations from each
`nextpnr.log`. Runs stopped by hand are marked so. Other jobs shared the machine, so the wall
times are not comparable between runs.

## Trials of the hunt

The first form kept the single-word take of release 2.5 in all its parts (the take on a drop,
the stale first frame) and added the delay line, a pair check at every offset and a fifth word.
It grew each lane by 21 LUT4 and 23 flip-flops and the link box by about 1,060 cells (9,473
against 8,414 in run U50), and router2 did not converge on it:

| Trial | Change against the one before | Router2 |
|---|---|---|
| H1 | first form, delay line in row 82 | every seed rising from iteration 20 (seed 1: 1,452 at 20, 11,135 at 45), stopped |
| H2 | delay line in row 70, so that the slot FIFO keeps its row 82 sites | seed 1 down to 1 at iteration 210 and 935 at 290; seeds 2 to 4 from about 1,600 at 20 to 7,400 to 8,400 at 35 to 39; stopped |
| H3 | link box to column 36 | every seed rising (seed 1: 917 at 75, 2,611 at 85), stopped |

The heatmap of H2 seed 2 (`flow/build.py pnr --seed 2 --heatmap`) put the overuse in columns
40 to 64, rows 0 to 40, on the slot gain's and the frame assembler's nets (5,412 overused wires
at iteration 13, 7,677 at 29), not in the link corner. The placement dump shows the lanes'
lowest tenth moved from row 68 to row 63, into the slot gain, and the slot gain's rightmost
tenth from column 23 to 26. The extra link cells pushed the slot gain into the assembler's
routing. Smaller forms of the aligner, each synthesized alone (`synth_ecp5 -nowidelut`), then
made the decision:

| Form | LUT4 | Flip-flops | Router2 on seeds 1 to 4 | Why not kept |
|---|---|---|---|---|
| release 2.5 | 111 | 86 | converged (run U50) | |
| first form (H1 to H3) | 132 | 109 | none | |
| take only after `0010` a frame back, in frame after five words | 119 | 92 | seeds 1 to 3 (box to column 30, seed 4 stopped early), every seed (column 36) | first link-up two frames later than release 2.1, every case differs from it |
| in frame after four words, first frame's CRC from the word picked at the take | 129 | 100 | 3 of 4 | clk_link 78.30 and 113.33 MHz on seeds 1 and 2: the take on a drop into the word select |
| as above, the take on a drop with an unchecked first frame | 137 | 101 | none (seeds 1 and 3 rising, 2 and 4 at 81 and 120 after 94 and 268 iterations), stopped | |
| as above, no take on a drop (run U51) | 118 | 91 | 3 of 4 | clk_link, see U51 |
| U51 with the earliest match registered (runs U52 and U53, this tree) | 122 | 90 | U52: none; U53: 2 of 4 | clk_link, see U53 |

The forms that take only after `0010` route easily but cannot take the `1101 0010` of frames 0
and 1, so the link comes up two frames after release 2.1's on a clean start. The forms in frame
after four words come up on the same word as release 2.1 after a reset. A lane that fails a
check now hunts on from the next line, which takes out the take on a drop and its later-match
logic, and so the size that the router could not place.

## Run U51 (rtl and flow of commit fffd665)

Router2 converged on seeds 1, 2 and 4, and seed 4 went past the iteration limit (0 overused
wires at iteration 354, limit 350). Seed 3 came down to 343 at iteration 40 and rose to 11,183
at 71. Every routed seed missed clk_link:

| Seed | clk_link (122.88) | clk_dp (81.92) | clk_ts (245.76) |
|---|---|---|---|
| 1 | **117.79** | **79.66** | 265.18 |
| 2 | **121.48** | 84.31 | **218.25** |
| 4 | **119.01** | **78.13** | **245.28** |

The clk_link limit is the same path on every seed, a lane's match flags through the take and
the decode of the earliest offset into the word select of `current`, 6 LUT levels:

```
clk-to-q   0.46   0.46         u_link_rx.g_lane[10].u_aligner.match_TRELLIS_FF_Q.Q
logic      0.21   2.44         ...u_aligner.take_LUT4_Z_D_LUT4_Z.F
logic      0.21   3.69         ...u_aligner.take_LUT4_Z.F
logic      0.21   5.27         ...u_aligner.current_offset_LUT4_Z.F
logic      0.21   8.37         ...u_aligner.current_TRELLIS_FF_Q_DI_LUT4_Z_2.F
setup      0.00   8.49         ...u_aligner.current_TRELLIS_FF_Q.DI   (1.71 ns logic, 6.78 ns routing)
```

Commit 3df146e registers the earliest offset and the any flag from the compare, so that the
take and the word select are one LUT level from flops. The clk_dp limits of seeds 1 and 4 lay
in the output chain (the enable into the headroom adder after a 3 ns route), outside the
change, and seed 2's clk_ts limit in the timebase's reset ring into `read_phase`.

## Run U52 (rtl of commit 3df146e, link box to column 30)

Router2 converged on no seed, and the run was stopped:

| Seed | Overused wires |
|---|---|
| 1 | 2,166 at iteration 20, 3,749 at 30 |
| 2 | 283 at 35, 692 at 60 |
| 3 | 793 at 30, 1,839 at 40 |
| 4 | 186 at 60, 426 at 75 |

## Run U53 (commit b5dd31e: the rtl of 3df146e, link box to column 36)

| Seed | Router2 | clk_link (122.88) | clk_dp (81.92) | clk_ts (245.76) | Frame-start spread | Least hold |
|---|---|---|---|---|---|---|
| 1 | 38 overused at iteration 135, 1,399 at 252, stopped | | | | | |
| 2 | converged at iteration 89 | **113.20** | 82.02 | 245.82 | 0.001 ns | no violation |
| 3 | 7 at iteration 130, 197 at 352, stopped by the iteration limit | | | | | |
| 4 | converged at iteration 136 | **116.56** | **81.42** | 286.20 | **0.180 ns** | no violation |

`scripts/pnr_report.py` finds 4 failing clk_link endpoints on seed 2 and 3 on seed 4, all in
the aligners' registered earliest offset, `first_offset`, through its LSR (4 LUT levels of the
compare with the line a frame back and of the earliest-offset decode after a long route from the
lane's `held` or `lane_bits`), and 3 failing clk_dp endpoints in the polyphase filter on seed 4,
by 0.07 ns:

```
posedge $glbnet$clk_link -> posedge $glbnet$clk_link, required 8.14 ns (period), slack -0.70 ns
  clk-to-q   0.46   0.46 (2,63)     u_link_rx.g_lane[12].u_aligner.held_TRELLIS_FF_Q.Q
  routing    4.09   4.55 (6,78)     u_link_rx.g_lane[12].u_aligner.held[2] -> ...match_next_LUT4_Z_D_LUT4_Z_D_LUT4_Z.B
  logic      0.21   7.18 (3,77)     ...match_next_LUT4_D.F   (three more LUTs of the compare)
  routing    1.30   8.48 (10,69)    ...match_next_LUT4_D_Z[1] -> ...first_offset_TRELLIS_FF_Q_1.LSR
  setup      0.36   8.83            u_link_rx.g_lane[12].u_aligner.first_offset_TRELLIS_FF_Q_1.LSR
```

Every crossing bound passes on seeds 2 and 4. The release rule (seed 1 and one other) is not
met, so this tree is not a release. Placement of seed 2: `pnr-eighteenth-u53s2.png`, key in
`pnr-eighteenth-u53s2.txt`.

## Link box trials on the netlist of U53

`make release` on clones of commit 95b5dd6 (V1, V2) and d88d72a (V3) with only the link box of `flow/floorplan.py`
changed, the synthesis of U52 copied in (the same netlist, MD5 487cf6bf…):

| Trial | Link box | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release rule |
|---|---|---|---|---|---|---|
| V1 | columns 2 to 40, rows 30 to 93 | **clk_link 113.86** (-0.65 ns, a lane's `any_match` from `lane_bits`), **clk_ts 238.04** | pass, clk_link 131.06, clk_dp 82.34 | pass, clk_link 132.38, clk_dp 85.83 | **clk_link 122.09** (-0.05 ns), **spread 0.267 ns** | not met |
| V2 | columns 2 to 36, rows 40 to 93 | pass, clk_link 124.27, clk_dp 84.04, clk_ts 288.52 | **clk_link 119.66** (4 endpoints, -0.22 ns) | 86 overused at iteration 356, stopped by the limit | **clk_link 120.76** (-0.14 ns), **spread 0.221 ns** | not met |
| V3 | columns 2 to 40, rows 40 to 93 (clone of d88d72a) | **clk_dp 79.76** (3 filterbank IFFT endpoints, -0.33 ns) | **clk_link 118.55** (-0.30 ns, `any_match` from `lane_bits`), **clk_ts 241.72** | **clk_link 120.35** (10 endpoints, -0.17 ns, the link reset's copy to `crc_failed`) | **clk_link 115.59** (-0.51 ns, `held` to `first_offset`) | not met |

"Pass" is `scripts/pnr_report.py` with 0 problems: every clock with hold, every crossing bound,
the frame-start spread and the clk_dac lag windows. Apart from V3 seeds 1 and 3, every routed seed's clk_link limit lies in the
aligners' compare with the line a frame back, so the seeds differ by where the placer puts a
lane's word against its compare.

## What was not run

An ECO of the failing lanes, seeds beyond 4 and other placers were not run. Where the overuse of
U52 and U53 lay was not mapped, because neither ran with `--heatmap`. Whether the compare with
the line a frame back can stay one stage from flops with the earliest offset registered, or
the take can read a registered offset of the line before, was not tried in the image.
