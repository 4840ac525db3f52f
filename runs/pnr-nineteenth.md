# Place and route, nineteenth record

Runs of the whole image for the receiver's hunt after a failed check (Link receiver, Lane
alignment), the compare with the line a frame back a cycle ahead, and the timebase's alignment
while the DAC domain is held in reset. Tools, device, options and scripts are those of the
eighteenth record, except that the four seeds of each run ran side by side at two threads each
(`flow/build.py pnr --seed N --threads 2`, then the release summary of `flow/build.py`), and two
runs often shared the machine with simulations, so wall times are not comparable. Each seed
took 18 to 25 minutes. Reports were read with `scripts/pnr_report.py`, router2's iterations from
each `nextpnr.log`.

## Runs U54 and U55 (the RTL of 18fe485)

The aligners class each word of the pins' next line a cycle ahead, so the hunt decision is two
LUT levels from flops, and register the matches after the lane's offset for a take in the cycle
of a drop. The run on the floorplan of the eighteenth record (link box to column 36) did not
converge, and the link box of trial V1 (to column 40, commit 301cddd) routed every seed:

| Run | Link box | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release rule |
|---|---|---|---|---|---|---|
| U54 | columns 2 to 36 | 2,915 overused at iteration 168 (least 49 at 88) | 1,244 at 236 (least 55 at 80) | 3,988 at 115 (least 198 at 36) | 984 at 326 (least 23 at 70) | stopped by hand |
| U55 | columns 2 to 40 | pass | pass | **spread 0.180 ns** | pass | met |

| U55 seed | clk_ts (245.76) | clk_link (122.88) | clk_dac (122.88) | clk_dp (81.92) | clk_ctl (61.44) | Spread (0.10) |
|---|---|---|---|---|---|---|
| 1 | 291.29 | 124.73 | 151.93 | 86.36 | 76.18 | 0.005 ns |
| 2 | 292.48 | 124.72 | 156.64 | 83.10 | 80.05 | 0.001 ns |
| 3 | 289.27 | 129.55 | 145.43 | 83.14 | 70.20 | **0.180 ns** |
| 4 | 346.38 | 130.65 | 145.90 | 89.84 | 71.40 | 0.000 ns |

Every crossing bound and the clk_dac lag windows passed on every seed, with no hold violation.
The RTL of 18fe485 lacks the arming that waits for the clk_dac phase, so U55 is not a release.
Its seed 1 met clk_link by 0.12 ns on the link reset through one clear LUT that synthesis had
shared between the 20 lanes:

```
posedge $glbnet$clk_link -> posedge $glbnet$clk_link, slack 0.12 ns
  clk-to-q   0.46   0.46 (27,63)    u_rst_link.g_copy[0].last_TRELLIS_FF_Q.Q
  routing    3.47   3.93 (7,74)     ... -> u_link_rx.g_lane[0].u_aligner.kill_LUT4_C.D
  routing    3.52   7.66 (19,71)    ... -> u_link_rx.g_lane[3].u_aligner.rejected_TRELLIS_FF_Q.LSR
```

Commit 3fba395 gives each lane a run flop of its own, kept apart, so each lane's clear is a LUT
beside the lane.

## Runs U56 and U57

U56 is commit 1ee348d (the lanes' run flops, link box to column 40), and U57 commit 2aeff5f,
which adds the timebase's arming that waits for the clk_dac phase (two clk_dp flip-flops and one
more input to the arming logic, nothing on clk_ts):

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release rule |
|---|---|---|---|---|---|
| U56 | pass | **clk_link 110.51, clk_dp 74.49** | **clk_ctl 59.37** | 14,590 overused at iteration 199 (least 30 at 80), stopped by hand | not met |
| U57 | pass | **clk_link 110.95, clk_dp 80.66** | **clk_link 119.89, clk_dp 77.44** | **clk_link 117.01, clk_dp 80.75** | not met |

| U57 seed | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|
| 1 | 260.76 | 130.24 | 152.23 | 83.72 | 76.49 |
| 2 | 271.44 | **110.95** | 130.67 | **80.66** | 64.16 |
| 3 | 320.62 | **119.89** | 148.70 | **77.44** | 70.34 |
| 4 | 299.67 | **117.01** | 153.80 | **80.75** | 74.68 |

The frame-start spread was 0.005 ns on every seed of U57, the lag windows passed and no seed had
a hold violation. The failing endpoints, by `scripts/pnr_report.py`:

| Run, seed | Clock | Endpoints | Worst slack | Path |
|---|---|---|---|---|
| U56 s2, U57 s2 | clk_link | 9, 8 | -0.91, -0.88 ns | the slot FIFO's synchronized read pointer through its Gray conversion and the adder of `rd_ptr_near`, 5 LUT levels and a carry chain |
| U56 s2, U57 s2 | clk_link | 2, 1 | -0.11, -0.40 ns | an aligner's pattern run into the reset input of its `allow` flags, with routes of 3.30 and 2.16 ns inside lane 11 (rows 57 to 76) |
| U57 s3 | clk_link | 1 | -0.20 ns | lane 19's word select into `kept_word` |
| U57 s4 | clk_link | 1 | -0.41 ns | the bad frame count into its LUT RAM, a 4.60 ns route |
| U56 s2, s3 | clk_dp, clk_ctl | 21, 10 | -1.22, -0.57 ns | the slot gain's `scan_write` (6.85 ns route), the supervisor's `tap_loaded` (7.63 ns route) |
| U57 s2, s3, s4 | clk_dp | 3, 5, 6 | -0.19 to -0.71 ns | the output chain's `enable`, the frame assembler's track enables, a polyphase product (6.68 ns route between tiles two apart) |

A lane's cells spread over about 30 columns and 25 rows in these runs (median bounding box 728
to 864 tiles for about 19 tiles of logic), and the link box holds about 14,000 of its 19,968
LUT sites. The clk_dp and clk_ctl paths above are routes of 4 to 7 ns around the same columns 25
to 40, where the link, slot gain, commit and filterbank boxes overlap.

The fixes of the next run:

- The slot FIFO's near-full flag compares a count of `wr_ptr + 1` with the read pointer, top
  bit inverted, which holds exactly when `wr_ptr` equals the read pointer plus `DEPTH - 1`, so
  no adder follows the Gray conversion (commit 3f52edc).
- Each lane aligner keeps to a box of columns 2 to 22 and 17 rows around the row that held most
  of its cells in U57 seed 1 (commit e64cafc).

## Runs U58 and U59

U58 is commit e64cafc (the slot FIFO's near-full count and the lane boxes), and U59 commit
3f52edc (the near-full count alone, the floorplan of U57). On U58 every seed sat in the static
placer's strict legalisation of all 47,172 cells for more than 12 minutes without a line of
output, and the run was stopped by hand, so the lane boxes were taken out again (they stay on
their branch only, not on main). U59:

| Seed | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Result |
|---|---|---|---|---|---|---|
| 1 | **245.64** | **119.01** | 151.24 | 85.93 | 68.18 | FAIL |
| 2 | 323.21 | **120.48** | 145.03 | **80.08** | 71.18 | FAIL |
| 3 | 302.85 | 134.88 | 158.28 | 82.06 | 75.47 | pass |
| 4 | | | | | | 5,573 overused wires at iteration 91 and rising (least 235 at 34), stopped by hand |

The slot FIFO's pointer path no longer appears. The clk_link limits of seeds 1 and 2 both
start at the link reset's flip-flop (`u_rst_link.g_copy[0]`, at column 30 or 31, rows 59 to 68)
and end in the frame hold's sample select (3.65 ns and 3.27 ns of routing around two LUTs, -0.27
ns) and in the delay line's `past_any` and `past_all` flags (a 7.48 ns route to column 3, row 32,
-0.16 ns), and the link reset set seed 1's limit of U55 as well. Seed 1's clk_ts miss is 8
endpoints of the restart phase ring by less than 0.01 ns.

The next two runs carry the link reset in two ways, each behaviour-identical:

- U60 (commit e4e7a33): the reset synchronizer ends in 23 copies, one for each lane aligner, one
  for the frame hold, one for the rest of the receiver and the slot FIFO's own.
- U61 (commit e3be06e): the receiver's copy reaches its loads on a primary clock line through a
  DCCA, as the clk_dp and clk_ctl resets do.

## Runs U60 and U61

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release rule |
|---|---|---|---|---|---|
| U60 (copies) | 9,897 overused at iteration 46 (least 1,227 at 22) | 9,188 at 43 (least 1,540 at 25) | 8,347 at 84 (least 234 at 39) | 10,080 at 43 (least 1,434 at 19) | every seed rising, stopped by hand |
| U61 (DCCA) | **clk_link 122.68, clk_dp 78.86** | **clk_link 105.62, clk_dp 77.81** | **clk_link 115.74** | pass | not met |

| U61 seed | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|
| 1 | 285.55 | **122.68** | 165.37 | **78.86** | 77.06 |
| 2 | 301.02 | **105.62** | 142.78 | **77.81** | 73.80 |
| 3 | 320.20 | **115.74** | 156.23 | 86.20 | 69.58 |
| 4 | 314.17 | 127.88 | 149.21 | 88.42 | 68.56 |

Router2 did not converge on the 23 reset copies, which the placer put in the link box beside
their lanes, so U60 gives no timing. On U61 the link reset's flip-flop went to column 42, row
28, and its route to the DCCA at column 67, row 0 took 3.83 ns, after which seed 2 still missed
on the frame hold's shift (3.47 ns of routing after two LUTs). The other clk_link limits lie
inside lane 11 (`pos_start` to the pattern run's reset logic with a 6.16 ns route, `taken`
through the word select into `crc_failed` with 2.46, 3.53 and 1.70 ns of routing), in lane 12's
`confirming` (seed 1, -0.01 ns), and in the receiver's `restart` through `running` into every
lane's loss count (seed 3, 3.90 and 2.80 ns of routing). The clk_dp limits are the capture
buffer's `running` enable (seed 1) and the IFFT's bank writes (seed 2). Neither form of the reset
is kept: U60 did not route, and U61 met the rule no better than U57, whose RTL stays on main.

## Run U62 (commit 9aefb76, the RTL of U57)

The lane boxes again, each of columns 2 to 26 and 25 rows, on the netlist of U57 (MD5
54a9a96a…), with nothing else changed. Every seed again sat in the static placer's strict
legalisation of 47,114 cells, from about 5 minutes into the run, for 8 to 9 minutes without a
line of output, and the run was stopped by hand. Why no legal placement was found inside the
boxes was not traced.

## Result

No run of this record meets the release rule on RTL that holds all three repairs. U57 (commit
2aeff5f, the RTL on main) meets every clock with hold on seed 1 only. The last layout that met
the rule is release 2.5 (commit 6d400d3, run U50). The trial commits of U58 to U62 are kept in
the history of main by a merge that takes none of their changes.

Not run: a heatmap of any failing seed, seeds beyond 4, an ECO of the failing lanes, and other
placers. Placement of U57 seed 1: `pnr-nineteenth-u57s1.png`, key in `pnr-nineteenth-u57s1.txt`.
