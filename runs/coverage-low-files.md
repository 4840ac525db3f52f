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
`SUM_W` parameter at elaboration. Lines 163 and 164 are partly covered: the saturating returns of
`finish` at plus and minus `LIMIT` never run, because no case drives a composite that fills the
18-bit branch output. This is the only logic of the file that no case reaches. A case that
saturates the filterbank would need slot levels far above the gain targets, which the slot gain
holds down, so it was not added.
