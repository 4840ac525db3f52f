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

Seeds 5 and 6 of run U28 (second clone, same synthesis) routed in 79 and 68 iterations with no
overuse left and missed clk_dp (79.81 and 73.93 MHz) and clk_link (117.19 and 120.90 MHz).
Seed 5 failed on one IFFT endpoint (-0.32 ns) and one lane aligner's later match (-0.40 ns).
Seed 6 failed from the crossed settings in the control box into the output chain's ramp step
multiples (37 endpoints, -1.32 ns, a 6.20 ns route from (54,65) to (104,51)) and on 50 paths
of the output chain's ramp gain into the multipliers' operand registers (-0.79 ns).

## Run U29 (commit 97c5d2a)

The netlist of run U28 (synthesis up to date) with the three floorplan changes of commit
97c5d2a.

| Seed | Router2 iterations, least overuse | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 79, 0 | 274.27 | **120.64** | **111.31** | **74.87** | 70.36 | met, 0.24 ns |
| 2 | 98, 0 | 266.67 | 125.83 | 124.75 | **74.56** | 71.00 | met, 0.24 ns |
| 3 | 156, 0 | 275.10 | 132.03 | 123.23 | **71.40** | 74.44 | met, 0.24 ns |
| 4 | 117, 0 | 269.03 | 133.49 | 127.93 | **75.07** | 72.70 | met, 0.24 ns |

No seed met every clock. The failing clk_dp endpoints (`timing_paths.py --list`):

| Seed | Failing clk_dp endpoints by unit (worst slack) |
|---|---|
| 1 | datapath control into the pulse builder's `claimed` (68, -1.15 ns), output chain ramp gain into its multipliers (38, -1.14 ns), gain controller (7, -0.90 ns) |
| 2 | output chain ramp gain into its multipliers (20, -1.21 ns), stage 1 generator 1 rotation (22, -1.17 ns) |
| 3 | polyphase into the capture's write enable (4, -1.80 ns), stage 2 overflow count, frame assembler (9, -0.36 ns), gain controller (3, -0.22 ns), datapath control into the pulse builder (10, -0.16 ns) |
| 4 | output chain ramp gain into its multipliers (46, -1.11 ns), frame assembler (33, -0.52 ns) |

The boxes did not cure the units they were made for: the gain controller and the frame
assembler failed again inside them, on seeds 1, 3 and 4. With all six multipliers in row 34 the
output chain's ramp gain logic still sat at rows 63 to 72, and its path took seven LUT levels,
one of them the reset select in front of the operand register, and a 3.45 ns route to the row:

```
seed 2  -1.21 ns  r_start_cover (123,72) -> enable, headroom and gain sums -> a reset select (111,40) -> multiplier 5 B11 (105,34)
```

Commit 96cc64c takes back the boxes and the one-row binding, and the output chain's multipliers
are again those of release 1.0, combinational between fabric registers, where the ramp gain had
0.34 ns of slack on the committed seed of run U24b. Commit d42f82f adds a clk_dp copy of the
ramp step in the output chain's band for seed 6's route. The datapath control's box stays: its
route into the pulse builder failed here, and its routes into the slot gain did not fail in run
U28. Placement of seed 1: `pnr-eleventh-u29s1.png`, key in `pnr-eleventh-u29s1.txt`.

## Run U30 (commit 6efc5a1)

Commit 6efc5a1 holds the netlist of run U28 with the output chain of release 1.0 again, the
ramp step copy of d42f82f, the board reset rule (design review row 40: no commit of the
datapath's own and no arming before the host's first commit), and the saturating clip counters
with the read-back time-out fix in `regs`. Release target on a fresh clone.

| Seed | Router2 iterations, least overuse | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 83, 0 | 309.60 | **122.65** | 158.23 | **69.94** | 77.63 | met, 0.24 ns |
| 2 | 51, 0 | 275.86 | 131.75 | 140.96 | **71.18** | 77.30 | met, 0.24 ns |
| 3 | 54, 0 | 299.49 | 127.11 | 144.26 | **73.53** | 77.89 | met, 0.24 ns |
| 4 | 95, 0 | 273.15 | 132.49 | 159.90 | **78.90** | 72.69 | met, 0.24 ns |

Every seed routed and missed clk_dp, in two units above all:

| Seed | Failing clk_dp endpoints by unit (worst slack) |
|---|---|
| 1 | frame assembler (53, -2.09 ns): `select_index` (53,23) to a lane memory's read address (21,60), a 9.08 ns route, then the lane selection; clk_link one later match (-0.01 ns) |
| 2 | gain controller (13, -1.84 ns): `state` (2,45) through the slot gain's fetch grant and run start, routes of 5.42 and 3.20 ns at the left edge; frame assembler (1, -0.10 ns) |
| 3 | IFFT bank rotation into a bank memory (12, -1.39 ns, a 7.09 ns route), stage 2 peak magnitude (1, -0.97 ns) |
| 4 | frame assembler bin tracking (5, -0.47 ns) |

The frame assembler failed on three seeds, through its one read address register for the 48
lane memories and its one copy of the lanes' bins for the tracking of all 64 bins. Commit
3a41bcb gives each of the eight banks a kept copy of both, loaded like the originals. The gain
controller's loop through the slot gain's fetch grant was not changed. Placement of seed 1:
`pnr-eleventh-u30s1.png`, key in `pnr-eleventh-u30s1.txt`.

## Run U31 (commit 3a41bcb)

Commit 3a41bcb adds to 6efc5a1 the fix of design review row 41 (a commit switches at once
before the first gain update, and that update's run restarts with the new values) and the
frame assembler's per-bank read addresses and bin copies. `make release` on a clean clone of
the commit with an empty build folder; the synthesized netlist (MD5
26d09c1ba4c239052f9f7fb069791d35) is the one of the netlist smoke test of that commit.

| Seed | Router2 iterations, least overuse | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 147, 0 | 291.21 | **121.89** | 163.48 | **79.09** | 73.85 | met, 0.37 ns |
| 2 | 70, 0 | 252.27 | 126.89 | 141.46 | **81.76** | 74.19 | met, 0.24 ns |
| 3 | 87, 0 | 317.56 | 133.94 | 164.88 | **81.31** | 75.23 | met, 0.24 ns |
| 4 | 113, 0 | 289.86 | 128.70 | 162.55 | **61.99** | 80.53 | met, 0.46 ns |

No seed met clk_dp, but seeds 2 and 3 missed by one endpoint each:

| Seed | Failing clk_dp endpoints by unit (worst slack) |
|---|---|
| 1 | stage 2 generator tap RAM into its multiplier (1, -0.44 ns), the slot gain's scan write into a block memory (4, -0.39 ns), one frame assembler memory write (1, -0.23 ns); clk_link three slot FIFO read pointer bits (-0.07 ns) |
| 2 | the datapath control's target table write data (1, -0.02 ns) |
| 3 | gain controller `low` (1, -0.09 ns) |
| 4 | stage 2 generator tap RAM into its multiplier (8, -3.92 ns): a 12.23 ns route from (114,23) to (107,20) |

The frame assembler's bin tracking no longer failed, although a separate reading of the
netlist found that synthesis had merged the eight copies of the lanes' bins into one set of
flip-flops (design review row 42); the read addresses and enable copies had stayed apart.
Commit 5e69071 declares the bins packed. In each tap RAM, synthesis had built the logic that
gives a read of a row being written the row's old data, a compare and a selection behind the
block RAM's output, which lies on every path from the tap RAM to its multiplier. The builder writes
only the idle bank, so commit 8c6f806 builds the tap RAMs without it. Placement of seed 1:
`pnr-eleventh-u31s1.png`, key in `pnr-eleventh-u31s1.txt`.

## Run U32 (commit 5e69071), release 1.1

Commit 5e69071 is 3a41bcb with the frame assembler's per-bank bin copies declared packed, so
that synthesis keeps them apart (design review row 42). `make release` on a clean clone of the
commit with an empty build folder. Synthesized netlist MD5 1959ba2490f3d61b527b82e5f39a3d7d.

| Seed | Router2 iterations, least overuse | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack | Early hold, least slack |
|---|---|---|---|---|---|---|---|---|
| 1 | 62, 0 | 311.53 | 126.07 | 147.28 | 82.14 | 72.26 | met, 0.47 ns | met, 0.39 ns |
| 2 | 79, 0 | 262.54 | 135.19 | 152.28 | **78.18** | 75.44 | met, 0.24 ns | met, 0.23 ns |
| 3 | 53, 0 | 305.81 | 130.36 | 149.16 | 85.34 | 72.06 | met, 0.24 ns | met, 0.23 ns |
| 4 | 115, 0 | 270.27 | 127.80 | 141.18 | 83.91 | 75.98 | met, 0.24 ns | met, 0.23 ns |

```
Committed seed 1: pass. Other seeds passing: 3, 4. Release rule: met.
```

The committed seed and seeds 3 and 4 met every clock with hold, and `pnr_report.py` found 0
problems on each: every crossing and timed net within its bound, the arming levels into clk_dp
within 3.37 ns of their 12.2 ns bound on seed 1, and the bitstreams packed. The early hold
column is `timing_paths.py --early-hold`, which takes the least routed delays on the early path.
Seed 2 missed clk_dp in the slot gain (6 endpoints, -0.58 ns, into a lane multiplier's operand)
and from the datapath control into the pulse builder's `claimed` (17 endpoints, -0.01 ns, design
review row 45). Seed 1 used 60,882 `TRELLIS_COMB` of 83,640 (73%), 44,288 flip-flops, 125
DP16KD and 114 MULT18X18D; the resources per unit against release 1.0 are in the specification
(Structure, Resources). Placement of seed 1: `pnr-eleventh-u32s1.png`, key in
`pnr-eleventh-u32s1.txt`.

| Run | Commit | Seeds meeting every clock | Seeds that did not route |
|---|---|---|---|
| U28 | 4960bb8 | 1, 4 (of 1 to 6) | none |
| U29 | 97c5d2a | none | none |
| U30 | 6efc5a1 | none | none |
| U31 | 3a41bcb | none (seeds 2 and 3 by one endpoint each) | none |
| U32 | 5e69071 | 1, 3, 4 | none |

Every seed of these runs routed, against three of six in run U27. The runs do not show which
change did that, because each changed more than one thing. Which seeds meet clk_dp still
changes with each netlist, and the limits lie at the left of the die (slot gain, gain
controller, frame assembler) and in single detours.

## Run U33 (commit 8c6f806)

Commit 8c6f806 is 5e69071 with the generators' tap RAMs built without collision logic
(`no_rw_check`). Its release target on a clean clone ran beside run U32 and finished after
release 1.1 had been decided on U32, so the commit was taken back (304dd33).

| Seed | Router2 iterations, least overuse | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|---|
| 1 | 91, 0 | 273.22 | 130.28 | 164.69 | **73.08** | 75.21 |
| 2 | 74, 0 | 271.81 | **120.05** | 149.81 | **67.07** | 73.70 |
| 3 | 50, 0 | 280.35 | 127.13 | 127.99 | 83.07 | 74.74 |
| 4 | 66, 0 | 249.56 | 131.35 | 160.08 | 82.04 | 76.76 |

```
Committed seed 1: FAIL. Other seeds passing: 3, 4. Release rule: NOT MET.
```

The failing endpoints of U33 were not listed. The change of one attribute on six RAMs moved the
committed seed from 82.14 MHz (U32) to 73.08 MHz, which again shows how little margin the image
has at clk_dp.
