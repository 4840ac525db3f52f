# Link tone scan

Commands:
`python3 tb/link/tone_scan.py` (narrow form, the default),
`python3 tb/link/tone_scan.py --rule alternating`,
`python3 tb/link/tone_scan.py --form wide --slots 32` and
`python3 tb/link/tone_scan.py --form wide --slots 0,7,37,51 --amplitude-step 32`  
Models: model/link.py and tb/link/link_reference.py with the eight-frame alignment pattern.
The alternating rule is the earlier one, in which each word is the complement of the one
before, applied by the script to the same models.  
Run on: 2026-12-25, the narrow forms in 6 processes each and the wide forms in 8 and 4. The
wide form of slot 32 took about 26 minutes on a shared machine.

Each pair puts one tone in the tone_slots form of the stimulus (I = A cos 2πfn,
Q = A sin 2πfn, n the slot period) into one slot and zero into every other slot, from
transmitter frame 0 on. The scan looks for every start off the frame grid at which the lanes
that carry the slot would come into frame: three words that are each 1101 or 0010, a fourth
that the pattern gives after them, and a correct CRC in the second and third frames. With 84
frames this covers every start at every time for a tone at a multiple of 1/400 cycles per
sample, whose samples repeat after 400 periods at most, so it holds for every hunt start. The
narrow form also runs the receiver model from 8 hunt starts per pair, one in each of frames 0
to 7 at bits 1, 41, ..., 281, for 48 frames each. It counts the lanes that come into frame off
the grid, and the link-ups with such a lane. A lane that never comes into frame in a run fails
the scan. The script exits with 1 when any pair has a false framing.

## Results

The pattern does not keep a tone from bringing a lane into frame. It keeps a tone from
following it for ever, but a lane is in frame after four words, and several tones show four
words in a row that occur in the pattern. The four-word runs of the pattern are 0001, 0011,
0111, 1110, 1101, 1010, 0100 and 1000 (1 for 0010). A tone at 0.1 cycles per sample changes
the sign of its samples every frame, and where negation complements a word, it shows
0010, 1101, 0010, 1101, which are words 5, 6, 7 and 0 of the pattern. A tone at 0.05 cycles
per sample changes sign every second frame and shows runs such as 1101, 1101, 0010, 0010,
which are words 1 to 4.

Narrow form, slot 32, 10,235 pairs (every amplitude 1 to 2047 at 0.1, 0.3, 0.05, 0.025 and
0.0125 cycles per sample):

| Pairs | Alternating rule | Pattern |
|---|---|---|
| with a false framing at some start | 88 | 347 |
| with a false take in the 8 model runs | 88 | 195 |
| with a false link-up in the 8 model runs | 7 | 17 |
| with a lane that never came into frame | 0 | 0 |

Under the alternating rule the false framings lie at 0.1 cycles per sample (48 amplitudes) and
0.3 (40), the two tones that change sign every frame, and at amplitude 1004 every one of the 8
runs took lane 0 at bit 304 and linked up on it. Under the pattern they lie at 0.1 (170
amplitudes), 0.3 (167) and 0.05 (10), and none at 0.025 or 0.0125. Amplitude 1004 gives 2 false
takes and 1 false link-up in the 8 runs. A sweep of 640 hunt starts on that tone, every fourth
bit of frames 0 to 7, gave these counts:

| Hunt starts of 640 | Alternating rule | Pattern |
|---|---|---|
| with a false take | 608 | 152 |
| with a false link-up | 608 | 28 |

In the run with a false link-up from bit 2161 (tests/link, check link-tone-frame), lane 0 was
the last lane to come into frame, at bit 304, the reference linked up with it 4 lines ahead of
the other lanes, and both checks of its next frame failed, which is a loss of framing. The link
came up again on the true words about three frames later. Over 64-frame runs from the same 8
hunt starts at 0.1, 0.3 and 0.05 cycles per sample, the receiver model linked up 20 times with a
false lane. Every one ended in a loss of framing, 15 from both checks of the first frame after
the link-up and 5 from two bad frames in a row, so none stayed up, but each costs a loss.

Wide form, the framing rule alone:

| Slots | Amplitudes | Pairs | With a false framing | Tones with one |
|---|---|---|---|---|
| 32 | 1 to 2047 | 818,800 | 5,781 (0.71%) | 354 of 400 |
| 0, 7, 37 and 51 | 1 to 2017 in steps of 32 | 102,400 | 624 (0.61%) | 309 of 1,600 |

The worst tones of slot 32 lie near a sign change every frame, at 0.0975 and 0.1025 cycles per
sample (219 and 186 amplitudes) and at 0.1 plus multiples of 0.2, which give the same sign
pattern from frame to frame. Those repeat after 80 frames, so the argument of Link receiver
(Lane alignment) keeps them from following the pattern, but four words in a row are enough to
bring a lane into frame. Slots 0, 7, 37 and 51 show their false framings near the same
frequencies.

## Not run

The sweep of 640 hunt starts and the 64-frame runs were driven from the script's functions
(tone_stream, false_framings, model_takes) by a one-off loop that is not in the tree.

The scan covers single tones in the tone_slots form only, with no noise in other slots, no
lane skew and no link reset. The wide form checks the framing rule alone and does not run the
receiver model, so it gives no link-up counts. Frequencies that are not a multiple of 1/400
cycles per sample, two or more tones, and tones with a DC offset were not scanned.
