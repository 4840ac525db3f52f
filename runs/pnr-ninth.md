# Place and route, ninth record

Runs of the whole image after the clk_dp limits of run U20 were cut at their cause. Tools,
device, options and scripts are those of the eighth record: `python3 flow/build.py release` on a
clean clone of the commit (seeds 1 to 4 side by side), and seeds 5 to 8 with `flow/build.py pnr
--seed N --heatmap` on a second clone of the same commit. Reports are read with
`scripts/pnr_report.py`, congestion with `scripts/congestion_map.py`.

## Run U21 (commit 27a335d)

Commit 27a335d takes each limit of run U20 at its cause:

| U20 limit | Change |
|---|---|
| frame assembler read address into its 48 memories (seeds 4 and 8, routes of 8.5 to 9.1 ns) | a kept read address register beside each lane's memory of each bank |
| stage 2 threshold choice into the peak search (seeds 2 and 5) | the choice registered beside `start_p` and `swap_p` |
| gain controller state decode into the divisor (seeds 1 and 2) | one-hot state register |
| gain controller clamp (seed 6, a 7.39 ns route from the limits) | compares registered with their limits in a cycle of their own |
| settings' margin into the controller's dividend (seed 6, -1.20 ns) | the shift `8 - margin` registered |
| gain table write data into the farthest unit (seed 4, a 9.28 ns route) | each unit registers the write once more beside its tables |

Synthesis was taken from the working tree of the commit (same content). Router2 diverged on
every seed. Overuse fell to 240 to 760 wires by iteration 40 and then rose again, to 2,000 to
3,500 overused wires by iterations 54 to 101, when the eight runs were stopped:

```
seed 2  iter=20 overused=649   iter=30 overused=455   iter=40 overused=494   iter=50 overused=981   iter=60 overused=1824
seed 5  iteration 67: overuse 6607
  region link               columns   2- 30 rows 30-93:    5949
  region gain               columns   2- 45 rows  2-66:    6211
  region filterbank         columns  20- 85 rows  2-93:     626
  8x8 blocks with the most overuse: (0,48) 701, (8,48) 688, (8,40) 686, (0,40) 572, (0,56) 551
```

The overuse lay along the left edge, in columns 0 to 24, rows 24 to 72, where the slot gain's
controller, its first two units and part of the frame assembler sit. The one-hot controller
took 2,080 cells against 1,714 in run U20 (seed 5 placement dump), 366 more, and 1,343 of its
LUTs lay in columns 0 to 24, rows 30 to 66, against 1,113 before. The image as a whole grew by
34 LUTs and 327 flip-flops. Synthesis had warned that recoding the controller's state might
give a larger circuit. Commit 06b0d33 takes the one-hot encoding back and keeps the other
changes. Placement of seed 1 before routing: `pnr-ninth-u21s1.png`, key in
`pnr-ninth-u21s1.txt`.

Out of context at 27a335d (`flow/ooc/*.sh`, seeds 1 and 2, after routing): slot gain 140.23 and
126.36 MHz, cancellation stage 124.75 and 120.12 MHz, pulse builder 130.12 and 139.98 MHz, all
against 110 MHz. The filterbank reached 111.81 MHz on seed 1 and 90.77 MHz on seed 2, where the
placement without a floorplan put polyphase 1's third multiplier at column 17 and its adder at
columns 59 to 81 (a 3.99 ns route from the product, then 2.05 and 1.54 ns inside the adder).
