# Model gain settling

Run of the bit-exact model with the full chain (gain, filterbank, both cancellation stages,
output), the AGC and the gain feedback, on the 48-slot plan of `model/runs_sys.py` (seed 48:
targets spread over 30 dB, composite 12 dB below full scale, bins -24 to 23). Carriers are
band-limited complex Gaussian noise, 3.6 MHz wide.

- Commands: `python3 -m model.runs_sys settling` and `python3 -m model.runs_sys steady --ms 30`
- Commit: bf9543a, with the model files that land together with this record
- Settings (the model defaults): BL = 3 (3,072 periods), g_min = 256, g_max = 131071,
  margin 2, backoff shift 3, fb_budget = 1194 (derived in Gain control and feedback),
  feedback enabled, thresholds T1 = 31000 and T2 = 32000, L = 96, G = 2 from `model/tables.json`
- Run time: 19 s for the settling run (11.6 ms of signal), 49 s for 30 ms of steady signal

## How settling is measured

The AGC range for the stepped slot (slot 25, the median target 630,824) is -65.4 to -11.2 dBFS
of input (rms of I relative to 2048). The other slots sit at random levels between -40 and
-15 dBFS, kept 3 dB inside their own ranges.

| Step | Period | Slot | Input |
|---|---|---|---|
| up | 15,361 | 25 | -60 to -12 dBFS (48 dB) |
| down | 39,937 | 25 | -12 to -60 dBFS |
| +20 dB on the strongest slot | 64,513 | 47 | -32 to -12 dBFS |

Each step comes one period after a block starts, which is the worst phase. The step-down then
settles only with the second block after it.

The primary measure is the gain error, `10 log10(g_eff^2 P / (65536 T))`, where `P` is the
slot's measured input power over the stationary piece between steps. This is the deviation of
the output power from the target that the AGC itself causes. A slot has settled at the last
period after the step at which the error exceeds 0.5 dB, for every slot of the 48. A backed-off
slot counts as unsettled. As a second measure, the output power of each slot was averaged over
whole AGC blocks starting 1 ms after the step and compared with its target. This includes the
carrier's own power fluctuation from block to block.

## Results

| Piece | Longest settling | Gain error after 1 ms, worst | Block output power after 1 ms, worst (rms) |
|---|---|---|---|
| step up | 0.533 ms (slot 25) | 0.312 dB | 0.470 dB (0.142 dB) |
| step down | 0.933 ms (slot 25) | 0.264 dB | 0.366 dB (0.147 dB) |
| strongest +20 dB | 0.533 ms (slot 47) | 0.291 dB | 0.426 dB (0.146 dB) |
| steady, 30 ms | | 0.424 dB, 0 of 3,504 updates over 0.5 dB | |

Every slot settles within 1 ms of its step. The step-down takes 7,167 periods, one period
short of the `2 N_b + 1024` bound, and leaves 0.067 ms of margin. From the run log:

```
  step up: longest settling 0.533 ms (slot 25), gain error after 1 ms at most 0.312 dB
  step down: longest settling 0.933 ms (slot 25), gain error after 1 ms at most 0.264 dB
  strongest +20 dB: longest settling 0.533 ms (slot 47), gain error after 1 ms at most 0.291 dB
  backoff events 4, windows over budget 77, gains used [273, 71604], 19 s
```

After the step-up the hot slot is backed off at period 15,456 (95 periods after the step). The
update at 16,384 comes from the block before the step, whose sum is below the new hot
threshold, so the hold rule releases the slot, and it is backed off again at 16,416. The update
at 19,456 brings the settled gain, 4,095 periods after the step, and releases it for good. The
+20 dB step runs the same way (backoff at 64,608, release at 65,536, backoff at 65,632,
settled at 68,608). Slots that were not stepped were never backed off.

Steady case, 30 ms: 0 backoff events, and 20 of 3,599 feedback windows over the budget. The
composite is at -12.01 dBFS, with 0 clipped samples in 14,088,750 (95% bound 2.1e-7) and a
worst cancellation error of 0.76% (slot 16). Stage 1 saw 2,306 peaks (27 dropped for want of
a generator) and stage 2 saw 16 (none dropped). The gain error per update has a standard
deviation of 0.114 dB and a mean of -0.003 dB.

## Before and after

The earlier record ran with `nb = 11` (2,048 periods), thresholds of 28,800 and 30,000, a pulse
that gave `fb_budget = 1010`, and the hold rule only as an option.

| Figure | Before (2,048 periods) | After (BL = 3) |
|---|---|---|
| Longest settling, step up | 0.400 ms | 0.533 ms |
| Longest settling, step down | 0.667 ms | 0.933 ms |
| Longest settling, +20 dB on the strongest | 0.400 ms | 0.533 ms |
| Gain error sigma, steady | 0.140 dB | 0.114 dB |
| Updates over 0.5 dB in 30 ms (worst) | 2 of 5,280 (0.540 dB) | 0 of 3,504 (0.424 dB) |
| Windows over budget, steady | 149 of 3,599 | 20 of 3,599 |
| Backoff events, steady | 0 | 0 |
| Clipped samples, steady (95% bound) | 2 (4.4e-7) | 0 (2.1e-7) |
| Worst cancellation error, steady | 1.46% (slot 26) | 0.76% (slot 16) |

The longer block trades 0.27 ms of settling for less estimation noise, and the earlier miss
(two updates beyond 0.5 dB in 30 ms) is gone. The gain figures equal those of the earlier
3,072-period proposal run, because without a backoff the gains depend only on the inputs. Fewer
windows go over the budget, as expected with higher thresholds and the larger budget of the
shorter pulse, but the two causes were not run apart.

## Not met or not checked

No target was missed in these runs. These points remain open:

- The estimation noise is not shown to be safe at low rates. With 0.114 dB rms and a Gaussian
  error, one update in about 87,000 lands more than 0.5 dB off, which is about 1.4 updates per
  second across 48 slots. The 30 ms run holds 3,504 updates and cannot show that rate.
- The settling margin is 0.067 ms. It rests on the 1,024-period apply delay, so an RTL
  controller that needs longer would miss the 1 ms target.
- Clipping during the steps is not a target of this run. The settling run had 21,811 full-scale
  samples, 19,833 of them while slot 25 was up to 48 dB hot after the step-up and 1,978 after
  the +20 dB step, and none at any other time.
- Only one seed and one slot plan were run, and BL = 1, 2 and 4 were not run.

## Release 2.2: detection interpolator, 48 and 52 slots

The same runs were repeated with the tables of release 2.2 (detector `KD = 4`, thresholds
28,634 and 29,557) at both slot counts, by `make runs` on commit 8d672f6
(`python3 model/runs_sys.py settling|steady --slots 48|52`). The 52-slot plan (seed 48, bins -26
to 25) steps slot 37 and puts +20 dB on slot 51.

| Figure | 48 slots, release 2.1 | 48 slots | 52 slots |
|---|---|---|---|
| Longest settling, step up | 0.533 ms | 0.533 ms | 0.533 ms |
| Longest settling, step down | 0.933 ms | 0.933 ms | 0.933 ms |
| Longest settling, +20 dB on the strongest | 0.533 ms | 0.533 ms | 0.533 ms |
| Gain error after 1 ms, worst | 0.312 dB | 0.312 dB | 0.316 dB |
| Steady: gain error per update, worst and sigma | 0.424 dB, 0.114 dB | 0.424 dB, 0.114 dB | 0.423 dB, 0.114 dB |
| Steady: updates over 0.5 dB | 0 of 3,504 | 0 of 3,504 | 0 of 3,796 |
| Steady: backoff events | 0 | 0 | 0 |
| Steady: windows over budget | 20 of 3,599 | 113 of 3,599 | 85 of 3,599 |
| Steady: clipped samples (95% bound) | 0 (2.1e-7) | 1 (3.4e-7) | 0 (2.1e-7) |
| Steady: worst cancellation error | 0.76% (slot 16) | 1.41% (slot 16) | 1.34% (slot 29) |
| Steady: stage 1 peaks (dropped) | 2,306 (27) | 7,254 (327) | 6,938 (265) |

The settling figures do not move, because the gains depend on the inputs only while no slot is
backed off, and the lower thresholds cause no backoff. The cancellation error and the windows
over budget grow with the three times larger number of peaks, and stay well inside the 3% target.
The one full-scale sample of the 48-slot steady run is the only one in 14.1 million and needs no
backoff. The settling runs had 22,188 (48 slots) and 21,266 (52 slots) full-scale samples, nearly
all during the deliberate overloads after the steps, as before.


## Release 2.3: arithmetic of release 2.1, 48 and 52 slots

Release 2.3 withdrew the detection interpolator, so both stages detect with `hb` again at the
thresholds 31,000 and 32,000. The runs were repeated at both slot counts by `make runs` on
commit e18651f (`python3 model/runs_sys.py settling|steady --slots 48|52`). The 48-slot figures
equal those of release 2.1 above.

| Figure | 48 slots | 52 slots |
|---|---|---|
| Longest settling, step up | 0.533 ms | 0.533 ms |
| Longest settling, step down | 0.933 ms | 0.933 ms |
| Longest settling, +20 dB on the strongest | 0.533 ms | 0.533 ms |
| Gain error after 1 ms, worst | 0.312 dB | 0.316 dB |
| Steady: gain error per update, worst and sigma | 0.424 dB, 0.114 dB | 0.423 dB, 0.114 dB |
| Steady: updates over 0.5 dB | 0 of 3,504 | 0 of 3,796 |
| Steady: backoff events | 0 | 0 |
| Steady: windows over budget | 20 of 3,599 | 19 of 3,599 |
| Steady: clipped samples (95% bound) | 0 (2.1e-07) | 0 (2.1e-07) |
| Steady: worst cancellation error | 0.76% (slot 16) | 0.73% (slot 29) |
| Steady: stage 1 peaks (dropped) | 2,306 (27) | 2,383 (14) |

The settling runs had 21,811 (48 slots) and 20,841 (52 slots) full-scale samples,
during the deliberate overloads after the steps, as before.
