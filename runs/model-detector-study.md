# Model study: detection interpolator of the cancellation stages

Each cancellation stage needs the odd DAC samples only to find peaks and to size their
coefficients. Release 2.1 computed them with a full copy of the output halfband (K = 13) in
each stage. This study replaces that copy with a shorter odd-phase interpolator `hd` of `KD`
symmetric pairs, lowers both thresholds by the margin that covers its error, and runs every
model target at 48 and 52 slots for each length. The derivation is in the specification
(DSP tables and parameters, Detection interpolator).

- Model: the model files of commit fe8fc43 (the detector is a table of `model/tables.json`,
  read by `dsp.detect_peaks` and `chain.StageStream`). The runs were made from the working tree
  just before that commit, whose model code they equal except the header line of the records
- Candidate tables: `python3 model/design_tables.py --kd N --json kdN.json --sv kdN.sv`
  (coefficient slack 1 dB), and a baseline table with `hd = hb`, T1 = 31000 and T2 = 32000,
  which is release 2.1's arithmetic
- Runs per candidate: `python3 model/runs_dsp.py clipping --tables kdN.json` and
  `error --tables kdN.json` (96 and 48 segments of 20,000 periods, 1.22e8 DAC samples for each
  slot count), and `python3 -m model.runs_sys settling|steady|hot --slots 48|52 --tables kdN.json`
  (hot with `--g-min 4096`, steady and hot 30 ms)
- Run on 2026-12-24, about 1 minute per candidate for the clipping and error runs on 14
  processes and 2 minutes for the six system runs side by side

## Candidates

The error is the largest difference of the detector's odd-phase response from that of `hb`
over the passband of each plan (to 93.96 MHz for 48 slots, 101.76 MHz for 52). The margins are
that error at 52 slots times the levels the stages hold (31000 and 32000), rounded up.

| KD | hd[KD..2KD-1] | CSD digits | Error, 48 slots | Error, 52 slots | Margins | T1, T2 |
|---|---|---|---|---|---|---|
| 3 | 81920, -24576, 16384 | 5 | 13.56% | 15.10% | 4682, 4833 | 26318, 27167 |
| 4 | 81920, -25088, 12800, -8448 | 10 | 7.44% | 7.63% | 2366, 2443 | 28634, 29557 |
| 5 | 81920, -25600, 13056, -7168, 4416 | 14 | 4.07% | 4.14% | 1283, 1325 | 29717, 30675 |
| 6 | 82944, -25600, 13312, -7680, 4352, -2560 | 15 | 2.11% | 2.19% | 680, 701 | 30320, 31299 |
| 13 (`hb`, release 2.1) | | 51 | 0 | 0 | 0 | 31000, 32000 |

## Model targets

| KD | Slots | Full scale (rate, 95% bound) | Stage 1 overflow | Largest slot error | Steady: backoff, clips | Hot: clips, others' largest error | Settling, longest |
|---|---|---|---|---|---|---|---|
| 13 | 48 | 0 (0, 2.45e-8) | 1.14% | 0.83% | 0, 0 | 0, 0.77% | 0.933 ms |
| 13 | 52 | 0 (0, 2.45e-8) | 1.03% | 0.74% | 0, 0 | 0, 0.75% | 0.933 ms |
| 6 | 48 | 4 (3.3e-8, 7.5e-8) | 1.76% | 1.02% | 0, 0 | 0, 0.95% | 0.933 ms |
| 6 | 52 | 0 (0, 2.45e-8) | 1.58% | 0.91% | 0, 0 | 0, 0.94% | 0.933 ms |
| 5 | 48 | 4 (3.3e-8, 7.5e-8) | 2.23% | 1.12% | 0, 0 | 0, 1.08% | 0.933 ms |
| 5 | 52 | 2 (1.6e-8, 5.2e-8) | 2.23% | 1.04% | 0, 0 | 0, 1.05% | 0.933 ms |
| **4** | 48 | 12 (9.8e-8, 1.59e-7) | 4.65% | 1.50% | 0, 1 | 0, 1.44% | 0.933 ms |
| **4** | 52 | 11 (9.0e-8, 1.49e-7) | 4.51% | 1.43% | 0, 0 | 0, 1.38% | 0.933 ms |
| 3 | 48 | 119 (9.75e-7, **1.13e-6**) | 16.08% | 2.70% | 0, 15 | **18**, 2.58% | 0.933 ms |
| 3 | 52 | 72 (5.9e-7, 7.2e-7) | 12.55% | 2.22% | 0, 12 | **11**, 2.44% | 0.933 ms |

The targets are a 95% bound below 1e-6 for full-scale samples, at most 3% error on any slot,
no clipping and at most 3% on the other slots with one carrier 20 dB hot, no backoff in the
steady case, and settling within 0.5 dB in 1 ms. The settling runs reach 0.5 dB within
0.933 ms for every candidate, with at most 0.316 dB of gain error after 1 ms.

`KD = 4` is the shortest detector that meets every target at both slot counts, so it is taken.
`KD = 3` fails at 48 slots: its bound of 1.13e-6 misses the clipping target, and the hot carrier
run clips 18 samples (11 at 52 slots). Its margin of 4.7k LSB brings the thresholds so low that
stage 1 takes 7 to 9 times as many peaks as with `hb` and drops 12 to 16% of them, and the
full-scale samples come from the dropped ones.

The room that the detector uses is paid for in cancellation error and overflow, as planned.
The largest slot error grows from 0.83% to 1.50% at 48 slots and from 0.74% to 1.43% at 52.
Stage 1 takes about three times as many peaks and drops 4.6% of them instead of 1.1%. The
clipping runs now show 12 and 11 full-scale samples where release 2.1 showed none, a rate 6 to 7
times below the target by its 95% bound. The steady run at 48 slots has one full-scale sample
in 14.1 million, which needs no backoff.

## Checks of the checks

`python3 model/runs_dsp.py detector --segments 6 --tables bad.json`, with the margins of the
tables set to 500, reported "Margin exceeded" (570 samples beyond the margin and 42 missed peaks
at stage 1 with 48 slots) and "target missed". `model/selftest_dsp.py` with `T1` one above the
derived value failed "thresholds carry the detector margin" (43 passed, 1 failed).

## Not covered

The study runs one slot plan per slot count (the fixed permutations of the model runs), with
gains set from the targets for the clipping and error runs and the AGC for the system runs.
Coefficient slack other than 1 dB was designed but not run (with 3 dB, `KD = 4` has 7 digits and
a 9.33% error, and with 0.25 dB it has 12 digits and 7.22%). The logic of the candidates other
than `KD = 4` was not synthesized.
