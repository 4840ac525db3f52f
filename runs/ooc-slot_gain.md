# OOC slot gain

`slot_gain` (three gain units, power detectors, gain controller and feedback, clk_dp) was placed
and routed alone against the 110 MHz target. Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1.

```
bash flow/ooc/slot_gain.sh                 # yosys slot_gain.ys, nextpnr --freq 110, seed 1
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq 110 --seed N --json build/gain/ooc/slot_gain.json     # seeds 2 to 4
```

All runs used `--85k --package CABGA554 --speed 7 --out-of-context --placer static`. Outputs are
in `build/gain/ooc/`.

## Results

| Seed | Fmax | LUT4 before packing (logic + carry + RAM + RAMW) | Slice LUTs after packing | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 118.30 MHz | 6,318 (3,978 + 1,692 + 432 + 216) | 6,640 | 4,640 | 12 | 12 |
| 2 | 128.65 MHz | same netlist | | | | |
| 3 | 129.10 MHz | same netlist | | | | |
| 4 | 130.34 MHz | same netlist | | | | |

```
Info:     Total LUT4s:      6318/83640     7%
Info:         logic LUTs:   3978/83640     4%
Info:         carry LUTs:   1692/83640     2%
Info:           RAM LUTs:    432/10455     4%
Info:          RAMW LUTs:    216/20910     1%
Info: 	              DP16KD:      12/    208     5%
Info: 	          MULT18X18D:      12/    156     7%
Info: Max frequency for clock 'clk': 118.30 MHz (PASS at 110.00 MHz)
Info: 1.29 ns logic, 7.16 ns routing
```

`stat` after `synth_ecp5` shows exactly 12 MULT18X18D (two per lane, the gain products) and 12
DP16KD (per lane one square table and one block memory). The squares, the sums, the divider and
the square root are in LUTs and carry chains. The worst path of seed 1 runs inside the feedback,
from the over-budget flag through the backoff set logic, and is mostly routing. The
architecture's estimate for the three units is 6,600 LUTs and 12 EBR, so the LUT4 count before
packing is 4% inside it and the count after packing is at it.

## Cause and fix

The first complete version, with squarers built from partial products and all sums in EBR per
sample, came to 9,382 LUT4 in synthesis (6,244 logic and 1,569 carry cells), 42% over the
estimate, and was not placed. Squaring through a table in block RAM and keeping the short sums in
distributed RAM brought it to 7,891 slice LUTs, but it closed at only 76.63 MHz. The read port of
an unregistered DP16KD takes 5.05 ns from the clock, and its data went straight into a lane
multiplexer and an adder. Registering every block RAM output in the fabric first, moving the
controller's loop index out of the multiply step, and registering the lookup address, the scan
load and the controller's results gave 94 to 116 MHz over the next runs.

A change of the contract (blocks of `1024 BL` periods and the backoff hold at an update) added a
multiply by `BL` and the hold comparison to the controller and took the count to 7,308 LUT4.
Writing the finished short sums to the block memory at the end of each window let the block sums
be updated by one shared scan instead of six per-lane adders and comparators, which brought it
to 6,530 LUT4. Declaring the block memories free of read-during-write collisions
(`no_rw_check`, checked every cycle in the testbench) removed the collision logic that Yosys had
added around them, 6,278 LUT4. The last misses at 105 to 111 MHz came from long routes into the
period logic, and were cured by registering the controller's busy flag, the dropped-update
strobe, the feedback's ready flag, the read data multiplexer and the comparator of the divider.

Fmax below is the routed figure of seed 1. The LUT4 count before packing was not recorded for the
first two runs.

| Run | LUT4 before packing | Slice LUTs | Fmax | Worst path |
|---|---|---|---|---|
| table squares, sums in LUT RAM | | 7,891 | 76.63 MHz | EBR read into lane mux and adder |
| EBR outputs registered | | 7,438 | 93.94 MHz | controller bit index into the square step |
| gain path and controller registered | 6,817 | 7,454 | 116.01 MHz | feedback window count into the backoff set |
| new contract, hold rule | 7,308 | 7,674 | 122.84 MHz | controller saturation flag into the clamp |
| shared window scan | 6,530 | 6,852 | 107.81 MHz | read data mux into the hot comparison |
| no collision logic | 6,278 | 6,600 | 108.53 MHz | feedback ready flag into the backoff set |
| final | 6,318 | 6,640 | 118.30 MHz | feedback over flag into the backoff set |
| one driver per scan flag, side-by-side read-back, muted slots (commit 79b28fa, seed 1) | | 6,659 | 129.80 MHz | |

## Not checked

Hold timing is not reported separately by nextpnr-ecp5 out of context. The unit has not been
placed inside the full image or in its DSP row region, so routes to the slot FIFO, the
filterbank and the registers are not part of these figures.
