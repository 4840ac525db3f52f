# Model hot carrier

Run of the bit-exact model with the full chain, the AGC and the gain feedback on the 48-slot
plan of `model/runs_sys.py` (seed 48), with one slot held 20 dB above its target for 30 ms.

- Commands: `python3 -m model.runs_sys hot --ms 30 --g-min 4096`, and the baseline
  `python3 -m model.runs_sys steady --ms 30` (the same run as in Model gain settling)
- Commit: bf9543a, with the model files that land together with this record
- Settings (the model defaults except `g_min`): BL = 3 (3,072 periods), g_max = 131071,
  margin 2, backoff shift 3, fb_budget = 1194, thresholds T1 = 31000 and T2 = 32000, L = 96
  and two generators per stage from `model/tables.json`, the hold rule of the gain controller
- Run time: 52 s for the hot run, 49 s for the baseline

## Choice of the hot slot

A slot is held hot when its input lies beyond the AGC range, so its gain stays at `g_min`.
Its output is then at most the largest 12-bit input (about -12 dBFS for a Gaussian carrier)
times `g_min / 256`. At the default `g_min` of 256 that is 724 LSB rms, which is 20 dB above a
target of 5,240, weaker than any slot of the plan, so no slot of the plan can be held 20 dB hot.
The run therefore sets `g_min = 4096` (unity gain), the largest value for which the gain stage's
16-bit output still takes the hot carrier, and picks the slot whose hot output equals the
whole composite of the plan: slot 39 (bin 15, target 1,315,398, 11.5 dB below the strongest),
with its input at -12.1 dBFS. The other slots' inputs were lowered where needed so that their
gains stay at least 3 dB above `g_min`.

Clipping and error are counted from DAC sample 656,384 (after the first gains, the ramp and the
first backoff) to the end, 14,088,750 samples. The error of each slot is the power of (output
minus the output without cancellation) in the slot's 3.6 MHz band at the IF over the power of
the output without cancellation there, from contiguous rectangular 65,536-point blocks so that
every sample has the same weight.

## Results

| Run | Clipped samples | Clip rate (95% bound) | Worst other slot error | Hot slot error | Backoff events |
|---|---|---|---|---|---|
| steady baseline, no hot slot | 0 | 0 (2.1e-7) | 0.76% (slot 16) | | 0 |
| hot slot 39, 20 dB above target | 0 | 0 (2.1e-7) | 0.77% (slot 16) | 0.59% | 1 |

Both targets are met: no other slot's error is above 3%, and the clip rate is below 1e-6 with
95% confidence. From the run log:

```
hot: 230400 periods (30.0 ms), hot slot 39 at -12.1 dBFS, g_min 4096
  block 3072 periods, g_min 4096, fb_budget 1194, thresholds 31000 and 32000, L 96, G 2
  clips 0 in 14088750 samples (rate 0.00e+00, bound 2.13e-07), worst other-slot error 0.77% (slot 16), backoff events 1, 52 s
```

The first gains take effect at period 4,096, and slot 39 is backed off at 4,192 by the decision
on its first window. Every later update is computed from a block whose sum is above the slot's
hot threshold scaled to the block, so the hold rule keeps the backoff, and the slot runs 2 dB
above its target for the rest of the run. Stage 1 saw 2,429 peaks (38 dropped for want of a
generator) and stage 2 saw 21 (2 dropped), against 2,306 (27) and 16 (0) in the baseline.
Twenty-two of 3,599 windows were over the budget.

## Before and after

The earlier record ran with `nb = 11` (2,048 periods), thresholds of 28,800 and 30,000 and
`fb_budget = 1010`. Its first run released every backoff at each update, as the contract then
said, and its second run kept the backoff of a hot slot through an option that is now the
contract's rule.

| Figure | Before, release at every update | Before, hold option | After, hold rule |
|---|---|---|---|
| Clipped samples | 1,717 | 2 | 0 |
| Clip rate (95% bound) | 1.2e-4 (1.25e-4) | 1.4e-7 (4.4e-7) | 0 (2.1e-7) |
| Worst other slot error | 2.61% | 1.49% | 0.77% |
| Backoff events | 111 | 1 | 1 |
| Hot slot released | 4.5% of periods | never | never |

With the release at every update, the slot ran 20 dB hot for 96 periods of every block until
the next decision, the two generators per stage fell behind, and the output clipped 120 times
more often than the target allows. The hold rule removes those periods.

## Not checked

- The 96 periods between the first gain update and the first backoff lie before the counted
  interval. The hot slot runs unattenuated there, and the whole run (counted or not) had 2
  full-scale samples, both in the output of periods 4,096 to 4,224.
- Only one hot slot, one seed and one plan were run. A slot between 6 and 20 dB above its
  target, several hot slots at once and a hot slot that cools again were not run in the full
  chain. The release of a cooled slot is checked only on a two-slot case in
  `model/selftest_sys.py`.
- A hot slot at the default `g_min` of 256 was not run, because no slot of the plan can be
  held 20 dB hot there.

## Release 2.2: detection interpolator, 48 and 52 slots

The hot run was repeated with the tables of release 2.2 (detector `KD = 4`, thresholds 28,634
and 29,557) by `make runs` on commit 8d672f6 (`python3 model/runs_sys.py hot --g-min 4096
--slots 48|52`). At 52 slots the run picks slot 11 as the hot slot, with its input at
-12.1 dBFS.

| Run | Clipped samples | Clip rate (95% bound) | Worst other slot error | Hot slot error | Backoff events |
|---|---|---|---|---|---|
| 48 slots, release 2.1 | 0 | 0 (2.1e-7) | 0.77% (slot 16) | 0.59% | 1 |
| 48 slots, hot slot 39 | 0 | 0 (2.1e-7) | 1.44% (slot 16) | 1.10% | 1 |
| 52 slots, hot slot 11 | 0 | 0 (2.1e-7) | 1.38% (slot 29) | 1.06% | 1 |

Both targets hold at both slot counts. The hot slot is backed off by its first decision and held
there for the whole run, as before. Stage 1 saw 7,524 peaks (365 dropped) at 48 slots and 7,222
(309) at 52, against 2,429 (38) in release 2.1.


## Release 2.3: arithmetic of release 2.1, 48 and 52 slots

The hot run was repeated with the arithmetic of release 2.1 (thresholds 31,000 and 32,000, both
stages detecting with `hb`) by `make runs` on commit e18651f (`python3 model/runs_sys.py hot
--g-min 4096 --slots 48|52`).

| Run | Clipped samples | Clip rate (95% bound) | Worst other slot error | Hot slot error | Backoff events |
|---|---|---|---|---|---|
| 48 slots, hot slot 39 | 0 | 0 (2.1e-07) | 0.77% (slot 16) | 0.59% | 1 |
| 52 slots, hot slot 11 | 0 | 0 (2.1e-07) | 0.75% (slot 29) | 0.58% | 1 |

Both targets hold at both slot counts. Stage 1 saw 2,429 peaks (38 dropped) at 48 slots and
2,524 (30) at 52.
