# Model gain settling

Run of the bit-exact model with the full chain (gain, filterbank, both cancellation stages,
output), the AGC and the gain feedback, on the 48-slot plan of `model/runs_sys.py` (seed 48:
targets spread over 30 dB, composite 12 dB below full scale, bins -24 to 23). Carriers are
band-limited complex Gaussian noise, 3.6 MHz wide.

- Commands: `python3 -m model.runs_sys settling`, `python3 -m model.runs_sys steady --ms 30`,
  and the same two with `--block-length 3072`
- Commit: 27d41b3, with the model files that land together with this record
- Settings: nb = 11, g_min = 256, g_max = 131071, margin 2, backoff shift 3,
  fb_budget = 1010 (derived in Gain control and feedback), feedback enabled
- Run time: 16 s for the settling run (7.7 ms of signal), 62 s for 30 ms of steady signal

## How settling is measured

The AGC range for the stepped slot (slot 25, the median target 630,824) is -65.4 to -11.2 dBFS
of input (rms of I relative to 2048). The other slots sit at random levels between -40 and
-15 dBFS, kept 3 dB inside their own ranges.

| Step | Period | Slot | Input |
|---|---|---|---|
| up | 10,241 | 25 | -60 to -12 dBFS (48 dB) |
| down | 26,625 | 25 | -12 to -60 dBFS |
| +20 dB on the strongest slot | 43,009 | 47 | -32 to -12 dBFS |

Each step comes one period after a block starts, the worst phase: the step-down then settles
only with the second block after it.

The primary measure is the gain error, `10 log10(g_eff^2 P / (65536 T))`, where `P` is the
slot's measured input power over the stationary piece between steps. This is the deviation of
the output power from the target that the AGC itself causes. A slot has settled at the last
period after the step at which the error exceeds 0.5 dB, for every slot of the 48. A backed-off
slot counts as unsettled. As a second measure, the output power of each slot was averaged over
whole AGC blocks starting 1 ms after the step and compared with its target. This includes the
carrier's own power fluctuation from block to block.

## Results

| Piece | Longest settling | Gain error after 1 ms, worst | Block output power after 1 ms, worst (rms) |
|---|---|---|---|
| step up | 0.400 ms (slot 25) | 0.434 dB | 0.475 dB (0.177 dB) |
| step down | 0.667 ms (slot 25) | 0.315 dB | 0.569 dB (0.164 dB) |
| strongest +20 dB | 0.400 ms (slot 47) | 0.409 dB | 0.514 dB (0.180 dB) |
| steady, 30 ms | | 0.540 dB, 2 of 5,280 updates over 0.5 dB | |

Every slot settles within 1 ms of its step. The step-up is followed by a backoff of the hot
slot 95 periods later, a release at the update from the block before the step, a new backoff
32 periods after that, and the settled gain 3,071 periods after the step. The +20 dB step
behaves the same way. Slots that were not stepped were never backed off.

Steady case, 30 ms: 0 backoff events, although 149 of 3,599 feedback windows were over the
budget (no slot was 6 dB above its target). Composite at -12.00 dBFS, 2 clipped samples in
14.3 million (1.4e-7, 95% bound 4.4e-7), worst cancellation error 1.46% (slot 26).

## The miss: estimation noise

The gain error of the steady case has a standard deviation of 0.140 dB, which is what a block
of 2,048 periods of a carrier that fills 3.6/7.68 of the slot gives (`1/sqrt(2048 * 0.469)`,
3.2% in power). Two updates in 30 ms were more than 0.5 dB off (the worst by 0.54 dB), so the 0.5 dB target is
missed for one block at a time, about once in 2,600 updates. The block output power deviates by up to
0.57 dB, since it adds the carrier's own fluctuation over the block.

A longer block lowers the noise but slows settling: nb = 12 would settle in 1.2 ms in the worst
case. A block of 3,072 periods (3 * 2^10, outside the contract's nb = 10 to 12) was run as a
proposal:

| Block | Longest settling (step down) | Gain error sigma | Updates over 0.5 dB in 30 ms | Worst |
|---|---|---|---|---|
| 2,048 (contract) | 0.667 ms | 0.140 dB | 2 of 5,280 | 0.540 dB |
| 3,072 (proposal) | 0.933 ms | 0.114 dB | 0 of 3,504 | 0.424 dB |

The proposal changes the gain formula to `q = ((T_s << 16) * N_b) // A_s` and leaves 0.067 ms
of settling margin. It is not in the datapath arithmetic, and the target stays listed as missed
until the contract decides.

## Not covered

Clipping during the steps themselves (18,913 full-scale samples in the settling run, nearly
all while a slot was 30 to 48 dB hot) is not a target of this run. Only one seed and one slot
plan were run. The 3,072-period block was run only in the model.
