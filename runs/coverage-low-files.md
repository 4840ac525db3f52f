# Files below the coverage target

Two files of the image stay below 90% of their lines in `make coverage` (`runs/coverage.md`).
Their uncovered lines were read in the annotated sources that the run writes to
`build/coverage/annotated/`, on a clean clone of commit 77dc47f (97.0% in all) and again on
commit 0dec541, whose RTL is that of run U39 (97.2%), with the same lines in both.

## rtl/link/frame_hold.sv, 91 of 154 lines

Every one of the 63 uncovered lines (43 to 139) is the body of a function that is called only at
elaboration, for a `localparam` or a generate condition: `held_first`, `word_slot`,
`word_size`, `word_spans`, `word_time`, `word_source`, `schedule_ok`, `slot_table`,
`source_table`, `load_table`, `shift_table` and `advance`. They build the frame hold's write,
load, shift and take tables (lines 141 to 148 and 345 to 346) and check the schedule. Verilator
puts a coverage point on these lines but never runs them in simulation. Every line of the
file's run-time logic is covered, so no case is missing.

## rtl/fb/polyphase.sv, 51 of 62 lines

Lines 43 to 51, 53 and 55 are the body of `sum_width`, which sizes the branch sum for the
`SUM_W` parameter at elaboration.

The saturation of `finish` (lines 163 and 164) is reached by the top-level case
`polyphase_saturation`, in which 48 slots in manual gain mode make a composite 6 dB above DAC
full scale. The case passes bit for bit against the model.
`python3 scripts/coverage.py --only top-polyphase_saturation` on the RTL of commit ade5c0b,
and again after the merge at commit c5c0829, counted these branches:

| Lane | Upper limit (line 163) | Lower limit (line 164) |
|---|---|---|
| 0 | 27 | 28 |
| 1 | 32 | 19 |
| 2 | 35 | 28 |
| Total | 94 | 75 |

The totals equal the I and Q values beyond the limits in the model's reference of the case for
an alignment on frame 3, the frame on which the run aligned (counted by hand with a wrapper
around `model.dsp.polyphase`, which is not in the repository). With the upper limit planted one
LSB low in a copy of the RTL, the case fails at the DAC pins with 11 of 10,560 samples off
(21 passed, 2 failed, the second failure being the latency check, which needs 2,048 equal
samples). After the merge of the release 2.1 arithmetic (commit c5c0829) the same plant gives
8 samples off and the same two failures.

The earlier reading above, that no case reaches the saturation, could not have been made with
this instrument. `finish` returned each limit from inside an `if`, and the line coverage of
Verilator 5.046 never counts a branch whose statement is a `return`: in a small test module
such a branch, taken 38 times, read 0, and so did the same branch written with `begin` and
`end` or as an `else if`. Lines 163 and 164 would therefore have read as partly covered
whatever the cases did. `finish` now assigns its result in one `if`, `else if`, `else` chain,
whose branches the coverage counts. A Yosys SAT proof of the old and new bodies at the image's
widths (a 23-bit sum) found no input on which they differ, and the same proof fails when one
limit is moved by one LSB. The synthesized image is not the same netlist, though, so the change
needs the place and route of the next release:

| Synthesis of the whole image (`build/synth/stat.txt`) | LUT4 | CCU2C | Cells |
|---|---|---|---|
| commit 6962959, early returns | 25,276 | 8,881 | 72,044 |
| the same with the `if`, `else if`, `else` chain | 25,222 | 8,876 | 71,985 |
| main at commit 229ce03 (release 2.1 arithmetic), early returns | 25,363 | 11,909 | 82,751 |
| commit c5c0829, that main with the chain | 25,304 | 11,908 | 82,691 | The saturation in `rtl/gain/gain_lane.sv` (lines 132 and 133)
and the full-scale square in `rtl/gain/power_detector.sv` (line 73) use early returns as well,
so their coverage does not show whether a case reaches them.

Only the one case was run with coverage. The release figure in `runs/coverage.md` was not
measured again, and the file still counts 51 of 62 lines, because a partly covered line
counted as covered before as well.
