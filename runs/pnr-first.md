# First place and route of the whole image

The whole image at commit b07995e was synthesized and then placed and routed on the LFE5U-85F-7
in CABGA554 with the real pin plan and every clock constrained. It was placed, but it did not
route: router2 stopped converging at about 24,000 overused wires. This record keeps the
placement figures, the routing progress, and the changes the next run must make. Tools: Yosys
0.69+post, nextpnr-ecp5 0.11.1.

```
python3 flow/build.py synth                     # 546 s
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/ifagg.json \
    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --seed 1 --timing-allow-fail \
    --placer static --router router2 --threads 6          # run A
    --placer heap --router router2 --threads 4            # run B
    --placer heap --placer-heap-beta 0.6 --router router2 --threads 4 --seed 2   # run C
    --placer static --no-route --write placed.json        # placement of A, for the picture
python3 scripts/pnr_report.py <folder>; python3 scripts/placement_png.py placed.json pnr-first.png
```

`--timing-allow-fail` was used so that the runs would report figures; it is not a release
setting. At that commit `constraints/clocks.lpf` still named the monitor clock `link_clk_raw`,
which nextpnr ignored with a warning (it derived the same 245.76 MHz); the name is corrected
since.

## Utilization

| Resource | Used | Available | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 64,262 | 83,640 | 77% |
| of which LUT4 and carry (CCU2C counts two) | 31,064 + 2 x 11,793 | | |
| Flip-flops | 47,878 | 83,640 | 57% |
| LUT RAM (TRELLIS_RAMW) | 800 | 10,455 | 8% |
| EBR (DP16KD and PDPW16KD) | 118 | 208 | 57% |
| Multipliers (MULT18X18D) | 114 | 156 | 73% |
| I/O logic (IDDRX2F, ODDRX2F with DELAYF) | 37 | 224 | |

Multipliers by DSP row in the placement of run A (no region constraints were given, so the
placer chose; capacity 52 per row):

| Tile row | Multipliers |
|---|---|
| 10 | 24 |
| 34 | 49 |
| 58 | 41 |

Cells by unit, from the placement: filterbank 24,612, stage 1 16,429, stage 2 16,328, output
chain 11,977, slot gain 11,602, top level 8,211 (configuration tables and their 52-way muxes,
statistics), link receiver 6,154, registers 3,993, pulse builder 3,623, commit control 2,916,
capture 2,379.

## Clocks after placement

Routing did not finish, so these are the placer's estimates, not routed figures, and there is
no list of the ten worst routed paths. nextpnr-ecp5 0.11 has no hold analysis.

| Clock | Constraint (MHz) | Run A, static placer | Run B, HeAP placer |
|---|---|---|---|
| clk_ts | 245.76 | 120.92 | 128.63 |
| clk_link | 122.88 | 72.47 | 102.50 |
| clk_dac | 122.88 | 84.71 | 93.68 |
| clk_dp | 81.92 | 45.27 | 56.03 |
| clk_ctl | 61.44 | 36.50 | 38.92 |
| link_clk_raw | 245.76 | 725.69 | 914.08 |

## Routing

Overused wires after each router2 iteration (about 3 minutes each with 6 threads):

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 10 | 12 | 14 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Run A | 94,393 | 63,127 | 45,388 | 35,381 | 29,149 | 26,243 | 24,517 | 24,131 | 25,124 | 28,213 | 32,051 |
| Run B | 102,853 | 74,375 | 59,318 | 51,080 | 47,805 | | | | | | |

Run A turned back up after iteration 8. Placement took 612 s (A) and 906 s (B). Run C had only
started routing when this record was written. An earlier router1 attempt on a netlist of the
same size was stopped after 40 minutes with 223,000 overused arcs.

## Cause

The picture (`pnr-first.png`, key in `pnr-first.txt`) shows every large unit spread over a
third to a half of the die: the filterbank across the whole upper half, both cancellation
stages across the middle, the output chain along the bottom right. At 77% of the logic cells
and with no regions, the placer interleaves units, nets between a unit's pipeline stages
become long, and the router cannot resolve the local demand. The clock estimates show the same
thing: every unit closed alone at 110 MHz or better, and none of them does here.

## What the next run must change

1. Region constraints per unit by DSP column, as the floorplan plans, so each unit stays
   compact next to its multipliers, with the link receiver and slot gain next to bank 6 and
   stage 2 and the output chain next to the DAC banks.
2. Fewer logic cells. The three halfband copies take about 4,200 LUTs and 4,700 flip-flops
   each; the output interpolator's copy fits on 39 of the 42 spare multipliers. The top-level
   configuration tables (flip-flops with 52-way muxes, about 8,000 cells with the registers and
   commit control) belong in LUT RAM or EBR. The frame assembler alone takes 5,472 LUTs.
3. Then a router2 run per seed with the HeAP placer, which gave the better estimates here, and
   the routed report from `scripts/pnr_report.py` with the crossing bounds.
