# Smoke test on the synthesized netlist

`make netlist` on the sources of commit 0f40537 synthesized the image as `flow/build.py synth` does
(`synth_ecp5 -nowidelut`), wrote it as Verilog and ran the `smoke` case on it, bit for bit
against the model. It passed.

| Item | Figure |
|---|---|
| Cells | 25,155 LUT4, 11,905 CCU2C, 44,514 TRELLIS_FF, 1,028 TRELLIS_DPR16X4, 121 DP16KD, 3 PDPW16KD, 114 MULT18X18D, and the I/O and clock primitives |
| Netlist | 59 MB of Verilog |
| Verilator build | 891 s on four cores, 1,478 s for synthesis, netlist and build together |
| Simulation | 393 us of simulated time in 42 s |
| Result | 13 passed, 0 failed |

From the log of the run:

```
  pass: latency after alignment 0 is 2300 ticks, target 2300 to one tick
  pass: exact ticks 2077 to 12637: 10560 samples compared, 0 mismatches, 0 missing, 0 skipped by a realignment
  pass: MISO timing over 64 SPI transactions (0 violations)
```

Two earlier runs on the netlist of the RTL of commit 8ee9151, before the two status fixes of the
four-state run, also passed with the same checks: one with the first version of the primitive
models and one at commit 7d0466d with the models as they are now.

## Commit 30ef51b

`make netlist` on a clean clone of the release candidate, with the testbench probes of the
commit that follows it, passed: 14 passed, 0 failed, the Verilator build 766 s and the whole
run 805 s, 397 us of simulated time in 37 s.

```
  pass: 1 timebase alignments seen
  pass: latency after alignment 0 is 2300 ticks, target 2300 to one tick
  pass: exact ticks 2077 to 12637: 10560 samples compared, 0 mismatches, 0 missing, 0 skipped by a realignment
```

The run had failed to build since the top-level testbench gained probes of signals that
synthesis removes or renames. The wrapper `tb/netlist/netlist_top.sv` now takes them from the
netlist's names, rebuilds the timebase's clk_ts armed level and `fs_seen` from the signals that
remain, and the reset monitor, which probes the RTL's own hierarchy, is left out of netlist
runs. A first build with the armed level taken from the timebase's synchronizer output, whose
flop synthesis had removed, saw no alignment and failed on all 10,560 samples.

## Commits 842c88e and c493712

Commit 842c88e drops the wrapper's copies of `commit_pending_dp` and the supervisor's board
reset, which the testbench reads only under the reset monitor that netlist runs leave out.
`make netlist` on its working tree passed: 14 passed, 0 failed, 1,549 s with synthesis, 397 us
of simulated time in 50 s. On a clean clone of commit c493712, whose RTL was later taken back,
it passed as well: 14 passed, 0 failed, 1,520 s.

## Models

The block RAM and multiplier models were checked on their own by `tb/netlist/primitives.py`,
which synthesizes the image's uses of DP16KD (36-bit pseudo dual-port, 18-bit table with
contents and a reset read, 36-bit table, 2-bit RAM on two clocks), PDPW16KD (the frame hold RAM)
and MULT18X18D (registered, signed and unsigned) and runs the netlist against the RTL for 20,000
random cycles. Each of four faults planted in copies of the models was caught: the 36-bit read
halves swapped, the output register skipped, the table contents read at an 18-bit stride and the
A operand taken as unsigned.

## Not shown

Only the `smoke` case ran on the netlist. The models of the 36-bit DP16KD port order and of a
read that meets a write on the other port follow the Yosys mapping, not a statement of the
usage guide, so a mismatch between Yosys and the silicon there would not be found. The netlist
has no timing, so the run says nothing about clock crossings or hold. Commit 40c4dc2 changed the
timebase's `link_up` input after this run, and the netlist of that commit was not simulated.

## Commit 3a41bcb

`make netlist` on a clean clone of commit 3a41bcb passed: 14 passed, 0 failed, in 901 s
(synthesis 324 s, Verilator build 544 s, 397 us of simulated time in 25 s). The netlist is the
one that run U31 placed (MD5 26d09c1ba4c239052f9f7fb069791d35).

```
  pass: latency after alignment 0 is 2300 ticks, target 2300 to one tick
  pass: exact ticks 2077 to 12637: 10560 samples compared, 0 mismatches, 0 missing, 0 skipped by a realignment
  pass: ERROR register 0x0: no refused write and no read-back time-out
14 passed, 0 failed
```

## Commit 5e69071, release 1.1

`make netlist` on a clean clone of commit 5e69071 passed: 14 passed, 0 failed, in 834 s
(synthesis 284 s, Verilator build 518 s, 25 s of simulation). The netlist (MD5
1959ba2490f3d61b527b82e5f39a3d7d) is byte for byte the one that run U32 placed.

## Commit 9cc31ae

`make netlist` on a clean clone of commit 9cc31ae passed: 15 passed, 0 failed, 869 s with
synthesis. Its netlist is byte for byte that of run U36 (MD5
3bc2110249c7926459bee122cfbd657b), the place and route run of release 2.0. The one check more
than before is the BUILD read, which now expects 52.

## Commit 940ba7c, alarm pin and start gate

`make netlist` in the working tree of commit 940ba7c, not on a clean clone, on the netlist that
CI had synthesized from the same RTL (commit 0675d66), passed: 15 passed, 0 failed, 591 s
without synthesis. `status[3]` rose with the fall of `status[2]` at the end of the link
(269.519 us) and not before.

## Release 2.1 (run U39)

`make netlist` on a clean clone of commit 0dec541 passed: 21 passed, 0 failed, with synthesis.
Its netlist is byte for byte that of run U39 (MD5 eab78538ebbc4e90c7d1f4d8a2dea1c4), the place
and route run of release 2.1. The six checks added since 9cc31ae are those of the four status pins, the rise of `status[2]`
and the time the pins were watched after the end of the stream.

## Release 2.2 (commit 5310ff7)

`make netlist` on a clean clone of commit 5310ff7: the synthesized netlist (MD5 1df8ac97…, that
of run U41) passes `smoke` against the release 2.2 model, 21 passed, 0 failed, 26 s of
simulation and 673 s in all.

## Release 2.3 (commit bf0b2a9)

`make netlist` on a clean clone of commit bf0b2a9: the synthesized netlist (MD5 2897abff…, that
of run U44) passes `smoke` against the release 2.3 model, 22 passed, 0 failed, 29 s of
simulation and 1,018 s in all.

## Release 2.4 (commit 73c1878)

`make netlist` on a clean clone of commit 73c1878: the synthesized netlist (MD5 d27cf69b…, that
of run U48) passes `smoke` against the release 2.4 model, 22 passed, 0 failed, 26 s of
simulation and 758 s in all.

## Release 2.5 (commit 6d400d3)

`make netlist` on a clean clone of commit 6d400d3: the synthesized netlist (MD5 bd6caff0…, that
of run U50) passes `smoke` against the release 2.5 model, 22 passed, 0 failed, 24 s of
simulation and 475 s in all.

## Commit 95b5dd6 (the RTL of 3df146e)

`make netlist` on a clean clone of commit 95b5dd6: the synthesized netlist (MD5 487cf6bf…, that
of runs U52 and U53) passes `smoke` against the model, 22 passed, 0 failed, 34 s of simulation
and 1,063 s in all. No place and route run of this netlist met the release rule
(`runs/pnr-eighteenth.md`).

## Commit 91da269 (the RTL of 2aeff5f)

`make netlist` on a clean clone of commit 91da269: the synthesized netlist (MD5 54a9a96a…, that
of run U57) passes `smoke` against the model, 22 passed, 0 failed, 33 s of simulation and
1,019 s in all. No place and route run of this RTL met the release rule
(`runs/pnr-nineteenth.md`).
