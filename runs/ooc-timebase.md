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

RTL of commit 43f1421. Figures are the final ones of each nextpnr log.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| before the rework (output section record) | 341.06 | **325.95** | **328.30** | 334.78 |
| clk_dp arithmetic, first attempt | **327.23** | **302.94** | **281.29** | **283.21** |
| one registered read fire flag, restart decided from ring bit 32 | 343.88 | 346.74 | 346.86 | 365.10 |

clk_ts in MHz against 330; bold is a failure. On the committed version clk_dp reaches 201.73,
230.95, 205.30 and 225.58 MHz against 110, and clk_dac is above 1,000 MHz on every seed.

| Cells | LUT4 (logic + carry) | Flip-flops (clk_ts, clk_dp, clk_dac) |
|---|---|---|
| before the rework | 357 (105 + 252) | 483 |
| committed | 402 (168 + 234) | 621 (210, 407, 4) |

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

The worst paths of the committed version are single LUTs between neighbouring registers:

```
seed 1: dp_change -> dp_distance reset, 2.91 ns (1.23 logic, 1.68 routing)
seed 2: fs_neg_retimed -> fs_tick data, 2.88 ns (0.88 logic, 2.01 routing)
seed 4: free count carry chain, 2.74 ns (1.62 logic, 1.12 routing)
```

The crossings inside the timebase, from the same logs:

```
Max delay posedge clk_dp  -> posedge clk_ts : 1.78, 1.87, 1.81, 1.79 ns
Max delay posedge clk_ts  -> posedge clk_dp : 1.56, 1.59, 1.79, 1.58 ns
Max delay posedge clk_ts  -> posedge clk_dac: 2.13, 1.88, 2.07, 1.65 ns
Max delay posedge clk_dac -> posedge clk_ts : 1.08, 1.05, 1.06, 1.08 ns
```

All are below one clk_ts period (4.07 ns) less the skew. nextpnr does not check these paths
against a bound; they were compared by hand.

## Not checked

- The timebase has not been placed and routed inside the whole image since the rework, so its
  box, the six `dp_start` copies and the clk_dp path from the timebase box are unmeasured there.
- Hold is not analysed by nextpnr-ecp5 0.11.
- The out-of-context run has no floorplan; in the image the timebase box is 29 by 27 tiles.
