# Clipping at 52 slots

The model's clipping run was repeated at commit 80aa66e for release 2.0, at the length that the
specification gives for it (DSP tables and parameters, Results: 1.22e8 DAC samples for each slot
count), and the image's clip counters were compared with the model's in two top-level runs.

## Model run

- Command: `python3 model/runs_dsp.py clipping --processes 4 --record build/clipping/model-clipping.md`
- Commit: 80aa66e, with `model/` as committed
- Wall time: 22 s on 4 processes (the record's header says "up to 6 processes", a fixed text of
  `runs_dsp.py`)
- Settings: the tables of `model/tables.json` (T1 = 31000, T2 = 32000, G = 2, L = 96), 96
  segments of 20,000 periods, the first and last 64 periods of each not counted

The run always takes both slot counts, so the 48-slot rows come along for contrast.

| Slots | Cancellation | DAC samples | Full scale, even | Full scale, odd | Rate | 95% upper bound |
|---|---|---|---|---|---|---|
| 52 | on | 122,093,568 | 0 | 0 | 0 | 2.45e-8 |
| 52 | off | 122,093,568 | 4,263 | 4,053 | 6.81e-5 | 6.94e-5 |
| 48 | on | 122,093,568 | 0 | 0 | 0 | 2.45e-8 |
| 48 | off | 122,093,568 | 4,081 | 4,070 | 6.68e-5 | 6.80e-5 |

```
  clipping 52 slots: segment 96/96, clips so far in this one 0
wrote build/clipping/model-clipping.md
targets met
```

The target is met at 52 slots: no DAC sample at full scale, and the exact 95% Poisson bound is
2.45e-8 against 1e-6. The requirement counts composite samples. The run holds 61,046,784 of
them, two DAC samples each, and with no DAC sample at full scale none of them reaches it, so the
bound per composite sample is 4.9e-8.

At 52 slots stage 1 saw 19,908 peaks, of which 206 (1.03%) found no free generator, and stage 2
saw 131 with 1 dropped. The largest output magnitude was 32,642, and 110 samples reached 32,000
or more. Every figure equals the record Model clipping run, which was made from a model with
uncommitted changes, so the committed model reproduces it.

## Clip counters at the pins

Both runs were made at commit 80aa66e with `testbench.statistics` set, so the testbench compares
the registers with the model of the alignment phase after the output has ended.

| Run | DAC samples equal to the model | CLIP_EVEN (image, model) | CLIP_ODD (image, model) | OVERFLOW1 (image, model) | OVERFLOW2 (image, model) |
|---|---|---|---|---|---|
| `slots52_long` (`make full`) | 496,960 of 496,960 | 0, 0 | 0, 0 | 3, 3 | 0, 0 |
| `stats_clip52` (composite at -8 dBFS, thresholds 26,000 and 31,000) | 45,120 of 45,120 | 139, 139 | 137, 137 | 1,459, 1,459 | 406, 406 |

```
statistics against the model's phase 3
  pass: CLIP_EVEN reads 0, model 0
  pass: CLIP_ODD reads 0, model 0
  pass: OVERFLOW1 reads 3, model 3
```

## Not checked

- The model run sets the gains from the targets, with no AGC, gain feedback, output ramp or
  configuration change, and uses one permutation of the slot powers.
- `slots52_long` has its own slot plan (seed 5201), not the permutation of the model run, and
  its 496,960 samples are far too few to show a rate near 1e-6. Its counters read 0 on both
  sides, so only `stats_clip52` compares non-zero counts at 52 slots, in a case built to clip.
- Saturation of the counters is checked only in the statistics and read-back testbench.
