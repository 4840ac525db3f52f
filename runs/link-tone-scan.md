# Link tone scan

Commands:
`python3 tb/link/tone_scan.py --jobs 4` (narrow form, the default),
`python3 tb/link/tone_scan.py --form wide --slots 32 --jobs 4`,
`python3 tb/link/tone_scan.py --form wide --slots 0,7,37,51 --amplitude-step 32 --jobs 4` and
`python3 tb/link/tone_scan.py --rule alternating --amplitudes 1004,577 --jobs 2`  
Models: model/link.py and tb/link/link_reference.py at commit 664a868, whose models are those of
the new hunt. A lane takes an alignment word only where the word a frame earlier at the same bit
is the word before it in the four-frame pattern, so a take holds two words. The third word
must make a run of the pattern with them, the fourth must be the word that the pattern gives,
and the frames that start with the second and third words must pass the CRC (Link receiver,
Lane alignment).  
Run on: 2026-12-26 on a shared machine, in 4 processes (the alternating rule in 2).

Each pair puts one tone in the tone_slots form of the stimulus (I = A cos 2πfn,
Q = A sin 2πfn, n the slot period) into one slot and zero into every other slot, from
transmitter frame 0 on. The scan looks for every start off the frame grid at which a lane that
carries the slot would come into frame by these four words and two CRCs. With 84 frames this
covers every start of a tone at a multiple of 1/400 cycles per sample. The narrow form also runs
the receiver model from 8 hunt starts per pair (bits 1, 41, ..., 281 of frames 0 to 7) for 48
frames, and the wide form runs it once from each pair's first false framing. A run with a
link-up on a lane off its alignment words is run on for 32 frames past that link-up. The
link-up is persistent when the link is still up then, and transient when a loss of framing ends
it.

The scan exits with 1 when a pair gives a persistent false link-up, when a lane never comes into
frame in a model run, or when a tone whose samples repeat after 1, 2 or 4 frames (a multiple of
0.05 cycles per sample) gives any false framing or take. Transient link-ups are counted and do
not fail it.

## Results

No tone of period 1, 2 or 4 frames brings a lane into frame, and no pair brings the link up for
good. Tones at other frequencies can still show four words of the pattern and two correct CRCs
at some start, as random data can. The words and CRCs that bring a lane into frame are those of
release 2.5, so the false framings are the same 622 and 46 pairs. The faster hunt brings the
other lanes into frame sooner, so a false lane meets the link-up more often: 136 pairs of slot
32 brought the link up with it, against 15 under release 2.5's hunt.

| Form | Slots | Amplitudes | Pairs | With a false framing | With a false take | False link-ups | Persistent | Exit | Time |
|---|---|---|---|---|---|---|---|---|---|
| narrow | 32 | 1 to 2047 | 10,235 | 0 | 0 | 0 | 0 | 0 | about 4 min |
| wide | 32 | 1 to 2047 | 818,800 | 622 (0.076%) | 622 | 136 | 0 | 0 | about 24 min |
| wide | 0, 7, 37 and 51 | 1 to 2017 in steps of 32 | 102,400 | 46 | 46 | 0 | 0 | 0 | about 3 min |

The narrow form ran 8 model runs per pair at 0.1, 0.3, 0.05, 0.025 and 0.0125 cycles per
sample, and every lane came into frame in every run. In the wide form of slot 32 the most
frequent tones are 0.0175 cycles per sample and the tones 0.2 apart from it (7 amplitudes each),
and 0.015, 0.185 and 0.215 (6 each). Of the 136 false link-ups, 126 ended in a loss of framing
at both checks of a frame 0.9 to 2.0 frames after the link-up, and 10 at two bad frames in a row
2.0 frames after it. None stays up, but each one costs a loss of framing. Whether the link then
came up on the true words was not checked by the scan.

The alternating rule (each word the complement of the one before, applied by the script to the
same models) is the check seen failing: at amplitudes 1004 and 577, the 0.1 cycles per sample
tone at amplitude 1004 keeps the link up in all 8 model runs, and the scan exits with 1. The
eight-frame pattern no longer fails the scan under the two-word take, because the take and its
run check accept every pair and run of that pattern, so it was not run again. Its earlier
results and those of the alternating rule under release 2.5's hunt are in the version of this
record at commit 66d3a92.

## The hunt after a failed check (commit f82e086)

The model and the reference of commit f82e086 hunt on from the bit after a failed word. The
three scans of the table above, run again on a clean clone of it with the same commands, gave
the same figures: the narrow form 10,235 pairs with no false framing, the wide form of slot 32
818,800 pairs with 622 false framings and 136 false link-ups, each ended in a loss of framing
and none persistent, and the wide form of slots 0, 7, 37 and 51 102,400 pairs with 46 false
framings and no link-up. No run had a lane that never came into frame, and no tone of period 1,
2 or 4 frames showed a false framing or take. All three exit 0 (about 4, 24 and 3 minutes).

## Not run

The scan covers single tones in the tone_slots form only, with no noise in other slots, no
lane skew and no link reset. The wide form runs the model from one hunt start per pair with a
false framing, and no other hunt start. Frequencies that are not a multiple of 1/400 cycles per
sample, two or more tones, and tones with a DC offset were not scanned. A persistent false
link-up is judged over 32 frames after the link-up and not longer. The alternating rule was run
at amplitudes 1004 and 577 only.
