# Full-length top-level runs

`make full` at commit cf4159e ran the one long case that exists, `slots48_long`: 48 slots spread
over 30 dB with the composite 12 dB below full scale, 1,536 payload frames (1.0 ms of link at
full load), manual gains from the targets, and the testbench's default phase wander of 50 ns
over 80 us, which is about 12 wander periods. Every DAC sample of the run was compared with the
model.

| Case | Result | Link | DAC samples compared | Slot FIFO overflows / underflows | Checks | Wall time |
|---|---|---|---|---|---|---|
| slots48_long | pass | 1,011 us | 496,960 of 496,960, 0 mismatches | 0 / 0 | 13 passed, 0 failed | 41 s with the simulator already built (about 80 s more to build it) |

From the log of the run:

```
  pass: latency after alignment 0 is 2300 ticks, target 2300 to one tick
  pass: exact ticks 2077 to 499037: 496960 samples compared, 0 mismatches, 0 missing, 0 skipped by a realignment
slot FIFO: 0 overflows, 0 underflows
```

The statistics read at the end gave CLIP_EVEN and CLIP_ODD of 0, FRAMING_LOSSES of 0, a slot
FIFO fill of 49 to 72 words (FIFO_FILL 0x00480031) and OVERFLOW1 of 2, so stage 1 left two peaks
to stage 2 for want of a free generator. The model's own count of those two peaks was not
compared, because the testbench does not judge the statistics.

The same run at commit 40c4dc2, after the last status and alignment change of the four-state
run, gave the same figures (496,960 samples, 0 mismatches, FIFO 0 / 0, 34 s).

## Commit 30ef51b

`make full` on a clean clone of the release candidate (`scripts/full_runs.py`):

| Case | Result | Link (us) | DAC samples | Compared | FIFO over/under | Checks | Wall (s) |
|---|---|---|---|---|---|---|---|
| slots48_long | pass | 1011 | 496960 | 496960 | 0/0 | 16 passed, 0 failed | 100 |

`make top-long` on a second clean clone passed all five 48-slot automatic gain cases
(`top-long: 0 of 5 cases failed`), `agc_commit_long` with 144 SLOT_GAIN reads equal to the
model's gain and backoff in force.

## Check of the check

The same script ran a case written only for this purpose (not committed): the smoke plan with
200 payload frames and a link drift of 15,000 ppm, far outside the slot FIFO's margin. It
failed as it should, with `run_top exit 1, slot FIFO 0 overflows, 2 underflows` and 38,566
mismatching samples.

## Not shown

The run is in manual gain mode, because the vector generator writes manual gain cases only.
The automatic gain control, the gain feedback and the capture buffer therefore did not act, and
the run does not show AGC updates or a full capture at the pins. Long forms of the automatic gain
and capture cases go into `FULL_CASES` in the `Makefile` once those cases exist.

## Commit 3a41bcb

`make full` and `make top-long`, each on its own clean clone of commit 3a41bcb, with the other
release runs of that commit on the machine at the same time.

| Case | Result | DAC samples compared | Other checks | Wall (s) |
|---|---|---|---|---|
| slots48_long | pass | 496,960 of 496,960 | slot FIFO 0 overflows, 0 underflows, 16 passed, 0 failed | 79 |
| agc_auto_long | pass | 550,720 | 144 SLOT_GAIN reads equal to the model | 84 |
| agc_step_long | pass | 749,120 | 192 SLOT_GAIN reads equal to the model | 38 |
| agc_hot_long | pass | 550,720 | 144 SLOT_GAIN reads equal to the model | 24 |
| agc_loss_long | pass | 357,287 exact, 983 in the envelope, 97,046 at zero | | 38 |
| agc_commit_long | pass | | 144 SLOT_GAIN reads equal to the model's gain and backoff in force | 31 |

`make top-long` ended with `top-long: 0 of 5 cases failed` after 3 min 36 s, `make full` after
1 min 19 s.

`make capture-full` on a third clean clone of commit 3a41bcb passed: 30 passed, 0 failed, 738 s
of simulation and 790 s in all. The buffer filled with all 24,576 samples, read over SPI, and
every one equalled the model:

```
  pass: capture 0 (tap after cancellation, trig_in trigger, 4096 rows before): 24576 samples equal the model's phase 3 stream with the trigger on row 5064, 2 rows after the event started
capture_full: pass, simulation 738 s, total 790 s
```

## Commit 5e69071, release 1.1

The same runs on clean clones of commit 5e69071, which differs from 3a41bcb only in the
declaration of the frame assembler's per-bank bin copies, each in its own clone and side by side.

| Run | Result | Figures | Wall |
|---|---|---|---|
| `make full` | pass | `slots48_long`: 496,960 of 496,960 DAC samples equal, slot FIFO 0 overflows and 0 underflows, 16 passed, 0 failed | 66 s |
| `make top-long` | `top-long: 0 of 5 cases failed` | the same sample and SLOT_GAIN read counts as at 3a41bcb, 0 mismatches | 3 min 11 s |
| `make capture-full` | pass, 30 passed, 0 failed | all 24,576 samples read over SPI equal the model, trigger on row 5064 | 676 s of simulation, 716 s in all |

## Commit 80aa66e, release 2.0

`make full` now holds `slots52_long` as well: 52 slots over 30 dB at full load for 1,536 payload
frames, manual gains, with the statistics compared with the model. `scripts/full_runs.py` also
fails a clean case on a rise of `status[3]`, which the DAC FIFO's lap tag error drives, so the
DAC FIFO is judged with the slot FIFO (record Top-level cases at 52 slots, where the check is
shown to fail on a planted error). The run was made in a working clone, not a clean one.

| Case | Result | DAC samples compared | Slot FIFO over/under | Alarm rises | CLIP_EVEN/CLIP_ODD (model) | Checks | Wall (s) |
|---|---|---|---|---|---|---|---|
| slots48_long | pass | 496,960 of 496,960 | 0/0 | 0 | not read | 16 passed, 0 failed | 24 |
| slots52_long | pass | 496,960 of 496,960 | 0/0 | 0 | 0/0 (0/0) | 25 passed, 0 failed | 31 |

From the log of `slots52_long`:

```
  pass: exact ticks 2077 to 499037: 496960 samples compared, 0 mismatches, 0 missing, 0 skipped by a realignment
  pass: OVERFLOW1 reads 3, model 3
  pass: CANCEL_ENERGY: 60 of 60 reads in mid-traffic equal E_w >> 16 of a window of the model, 29 of them not zero
slot FIFO: 0 overflows, 0 underflows
```

FIFO_FILL read 0x00480031, a slot FIFO fill of 49 to 72 words as at 48 slots. `make top-long`
at the same commit passed its six cases, `agc_auto52_long` among them with 569,920 DAC samples
and 156 SLOT_GAIN reads equal to the model.

## Commit 9cc31ae

`make full`, `make top-long` and `make capture-full`, each on its own clean clone of commit
9cc31ae, with the release place and route and the other release runs on the machine at the
same time.

| Case | Result | DAC samples compared | Other checks | Wall (s) |
|---|---|---|---|---|
| slots48_long | pass | 496,960 of 496,960 | slot FIFO 0/0, no alarm rise, 17 passed, 0 failed | 62 |
| slots52_long | pass | 496,960 of 496,960 | slot FIFO 0/0, no alarm rise, CLIP_EVEN and CLIP_ODD 0 and 0 as in the model, 26 passed, 0 failed | 28 |
| agc_auto_long, agc_step_long, agc_hot_long, agc_loss_long, agc_commit_long | pass | every sample | 144, 192, 144, 240 and 144 SLOT_GAIN reads equal to the model | 26 to 66 each |
| agc_auto52_long | pass | every sample | 156 SLOT_GAIN reads equal to the model | 29 |
| capture_full | pass | every sample, 24,576 captured samples equal to the model | LATENCY 2300, statistics equal to the model | 673 (632 of simulation) |

`make top-long` ended with `top-long: 0 of 6 cases failed`.

## Commit 1d5b321, alarm pin and fault bits

`status[3]` now rises whenever the output goes down after it was active, which every case does
when its link stops, and the DAC FIFO, slot FIFO and datapath faults set ERROR[6:4] instead of
the pin. `scripts/full_runs.py` therefore fails a clean case on a rise of the pin before the last
fall of `status[2]` and on a fault bit in the ERROR value read at the end. `make full` in the
working tree of commit 1d5b321, not on a clean clone:

| Case | Result | DAC samples compared | Alarm rises (before the end) | ERROR | Other checks | Wall (s) |
|---|---|---|---|---|---|---|
| slots48_long | pass | 496,960 of 496,960 | 1 (0) | 0x0 | slot FIFO 0/0, 17 passed, 0 failed | 27 |
| slots52_long | pass | 496,960 of 496,960 | 1 (0) | 0x0 | slot FIFO 0/0, CLIP_EVEN and CLIP_ODD 0 and 0 as in the model, 26 passed, 0 failed | 34 |

The new checks were seen to fail once: `smoke` through `full_runs.py --rtl` on a copy whose
output chain raises its schedule error at every start gave `status[3] alarm rose 1 time before
the output went down at the end, ERROR[6:4] reads 100`. `make top-long` and `make capture-full`
were not run for this change.


## Release 2.1 (the netlist of run U39)

Each target ran on its own clean clone of a commit whose RTL is that of run U39 (commit
2594f8d): `make full` on commit 939ae84, the others on commit 0dec541.

| Target | Result |
|---|---|
| `make full` | both cases pass, as below |
| `make top-long` | `top-long: 0 of 6 cases failed`, `agc_auto52_long` with 156 of 156 SLOT_GAIN reads |
| `make capture-full` | pass, 37 passed, 0 failed, 912 s of simulation, 1,000 s in all |

| Case | Result | Link | DAC samples compared | Slot FIFO overflows / underflows | Alarm | ERROR | CLIP_EVEN / CLIP_ODD (model) | Checks |
|---|---|---|---|---|---|---|---|---|
| slots48_long | pass | 1,011 us | 496,960 of 496,960 | 0 / 0 | no rise in the stream, high after its end | 0x0 | not read | 23 passed, 0 failed |
| slots52_long | pass | 1,011 us | 496,960 of 496,960 | 0 / 0 | no rise in the stream, high after its end | 0x0 | 0 / 0 (0 / 0) | 32 passed, 0 failed |

## Release 2.2 (commit 5310ff7)

`make full`, `make top-long` and `make capture-full` on clean clones of commit 5310ff7, whose
netlist is that of run U41 (MD5 1df8ac97…), each with an empty build folder.

| Run | Result |
|---|---|
| `slots48_long` | pass, 496,960 of 496,960 DAC samples equal the model, FIFO 0 / 0, alarm high only after the end, ERROR 0x0, 23 passed, 0 failed, latency 2,300 ticks |
| `slots52_long` | pass, 496,960 of 496,960, FIFO 0 / 0, CLIP_EVEN and CLIP_ODD 0 as the model, 32 passed, 0 failed |
| `make top-long` | `top-long: 0 of 6 cases failed` (`agc_auto_long`, `agc_step_long`, `agc_hot_long`, `agc_loss_long`, `agc_commit_long`, `agc_auto52_long`) |
| `make capture-full` | `capture_full: pass`, 37 passed, 0 failed, 648 s of simulation |

The references are the release 2.2 model (detector `KD = 4`, thresholds 28634 and 29557),
regenerated by each run.

## Release 2.3 (commit bf0b2a9)

`make full`, `make top-long` and `make capture-full` on clean clones of commit bf0b2a9, whose
netlist is that of run U44 (MD5 2897abff…), each with an empty build folder. The references
are the model of release 2.3, regenerated by each run.

| Run | Result |
|---|---|
| `slots48_long` | pass, 496,960 of 496,960 DAC samples equal the model, FIFO 0 / 0, alarm high only after the end, ERROR 0x0, 24 passed, 0 failed |
| `slots52_long` | pass, 496,960 of 496,960, FIFO 0 / 0, CLIP_EVEN and CLIP_ODD 0 as the model, 33 passed, 0 failed |
| `make top-long` | `top-long: 0 of 6 cases failed` (`agc_auto_long`, `agc_step_long`, `agc_hot_long`, `agc_loss_long`, `agc_commit_long`, `agc_auto52_long`) |
| `make capture-full` | `capture_full: pass`, 38 passed, 0 failed, 945 s of simulation |

The same runs on commit 814bb4f, whose capture buffer registered its write (taken back after
run U43), also passed. A first set on commit da8f4f9 was cut short when the disk filled, and
only its `make full`, `make top-long` and `make fourstate` finished (all passed).

## Release 2.4 (commit 73c1878)

`make full`, `make top-long` and `make capture-full` on clean clones of commit 73c1878, whose
RTL is that of run U48 (netlist MD5 d27cf69b…), each with an empty build folder. The references
are the model of release 2.4, regenerated by each run.

| Run | Result |
|---|---|
| `slots48_long` | pass, 496,960 of 496,960 DAC samples equal the model, FIFO 0 / 0, alarm high only after the end, ERROR 0x0, 24 passed, 0 failed |
| `slots52_long` | pass, 496,960 of 496,960, FIFO 0 / 0, CLIP_EVEN and CLIP_ODD 0 as the model, 33 passed, 0 failed |
| `make top-long` | `top-long: 0 of 6 cases failed` (`agc_auto_long`, `agc_step_long`, `agc_hot_long`, `agc_loss_long`, `agc_commit_long`, `agc_auto52_long`) |
| `make capture-full` | `capture_full: pass`, 38 passed, 0 failed, 774 s of simulation |

The same runs on commit 4b12164, whose RTL differs only by the late count's reset in the
timebase, also passed (capture 38 passed, 0 failed).


## Release 2.5 (commit 6d400d3)

`make full`, `make top-long` and `make capture-full` on clean clones of commit 6d400d3, whose
RTL is that of run U50 (netlist MD5 bd6caff0…), each with an empty build folder. The references
are the model of release 2.5, with the four-frame alignment pattern, regenerated by each run.

| Run | Result |
|---|---|
| `slots48_long` | pass, 496,960 of 496,960 DAC samples equal the model, FIFO 0 / 0, alarm high only after the end, ERROR 0x0, 24 passed, 0 failed |
| `slots52_long` | pass, 496,960 of 496,960, FIFO 0 / 0, CLIP_EVEN and CLIP_ODD 0 as the model, 33 passed, 0 failed |
| `make top-long` | `top-long: 0 of 6 cases failed` (`agc_auto_long`, `agc_step_long`, `agc_hot_long`, `agc_loss_long`, `agc_commit_long`, `agc_auto52_long`) |
| `make capture-full` | `capture_full: pass`, 38 passed, 0 failed, 793 s of simulation |

## The new hunt (commit 3df146e)

`make full`, `make top-long` and `make capture-full` on clean clones of commit 3df146e, whose
RTL is that of the new hunt, each with an empty build folder and the references regenerated by
each run. The receiver's new hunt moves no sample of these cases, which hold no link reset.

| Run | Result |
|---|---|
| `slots48_long` | pass, 496,960 of 496,960 DAC samples equal the model, FIFO 0 / 0, alarm high only after the end, ERROR 0x0, 24 passed, 0 failed |
| `slots52_long` | pass, 496,960 of 496,960, FIFO 0 / 0, CLIP_EVEN and CLIP_ODD 0 as the model, 33 passed, 0 failed |
| `make top-long` | `top-long: 0 of 6 cases failed` |
| `make capture-full` | `capture_full: pass`, 38 passed, 0 failed, 744 s of simulation |

## The hunt after a failed check and the alignment with the DAC held (commit 91da269)

`make full`, `make top-long` and `make capture-full` on clean clones of commit 91da269, whose
RTL is that of run U57 (commit 2aeff5f, netlist MD5 54a9a96a…), each with an empty build folder
and the references regenerated by each run.

| Run | Result |
|---|---|
| `slots48_long` | pass, 496,960 of 496,960 DAC samples equal the model, FIFO 0 / 0, alarm high only after the end, ERROR 0x0, 24 passed, 0 failed, 108 s |
| `slots52_long` | pass, 496,960 of 496,960, FIFO 0 / 0, CLIP_EVEN and CLIP_ODD 0 as the model, 33 passed, 0 failed, 46 s |
| `make top-long` | `top-long: 0 of 6 cases failed` |
| `make capture-full` | `capture_full: pass`, 38 passed, 0 failed, 863 s of simulation |
