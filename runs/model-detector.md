# Model detection interpolator run

Command: `python3 model/runs_dsp.py all`  
Commit: 8d672f6  
Run on: 2026-12-24 11:20 UTC, wall time 22 s on up to 6 processes  
Tables: K = 13, KD = 4, L = 96, G = 2, T1 = 28634, T2 = 29557, window beta 4.5

At the input of each cancellation stage the run computes the odd samples twice, with the detection interpolator hd and with the output halfband hb, on the composite of the clipping run. Every odd sample at which either value exceeds the stage threshold is counted, and the misreading is the difference of the two values. The margin is the one the tables derive from the detector's worst response error over the 52-slot band (7.63%). A missed peak is a sample that hb puts more than the margin above the threshold and hd puts at or below it.

Each slot carries an independent complex Gaussian carrier, brick-wall limited to 3.6 MHz at 7.68 MS/s and quantised to 12 bits at -15 dBFS rms. Slot powers are spread evenly in dB over 30 dB and placed on the bins by a fixed permutation (seed 20240611 plus the slot count). Gains are set from the slot targets so that the real signal y before the ramp is -12 dBFS rms, and the ramp gain is 65536 throughout. The run is 96 independent segments of 20000 periods, each started from zero state, and the first and last 64 periods of every segment are not counted.

## Misreading at the stage inputs

| Slots | Stage input | Odd samples above the threshold | Largest misreading | Margin | Largest share of the sample | Misread beyond the margin | Missed peaks |
|---|---|---|---|---|---|---|---|
| 48 | 1 | 32,037 | 1904 | 2366 | 6.29% | 0 | 0 |
| 48 | 2 | 1,520 | 1886 | 2443 | 6.18% | 0 | 0 |
| 52 | 1 | 34,096 | 1837 | 2366 | 6.83% | 0 | 0 |
| 52 | 2 | 978 | 1413 | 2443 | 4.69% | 0 | 0 |

No odd sample above the threshold is misread by more than the margin, and no peak more than the margin above the threshold goes undetected.

Not covered by this run: slot plans other than this permutation, the AGC and configuration changes.
