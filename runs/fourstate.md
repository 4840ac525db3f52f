# Four-state run of the image

`make fourstate` runs the image in Icarus Verilog 13 from the `read_slang` elaboration of the
RTL, with the `smoke` case cut to 6 payload frames, and fails on any unknown value on
`status[3:0]`, `spi_miso`, `dac_dci`, `dac_d` or a domain reset once its domain has left reset.
The first runs found two control outputs that start unknown. Both came from flip-flops whose only
reset is synchronous to a clock that is stopped while their domain is held in reset, so the
reset cannot act. In the silicon those flip-flops start at 0 from the configuration, so neither
is unknown at power-up, but the same freeze holds a stale value through a stopped clock.

Between run 5 and run 6 `make fourstate` did not compile: Icarus rejects the automatic
variable in the DELAYF model's fork, which Verilator needs. Since commit 01fac6b the run's
copies of the primitive models use a plain transport delay for the delay line.

## Causes and fixes

`status[1]` (all lanes in frame) was unknown from the end of the control reset until the
forwarded clock ran. It is `all_framed` of the link receiver, a `clk_link` flip-flop, passed
through level synchronizers. The freeze is also seen in the RTL: in the `clock_loss` case
`status[1]` stayed at 1 through the whole 20 us stop of the link clock (ticks 6,703 to 18,366).
Commit cf4159e reads the bit as 0 while the link domain is in reset, as the register read-back
of the lanes' in-frame bits already did. In `clock_loss` it now falls at tick 6,727, 24 ticks
after the output went inactive.

`status[3]` (alarm) was unknown for about 1 us after the end of the control reset, until
`clk_dac` first ran. The DAC FIFO's error flag has only a `clk_dac` reset. Commit 0f40537 takes
it into the alarm only outside the DAC reset. In the `resets` case this removes an alarm pulse
of 16 ns that came during the DAC reset, at 335.4 us.

A third unknown, on `rst_link`, came from the testbench. With `rst_n` low from time 0, the
asynchronous set of the link's reset synchronizer saw no edge, and without a link clock nothing
else sets it. The testbench now pulls `rst_n` low 1 ps after time 0.

| Run | RTL | Unknown after reset |
|---|---|---|
| 1 | 8ee9151 | `status[1]` from 1.2 us until the run was stopped at 320 us (the other lines of its log were not kept) |
| 2 | cf4159e, testbench before the `rst_n` change | `rst_link` and, through it, `status[1]`; `status[3]` at 1.225 us |
| 3 | cf4159e | `status[3]` at 1.225 us |
| 4 | 0f40537 | none up to 223.5 us; from there `dac_d` on every sample, and `status[3]`, `status[2]` and for a time `status[1]` |
| 4, RAMs at zero | 0f40537, arrays of 16 words or more started at zero | the same, sample for sample |
| 5 | 40c4dc2 | none up to 224.3 us; from there the same signals as run 4 |
| 6 | d312cca | none up to 223.96 us; from there `status[3:1]` and `dac_d` as in runs 4 and 5 (`status x001` first, 26,380 unknown samples), 1,149 s |

From the progress lines of run 1:

```
  [3.438 us] unknown status 00x1
  pass: ID reads 1fa90001
[10 us] status 00x1, rst_ctl 0, rst_dac 0, link cycle 0
```

From the log of run 4:

```
[220.227 us] link starts, tick 0 after the pre-roll
  [223.515 us] unknown dac_d xxxx
  [223.523 us] unknown status x001
  [225.330 us] unknown status xx01
  [237.634 us] unknown status xxx1
  pass: STATUS register reads back without unknown bits
  FAIL: no unknown value on status, spi_miso or dac_dci after reset (6 seen)
  pass: no unknown domain reset after the control reset (0 seen)
  FAIL: no unknown value on dac_d after the DAC reset (26604 seen)
6 passed, 2 failed
```

## Open before ceb0e4f

Runs 4 and 5 fail, and the four-state run stayed a listed miss. Up to the start of the forwarded
clock every watched signal is known, through power-up, configuration and the commit. The unknown
values start 3.3 us after the forwarded clock starts (220.227 us), which is when the clock
monitor, after its 256 `clk_dp` cycles, declares the clock present and the link leaves its hold.
They do not come from the block RAMs: run 4 with every array of 16 words or more started at zero
(`tb/fourstate/run.py --zero-rams`) gives the same unknown values at the same times.

A further run of the RTL of run 4 dumped the image from 223.2 to 223.6 us
(`--plusarg=+dump_from_us=223.2`). The first flip-flops to go unknown are those of the
timebase's alignment request (`align_request_ts`, `settle`, `link_open_ts`, `link_seen_up`), 8
ns after the clock monitor's `clock_present` rises at 223.450 us. Their input `link_up_ts` is
`link_up` of the receiver, a `clk_link` flip-flop whose reset has not yet acted, because the
link's edge clock only starts after the supervisor's gear sequence. While `clock_present_ts` was
low it masked that input. From the alignment request the unknown value reaches the timebase, the
datapath start, the output ramp and the pins. It is the same freeze as the two fixed above: in
the silicon `link_up` starts at 0, but after a link clock loss it holds its last value, 1, until
the link's edge clock runs again, so the settling count waits for the link reset to act. Commit
40c4dc2 takes `link_up && !rst_link` into the timebase's synchronizer, which gives the silicon's
power-up behaviour in every case, and all eleven top-level cases still pass with it (the latency
sweep again at 2,301 ticks for its first alignment and 2,300 for the other six). In run 5 the
first unknown value moved from 223.5 to 224.3 us, after the alignment request, so a second
signal from the frozen link domain reaches the timebase once it is armed. The frame start toggle
is the likely one, but the run was not dumped, so the source is not shown, and the four-state
run stays a listed miss.

## Commit ceb0e4f: the run passes

A dump of the run from 0 to 4 us and from 223.4 to 224.6 us showed that the first unknown came
from the timebase, not from the frame start toggle. The DAC toggle is a clk_dac flip-flop whose
only reset is `rst_dac`, and clk_dac does not run before 1.98 us. From the end of the timebase
reset (1.208 us) clk_ts sampled the unknown toggle, so the DAC lock count went unknown at
1.2166 us. Once clk_dac ran, every change was good, so nothing cleared the count, and
`dac_locked` stayed unknown. It reached clk_dp when the alignment request rose (223.865 us), and
from the alignment state it reached `status`, the start windows, the link enable, the ramp
and `dac_d`. Every earlier run had it, hidden until 40c4dc2 let the alignment reach its wait
state. In the silicon the toggle starts at 0 and the count recovers from the errors that the
stopped clock gives.

Fixing only the frame start toggle left the first unknown at 223.962 us. With the DAC toggle
fixed as well, `status` stayed known and `dac_d` went unknown from 242.405 us (6,759 samples).
The pulse generators' span registers (`step`, `bank`, `odd`, `first_lane`) have no reset, an
idle generator reads its sub-banks at the address they form, and a zero coefficient times an
unknown tap is unknown in simulation, so both stages' outputs were unknown.

Commit ceb0e4f gives the DAC toggle and the generators' span registers an initial value of 0,
as the configuration does, and holds the frame start toggle while the link is in reset. The
last is also a fix for the silicon: a clock stop in the cycle after the release decision froze
the decision at 1, and the first edge after the clock returned flipped the toggle, which the
waiting timebase would take for a frame start.

| Run | RTL | Unknown after reset |
|---|---|---|
| 7 | 391b3ce with the frame start toggle held in reset | `status x001` at 223.962 us, as in run 6 |
| 8 | 391b3ce with both toggles fixed | `dac_d` from 242.405 us, 6,759 samples; `status` known |
| 9 | 391b3ce with all three fixes | none, 8 passed, 0 failed |
| 10 | ceb0e4f, `make fourstate` on a clone | none, 8 passed, 0 failed, 943 s |

```
  pass: no unknown value on status, spi_miso or dac_dci after reset (0 seen)
  pass: no unknown domain reset after the control reset (0 seen)
  pass: no unknown value on dac_d after the DAC reset (0 seen)
8 passed, 0 failed
fourstate: pass, 943 s
```

The `smoke`, `clock_loss`, `resets`, `dac_reset_schedule`, `reset_datapath`, `all_lane_loss`
and `latency_sweep` cases gave logs identical to those of 391b3ce with the fixes of runs 8 and 9,
and `make test` passes at ceb0e4f.

Still unknown in the run, with no effect on the watched outputs: `loss_toggle` of the receiver
has the toggle's pattern and goes unknown at the first link edge, so FRAMING_LOSSES would read
unknown over SPI (the run does not read it). The slot FIFO's full flag and its clk_dp side
are unknown until the link first opens, and the cancellation stages' squarer state and the
slot gain's `backoff_hold` from power-up; the smoke case has no peaks and no backoff.

## Commit 30ef51b

`make fourstate` on a clean clone of the release candidate passed: 8 passed, 0 failed, 929 s,
with no unknown value on `status`, `spi_miso`, `dac_dci` or `dac_d` and no unknown domain reset.

## Loss toggle

The run now reads FRAMING_LOSSES over SPI at its end and expects 0 with no unknown bit. On
commit 9d185f0 with only that read added, `make fourstate` failed (7 passed, 2 failed, 1,065 s):

```
  FRAMING_LOSSES reads xxxxxxxx
  FAIL: FRAMING_LOSSES reads 0 without unknown bits
  FAIL: no unknown value on status, spi_miso or dac_dci after reset (1 seen)
```

The receiver's `restart` flop is unknown at the first clk_link edge after power-up, when
`rst_link` is still set, and the loss toggle took it. The toggle now holds while the link is in
reset, as the frame start toggle does. With that change (commit 8a7bfe8) the run passed: 9
passed, 0 failed, 1,041 s, FRAMING_LOSSES reads 00000000, and again at commit c493712 (9 passed,
0 failed, 1,045 s).

The change was taken back with the other RTL changes after release 1.0, because their release
targets missed (tenth place and route record). The image is again that of 30ef51b, on which
the run with the FRAMING_LOSSES read fails as shown above, so `make fourstate` is a known miss.

## Not checked

The run covers power-up, configuration, one commit and 6 payload frames of the `smoke` case. It
does not apply a domain reset in mid-traffic, lose the link or run the automatic gain control.
Block RAMs read as unknown until written, which is more pessimistic than the silicon, whose
block RAMs start at 0 (the `--zero-rams` run removes that difference). Icarus compiles the image
in about 7 minutes and simulates the 278 us of the run in about 13 minutes, so the run stays
outside CI.

## Commit 3a41bcb

`make fourstate` on a clean clone of commit 3a41bcb, which holds the loss toggle gate again,
passed: 9 passed, 0 failed in 399 s. FRAMING_LOSSES now reads 0 without unknown bits:

```
  pass: FRAMING_LOSSES reads 0 without unknown bits
  pass: no unknown value on status, spi_miso or dac_dci after reset (0 seen)
  pass: no unknown domain reset after the control reset (0 seen)
  pass: no unknown value on dac_d after the DAC reset (0 seen)
9 passed, 0 failed
```

`make fourstate` on a clean clone of commit 5e69071 (release 1.1) passed the same way: 9
passed, 0 failed in 343 s, with FRAMING_LOSSES read as 0 without unknown bits.

## Commit 9cc31ae

`make fourstate` on a clean clone of commit 9cc31ae (52 active slots, the commit map fix, the
link receiver's registered bad-frame clear and the tap RAMs without collision logic) passed:
9 passed, 0 failed in 357 s, with STATUS and FRAMING_LOSSES read without unknown bits.

## Commit 940ba7c, alarm pin and fault bits

The alarm pin now comes from the ERROR register, STATUS[7] and a clk_ctl flag of the output's
first activity, and the DAC FIFO error reaches it through a clk_dac stretch counter and ERROR[5].
That counter has only a synchronous `clk_dac` reset, so it is taken only outside the DAC reset,
as the error flag was. `make fourstate` in the working tree of commit 940ba7c, not on a clean
clone, passed: 9 passed, 0 failed in 555 s, no unknown value on `status`. `status[3]` rose at
the end of the cut link (status 1001 at 260 us).

## Release 2.1 (the netlist of run U39)

`make fourstate` on a clean clone of commit 0dec541, whose RTL is that of run U39, passed: 9
passed, 0 failed in 713 s, with other runs on the machine.

## Release 2.2 (commit 5310ff7)

`make fourstate` on a clean clone of commit 5310ff7: `fourstate: pass, 223 s`, 9 passed,
0 failed, among them "no unknown value on status, spi_miso or dac_dci after reset (0 seen)" and
"no unknown value on dac_d after the DAC reset (0 seen)".

## Release 2.3 (commit bf0b2a9)

`make fourstate` on a clean clone of commit bf0b2a9: `fourstate: pass, 342 s`, 9 passed,
0 failed, among them "no unknown value on dac_d after the DAC reset (0 seen)".

## Release 2.4 (commit 73c1878)

`make fourstate` on a clean clone of commit 73c1878: `fourstate: pass, 254 s`, 9 passed,
0 failed. The new asynchronous clears of the board reset and the late count without a reset
left no unknown control output. The same run on the fix branch of the board reset (before the
late count change) also passed 9 of 9.

## Release 2.5 (commit 6d400d3)

`make fourstate` on a clean clone of commit 6d400d3: `fourstate: pass, 242 s`, 9 passed,
0 failed, among them "no unknown value on status, spi_miso or dac_dci after reset (0 seen)" and
"no unknown value on dac_d after the DAC reset (0 seen)". The lane aligner's pattern registers
and the stages' bank flags left no unknown control output.

## The new hunt (commit 3df146e)

`make fourstate` on a clean clone of commit 3df146e: `fourstate: pass, 296 s`, 9 passed,
0 failed. The delay line's RAM reads unknown until it is written, and the aligners' flags of the
line a frame back are cleared over it until the line lies after the reset, so no unknown
reached a control output.

## The hunt after a failed check and the alignment with the DAC held (commit 91da269)

`make fourstate` on a clean clone of commit 91da269 (the RTL of 2aeff5f): `fourstate: pass,
376 s`, 9 passed, 0 failed. The classed words of the pins' next line start unknown and the
aligners' matches are cleared until the line a frame back lies after the reset, so no unknown
reached a control output.
