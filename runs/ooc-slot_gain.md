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

## Paths into the multipliers and the controller (commit 1d8d3d9)

The release run of the image at commit 62048c7 missed clk_dp (12.21 ns) in the slot gain unit by
up to 2.59 ns on seed 1 and 0.99 ns on seed 4. `scripts/timing_paths.py --list` on both seeds gave
15 failing endpoints in the unit on seed 1 and 3 on seed 4, in four groups:

| Seed | Slack | Start | End | Cause |
|---|---|---|---|---|
| 1 | -2.59 ns | `controller.slot` | `controller.wanted` | a slot decode shared with the target table's read, 9.05 ns of route back |
| 1 | -1.63 to -0.26 ns (13 endpoints) | lane `s2_gain` | `s3_i` through the MULT18X18D | 5.80 ns from the gain register to the block's A port |
| 1 | -0.36 ns | `controller.slot` | `controller_idle_bank` | the same slot register |
| 4 | -0.99 ns | `controller.low[33]` | `controller.divisor` | 4.41 ns from the shift register's top bit to the square adder |
| 4 | -0.41 ns | lane `s2_gain` | `s3_i` through the MULT18X18D | the gain register away from its block |
| 4 | -0.61 ns | `u_dp_settings` (`gain_max`) | `controller.result_gain` | 4.70 ns from the settings crossing into the clamp comparison |

```
routing    9.05  10.72 (14,59)    ..._LUT4_Z_39_D[1] -> u_slot_gain.controller.wanted_..._LUT4_Z.D
routing    5.80   6.26 (13,58)    ...lane_inst.s2_gain[11] -> ...lane_inst.s2_i_MULT18X18D_B9.A11
routing    4.41   4.87 (10,38)    u_slot_gain.controller.low[33] -> u_slot_gain.done_units_..._LUT4_Z.C
routing    4.70   5.16 (15,47)    gain_max_dp[6] -> u_slot_gain.controller.saturated_..._CCU2C_CIN$CCU2_COMB0.B
```

Each lane's operand registers (stage 2) and product registers (stage 3) are now the ones inside
its two MULT18X18D (`fb_multiplier`), so the product is made in the same cycle as before and no
fabric register sits between the gain table and a distant DSP. Without the fabric register the
table read, the backoff shift and the route to the block share one cycle, so the table address
is now chosen a cycle ahead in a register of each lane (kept, so that synthesis does not merge
the equal word bits of all lanes into one register that drives all three units). The controller
selects the term of its square step a step ahead and compares the root with copies of the gain
limits held beside the clamp. Outside this unit, the target table in `dp_control` registers its
read address, so the controller's slot register no longer drives any table logic. That uses the
spare cycle of the unit's target latency, as the specification's slot gain ports describe.

Both netlists below were placed and routed with `flow/ooc/slot_gain.sh` (seed 1) and the
`nextpnr-ecp5` command above with seed 2, against 110 MHz. Before is commit 8e05f66, after is
commit 1d8d3d9.

| Netlist | Seed 1 | Seed 2 | LUT4 (logic + carry + RAM + RAMW) | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| before (8e05f66) | 129.80 MHz | 133.89 MHz | 6,659 (4,391 + 1,620 + 432 + 216) | 6,953 | 4,783 | 12 | 12 |
| after (1d8d3d9) | 117.33 MHz | 138.05 MHz | 6,709 (4,441 + 1,620 + 432 + 216) | 7,003 | 4,327 | 12 | 12 |

The netlist after was also routed with seeds 3 and 4, which reached 134.46 MHz (worst path from
the feedback's over-budget flag) and 132.57 MHz (worst path from the controller's result strobe).
Seeds 3 and 4 of the netlist before were not run in this comparison.

The worst path of seed 2 is now the lane's table read into a multiplier (1.36 ns logic, 5.89 ns
routing), which before ran from the word register shared by all units through the table into
`s2_gain`. The worst path of seed 1 runs from the feedback's over-budget flag, placed at column
110, into the backoff set logic, with 4.61 ns of its 8.52 ns in the first route. The gain path's
share of that seed was not measured separately. Seed 1 thus lost 12.47 MHz out of context while
seed 2 gained 4.16 MHz, and both stay above the 110 MHz target.

## Not checked

Hold timing is not reported separately by nextpnr-ecp5 out of context. The unit has not been
placed inside the full image or in its DSP row region, so routes to the slot FIFO, the
filterbank and the registers are not part of these figures. The changes of commit 1d8d3d9 and
the target table's address register have not been placed and routed in the full image, so
whether the release run's failing endpoints in this unit are gone is not yet shown.

## Commit acf84c7

The unit as it stands after the block control, hot compare and read-back changes, with
`flow/ooc/slot_gain.sh` on fresh clones, seeds 1 and 2: 123.69 and 131.53 MHz against 110
(6,656 LUT4, 4,398 flip-flops). Seeds 3 and 4 were not run.

## Commit ceb0e4f

The gain controller takes the block length with each update's start. `flow/ooc/slot_gain.sh`
on clones of the commit, seeds 1 and 2: 128.39 and 129.27 MHz against 110 after routing.
Seeds 3 and 4 were not run.

## Commits 27a335d and 06b0d33

Commit 27a335d registers the gain table writes in each unit, the clamp's compares and the
margin shift, and made the controller's state one-hot; 06b0d33 takes the one-hot encoding back.
`flow/ooc/slot_gain.sh` on clones, seeds 1 and 2, after routing: 140.23 and 126.36 MHz at
27a335d, 141.40 and 141.60 MHz at 06b0d33 (4,456 LUT4, 4,514 flip-flops), against 110. Seeds
3 and 4 were not run.

## Commit 30ef51b

Commit 30ef51b takes the registered table writes back and keeps the clamp cycle and the margin
register. `flow/ooc/slot_gain.sh` on clones, seeds 1 and 2, after routing: 137.40 and
137.44 MHz against 110. Seeds 3 and 4 were not run.

## Restart of the first update (design review row 41)

The slot gain gained the `update_restart` input, three flip-flops that stop the controller for
one cycle and start the pending update's run again, and a wider start condition. The figures
come from `SEED=1 bash flow/ooc/slot_gain.sh` and then `SEED=2`, one after the other, on a
clone of the parent commit 9aa5d83 and on the change, after routing.

| Figure | 9aa5d83 | With the restart |
|---|---|---|
| LUT4 after synthesis | 4,447 | 4,506 |
| CCU2C after synthesis | 810 | 810 |
| TRELLIS_COMB after packing | 7,009 | 7,068 |
| TRELLIS_FF | 4,446 | 4,449 |
| Fmax, seed 1 | 127.40 MHz | 129.84 MHz |
| Fmax, seed 2 | 136.52 MHz | 120.25 MHz |

The added logic accounts for a few LUTs only. The rest of the 59 comes from synthesis, which
maps the unit differently after any change here: the restart without the controller stop
gave 4,488 LUT4, and that version with its start condition written as two assignments 4,500.

```
after, seed 1: Info: Max frequency for clock 'clk': 129.84 MHz (PASS at 110.00 MHz)
               s0_hold (61,61) -> (67,31) into the controller's write grant and slot_word
               enable, 1.71 ns logic, 5.99 ns routing
after, seed 2: Info: Max frequency for clock 'clk': 120.25 MHz (PASS at 110.00 MHz)
               feedback.over into the backoff set logic, 1.29 ns logic, 7.02 ns routing
```

The worst path of seed 2 is the feedback's over-budget flag into the backoff set logic, which
did not change. The path of seed 1 starts at `s0_hold`, which reaches the controller's stop
with `rerun_stop` now, and crosses 30 rows in its first route. Both seeds stay above 110 MHz.
Seeds 3 and 4 were not run, and the change has not been placed and routed in the full image.

## Release 2.0, 52 active slots

Release 2.0 sets `SLOTS_ACTIVE` to 52, which lets the enables of slots 48 to 51 through to the
controller, the feedback and the gain table. The figures come from `SEED=1 bash
flow/ooc/slot_gain.sh` and `SEED=2`, each on its own clone, of the tag `release-1.1` (commit
5e69071, 48 slots) and of commit 140d0bf (52 slots), after routing.

| Figure | 1.1, 48 slots | 2.0, 52 slots | Change |
|---|---|---|---|
| LUT4 after synthesis | 4,506 | 4,498 | -8 |
| CCU2C after synthesis | 810 | 810 | 0 |
| TRELLIS_COMB after packing | 7,068 | 7,060 | -8 |
| TRELLIS_FF | 4,449 | 4,465 | +16 (0.4%) |
| DP16KD | 12 | 12 | 0 |
| MULT18X18D | 12 | 12 | 0 |
| Fmax, seed 1 | 129.84 MHz | 119.01 MHz | |
| Fmax, seed 2 | 120.25 MHz | 140.88 MHz | |

The gain table, block sums, thresholds and backoff flags were already 52 entries deep, so only
the logic behind the enables grows. Among the flip-flops named after their nets, the feedback's
hot flags gain 8 and its newly backed-off flags 4, which synthesis had removed as constant for
slots 48 to 51 in release 1.1. The other names shift by a few flip-flops either way, as after
any change to this unit. Both seeds stay above 110 MHz.

```
2.0, seed 1: Info: Max frequency for clock 'clk': 119.01 MHz (PASS at 110.00 MHz)
             feedback.over (95,3) -> (46,37) 4.42 ns, then the newly backed-off flags,
             1.29 ns logic, 7.11 ns routing
2.0, seed 2: Info: Max frequency for clock 'clk': 140.88 MHz (PASS at 110.00 MHz)
```

The path of seed 1 is the one that limited seed 2 of the row 41 change above, with its first
route across most of the die in this placement.

## Controller step flags and host-first read-back

Commit 44ddfd0 gives the host's read-back the gain table ahead of the controller's threshold
work. Commit 89d11ed steers the controller's divider, root, square and hold registers from flags
that are set together with the state, and shifts both dividends into a numerator register in the
cycle before the division, so that neither the state nor the margin reaches the operand
selection. The figures come from `SEED=1 bash flow/ooc/slot_gain.sh` and `SEED=2`, each on its
own clone, of 77dc47f (before), 44ddfd0 (seed 1 only) and 89d11ed (after), after routing. The
RTL of the later commits on this branch is that of 89d11ed.

| Figure | 77dc47f | 44ddfd0 | 89d11ed |
|---|---|---|---|
| LUT4 after synthesis | 4,498 | 4,493 | 4,382 |
| CCU2C after synthesis | 810 | 810 | 792 |
| TRELLIS_COMB after packing | 7,060 | 7,055 | 6,904 |
| TRELLIS_FF | 4,465 | 4,466 | 4,486 |
| DP16KD, MULT18X18D | 12, 12 | 12, 12 | 12, 12 |
| Fmax, seed 1 | 119.01 MHz | 118.34 MHz | 138.60 MHz |
| Fmax, seed 2 | 140.88 MHz | not run | 139.14 MHz |

```
77dc47f, seed 1: 119.01 MHz (PASS at 110.00 MHz), feedback.over (95,3) -> (46,37) 4.42 ns,
                 into the newly backed-off flags, 1.29 ns logic, 7.11 ns routing
77dc47f, seed 2: 140.88 MHz, compare_short into hot1, 1.50 ns logic, 5.60 ns routing
89d11ed, seed 1: 138.60 MHz, compare_data into hot0, 1.29 ns logic, 5.92 ns routing
89d11ed, seed 2: 139.14 MHz, feedback.backoff into a lane's s1_shift LSR, 1.65 ns logic,
                 5.54 ns routing
```

No worst path of these runs lies in the controller, before or after, so the out-of-context Fmax
does not show the paths that limited the release runs U34 to U38 at the left edge of the die.
The netlist shows the change instead. `flow/ooc/slot_gain.sh` now ends with
`tb/gain/operand_sources.py` on the synthesized netlist, which gives, for each operand register,
the deepest path in LUT levels and carry cells from any register. It fails when the controller's
state or its registered margin (`hot_shift` before, `hot_margin` after) reaches one of them,
the numerator's margin shift excepted:

| Register | 77dc47f LUT levels | 77dc47f forbidden sources | 89d11ed LUT levels | 89d11ed forbidden sources |
|---|---|---|---|---|
| remainder | 5 (19 carry cells) | state, hot_shift | 3 (19) | none |
| divisor | 6 (17) | state | 3 (17) | none |
| quotient | 5 (19) | state | 2 (19) | none |
| low | 6 (19) | state, hot_shift | 4 (19) | none |
| square_term | 3 | state | 1 | none |
| block_sum | 3 | state | 1 | none |
| result_hot | 5 (19) | state | 3 (19) | none |
| numerator | not present (`scaled_target` held T * BL) | | 4 | none |

The check fails on the netlist of 77dc47f (0 passed, 8 failed, the numerator being absent there)
and passes on 89d11ed (8 passed). The state register still drives the controller's requests,
slot counters and the flags themselves, with up to 6 LUT levels as before.

A first form of the flags, written as a chain of `if` statements, came to 4,536 LUT4 with the
read-back change and left 6 LUT levels into `divisor` and `low`, from the block length decode
and the priority of the chain. Writing each register as an OR of flagged terms, and taking the
block length into the scaling and hold flags, gave the figures above. An enabled slot and a
threshold take one cycle more (the numerator load), so the longest controller run of `agc_52`
in `tb/gain/run.py` went from 6,016 to 6,081 cycles, and with `--restart-step 7` from 6,033 to
6,079, against the 7,456 that the latest restart leaves.

Seeds 3 and 4 were not run, hold timing is not reported out of context, and the change has not
been placed and routed in the full image, so whether the controller's limits of runs U34 to U38
are gone is not shown.

## Release 2.3: word order flag per word

The slot gain's `sequence_error` is now high for one cycle per out-of-order word (commit
14736a9). The unit was run alone again on commit 814bb4f with `SEED=1` and `SEED=2 bash
flow/ooc/slot_gain.sh`, in two clones side by side.

| Seed | clk (target 110 MHz) | TRELLIS_COMB | TRELLIS_FF | Operand source check |
|---|---|---|---|---|
| 1 | 128.32 MHz | 6,939 | 4,486 | 8 passed, 0 failed |
| 2 | 136.28 MHz | | | 8 passed, 0 failed |

Seeds 3 and 4 were not run.
