# Bit identity with release 2.1

## The hunt after a failed check and the DAC held in reset (commit 3040dd2)

A lane that fails a check now hunts on from the bit after the failed word, so a take can fall in
the cycle of the drop (Link receiver, Lane alignment), and an alignment made while the DAC domain
is held in reset is kept (Fixed latency, DAC restart). `make identity IDENTITY_JOBS=4` ran on
clean clones, with other runs on the machine:

| Run | Commit | Result | Wall |
|---|---|---|---|
| full | 91da269 | 64 identical, 13 known, 16 accepted, 3 differing, 0 incomplete, 4 not run, exit 2 | 1,310 s |
| full | 3040dd2 | 64 identical, 15 known, 17 accepted, 0 differing, 0 incomplete, 4 not run, exit 0 | 1,096 s |

A first run at commit 20342c9 was stopped by hand after its first comparisons came out
incomplete, because this tree's plan names its ramp length (`ramp_samples`), a window of its
testbench that release 2.1's testbench does not write. `scripts/identity.py` leaves that line
out from commit 91da269 on. The three differing
cases of the run at 91da269 are now listed:

- `reset_datapath` relinks at tick 16,671 (frame 52) against release 2.1's 16,991 (frame 53),
  both runs passing their own checks, an accepted relink.
- `reset_link_dac_dac_held` and `reset_timebase_dac_dac_held` fail 10 checks each on release
  2.1, whose link comes up and goes down again while the DAC domain is held, known differences
  of design review row 111.

The relink ticks of `resets` (30,453 after the timebase reset) and `reset_second_segment`
(43,910 after its link reset) moved with the hunt after a failed check and were corrected in
their entries. Every other relink tick of the accepted entries was read from both logs of the
run at 91da269 and matches its entry. The run at 3040dd2 ended with:

```
runs: 169 of 192 passed their own checks, 8 2594f8d runs failed only explained checks, and 15 2594f8d runs of known differences failed as required
identity: 64 identical, 15 known differences, 17 accepted differences, 0 differing, 0 incomplete, 4 not run, in 1096 s
```

## The new hunt (commit c74d82b)

A hunting lane takes an alignment word only where the word 320 ticks earlier at the same bit
is the word before it in the pattern and was received since the link domain left reset, and a
lane that fails a check hunts on from the next line (Link receiver, Lane alignment). The first
link-up of a case comes on the same frame as before, and relinks after a reset or a loss in
traffic mostly come sooner. Commit c74d82b holds the RTL of the new hunt, testbench and vectors, with
the tables of a trial of the hunt that still took a candidate in the line of a failed check.
`make identity IDENTITY_JOBS=4` ran once on a clean clone of it, with other runs on the
machine, and the three cases whose entries then changed once more with the new tables:

| Run | Tables | Result | Wall |
|---|---|---|---|
| full, `make identity IDENTITY_JOBS=4` | those of c74d82b | 64 identical, 13 known, 16 accepted, 1 differing, 0 incomplete, 4 not run, exit 2 | 1,097 s |
| `scripts/identity.py --jobs 3 reset_datapath resets reset_second_segment` | those of the commit that adds this record | 1 identical, 2 accepted, 0 differing, exit 0 | 20 s |

With the new tables the full table reads 65 identical, 13 known, 16 accepted, 0 differing and 4
not run. The full run was not repeated with them. It ended with:

```
runs: 167 of 188 passed their own checks, 8 2594f8d runs failed only explained checks, and 13 2594f8d runs of known differences failed as required
identity: 64 identical, 13 known differences, 16 accepted differences, 1 differing, 0 incomplete, 4 not run, in 1097 s
```

### Cause

Every case linked up on frame 3 of the first segment on both trees, and every case that no
table lists was identical. In those with a loss or a clock stop the link came up again at the
same tick on both trees on the first frames of the next segment. The differing case was
`reset_datapath`, whose entry listed a relink of the trial at tick 16,671. This tree comes up
again at tick 16,991, as release 2.1 does, and its output was identical (246,381 samples). Its
entry is gone. In `resets` and `reset_second_segment` the entries' ticks after the timebase
reset and the second segment's link reset were those of the trial (30,453 and 43,910). This tree
comes up at 30,773 and 44,230, and the entries say so.

The ticks are read from the two logs of each case, as the tick of `status[1] all lanes in frame
1` after each reset or loss. Of the 25 pairs of the relink table, 20 are earlier than release
2.1's, by up to 1,928 ticks (`lane_delay_midtraffic`), 2 are the same (the first relink of
`tone_slot_sign` and the start of the second segment of `reset_second_segment`) and 3 are later
(the other relinks of `tone_slot_sign`, by 328, 632 and 320 ticks). In
`reset_link_after_dp_start` and `reset_timebase_after_dp_start` release 2.1 is still hunting after
the first link reset when the second RESET takes hold, so it comes up once (tick 21,143) where
this tree comes up twice (ticks 14,111 and 19,551, or 18,591 after the timebase reset). Release
2.1 fails only the hand-over window check there, which a bound entry explains. In
`abort_after_dp_start`, whose timing is that of release 2.5 again, both outputs are zero from
the relink on frames 35 and 34 up to the first live sample at tick 54,749, and release 2.1 fails
only the row 71 check. No known difference changed, and `lane_loss` and `lane_loss52` keep their
row 19 entry.

### Cases at c74d82b

The table is that of the full run. Wall times are the longer of a case's two runs, with up to
four runs side by side.

| Case | Result | Identical samples | 2594f8d | head | Wall (s) |
|---|---|---|---|---|---|
| capture_full | identical | 92,868,590 | pass | pass | 840 |
| capture_pin | identical | 1,435,679 | pass | pass | 77 |
| capture_register | identical | 1,437,254 | pass | pass | 15 |
| agc_step_long | identical | 1,049,701 | pass | pass | 42 |
| agc_commit_late | identical | 849,698 | pass | pass | 35 |
| agc_auto52_long | identical | 883,337 | pass | pass | 36 |
| agc_commit_long | identical | 854,400 | pass | pass | 34 |
| agc_auto_long | identical | 853,092 | pass | pass | 32 |
| agc_hot_long | identical | 853,093 | pass | pass | 34 |
| slots48_long | identical | 875,272 | pass | pass | 30 |
| slots52_long | identical | 909,811 | pass | pass | 40 |
| agc_auto52 | identical | 761,736 | pass | pass | 35 |
| agc_hot52 | identical | 783,953 | pass | pass | 38 |
| readback_threshold52 | identical | 847,966 | pass | pass | 34 |
| agc_loss_long | identical | 1,114,543 | pass | pass | 55 |
| agc_commit | identical | 465,441 | pass | pass | 20 |
| agc_commit_after_update | identical | 465,442 | pass (this tree's testbench) | pass | 63 |
| agc_commit_early | identical | 465,440 | pass | pass | 22 |
| agc_commit_early_last | identical | 465,443 | pass | pass | 17 |
| agc_commit_early_next | identical | 465,441 | pass | pass | 16 |
| agc_commit_hold | identical | 465,440 | pass | pass | 15 |
| agc_commit_mode_switch | identical | 465,441 | pass (this tree's testbench) | pass | 16 |
| agc_commit_restart | identical | 465,441 | pass | pass | 16 |
| agc_step | identical | 455,812 | pass | pass | 16 |
| static_lane0_first_commit | known difference: sample 244852: 2594f8d tick 7245 value fbd7, head tick 7245 value 0000 | 244,852 | FAIL (27 checks failed) (this tree's testbench) | pass | 18 |
| agc_commit_loss_apply | identical | 595,312 | pass but for explained checks (1 checks) (this tree's testbench) | pass | 20 |
| drift_overflow | accepted difference: sample 336349: 2594f8d tick 215555 value 0000, head tick 218710 value 0000 | 336,349 | pass | pass | 15 |
| fifo_overflow_error | accepted difference: sample 336349: 2594f8d tick 215555 value 0000, head tick 218710 value 0000 | 336,349 | pass but for explained checks (3 checks) (this tree's testbench) | pass | 15 |
| agc_off52 | identical | 544,181 | pass | pass | 14 |
| agc_block0_error | known difference: sample 307487: 2594f8d tick 199645 value 0001, head tick 199645 value 0000 | 307,487 | FAIL (2 checks failed) (this tree's testbench) | pass | 11 |
| agc_auto | identical | 388,602 | pass | pass | 13 |
| agc_hot | identical | 388,599 | pass | pass | 12 |
| agc_commit_loss | identical | 553,703 | pass | pass | 18 |
| agc_hot_loss | identical | 510,213 | pass | pass | 17 |
| agc_loss | identical | 532,618 | pass | pass | 21 |
| board_reset | known difference: sample 128065: 2594f8d tick 8629 value 0000, head tick 9109 value 0000 | 128,065 | FAIL (1 checks failed) (this tree's testbench) | pass | 16 |
| reset_control | accepted difference: sample 128064: 2594f8d tick 7245 value 24c9, head tick 7245 value 0000 | 128,064 | pass | pass | 19 |
| seq_error_rearm | accepted difference: sample 173225: 2594f8d tick 52431 value 0000, head tick 51991 value 0000 | 173,225 | pass but for explained checks (1 checks) (this tree's testbench) | pass | 17 |
| commit_bin_swap | identical | 492,585 | pass | pass | 10 |
| commit_bin_swap_period0 | identical | 492,586 | pass | pass | 11 |
| commit_bin_swap_period2 | identical | 492,584 | pass | pass | 12 |
| commit_disable17 | identical | 512,051 | pass | pass | 14 |
| commit_disable18 | identical | 512,048 | pass | pass | 11 |
| commit_disable49 | identical | 512,050 | pass | pass | 11 |
| commit_disable52 | identical | 512,050 | pass | pass | 10 |
| commit_disable52_period0 | identical | 512,048 | pass | pass | 12 |
| commit_disable52_period2 | identical | 512,049 | pass | pass | 11 |
| commit_enable52 | identical | 505,560 | pass | pass | 11 |
| commit_enable52_gain | identical | 512,050 | pass | pass | 11 |
| commit_midtraffic | identical | 297,941 | pass | pass | 8 |
| latency_sweep | accepted difference: sample 136638: 2594f8d tick 15845 value 0000, head tick 15845 value 0001 | 136,638 | pass | pass | 23 |
| reset_datapath_dac | known difference: sample 131734: 2594f8d tick 15785 value 0000, head tick 15829 value 0000 | 131,734 | FAIL (2 checks failed) (this tree's testbench) | pass | 13 |
| reset_datapath_dac_dac_last | known difference: sample 129134: 2594f8d tick 15785 value 0000, head tick 15830 value 0000 | 129,134 | FAIL (2 checks failed) (this tree's testbench) | pass | 14 |
| reset_datapath_dac_datapath_last | identical | 257,673 | pass (this tree's testbench) | pass | 14 |
| tone_slot_sign | accepted difference: sample 220115: 2594f8d tick 31188 value 0000, head tick 31213 value 0000 | 220,115 | pass (this tree's testbench) | pass | 16 |
| reset_commit | accepted difference: sample 140439: 2594f8d tick 19621 value 0000, head tick 19670 value 0000 | 140,439 | pass | pass | 14 |
| constant_slot | known difference: sample 264773: 2594f8d tick 14191 value 0000, head tick 14231 value 0000 | 264,773 | FAIL (4 checks failed) (this tree's testbench) | pass | 21 |
| constant_slot_disabled | known difference: sample 137243: 2594f8d tick 16425 value 0000, head tick 16470 value 0000 | 137,243 | FAIL (3 checks failed) (this tree's testbench) | pass | 20 |
| static_lane0_link_reset | known difference: sample 251797: 2594f8d tick 14190 value 0000, head tick 14230 value 0000 | 251,797 | FAIL (3 checks failed) (this tree's testbench) | pass | 12 |
| static_lane5_link_reset | known difference: sample 253711: 2594f8d tick 16105 value 0000, head tick 16150 value 0000 | 253,711 | FAIL (3 checks failed) (this tree's testbench) | pass | 13 |
| tone_slot_skew | known difference: sample 135997: 2594f8d tick 15180 value 0000, head tick 15223 value 0000 | 135,997 | FAIL (12 checks failed) (this tree's testbench) | pass | 14 |
| drift_underflow | accepted difference: sample 173225: 2594f8d tick 52431 value 0000, head tick 51991 value 0000 | 173,225 | pass | pass | 7 |
| abort_after_dp_start | accepted difference: sample 175542: 2594f8d tick 54749 value 0019, head tick 54749 value ffe1 | 175,542 | pass but for explained checks (1 checks) (this tree's testbench) | pass | 12 |
| dac_reset_schedule | identical | 241,503 | pass | pass | 5 |
| reset_datapath | identical (differing under the entry of the run, see above) | 246,381 | pass | pass | 12 |
| resets | accepted difference: sample 135965: 2594f8d tick 15146 value 0000, head tick 15188 value 0000 | 135,965 | pass | pass | 12 |
| lane_delay_midtraffic | accepted difference: sample 180331: 2594f8d tick 20583 value 0000, head tick 20631 value 0000 | 180,331 | pass | pass | 10 |
| reset_during_loss | identical | 238,626 | pass | pass | 9 |
| reset_link_after_dp_start | accepted difference: sample 135007: 2594f8d tick 14190 value 0000, head tick 14229 value 0000 | 135,007 | pass but for explained checks (1 checks) (this tree's testbench) | pass | 9 |
| reset_timebase_after_dp_start | accepted difference: sample 135007: 2594f8d tick 14190 value 0000, head tick 14229 value 0000 | 135,007 | pass but for explained checks (1 checks) (this tree's testbench) | pass | 9 |
| stats_clip | identical | 243,880 | pass | pass | 6 |
| stats_clip52 | identical | 457,986 | pass | pass | 9 |
| reset_link_dac_dac_last | known difference: sample 129860: 2594f8d tick 15784 value 0000, head tick 15828 value 0000 | 129,860 | FAIL (2 checks failed) (this tree's testbench) | pass | 9 |
| reset_link_dac_link_last | known difference: sample 133970: 2594f8d tick 18021 value 0000, head tick 18069 value 0000 | 133,970 | FAIL (2 checks failed) (this tree's testbench) | pass | 10 |
| reset_second_segment | accepted difference: sample 134689: 2594f8d tick 13870 value 0000, head tick 13909 value 0000 | 134,689 | pass | pass | 10 |
| control_commit_manual | known difference: sample 126997: 2594f8d tick 5917 value 0000, head tick 5917 value ffff | 126,997 | FAIL (3 checks failed) (this tree's testbench) | pass | 4 |
| slots48 | identical | 396,536 | pass | pass | 6 |
| slots52 | identical | 416,001 | pass | pass | 6 |
| slots52_off | identical | 409,514 | pass | pass | 6 |
| alarm_first_rampup_loss | identical | 408,733 | pass but for explained checks (1 checks) (this tree's testbench) | pass | 6 |
| all_lane_loss | identical | 401,668 | pass | pass | 5 |
| all_lane_loss52 | identical | 421,131 | pass | pass | 5 |
| clock_loss | identical | 405,382 | pass | pass | 7 |
| clock_loss52 | identical | 424,849 | pass | pass | 10 |
| crc_error | identical | 391,421 | pass | pass | 6 |
| lane_delay_phase0 | identical | 423,867 | pass | pass | 6 |
| lane_delay_phase1 | identical | 423,865 | pass | pass | 7 |
| lane_loss | accepted difference: sample 322269: 2594f8d tick 6805 value 32b9, head tick 6805 value 3254 | 322,269 | pass | pass | 8 |
| lane_loss52 | accepted difference: sample 341726: 2594f8d tick 6799 value e671, head tick 6799 value e6a4 | 341,726 | pass | pass | 6 |
| lane_loss_zero | identical | 391,645 | pass (this tree's testbench) | pass | 5 |
| lane_random_chance_pass | identical | 391,645 | pass but for explained checks (1 checks) (this tree's testbench) | pass | 7 |
| skew | identical | 391,421 | pass | pass | 7 |
| polyphase_saturation | identical | 388,870 | pass (this tree's testbench) | pass | 7 |
| smoke | identical | 194,227 | pass | pass | 3 |
| lap_mask_after_abort | not run: a known miss of this tree (design review row 78) |  |  |  |  |
| midperiod_start | not run: a known miss of this tree (design review row 88) |  |  |  |  |
| mode_switch_dac_reset | not run: a known miss of this tree (design review row 103) |  |  |  |  |
| reset_datapath_stale_pulse | not run: a known miss of this tree (design review row 110) |  |  |  |  |

### Other checks and what was not run

`python3 scripts/identity.py --planted` and `python3 -m pytest -q -p no:cacheprovider
tests/identity` are CI checks and pass in the CI run of the release (README). `--plant-release`
was not run. Which false candidates or CRC checks set each relink was not traced, nor why three
relinks of `tone_slot_sign` come later on this tree while every other relink comes earlier or at
the same tick, nor the mechanism of `reset_commit` under this hunt (release 2.4 traced it to a
payload word taken after the datapath reset and its CRC, row 93). The relink ticks in the
entries are text. An accepted case passes whenever it differs with both runs passing, wherever
the difference falls.

## Earlier runs

The sections below record the runs of earlier trees, against release 1.1, the 2.0 candidate and
release 2.1. Their counts, relink ticks and tables describe those trees and do not hold for this
one.

## Release 2.0 against release 1.1

Release 2.0 raises `SLOTS_ACTIVE` from 48 to 52, and with slots 48 to 51 off its DAC output must
be bit-identical to that of release 1.1. `make identity IDENTITY_JOBS=6` at commit 76fb556 ran
every top-level case of `tests/cases` twice with this tree's testbench and vectors, once on the
RTL of tag `release-1.1` (commit 5e69071, BUILD 48) and once on this tree's RTL (BUILD 52), and
compared the two DAC dumps sample by sample. The worktree in `build/release-1.1` was reused, and
both simulators were already built from the same sources by earlier runs in the same build
folder, so the wall times hold no Verilator build. Other runs shared the machine.

```
release: tag release-1.1 at commit 5e690712f76e78a363a00d4d89d87a1d2353c757
release: reusing the worktree build/release-1.1
not run: none, every top-level case is in the release tree and keeps slots 48 to 51 off
identity: 43 cases, 6 runs at a time
...
runs: 86 of 86 passed their own checks
identity: 43 identical, 0 differing, 0 incomplete, 0 not run, in 706 s
```

Every one of the 43 cases was identical, and each of the 86 runs passed its own checks, BUILD
included (`pass: BUILD reads 48, expected 48` and `pass: BUILD reads 52, expected 52`). No case
enables a slot above 47, and every case is also in the release tree, so none was left out.
The wall time is the longer of a case's two runs.

| Case | Result | Identical samples | Release 1.1 run | This tree's run | Wall (s) |
|---|---|---|---|---|---|
| capture_full | identical | 92,868,542 | pass | pass | 706 |
| capture_pin | identical | 1,435,679 | pass | pass | 17 |
| capture_register | identical | 1,437,253 | pass | pass | 15 |
| agc_step_long | identical | 1,049,701 | pass | pass | 37 |
| agc_commit_late | identical | 849,698 | pass | pass | 27 |
| agc_commit_long | identical | 854,400 | pass | pass | 30 |
| agc_auto_long | identical | 853,091 | pass | pass | 30 |
| agc_hot_long | identical | 853,093 | pass | pass | 33 |
| slots48_long | identical | 875,272 | pass | pass | 28 |
| agc_loss_long | identical | 1,114,543 | pass | pass | 42 |
| agc_commit | identical | 465,441 | pass | pass | 15 |
| agc_commit_early | identical | 465,440 | pass | pass | 15 |
| agc_commit_early_last | identical | 465,443 | pass | pass | 13 |
| agc_commit_early_next | identical | 465,441 | pass | pass | 15 |
| agc_commit_hold | identical | 465,440 | pass | pass | 15 |
| agc_commit_restart | identical | 465,441 | pass | pass | 15 |
| agc_step | identical | 455,812 | pass | pass | 15 |
| drift_overflow | identical | 419,810 | pass | pass | 14 |
| agc_auto | identical | 388,602 | pass | pass | 10 |
| agc_hot | identical | 388,599 | pass | pass | 11 |
| agc_hot_loss | identical | 510,213 | pass | pass | 14 |
| agc_loss | identical | 532,618 | pass | pass | 17 |
| reset_control | identical | 354,494 | pass | pass | 13 |
| commit_midtraffic | identical | 297,941 | pass | pass | 8 |
| latency_sweep | identical | 283,200 | pass | pass | 20 |
| reset_commit | identical | 259,220 | pass | pass | 9 |
| drift_underflow | identical | 255,405 | pass | pass | 6 |
| dac_reset_schedule | identical | 241,503 | pass | pass | 4 |
| reset_datapath | identical | 246,381 | pass | pass | 8 |
| resets | identical | 233,503 | pass | pass | 10 |
| lane_delay_midtraffic | identical | 274,110 | pass | pass | 10 |
| reset_during_loss | identical | 238,626 | pass | pass | 10 |
| stats_clip | identical | 243,879 | pass | pass | 8 |
| reset_second_segment | identical | 246,971 | pass | pass | 9 |
| slots48 | identical | 396,536 | pass | pass | 6 |
| all_lane_loss | identical | 401,668 | pass | pass | 5 |
| clock_loss | identical | 405,382 | pass | pass | 5 |
| crc_error | identical | 391,421 | pass | pass | 5 |
| lane_delay_phase0 | identical | 423,866 | pass | pass | 5 |
| lane_delay_phase1 | identical | 423,864 | pass | pass | 4 |
| lane_loss | identical | 391,646 | pass | pass | 4 |
| skew | identical | 391,421 | pass | pass | 4 |
| smoke | identical | 194,227 | pass | pass | 2 |

The same target gave the same 43 identical cases at commits 1fdd232 and 29068e3 (730 s and
708 s). The commits after 76fb556 change only documents.

## Planted difference

The planted copy of the DAC transmitter inverts bit 0 of the sample on wire lane 0 in one
`clk_dac` cycle, 700 cycles after the first non-zero sample from the DAC FIFO. On `smoke`,
`scripts/identity.py --planted` at commit 1fdd232 found it where the planted run's own
testbench placed its single mismatch:

```
[compare] smoke: differing, sample 129540: head tick 8721 value ffef, planted tick 8721 value ffee
pass: smoke: the planted difference is found at sample 129540, tick 8721 (ffef against ffee), where the planted run's testbench reports its one mismatch
```

With the planted block inserted but the two lines that apply it left unchanged, the same mode
failed (`FAIL: smoke: no difference found (identical: 194227 samples)`), so the check does not
pass on dumps that agree.

`scripts/identity.py --jobs 6 --plant-release` at commit 29068e3 put the planted change into
the release side of the full target. It failed with every case differing at the planted sample:

```
[compare] smoke: differing, sample 129540: release-1.1 tick 8721 value ffee, head tick 8721 value ffef
runs: 48 of 86 passed their own checks
identity: 0 identical, 43 differing, 0 incomplete, 0 not run, in 734 s
```

In 38 cases the planted release run also failed its own checks. In `latency_sweep`,
`reset_commit`, `reset_datapath`, `resets` and `reset_second_segment` it passed them, because
the flip turned a 0 into a 1 inside the envelope window after a domain reset, where every
sample no larger than the model's passes. Only the comparison with the other tree caught those
five.

| Run | Commit | Result |
|---|---|---|
| `make identity IDENTITY_JOBS=6` | 76fb556 | 43 identical, 0 differing, 0 incomplete, 0 not run |
| `--plant-release`, release side planted | 29068e3 | 0 identical, 43 differing, 38 planted runs failing their own checks |
| `--planted` on `smoke` | 1fdd232 | found at sample 129,540, tick 8721 |
| `--planted` with the change not applied | 1fdd232 | FAIL, no difference found |

## Other checks of the check

- `run_top.py smoke --rtl build/release-1.1/rtl --build 52` failed with `FAIL: BUILD reads 48,
  expected 52`.
- The dump reader was given damaged copies of the `smoke` dump. A copy without its closing line
  and an empty file were judged incomplete, a copy one sample short gave counts of 194,227 and
  194,226, and a copy with one run moved by a tick differed at sample 129,734 (tick 8915 against
  8916). A missing dump was judged incomplete.
- In a clone without tags the script took the commit written in it and said so. With
  `release-1.1` moved to commit 140d0bf it stopped with `FAIL: tag release-1.1 points at
  140d0bf..., not at 5e69071...`.
- A stray file in `build/release-1.1` made the script remove the worktree and add it again.
- The selection of cases was tried on temporary cases outside the repository: 52 slots, a
  SLOT_CONFIG write that enables slot 50, and a case missing from the release tree were each
  listed as not run with their reason, and 52 slots with slots 48 to 51 disabled was run.

## Not checked

- The comparison is of RTL simulation in Verilator, which is two-state, on the behavioural
  primitive models. The synthesized netlists of the two builds differ and were not compared,
  and neither was silicon.
- Only the DAC pins are compared. SPI read-backs, capture words, statistics and the status pins
  are judged against the model within each run but are not compared between the two trees.
- No case enables slots 48 to 51 and turns them off again, so the identity holds here for the
  new slots left at their reset state only.
- At commit 76fb556 no case of the tree needed a slot above 47 or was missing from the release
  tree, so the "not run" path ran only on the temporary cases above. At commit c834be7 it ran
  on 17 cases.

## Commit c834be7

`make identity IDENTITY_JOBS=6` on a clean clone of commit c834be7, whose RTL is that of
release candidate 9cc31ae, 672 s. The target now compares every case with slots 48 to 51 off,
also the cases that release 1.1 does not hold, because the vectors come from this tree on both
sides, and it treats the cases in which release 1.1 is wrong against the model as known
differences (design review row 48).

```
identity: 45 identical, 3 known differences, 0 differing, 0 incomplete, 17 not run, in 672 s
runs: 96 of 96 passed their own checks
```

| Result | Cases |
|---|---|
| identical | the 43 cases of the earlier runs, and `slots52_off` and `agc_off52`, which carry slots 48 to 51 on the link with their enables off (409,514 and 544,181 samples) |
| known difference | `commit_bin_swap`, `commit_bin_swap_period0` and `commit_bin_swap_period2`: release 1.1 differs from the first sample of the switch period (for example sample 383,460, tick 67,998, `fa8d` against `fa8c`) and fails against the model, and this tree passes |
| not run | 16 cases that enable a slot from 48 up, and `agc_commit_mode_switch`, a known miss of this tree |

The line `96 of 96` of that run counted the three release 1.1 runs of the known differences,
which must fail, among those that passed. The script now prints them apart (`93 of 96 passed
their own checks, and 3 release-1.1 runs of known differences failed as required`).

`commit_disable52`, `commit_disable18` and `commit_disable49` enable slots 48 to 51 from the start,
so the commit map fix is not compared with release 1.1 there.

A first form of the known-difference rule let a listed case pass when it came out identical.
Run with `smoke` listed as a known difference, the script printed the failure but ended with
exit 0. It now counts such a case as differing, and the same run ends with `0 identical, 0
known differences, 1 differing` and exit 1. `scripts/identity.py commit_bin_swap smoke` then
gave `1 identical, 1 known differences, 0 differing` and exit 0.

## Release 2.1 against the release 2.0 candidate

From release 2.1 on, `make identity` compares with the RTL of the 2.0 candidate (tag
`release-2.0-candidate`, commit 9cc31ae, BUILD 52) and runs every top-level case. `make
identity` on a clean clone of commit ba9c32d, whose netlist is that of run U39, 4 runs at a
time, with other runs on the machine:

```
not run: agc_commit_loss_apply, a known miss of this tree (design review row 54)
identity: 68 cases, 4 runs at a time
known difference: agc_commit_mode_switch: ... the 2.0 candidate stops on the slot map assertion (design review row 52)
accepted difference: reset_control: the commit acknowledge waits for the filterbank's map load, ... (design review row 61)
runs: 69 of 136 passed their own checks, 66 release-2.0-candidate runs failed only checks of faults fixed here, and 1 release-2.0-candidate runs of known differences failed as required
identity: 66 identical, 1 known differences, 1 accepted differences, 0 differing, 0 incomplete, 1 not run, in 969 s
```

The candidate's runs fail the alarm pin check in every case, and in `readback_threshold52` also
the ERROR and SLOT_GAIN read checks, which the faults fixed here explain. A first run at commit
0dec541 found `reset_control` differing from tick 119,526 on with both runs passing against the
model. Copies of the tree with the candidate's `dp_control.sv` and with its `lane_aligner.sv`
traced it to the later commit acknowledge (design review row 61), and the script then took the
case as an accepted difference, which must differ with both runs passing. Listing the identical
`smoke` as an accepted difference in a scratch copy of the script made it fail.
With the alarm pin's pattern taken out of `RELEASE_CHECK_FAILURES` in a scratch copy, `smoke`
failed on "release-2.0-candidate fails checks that no fixed fault explains", exit 1.

## Commit 96dd4a6 against release 2.1

A lane frame that fails both its CRC and the next alignment word is now loss of framing (design
review row 19). `make identity IDENTITY_JOBS=4` at commit 96dd4a6 ran the 70 top-level cases
against commit 2594f8d, each side on its own testbench and model where the release tree holds
the case unchanged:

```
identity: 67 identical, 0 known differences, 2 accepted differences, 1 differing, 0 incomplete, 0 not run, in 1166 s
```

`lane_loss` and `lane_loss52` differ as accepted. Their lane is stuck at one, fails both checks
of its first frame and is lost 320 ticks earlier, so the outputs agree up to 401 and 395 ticks
after the fault (ticks 6805 and 6799) and differ only on the ramp down until the release side
reaches zero 846 ticks after the fault. Both runs pass against their own models.
`lane_loss_zero`, which the release tree does not hold, is identical on this tree's testbench,
because a lane stuck at zero passes every CRC and is lost with its second frame in both trees.

The one failure is `agc_commit_loss_apply`, which `KNOWN_DIFFERENCES` lists for the fault of
design review row 54. This tree still has that fault (a known miss of CI), so both runs fail
their own checks with identical output, and the target fails. The loss rule does not touch it.

Before this run the stimulus compare took the model's declared tick of each loss from
`plan.txt`. The testbench only prints that tick, but it moves with the receiver rule, so
`lane_loss` ended incomplete. The compare now leaves that field out. On copies of the
`lane_loss` vectors, a changed declared tick gives the same digest and a fault tick one later
gives another.

## Release 2.3 (commit bf0b2a9) against release 2.1

`make identity IDENTITY_JOBS=3` on a clean clone of commit bf0b2a9, whose netlist is that of
runs U44 and U45, played the 78 top-level cases on the RTL of commit 2594f8d and of this tree,
each side on its own testbench and model where the release tree holds the case unchanged, in
1,489 s:

```
identity: 74 identical, 0 known differences, 2 accepted differences, 2 differing, 0 incomplete, 0 not run, in 1489 s
```

The two differing cases and six failing runs were the new cases of the faults fixed since
release 2.1, whose judgement the script did not yet hold. With `KNOWN_DIFFERENCES`,
`RELEASE_CHECK_FAILURES` and `KNOWN_MISSES` set for them (commit 7a61ff6), those ten cases were
run again on a clone at that commit, with the same RTL:

```
identity: 5 identical, 1 known differences, 2 accepted differences, 0 differing, 0 incomplete, 2 not run, in 35 s
```

| Case | Outcome |
|---|---|
| `lane_loss`, `lane_loss52` | accepted difference: the lane stuck at one is lost with its first frame and the ramp closes 320 ticks earlier, both sides pass against their own model (row 19) |
| `lane_random_chance_pass` | known difference: release 2.1 reaches zero 1,164 ticks after the fault against 983 (row 19) |
| `agc_commit_loss_apply` | identical at the DAC pins; release 2.1 fails only "commit in the outage" (row 54) |
| `fifo_overflow_error`, `seq_error_rearm`, `alarm_first_rampup_loss`, `abort_after_dp_start` | identical at the DAC pins; release 2.1 fails only the ERROR, alarm and abort checks of the faults fixed since (rows 71, 75, 76 and 77) |
| `lap_mask_after_abort`, `midperiod_start` | not compared, known misses of this tree (rows 78 and 88); both were identical in the first run |

Every other case is identical, with both runs passing, so with slots 48 to 51 off the DAC
output of release 2.3 is that of release 2.1 except where the receiver's loss rule closes the
ramp earlier. The patterns of `RELEASE_CHECK_FAILURES` name the failing lines in full, so a
release run that fails another way still fails the target. The planted difference was not put
into the release side in this run (`--plant-release`); `identity-planted` passes in CI.

## Release 2.4 (commit 73c1878) against release 2.1

`make identity IDENTITY_JOBS=3` on a clean clone of commit 73c1878, whose RTL is that of run
U48, played the 90 top-level cases on the RTL of commit 2594f8d and of this tree in 1,346 s,
with other release runs on the machine:

```
runs: 162 of 180 passed their own checks, 7 2594f8d runs failed only checks of faults fixed here, and 11 2594f8d runs of known differences failed as required
identity: 75 identical, 11 known differences, 4 accepted differences, 0 differing, 0 incomplete, 3 not run, in 1346 s
```

| Case | Outcome |
|---|---|
| `lane_loss`, `lane_loss52` | accepted difference, as in release 2.3 (row 19) |
| `reset_control` | accepted difference: the forced board reset clears the DAC pins and stops DCI at once, so the 9 samples that release 2.1 sends until the next clk_ctl edge are gone (row 96) |
| `reset_commit` | accepted difference: after the datapath reset a lane takes a payload word for three frames, fails its CRC in the second and hunts on a frame earlier, so the timebase aligns on frame 63 instead of 64. Both sides match their own reference exactly (row 93) |
| `lane_random_chance_pass` | known difference, as in release 2.3 (row 19) |
| `reset_link_dac_link_last`, `reset_link_dac_dac_last`, `reset_datapath_dac`, `reset_datapath_dac_dac_last` | known differences: release 2.1 sends zeros after the realignment (row 90) |
| `agc_block0_error`, `control_commit_manual`, `board_reset` | known differences: release 2.1 steps to full gain, commits no gains, or holds the pins in reset (rows 91, 92 and 96) |
| `constant_slot`, `constant_slot_disabled`, `tone_slot_skew` | known differences: release 2.1 never brings the link up, or brings it up shifted (row 93) |
| `reset_link_after_dp_start`, `reset_timebase_after_dp_start` | identical at the DAC pins; release 2.1 fails only its ERROR[6] and alarm checks (row 97) |
| `agc_commit_loss_apply`, `fifo_overflow_error`, `seq_error_rearm`, `alarm_first_rampup_loss`, `abort_after_dp_start` | identical at the DAC pins, release 2.1 failing only checks of faults fixed in release 2.3 |
| `lap_mask_after_abort`, `midperiod_start`, `mode_switch_dac_reset` | not compared, known misses of this tree (rows 78, 88 and 103) |

`reset_datapath_dac_datapath_last` is identical and release 2.1 passes it, while release 2.3
(commit 548084d) fails it. Why release 2.1 does not show the fault in that order of release was
not traced. The two accepted
differences in older cases were traced by putting single files of commit 548084d back: with the
supervisor of 548084d `reset_control` gives the release 2.1 dump, and with the link receiver of
548084d (or only the CRC term taken out of the aligner's check) `reset_commit` does. The
identity target holds with slots 48 to 51 off except where a fix moves the output.

## Release 2.5 (commit 6d400d3) against release 2.1

A hunting lane now takes either alignment word (Link and frame format, Lane frame; Link
receiver, Lane alignment), so after a reset or a loss in traffic the link comes up at another
tick than on release 2.1, mostly later (design review row 109). `make identity` on a clean
clone of commit 6d400d3, 4 runs at a time, with the tables of release 2.4:

```
runs: 167 of 190 passed their own checks, 2 2594f8d runs failed only checks of faults fixed here, and 10 2594f8d runs of known differences failed as required
identity: 62 identical, 10 known differences, 4 accepted differences, 19 differing, 0 incomplete, 3 not run, in 1060 s
```

The 19 differing cases were sorted from the two logs of each run, by the tick at which all
lanes were in frame again after each reset or loss, the frame on which the timebase aligned,
and the checks that each side failed.

| Cases | Cause | New entry |
|---|---|---|
| `drift_overflow`, `drift_underflow`, `latency_sweep`, `lane_delay_midtraffic`, `reset_datapath`, `reset_datapath_dac_datapath_last`, `reset_second_segment`, `resets`, `tone_slot_sign` | The link comes up again up to 4,168 ticks later, at the same tick after one reset of `latency_sweep` and 312 ticks earlier after the link reset in the second segment of `reset_second_segment`. Both runs pass | accepted difference, with the relink ticks of both sides (row 109) |
| `fifo_overflow_error`, `seq_error_rearm`, `abort_after_dp_start` | The same, with release 2.1 failing only the ERROR, alarm and abort checks of rows 71, 75 and 76 | accepted difference |
| `reset_link_after_dp_start`, `reset_timebase_after_dp_start` | The second RESET is timed 0.3 us after this tree's dp_start hand-over, which comes 1,912 ticks after release 2.1's. On release 2.1 it takes hold 4.2 us after the hand-over, with the output active, and the hand-over, status window and alignment 1 latency checks fail | accepted difference, and a `RELEASE_CHECK_FAILURES` entry bound to the two cases |
| `static_lane0_link_reset`, `static_lane5_link_reset` | Release 2.1 takes the static payload word, and after the link reset its link is up for 8 to 16 ticks at a time until frame 216 (3 checks failed on each) | known difference (row 94) |
| `static_lane0_first_commit` | Release 2.1 holds the last sample in the board reset (first difference at tick 7,245), then its link is lost 320 to 336 ticks after 21 of its 22 link-ups, and the output does not return (27 checks failed) | known difference (rows 96 and 94) |
| `lane_random_chance_pass` | Identical, 391,645 samples. The word after frame 20 of lane 7 reads `0010` on both sides, which is the pattern's word here but not release 2.1's `1101`. Release 2.1 takes frame 20 as bad and frame 21 as the second bad frame in a row, which declares the loss in the line of this tree's loss, so LANE_ERRORS[7] reads 2 against the model's 1 | identical, the check explained by a `RELEASE_CHECK_FAILURES` entry bound to the case (row 19), in place of the known difference |
| `reset_datapath_stale_pulse` | Both runs fail the same three checks (the reference cannot follow the cleared configuration, row 110). The link comes up 8,344 ticks later (frame 461 against 435). Release 2.1 fails with the mismatch counts of release 2.4 (58, 132 and 52,507), which suggests that it plays the stale pulse of row 106 too, but no run traced it | not run, a known miss of this tree |

`abort_after_dp_start` first differs at tick 54,749, in value (`0019` against `ffe1`), 43,494
ticks after release 2.1's relink. The link came up at ticks 11,255 and 11,567, the timebase
aligned on frames 35 and 36, and each side matched its own model's realignment reference of
that frame exactly (9,678 and 9,686 samples after the recovery). The output stays at zero until
the datapath's own commit after the reset has switched, so the first live sample is the first
difference. Where two alignments lie an odd number of frames apart the datapath numbers its
periods with the other parity and the odd-bin sign follows (row 20), so the outputs differ up
to the next realignment. In `reset_datapath`, 8 frames apart, the outputs differ only on 255
ticks of the ramp-up.

`reset_commit` and `reset_control` stay accepted differences, but their relink moved as well
(ticks 20,511 against 21,471 and 119,758 against 122,310), and their entries now say so.

With the tables updated, `scripts/identity.py --jobs 4` on the 21 cases whose entries changed
(the 19, `reset_commit` and `reset_control`), in this clone with the release worktree made
again, gave:

```
not run: reset_datapath_stale_pulse, a known miss of this tree (design review row 110)
identity: 20 cases, 4 runs at a time
explained: reset_link_after_dp_start: 2594f8d fails only 5 checks, each explained: the second RESET is timed 0.3 us after this tree's dp_start hand-over, ...
explained: lane_random_chance_pass: 2594f8d fails only 1 checks, each explained: the random word after frame 20 of lane 7 reads 0010, ...
runs: 31 of 40 passed their own checks, 6 2594f8d runs failed only explained checks, and 3 2594f8d runs of known differences failed as required
identity: 1 identical, 3 known differences, 16 accepted differences, 0 differing, 0 incomplete, 1 not run, in 136 s
```

Every case came out as its entry says, and the first difference of each is that of the full
run. Run again after the reasons of the later relinks were reworded, with the worktree
reused, the same cases gave the same counts and first differences in 115 s. The full run was not repeated. Taken together with the 77 cases whose verdict it left
unchanged, the full table would now read:

```
runs: 167 of 188 passed their own checks, 8 2594f8d runs failed only explained checks, and 13 2594f8d runs of known differences failed as required
identity: 63 identical, 13 known differences, 18 accepted differences, 0 differing, 0 incomplete, 4 not run
```

| Result | Full run at 6d400d3 | With the updated tables |
|---|---|---|
| identical | 62 | 63 |
| known differences | 10 | 13 |
| accepted differences | 4 | 18 |
| differing | 19 | 0 |
| not run | 3 | 4 |

The script's printouts now say "explained checks" in place of "checks of faults fixed here",
because two of the entries of `RELEASE_CHECK_FAILURES` are checks that this tree's testbench
times for this tree and no fault. Those two entries are bound to their cases, so the same text
in another case's release run still fails the target. The planted difference was not put into
the release side (`--plant-release`). `identity-planted` and `identity-stimuli` were run on
this tree.

The row 97 entry of `RELEASE_CHECK_FAILURES` (ERROR reads 0x40) matched no release run in
these runs, because the timed second reset of the two reset cases now lands late on release
2.1. It is kept for that fault.
