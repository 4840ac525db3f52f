# Seventh place and route of the whole image: the link corner's congestion

Runs of the release target follow the sixth record. Each is `python3 flow/build.py release` on a
fresh clone of the commit named (seeds 1 to 4 side by side, 3 threads each), read with
`scripts/pnr_report.py`; extra seeds are `flow/build.py pnr --seed N` on another clone of the same
commit. Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1, static placer, router2. A run that router2
does not bring to zero overused wires by iteration 350 is stopped by `flow/build.py` and counts
as not routed; runs stopped by hand earlier are marked so.

## Run H1: where router2 diverges (netlist of commit e3307b5)

Commit bb984b6 differs from e3307b5 only in a simulation assertion, so its netlist is the one
whose four release seeds diverged in run U10. H1 placed and routed seeds 1 and 2 of it with
`--heatmap` (router2's overuse per tile after each iteration), and a third placement of seed 1
wrote every placed cell and net box before routing (`flow/placement_dump.py`). Both seeds
diverged as in U10 and were stopped at iterations 73 and 66. From `scripts/congestion_map.py`:

| Seed | Least overuse (iteration) | Last overuse (iteration) | Share in the link region at the least | 8x8 tile blocks with the most overuse at the least |
|---|---|---|---|---|
| 1 | 905 (33) | 9,508 (73) | 865 of 905 | (8, 80), (16, 80), (16, 88), (8, 88), (16, 72) |
| 2 | 1,266 (36) | 12,567 (66) | 1,204 of 1,266 | (16, 80), (24, 72), (8, 80), (16, 88), (16, 72) |

Every tile block with overuse lies in columns 8 to 31, rows 64 to 95: the corner of the link
pins. Stage 1, stage 2, the output chain and the DAC side had no overused wire at the least
overuse and none at the end. The wire types with the most overuse are the length-2 and
length-6 wires (H02, V02, V06, H06). The placement dump of seed 1 (`scripts/box_load.py`,
columns 8 to 31, rows 64 to 95) shows what shared that corner:

```
cells in columns 8-31, rows 64-95, by unit:
  u_link_rx.u_hold                   2364  DP16KD 2, TRELLIS_COMB 1149, TRELLIS_FF 1211, TRELLIS_RAMW 2
  u_slot_fifo                        1065  DP16KD 4, TRELLIS_COMB 689, TRELLIS_FF 308, TRELLIS_RAMW 64
  u_link_rx                           582  TRELLIS_COMB 150, TRELLIS_FF 432
  u_slot_gain.g_unit[1]               541  DP16KD 4, TRELLIS_COMB 240, TRELLIS_FF 296, TRELLIS_RAMW 1
  u_readback                          472  TRELLIS_COMB 318, TRELLIS_FF 154
  u_regs                              465  TRELLIS_COMB 240, TRELLIS_FF 208, TRELLIS_RAMW 17
  top level                           455  TRELLIS_COMB 311, TRELLIS_FF 144
  u_link_io                           435  TRELLIS_COMB 328, TRELLIS_FF 107
half-perimeter of the nets inside the box, by driver unit:
  u_link_rx.u_hold                   11906
  u_link_rx                           4431
```

The frame hold's sample selection (144 multiplexers of 10 inputs over 480 held bits) needs
the most routing per tile of any unit, and it shared the corner with the slot FIFO's flag RAM
(the FIFO is 512 words deep, so its six flag bits took 64 LUT RAM blocks and a 32-way read
multiplexer), the slot gain's second unit (its block RAMs sat in row 70, columns 4 to 22) and
the registers and read-back, which had no region.

## Run U12 (commit 82f18e8)

U12 adds the slot FIFO's own copy of the link reset (run U11 seed 5's clk_link path) to the
netlist of U10. Synthesis 418 s. Legalisation moved the wirelength by 91,100, 95,800, 84,400 and
90,800 on seeds 1 to 4. Seeds 1, 2 and 4 diverged (least overuse 573, 375 and 105 wires at
iterations 30, 33 and 55, then rising to 7,500, 8,000 and 7,800 at iterations 70, 87 and 117,
where they were stopped by hand). Seed 3 routed in 99 iterations (router2 594 s, place and route
1,860 s) and met every clock:

| Clock | Constraint (MHz) | Seed 3 |
|---|---|---|
| clk_ts | 245.76 | 294.46 |
| clk_link | 122.88 | 124.83 |
| clk_dac | 122.88 | 137.76 |
| clk_dp | 81.92 | 82.26 |
| clk_ctl | 61.44 | 75.59 |
| link edge clock | 245.76 | 436.30 |

Hold: no violation, least hold slack 0.44 ns over 97,760 pairs. Every crossing and timed net
within its bound; no failing endpoint in any clock (`scripts/timing_paths.py` through
`pnr_report.py`, which agreed with nextpnr's Fmax on every clock). Utilization: 60,389 LUTs,
44,678 flip-flops, 1,028 LUT RAM write ports, 124 of 208 EBR, 114 of 156 multipliers (42, 35
and 37 in DSP rows 10, 34 and 58). The release rule is not met: the committed seed did not
route. Placement: `pnr-seventh-u12s3.png`, key in `pnr-seventh-u12s3.txt`.

The two least slacks:

```
clk_dp   0.05 ns  u_pulse_builder.wr_addr -> decode shared by both stages near column 123
                  -> g_stage[0] generator 0 sub-bank 2 write enable (12.16 ns, 2.82 + 1.80 ns routes)
clk_link 0.13 ns  u_link_rx.u_hold.pair -> 3.19 ns route -> sample multiplexer -> wr_word
```

Synthesis had merged the two stages' identical decodes of the builder's write address into one,
placed beside stage 2, so stage 1's sub-bank enables were reached across 22 columns.

## Fixes that followed (commit c39ec7e)

- The slot FIFO's flag bits go to a fifth block RAM (link region 8,085 cells to 7,460).
- The slot gain's region ends at row 66, its second unit's block RAMs move from row 70 to row
  46, and the registers, read-back, datapath settings and SPI port get a region of their own in
  columns 32 to 72, rows 50 to 93, so the link corner holds the link receiver and the slot FIFO.
- Each sample position of the frame hold has its own copy of the one-hot pair register.
- Each cancellation stage registers the builder's write on entry in registers of its own.

## Run U13 (commit c39ec7e)

The release target and seeds 5 to 8 of commit c39ec7e stopped after placement, before routing,
on all eight seeds: the placement dump that the build now runs before routing raised a Python
error (nextpnr's iterator over a net's users cannot be iterated again, as a list comprehension
does). So U13 has no routed figures. Its placements show the effect of the corner changes on
the legaliser, whose moves had gone with router2's divergence before:

| Run | Commit | Wirelength added by legalisation, seeds 1 to 4 | Seeds 5 to 8 |
|---|---|---|---|
| U10 | e3307b5 | 94,600, 100,000, 88,300, 95,800 | 83,400, 85,800 (seeds 5, 6) |
| U12 | 82f18e8 | 91,100, 95,800, 84,400, 90,800 | |
| U13 | c39ec7e | 83,000, 73,600, 74,700, 78,100 | 77,100, 75,700, 72,900, 75,300 |

Commit e546cfb iterates in a loop, and a CI check (`flow/dump_check.sh`) now places a small
case with the dump and reads it back; the check fails on the script of c39ec7e.

## Run U14 (commit e546cfb)

The netlist of c39ec7e with the placement dump fixed. Release target on a clean clone (seeds 1
to 4) and seeds 5 to 8 on another clone of the same commit, all with the same legalisation
moves as U13. Half of the seeds routed, against one of four in U12, but no routed seed met
every clock:

| Seed | Legalisation move | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|---|---|
| constraint | | | 245.76 | 122.88 | 122.88 | 81.92 | 61.44 |
| 1 | 83,000 | least 334 overused at iteration 50, 6,608 at 89, stopped | | | | | |
| 2 | 73,600 | routed, 84 iterations, 571 s | 295.68 | **103.92** | 147.49 | 82.92 | 78.20 |
| 3 | 74,700 | routed, 79 iterations, 550 s | 256.02 | **120.03** | **118.64** | **77.21** | 71.78 |
| 4 | 78,100 | least 142 at 48, 3,821 at 113, stopped | | | | | |
| 5 | 77,100 | least 350 at 40, 8,245 at 85, stopped | | | | | |
| 6 | 75,700 | routed, 72 iterations, 623 s | 258.46 | **112.38** | 150.94 | **70.00** | 78.60 |
| 7 | 72,900 | routed, 112 iterations, 834 s | **209.16** | **102.84** | 144.13 | **81.69** | 73.21 |
| 8 | 75,300 | least 9 at 126, 1,697 at 314, stopped | | | | | |

Seeds 1, 4, 5 and 8 were stopped by hand while their overuse rose. nextpnr printed no hold
violation on the routed seeds. On seed 2, `scripts/pnr_report.py` found five failing endpoints,
all clk_link, all from one copy of the frame hold's pair register through an 8.25 ns route
between tiles six rows apart (least hold slack 0.46 ns, every crossing within its bound):

```
clk-to-q   0.46   0.46 (19,72)    u_link_rx.u_hold.g_pair_copy[4].copy_TRELLIS_FF_Q_1.Q
routing    8.25   8.71 (16,78)    u_link_rx.u_hold.pair_sample[41] -> ...wr_word_TRELLIS_FF_Q_98_DI_LUT4_Z_17_D_LUT4_Z_1.D
```

The heatmaps of seed 5 still put the overuse in the link corner (columns 16 to 31, rows 64 to
95), and its placement dump shows the commit control (441 cells) and the slot gain's top level
(410 cells, rows 64 to 66) in the freed tiles. The clk_dp limits of the other seeds were the
pulse builder, spread from column 75 to 123 (seed 3), the capture buffer's write enables across
the block RAM rows (seed 6) and a generator multiplier of stage 2 (seed 7). Placement of seed 2:
`pnr-seventh-u14s2.png`, key in `pnr-seventh-u14s2.txt`.

Commit fd9beaa puts the commit control in the control box and the pulse builder in a box of
its own between the stages (columns 84 to 110, rows 50 to 93).

## Run U15 (commit fd9beaa)

Release target on a clean clone (seeds 1 to 4, synthesis from scratch) and seeds 5 to 8 on
another clone of the same commit. Router2 converged on five of eight seeds, the most of any
netlist so far; the three that did not came down to 11, 97 and 40 overused wires before rising:

| Seed | Legalisation move | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|---|---|
| constraint | | | 245.76 | 122.88 | 122.88 | 81.92 | 61.44 |
| 1 | 75,700 | routed, 84 iterations, 607 s | 270.78 | 129.38 | 144.40 | **77.91** | 70.77 |
| 2 | 72,100 | least 11 at 149, 17,868 at 313, stopped by hand at the end of the session | | | | | |
| 3 | 77,600 | routed, 158 iterations, 898 s | 287.19 | 125.25 | 144.55 | **81.65** | **60.35** |
| 4 | 72,600 | routed, 79 iterations, 657 s | **208.16** | **102.47** | 156.20 | **72.34** | 70.92 |
| 5 | 77,900 | least 97 at 46, 3,780 at 123, stopped | | | | | |
| 6 | 76,500 | routed, 129 iterations, 850 s | 286.86 | 127.44 | 135.52 | **75.06** | 75.49 |
| 7 | 80,200 | routed, 63 iterations, 537 s | 265.32 | **111.73** | 151.17 | **79.25** | 76.85 |
| 8 | 73,800 | least 40 at 155, 1,481 at 263, stopped | | | | | |

nextpnr printed no hold violation on any routed seed. On seed 1, `scripts/pnr_report.py` finds
six failing endpoints, all clk_dp and all in the filterbank's frame assembler (least hold slack
0.24 ns, every crossing and timed net within its bound, no other failing endpoint):

```
posedge clk_dp -> posedge clk_dp, required 12.21 ns (period), slack -0.63 ns
  clk-to-q   0.46   0.46 (52,23)    u_filterbank.u_assembler.select_index_TRELLIS_FF_Q.Q
  routing    2.87   3.33 (37,35)    u_filterbank.u_assembler.select_index[0] -> ...read_lane[0]_..._LUT4_Z.D
  routing    4.46   8.00 (26,60)    ... -> ...read_lane[1]_TRELLIS_FF_Q_17_DI_..._LUT4_Z_1.D
  (four more LUT levels)            ... -> u_filterbank.u_assembler.read_lane[1]_TRELLIS_FF_Q_15.DI
```

The lookup of each bank's winning lane multiplexed the 16 records of the frame buffers on
`select_index` and `select_odd` into six lane flags. The other limits: clk_dp in stage 2's
generator product (seed 3, -0.04 ns), the slot gain controller (seed 4) and the assembler's
winner records (seeds 6 and 7); clk_link in the frame hold's sample selection (seeds 4 and 7);
clk_ctl from the lane delay register to the tap load flags of the top level (seed 3).
Utilization of seed 1: 59,858 LUTs, 44,954 flip-flops, 964 LUT RAM write ports, 125 of 208
EBR, 114 of 156 multipliers (42, 35 and 37 in DSP rows 10, 34 and 58). Placement of seed 1:
`pnr-seventh-u15s1.png`, key in `pnr-seventh-u15s1.txt`. The release rule is not met.

## Run U16 (commit 44cc848)

Release target on a clean clone (seeds 1 to 4) and seeds 5 to 8 on another clone of the same
commit. All four release seeds routed, and clk_dp passed on every routed seed; clk_link failed
on every one:

| Seed | Legalisation move | Router2 | clk_ts | clk_link | clk_dac | clk_dp | clk_ctl |
|---|---|---|---|---|---|---|---|
| constraint | | | 245.76 | 122.88 | 122.88 | 81.92 | 61.44 |
| 1 | 75,700 | routed, 75 iterations, 544 s | 310.85 | **98.86** | 131.61 | 84.22 | 72.22 |
| 2 | 81,600 | routed, 94 iterations, 626 s | 295.95 | **115.01** | 132.17 | 88.12 | 63.11 |
| 3 | 82,800 | routed, 68 iterations, 550 s | 293.69 | **112.50** | **120.22** | 82.32 | 72.37 |
| 4 | 86,900 | routed, 76 iterations, 598 s | 260.35 | **91.55** | 132.80 | 89.14 | 70.18 |
| 5 | 82,200 | least 5 overused at 143, 216 at 248, stopped | | | | | |
| 6 | 81,100 | routed, 66 iterations, 602 s | 267.88 | **120.26** | 157.28 | 83.00 | 69.63 |
| 7 | 80,700 | least 11 at 87, 342 at 300, stopped | | | | | |
| 8 | 86,400 | least 8 at 132, 49 at 214, stopped | | | | | |

Seeds 5, 7 and 8 were stopped by hand at the end of the session. nextpnr printed no hold
violation on the routed seeds; `scripts/pnr_report.py` was not run on this run. The clk_link
limit of every release seed is one long route inside the frame hold's sample selection, three
LUT levels in all:

```
seed 1  routing 8.75 ns  u_link_rx.u_hold.pair_sample[31] (15,74) -> (15,83)   10.11 ns against 8.14
seed 2  routing 6.99 ns  u_link_rx.u_hold.held[365] (16,77) -> (17,81)           8.69 ns
seed 4  routing 9.55 ns  u_link_rx.u_hold.pair_sample[54] (17,71) -> (21,78)    10.92 ns
```

These routes cross four to nine rows of the link corner, where the routing is still the
densest of the die, so the next change has to cut the selection's wiring there (fewer
multiplexer inputs per output, or the selection spread over a wider region), not its logic
depth. Placement of seed 1: `pnr-seventh-u16s1.png`, key in `pnr-seventh-u16s1.txt`.
