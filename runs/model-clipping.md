# Model clipping run

Command: `python3 model/runs_dsp.py all`  
Commit: e18651f  
Run on: 2026-12-24 15:41 UTC, wall time 53 s on up to 6 processes  
Tables: K = 13, L = 96, G = 2, T1 = 31000, T2 = 32000, window beta 4.5

The bit-exact model runs the composite through both cancellation stages and the output interpolator, with thresholds 31000 and 32000 and 2 generators per stage, and counts DAC codes at -32768 or 32767. The same composite without cancellation is counted for contrast.

Each slot carries an independent complex Gaussian carrier, brick-wall limited to 3.6 MHz at 7.68 MS/s and quantised to 12 bits at -15 dBFS rms. Slot powers are spread evenly in dB over 30 dB and placed on the bins by a fixed permutation (seed 20240611 plus the slot count). Gains are set from the slot targets so that the real signal y before the ramp is -12 dBFS rms, and the ramp gain is 65536 throughout. The run is 96 independent segments of 20000 periods, each started from zero state, and the first and last 64 periods of every segment are not counted.

## Full-scale samples

| Slots | Cancellation | DAC samples | Full scale, even | Full scale, odd | Rate | 95% upper bound |
|---|---|---|---|---|---|---|
| 48 | on | 122,093,568 | 0 | 0 | 0.00e+00 | 2.45e-08 (zero counts) |
| 48 | off | 122,093,568 | 4081 | 4070 | 6.68e-05 | 6.80e-05 |
| 52 | on | 122,093,568 | 0 | 0 | 0.00e+00 | 2.45e-08 (zero counts) |
| 52 | off | 122,093,568 | 4263 | 4053 | 6.81e-05 | 6.94e-05 |

Both slot counts meet the target: rate below 1e-6 and its exact 95% Poisson upper bound below 1e-6.

## Peaks and generator overflow

| Slots | Stage | Peaks | Overflow | Overflow share | Peaks per 1e6 DAC samples |
|---|---|---|---|---|---|
| 48 | 1 | 19816 | 225 | 1.14% | 162 |
| 48 | 2 | 137 | 1 | 0.73% | 1 |
| 52 | 1 | 19908 | 206 | 1.03% | 163 |
| 52 | 2 | 131 | 1 | 0.76% | 1 |

## Output level

The largest magnitude of y after both stages, and how many samples come near full scale:

| Slots | y rms (dBFS) | Largest abs(y) | abs(y) >= 30000 | >= 31000 | >= 32000 | >= 32767 |
|---|---|---|---|---|---|---|
| 48 | -12.01 | 32631 | 31685 | 17034 | 114 | 0 |
| 52 | -12.01 | 32642 | 31476 | 17295 | 110 | 0 |

Not covered by this run: the AGC (gains are set directly from the targets), the gain feedback, the output ramp, configuration changes and slot plans other than this permutation.
