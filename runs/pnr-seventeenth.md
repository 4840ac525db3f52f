# Place and route, seventeenth record

Runs of the whole image for release 2.5. Tools, device, options and scripts are those of the
sixteenth record: `flow/build.py pnr --seed N` on a clean clone with an empty build folder,
reports read with `scripts/pnr_report.py`, router2's iterations from each `nextpnr.log`. The
trials below ran with `--timing-allow-fail`, so that every figure was written.

## Frame-start sampler sites (trials T1 to T4)

Release 2.4 missed the frame-start spread (limit 0.10 ns, Fixed latency, Spread) on every seed
of run U48, because the router reached the two samplers by different last hops. The trials
bind the samplers, and from T2 on the toggle, in `flow/floorplan.py` before placement. All four
use release 2.4's netlist (MD5 d27cf69b…, the netlist of U48) on seed 1, so only the binding
differs.

| Trial | Toggle | Rising sampler | Falling sampler | Arrivals, least (ns) | Spread (ns) | clk_dp (MHz) |
|---|---|---|---|---|---|---|
| T1 | free (placed at X30/Y49) | X110/Y48 | X110/Y49 | 4.496, 4.104 | 0.392 | **80.10** |
| T2 | X30/Y49 | X110/Y49 | X111/Y49 | 4.272, 4.486 | 0.214 | 84.65 |
| T3 | X30/Y49 | X109/Y49 | X110/Y49 | 4.275, 4.274 | 0.001 | 84.75 |
| T4 | X30/Y49 | X105/Y49 | X108/Y49 | 4.599, 4.360 | 0.239 | **81.38** |

In T1 the route ran along row 49 on six-tile wires into X110/Y49 and took a vertical hop more
to the rising sampler. In T2 the second sampler took a second two-tile wire. In T3 the
six-tile wires from column 30 end at column 108, and the two-tile wire that starts there
reaches both samplers, each through one local wire into its M input:

```
X109/Y49/H02E0401   X108/Y49/-3_0_H06E0203->1_0_H02E0401
X109/Y49/M0         X109/Y49/0_0_V00B0000->0_0_M0
X110/Y49/M0         X110/Y49/0_0_V00B0000->0_0_M0
```

T3 met every clock (clk_dp 84.75, clk_link 126.12, clk_ts 297.97 MHz) and every check of
`pnr_report.py`. Its sites went into `flow/floorplan.py` (commit abf5ade). The samplers cannot
share a tile, because nextpnr keeps one clock polarity per tile (a trial binding both in
X100/Y48 failed the validity check). The placement of T3 is in `pnr-seventeenth-v1s1.png`.

The binding fails the floorplan stage when it cannot be made. `flow/build.py floorplan` on
copies of commit 558d6d9 with release 2.5's netlist stopped with "frame-start cell
u_timebase.fs_neg_meta_RENAMED not found" when the falling sampler's name was changed, and with
"frame-start cell u_timebase.fs_neg_meta_TRELLIS_FF_Q not legal at X109/Y49/SLICEB.FF0" when it
was given the rising sampler's tile, each with exit 1. The unchanged file applies (CI check
`floorplan`).

## Run U49 (commit abf5ade, netlist MD5 9ef415b2…)

The cancellation stage and timebase changes of release 2.5 and the T3 sites, with the link
receiver of release 2.4. 60,079 LUT4 and 44,326 flip-flops packed.

| Seed | clk_dp | clk_link | clk_dac | clk_ctl | clk_ts | Spread (ns) | router2 iterations |
|---|---|---|---|---|---|---|---|
| 1 | **74.22** | 124.04 | 141.14 | 76.62 | 302.94 | 0.001 | 71 |
| 2 | **77.14** | **118.43** | 167.31 | 75.73 | 321.96 | 0.005 | 54 |
| 3 | 85.03 | 125.99 | 162.73 | 79.01 | 315.36 | 0.000 | 96 |
| 4 | **80.20** | 131.77 | 155.30 | 78.55 | 289.77 | 0.001 | 52 |

The spread is met on every seed. Seed 3 met every check. The clk_dp misses lie in units that
release 2.5 does not change, each in long routes: seed 1 in stage 2's energy split
(`new_flag` to `old_part`, -1.27 ns, one route of 5.58 ns over five rows), seed 2 in the frame
assembler (`lane_bin` to `track_enable`, -0.76 ns, one route of 8.57 ns) and seed 4 from the
read-back's address into the slot gain's read-back select (-0.26 ns). Seed 2 also missed
clk_link by 0.31 ns into a frame hold clock enable, in the receiver that the next run replaces.
No seed had a hold violation. The placement of seed 1 is in `pnr-seventeenth-x2s1.png`.

## Run U50 (netlist MD5 bd6caff0…)

The RTL of release 2.5: the lane aligner of the four-frame alignment pattern, the frame hold's
readout count in LUTs, the cancellation stage's silent spans and table decode, and the
timebase's early fired flag, with the T3 sites. It ran on a clean clone of main with the lane
aligner branch merged (commit 364ef3e, whose `rtl/`, `constraints/` and `flow/` are those of
main at 6d400d3). That merge commit is not in the repository's history, and the release run
below synthesized the same netlist from 6d400d3. 60,666 LUT4 and 44,727 flip-flops packed,
against 59,860 and 44,305 in U48.
Against U49 the link receiver grows by 482 LUT4 and 401 flip-flops (about 24 and 20 per lane),
stage 2 by 125 LUT4, and the timebase and stage 1 stay within 10 LUT4
(`scripts/unit_resources.py` on seed 1 of both runs).

| Seed | clk_dp | clk_link | clk_dac | clk_ctl | clk_ts | Least hold | Early hold | Spread (ns) | router2 iterations |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 84.75 | 124.86 | 160.77 | 63.70 | 278.78 | 0.46 ns | 0.39 ns | 0.005 | 104 |
| 2 | 82.42 | 126.82 | 164.58 | 76.59 | 339.56 | 0.24 ns | 0.23 ns | 0.000 | 78 |
| 3 | 88.04 | 135.10 | 132.22 | 75.36 | 320.20 | 0.37 ns | 0.36 ns | 0.001 | 110 |
| 4 | 83.64 | 136.67 | 141.74 | 75.13 | 299.31 | 0.47 ns | 0.39 ns | 0.000 | 72 |

Every seed meets every clock with hold, every crossing bound, the spread and the lag windows,
so `pnr_report.py` exits 0 on all four. `timing_paths.py --early-hold` finds 0 hold
violations on each. The capture windows with the lag, above hold and below setup:

| Seed | clk_dac toggle capture (ns) | DAC FIFO store (ns) | read start window (ns) |
|---|---|---|---|
| 1 | 0.93, 1.29 | 19.88, 2.69 | 3.65, 1.70 |
| 2 | 0.71, 1.51 | 19.90, 2.05 | 3.27, 2.01 |
| 3 | 0.81, 1.41 | 19.73, 3.61 | 3.40, 2.28 |
| 4 | 0.71, 1.51 | 19.89, 1.62 | 3.43, 1.99 |

clk_link lies at 124.86 to 136.67 MHz against 112.87 to 129.84 in U48 and 125.36 to 136.24 in
the three passing seeds of U44. The placement of seed 1 is in `pnr-seventeenth-u50s1.png`.
The release run on a clean clone of 6d400d3 is recorded below.

## Release run (commit 6d400d3)

`make release` on a clean clone of commit 6d400d3 with an empty build folder synthesized the
same netlist (MD5 bd6caff0…) and gave every figure of U50 again, seed by seed (the capture
windows to the hundredth). Its summary:

```
| 1 | exit 0 | exit 0, build/release/seed1.txt | 0.005 (limit 0.10) | 0.93, 1.29 | 19.88, 2.69 | 3.65, 1.70 | pass |
| 2 | exit 0 | exit 0, build/release/seed2.txt | 0.000 (limit 0.10) | 0.71, 1.51 | 19.90, 2.05 | 3.27, 2.01 | pass |
| 3 | exit 0 | exit 0, build/release/seed3.txt | 0.001 (limit 0.10) | 0.81, 1.41 | 19.73, 3.61 | 3.40, 2.28 | pass |
| 4 | exit 0 | exit 0, build/release/seed4.txt | 0.000 (limit 0.10) | 0.71, 1.51 | 19.89, 1.62 | 3.43, 1.99 | pass |

Committed seed 1: pass. Other seeds passing: 2, 3, 4. Release rule: met.
```
