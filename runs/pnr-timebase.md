# Image place and route after the timebase rework

Run T1 placed and routed the whole image once the timebase handed `dp_start` over a clk_dp
cycle early to six registered copies and did its arithmetic on clk_dp (Fixed latency). Netlist
of commit 352cb8c, floorplan of commit 90d90f8 (unchanged, with no place for the copies), seed
1, the same command as run P5 of the fourth place and route record:

```
python3 flow/build.py pnr --timing-allow-fail
python3 scripts/pnr_report.py build/pnr-seed1
```

Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1. It routed after 53 router2 iterations, 30 minutes
in all (SA placement 505 s, router2 448 s). `pnr_report.py` exits 1 because four clocks fail.

| Clock | Constraint (MHz) | T1 (MHz) | P5 (MHz) | Result |
|---|---|---|---|---|
| clk_ts | 245.76 | 157.51 | 197.08 | FAIL |
| clk_link | 122.88 | 85.60 | 107.97 | FAIL |
| clk_dac | 122.88 | 113.87 | 141.72 | FAIL |
| clk_dp | 81.92 | 66.80 | 73.30 | FAIL |
| clk_ctl | 61.44 | 74.02 | 71.80 | pass |
| u_link_io.link_clk_raw | 245.76 | 505.56 | 376.51 | pass |

Logic cells 60,066 of 83,640, flip-flops 44,638 (P5: 59,966 and 44,514). Every crossing passes
its bound (worst clk_dp to clk_dac 7.04 ns against 8.14, clk_ctl to clk_ts 6.60 against 8.14,
clk_ts to clk_dp 2.50 against 4.07); timed nets `dp_toggle` 1.73 ns and `dac_toggle` 1.83 ns,
DAC edge clock stop 1.90 ns (bounds 4.07).

| Clock | Delay (ns) | Required (ns) | Path |
|---|---|---|---|
| clk_dp | 14.97 | 12.21 | `filterbank_rst` to the frame assembler's `bin_present` |
| clk_link | 11.68 | 8.14 | a lane aligner's `offset_later` loop (lane 16) |
| clk_ts | 6.35 | 4.07 | the top-level arming loop, `link_open_ts` through `link_seen_up` and back, spread over 17 rows of the timebase box |
| clk_dac | 8.78 | 8.14 | the DAC FIFO's read phase to `rd_dac` |

## What changed

`dp_start` is no longer the worst clk_dp path. Its route now ends at the copies: the shared
reset gate `u_timebase.dp_start_early_LUT4_C`, which the floorplan keeps in the timebase box,
reaches them in the routed delays below, so the hand-over takes about 8.5 ns of the 12.21 ns
period with clock-to-q and the LUT.

| Copy | `dp_start_control` | `dp_start_fifo` | `dp_start_gain` | `dp_start_output` | `dp_start_filterbank` | `dp_start_ramp` |
|---|---|---|---|---|---|---|
| Route from the gate (ns) | 7.36 | 6.90 | 6.51 | 4.90 | 4.44 | 2.63 | The timebase's own
arithmetic is off clk_ts; the clk_ts worst path is the arming logic of the top level, which
run P4 also reported (5.58 ns).

Every failing clock is slower than in run P5, each through a path that this change did not
touch: the filterbank reset (563 loads on the fabric), the lane aligner loop, the arming loop
and the DAC FIFO read. The copies were placed freely. `dp_start_control` drives the slot FIFO's
read logic through `dp_control`'s read decision (nets of 5.1 to 8.0 ns), and the timebase box
now also holds the clk_dp part of the timebase (407 flip-flops), which may have spread the
arming loop.

## Not checked

- Seeds other than 1.
- Hold (not analysed by nextpnr-ecp5 0.11).
- A floorplan with places for the copies (`dp_start_fifo`, `dp_start_control`,
  `dp_start_gain`, `dp_start_filterbank`, `dp_start_ramp`, `dp_start_output`).
