# Place and route, fifteenth record

Runs of the whole image for release 2.3. Tools, device, options and scripts are those of the
fourteenth record: `make release` on a clean clone of the commit with an empty build folder
(seeds 1 to 4 side by side), reports read with `scripts/pnr_report.py` and
`scripts/timing_paths.py --early-hold`, router2's figures from each `nextpnr.log`.
`constraints/` is that of release 1.1 (commit 5e69071). `flow/floorplan.py` adds the capture
buffer's box from commit a702691 on.

## Run U42 (commit adaeea1)

The netlist of the merged fixes (MD5 2897abff…, 59,808 LUT4 and 44,229 flip-flops packed). The
disk filled while seeds 1 and 3 were still routing, so their logs end in router2 and their
reports are empty. Seeds 2 and 4 finished routing (clk_dp 82.32 and 83.49 MHz) but lost their
reports. The clk_dp figure of 81.46 MHz first read for seed 1 was the estimate before routing.
A full rerun of seed 1 alone on the same netlist met clk_dp at 87.95 MHz and missed clk_ts at
211.82 MHz, the same result as run U44 below.

## Run U43 (commit 814bb4f)

The capture buffer registered its write enable, row and samples a cycle ahead of its 54 block
RAMs, because its write enable had limited seed 1 at 0.2 ns slack in a run of commit 43f16cb.

| Seed | clk_dp (81.92) | clk_link (122.88) | clk_dac (122.88) | clk_ctl (61.44) | clk_ts (245.76) | router2 iterations |
|---|---|---|---|---|---|---|
| 1 | 56.60 | 134.01 | 158.70 | 75.69 | 265.96 | |
| 2 | 77.32 | 135.72 | 154.80 | 78.57 | 280.27 | 96 |
| 3 | 92.57 | 131.56 | 149.88 | 79.26 | 276.78 | 51 |
| 4 | 86.68 | 131.08 | 165.48 | 78.72 | 304.69 | 83 |

Seed 1 failed 25 clk_dp endpoints in the slot gain controller, worst -5.46 ns, through a route
of 9.52 ns from `wanted` into the clock enable of `slot_lane`. Seed 2 failed 12 endpoints in the
frame assembler's lane RAM addresses (-0.73 ns) and 2 into the controller's `slot_word`
(-0.01 ns). Neither path is in the capture buffer. The release rule was not met ("Committed seed
1: FAIL. Other seeds passing: 3, 4"), so the change was taken back in commit bf0b2a9. The
placement of seed 1 is in `pnr-fifteenth-u43s1.png`.

## Run U44 (commit bf0b2a9)

The netlist of run U42 again (MD5 2897abff…).

| Seed | clk_dp (81.92) | clk_link (122.88) | clk_dac (122.88) | clk_ctl (61.44) | clk_ts (245.76) | Least hold | router2 iterations |
|---|---|---|---|---|---|---|---|
| 1 | 87.95 | 127.93 | 160.93 | 77.72 | **211.82** | | 71 |
| 2 | 82.32 | 136.24 | 142.80 | 77.14 | 277.93 | 0.24 (0.23) ns | 72 |
| 3 | 89.21 | 129.70 | 158.20 | 79.33 | 250.38 | 0.24 (0.23) ns | 117 |
| 4 | 83.49 | 125.36 | 148.65 | 76.45 | 282.49 | 0.44 (0.39) ns | 82 |

Seeds 2, 3 and 4 meet every clock with hold, and `timing_paths.py --early-hold` finds 0
problems on each, with every crossing within its bound. The new gate of the timebase's read
start arrives at 2.84 ns or less against its 4.07 ns bound. Seed 1 misses clk_ts in 14
endpoints of the timebase, worst -0.65 ns:

```
posedge $glbnet$clk_ts -> posedge $glbnet$clk_ts, required 4.07 ns (period), slack -0.65 ns
  clk-to-q   0.46   0.46 (103,48)   u_timebase.fs_neg_change_TRELLIS_FF_Q.Q
  routing    2.59   3.05 (109,47)   u_timebase.fs_neg_change -> u_timebase.fs_pos_change_LUT4_C.D
  logic      0.21   3.26 (109,47)   u_timebase.fs_pos_change_LUT4_C.F
  routing    1.46   4.72 (108,41)   u_timebase.fs_pos_change_LUT4_C_Z -> u_timebase.fs_tick_TRELLIS_FF_Q_8.CE
```

`make release` reported "Committed seed 1: FAIL. Other seeds passing: 2, 3, 4. Release rule:
NOT MET." The frame start sampling flops and their tick spread over 8 rows of the timebase box,
so commit 581c20c gives them a box of their own.

## Run U45 (commit 581c20c)

The same netlist with a box of columns 102 to 110, rows 42 to 50 for the 71 cells of
`u_timebase.fs_`. Seed 3 met every clock (clk_dp 88.64 MHz, clk_ts 300.39 MHz). Seed 4 missed
clk_dp at 75.51 MHz in the IFFT (`turn_im`, -1.04 ns). Seeds 1 and 2 were still in router2
after 133 and 186 iterations with 2,542 and 974 wires overused, and were stopped. The box moved
the committed seed from a clk_ts miss into router divergence, so it was taken back in commit
d31103b, and the release keeps the floorplan of run U44.

## Result

Three attempts at the committed seed were made on the netlist of the fixes (the capture
buffer's registered write in U43, the netlist again in U44, the timebase sampling box in U45).
The best is run U44: seeds 2, 3 and 4 meet every clock with hold and 0 early-hold problems, and
the committed seed 1 misses clk_ts by 0.65 ns in the timebase's frame start sampling. The
release rule (the committed seed and one other) is not met, and the README lists it as a missed
target. The placement of U44 seed 1 is in `pnr-fifteenth-u44s1.png`.

## Not checked

Seed 1 was not tried with other placer settings, and seeds other than 1 to 4 were not run.
Hold between clk_dp and clk_dac at coincident edges is not checked by nextpnr (design review
row 74).

