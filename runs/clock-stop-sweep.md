# Clock stops at low latency targets

Command: `make clock-stop` (`scripts/clock_stop_sweep.py`, 12 runs side by side)  
Commit: e72f38e RTL and testbench (the script was added in the commit after it)  
Run on: 2026-12-25, 1,048 runs of `clock_loss`, about 8 minutes

Fixed latency (Clock stop) derives that a stop of the link clock can set ERROR[4] at a
`LATENCY_TARGET` of at most 2,076 ticks, or 2,026 ticks with the link at its phase at the
alignment, because the datapath reads the slot FIFO for up to 166 ticks after the last clk_link
edge. The sweep copies `clock_loss` with other targets, stop bits and link phases. Group
`aligned` has no wander, and group `drift` moves the link about 44 ticks late between frames
13 and 19, after the alignment and before the stop in frame 20.

| Group | Runs | Highest target with ERROR[4] | Lowest target without | Bound |
|---|---|---|---|---|
| aligned, 8 stop bits, 4 link phases, 1,936 to 2,160 ticks in steps of 8 | 928 | 1,992 | 1,976 to 2,000 by stop bit and phase | 2,026 |
| drift, 4 stop bits, 2 link phases, 1,992 to 2,104 ticks in steps of 8 | 120 | 2,040 | 2,024 to 2,048 | 2,076 |

```
aligned: highest target with ERROR[4] 1992, bound 2026
drift: highest target with ERROR[4] 2040, bound 2076
clock-stop: 1048 runs, 0 problems
```

Every run passed all testbench checks, counted 0 losses of framing and 2 clock losses (the
case's stop and the end of the stream), and set ERROR[4] exactly when the testbench counted a
slot FIFO underflow. Within each stop bit and link phase, no target below the highest one
with ERROR[4] was clear. The highest targets lie 34 and 36 ticks below the bounds. The derivation
takes the least read slack of the word schedule and the latest close of the FIFO together,
which no single run combined.

The script was seen to fail on a bad input: with `--bound-aligned 1980 --bound-drift 2030` it
reported the 41 runs with ERROR[4] above those bounds and exited with 1, with the same results
otherwise.

Not run: wander together with the stop, drift of a full 2D, and stops in the first segment's
preamble.

## Release 2.5 (commit 558d6d9, the RTL of 6d400d3)

`make clock-stop` on a clean clone of commit 558d6d9, with the four-frame alignment pattern in
the model and the lane aligner: 1,048 runs, 0 problems, exit 0. The highest target with
ERROR[4] is again 1,992 ticks without wander (bound 2,026) and 2,040 ticks with drift (bound
2,076), so the slower hunt after the stop moved none of them.

## Commit 95b5dd6 (the RTL of 3df146e)

`make clock-stop` on a clean clone of commit 95b5dd6, with the receiver's new hunt: 1,048 runs,
0 problems, exit 0. The highest target with ERROR[4] is again 1,992 ticks without wander (bound
2,026) and 2,040 ticks with drift (bound 2,076), so the faster hunt after the stop moved none of
them.

## Commit 91da269 (the RTL of 2aeff5f)

`make clock-stop` on a clean clone of commit 91da269, with the hunt after a failed check and the
alignment with the DAC held: 1,048 runs, 0 problems, exit 0, in about 12 minutes. The highest
target with ERROR[4] is again 1,992 ticks without wander (bound 2,026) and 2,040 ticks with
drift (bound 2,076).
