# Model cancellation error run

Command: `python3 model/runs_dsp.py all`  
Commit: e18651f  
Run on: 2026-12-24 15:42 UTC, wall time 55 s on up to 6 processes  
Tables: K = 13, L = 96, G = 2, T1 = 31000, T2 = 32000, window beta 4.5

For each slot, the error is the rms of y with cancellation minus y without cancellation, taken over the slot's own band, divided by the rms of y without cancellation over the same band. The band is the slot's occupied bandwidth at its IF. Band powers come from Welch averages of 65536-point Blackman-Harris transforms with half overlap, summed over all segments. Both signals are y before the ramp, so the clipping of the uncancelled signal at the DAC does not enter the figure.

Each slot carries an independent complex Gaussian carrier, brick-wall limited to 3.6 MHz at 7.68 MS/s and quantised to 12 bits at -15 dBFS rms. Slot powers are spread evenly in dB over 30 dB and placed on the bins by a fixed permutation (seed 20240611 plus the slot count). Gains are set from the slot targets so that the real signal y before the ramp is -12 dBFS rms, and the ramp gain is 65536 throughout. The run is 48 independent segments of 20000 periods, each started from zero state, and the first and last 64 periods of every segment are not counted.

## Per-slot error

| Slots | Largest error | Slot (bin, level) | Smallest error | Rms over slots |
|---|---|---|---|---|
| 48 | 0.83% | 16, -28.1 dB | 0.73% | 0.75% |
| 52 | 0.74% | 5, -28.8 dB | 0.68% | 0.70% |

Every slot is within the 3% target at 48 and at 52 slots.

48 slots (bin, level, error):

```
-24   -5.1 dB  0.75%   -23  -14.7 dB  0.74%   -22   -8.3 dB  0.75%   -21  -22.3 dB  0.76%
-20  -21.7 dB  0.74%   -19  -24.3 dB  0.74%   -18  -16.6 dB  0.74%   -17   -2.6 dB  0.76%
-16   -3.2 dB  0.76%   -15  -29.4 dB  0.78%   -14   -9.6 dB  0.75%   -13  -14.0 dB  0.74%
-12  -16.0 dB  0.75%   -11  -10.2 dB  0.76%   -10  -30.0 dB  0.75%    -9  -21.1 dB  0.75%
 -8  -26.8 dB  0.73%    -7  -23.6 dB  0.75%    -6   -7.7 dB  0.75%    -5  -28.7 dB  0.76%
 -4  -18.5 dB  0.75%    -3  -25.5 dB  0.74%    -2  -12.8 dB  0.74%    -1  -17.9 dB  0.75%
  0  -23.0 dB  0.76%     1   -4.5 dB  0.76%     2  -19.8 dB  0.75%     3  -15.3 dB  0.74%
  4  -12.1 dB  0.75%     5    0.0 dB  0.77%     6   -3.8 dB  0.76%     7  -11.5 dB  0.74%
  8  -10.9 dB  0.74%     9  -26.2 dB  0.77%    10   -1.9 dB  0.77%    11  -13.4 dB  0.75%
 12   -8.9 dB  0.75%    13  -17.2 dB  0.75%    14  -24.9 dB  0.76%    15   -0.6 dB  0.77%
 16  -28.1 dB  0.83%    17   -5.7 dB  0.76%    18  -20.4 dB  0.75%    19  -27.4 dB  0.74%
 20   -7.0 dB  0.75%    21   -6.4 dB  0.75%    22   -1.3 dB  0.76%    23  -19.1 dB  0.75%
```

52 slots (bin, level, error):

```
-26  -10.0 dB  0.70%   -25  -15.9 dB  0.70%   -24   -0.6 dB  0.71%   -23  -18.2 dB  0.70%
-22  -14.7 dB  0.69%   -21  -30.0 dB  0.70%   -20  -20.0 dB  0.69%   -19  -25.9 dB  0.71%
-18   -2.9 dB  0.70%   -17   -8.2 dB  0.70%   -16   -9.4 dB  0.70%   -15  -17.1 dB  0.70%
-14    0.0 dB  0.71%   -13   -8.8 dB  0.70%   -12  -27.6 dB  0.73%   -11   -5.3 dB  0.70%
-10  -29.4 dB  0.73%    -9   -7.6 dB  0.70%    -8  -14.1 dB  0.69%    -7  -28.2 dB  0.68%
 -6  -12.9 dB  0.70%    -5  -19.4 dB  0.69%    -4  -23.5 dB  0.70%    -3  -16.5 dB  0.69%
 -2  -25.3 dB  0.70%    -1  -11.2 dB  0.69%     0  -11.8 dB  0.70%     1  -10.6 dB  0.70%
  2  -18.8 dB  0.69%     3  -26.5 dB  0.70%     4   -5.9 dB  0.70%     5  -28.8 dB  0.74%
  6   -4.7 dB  0.70%     7   -6.5 dB  0.70%     8   -3.5 dB  0.70%     9   -4.1 dB  0.70%
 10   -2.4 dB  0.71%    11  -13.5 dB  0.70%    12   -7.1 dB  0.70%    13  -24.7 dB  0.70%
 14  -21.2 dB  0.69%    15  -20.6 dB  0.70%    16  -22.9 dB  0.69%    17  -24.1 dB  0.69%
 18  -17.6 dB  0.69%    19  -15.3 dB  0.70%    20   -1.8 dB  0.71%    21  -21.8 dB  0.70%
 22  -22.4 dB  0.70%    23  -27.1 dB  0.70%    24  -12.4 dB  0.70%    25   -1.2 dB  0.71%
```

## Measurement floor

The floor is read by planting a known error where the cancellation acts. The composite of the strongest slot alone, scaled by 3% and rounded, is added to the full composite, and the same measurement is applied to the difference of the two outputs. The planted slot must read 3%, and every other slot reads only what leaks into its band, relative to its own power.

| Slots | Planted on (bin, level) | Planted | Read on that slot | Largest reading elsewhere | Where |
|---|---|---|---|---|---|
| 48 | 5, 0.0 dB | 3% | 3.000% | 0.0521% | bin -10, -30.0 dB |
| 52 | -14, 0.0 dB | 3% | 3.000% | 0.0542% | bin -21, -30.0 dB |

Not covered by this run: the AGC, the gain feedback, the ramp and configuration changes. Errors that the filterbank and the halfband cause themselves are common to both outputs and do not appear in this figure. They are bounded in the specification (DSP tables and parameters).
