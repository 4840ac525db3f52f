# Model hot carrier

Run of the bit-exact model with the full chain, the AGC and the gain feedback on the 48-slot
plan of `model/runs_sys.py` (seed 48), with one slot held 20 dB above its target for 30 ms.

- Commands: `python3 -m model.runs_sys hot --ms 30 --g-min 4096` and the same with
  `--hold-hot`; baseline `python3 -m model.runs_sys steady --ms 30`
- Commit: 27d41b3, with the model files that land together with this record
- Settings: nb = 11, g_max = 131071, margin 2, backoff shift 3, fb_budget = 1010,
  stage thresholds 28,800 and 30,000, two generators per stage
- Run time: about 60 s each

## Choice of the hot slot

A slot is held hot when its input lies beyond the AGC range, so its gain stays at `g_min`.
Its output is then at most the largest 12-bit input (about -12 dBFS for a Gaussian carrier)
times `g_min / 256`. At the default `g_min` of 256 that is 724 LSB rms, which is 20 dB above a
target of 5,240, weaker than any slot of the plan, so no slot of the plan can be held 20 dB hot.
The run therefore sets `g_min = 4096` (unity gain), the largest value for which the gain stage's
16-bit output still takes the hot carrier, and picks the slot whose hot output equals the
whole composite of the plan: slot 39 (bin 15, target 1,315,398, 11.5 dB below the strongest),
with its input at -12.1 dBFS. The other slots' inputs were lowered where needed so that their
gains stay at least 3 dB above `g_min`. This is the strongest hot carrier that the 12-bit
input and the 16-bit gain output allow.

Clipping and error are counted from DAC sample 459,776 (after the first gains and the ramp)
to the end, 14.3 million samples. The error of each slot is the power of (output minus the
output without cancellation) in the slot's 3.6 MHz band at the IF over the power of the output
without cancellation there, from contiguous rectangular 65,536-point blocks so that every
sample has the same weight.

## Results

| Run | Clipped samples | Clip rate (95% bound) | Worst other slot error | Backoff events | Hot slot released |
|---|---|---|---|---|---|
| steady baseline, no hot slot | 2 | 1.4e-7 (4.4e-7) | 1.46% | 0 | |
| hot, contract release rule | 1,717 | 1.2e-4 (1.25e-4) | 2.61% | 111 | 4.5% of periods |
| hot, backoff held while hot (proposal) | 2 | 1.4e-7 (4.4e-7) | 1.49% | 1 | never |

With the contract's rule the clipping target of 1e-6 is missed by a factor of 120. The error
of the other slots stays under 3%. Peaks dropped for want of a generator rise from 413 to
6,318 in stage 1 and from 25 to 3,164 in stage 2.

## Cause

The backoff is released at every gain update. The AGC cannot lower the hot slot's gain below
`g_min`, so after each release the slot runs 20 dB hot until the first window over budget has
been decided: 96 periods of every 2,048-period block. In those periods the composite is 3 dB
hotter, and the two generators per stage cannot keep up, so the output clips.

## Fix proposed

At an update, keep the backoff of a slot whose block sum is still above its new hot threshold
scaled to the block, `A_s > H_s << (nb - 6)`. The controller already holds both values. Such a
slot would be hot under the new gain, so releasing it only lets it clip again. In the model
(option `hold_hot`) the hot slot stays backed off from the first decision on, 2 dB above its
target, and clipping and error return to the baseline. This rule is not in the datapath
arithmetic, so the target stays missed for the contract as written.

## Not covered

Only one hot slot, one seed and one plan were run. A hot slot between 6 and 20 dB above its
target, and hot slots at the default `g_min`, where they cannot be 20 dB hot, were not run.
