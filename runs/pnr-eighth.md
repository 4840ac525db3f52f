# Place and route, eighth record

Runs of the whole image after the frame hold's selection was rebuilt. Tools, device, options
and scripts are those of the seventh record: `python3 flow/build.py release` on a clean clone
of the commit (seeds 1 to 4 side by side), and seeds 5 to 8 with `flow/build.py pnr --seed N
--heatmap` on a second clone of the same commit with the synthesis copied in. Reports are read
with `scripts/pnr_report.py`.

## Run U17 (commit 391b3ce)

Commit 391b3ce shifts each column of the frame hold down four lanes per cycle, so that each
sample of a slot word chooses from 2 to 4 registers instead of 10 lanes (Deskew and frame hold),
and reduces the clip event's compare to the counters' two low bits. The link corner, which held
router2's overuse and the clk_link limit of every earlier run, no longer limits: every seed
routed in 49 to 119 iterations, and clk_link passed on seven of the eight seeds.

| Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| constraint | | 245.76 | 122.88 | 122.88 | 81.92 | 61.44 | |
| 1 | 52 iterations, 555 s | **235.02** | 129.57 | 161.00 | **75.67** | 74.00 | met, 0.37 ns |
| 2 | 58 iterations, 527 s | 279.49 | 137.53 | 153.14 | **77.64** | 70.23 | met, 0.44 ns |
| 3 | 66 iterations, 530 s | 249.19 | 127.15 | 144.49 | 87.54 | 76.76 | met, 0.24 ns |
| 4 | 63 iterations, 533 s | **209.12** | 136.67 | 160.38 | **79.80** | 74.57 | met, 0.24 ns |
| 5 | 58 iterations | 278.24 | **109.19** | 131.72 | **79.15** | 72.93 | met, 0.24 ns |
| 6 | more than 138 iterations, 17 to 35 wires overused | | | | | | |
| 7 | 49 iterations | 316.26 | 137.80 | 161.29 | 85.16 | 73.96 | met, 0.47 ns |
| 8 | 119 iterations | 250.82 | 137.31 | 155.67 | **80.59** | 73.65 | met, 0.46 ns |

Seeds 3 and 7 met every clock, with hold and every crossing within its bound, and
`pnr_report.py` found no problem on them. The release rule is not met, because the committed
seed 1 missed clk_dp and clk_ts. Every crossing of every routed seed is within its bound.
Utilization (seed 1): 54,765 LUT4 (65%), 45,125 flip-flops, 125 DP16KD, 114 MULT18X18D.
Placement of seed 1: `pnr-eighth-u17s1.png`, key in `pnr-eighth-u17s1.txt`.

The failing endpoints by unit, from `pnr_report.py`:

| Seed | Clock | Endpoints | Worst slack | Where |
|---|---|---|---|---|
| 1 | clk_dp | 9 | -1.01 ns | gain controller: `done_units` and `limit_max` into the scaled target and the clamp |
| 1 | clk_ts | 19 | -0.19 ns | timebase reset copy `rst_count` into the LSR of `count_late` |
| 2 | clk_dp | 1 | -0.67 ns | gain controller: `done_units` into the divisor |
| 4 | clk_dp | 6 | -0.32 ns | IFFT: `read_index` into the corner turn RAMs and the rotator |
| 4 | clk_ts | 16 | -0.71 ns | `rst_count` into the LSR of `fs_tick` |
| 5 | clk_dp | 4 | -0.43 ns | `manual_gain_dp` from the control box into the slot gain |
| 5 | clk_link | 8 | -1.02 ns | lane 0's position compare into the master position |
| 8 | clk_dp | 2 | -0.20 ns | cancellation stage 1 generator, 5.39 ns route inside the stage |

```
seed 1  routing 4.65 ns  u_slot_gain.done_units_LUT4_D_1_Z[0] (4,65) -> (4,39), then 2.92 ns to (13,65) and 2.81 ns to (40,65)
seed 1  routing 3.44 ns  u_timebase.rst_count (98,57) -> count_late LSR (117,45)
seed 4  routing 8.06 ns  u_filterbank.u_ifft.read_index (51,11) -> g_bank[3] RAM (81,4)
seed 4  routing 3.97 ns  u_timebase.rst_count (107,53) -> fs_tick LSR (110,49)
seed 5  routing 4.38 ns  manual_gain_dp (46,76) -> u_slot_gain (6,60)
seed 5  routing 3.94 ns  u_link_rx.position[0] (22,67) -> (11,71), then master_set to master_parity CE
```

The gain controller's 1,413 cells lay between columns 2 and 40 (centroid at column 8.5, row
53.5), so its decisions crossed the slot gain's band. The fixes that followed, each an equal
function or a placement box:

- a box for the gain controller (columns 2 to 18, rows 36 to 66)
- the slot gain's own registered copy of the manual gain flag, in its box
- two more timebase reset copies, for the late count and for the frame start sampling
- a read address counter per corner turn bank and a rotation counter per output lane in the
  IFFT
- lane 0's position compare registered beside its count in the aligner

Seed 8's path in stage 1 was left alone. Seed 6 was stopped at the end of the run while
router2 still had overused wires.

## Run U18 (commit a9b52a9)

Release target on a clean clone. Seeds 5 to 8 were not run.

| Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 98 iterations, 614 s | 277.16 | 126.49 | 142.11 | **76.65** | 68.50 | met, 0.46 ns |
| 2 | 38 wires overused at iteration 176, stopped | | | | | | |
| 3 | 105 iterations, 781 s | 276.85 | 123.40 | 156.30 | **74.31** | 68.62 | met, 0.46 ns |
| 4 | 71 iterations, 552 s | 293.00 | **120.31** | 157.85 | **81.13** | 70.75 | met, 0.46 ns |

clk_ts now passes on every routed seed, with the two new reset copies. The IFFT's read index, the
manual gain flag and lane 0's position compare no longer appear. The slot gain limits seeds 1
and 3, and its paths have routes of 4 to 5.5 ns between tiles a few rows apart:

```
seed 1  -0.84 ns  u_slot_gain.controller.slot (18,66) -> job_return logic (17,62), 5.53 ns route, then 3.95 ns to (5,56), into controller_idle_bank
seed 3  -1.25 ns  u_slot_gain.decide_event (19,56) -> feedback_enable_dp LUT (28,60) -> feedback (15,60), 5.11 ns route, into feedback.newly (26 endpoints)
seed 4  -0.12 ns  u_filterbank.u_assembler.lane_enable into shift_winner
seed 4  -0.17 ns  u_link_rx.g_lane[15].u_aligner into later_match
```

The gain controller's box (columns 2 to 18, rows 36 to 66) put 1,727 of its cells among the
slot gain's top logic, the second unit and the frame assembler (7,900 cells in columns 2 to 30,
rows 36 to 66 of seed 1), and router2 needed 71 to 105 iterations against 52 to 66 in U17. The box was taken back.
The controller now takes the block length with its start, so that the scan's copy no longer
reaches its scaling, and the slot gain has its own copy of the feedback enable, whose
combination with the decision was placed at column 28 between the control box and the slot
gain.
Placement of seed 1: `pnr-eighth-u18s1.png`, key in `pnr-eighth-u18s1.txt`. Every crossing of the routed seeds is within its bound (`pnr_report.py`).

## Run U19 (commit ceb0e4f)

Release target on a clean clone, and seeds 5 to 8 on a second clone with the synthesis copied.
The gain controller has no box again and takes the block length with its start, and the slot
gain has its own feedback enable.

| Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 83 iterations, 823 s | 277.93 | **122.76** | **120.58** | **79.68** | 74.26 | met, 0.44 ns |
| 2 | 92 iterations, 820 s | 273.07 | 128.21 | 146.26 | **76.07** | 72.13 | met, 0.24 ns |
| 3 | 156 iterations, 1,119 s | 325.20 | 123.87 | 161.76 | **77.70** | 72.79 | met, 0.46 ns |
| 4 | 114 iterations, 942 s | 308.45 | 130.57 | 149.88 | **70.47** | 70.74 | met, 0.44 ns |
| 5 | 109 iterations, 896 s | 290.28 | 135.41 | 129.68 | **68.64** | 71.46 | met, 0.37 ns |
| 6 | 102 iterations, 831 s | 285.80 | 132.35 | 163.29 | **67.03** | 64.22 | met, 0.46 ns |
| 7 | 118 iterations, 884 s | 277.85 | 132.84 | 152.02 | **81.85** | 71.52 | met, 0.47 ns |
| 8 | 78 iterations, 617 s | 259.74 | 129.53 | 160.62 | 84.35 | 70.01 | met, 0.24 ns |

Every seed routed, and every crossing of every seed is within its bound. Seed 8 met every clock
with hold, and `pnr_report.py` found no problem on it. The release rule is not met: the
committed seed 1 missed clk_dp by 0.34 ns, clk_dac by 0.15 ns and clk_link by 0.01 ns. Seed 1
used 55,660 LUT4 (66%) and 45,203 flip-flops, 895 LUT4 more than in U17; the filterbank alone
grew by 927 LUT4 out of context with the IFFT's read counters.
Router2 needed more iterations than in U17 (78 to 156 against 49 to 119).

The slot gain set the clk_dp limit of seven of the eight seeds:

| Seed | Failing clk_dp endpoints by unit (worst slack) |
|---|---|
| 1 | IFFT second transform (-0.34 ns, a 5.45 ns route inside it), slot gain arbitration into the controller (-0.34 ns) |
| 2 | commit control into the slot gain (-0.94 ns), register block's target into the controller (-0.88 ns, a 5.64 ns route), stage 2 (-0.72 ns), assembler (-0.03 ns) |
| 3 | slot gain controller (-0.66 ns), target into the controller (-0.58 ns), stage 2 generator (-0.56 ns) |
| 4 | stage 2 peak search (-1.98 ns), slot gain controller (-1.01 ns, 13 endpoints) |
| 5 | slot gain feedback (-2.36 ns), settings into the controller (-1.40 ns), IFFT (-0.12 ns) |
| 6 | slot gain unit 1 lane multiplier inputs (-2.71 ns, 149 endpoints) |
| 7 | slot gain controller (-0.01 ns) |

Seed 1's clk_dac limit is the DAC FIFO's read phase into the sample multiplexers (a 6.39 ns
route along the DAC pins), and its clk_link limit a lane aligner's `later_match`.

The slot gain's control logic sits in the top of its band, beside the slot FIFO and the frame
assembler, and its paths there are 6 to 8 LUT levels with routes of 1.5 to 5.6 ns. The commit
that adds this record registers the slot target a second time beside the slot gain. The
arbitration between the scan, the controller and the host (`fetch_grant` and the paths through
it) is the recurring limit that no commit of this record has restructured.
Placement of seed 1: `pnr-eighth-u19s1.png`, key in `pnr-eighth-u19s1.txt`.

## Run U20 (commit c4a0aa8)

Release target on a clean clone, and seeds 5 to 8 from the same synthesis. The slot target is
registered a second time beside the slot gain.

| Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 57 iterations, 559 s | 287.85 | **120.95** | 146.09 | **80.87** | 76.01 | met, 0.37 ns |
| 2 | 112 iterations, 732 s | 289.02 | 131.93 | 152.79 | **76.76** | 76.22 | met, 0.37 ns |
| 3 | stopped at iteration 148 with no wire overused, before its timing report | | | | | | |
| 4 | 83 iterations, 609 s | 320.72 | 127.60 | 148.85 | **76.70** | 73.91 | met, 0.46 ns |
| 5 | 81 iterations, 675 s | 318.17 | 135.56 | 144.86 | **78.68** | 75.01 | met, 0.24 ns |
| 6 | 105 iterations, 719 s | 310.27 | 125.30 | 143.16 | **74.59** | 75.64 | met, 0.44 ns |
| 7 | stopped at iteration 72 with no wire overused, before its timing report | | | | | | |
| 8 | 88 iterations, 625 s | 276.78 | 132.93 | 159.52 | **78.49** | 74.65 | met, 0.37 ns |

Seeds 3 and 7 were stopped by hand to land the session's work, a few minutes before they would
have finished; their figures are unknown. No routed seed met every clock. Every crossing of the
routed seeds is within its bound. The committed seed missed clk_dp by 0.16 ns (the gain
controller's divisor) and clk_link by 0.13 ns (a lane aligner's `later_match`). The failing
clk_dp endpoints by unit:

| Seed | Units (worst slack) |
|---|---|
| 1 | slot gain controller (-0.16 ns) |
| 2 | stage 2 peak search (-0.82 ns), slot gain controller (-0.72 ns, 19 endpoints), IFFT corner turn write (-0.54 ns) |
| 4 | frame assembler (-0.83 ns), slot gain unit 3 gain table write (-0.70 ns), commit control (-0.33 ns) |
| 5 | stage 2 peak search (-0.50 ns) |
| 6 | settings into the gain controller (-1.20 ns), gain controller (-0.65 ns) |
| 8 | frame assembler (-0.53 ns) |

The target's route no longer appears. clk_dp now misses by 0.16 to 1.20 ns on every routed seed,
in the slot gain, stage 2's peak search and the frame assembler. Placement of seed 1:
`pnr-eighth-u20s1.png`, key in `pnr-eighth-u20s1.txt`.
