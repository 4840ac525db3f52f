# Place and route, twelfth record

Runs of the whole image towards release 2.0, which enables slots 48 to 51 with the pins,
clocks and floorplan of release 1.1. Tools, device, options and scripts are those of the
eleventh record: `make release` on a clean clone of the commit with an empty build folder
(seeds 1 to 4 side by side), reports read with `scripts/pnr_report.py` and
`scripts/timing_paths.py`, router2's figures from each `nextpnr.log`. `constraints/` and
`flow/floorplan.py` are those of release 1.1 in every run here.

## Run U34 (commit 140d0bf)

`SLOTS_ACTIVE` at 52 is the only change from release 1.1. Synthesis gives 26,327 LUT4, 11,942
CCU2C and 44,304 flip-flops against 26,304, 11,964 and 44,288 for run U32, so the netlist is
new and every seed is a new placement.

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 145 | 286.94 | 133.17 | 167.11 | **72.12** | 68.29 | met, 0.44 ns |
| 2 | 60 | 284.82 | **106.26** | 152.84 | **77.36** | 73.97 | met, 0.24 ns |
| 3 | 59 | 301.30 | **121.43** | 156.15 | **79.53** | 72.44 | met, 0.37 ns |
| 4 | 89 | 308.74 | **118.58** | 127.05 | **75.53** | 71.75 | met, 0.46 ns |

No seed met every clock. The limits were single long routes in crowded parts of the die, each
in a different place:

```
seed 1: 78 endpoints in u_slot_gain, worst -1.658 ns, controller.state -> lookup decode,
        then one route of 9.56 ns from (3,45) to (6,41) into the remainder's operand selection
seed 2: clk_link, u_slot_fifo.rd_ptr_near from u_rd_ptr, worst -1.273 ns
seed 4: u_slot_gain.host_write -> table_word, one route of 9.28 ns from (6,43) to (7,30)
        into a gain table's write address, -1.032 ns
```

Run U34 also went through a reading of the upgrade (design review rows 47 to 51), whose row 48
found that a manual commit moved the slot map of words 3 to 8 one period early. The fix
(commit faa3bb0) changes the netlist again, so the next run took the fix and no timing change.

## Run U35 (commit faa3bb0)

The filterbank takes its own copy of the slot map, loaded `SLOT_GAIN_PIPE` cycles after an
immediate switch, which adds 364 flip-flops to the datapath control.

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 133 | 297.44 | 124.35 | 144.30 | **79.18** | 73.92 | met |
| 2 | 65 | 314.07 | **114.51** | 177.68 | 84.24 | 74.35 | met |
| 3 | diverged, 9,531 wires overused at iteration 87 (least 249 at 38), stopped | | | | 74.78 (placer) | | |
| 4 | 97 | 246.91 | 133.56 | 158.43 | 88.03 | 74.31 | met, 0.24 ns (0.23 ns with the least delays) |

Seed 4 met every clock with hold, with 0 problems from `pnr_report.py`, and its bitstream
packed. The release rule was not met, because seed 1 missed clk_dp:

```
seed 1: g_stage[1] generator 0, tap RAM DOB11 (5.05 ns clock to out) -> the collision LUT
        behind the RAM -> a route of 6.10 ns into multiplier 2's B11, -0.422 ns; and the
        output chain's ramp from `down` into `a` and `headroom`, -0.242 ns
seed 2: clk_link, u_link_rx.master -> the decode of master == 40 -> bad_frame LSR, -0.595 ns
```

Both limits have a structural cause that the next run removes. The tap RAMs lose the collision
logic that synthesis adds behind a block RAM read (commit 8c6f806 had made the same change for
release 1.1, which was decided first), and the link receiver registers its bad-frame clear
beside the master count, as it already does for the frame end and the decision point.

## Run U36 (commit 9cc31ae)

The tap RAMs are built without collision logic and the link receiver registers its bad-frame
clear. Synthesis gives a netlist with MD5 3bc2110249c7926459bee122cfbd657b, which the clean
clones of the other release runs reproduced. The image takes 60,763 `TRELLIS_COMB`, 44,495
flip-flops, 125 DP16KD and 114 MULT18X18D on seed 1 (60,882, 44,288, 125 and 114 in run U32).

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 70 | 253.49 | 132.59 | 153.23 | 84.95 | 74.70 | met, 0.37 ns (0.36 ns with the least delays) |
| 2 | 130 | 254.71 | **100.17** | 163.72 | 82.30 | 73.38 | met |
| 3 | 57 | 248.26 | **114.30** | 163.00 | **71.95** | 77.12 | met |
| 4 | 168 | **230.57** | 129.18 | 141.94 | **81.63** | 74.96 | met |

The committed seed 1 met every clock with hold, every crossing and timed net within its bound
(the arming levels into clk_dp 3.73 ns against 12.2 ns), 0 problems from `pnr_report.py`, and its
bitstream packed. No other seed met every clock, so the release rule was not met
(`build/release/summary.md`: "Committed seed 1: pass. Other seeds passing: none."):

```
seed 2: clk_link, lane 14's later_match from u_link_io.lane_bits, -1.845 ns: a route of 4.70 ns
        from (11,83) to (11,81) beside the pins, then three LUT levels spread to (17,74) and back
seed 3: u_slot_gain controller.state -> divisor, -1.692 ns (11 endpoints), and clk_link in the
        lane aligner's later_match again (-0.611 ns) and u_link_rx.linked (-0.559 ns)
seed 4: clk_ts, u_timebase.fs_pos_change -> fs_flag CE, -0.268 ns (two routes of 1.54 and
        2.13 ns); clk_dp, the IFFT's second stage into out_im LSR, -0.043 ns
```

## Run U37 (commit efc1973, taken back)

The lane aligner forms its later match and offset from registered compares and offset flags,
one LUT level after registers, with a simulation check that both equal the registered form
(seen to fail on a copy that drops the offset flags). Every CI check and every release run of
the commit passed on clean clones (`make full`, `make top-long`, `make capture-full`, `make
fourstate`, `make netlist`, coverage 97.0% of 3,539 lines and `make identity` with 45
identical cases and 3 known differences).

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 82 | 288.77 | 139.37 | 154.73 | **78.47** | 75.97 | met, 0.24 ns |
| 2 | 55 | 268.67 | 135.92 | 158.23 | **81.92** | 69.06 | met, 0.24 ns |
| 3 | 45 | 246.37 | 131.16 | 155.93 | **74.87** | 75.11 | met, 0.24 ns |
| 4 | 95 | 287.60 | 137.63 | 144.22 | **75.23** | 74.83 | met, 0.24 ns |

clk_link met its clock on every seed, with 131.16 to 139.37 MHz against 100.17 to 132.59 in
run U36, so the later match was the clk_link limit. clk_dp missed on every seed. nextpnr gives
seed 2 81.92 MHz and fails it, while `timing_paths.py` lists no endpoint below zero slack, so
the miss lies below the 1.5 ps within which the two agree. The other limits:

```
seed 1: u_slot_gain controller.state -> at_least decode -> remainder, -0.537 ns (8 endpoints)
seed 3: u_dp_control.build_start (29,76) -> a route of 5.80 ns to the pulse builder's claim at
        (91,83) -> back to (59,75) -> claimed LSR at (102,89), -1.150 ns (74 endpoints)
seed 4: u_slot_gain controller.state -> remainder, -1.085 ns, a route of 5.87 ns
```

Because no seed met every clock, and run U36 met them on the committed seed, commit 2055b8e
takes the change back, and the image returns to the netlist of U36 byte for byte (MD5
3bc2110249c7926459bee122cfbd657b).

## Run U38 (commit 9f584ef, taken back)

The registered later match of U37 is back, and the pulse builder clears its claimed flags and
weight sum one cycle after the build start from a register inside the unit, against the
74 endpoints from the datapath control into the builder on U37 seed 3. A separate reading
found both changes sound (design review row 53). `make full`, `make top-long`, `make
capture-full`, `make fourstate`, `make netlist` (MD5 eef3f63aadaf625439d1ec50f2f966c2),
coverage (97.0%) and `make identity` passed on clean clones of the commit.

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|---|
| 1 | 81 | 266.38 | **121.73** | 143.00 | **75.97** | 75.21 |
| 2 | 104 | 291.63 | 129.90 | 150.51 | **69.16** | 76.58 |
| 3 | stopped at iteration 74, 5 wires overused | | | | 78.29 | |
| 4 | routed in 70 iterations, stopped before its timing report | | | | 82.58 (last estimate) | |

Seeds 3 and 4 were stopped once seeds 1 and 2 had failed, because the committed seed decides
the release rule. The limits:

```
seed 1: u_slot_gain controller.hot_shift -> remainder, -0.956 ns; a gain lane's multiplier
        operand, -0.699 ns; clk_link, lane 12's first_offset from u_link_io.lane_bits, -0.077 ns
seed 2: u_filterbank.g_polyphase[2].z_valid -> the capture RAMs' write enables, -2.252 ns
```

Commit a478cc4 takes both changes back, and the image returns to the netlist of U36 byte for
byte.

## What the five runs show

| Run | Change | Seeds meeting every clock | Committed seed 1 |
|---|---|---|---|
| U32 (release 1.1) | | 1, 3, 4 | pass, clk_dp 82.14 MHz |
| U34 | 52 slots | none | clk_dp 72.12 MHz |
| U35 | and the commit map fix | 4 | clk_dp 79.18 MHz |
| U36 | and the tap RAMs and the bad-frame clear | 1 | pass, clk_dp 84.95 MHz |
| U37 | and the registered later match (taken back) | none, seed 2 by less than 1.5 ps | clk_dp 78.47 MHz |
| U38 | and the builder's delayed clear (taken back) | none of seeds 1 and 2 | clk_dp 75.97 MHz |

Release 2.0 misses the release rule in all five runs. U36 is the best of them, with the
committed seed passing and seed 4 missing clk_dp by 0.043 ns. The limits of the failing seeds
are single long routes in the crowded parts of the die, and they move with every change of the
netlist: the link receiver beside the link pins (U34 seeds 2 to 4, lane 11's later match among
them on seed 2, and the lane aligner's later match on U36 seeds 2 and 3), the gain controller's
state decode into its divider at the left edge (U34 seed 1, U36 seed 3), the gain table's write
port (U34 seed 4) and the clk_ts frame flag (U36 seed 4). The two fixes of U36 took away the
limits of U35 seeds 1 and 2, and those paths do not appear in U36, and the change of U37 took
away every clk_link limit of its seeds while clk_dp failed on every seed in the gain controller
and between the datapath control and the pulse builder. With the builder's start kept inside the
unit (U38) the limits moved again, to the gain controller and from the filterbank into the
capture RAMs. The image takes 72.6% of the logic cells, with the pins, clocks and floorplan of
release 1.1, which this release was not allowed to change. The gain controller limited a seed of
every run except U35. Its decode of the state into the divider's operand selection needs a
change of structure (a one-hot controller routed diverging in run U21) or a change of the
floorplan, and neither was made.
