# Fourth place and route of the whole image: three rounds of path fixes

Run P1 placed and routed the netlist of commit c4da5d2, which carries the fixes for the worst
paths of the third record's runs I1 and I3 (commits a122859 and c4da5d2), with the floorplan of
commit d330daf (boxes for the edge clock stop flops and for the DAC FIFO and transmitter). It
routed with no overused wire after 72 router2 iterations. Timing is still not met, but every
failing clock moved closer, and the DAC edge clock stop route now passes. Runs P2 and P3, at
the end, each take the fixes for the paths of the run before.
Tools: Yosys 0.69+post, nextpnr-ecp5 0.11.1.

```
python3 flow/build.py pnr --seed 1 --timing-allow-fail      # synth 497 s, place and route 1,536 s
python3 scripts/pnr_report.py build/pnr-seed1               # tables below
python3 scripts/placement_png.py build/pnr-seed1/routed.json pnr-fourth.png   # run P1; -p2, -p3 for P2, P3
```

## Clocks after routing

| Clock | Constraint (MHz) | P1 (MHz) | I1, third record (MHz) | Result |
|---|---|---|---|---|
| clk_ts | 245.76 | 184.77 | 163.21 | FAIL |
| clk_link | 122.88 | 110.34 | 97.62 | FAIL |
| clk_dac | 122.88 | 119.23 | 94.55 | FAIL |
| clk_dp | 81.92 | 74.21 | 68.79 | FAIL |
| clk_ctl | 61.44 | 72.34 | 67.28 | pass |
| u_link_io.link_clk_raw | 245.76 | 618.05 | 560.85 | pass |

Hold: not analysed (nextpnr-ecp5 0.11 has no hold analysis).

nextpnr's slack histogram for this run has one to 294 endpoints between -3.8 and -2.8 ns, below
the worst path that nextpnr reports for any one clock (-1.34 ns). Which endpoints these are was
not found: nextpnr lists one path per clock pair, and the per-pair crossing paths are held to
the crossing table's bounds below, not to nextpnr's slack. The run I1 histogram of the third
record may hold such endpoints too.

## Crossings and timed nets

Every crossing passes its bound (worst routed path per pair, ns): clk_ctl to clk_dac 3.64,
to clk_dp 5.43, to clk_link 3.77, to clk_ts 5.24; clk_dac to clk_ctl 4.22, to clk_dp 4.45, to
clk_ts 1.06; clk_dp to clk_ctl 7.28, to clk_dac 6.21, to clk_link 2.61, to clk_ts 5.96;
clk_link to clk_dp 6.28, to clk_ts 3.84; clk_ts to clk_ctl 1.86, to clk_dac 1.81, to clk_dp
2.07, to clk_link 1.15; forwarded clock to clk_dp 1.30.

| Net | Clock-to-q and routed delay (ns) | Bound (ns) | Result |
|---|---|---|---|
| `u_timebase.dp_toggle` | 1.54 | 4.07 | pass |
| `u_timebase.dac_toggle` | 1.52 | 4.07 | pass |
| `dac_eclk_stop` | 2.77 | 4.07 | pass (5.42 in run I1) |

## Worst paths

One per pair of clocks (all that nextpnr-ecp5 0.11 reports), the ten with the least slack.

| Launch | Capture | Delay (ns) | Required (ns) | Slack (ns) | From | To |
|---|---|---|---|---|---|---|
| clk_ts | clk_ts | 5.41 | 4.07 | -1.34 | `u_timebase.latency_measured` | `u_latency.differs` |
| clk_dp | clk_dp | 13.48 | 12.21 | -1.27 | `u_timebase.dp_start` | `u_slot_fifo.sample_mem` read enable |
| clk_link | clk_link | 9.06 | 8.14 | -0.92 | `u_link_rx.g_lane[8].u_aligner.offset_later` | the same register's reset |
| clk_dac | clk_dac | 8.39 | 8.14 | -0.25 | `u_dac_fifo.rd_dac` | `u_dac_tx.clip_flags_even` |
| clk_link | clk_dp | 6.28 | 8.14 | 1.86 | `u_link_rx.sent_lane` | `u_link_rx.dp_lane_errors` |
| clk_dp | clk_dac | 6.21 | 8.14 | 1.93 | `u_dac_fifo.tag` | `u_dac_fifo.rd_dac` |
| clk_ts | clk_dp | 2.07 | 4.07 | 2.00 | `u_timebase.dp_window` | `u_timebase.dp_start` |
| clk_dp | clk_ts | 5.96 | 8.14 | 2.18 | `u_link_monitor.clock_present` | `u_align_inputs.meta` |
| clk_ts | clk_dac | 1.81 | 4.07 | 2.26 | `u_timebase.read_window` | `u_timebase.rotation` |
| link_clk_raw | link_clk_raw | 1.62 | 4.07 | 2.45 | `u_link_io.monitor_count` | `link_clk_div16` |

What the four failing ones are:

- clk_ts: the latency value crosses from the timebase to the latency bundle 2.31 ns away and
  then meets the bundle's 16-bit compare (four LUT levels) in the same cycle.
- clk_dp: dp_start leaves the timebase box (column 107) for the slot FIFO (column 31), 6.65 ns,
  and then passes the slot cycle compares and the FIFO's empty compare before the read enable
  of its block RAM.
- clk_link: a lane's word aligner spread over 24 columns of the link band (as in run I3).
- clk_dac: the clip flags are computed beside the DAC FIFO's output at row 15 and registered
  beside the clip counters at row 68 (4.30 ns of routing).

## Resources and run time

Logic cells 59,973 of 83,640 (72%), flip-flops 43,927, block RAM 124, multipliers 114 with the
same rows and units as run I1 (`pnr-third.md`). Placement about 16 minutes (static placer with 3
threads, 594 s of refinement), router2 443 s, router1 legality check 16 s.

## What the next run must change

The clk_ts, clk_dp and clk_dac paths above are changed in commit eed6287 (the bundle registers
its source before the compare and joins the timebase box; dp_start joins the slot FIFO read
decision last; the clip flags take one more register). The lane aligner is not changed.

## Run P2: the second round

Run P2 placed and routed the netlist of commit eed6287 with its floorplan (the latency bundle
joined the timebase box), seed 1, same command. It routed with no overused wire after 95
router2 iterations (placement about 15 minutes with 404 s of refinement, router2 598 s).

| Clock | Constraint (MHz) | P2 (MHz) | P1 (MHz) | Result |
|---|---|---|---|---|
| clk_ts | 245.76 | 175.10 | 184.77 | FAIL |
| clk_link | 122.88 | 99.13 | 110.34 | FAIL |
| clk_dac | 122.88 | 140.45 | 119.23 | pass |
| clk_dp | 81.92 | 67.57 | 74.21 | FAIL |
| clk_ctl | 61.44 | 72.76 | 72.34 | pass |
| u_link_io.link_clk_raw | 245.76 | 427.17 | 618.05 | pass |

clk_dac now meets its clock; its worst path is inside the DAC FIFO (7.12 ns against 8.14).
Every crossing is within its bound (worst: clk_link to clk_dp 6.91 ns against 8.14), and the
timed nets pass (`dp_toggle` 1.35 ns, `dac_toggle` 1.75, DAC edge clock stop 1.92, all against
4.07). Logic cells 60,111, flip-flops 44,185. Hold not analysed.

The three failing clocks show the paths behind P1's:

| Clock | Delay (ns) | Required (ns) | Path |
|---|---|---|---|
| clk_dp | 14.80 | 12.21 | read-back address to the latency statistic, which moved into the timebase box with the bundle, and back to the read-back response: 13.09 ns of routing |
| clk_link | 10.09 | 8.14 | a lane aligner's `offset_later` loop again (lane 18) |
| clk_ts | 5.71 | 4.07 | the clk_ts reset flop, left outside the timebase box, 3.98 ns from the read phase logic |

P2 is slower than P1 on clk_dp, clk_ts and clk_link, each through a path that the P1 fixes did
not touch, so nextpnr's one path per clock is not enough to say that the round of fixes gained
or lost anything beyond clk_dac. Commit 2ebac1d gives the read-back a registered copy of the
statistics and puts the clk_ts reset flop in the timebase box; the lane aligner is still not
changed.

## Run P3: the third round

Run P3 placed and routed the netlist of commit 2ebac1d (the read-back's copy of the
statistics) with the floorplan of commit 950b438 (the clk_ts reset flop and the whole latency
bundle in the timebase box), seed 1, same command. It routed after 85 router2 iterations
(placement about 15 minutes with 398 s of refinement, router2 502 s).

| Clock | Constraint (MHz) | P3 (MHz) | P2 (MHz) | P1 (MHz) | Result |
|---|---|---|---|---|---|
| clk_ts | 245.76 | 180.05 | 175.10 | 184.77 | FAIL |
| clk_link | 122.88 | 87.21 | 99.13 | 110.34 | FAIL |
| clk_dac | 122.88 | 135.01 | 140.45 | 119.23 | pass |
| clk_dp | 81.92 | 75.70 | 67.57 | 74.21 | FAIL |
| clk_ctl | 61.44 | 72.80 | 72.76 | 72.34 | pass |
| u_link_io.link_clk_raw | 245.76 | 432.71 | 427.17 | 618.05 | pass |

Logic cells 59,963, flip-flops 44,475. Hold not analysed. Timed nets: `dp_toggle` 1.74 ns,
`dac_toggle` 1.51, DAC edge clock stop 1.96 (bounds 4.07); the slot FIFO's Gray pointer bits
at most 1.78 ns (write) and 2.46 ns (read) against 8.14.

Crossings: the worst clk_link to clk_dp path, a lane error count bundle, took 9.34 ns. It is
within its own bound (one clk_dp period, 12.2 ns), but the report had held the whole pair to
the 8.14 ns of the FIFO pointers, which nextpnr hides behind the worst path of the pair. The
report now checks every Gray pointer net by name (above) and holds the pair to the status
bound (commit bd323c2); with that change every crossing of P3 passes.

| Clock | Delay (ns) | Required (ns) | Path |
|---|---|---|---|
| clk_link | 11.47 | 8.14 | the clk_link reset flop, placed at column 39 outside the link band, through the link enable logic to a lane aligner: 10.38 ns of routing |
| clk_ts | 5.55 | 4.07 | the latency bundle's held copy to its registered comparison, a 16-bit compare tree |
| clk_dp | 13.21 | 12.21 | forwarded clock present (link monitor) to the commit control state |
| clk_dac | 7.41 | 8.14 | DAC rotation to the DAC transmitter (passes) |

clk_dp is the best of the routed runs so far and clk_dac has met its clock in two runs in a
row. The clk_link path moved from the lane aligner loop to the reset distribution; commit
90d90f8 keeps the reset flop and the link enable synchronizer in the link band.

## Run P4: the link band floorplan change

Run P4 placed and routed the netlist of run P3 again, with the floorplan of commit 90d90f8
(the clk_link reset flop and the link enable synchronizer in the link band), seed 1. It routed
after 109 router2 iterations (placement about 20 minutes with 590 s of refinement, router2
496 s).

| Clock | Constraint (MHz) | P4 (MHz) | P3 (MHz) | Result |
|---|---|---|---|---|
| clk_ts | 245.76 | 179.18 | 180.05 | FAIL |
| clk_link | 122.88 | 93.00 | 87.21 | FAIL |
| clk_dac | 122.88 | 133.53 | 135.01 | pass |
| clk_dp | 81.92 | 74.68 | 75.70 | FAIL |
| clk_ctl | 61.44 | 71.63 | 72.80 | pass |
| u_link_io.link_clk_raw | 245.76 | 358.55 | 432.71 | pass |

Every crossing and timed net passes (worst crossing clk_link to clk_dp 8.19 ns against 12.2;
Gray pointers at most 2.08 ns; DAC edge clock stop 2.40 ns). The reset path is gone from the
clk_link top, which is again a lane aligner's `offset_later` loop (lane 15, 10.75 ns). The
clk_ts worst path is now the timebase arming logic (`link_seen_up` to `link_open_ts`, 5.58 ns)
and the clk_dp one dp_start from the timebase to the output chain (13.39 ns).

## Run P5: the netlist of the current RTL

Run P5 placed and routed the netlist of commit d3937dc (the two-stage bundle comparison; the
RTL has not changed since) with the floorplan of commit 90d90f8, seed 1, with the command of
`flow/build.py pnr` run by hand in a folder of its own, without the bitstream:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json <netlist of d3937dc> --seed 1 \
    --placer static --router router2 --pre-place flow/floorplan.py --threads 3 \
    --report report.json --detailed-timing-report --write routed.json \
    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --timing-allow-fail
```

It routed after 111 router2 iterations, 24 minutes in all (452 s of refinement, router2
587 s).

| Clock | Constraint (MHz) | P5 (MHz) | Best of the earlier runs (MHz) | Result |
|---|---|---|---|---|
| clk_ts | 245.76 | 197.08 | 184.77 (P1) | FAIL |
| clk_link | 122.88 | 107.97 | 110.34 (P1) | FAIL |
| clk_dac | 122.88 | 141.72 | 140.45 (P2) | pass |
| clk_dp | 81.92 | 73.30 | 75.70 (P3) | FAIL |
| clk_ctl | 61.44 | 71.80 | 72.80 (P3) | pass |
| u_link_io.link_clk_raw | 245.76 | 376.51 | 618.05 (P1) | pass |

Logic cells 59,966 of 83,640 (72%), flip-flops 44,514, block RAM 124, multipliers 114 in the
same rows as run I1. Every crossing passes (worst clk_link to clk_dp 6.77 ns against 12.2,
clk_ctl to clk_ts 6.69 against 8.14); timed nets: `dp_toggle` 1.63 ns, `dac_toggle` 1.52, DAC
edge clock stop 2.24 (bounds 4.07), Gray pointers at most 1.77 ns (bound 8.14). Hold not
analysed.

| Clock | Delay (ns) | Required (ns) | Path |
|---|---|---|---|
| clk_dp | 13.64 | 12.21 | dp_start from the timebase box to the slot gain's run overrun flag |
| clk_link | 9.26 | 8.14 | a lane aligner's `offset_later` loop (lane 13) |
| clk_ts | 5.07 | 4.07 | the timebase's alignment delay to its offset adjustment |
| clk_dac | 7.06 | 8.14 | clip counter to the clip event flag (passes) |

## What the next run must change

- dp_start has been the clk_dp worst path in three runs (P1, P4, P5), each time to another
  unit: it leaves the timebase box beside the DAC pins for the slot FIFO, the slot gain and
  the output chain across the die. It cannot take a register without moving the datapath
  start, so the timebase must hand it over one clk_dp cycle earlier and the copies for the
  far units take the register.
- The lane aligner's `offset_later` loop (clk_link in runs I3, P1, P2, P4 and P5) is one
  cycle by design; its flip-flops need to stay with the logic of their lane.
- clk_ts is 197 MHz against 245.76 with the timebase's own arithmetic on top.
- Hold is not analysed.
