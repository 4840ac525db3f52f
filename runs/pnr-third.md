# Third place and route of the whole image: the first complete route

The netlist of the second record (synthesized from commit fa3617d) was placed again on the
LFE5U-85F-7 in CABGA554 with the real pin plan and every clock constrained, this time with the
multipliers and block RAMs bound by unit before placement (`flow/floorplan.py` at commit
1111cdb). router2 finished with no overused wire after 83 iterations, and the router1 check
that follows found the route legal. This is run I1; run I3, the same on seed 3, routed too.
Timing is not met: four clocks fail.
Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json <netlist of fa3617d> \
    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --timing-allow-fail \
    --placer static --pre-place flow/floorplan.py --router router2 --threads 3 --seed 1 \
    --write routed.json --report report.json --detailed-timing-report        # run I1
python3 scripts/pnr_report.py <run folder>                                   # tables below
python3 scripts/placement_png.py routed.json pnr-third.png                   # picture
```

`--timing-allow-fail` let the run write its figures although clocks fail; it is not a release
setting.

## What changed since the second record

The static placer spreads the logic without regard to the rows that hold multipliers and block
RAM, and then moves all of them to legal sites in one step. In run F1 of the second record that
step raised the placer's wire length estimate from 406,000 to 620,000, and the logic around the
moved blocks never fully recovered (588,000 after refinement). `flow/floorplan.py` now binds
every multiplier and block RAM before placement, in groups that follow the unit bands: the IFFT
twiddle multipliers in DSP row 10, each polyphase unit's 14 multipliers in rows 34 and 58 with
its history RAMs below them in EBR row 46, the stages and the output chain to the right, the
slot gain units on the left, and the 54 capture RAMs in EBR rows 70 and 82, away from the
filterbank. The placer then spreads the logic around the fixed blocks: 485,000 before logic
legalization, 544,000 after refinement.

| Run | Placement | Seed | Wire length after refinement | Overused wires at router2 iteration 8, 14, 20 | End |
|---|---|---|---|---|---|
| F1 (second record) | regions | 1 | 588,000 | 6,301, 1,706, 656 | best 167 at iteration 46, then diverged |
| I1 | regions, blocks bound | 1 | 544,000 | 4,318, 925, 311 | routed at iteration 83 |

## Clocks after routing

| Clock | Constraint (MHz) | Routed (MHz) | Result |
|---|---|---|---|
| clk_ts | 245.76 | 163.21 | FAIL |
| clk_link | 122.88 | 97.62 | FAIL |
| clk_dac | 122.88 | 94.55 | FAIL |
| clk_dp | 81.92 | 68.79 | FAIL |
| clk_ctl | 61.44 | 67.28 | pass |
| u_link_io.link_clk_raw | 245.76 | 560.85 | pass |

Slack histogram of the routed image (nextpnr, bins of 0.9 ns, one mark per 271 endpoints): two
bins below -0.65 ns with fewer than 271 endpoints each, one bin from -0.65 to +0.25 ns with 271
to 541; every other endpoint has more than 0.25 ns of slack. The lowest bin starts at -2.44 ns,
the clk_dac worst path.

Hold: nextpnr-ecp5 0.11 has no hold analysis, so hold was not checked. This stays open.

## Crossings

Worst routed path of each clock pair against the bounds of the crossing table in the
specification (Resets and clock-domain crossings); all pass in the report as it stands now.

| From | To | Worst routed path (ns) | Bound (ns) |
|---|---|---|---|
| clk_ctl | clk_dac | 7.05 | 16.30 |
| clk_ctl | clk_dp | 5.87 | 24.40 |
| clk_ctl | clk_link | 4.86 | 16.30 |
| clk_ctl | clk_ts | 5.74 | 8.14 |
| clk_dac | clk_ctl | 4.68 | 32.60 |
| clk_dac | clk_dp | 3.27 | 24.40 |
| clk_dac | clk_ts | 1.60 | 4.07 |
| clk_dp | clk_ctl | 5.73 | 32.60 |
| clk_dp | clk_dac | 6.26 | 8.14 |
| clk_dp | clk_link | 1.59 | 8.14 |
| clk_dp | clk_ts | 7.85 | 8.14 |
| clk_link | clk_dp | 5.86 | 8.14 |
| clk_link | clk_ts | 3.85 | 8.14 |
| clk_ts | clk_ctl | 2.28 | 32.60 |
| clk_ts | clk_dac | 2.24 | 4.07 |
| clk_ts | clk_dp | 2.80 | 4.07 |
| clk_ts | clk_link | 1.37 | 8.14 |
| u_link_io.link_clk_raw | clk_dp | 0.90 | 12.20 |

The first report of this run failed two crossings: clk_ts to clk_link was not in the table, and
the clk_dp to clk_ts pair (bound 4.07 ns) reported 7.85 ns. Both worst paths are two-flop
synchronizers of the timebase arming (the link open level into clk_link, the forwarded clock
present level into clk_ts) that the crossing table did not list. They are now rows of the
table (commit 70c3cba). Because nextpnr reports only the worst path of a pair, the synchronous
capture of the cycle boundaries is now checked on its own nets:

| Net | Clock-to-q and routed delay (ns) | Bound (ns) | Result |
|---|---|---|---|
| `u_timebase.dp_toggle` | 1.81 | 4.07 | pass |
| `u_timebase.dac_toggle` | 2.06 | 4.07 | pass |
| `dac_eclk_stop` | 5.42 | 4.07 | FAIL |

The last row is the route from the clk_ctl flop that releases the DAC edge clock to the STOP
input of its ECLKSYNCB, which nextpnr does not time and which must stay shorter than one edge
clock period (Clocks, Divider phase). It fails: the placer put the flop at column 112, row 63,
14 columns and 17 rows from the bridge site at column 126, row 46. The floorplan now keeps the
stop and divider reset flops of each side in a small box beside their ECLKSYNCB.

For the two capture nets and design review findings 7 and 16 this is the setup side, at the one timing corner that
nextpnr-ecp5 models; the hold side and a second corner are not checked. The check was seen to
fail on a copy of the report with the `dp_toggle` delay raised to 4.0 ns, and on one without the
`dac_toggle` net.

## Worst paths

nextpnr-ecp5 0.11 reports one critical path per pair of clocks, so these are the worst paths
of the ten worst pairs, not the ten worst paths of the image.

| Launch | Capture | Delay (ns) | Required (ns) | Slack (ns) | From | To |
|---|---|---|---|---|---|---|
| clk_dac | clk_dac | 10.58 | 8.14 | -2.44 | `rst_dac` (reset synchronizer) | `u_dac_fifo.rd_dac` |
| clk_dp | clk_dp | 14.54 | 12.21 | -2.33 | `u_readback.slot_index` | `u_slot_gain.power_location` |
| clk_link | clk_link | 10.24 | 8.14 | -2.11 | `u_link_rx.u_hold.pair` | `u_link_rx.u_hold.wr_word` |
| clk_ts | clk_ts | 6.13 | 4.07 | -2.06 | `u_latency.held` | `u_latency.held` |
| clk_dp | clk_ts | 7.85 | 8.14 | 0.29 | `u_link_monitor.clock_present` | `u_align_inputs.meta` |
| clk_ts | clk_dp | 2.80 | 4.07 | 1.27 | `u_latency.held` | `u_latency.dst_value` |
| clk_ctl | clk_ctl | 14.86 | 16.28 | 1.41 | `u_capture` block RAM | `u_regs.rd_data` |
| clk_ts | clk_dac | 2.24 | 4.07 | 1.83 | `u_timebase.read_window` | `u_timebase.rotation` |
| clk_dp | clk_dac | 6.26 | 8.14 | 1.88 | `u_dac_fifo.tag` | `u_dac_fifo.rd_dac` |
| clk_link | clk_dp | 5.86 | 8.14 | 2.28 | `u_link_rx.sent_count` | `u_link_rx.dp_lane_errors` |

What each failing path is:

- clk_dac: the clk_dac reset leaves its synchronizer at column 112, row 66 and reaches the DAC
  FIFO's read side at row 4 after 7.80 ns of routing, then one LUT into the set/reset of the
  output registers. The reset serves the whole clk_dac domain along the DAC banks.
- clk_dp: the host read-back of a slot's power turns the slot number into word and lane with a
  divide and remainder by six, 12 ns of carry chains.
- clk_link: the bad flag of a slot word is an OR over ten lane pairs and six samples; the pair
  register sits 21 tiles from the OR tree (4.97 ns of routing) ahead of six LUT levels.
- clk_ts: the latency value crossing to clk_dp compares its 16-bit held copy with the source in
  front of the load enable, four LUT levels at 245.76 MHz.

## Resources

| Resource | Used | Available |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 59,628 | 83,640 (71%) |
| Flip-flops | 43,884 | 83,640 (52%) |
| LUT RAM write ports (TRELLIS_RAMW) | 1,028 | 10,455 |
| Block RAM (DP16KD) | 124 | 208 |
| Multipliers (MULT18X18D) | 114 | 156 |
| I/O logic | 37 | 224 |
| I/O | 49 | 365 |

Multipliers by unit and DSP row:

| Unit | row 10 | row 34 | row 58 | total |
|---|---|---|---|---|
| filterbank polyphase units | 0 | 20 | 22 | 42 |
| filterbank IFFT | 26 | 2 | 0 | 28 |
| slot gain | 4 | 4 | 4 | 12 |
| stage 2 | 12 | 0 | 0 | 12 |
| stage 1 | 0 | 6 | 6 | 12 |
| output chain | 0 | 3 | 3 | 6 |
| pulse builder | 0 | 0 | 2 | 2 |
| all (52 per row) | 42 | 35 | 37 | 114 |

Block RAMs by unit and EBR row:

| Unit | row 22 | row 46 | row 70 | row 82 | total |
|---|---|---|---|---|---|
| capture buffer | 0 | 0 | 26 | 28 | 54 |
| filterbank polyphase units | 12 | 18 | 0 | 0 | 30 |
| slot gain | 4 | 4 | 4 | 0 | 12 |
| stage 2 | 9 | 0 | 0 | 0 | 9 |
| stage 1 | 0 | 9 | 0 | 0 | 9 |
| slot FIFO | 0 | 0 | 0 | 4 | 4 |
| pulse builder | 0 | 0 | 3 | 0 | 3 |
| link receiver | 0 | 0 | 0 | 3 | 3 |
| all (52 per row) | 25 | 31 | 33 | 35 | 124 |

Placed cells by unit are in `pnr-third.txt`, the key of `pnr-third.png` (filterbank 24,600,
stage 1 16,457, stage 2 16,343, output chain 11,930, slot gain 11,577, link receiver 6,181).

## Run time

Placement 14 minutes (static placer with 3 threads, of which 273 s of refinement), router2
1,214 s, router1 legality check 17 s: 34 minutes from start to the written image.

## Other runs of this session

All on the netlist of fa3617d with `--timing-allow-fail`; those marked stopped were ended by
hand.

| Run | Change | Result |
|---|---|---|
| E1 | router1 on the placement of run F5 | failed after 35 minutes: no route for one arc of a stage 1 net |
| H0.7, H0.6 | HeAP placer, `--placer-heap-beta` 0.7 and 0.6, no regions | identical placements, so the option had no effect here; 44,499 overused wires at iteration 3 (F1: 29,839), stopped |
| P4 | filterbank parts in boxes of their own (assembler, IFFT, reorder, polyphase) | 1,696 overused wires at iteration 19 (F1: 757); the congestion moved to stage 2's halfband; stopped |
| N1 | `--no-tmdriv` | wire length 762,000, 92,596 overused wires at iteration 1; stopped |
| J1 | blocks bound as in I1, no logic regions except the timebase | 2,103 overused wires at iteration 13 (I1: 1,175); stopped |
| I3 | as I1, seed 3 | routed at router2 iteration 88 (placement 16 minutes, router2 1,348 s); clk_dp 66.62 MHz, clk_ts 162.65, clk_link 105.26, clk_dac 91.43, clk_ctl 65.37; every crossing within its bound; capture nets 1.75 and 1.51 ns; DAC edge clock stop route 4.49 ns, fails |

## What the next run must change

1. The four failing paths above. The clk_dp, clk_ts and clk_dac ones are shortened in commit
   a122859 (slot location table, registered bundle comparison, a local copy of the clk_dac
   reset at the DAC FIFO); the clk_link one is not yet: the bad-flag OR of the frame hold needs
   its per-pair terms one cycle ahead.
2. nextpnr reports only the worst path of each clock pair, so each of these four hides the next
   ones. Run I3 of the same netlist shows some of them: clk_dp, the same slot location
   arithmetic on the host gain write (15.01 ns, also replaced by the table in a122859);
   clk_dac, the DAC rotation from the timebase box to the DAC transmitter at row 5 (9.12 ns of
   routing in 10.94); clk_link, the word aligner of lane 13 spread from column 26 to column 2
   (7.64 ns of routing in 9.50). The DAC FIFO and transmitter need a box beside the DAC pins
   and the timebase rather than the whole output band.
3. The DAC edge clock stop route (5.42 ns against 4.07): the stop flops now have a box beside
   each ECLKSYNCB in `flow/floorplan.py`, not yet placed and routed.
4. Hold is not analysed by nextpnr-ecp5 0.11; a hold check needs another tool or a script over
   the routed delays.
