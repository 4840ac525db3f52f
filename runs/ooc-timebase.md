# Timebase out of context

The timebase was reworked so that clk_ts keeps only the free count, the samplers, the phase
trackers, the restart phase ring and the start windows, and the arithmetic and alignment state
run on clk_dp (Fixed latency). It was then placed and routed alone on four seeds with the
script of the output section's record, which now reads `rtl/ctl/cdc.sv` as well. Tools: Yosys
0.69+post, nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --out-of-context --placer
static`, clk_ts at 330 MHz, clk_dp at 110 MHz and clk_dac at 165 MHz (`flow/ooc/timebase.py`).

```
bash flow/ooc/timebase.sh          # seed 1
SEED=2 bash flow/ooc/timebase.sh   # seeds 2 to 4 the same way
```

## Results

Figures are the final ones of each nextpnr log.

| Version | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| before the rework (output section record) | | 341.06 | **325.95** | **328.30** | 334.78 |
| clk_dp arithmetic, first attempt | not committed | **327.23** | **302.94** | **281.29** | **283.21** |
| one registered read fire flag, restart decided from ring bit 32 | 43f1421 | 343.88 | 346.74 | 346.86 | 365.10 |
| tick taken a clk_dp cycle after its flag | d1c81a2 | 360.49 | 332.67 | **328.95** | 332.56 |
| compares and clk_dp sample on a late copy of the count | 713f564 | 344.00 | 366.43 | 350.14 | 370.78 |
| reset copies per group, registered frame-start change | 06b9df3 | 344.23 | 338.18 | 339.67 | 344.00 |

clk_ts in MHz against 330; bold is a failure. On commit 713f564 clk_dp reaches 214.45, 213.31,
221.73 and 212.09 MHz against 110, and clk_dac is above 1,000 MHz on every seed.

| Cells | LUT4 (logic + carry) | Flip-flops (clk_ts, clk_dp, clk_dac) |
|---|---|---|
| before the rework | 357 (105 + 252) | 483 |
| commit 713f564 | 405 (167 + 238) | 606 (210, 392, 4) |
| commit 06b9df3 | 407 (169 + 238) | 626 (not split by clock) |

## Cause and fix

The first attempt failed on every seed at the one-hot restart ring. Its load came from two
registers, the schedule hit and the restart fire, and together with the timebase reset they
made a two-level LUT in front of the reset input of all 36 ring flip-flops:

```
seed 3: read_hit -> read_hit_LUT4_D -> read_hit_LUT4_D_Z_LUT4_D -> read_phase LSR
        3.56 ns, 1.23 ns logic, 2.32 ns routing
```

The fix gives the read one fire flag again. The compare gained a fourth register stage (the
whole match), the restart condition is decided one cycle ahead from bit 32 of the ring, and
the fire flag is the OR of those two registers, so one LUT feeds the ring. The match value
moved back by one clk_ts cycle to keep every window on the same edge, which `tb_timebase`
confirms (same latency error range, -677 to 1,371 ps, as before the rework).

Commit d1c81a2 changed only the clk_dp side, yet seed 3 then missed by 0.3% on the free
count's carry chain: `count[0]` sat 1.29 ns from the chain's first cell, because every count
bit also drove two compare LUTs and the clk_dp sample. Commit 713f564 gives the compares and
the clk_dp sample a kept copy of the count, one cycle late, and moves the match values one cycle
earlier. Its worst paths are short LUT paths between neighbouring registers and the count
itself:

```
seed 1: dp_change -> dp_distance reset, 2.91 ns (1.23 logic, 1.67 routing)
seed 3: dp_distance -> dp_distance reset, 2.86 ns (1.23 logic, 1.62 routing)
seed 4: free count carry chain, 2.70 ns (1.62 logic, 1.07 routing)
```

The crossings inside the timebase on commit 713f564, seeds 1 to 4:

```
Max delay posedge clk_dp  -> posedge clk_ts : 1.83, 1.78, 1.80, 2.03 ns
Max delay posedge clk_ts  -> posedge clk_dp : 1.55, 1.78, 1.68, 1.64 ns
Max delay posedge clk_ts  -> posedge clk_dac: 1.87, 1.81, 2.42, 1.65 ns
Max delay posedge clk_dac -> posedge clk_ts : 1.05, 0.90, 1.08, 1.06 ns
```

All are below one clk_ts period (4.07 ns) less the skew. nextpnr does not check these paths
against a bound; they were compared by hand.

Commit 06b9df3 takes the timebase reset through three kept copies, one per group of clk_ts
logic, and registers the frame-start change before it picks the tick, for the paths that failed
in the whole image (sixth place and route record). Alone, clk_ts then passes on all four seeds
with less margin than on 713f564, and clk_dp reaches 202.59 to 229.62 MHz.

## Commit a9b52a9

The late count and the frame start sampling take reset copies of their own, six copies in all
(the count's copy had reached their LSR inputs over 3.4 to 4.0 ns in run U17 of the eighth place
and route record). `flow/ooc/timebase.sh` on copies of the commit's files, seeds 1 to 4, after
routing: clk_ts 355.87, 370.10, 363.64 and 351.74 MHz against 330, clk_dp 220.12, 208.94, 224.67
and 223.26 MHz against 110.

## Start gate, commits e41431e and 7b2d6a5

A `dp_start_early` window could still fire for about ten clk_ts cycles after an abort, because
the windows are cleared through the synchronized `active` level. The gate is a flip-flop
`in_schedule`, set and cleared with the `SCHEDULE` state on clk_dp. Commit e41431e put it in
front of the window's clk_dp register (`dp_start_early <= dp_window != 0 && in_schedule`).
Commit 7b2d6a5 keeps that register as it was (`dp_window_seen`) and forms `dp_start_early` as
its AND with `in_schedule`, which the reset gate of the far copies already follows. Both leave
the clk_ts logic as it was. The baseline is commit 77dc47f, run from a separate work tree with
the same script. `flow/ooc/timebase.sh`, seeds 1 to 4, clk_ts after routing in MHz against 330:

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| 77dc47f, no gate | 340.83 | 335.23 | 381.10 | 363.24 | 178 | 647 |
| e41431e, gate before the register | 330.14 | **322.79** | 337.95 | **327.87** | 179 | 648 |
| 7b2d6a5, gate after the register | 370.92 | 365.63 | **329.38** | 337.27 | 181 | 648 |

Bold is a failure. The run asked for seeds 1 and 2, which pass on 7b2d6a5; seeds 3 and 4 were
run as well. clk_dp reaches 206.65, 199.76, 203.54 and 217.16 MHz against 110 on 7b2d6a5, and
clk_dac is above 1,000 MHz on every seed. The failing paths of both gated versions are clk_ts
paths that the change does not touch, so the figures move with the placement:

```
e41431e seed 2: read_window -> three LUTs -> fired, 3.10 ns (1.08 logic, 2.01 routing)
7b2d6a5 seed 3: read_window -> two LUTs -> fired, 3.04 ns (0.88 logic, 2.16 routing)
7b2d6a5 seed 4: dp_distance -> dp_change -> dp_distance reset, 2.96 ns (1.23 logic, 1.73 routing)
```

The version of e41431e nevertheless lost 10 to 43 MHz on all four seeds, so it was replaced.
On 7b2d6a5 the crossings route in 1.66 to 1.87 ns (clk_dp to clk_ts) and 1.57 to 1.79 ns
(clk_ts to clk_dp), below one clk_ts period less the skew. The whole image was not placed and
routed with the gate.

## Read gate, commit bc2d79e

The read start window could still be taken up to 28.7 ns after an abort, because only the
`dp_start` window was gated. Commit bc2d79e adds `read_open`, a clk_dp flip-flop set with
`SCHEDULE` and cleared at every abort, and the clk_dac registers of `rd_start` and the rotation
take the window only while it is high. The clk_ts logic is unchanged. `flow/ooc/timebase.sh` now
places and routes the seeds named in `SEEDS` side by side after one synthesis, and writes each
seed's log and report apart (`nextpnr-<seed>.log`, `report-<seed>.json`). The baseline is commit
6962959, run from an extracted copy with the same script:

```
SEEDS="1 2 3 4" bash flow/ooc/timebase.sh
```

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 (logic + carry) | FF |
|---|---|---|---|---|---|---|
| 6962959, `dp_start` window gated | 370.92 | 365.63 | **329.38** | 337.27 | 419 (181 + 238) | 648 |
| bc2d79e, both windows gated | 333.44 | 361.79 | 370.10 | 365.23 | 421 (183 + 238) | 649 |

clk_ts after routing in MHz against 330; bold is a failure. The baseline gives the figures of
commit 7b2d6a5 again to the hundredth. On bc2d79e clk_dp reaches 200.44, 211.15, 204.96 and
224.37 MHz against 110, and clk_dac 1,009.08 MHz against 165 on every seed. The gate costs two
LUT4 and one flip-flop. Seed 1 lost 37 MHz on a clk_ts path that the gate does not touch, and
seed 3 gained 41 MHz, so the figures move with the placement as before:

```
bc2d79e seed 1: dp_change -> two LUTs -> dp_distance reset, 3.00 ns (1.23 logic, 1.77 routing)
```

The worst path of each crossing after routing, seeds 1 to 4:

```
Max delay posedge clk_dp  -> posedge clk_dac: 2.21, 1.94, 1.91, 2.11 ns
Max delay posedge clk_ts  -> posedge clk_dac: 2.60, 1.79, 1.78, 1.64 ns
Max delay posedge clk_dp  -> posedge clk_ts : 1.89, 1.79, 1.79, 1.82 ns
Max delay posedge clk_ts  -> posedge clk_dp : 1.58, 1.57, 1.54, 1.55 ns
```

The clk_dp to clk_dac path is the new gate, `read_open` through one LUT4 into the clock enable
of the rotation or the input of `rd_start` (seed 1: 0.67 ns logic, 1.54 ns routing). Every
crossing is below one clk_ts period (4.07 ns). nextpnr does not hold these paths to a bound out
of context; they were read from the logs. In the whole image `pnr_report.py` holds the
`rd_start` and rotation registers to 4.07 ns (`ENDPOINT_BOUNDS`).

### Whole image

The merge of the gate and the DAC FIFO read stop with the release 2.1 RTL of main (commit
4af8385, netlist MD5 1ad4940748d3c19f5d221b0d428540f8, 59,874 logic cells and 44,211 flip-flops
after packing, against 59,809 and 44,210 in run U39) was placed and routed on seeds 1 and 2
with `python3 flow/build.py pnr --seed N --threads 3`, one after the other. Both missed clk_dp:

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|---|
| 1 | 117 | 288.10 | **112.93** | 157.78 | **72.40** | 76.49 |
| 2 | 98 | 310.27 | 137.19 | 149.34 | **79.69** | 76.62 |

MHz after routing; bold is a failure. No failing path touches the timebase or the DAC FIFO:

```
seed 1: clk_dp   -1.60 ns  u_filterbank.g_polyphase[1].z_valid -> u_capture.write_enable -> g_lane[1].g_slice[10] WEA
        clk_link -0.72 ns  u_link_rx.g_lane[12].u_aligner.later_after -> hunting
seed 2: clk_dp            g_stage[1].u_stage.peak2 -> take -> dropped -> overflow, 12.55 ns (10.84 routing)
```

The release 2.1 netlist met every clock on all four seeds in run U39, so a change of 65 logic
cells and one flip-flop moved both seeds, as the one LUT4 of run U40 did. Seed 1's capture write enable is
the path that limited seed 2 of U40. On seed 1 `timing_paths.py` (through the analysis that
`pnr_report.py` calls) finds the gate's endpoints within their own bound of 4.07 ns:

```
u_timebase.rotation CE  from clk_dp 2.78 ns, from clk_ts 2.26 ns
u_timebase.rd_start DI  from clk_dp 2.35 ns, from clk_ts 1.82 ns
```

and 0 hold violations (least hold slack 0.24 ns). With the bound set to 1.50 ns in a copy of the
table, the same analysis fails the five endpoints above 1.50 ns and the row of the gate. The worst
clk_dp to clk_dac path is a DAC FIFO tag compare, 5.41 ns (seed 1) and 7.07 ns (seed 2) against
8.14 ns. Seeds 3 and 4 were started but stopped before routing, and the merge with commit
b31d431, which changes the lane aligner, was not placed and routed.

## Not checked

- The whole image was placed and routed once, on the netlist of commit 352cb8c, before the
  last two commits (run T1, `runs/pnr-timebase.md`).
- Hold is not analysed by nextpnr-ecp5 0.11.
- The out-of-context run has no floorplan; in the image the timebase box is 29 by 27 tiles.

## Release 2.4 (commit 73c1878)

The timebase withdraws a pending restart request between alignments, drives the frame-start
enables from a registered change flag and reads its late count without a reset.
`flow/ooc/timebase.sh` with seeds 1 to 4 side by side:

| Seed | clk_ts (target 330) | clk_dp |
|---|---|---|
| 1 | 321.75 MHz | 190.88 MHz |
| 2 | 337.72 MHz | 199.72 MHz |
| 3 | 336.59 MHz | 230.20 MHz |
| 4 | 334.34 MHz | 222.97 MHz |

Seed 1 misses 330 MHz, a third above clk_ts. The tree of the restart withdrawal alone (commit
c7aa6e8) reached 367.4, 363.1, 341.4 and 363.0 MHz, and commit 548084d 346.7, 301.8, 327.4 and
345.5 MHz, so the figure moves by more between seeds than between these trees.

## Fired flag and clk_dp tracker, commit c057b1c

Release 2.4 lost the 330 MHz target on seed 1 in two LUT levels in front of `fired`, which
decoded seven window and flag bits. Seeds 2 to 4 passed by 1% to 2% on the clk_dp phase
tracker, where synthesis had folded the change and the reset into an LSR term of two LUTs:

```
b406fd0 seed 1: dp_window[1] -> two LUTs -> fired, 3.11 ns (0.88 logic, 2.23 routing)
b406fd0 seed 2: dp_distance -> two LUTs -> dp_distance LSR, 2.96 ns (1.23 logic, 1.73 routing)
```

Commit c057b1c decides two flags a cycle ahead, `read_done` and `dp_done` (fired flag set and
window closed), from the next value of each window, so that `fired` is one LUT of two
registers. It writes `dp_distance` as one gate per bit in front of the data input. Every
output keeps its cycle. Baseline b406fd0 has the timebase RTL of 73c1878.
`SEEDS="1 2 3 4" bash flow/ooc/timebase.sh` on both:

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 (logic + carry) | FF |
|---|---|---|---|---|---|---|
| b406fd0 | **321.75** | 337.72 | 336.59 | 334.34 | 421 (183 + 238) | 648 |
| c057b1c | 378.07 | 385.65 | 365.10 | 385.65 | 419 (181 + 238) | 650 |

clk_ts after routing in MHz against 330; bold is a failure. The baseline gives the figures of
release 2.4 to the hundredth. On c057b1c clk_dp reaches 214.92, 217.30, 221.83 and 207.94 MHz
against 110, and clk_dac 1,009.08 MHz on every seed. The worst clk_ts paths are now the free
count and the ring:

```
c057b1c seed 1: read_fire -> one LUT -> read_phase LSR, 2.64 ns (1.02 logic, 1.62 routing)
c057b1c seed 3: free count carry chain, 2.74 ns (1.62 logic, 1.12 routing)
```

The worst path of each crossing after routing, seeds 1 to 4, is below one clk_ts period
(4.07 ns):

```
Max delay posedge clk_dp  -> posedge clk_ts : 1.82, 2.17, 2.05, 2.45 ns
Max delay posedge clk_ts  -> posedge clk_dp : 1.57, 1.59, 1.78, 1.68 ns
Max delay posedge clk_ts  -> posedge clk_dac: 2.03, 2.34, 2.13, 1.86 ns
Max delay posedge clk_dp  -> posedge clk_dac: 1.67, 2.19, 2.02, 2.03 ns
Max delay posedge clk_dac -> posedge clk_ts : 1.06, 0.90, 1.30, 0.88 ns
```

A lockstep simulation of both versions with random requests, targets, clock slips, DAC stops
and domain resets compared every output at every tick over eight seeds of 20 million ticks
and found no difference. That bench is not part of the tree. The whole image was not placed
and routed with this commit, and hold is not analysed out of context.

## Alignment while the DAC domain is held, commits ca9b170 and 9d8e4f1

The timebase keeps an alignment made while clk_dac is stopped once clk_dac has locked since the
timebase reset, and exports that state to the arming logic. Both add clk_dp logic only (two
flip-flops and one output). `SEEDS="1 2 3 4" bash flow/ooc/timebase.sh` on the checkout of
commit 89fb499, whose timebase is that of 9d8e4f1:

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 (logic + carry) | FF |
|---|---|---|---|---|---|---|
| 89fb499 | 385.65 | 332.01 | 385.65 | 385.65 | 420 (182 + 238) | 652 |

clk_ts after routing in MHz against 330. clk_dp reaches 208.03, 212.63, 214.68 and 210.70 MHz
against 110, and clk_dac 1,009.08 MHz on every seed. The crossings route in 2.59 ns or less,
against one clk_ts period. Seed 2, the lowest, passes by 0.6%, on the free count's carry
chain.
