# Place and route, fourteenth record

Runs of the whole image for release 2.2. Tools, device, options and scripts are those of the
thirteenth record: `make release` on a clean clone of the commit with an empty build folder
(seeds 1 to 4 side by side), reports read with `scripts/pnr_report.py` and
`scripts/timing_paths.py --early-hold`, router2's figures from each `nextpnr.log`.
`constraints/` and `flow/floorplan.py` are those of release 2.1.

## Run U41 (commit fe8fc43)

Both cancellation stages detect with the four-pair interpolator instead of their copies of the
output halfband, and their latency drops from 60 to 55 clk_dp cycles. Nothing else in the RTL
changed. Synthesis gives 52,548 logic cells and 36,618 flip-flops after packing, against 59,809
and 44,210 for run U39 (netlist MD5 1df8ac97…). The floorplan boxes of the stages were not
resized, so each now holds about half the logic it was drawn for.

| Seed | clk_dp (81.92) | clk_link (122.88) | clk_dac (122.88) | clk_ctl (61.44) | clk_ts (245.76) | Least hold | router2 iterations |
|---|---|---|---|---|---|---|---|
| 1 | 86.80 | 133.99 | 148.94 | 76.90 | 321.65 | 0.24 (0.23) ns | 74 |
| 2 | 85.62 | 131.80 | 166.22 | 79.03 | 288.18 | 0.46 (0.39) ns | 52 |
| 3 | 83.91 | 145.86 | 168.63 | 78.30 | 294.12 | 0.44 (0.39) ns | 50 |
| 4 | 84.22 | 138.10 | 172.80 | 76.77 | 264.06 | 0.24 (0.23) ns | 35 |

Every seed meets every clock with hold. `timing_paths.py --early-hold` finds 0 problems on each
seed, with every crossing within its bound (least margins 1.84 to 2.41 ns on the clk_dp
crossings). The hold figure in brackets takes the least routed delays of the SDF on the early
path. `make release` reports "Committed seed 1: pass. Other seeds passing: 2, 3, 4. Release
rule: met."

Against run U39 (87.10, 88.05, 84.51 and 83.42 MHz on clk_dp, 128.97, 139.78, 127.21 and
125.52 MHz on clk_link) the clk_dp limits moved within about 1 MHz either way, and clk_link
gained on every seed but seed 2. The least margin is seed 3's 0.29 ns on clk_dp, against
seed 4's 0.22 ns in U39. Router2 took 35 to 74 iterations against 51 to 72. Seed 3's clk_dp
limit runs from a peak position register of stage 2 into its generator allocation, with 1.50 ns
on the first route. The other seeds end in the output chain's ramp (seed 1), the gain
controller's fetch request into a gain lane (seed 2) and the IFFT's first-beat flag into a bank
RAM (seed 4). The smaller stages freed logic but did not lift the clk_dp limits.

The placement of seed 1 is in `pnr-fourteenth-u41s1.png` (report excerpt beside it).

## Not checked

The stage boxes of the floorplan were not shrunk to the new logic, and no run tried it. Seeds
other than 1 to 4 were not run.
