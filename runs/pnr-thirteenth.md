# Place and route, thirteenth record

Runs of the whole image towards release 2.1. Tools, device, options and scripts are those of
the twelfth record: `make release` on a clean clone of the commit with an empty build folder
(seeds 1 to 4 side by side), reports read with `scripts/pnr_report.py` and
`scripts/timing_paths.py --early-hold`, router2's figures from each `nextpnr.log`.
`constraints/` and `flow/floorplan.py` are those of release 1.1 in every run here.

## Run U39 (commit 2594f8d)

The netlist takes every structural change of the release against the limits of runs U34 to
U38:

- the gain controller's divider, root, square and hold registers are steered by step flags set
  with the state, and both dividends are shifted into a numerator register a cycle ahead, so no
  state decode or margin shift lies in front of an operand selection (U34 seed 1, U36 seed 3,
  U37 seeds 1 and 4, U38 seed 1)
- the lane aligner's later match from registered compares and the pulse builder's clear from a
  start register inside the unit, the forms of runs U37 and U38 (design review row 53)
- the datapath control loads the filterbank's map from the shadow registers, without the second
  committed copy of the bins
- the frame assembler's bin records are one-hot and shared by both frame buffers
- the host's gain table read ahead of threshold work, the alarm pin and the fault bits of
  ERROR, the DAC FIFO's run check and the timebase's `dp_start` gate

Synthesis gives 59,809 logic cells and 44,210 flip-flops after packing against 60,763 and
44,495 for the candidate of release 2.0 (commit 9cc31ae, the netlist of run U36), so the image
is 954 logic cells and 285 flip-flops smaller (71% of the logic cells). The netlist MD5 is
eab78538ebbc4e90c7d1f4d8a2dea1c4.

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold, least slack |
|---|---|---|---|---|---|---|---|
| 1 | 68 | 333.44 | 128.97 | 156.76 | 87.10 | 75.26 | met, 0.24 ns (0.23 ns with the least delays) |
| 2 | 51 | 273.67 | 139.78 | 134.35 | 88.05 | 74.94 | met, 0.24 ns (0.23 ns) |
| 3 | 61 | 269.54 | 127.21 | 153.63 | 84.51 | 77.51 | met, 0.24 ns (0.23 ns) |
| 4 | 72 | 293.69 | 125.52 | 147.43 | 83.42 | 76.88 | met, 0.24 ns (0.23 ns) |

Targets: clk_ts 245.76, clk_link and clk_dac 122.88, clk_dp 81.92 and clk_ctl 61.44 MHz.
Router2 ended with 0 overused wires on every seed. Every seed met every clock with hold, every
crossing and timed net was within its bound, `timing_paths.py --early-hold` found 0 problems,
and every bitstream packed:

```
Committed seed 1: pass. Other seeds passing: 2, 3, 4. Release rule: met.
```

The least clk_dp slack moved from the gain controller to single paths of other units, none of
which repeats on two seeds:

```
seed 1: clk_dp  0.73 ns  u_filterbank.u_ifft.u_second.b_re[1] -> out_re
        clk_link 0.38 ns u_link_rx.g_lane[7].u_aligner.held -> word_ok
seed 2: clk_dp  0.85 ns  u_output_chain.down -> a
seed 3: clk_dp  0.37 ns  u_slot_gain.power_location -> g_unit[1] lane 0 gain_add
        clk_link 0.28 ns u_link_rx.g_lane[12].u_aligner.later_after -> pos_start
seed 4: clk_dp  0.22 ns  u_filterbank.u_ifft.first_beat -> g_bank[6] memory
        clk_link 0.17 ns u_link_rx.g_lane[12].u_aligner.held -> first_offset
```

The release target of the release (every clock with hold and early hold, and every crossing
within its bound, on the committed seed and at least two of seeds 2 to 4) is met on all four
seeds. The margin is still small: seed 4 keeps 0.22 ns on clk_dp and 0.17 ns on clk_link.
Seed 3's clk_dp limit runs from the read-back's slot location through the gain table's lookup
select into a gain lane, the select that the host-first read order changed. The placement of seed 1 is in
`pnr-thirteenth-u39s1.png`.

## Run U40 (commit 02e156c)

A reading of the release 2.1 changes (design review row 54) found that a commit which has
passed its block end waits through a whole loss. The fix lets `WAIT_APPLY` go back to `BUILD`
when the switch-at-once flag rises, and adds one LUT4 to the datapath control in synthesis
(291 against 290 alone). The netlist is new (MD5 fc17bc067e71a9824b893730bf47a3a8), so every
seed is a new placement.

| Seed | Router2 iterations | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl | Hold |
|---|---|---|---|---|---|---|---|
| 1 | diverged: 173 wires overused at iteration 52, 4,079 at 94, stopped | | | | 76.02 (placer) | | |
| 2 | 73 | 297.97 | 143.31 | 138.31 | **77.26** | 68.53 | met |
| 3 | 87 | 274.12 | 144.70 | 157.33 | 84.94 | 72.63 | met, 0 problems |
| 4 | 63 | 284.17 | 125.17 | 139.18 | 83.80 | 68.26 | met, 0 problems |

The committed seed did not route, so the release rule was missed. Seed 2's limit is a route of
7.69 ns from the capture buffer's trigger logic into one capture RAM's write enable, a unit
that the floorplan leaves free and that the fix does not touch:

```
seed 2: clk_dp -0.74 ns  u_capture.tap_after_dp -> write_enable -> g_lane[2].g_slice[4] WEA
```

Neither limit lies in the changed logic. They show how little room the image has: one LUT4 more
moved the committed seed from 68 router2 iterations to divergence. The fix was taken back in
commit e60e5ed, so the release keeps the netlist of run U39, and `agc_commit_loss_apply` stays
a known miss (design review row 54). The placement of seed 2 is in `pnr-thirteenth-u40s2.png`.
