# Out-of-context run: peak cancellation stage and pulse builder

Both units are synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 110`,
by `flow/ooc/pc_stage.sh` (seed 1; `SEED=n` for others). Seeds 2 and 3 were run with the same
nextpnr command on the same netlists. Tables in force: K = 13, L = 96, G = 2.

## Result

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `pc_stage` | 118.47 MHz | 131.37 MHz | 130.50 MHz | 7,786 | 8,802 | 9 | 12 |
| `pulse_builder` | 136.37 MHz | 137.29 MHz | 138.33 MHz | 1,386 (216 as RAM) | 819 | 3 | 2 |

Every run meets 110 MHz. The stage latency is 60 clk_dp cycles.

```
pc_stage, seed 1
Info:     Total LUT4s:      7786/83640     9%
Info:         logic LUTs:   2128/83640     2%
Info:         carry LUTs:   5656/83640     6%
Info:      Total DFFs:      8802/83640    10%
Info: 	              DP16KD:       9/    208     4%
Info: 	          MULT18X18D:      12/    156     7%
Info: Max frequency for clock 'clk': 118.47 MHz (PASS at 110.00 MHz)
```

The halfband odd phase, synthesized alone, is 4,191 LUT4 (2,064 carry cells) and 4,742 FF of
the stage. It holds 51 CSD terms per output and three outputs per cycle. A generator is 704
LUT4, of which about 240 rotate its three products onto the lanes. No constant multiplication
was mapped to a DSP. `stat` shows the 12 MULT18X18D of the two generators and nothing else.

The worst path of seed 1 runs from the allocation register through the 6:1 selection of `c`
and its negation into the pending span of a generator (2.06 ns logic, 6.38 ns routing). Seed 2
ends in the output subtraction and saturation, and seed 3 in a generator multiplier.

## Runs that failed, and the fixes

| Run | Worst path | Fmax | Fix | After |
|---|---|---|---|---|
| builder, seed 1 | bin range compare, `claimed` lookup and state decode in one cycle | 105.02 MHz | range and bin index registered with the slot read, lookup in its own state (one cycle per slot) | 136.37 MHz |
| stage, seed 1 | energy accumulator adding two squares and the frame sum in one cycle | 116.27 MHz | squares split and summed a cycle earlier (energy latency 38 to 39) | 129.12 MHz |
| stage, seed 1 | after the generator start was registered, `c` selected and negated twice into the pending span | 101.52 MHz | both coefficients negated once from magnitude and sign | 129.12 MHz |
| stage, seed 3 | allocation loop, free flag to busy counter, 6.66 ns of routing | 113.80 MHz | busy counter loaded from the registered allocation, outside the loop | 130.50 MHz |

The last row passed 110 MHz before the fix, but only by 3.5%, so the loop was shortened. The
loop is now the free flags, the priority pick of up to three peaks and an AND.

## Not checked

These are OOC figures without floorplan regions, so the routing to the DSP columns that the
stage will share with the filterbank is not in them. Hold time is not reported by these runs.
The LUT count of a stage is above the 5,500 per stage of the customer's estimate, mostly
because of the halfband copy. Two stages and the builder come to about 17,000 LUT4 against the
16,000 in the architecture's table.

## Commit acf84c7

With the stage's own registers on the builder's write, `flow/ooc/pc_stage.sh` on fresh clones,
seeds 1 and 2: the stage 125.49 and 121.97 MHz, the pulse builder 130.12 and 139.98 MHz, against
110. Seeds 3 and 4 were not run.

## Commit ceb0e4f

The pulse generators' span registers start at 0 (an initial value, for the four-state run).
`flow/ooc/pc_stage.sh` on clones of the commit, seeds 1 and 2: cancellation stage 129.28 and
119.65 MHz, pulse builder 130.12 and 139.98 MHz, against 110 after routing. Seeds 3 and 4 were
not run.

## Commit 27a335d

The threshold choice of the peak search is registered. `flow/ooc/pc_stage.sh` on clones,
seeds 1 and 2: cancellation stage 124.75 and 120.12 MHz, pulse builder 130.12 and 139.98 MHz,
against 110 after routing. Seeds 3 and 4 were not run.

## Multipliers with inner registers (commit 81bbd41)

The generators' six products and the builder's two now keep their operand and product
registers inside the MULT18X18D. Both units were run again before (the RTL of release 1.0,
commit b78e923) and after, seeds 1 and 2, with `flow/ooc/pc_stage.sh`. The counts are
nextpnr's packed cells (`TRELLIS_COMB`, `TRELLIS_FF`) of seed 1.

| Unit | Commit | Seed 1 | Seed 2 | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `pc_stage` | b78e923 | 124.75 MHz | 120.12 MHz | 8,794 | 8,814 | 9 | 12 |
| `pc_stage` | 81bbd41 | 118.37 MHz | 116.33 MHz | 8,800 | 8,184 | 9 | 12 |
| `pulse_builder` | b78e923 | 130.12 MHz | 139.98 MHz | 1,473 | 819 | 3 | 2 |
| `pulse_builder` | 81bbd41 | 118.29 MHz | 115.70 MHz | 1,471 | 679 | 3 | 2 |

Every run meets 110 MHz. The worst paths now run from a block RAM's output, whose clock-to-out
is 4.85 to 5.05 ns, into a multiplier's operand register, and no longer through a multiplier:

```
pc_stage, seed 1       g_generator[1] tap RAM DOA17 (55,22) -> g_multiply[2].u_multiply_b B17 (69,34), 8.45 ns
pulse_builder, seed 1  q_table DOB7 (64,46) -> operand select -> u_multiply_a B7 (59,34), 8.45 ns
```

The out-of-context runs place the multipliers freely, so these figures do not show the gain in
the image, where a generator's logic and its multiplier row can lie 27 rows apart (run U27 of
the tenth place and route record).

## Commit 9cc31ae

The tap RAMs are built without the collision logic that synthesis put behind their outputs,
on the path into each multiplier. `SEED=1 bash flow/ooc/pc_stage.sh` on a clone of commit
9cc31ae, after routing:

| Unit | Commit | Seed 1 | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| `pc_stage` | 9cc31ae | 121.36 MHz | 8,550 | 8,094 | 9 | 12 |
| `pulse_builder` | 9cc31ae | 118.29 MHz | | 679 | 3 | 2 |

Synthesis of the stage alone gives 1,798 LUT4 and 8,094 flip-flops against 2,050 and 8,184 at
release 1.1. The pulse builder did not change and gives its earlier figure. Seed 2 was not run.

## Commit 2594f8d

The pulse builder clears its claimed flags and weight sum from a start register inside the
unit (design review row 53). `flow/ooc/pc_stage.sh` on clones of commit 2594f8d, seeds 1 and 2
side by side, after routing: cancellation stage 121.36 and 120.02 MHz, pulse builder 114.52
and 114.90 MHz, against 110. The builder has 712 `TRELLIS_COMB` and 670 flip-flops in its
run. It lost about 4 MHz against commit 9cc31ae (118.29 MHz, seed 1) and keeps 4.1% above its
target. Seeds 3 and 4 were not run.

## Commit fe8fc43, detection interpolator

Each stage detects with the four-pair interpolator `hd` instead of its copy of the output
halfband. `flow/ooc/pc_stage.sh` was run as one synthesis and four nextpnr seeds side by side on
clones of commit fe8fc43 and of commit 89dc2e2 (release 2.1's `rtl/pc`), after routing. The
counts are nextpnr's packed cells of seed 1. The interpolator alone was synthesized with
`read_slang ... halfband_odd.sv -G AUX_W=59 [-G DETECTOR=1]` and `synth_ecp5 -nowidelut`.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|---|
| `pc_stage` | 89dc2e2 | 121.36 MHz | 120.02 MHz | | | 7,454 | 8,094 |
| `pc_stage` | fe8fc43 | 120.18 MHz | 123.59 MHz | 117.32 MHz | 123.67 MHz | 4,355 | 4,298 |
| `halfband_odd`, `hb` | 89dc2e2 | | | | | 4,191 (2,064 carry) | 5,554 |
| `halfband_odd`, `hd` | fe8fc43 | | | | | 1,095 (516 carry) | 1,773 |

Every seed meets 110 MHz, the lowest by 6.7%. The stage is 3,099 LUT4 and 3,796 flip-flops
smaller out of context. The worst paths of seeds 1 and 3 run from the registered bank write
address through its decode, which the smaller stage now leaves as the longest logic path.
The pulse builder did not change and was not run again. Seeds 3 and 4 of commit 89dc2e2 were
not run.


## Release 2.4 (commit 73c1878)

The tap RAM writes are gated with the datapath reset. `flow/ooc/pc_stage.sh` on a clone of
commit 73c1878, seeds 1 and 2 one after the other, and seed 1 of commit 548084d for comparison:

| Commit | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| 73c1878 | 101.25 MHz | 122.28 MHz | 110 |
| 548084d | 121.36 MHz | | 110 |

Seed 1 misses 110 MHz by 0.79 ns. Its path runs from the builder's tap address through the
divide by three, a carry chain and the lane decode into the clear of `wr_lane`, 9.88 ns with
6.46 ns of routing, and ends in the flip-flops' clear (LSR). The gate comes after `wr_lane` and
is not on the path. The run of commit 548084d was not read path by path. The script stops after a failing stage,
so the pulse builder was run for seed 2 only (it did not change). Seeds 3 and 4 were not run.

## Commit a66cd42

The stage decodes the builder's tap address with table look-ups instead of a multiply by 171,
and a span in a bank not written since the reset plays with a coefficient of 0.
`flow/ooc/pc_stage.sh` was run on two clones of commit a66cd42, seeds 1 and 2 side by side.
Seeds 3 and 4 were placed and routed with the same nextpnr command on a synthesis of the same
commit. Commit 548084d (release 2.3) and commit b406fd0, whose `rtl/pc` is that of release 2.4,
were run the same way on all four seeds.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 548084d | 121.36 MHz | 120.02 MHz | 123.49 MHz | 117.44 MHz | 8,550 | 8,094 |
| b406fd0 | 101.25 MHz | 122.28 MHz | 123.72 MHz | 110.04 MHz | 8,565 | 8,094 |
| a66cd42 | 131.77 MHz | 134.97 MHz | 129.23 MHz | 122.49 MHz | 8,601 | 8,108 |

The target is 110 MHz. Every seed of commit a66cd42 meets it by 11% or more and lies above
the same seed of release 2.3. The counts are nextpnr's packed cells of seed 1.

In both releases the worst path of most seeds runs from the registered tap address
`wr_addr_in` through the divide by three (three carry chains), the residue subtraction and the
lane decode, which synthesis folds into a synchronous clear. In release 2.3 that clear belongs
to the tap RAMs' write enable flip-flops (8.24 ns on seed 1). The reset gate of release 2.4 put
a LUT between `wr_lane` and the RAMs, so the clear moved to `wr_lane`, and on seed 1 the path
took 9.88 ns, 6.46 ns of it routing:

```
b406fd0, seed 1   wr_addr_in -> carry chains -> lane decode -> wr_lane LSR, 9.88 ns
```

Because 16 mod 3 = 1, the stage now splits the tap index as j = 16 a + b and takes the lane
and the quotient from small tables of a and of (a mod 3, b). The lane decode has no carry
chain left, and the row takes one 7-bit adder. The RAM layout and the write cycle are those of
before. The worst paths now lie in other parts of the stage:

```
seed 1  tap RAM DOA1 -> u_multiply_b B1, 7.59 ns
seed 2  halfband level 6 -> qodd LSR, 7.41 ns
seed 3  z_late -> z_result LSR (output subtraction and saturation), 7.74 ns
seed 4  tap RAM DOB16 -> u_multiply_a B16, 8.16 ns
```

The `rtl/pc` of commit b406fd0 and the packages it reads are those of commit 73c1878, and its
seed 1 repeats the 101.25 MHz of release 2.4. The seed 2 entry of that section is taken from
this run, because the pulse builder's 114.90 MHz had been entered there for the stage.

The pulse builder did not change and gives 114.52 and 114.90 MHz on seeds 1 and 2. Hold time
is not reported by these runs, and the image was not placed and routed with this change.
