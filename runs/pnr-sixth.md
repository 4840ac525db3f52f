# Sixth place and route of the whole image: the legalisation stall, and the fixes of the release run's failing groups

The release run of commit 62048c7 (fifth record) failed one or more clocks on every seed. Its
failing endpoints fell into a few groups per clock, and this round fixed each group at its
cause (below). Every run is the release target, `python3 flow/build.py release`, on a fresh
clone of the commit named, seeds 1 to 4 side by side, read with `scripts/timing_paths.py`.
Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1, static placer, router2, 3 threads per seed.

## The legalisation stall

All four seeds of commit 06b9df3 (run U1) stayed in the static placer's strict legalisation
for more than 20 minutes and were stopped, as the release attempt at commit 3a861ff had done
for 71 minutes. The legaliser places a group of cells with relative constraints (a cluster)
only where every member lies inside its own region, and it has no bound on that search. A probe
of the packed netlist (nextpnr `--run`, the floorplan applied, every flip-flop on the direct
input (DI) of its LUT compared with that LUT's region) found the group it could not place:

```
probe: DISJOINT FF u_slot_gain.block_remaining_TRELLIS_FF_Q_9 (gain) <- TRELLIS_COMB
       u_output_chain.ramp_up_period_LUT4_Z_1_C_LUT4_Z_C_CCU2C_S1_..._LUT4_Z_6 (output)
probe: DI pairs 25842, mixed regions 84, disjoint 10          (06b9df3)
probe: DI pairs 25792, mixed regions 82, disjoint 12          (3a861ff)
probe: DI pairs 25842, mixed regions 0, disjoint 0            (06b9df3, flow/floorplan.py of 01fac6b)
```

Synthesis had named the slot gain's LUTs after an output chain net, which put each pair into
the gain box (columns 2 to 45) and the output box (columns 90 to 124) at once. Whether a netlist
has such a pair depends on how synthesis names its LUTs, which is why the fifth record tied the
stall to the drift alarm hold and the clk_dp latency read: each changed the names. Commit
01fac6b gives each group of cells that share a slice one region (Floorplan in the
specification), and commit 9097bbf restores the drift alarm hold. Every run since has
legalised (wire length added by the legaliser 77,000 to 82,000).

## Runs

| Run | Commit | Content |
|---|---|---|
| U1 | 06b9df3 | DAC FIFO zero flag, timebase reset copies, registered frame-start change; stopped in legalisation |
| U2 | 01fac6b | U1, the rotation copy in the DAC transmitter and the floorplan groups |
| U3 | 15caee4 | U2, the drift alarm hold, the filterbank and slot gain changes |
| U4 | 7d10125 | U3 and the link receiver changes |

| Run | Seed | Router2 iterations | clk_ts (MHz) | clk_link | clk_dac | clk_dp | clk_ctl | Hold slack (ns) |
|---|---|---|---|---|---|---|---|---|
| constraint | | | 245.76 | 122.88 | 122.88 | 81.92 | 61.44 | 0 |
| release of 62048c7 | 1 to 4 | 78 to 149 | 201.37 to 229.62 | 103.59 to 131.82 | 107.11 to 140.25 | 67.57 to 82.30 | 69.17 to 71.65 | 0.44 to 0.47 |
| U2 | 1 | 128 | 262.95 | 123.46 | 146.80 | **78.12** | 73.29 | 0.24 |
| U2 | 2 | 111 | 265.39 | 126.97 | 134.17 | **74.00** | 71.69 | 0.44 |
| U2 | 3 | 124 | 290.19 | **117.59** | **121.80** | **81.39** | 70.11 | 0.46 |
| U2 | 4 | 150 | 288.68 | **108.35** | 148.77 | **77.06** | 69.70 | 0.37 |

| U3 | 1 | stopped at 223, 7,707 overused and rising | | | | | | |
| U3 | 2 | 71 | **244.50** | **116.85** | 141.10 | **71.75** | 70.19 | 0.46 |
| U3 | 3 | 203 | 251.51 | **120.55** | 144.91 | 83.53 | 75.48 | 0.44 |
| U3 | 4 | 85 | **219.93** | **104.72** | 144.63 | **68.65** | 67.79 | 0.46 |
| U4 | 1, 2, 4 | stopped at 75 to 370, overuse rising | | | | | | |
| U4 | 3 | 157 | 293.69 | **95.96** | 127.80 | **74.43** | 71.06 | |

Bold is a failure. nextpnr's hold check found no violation on any seed that routed. Every crossing and
every timed net passed its bound on every seed of U2. Logic cells 60,469 of 83,640 (72%),
flip-flops 44,872, block RAM 124, multipliers 114.

U2 carries only the timebase and DAC side fixes, and clk_ts now passes on every seed, where it
passed on none before, and clk_dac on three. clk_dp fails on every seed, on the groups that the
slot gain, filterbank and link changes of run U3 and U4 address:

```
seed 1: slot gain controller slot -> target table -> target_value -0.59; block length ->
        shared LUT in the output box -> slot gain block count -0.53; statistics select -0.48;
        stage 2 generator pending coefficient -0.44
seed 2: IFFT row index -> reorder write enable (76 endpoints) -1.31; IFFT second stage
        output saturation -0.94; stage 2 pending coefficient -0.58
seed 3: stage 2 multiplicand enable -0.08; clk_link linked flag -0.37; clk_dac clip flag -0.07
seed 4: reorder write data -0.77; frame hold write word (clk_link) -1.09; slot gain feedback
        enable -0.47; slot gain table -0.34; commit switch enable -0.31
```

Placement of seed 3 (best clk_ts): `pnr-sixth-u2s3.png`, key in `pnr-sixth-u2s3.txt`.

## Runs U3 and U4

U3 adds the filterbank's registered reorder write controls, the slot gain's operands in the
multiplier registers and its registered target table address, and the pending coefficient of
the cancellation generators stored as magnitude and sign. On seed 3 every clock but clk_link
passes, and clk_link fails on one endpoint (-0.16 ns, the link reset and enable into an
aligner), which the run flop of the link changes removes. Seeds 2 and 4 fail on the slot gain's
instant logic (period end, instant, overrun flag: six LUT levels, -1.73 and -2.36 ns), the
read-back selects (-0.55 and -1.33 ns), the IFFT second stage's saturation (-1.65 ns on seed 4,
with routes of 5.6 and 4.3 ns between neighbouring tiles) and the commit switch's clock enable
(-0.25 ns). Seed 1 did not route: router2's overuse rose from iteration 150 on, and the run
was stopped at iteration 223.

U4 adds the link receiver changes, among them a two-step sample selection in the frame hold
with 720 more flip-flops in the link band. Three of four seeds diverged in router2 and were
stopped, and seed 3 routed with clk_link at 95.96 MHz, its worst path a route of 8.76 ns between
tiles five columns apart:

```
clk-to-q   0.46   0.46  u_link_rx.u_hold.g_sample[5].part_bad_TRELLIS_FF_Q_1.Q
routing    8.76   9.22  u_link_rx.u_hold.g_sample[5].part_bad[1] (11,75) -> (16,77)
```

A count of the routed wires per 8 by 8 tiles of U3's seed 4 shows the link band (columns 16 to
40, rows 72 to 88, 8,800 to 9,200 wires) as the most used part of the die, against 5,000 to
8,000 elsewhere. Commit 47eea25 takes the two-step selection back and keeps the other link
changes. Commit 4deb775 gives the slot gain its own block length register and splits the
statistics select over two levels, commit 3fbc4f6 starts the slot gain's block control from
registers, splits the lane select too and gives the restart phase ring its own reset copy.


## Runs U6, U7 and U8 (commit 47eea25)

U6 is the release target on commit 47eea25. The static placer's legalisation moved the
wirelength by 88,000 to 95,000 against 77,000 to 82,000 for U2, and router2 diverged on all four
seeds: overuse fell to a minimum and then rose to 23,000 to 26,000 wires at iterations 81 to
127, where the runs were stopped. U8 repeated U6 with `--tmg-ripup` and diverged the same way on
all four seeds; it was stopped. U7 was to compare the `abc9` mapping, but `synth_ecp5` already
maps with abc9, and the netlist was the same, so it was stopped before placement. None of the
three has routed figures.

## Run U9 (commit 4c36e2d)

The release target from a clean clone of commit 4c36e2d (the frame hold zeroes a bad lane's
nibbles as they enter the gather register). Synthesis 605 s, each seed about 36 minutes.
Legalisation moved the wirelength by 80,500, 80,000, 77,600 and 86,400 on seeds 1 to 4.
Seeds 1 and 3 routed (router2 135 and 122 iterations, 657 s and 645 s); seeds 2 and 4 diverged
(overuse above 20,000 at iterations 137 and 156, stopped). From `nextpnr.log`,
`scripts/pnr_report.py` and `scripts/timing_paths.py --list`:

| Clock | Constraint (MHz) | Seed 1 | Seed 3 |
|---|---|---|---|
| clk_ts | 245.76 | 258.80 | 273.30 |
| clk_link | 122.88 | 127.28 | 121.98 (1 endpoint, -0.06 ns) |
| clk_dac | 122.88 | 158.38 | 142.11 |
| clk_dp | 81.92 | 73.07 (8 endpoints) | 77.94 (17 endpoints) |
| clk_ctl | 61.44 | 73.90 | 69.10 |
| link edge clock | 245.76 | 517.60 | 476.42 |

Hold: no violation on either seed (least hold slack 0.24 and 0.47 ns). Every crossing and
timed net within its bound on both. Utilization (seed 1): 60,307 LUTs, 44,538 flip-flops,
1,028 LUT RAM write ports, 124 of 208 EBR, 114 of 156 multipliers (42, 35 and 37 in DSP rows 10,
34 and 58).

Seed 1 misses clk_dp only, at one group: the squarer of the polyphase stage 1 cancellation
generator 0, where synthesis built the multiplicand registers' clock enable through the
count decode (five LUT levels) and then a 7.11 ns route to the registers:

```
clk-to-q   0.46   0.46 (89,53)  g_stage[1].u_stage.g_generator[0].count_TRELLIS_FF_Q_4.Q
logic      0.21   6.58 (102,47) ...done_TRELLIS_FF_Q_LSR_LUT4_D_Z_LUT4_Z.F
routing    7.11  13.69 (92,28)  ...done_TRELLIS_FF_Q_LSR_LUT4_D_Z[1] -> ...multiplicand_TRELLIS_FF_Q.CE
```

Seed 3 misses clk_dp in the slot gain: the hot compares from the block read register (6.09 ns
route out of the register, four LUT levels, -0.62 ns), the controller's `low` register enable
from its state (-0.61 ns) and its remainder (-0.31 ns); clk_link misses on the frame hold's
pair register into its write word (-0.06 ns).

Fix that followed (commit e3307b5): the squarer's operand registers take no reset, so their
enable is the registered allocation alone; the slot gain's hot compares take registered
operands a cycle after the read returns (the last hot word is still written in the cycle in
which the feedback's ready flag rises). Placement of seed 1: `pnr-sixth-u9s1.png`, key in
`pnr-sixth-u9s1.txt`.

## Runs U10 and U11 (commit e3307b5)

U10 is the release target from a clean clone of commit e3307b5; U11 places and routes seeds 5
and 6 of the same netlist (`flow/build.py pnr --seed N`), outside the release rule.
Legalisation moved the wirelength by 94,600, 100,000, 88,300 and 95,800 on seeds 1 to 4 and by
83,400 and 85,800 on seeds 5 and 6. Router2 diverged on seeds 1 to 4 (overuse rising to 14,600
to 17,400 wires at iterations 78 to 226) and on seed 6 (9,568 at iteration 402); these runs were
stopped while their overuse rose, and have no figures. Seed 5 routed (129
iterations): clk_ts 272.55, clk_link 121.32 (fail), clk_dac 143.47, clk_dp 84.82, clk_ctl 69.70,
link edge clock 382.41 MHz; nextpnr printed no hold violation. Its clk_link path starts at the
link reset flop:

```
clk-to-q   0.46   0.46  rst_link_TRELLIS_FF_Q.Q
routing    3.69   4.15  rst_link (11,52) -> (24,81)
routing    1.24   5.60  u_slot_fifo.accept (24,81) -> (25,84)
...        five LUT levels to u_slot_fifo.full_TRELLIS_FF_Q.DI
```

`scripts/pnr_report.py` and `timing_paths.py` were not run on seed 5. The next change is a
registered reset copy at the slot FIFO; it has not been made.
