# Unit testbenches

These testbenches check single RTL units against the bit-exact model. Each folder has a
`run.py` that writes stimulus and the model's expected outputs, compiles the testbench with
Verilator (the objects are reused while the sources are unchanged), runs it and exits with a
non-zero status on any mismatch, a build failure or a missing result line.

| Folder | Unit | Model function | Stimulus |
|---|---|---|---|
| `ifft/` | `ifft64` | `model.dsp.ifft64` | random and full-scale frames, every single bin, frames at cycles 0, 11 and 22 and at 0, 8 and 16 of each 32 |
| `polyphase/` | `stream_reorder` and three `polyphase` units, wired as in `filterbank` | `model.dsp.polyphase` | random 18-bit frames, a reset in mid-stream followed by a start from zero history, single-bin tones, saturating frames |
| `pc/` | `pc_stage` and `pulse_builder` | `model.dsp.pc_stage`, `model.chain.StageStream`, `model.dsp.pulse_build` | filterbank composite, noise, dense clusters, placed events at the threshold, bank and threshold swaps, a stream on the bank left from before a reset, seven builder configurations |
| `halfband/` | `halfband_odd` with the `hb` table | `model.dsp.halfband_odd` | random 18-bit streams, samples at the saturation limits, impulses on each lane, impulses that round on a tie at every tap, resets in mid-stream followed by a start from zero history |
| `dp_control/` | `dp_control` | none (cycle checks) | switches at once after a build end, after a change to manual gain mode in the block or update wait, after a loss in the update wait, after a restart and on an idle tick in the `dp_start` cycle, a switch at a gain update, and a pulse bank still not ready at the end of the build periods in both gain modes; a second run writes a shadow bin between a switch and its map load |

You run one with, for example:

```
python3 tb/unit/pc/run.py
```

Output goes to `build/unit/<unit>/` unless you give `--build`. With `--rtl` you can point a
run at a copy of the RTL tree, which is how a planted fault is shown to be caught.

The stage testbench checks every output sample, the overflow count of every cycle and every
frame energy at the cycle given in Peak cancellation (Timing). It does not drive gaps in
`valid_in` inside a stream, because the specification does not say how such a gap is
numbered. The pulse builder's swap guard cannot be reached by legal use (a swap needs
`bank_ready`, and a build takes longer than the guard), so only the absence of writes within
1024 cycles of a swap is checked.

The halfband testbench expects the odd samples of input group `t` and its `aux_in` on the
outputs exactly 14 cycles later, and it times `aux_in` of the first group after every reset. It
also compares `HB_LATENCY` of `pc_pkg` with that figure. In the cycles after a reset before the first new group
arrives, `aux_out` must be zero, because the stage carries its valid flags in it, while `qodd`
is not checked there. With `--table h` the vectors are made from the prototype filter and the run stops at the
impulse check, and with `--latency-shift 1` the latency is expected one cycle late, which the
testbench fails. Both runs must fail.

The `dp_control` testbench checks that every switch at once comes in the cycle after a period
tick, that the filterbank's map loads `MAP_DELAY` cycles later with the shadow values of the
switch, and that the acknowledge leaves with it. Its second run must stop on the assertion that
the shadow map holds still until the map load. CI runs it as `unit-dp-control`.
