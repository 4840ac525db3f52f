# Top-level cases at 52 slots

Release 2.0 sets `SLOTS_ACTIVE` to 52, so BUILD reads 52 and slots 48 to 51 can be enabled.
The cases below were added for it and run at commit 80aa66e with `python3 tb/top/run_top.py
<case>`, three at a time on a shared machine, every one against the model bit for bit. The
long cases ran with `make full` and `make top-long` at the same commit.

| Case | Result | DAC samples compared | Other figures | Wall (s) |
|---|---|---|---|---|
| `slots52` | pass | 18,240 | latency 2,300 ticks | 4 |
| `lane_loss52` | pass | 13,343 | output at zero 846 ticks after the fault | 4 |
| `all_lane_loss52` | pass | 23,322 | 522 ticks, latencies 2,300 and 2,299 | 5 |
| `clock_loss52` | pass | 27,014 | 276 ticks, latencies 2,300 and 2,301 | 6 |
| `commit_enable52` | pass | 114,240 | commit in force from period 1,031 | 9 |
| `commit_disable52` | FAIL | 114,240 | 537 mismatches | 10 |
| `commit_bin_swap` (48 slots) | FAIL | 114,240 | 419 mismatches | 8 |
| `stats_clip52` | pass | 45,120 | statistics equal to the model | 8 |
| `agc_auto52` | pass | 448,320 | 156 SLOT_GAIN reads equal to the model | 22 |
| `agc_hot52` | pass | 448,320 | 156 reads, slot 48 and no other backed off | 22 |
| `slots52_long` | pass | 496,960 | slot FIFO 0/0, no alarm, statistics equal | 31 |
| `agc_auto52_long` | pass | 569,920 | 156 reads, updates at 4,096 and 7,168 | 31 |

`CI_JOBS=2 make test` at commit 505d26b ended with `77 passed, 0 failed in 604 s` and three
known misses: `gain-readback-manual`, `top-commit-disable52` and `top-commit-bin-swap`.
`make full` passed both long cases (`slots48_long` in 24 s and `slots52_long` in 31 s), and
`make top-long` ended with `top-long: 0 of 6 cases failed` after 3 min 12 s. The vectors of
the existing cases did not change, because `model/stimulus.py` was not changed.

## Commit map timing

`commit_disable52` failed at the switch:

```
    tick 67996: exact, expected 2b68, got 2b69
  FAIL: exact ticks 2077 to 116317: 114240 samples compared, 537 mismatches, 0 missing, 0 skipped by a realignment
  the image swapped its pulse bank in cycle 10 of segment period 1030 (datapath period 1015), and the builder's 700 periods end at segment period 1031
```

The mismatches span DAC samples 65,919 to 66,513, about the impulse response of one slot
period, with differences up to 3,350 LSB. The pins were written out with
`--plusarg=+dump_pins=FILE` and compared with variants of the model in which the switch of
chosen slots moves by one period. Only slots 48 to 51 taken out one period early, in datapath
period 1,015, matched every sample. To tell the map from the gains, a 48-slot case that swaps
the bins of slots 20 and 40 (slot words 3 and 6) was run and failed the same way, also on the RTL
of release 1.1 (BUILD 48). A monitor bound to `frame_assembler` in a scratch build then showed
when the committed map arrives:

```
fa_monitor: slot_enable changes to 0ffffffffffff at assembler cycle 67046; word now valid=1 word=3; last word 8 at cycle 67040, last word 0 at cycle 67043, words of assembler period 1015
fa_monitor: slot_bin changes at assembler cycle 63802; word now valid=1 word=3; last word 8 at cycle 63796, last word 0 at cycle 63799, words of assembler period 1015
```

| Case | Against the reference | Against the model with the map of words 3 to 8 one period early |
|---|---|---|
| `commit_disable52` | 537 mismatches | 0 |
| `commit_bin_swap` | 419 mismatches | 0 |

The cause is in the RTL. In manual gain mode `dp_control` switches `slot_enable` and `slot_bin`
at the end of the period as the slot FIFO side counts it, while the gained words of that period
are still on their way through `slot_gain`. Synthesis filterbank (Operation) requires the map
to reach the assembler after word 8 of the last old period. The gains and the pulse bank switch
on time, since the pulse bank swap is already delayed. A fix needs the enables and bins delayed
by the slot gain's latency on their way to the filterbank, as the bank swap is. It was not
made, so both cases stay in CI as known misses. `commit_enable52` passes only because the old
gains of slots 48 to 51 are zero, and the monitor and the model variants were scratch tools that
are not committed.

## Choices that were tried first

`agc_auto52` was first run with `BL = 1`, like `agc_auto`. The pins matched, but the read-back
failed its Updates check:

```
  FAIL: alignment 0: every slot read back after the update at period 2048 (missing [32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51])
```

A round of 52 SLOT_GAIN reads took 212 us against a block of 133 us, so `agc_auto52` and
`agc_hot52` use `BL = 2`.

`agc_hot52` was also run with `testbench.statistics` set, to compare its clip counters (4 and 7,
equal to the model). The run failed with 125 MISO timing violations and 14 of 54 CANCEL_ENERGY
reads that matched no window of the model, because the gain read-back and the statistics reads
lock the SPI host separately and their transactions overlap. The committed case keeps the
statistics off, and `stats_clip52` compares the counters at 52 slots instead.

## Check of the new full-run checks

`scripts/full_runs.py` now fails a clean case whose `status[3]` rises, which is how a DAC FIFO
overflow or underflow shows. A copy of the RTL whose DAC FIFO sets its error flag on every read,
with the samples untouched, passed `run_top.py` and failed the script:

```
slots52: FAIL: status[3] alarm rose 1 time, 37 us of link, 18240 DAC samples compared, slot FIFO 0 overflows and 0 underflows, status[3] alarm 1 rises, 5 s
```

The check that a statistics case compares both clip counters failed on a log of `slots52_long`
with those two lines removed (`no CLIP_EVEN and CLIP_ODD comparison`). `slots52` also failed
against the RTL of release 1.1, which refuses the enables of slots 48 to 51 (13,173 mismatches).

## Not checked

- `make coverage`, the netlist smoke test and the four-state run were not run with the new
  cases.
- Both failing commits fell in a period of `P mod 3 = 1`, and no commit in the other two period
  lengths was tried.
- The 52-slot loss cases show a one-cycle pulse on `status[3]` about 230 ns before the output
  returns, as `all_lane_loss` does at 48 slots. No check judges it, and its source was not traced.

## Fix

Commit faa3bb0 gives the filterbank its own copy of the map in `dp_control`, loaded
`SLOT_GAIN_PIPE` (6) cycles after an immediate switch and at once for a switch at a gain
update, and asserts in simulation that the filterbank's map changes only between two periods at
its input. With the fix both cases pass, and `make test` in the working tree of faa3bb0 ended
with `79 passed, 0 failed in 399 s` and `gain-readback-manual` as the one known miss.

| Case | Before | After |
|---|---|---|
| `commit_disable52` | 537 mismatches | 0 of 114,240 |
| `commit_bin_swap` | 419 mismatches | 0 of 114,240 |

A copy of the RTL with the map loaded two cycles after the switch stops `commit_disable52` on
the new assertion (`slot map reaches the filterbank inside a period`), so the assertion was
seen to fail once.
