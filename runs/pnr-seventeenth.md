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
