# Place and route, eleventh record

Runs of the whole image towards release 1.1, with the fixes taken out after release 1.0 (the
loss toggle gate and design review rows 26 and 36) back in the RTL. Tools, device, options and
scripts are those of the tenth record: `python3 flow/build.py release` on a clone of the
commit (seeds 1 to 4 side by side), extra seeds with `flow/build.py pnr --seed N --heatmap` on
a second clone with the same synthesis. Reports are read with `scripts/pnr_report.py` and
`scripts/timing_paths.py`, router2's figures from each `nextpnr.log`, and the resources per
unit with `scripts/unit_resources.py` (nextpnr's packed cells: `TRELLIS_COMB` counted as LUT4,
carry halves and distributed RAM included).

## Where the image spends its logic

The release 1.0 netlist (commit 30ef51b, packed by nextpnr) has 60,530 `TRELLIS_COMB` of
83,640, and the flip-flops are not the limit (45,280). The three `halfband_odd` copies were
the first candidates for room, so their cost was worked out before any change. Each lane sums
51 CSD terms of 13 symmetric pairs in a tree of 6 registered levels. Counting one LUT4 per bit
of every adder that the tree plan builds gives 1,079 bits of tree adders and 247 bits of
pre-adders per lane, 3,978 LUT4 for three lanes, against the 4,191 that synthesis gives
(`synth_ecp5` of the unit alone: 2,064 `CCU2C` and 63 `LUT4`). The rest is the rounding and
saturation. The tree is therefore within about 5% of its own adders, and a smaller halfband
needs fewer adders, not a better mapping.

Two ways to fewer cells were tried on the unit alone and not kept:

| Change | CCU2C | LUT4 | Flip-flops | LUT4 in all, before and after |
|---|---|---|---|---|
| none (release 1.0) | 2,064 | 63 | 4,742 | 4,191 |
| a register on every second tree level, the removed latency moved to the 18-bit result | 1,674 | 1,547 | 2,780 | 4,895 |
| the same with a `keep` on the sums between registers | 2,064 | 1,553 | 2,780 | 5,681 |

Without registers between them, synthesis merges two adder levels into one wide sum and maps it
with carry-save LUTs, and with the sums kept it still adds about 1,550 LUT4 of three-input sums
before the carry chains. Out of context the stage with the first form took 9,422
`TRELLIS_COMB` against 8,794, so the flip-flops saved (1,962 per copy) cost LUT4, which is the
resource that the image lacks, and the change was dropped. The multipliers do not help either:
42 MULT18X18D are free, but a pair sum has 19 bits, so each product needs two multipliers or a
split with a correction term, and only about 14 free sites lie beside the output chain and a
few beside each stage. At most about 7 pairs of the 117 could move, for some 700 LUT4.

## Run U28 (commit 4960bb8)

Commit 81bbd41 takes the cause of the generator limits of runs U24, U24b and U27: the 32
multipliers that synthesis inferred (12 per stage, two in the pulse builder, six in the output
chain) ran combinationally between fabric registers, so the routes to and from a DSP row added
to the multiply. They now keep their operand and product registers inside the MULT18X18D, with
the same latency and products. Commit 4960bb8 gives the datapath control a box between the slot
gain and the control box (columns 24 to 56, rows 40 to 76), because its routes into the slot
gain limited three seeds.

| Seed | Router2 iterations, least overuse | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 115, 0 | 289.86 | 137.55 | 150.65 | 84.14 | 69.62 | met, 0.24 ns |
| 2 | 122, 0 | 282.89 | 124.63 | 163.32 | **75.27** | 70.68 | met, 0.24 ns |
| 3 | 58, 0 | **238.44** | 127.24 | 166.81 | **70.43** | 72.81 | met, 0.24 ns |
| 4 | 63, 0 | 286.70 | 123.05 | 151.40 | 83.00 | 72.46 | met, 0.24 ns |

Every seed routed, where three of six diverged in run U27, and the release rule is met
(`build/release/summary.md`: "Committed seed 1: pass. Other seeds passing: 4. Release rule:
met."), with every crossing and timed net of every seed within its bound. Seed 1 used 60,750
`TRELLIS_COMB`, 43,569 flip-flops (1,711 fewer than release 1.0, the generators' operand
registers and the builder's), 125 DP16KD and 114 MULT18X18D. No multiplier path is among the
failing endpoints of any seed. Each of the two failing seeds fails in one unit
(`timing_paths.py --list`):

```
seed 2  clk_dp  50 endpoints, worst -1.08 ns, all in the frame assembler
        lane_bin[2] (36,62) -> bin_lane decode (54,29): 8.47 ns route, then 5 LUT levels to shift_winner
seed 3  clk_dp  29 endpoints, worst -1.99 ns, in the gain controller
        controller.state[3] (2,49) -> fetch_grant, then a 6.75 ns route to (4,45), then the square_term enable
        1 endpoint, -0.11 ns, output chain ramp gain into multiplier 5's operand register
        clk_ts  1 endpoint, -0.12 ns, timebase dp_distance reset
```

The frame assembler's cells lay in columns 22 to 50 and rows 24 to 54 (10th to 90th
percentile) on seed 2, within the filterbank's band of 66 columns, so a lane's bin could
land 33 rows from the tracking of its bins. The gain controller sat in columns 2 to 15, against
the left edge, whose routing the link pins take, and a route of six tiles detoured for 6.75 ns.
The output chain's six multipliers were split over rows 34 and 58, 24 rows apart, and the ramp
gain logic that feeds them all can be beside only one. Commit 97c5d2a takes these causes:
boxes of their own for the gain controller (columns 8 to 32, rows 26 to 60) and the frame
assembler (columns 20 to 50, rows 14 to 58), and one multiplier row for the output chain.
Placement of seed 1: `pnr-eleventh-u28s1.png`, key in `pnr-eleventh-u28s1.txt`.
