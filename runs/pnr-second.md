# Second place and route of the whole image

The image at commit fa3617d (RTL; the netlist was synthesized from it) was placed with unit
regions on the LFE5U-85F-7 in CABGA554, with the real pin plan and every clock constrained, and
routed with router2. It came within 167 overused wires of a complete route and then diverged,
and no other seed or region variant came closer, so there is again no routed image, no routed Fmax and no list of routed paths. This record keeps
what changed since the first attempt, what each run reached, and what the next run must change.
Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1.

```
python3 flow/build.py synth                                   # 576 s
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/ifagg.json \
    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --timing-allow-fail \
    --placer static --pre-place flow/floorplan.py --router router2 --threads 3 --seed 1   # run F1
python3 scripts/placement_png.py placed.json pnr-second.png   # placement of run F5, see below
```

## Changes since the first attempt

| Change | Effect after synth_ecp5 |
|---|---|
| Per-slot tables in LUT RAM, no 52-way read multiplexers | LUT4 31,394 to 25,365, flip-flops 47,906 to 43,814 |
| Capture buffer in 8192 x 2 block RAM slices | capture LUT4 2,050 to 256, block RAM 48 to 54 |
| clk_dp and clk_ctl resets on primary clock lines (DCCA) | 9,064 and 3,738 LSR loads off the fabric routing |
| Unit regions (`flow/floorplan.py`) | bands of columns from the link pins to the DAC pins |

The netlist placed here uses 59,628 of 83,640 logic cells (71%, 77% before), 43,884
flip-flops (52%), 1,028 LUT RAM write ports, 124 block RAMs, 114 multipliers and 8 of 56 DCCA.

A router2 run of the first attempt's netlist with a congestion report (same day, HeAP placer,
stopped after three iterations) named as its heaviest nets the register address bits, the
multiplexer selects of the target and builder tables, the 2,011-load commit enable and the
capture read multiplexer. None of them is left.

## Runs

Every run used `--timing-allow-fail` so that it would report figures; that is not a release
setting. Runs marked "stopped" were ended by hand when they had diverged or fell far behind.

| Run | Netlist | Placer and regions | Seed | Overused wires at router2 iteration 4, 8 | Best | End |
|---|---|---|---|---|---|---|
| R3 | 98b5fa6 (before the tables) | static, none | 1 | 41,613, not reached | | stopped at iteration 5 |
| F2 | fa3617d | static, none | 1 | 28,269, 16,398 | | stopped at iteration 9 |
| F1 | fa3617d | static, regions | 1 | 19,784, 6,301 | 167 at iteration 46 | rose to 3,118 by iteration 86, stopped |
| F5 | fa3617d | static, regions | 3 | 20,441, 6,699 | 502 at iteration 30 | rose to 809 by iteration 48, stopped |
| F6 | F1's placement | `--router2-alt-weights` | 1 | 22,831, 13,537 | 5,689 at iteration 27 | stopped |
| F7, F8 | fa3617d | static, filterbank box kept free of other cells | 1, 2 | | | strict legalisation unfinished after 25 min, stopped |
| F9 | fa3617d | static, regions with less overlap | 1 | 19,182, 6,157 | 1,154 at iteration 27 | rose to 2,795 by iteration 40, stopped |
| F10 | fa3617d | static, regions with less overlap | 3 | 20,184, 7,035 | 2,824 at iteration 19 | stopped while still falling, about 3 minutes per iteration |
| F11 | fa3617d | static, regions with less overlap | 2 | 20,370, 7,866 | 6,736 at iteration 9 | stopped while still falling |

In runs F9 to F11 the slot gain region ends at column 35 instead of 45 and stage 1 starts at
column 66 instead of 50, so the filterbank's middle is shared only with the unconstrained
cells. That did not help: F9 turned back at 1,154 overused wires, and F10 and F11 had more
overused wires than F1 at every iteration they reached. The committed `flow/floorplan.py` is
the one of runs F1 and F5.

Runs with the HeAP placer (R1, R2b, F4) placed more slowly, 15 to 45 minutes with regions, and
gave worse clock estimates (clk_dp 43 to 51 MHz); none was routed further.

In runs F1 and F5 router2 took about 7 s per iteration once fewer than 1,000 wires were
overused, and the count then moved between 170 and 3,100 without settling. The last
congestion map of F1 (iteration 66) puts all 268 overused tiles in columns 41 to 68 and rows
35 to 58, where the filterbank's IFFT second stage, its stream reorder and the polyphase
products meet the edges of the slot gain and stage 1 regions. The ten heaviest nets there are
all inside `u_filterbank`.

## Clocks after placement

These are the placer's estimates, not routed figures.

| Clock | Constraint (MHz) | F1 | F5 | F9 | F10 | F11 |
|---|---|---|---|---|---|---|
| clk_ts | 245.76 | 173.61 | 150.76 | 184.47 | 173.46 | 212.27 |
| clk_link | 122.88 | 95.08 | 121.20 | 116.13 | 99.65 | 108.17 |
| clk_dac | 122.88 | 126.58 | 128.97 | 115.53 | 126.41 | 118.44 |
| clk_dp | 81.92 | 54.11 | 57.25 | 50.79 | 48.86 | 57.19 |
| clk_ctl | 61.44 | 61.26 | 64.63 | 64.46 | 57.37 | 64.14 |
| u_link_io.link_clk_raw | 245.76 | 725.69 | 914.08 | 914.08 | 914.08 | 809.06 |

The timebase box lifted clk_ts from 110 to 135 MHz (no regions) to 151 to 212 MHz. clk_dp
stays between 49 and 57 MHz in every run, two thirds of its clock, although every clk_dp
unit reached 110 MHz or better alone; the paths that hold it back are not known, because
nextpnr-ecp5 0.11 prints critical paths only after a complete route. nextpnr-ecp5 0.11 has no
hold analysis.

## Multipliers by DSP row and unit

From the placement of run F5 (`pnr-second.png`, key in `pnr-second.txt`; placed again with
`--no-route --write`, which gives the same placement and the same estimates as F5).

| Unit | Row 10 | Row 34 | Row 58 | Total |
|---|---|---|---|---|
| filterbank | 19 | 28 | 23 | 70 |
| slot gain | 9 | 3 | 0 | 12 |
| stage 1 | 1 | 8 | 3 | 12 |
| stage 2 | 0 | 2 | 10 | 12 |
| output chain | 0 | 0 | 6 | 6 |
| pulse builder | 0 | 0 | 2 | 2 |
| all (52 per row) | 29 | 41 | 44 | 114 |

## What the next run must change

1. The filterbank's middle must be less dense. Either keep the other units' regions off its
   columns (run F7's box did this but the strict legaliser did not finish, so the box needs the
   carry chains of every unit kept whole inside or outside it), or reduce the wiring of the
   IFFT's second stage and the stream reorder, which the congestion map names.
2. The clk_dp paths that hold the estimate near 55 MHz must be found. A run that routes prints
   them; until then the long inter-unit nets are the suspects (the energy reports from stage 2
   back to the slot gain feedback, the pulse builder's writes to both stages, the commit
   control's enables and bins to the filterbank and the slot gain), and each can take a
   register on the way.
3. The output halfband cannot move onto the spare multipliers as the first record proposed:
   its symmetric pair sums are 19 bits wide, one more than a MULT18X18D port.
