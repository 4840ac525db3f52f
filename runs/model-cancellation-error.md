# Model cancellation error run

Command: `python3 model/runs_dsp.py all`  
Commit: 8d672f6  
Run on: 2026-12-24 11:20 UTC, wall time 14 s on up to 6 processes  
Tables: K = 13, KD = 4, L = 96, G = 2, T1 = 28634, T2 = 29557, window beta 4.5

For each slot, the error is the rms of y with cancellation minus y without cancellation, taken over the slot's own band, divided by the rms of y without cancellation over the same band. The band is the slot's occupied bandwidth at its IF. Band powers come from Welch averages of 65536-point Blackman-Harris transforms with half overlap, summed over all segments. Both signals are y before the ramp, so the clipping of the uncancelled signal at the DAC does not enter the figure.

Each slot carries an independent complex Gaussian carrier, brick-wall limited to 3.6 MHz at 7.68 MS/s and quantised to 12 bits at -15 dBFS rms. Slot powers are spread evenly in dB over 30 dB and placed on the bins by a fixed permutation (seed 20240611 plus the slot count). Gains are set from the slot targets so that the real signal y before the ramp is -12 dBFS rms, and the ramp gain is 65536 throughout. The run is 48 independent segments of 20000 periods, each started from zero state, and the first and last 64 periods of every segment are not counted.

## Per-slot error

| Slots | Largest error | Slot (bin, level) | Smallest error | Rms over slots |
|---|---|---|---|---|
| 48 | 1.50% | 16, -28.1 dB | 1.31% | 1.35% |
| 52 | 1.43% | 5, -28.8 dB | 1.32% | 1.35% |

Every slot is within the 3% target at 48 and at 52 slots.

48 slots (bin, level, error):

```
-24   -5.1 dB  1.35%   -23  -14.7 dB  1.34%   -22   -8.3 dB  1.36%   -21  -22.3 dB  1.37%
-20  -21.7 dB  1.33%   -19  -24.3 dB  1.33%   -18  -16.6 dB  1.32%   -17   -2.6 dB  1.37%
-16   -3.2 dB  1.38%   -15  -29.4 dB  1.41%   -14   -9.6 dB  1.34%   -13  -14.0 dB  1.32%
-12  -16.0 dB  1.35%   -11  -10.2 dB  1.36%   -10  -30.0 dB  1.35%    -9  -21.1 dB  1.33%
 -8  -26.8 dB  1.31%    -7  -23.6 dB  1.33%    -6   -7.7 dB  1.36%    -5  -28.7 dB  1.36%
 -4  -18.5 dB  1.35%    -3  -25.5 dB  1.33%    -2  -12.8 dB  1.33%    -1  -17.9 dB  1.34%
  0  -23.0 dB  1.36%     1   -4.5 dB  1.37%     2  -19.8 dB  1.33%     3  -15.3 dB  1.32%
  4  -12.1 dB  1.34%     5    0.0 dB  1.40%     6   -3.8 dB  1.38%     7  -11.5 dB  1.33%
  8  -10.9 dB  1.33%     9  -26.2 dB  1.37%    10   -1.9 dB  1.39%    11  -13.4 dB  1.35%
 12   -8.9 dB  1.35%    13  -17.2 dB  1.34%    14  -24.9 dB  1.36%    15   -0.6 dB  1.39%
 16  -28.1 dB  1.50%    17   -5.7 dB  1.36%    18  -20.4 dB  1.33%    19  -27.4 dB  1.32%
 20   -7.0 dB  1.36%    21   -6.4 dB  1.36%    22   -1.3 dB  1.39%    23  -19.1 dB  1.34%
```

52 slots (bin, level, error):

```
-26  -10.0 dB  1.35%   -25  -15.9 dB  1.35%   -24   -0.6 dB  1.39%   -23  -18.2 dB  1.35%
-22  -14.7 dB  1.34%   -21  -30.0 dB  1.36%   -20  -20.0 dB  1.33%   -19  -25.9 dB  1.37%
-18   -2.9 dB  1.36%   -17   -8.2 dB  1.34%   -16   -9.4 dB  1.34%   -15  -17.1 dB  1.35%
-14    0.0 dB  1.38%   -13   -8.8 dB  1.35%   -12  -27.6 dB  1.39%   -11   -5.3 dB  1.35%
-10  -29.4 dB  1.42%    -9   -7.6 dB  1.36%    -8  -14.1 dB  1.33%    -7  -28.2 dB  1.32%
 -6  -12.9 dB  1.35%    -5  -19.4 dB  1.34%    -4  -23.5 dB  1.34%    -3  -16.5 dB  1.33%
 -2  -25.3 dB  1.34%    -1  -11.2 dB  1.33%     0  -11.8 dB  1.34%     1  -10.6 dB  1.33%
  2  -18.8 dB  1.33%     3  -26.5 dB  1.34%     4   -5.9 dB  1.35%     5  -28.8 dB  1.43%
  6   -4.7 dB  1.36%     7   -6.5 dB  1.35%     8   -3.5 dB  1.36%     9   -4.1 dB  1.36%
 10   -2.4 dB  1.38%    11  -13.5 dB  1.34%    12   -7.1 dB  1.34%    13  -24.7 dB  1.34%
 14  -21.2 dB  1.33%    15  -20.6 dB  1.34%    16  -22.9 dB  1.32%    17  -24.1 dB  1.33%
 18  -17.6 dB  1.33%    19  -15.3 dB  1.34%    20   -1.8 dB  1.38%    21  -21.8 dB  1.35%
 22  -22.4 dB  1.35%    23  -27.1 dB  1.36%    24  -12.4 dB  1.35%    25   -1.2 dB  1.38%
```

## Measurement floor

The floor is read by planting a known error where the cancellation acts. The composite of the strongest slot alone, scaled by 3% and rounded, is added to the full composite, and the same measurement is applied to the difference of the two outputs. The planted slot must read 3%, and every other slot reads only what leaks into its band, relative to its own power.

| Slots | Planted on (bin, level) | Planted | Read on that slot | Largest reading elsewhere | Where |
|---|---|---|---|---|---|
| 48 | 5, 0.0 dB | 3% | 3.000% | 0.0521% | bin -10, -30.0 dB |
| 52 | -14, 0.0 dB | 3% | 3.000% | 0.0542% | bin -21, -30.0 dB |

Not covered by this run: the AGC, the gain feedback, the ramp and configuration changes. Errors that the filterbank and the halfband cause themselves are common to both outputs and do not appear in this figure. They are bounded in the specification (DSP tables and parameters).
