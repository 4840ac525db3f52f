# OOC filterbank

`filterbank` (frame assembler, 64-point IFFT, reorder buffer and three polyphase units, clk_dp)
was placed and routed alone against the 110 MHz target. Tools: Yosys 0.69+post, nextpnr-ecp5
0.11.1.

```
sh flow/ooc/filterbank.sh                  # read_slang, filterbank.ys, nextpnr --freq 110, seeds 1 and 2
SEEDS="3 4" sh flow/ooc/filterbank.sh      # other seeds, side by side from one synthesis
```

Synthesis takes about 2 minutes and each place and route 10 to 14 minutes. Outputs are in
`build/fb/ooc/`, one folder per seed. The script ends with each seed's clk_dp line and the
cells per unit of the first seed (`scripts/unit_resources.py`), and fails if any seed fails or
leaves no frequency line. Runs before commit c0b3a69 ran one seed per call.

## Results

| Seed | Fmax | LUT4 before packing (logic + carry + RAM + RAMW) | Slice LUTs after packing | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 123.72 MHz | 16,795 (8,717 + 4,694 + 2,256 + 1,128) | 17,689 | 7,278 | 30 | 70 |
| 2 | 115.11 MHz | same netlist | | | | |
| 3 | 114.27 MHz | same netlist | | | | |

```
Info:     Total LUT4s:     16795/83640    20%
Info:         logic LUTs:   8717/83640    10%
Info:         carry LUTs:   4694/83640     5%
Info:           RAM LUTs:   2256/10455    21%
Info:          RAMW LUTs:   1128/20910     5%
Info: 	              DP16KD:      30/    208    14%
Info: 	          MULT18X18D:      70/    156    44%
Info: Max frequency for clock 'clk_dp': 123.72 MHz (PASS at 110.00 MHz)
Info: 2.44 ns logic, 5.64 ns routing
```

`stat` after `synth_ecp5` shows exactly 70 MULT18X18D: 28 in the twiddle stage (four per lane
for lanes 1 to 7) and 14 in each polyphase unit. ROT45 and every other constant product are
adders. The script stops with an error unless the count is 70. Its check was run once on a stat
file edited to 74 and once on an empty one, and failed both times.

The worst path of seed 1 ends in the saturation of the second eight-point transform, that of
seed 2 runs from a polyphase product register into the first adder, and that of seed 3 ends in
the rounding and saturation of a polyphase unit.

Split by unit from a hierarchical synthesis of the same sources, which sums to 16,783 against
16,795 flat (LUT4 counts a carry cell as two, and a distributed RAM of 16 by 4 as six):

| Unit | LUT4 | Of which distributed RAM | DP16KD | MULT18X18D |
|---|---|---|---|---|
| Frame assembler | 5,472 | 2,304 (384 RAMs) | 0 | 0 |
| IFFT corner turn and twiddle | 3,677 | 432 (72 RAMs) | 0 | 28 |
| First and second eight-point transforms | 3,628 | 0 | 0 | 0 |
| Reorder buffer | 1,399 | 648 (108 RAMs) | 0 | 0 |
| Polyphase units (3) | 2,606 | 0 | 30 | 42 |

The architecture gives 7,500 LUTs and 6 EBR to the IFFT and 7,200 LUTs and 24 EBR to the
polyphase filter, and lists no separate frame assembler. The IFFT itself (7,305) and the
polyphase units with the reorder buffer (4,005) are inside their lines, and the 30 DP16KD equal
the two lines together. The frame assembler adds 5,472, so the unit as a whole is 2,095 LUT4
(14%) over the 14,700 of the two lines.

## Cause and fix

The first complete version let Yosys infer the multipliers. It closed at 80.82 MHz: the placer
put MULT18X18D blocks far from their registers, and the worst path was 4.04 ns of routing into
the block, 3.50 ns through it and 4.38 ns out. The multipliers are now instantiated with their
operand and product registers inside the block (`rtl/fb/fb_multiplier.sv`), which took the
design to 92.37 MHz.

Each run after it moved the worst path to a new place:

| Run | Fmax, seed 1 | Worst path | Fix |
|---|---|---|---|
| 2 | 92.37 MHz | frame RAM read through a six-deep priority chain to the IFFT input | winner looked up a cycle ahead, one-hot AND-OR select (one cycle more latency) |
| 3 | 72.43 MHz | twiddle table, six LUT levels from the row index into the multipliers | table and corner-turn output registered in the fabric, write register before the corner turn removed |
| 4 | 97.95 MHz | reorder read address built by a Yosys divider from the stream position | address kept in registers, entries from a table; coefficients moved to block RAM |
| 5 | 113.20 MHz | twiddle sum register into the second transform | none needed; seeds 2 and 3 gave 116.29 and 117.51 MHz |
| 6 | 123.72 MHz | saturation in the second transform | comments and unused assignments tidied, no logic change intended; this is the recorded netlist |

Runs 5 and 6 differ by almost nothing in the netlist, so the spread from 113 to 124 MHz over
runs and seeds is placement noise. The margin on the worst seed is 4%.

Two findings from these runs apply beyond this unit. A DP16KD read port without its output
register takes 5.05 ns from the clock, so every block RAM read in the polyphase units is issued
a cycle ahead and lands in a fabric register. Yosys turns a constant division such as `r / 3`
into a divider with carry chains, and a constant product such as `18 * i` into a multiplier
block, so both are written as tables.

Moving the 21 coefficient tables from logic into 12 block RAMs (two taps per block, the zero of
the masked taps from the read port reset) saved about 1,100 LUT4. Together with the divider and
table fixes the LUT4 count went from 18,336 in run 4 to 16,791 in run 5 and 16,795 in run 6.

## Reorder write control (commit 064b3ba)

In the release run of the whole image at commit 62048c7, 284 clk_dp endpoints of seed 4 failed
by up to 2.50 ns, all from the IFFT's row index register into the write ports of the reorder
RAMs, and 4 endpoints of seed 3 by up to 0.03 ns. The reorder decoded the row index and tag
into each RAM's write enable, write address and lane select, so the row count fanned out
through three to four LUT levels to all 108 RAMs of 16 by 4 bits:

```
routing    5.37   8.40 (56,49)    ...g_half[0].g_column[0].g_sub[0].index_LUT4_Z_1_A_LUT4_D_Z[3] -> ...g_half[1].g_column[0].g_sub[1].data_LUT4_Z_D_LUT4_Z.D
routing    4.76  13.37 (38,47)    ...g_half[1].g_column[0].g_sub[1].data_LUT4_Z_D[2] -> ...g_half[0].g_column[0].g_sub[1].data_LUT4_Z.D
setup      0.00  14.71            ...g_half[0].g_column[0].g_sub[1].memory.0.5$DPRAM_COMB0.WD
```

The IFFT now also gives the valid flag, row index and tag of its next row, and the reorder
registers the write enable, write address and lane select of each column and sub-bank pair
from them. Each RAM is still written in the cycle its row leaves the IFFT, so the unit's
ports keep their cycle timing. The pins of the reorder RAMs in the synthesized netlist, counted
with a short script over `filterbank.json` (not kept in the repository):

| Pins of the 108 reorder RAMs | Commit 8e05f66 | Commit 064b3ba |
|---|---|---|
| Write address (432) | 324 through 3 or 4 LUT levels, 108 from a register | 432 from a register |
| Write enable (108) | 3 or 4 LUT levels | from a register |
| Write data (432) | 3 or 4 LUT levels | 1 LUT level (the 2:1 lane select) |

Both seeds were placed and routed side by side from one synthesis, run with the yosys command
of `flow/ooc/filterbank.sh`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq 110 --seed N --json build/fb/ooc/filterbank.json \
    --report build/fb/ooc/report-seedN.json --log build/fb/ooc/nextpnr-seedN.log --quiet
```

| Seed | Fmax, run 6 | Fmax, commit 064b3ba | Worst path at 064b3ba |
|---|---|---|---|
| 1 | 123.72 MHz | 119.36 MHz | twiddle sum register (`u_ifft.mid_re`) into the second transform's adder |
| 2 | 115.11 MHz | **109.00 MHz, fail** | polyphase product into the first adder (`g_polyphase[2]`) |

```
Info: Max frequency for clock 'clk_dp': 119.36 MHz (PASS at 110.00 MHz)
ERROR: Max frequency for clock 'clk_dp': 109.00 MHz (FAIL at 110.00 MHz)
Info:     Total LUT4s:     16761/83640    20%
Info: 	          TRELLIS_FF:    7315/  83640     8%
Info: 	        TRELLIS_COMB:   17655/  83640    21%
```

Seed 2 was run again with `--write` and `--sdf` into `build/fb/ooc/seed2/` (same 109.00 MHz),
and `scripts/timing_paths.py build/fb/ooc/seed2 --list` found 3 of its clk_dp endpoints failing
the 9.09 ns period, all in `g_polyphase[2]` (worst -0.08 ns). No reorder endpoint is among
them, so every reorder write path of seed 2 meets 9.09 ns.

Neither worst path passes through the reorder. Seed 2 misses the unit's 110 MHz target by
1 MHz on a path that the change did not touch, of the same kind as the worst path of seed 2
in run 6, so the drop is taken to be placement spread. It stays a miss. Both seeds
are above the image's 81.92 MHz. The sources of commit 8e05f66 were not placed and routed
again. Synthesized with the same script, they give 8,720 LUT4 and 7,290 registers, against 8,683
and 7,315 at commit 064b3ba.

## Commit 391b3ce

The frame assembler's winner lookup changed in commit 44cc848, and the rest of the unit is as at
064b3ba. `flow/ooc/filterbank.sh` on a copy of the commit's files (seed 1), and the nextpnr
command above with `--detailed-timing-report` for seed 2, from the same synthesis:

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 121.02 MHz | polyphase product (`g_polyphase[1]`, multiplier output P9) into the first adder, 8.26 ns |
| 2 | 127.11 MHz | assembler frame register into the first eight-point transform's adder, 7.87 ns |

```
Info:     Total LUT4s:     17027/83640    20%
Info: 	          TRELLIS_FF:    7570/  83640     9%
Info: 	        TRELLIS_COMB:   17921/  83640    21%
Info: Max frequency for clock 'clk_dp': 121.02 MHz (PASS at 110.00 MHz)
```

Both seeds pass the 110 MHz target. Seed 2, which missed by 1 MHz at 064b3ba on a polyphase
adder, now passes by 17 MHz with a netlist whose polyphase units did not change, which supports
the reading of that miss as placement spread. Seeds 3 and 4 were not run.

## Commit a9b52a9

Each corner turn bank counts its own read address and each output lane its own rotation
(Filterbank, IFFT). Same commands, seeds 1 and 2 from one synthesis:

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 114.55 MHz | polyphase accumulator (`g_polyphase[2]`, `sum_i`) through its carry chain |
| 2 | **107.02 MHz, fail** | polyphase product (`g_polyphase[1]`, multiplier at column 18, row 58) into its adder at column 82, a 4.79 ns route |

```
Info:     Total LUT4s:     17954/83640    21%
Info: 	          TRELLIS_FF:    7625/  83640     9%
ERROR: Max frequency for clock 'clk_dp': 107.02 MHz (FAIL at 110.00 MHz)
```

Seed 2 misses the 110 MHz target by 3 MHz. Its worst path does not touch the corner turn: the
static placer put a polyphase multiplier 64 columns from its adder, which the whole image's
floorplan prevents (its polyphase multipliers are bound to the unit's columns). It stays a
listed miss. The unit grew by 927 LUT4 over 391b3ce. The copied counters and the per-lane
selects of the corner turn are its only change since then; the split of the growth between
them was not measured.

## Not run

Only seeds 1 to 3 were run for run 6, and seeds 1 and 2 for commit 064b3ba. Hold was checked
only on seed 2 of commit 064b3ba, where `scripts/timing_paths.py` found no violation (least
hold slack 0.37 ns). The same run also reported that `report.json` has no detailed net
timings to compare, because nextpnr was run without `--detailed-timing-report`. The reorder's
write endpoints were not listed for seed 1, whose routed netlist was not written, so only its
worst path is known. The unit was not placed inside a floorplan region, so the figures do not
show how it fits the DSP rows of the plan.

## Commit 6275ca3

The out-of-context run now binds the unit's multipliers and block RAMs to their sites of the
image floorplan (`flow/ooc/filterbank_place.py` runs `flow/floorplan.py` for the unit alone).
`flow/ooc/filterbank.sh` on clones of 06b0d33 (each IFFT bank counts its own write beat since
af59cef) with the floorplan files of 6275ca3, seeds 1 and 2: 130.43 and 129.35 MHz against 110 after
routing (19,770 logic cells, 70 MULT18X18D, 30 DP16KD). Before the binding, on clones of
27a335d, seed 1 gave 111.81 MHz and seed 2 90.77 MHz, with polyphase 1's third multiplier at
column 17 and its adder at columns 59 to 81. Seeds 3 and 4 were not run. The per-bank write
selection took 911 logic cells more in the whole image (run U23) and was taken back after it.

## Commit 30ef51b

The IFFT's shared write rotation is back (6dd7d98), and the frame assembler has one read address
again. `flow/ooc/filterbank.sh` with the floorplan binding, on clones of the commit, seeds 1
and 2: 125.57 and 120.88 MHz against 110 after routing (18,848 logic cells). Seeds 3 and 4 were
not run.

## Frame assembler bin records (commit b35b7c7)

The assembler now drops a lane from the bin tracking when a higher lane of the same word has
the same bin, and records the winning lane of each bin one-hot in a single set of records
that word 0 clears (Filterbank, Frame assembler). The per-bin priority encoders, the second
frame buffer's records and the bypass into the old shift registers are gone. The RAMs, the
read select and every output cycle are as before. The lockstep testbench
(`tb/fb/run_assembler.py`, CI `assembler-lockstep`) ran the new assembler beside the release
1.1 copy for 2 seeds of 2,000,000 cycles and found no differing cycle.

`flow/ooc/filterbank.sh` ran seeds 1 and 2, and then seeds 3 and 4, side by side on a worktree
of 77dc47f (before) and on the branch at a7dbba5 (after). The before runs used the script of
c0b3a69, which read the floorplan printout as the exit status and so reported every seed as
failed. Their logs end normally with the figures below, and the nextpnr command is the same.

| | Before (77dc47f) | After (a7dbba5) |
|---|---|---|
| Fmax, seed 1 | 128.16 MHz | 133.26 MHz |
| Fmax, seed 2 | 132.19 MHz | 133.51 MHz |
| Fmax, seed 3 | 129.89 MHz | 131.49 MHz |
| Fmax, seed 4 | 131.06 MHz | 128.83 MHz |
| Total LUT4 of the filterbank | 18,228 | 17,498 |
| Logic LUT4 (carry 4,694, RAM 2,256, RAMW 1,128 in both) | 10,150 | 9,420 |
| Logic cells (`TRELLIS_COMB`) of the filterbank | 19,122 | 18,392 |
| Flip-flops of the filterbank | 7,984 | 7,904 |
| Frame assembler logic cells, `scripts/unit_resources.py` on seed 1 | 5,980 | 5,297 |
| Frame assembler flip-flops | 1,688 | 1,608 |
| Frame assembler alone, `synth_ecp5 -nowidelut`: LUT4, CCU2C, DPR16X4 | 3,521, 96, 384 | 2,798, 96, 384 |

```
Info:     Total LUT4s:     17498/83640    20%
Info:         logic LUTs:   9420/83640    11%
Info: 	        TRELLIS_COMB:   18392/  83640    21%
seed 1: Info: Max frequency for clock 'clk_dp': 133.26 MHz (PASS at 110.00 MHz), exit 0
seed 2: Info: Max frequency for clock 'clk_dp': 133.51 MHz (PASS at 110.00 MHz), exit 0
```

Every seed passes the 110 MHz target before and after, which is more than a third above
clk_dp. No worst path touches the assembler. Before, seed 1 ends in a twiddle product into the
`mid_im` adder (1.80 ns logic and 6.00 ns routing), seeds 2 and 3 run from `mid_re` into the
second transform, and seed 4 from a product of polyphase unit 1 into its adder. After, seeds
1 to 3 run from `mid_re` into the second transform (7.50, 7.49 and 7.60 ns) and seed 4 from a
product of polyphase unit 1 into its adder (7.76 ns). The assembler's own worst path was not
listed. Seeds 1 and 2 after the change were run twice with the same figures.

The assembler shrank by 683 logic cells (11%), not by half. A synthesis of the assembler alone
with the bin tracking removed and the read lanes taken from a port, made only to measure,
gives 1,554 LUT4, 96 CCU2C and 384 DPR16X4. Counting a carry cell as two LUT4 and a RAM as six,
that is 4,050 LUT4 against 6,017 for the release assembler, so half (3,009) lies below what the
RAMs (2,304), the six-to-one read select of 256 bits (about 1,024) and the negation on the
way in need without any tracking. The tracking, taken as the difference to that synthesis,
went from 1,967 to 1,244 LUT4. It still decodes the bin of each of the six lanes into the eight
bins of every bank (384 matches) and keeps a copy of bins 2 to 7 for the read cycles (288
flip-flops, each loaded through a multiplexer). Fewer RAMs would need fewer write lanes per
bank, which the six lanes of a word with an arbitrary map do not allow.

A bin-to-slot table built from the map, with a slot-ordered buffer read in bin order, was
considered and not built. The map can change at any period boundary and the table must hold
for the new map's first period, so it has to be built within the nine words of that period,
which is the same 52 slots against 64 bins per period that the per-word tracking compares. A
slot-ordered buffer would have to give eight slots of any word and lane in one cycle, which
takes eight copies of six lane memories of 18 entries each (two words of nine), more RAM than
the present 48 memories of 16 entries.

## Release 2.3: polyphase saturation as one chain

The polyphase filter's saturation was rewritten as one if / else-if / else chain (commit
ade5c0b), which a Yosys SAT proof found equal to the old form. The filterbank was run alone
again on commit 814bb4f with `SEEDS="1 2" bash flow/ooc/filterbank.sh`.

| Seed | clk_dp (target 110 MHz) | LUT4 | Flip-flops |
|---|---|---|---|
| 1 | 132.26 MHz | 18,406 | 7,904 |
| 2 | 127.63 MHz | | |

Both seeds keep a third above the 81.92 MHz clock. Seeds 3 and 4 were not run.
