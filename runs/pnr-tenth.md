# Place and route, tenth record

Runs of the whole image after release 1.0 (commit 30ef51b). Tools, device, options and scripts
are those of the ninth record: `python3 flow/build.py release` on a clean clone of the commit
(seeds 1 to 4 side by side), extra seeds with `flow/build.py pnr --seed N` on a second clone of
the same commit, reports read with `scripts/pnr_report.py` and `scripts/timing_paths.py`.

## Run U26 (commit 8a7bfe8)

Commit 8a7bfe8 differs from 30ef51b in comments and in one gate: the receiver's loss toggle
holds while the link is in reset (four-state record). Synthesis took 473 s.

| Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | did not converge: 4,969 overused wires at iteration 351 | | | | | | |
| 2 | 101 iterations | 270.49 | 130.99 | 140.98 | 86.15 | 72.62 | met, 0.44 ns |
| 3 | 136 iterations | 311.62 | 129.00 | 142.65 | **79.37** | 74.48 | met, 0.24 ns |
| 4 | 118 iterations | 259.81 | 128.01 | 160.80 | **74.85** | 73.04 | met, 0.44 ns |

The release rule is not met: the committed seed did not route. Seed 2 met every clock with hold,
every crossing and timed net within its bound, and `pnr_report.py` found 0 problems. On seeds 3
and 4 clk_dp failed in the gain controller alone (`timing_paths.py --list`):

```
seed 3  -0.392  u_slot_gain.controller.wanted     from u_slot_gain.controller.slot[1]
seed 3  -0.006  u_slot_gain.controller.low[16]    from u_slot_gain.controller.count[3]
seed 4  -1.15   u_slot_gain.controller.remainder[30]  from u_slot_gain.controller.state[3]
        1.50 ns logic, 11.86 ns routing, one route of 6.50 ns from (5,57) to (5,61)
```

Seed 4's path has five LUT levels, which fit the period with ordinary routes. The 6.50 ns route
is a detour around the crowded left edge, where the slot gain's controller sits. The same gate
change that left seed 2 passing therefore moved the committed seed from 84.28 MHz (U24b) to no
route at all, which shows how little margin the image has. Placement of seed 1 before routing:
`pnr-tenth-u26s1.png`, key in `pnr-tenth-u26s1.txt`.

## Run U27 (commit c493712)

Commit c493712 adds to 8a7bfe8 the fixes of design review rows 36 and 26: the slot gain takes a
manual commit at once while its words are stopped, and the timebase keeps its schedule through
a DAC reset after the `dp_start` hand-over and closes the ramp while the read side waits.
Synthesis gave the same netlist on both clones. Seeds 5 and 6 ran on the second clone.

| Seed | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold |
|---|---|---|---|---|---|---|---|
| 1 | diverged: 33,117 overused wires at iteration 213, stopped | | | | | | |
| 2 | 114 iterations | 310.37 | **120.25** | 133.39 | **77.81** | 70.26 | met |
| 3 | diverged: 28,424 overused wires at iteration 101, stopped | | | | | | |
| 4 | 72 iterations | 300.66 | **122.85** | 161.34 | **80.77** | 71.05 | met |
| 5 | diverged: 29,246 overused wires at iteration 79, stopped | | | | | | |
| 6 | 104 iterations | 285.06 | 128.73 | 141.32 | **80.44** | 68.61 | met |

No seed met every clock. Hold is the absence of nextpnr's hold violation line. The runs that
diverged were stopped before the 350-iteration limit of `flow/build.py`, with their overuse far
above its lowest value (seed 1 had 47 overused wires at iteration 99, seed 3 2,245 at 73). The worst clk_dp endpoints (`timing_paths.py --list`)
lie in different units on each seed:

```
seed 2  -0.645  g_stage[0] generator 0: c_a2[10] to its multiplier, a 6.39 ns route from (87,61) to (88,34)
seed 2  -0.471  u_dp_control to u_slot_gain
seed 4  -0.174  u_filterbank.u_assembler.bin_winner[0] from lane_bin[4], 3.68 ns route in the lane select
```

Placement of seed 1 before routing: `pnr-tenth-u27s1.png`, key in `pnr-tenth-u27s1.txt`.

## What followed

Neither candidate meets the release rule, and the failures move between units and seeds with
changes of a few cells, so no single path explains them. The RTL of the four fixes was taken
back, and the image is again that of release 1.0: synthesis of the commit that takes them back
gives the netlist of 30ef51b byte for byte (MD5 c3b770a019fcfbf7e433da16874581a2), so the
release runs U24b and U25 of the ninth record stand for it. The fixes stay in the history
(8a7bfe8, 2b7ac4d, 27fb597 and c493712) and need a release target of their own, most likely
after the left edge of the die has been relieved.
