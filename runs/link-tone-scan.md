# Link tone scan

Commands:
`python3 tb/link/tone_scan.py` (narrow form, the default),
`python3 tb/link/tone_scan.py --rule eight` and `--rule alternating`,
`python3 tb/link/tone_scan.py --form wide --slots 32` and
`python3 tb/link/tone_scan.py --form wide --slots 0,7,37,51 --amplitude-step 32`  
Models: model/link.py and tb/link/link_reference.py with the four-frame alignment pattern
`1101 0010 0010 0010` and its third-check rule. The eight-frame rule
(`1101 1101 1101 0010 0010 0010 1101 0010`, any run of three accepted) and the alternating rule
(each word the complement of the one before) are applied by the script to the same models.  
Run on: 2026-12-25 at commit 585f8dc (models and script as on main at 6d400d3), on a shared machine, the narrow forms in 6 and 3 processes, the wide form of
slot 32 in 8 and that of the other slots in 2.

Each pair puts one tone in the tone_slots form of the stimulus (I = A cos 2πfn,
Q = A sin 2πfn, n the slot period) into one slot and zero into every other slot, from
transmitter frame 0 on. The scan looks for every start off the frame grid at which a lane that
carries the slot would come into frame: three words that are each `1101` or `0010` and form a
run of the pattern, a fourth that the pattern gives after them, and a correct CRC in the second
and third frames. With 84 frames this covers every start of a tone at a multiple of 1/400
cycles per sample. The narrow form also runs the receiver model from 8 hunt starts per pair (bits
1, 41, ..., 281 of frames 0 to 7) for 48 frames, and the wide form runs it once from each pair's
first false framing. A run with a link-up on a lane off its alignment words is run on for 32
frames past that link-up. The link-up is persistent when the link is still up then, and
transient when a loss of framing ends it.

The scan exits with 1 when a pair gives a persistent false link-up, when a lane never comes into
frame in a model run, or when a tone whose samples repeat after 1, 2 or 4 frames (a multiple of
0.05 cycles per sample) gives any false framing or take. Transient link-ups are counted and do
not fail it.

## Results

No tone of period 1, 2 or 4 frames brings a lane into frame under the four-frame pattern, and
no pair of any form brings the link up for good. Tones at other frequencies can still show four
words of the pattern at some start, as random data can, and a few of them bring the link up
with a false lane, which the next one or two frames lose.

Narrow form, slot 32, 10,235 pairs (every amplitude 1 to 2047 at 0.1, 0.3, 0.05, 0.025 and
0.0125 cycles per sample), 8 model runs per pair, under the four-frame pattern: no pair shows a
false framing at any start, no model run takes a lane off the grid or links up with one, and
every lane came into frame in every run. The scan exited with 0 after 313 s.

The same narrow form on the earlier rules, for the check seen failing, was run at 128
amplitudes (1 to 2033 in steps of 16, 640 pairs) and at amplitudes 1004 and 577 alone:

| Pairs | Eight-frame pattern | Alternating rule |
|---|---|---|
| with a false framing, steps of 16 | 16 (8 at 0.1, 8 at 0.3) | 4 (2 at 0.1, 2 at 0.3) |
| with a false take, steps of 16 | 11 | 4 |
| false link-ups, steps of 16 | 3, all lost 1 or 2 frames later | 0 |
| false link-ups at amplitude 1004 and 577 | 1, lost a frame later | 8, all persistent |
| exit code | 1 | 1 |

The alternating rule keeps the link up on lane 0's payload word at bit 304 of the 0.1 cycles
per sample tone at amplitude 1004 in every one of the 8 runs, which is the persistent false
link-up that the scan must catch. The eight-frame pattern fails the scan on its false framings
at tones of period 2 frames, and its false link-ups end in a loss of framing (both checks of
the next frame, or two bad frames in a row).

Wide form, every multiple of 1/400 cycles per sample, one model run per pair with a false
framing (839 s):

| Slots | Amplitudes | Pairs | With a false framing | Tones with one | False link-ups | Persistent |
|---|---|---|---|---|---|---|
| 32 | 1 to 2047 | 818,800 | 622 (0.076%) | 264 of 400 | 15 | 0 |
| 0, 7, 37 and 51 | 1 to 2017 in steps of 32 | 102,400 | 46 (0.045%) | 46 of 1,600 | 0 | 0 |

The earlier run of the same two scans under the eight-frame pattern gave 5,781 and 624 pairs
with a false framing. None of the 622 pairs of slot 32 lies at a tone of period 1, 2 or 4 frames. The most frequent
tones are 0.0175 cycles per sample and the tones 0.2 apart from it (7 amplitudes each), and
0.015, 0.185 and 0.215 (6 each). Each of the 622 model runs took the lane off the grid. Of the
15 false link-ups, 14 ended in a loss of framing at both checks of a frame 0.9 to 2.0 frames
after the link-up, and one at two bad frames in a row 2.0 frames after it. None stays up, but
each one costs a loss of framing. Whether the link then came up on the true words was not
checked by the scan.

In slots 0, 7, 37 and 51 every one of the 46 model runs took the lane and dropped it before the
link came up. Both wide scans exited with 0.

## Not run

The scan covers single tones in the tone_slots form only, with no noise in other slots, no
lane skew and no link reset. The wide form runs the model from one hunt start per pair with a
false framing, and no other hunt start. Frequencies that are not a multiple of 1/400 cycles per
sample, two or more tones, and tones with a DC offset were not scanned. A persistent false
link-up is judged over 32 frames after the link-up and not longer. The narrow forms of the
eight-frame and alternating rules at every amplitude were started and stopped before the end,
so only their runs at steps of 16 and at amplitudes 1004 and 577 are given.
