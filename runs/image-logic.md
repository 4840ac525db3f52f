# Where the image spends its logic, release 2.2

Netlist of run U41 (commit fe8fc43, synthesized by `make release` on a clean clone), packed
with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only` and the committed
constraints, and counted per unit with `scripts/unit_resources.py`. LUT4 is `TRELLIS_COMB`
(logic, carry halves and distributed RAM). The release 2.1 figures are those of run U39
(commit 2594f8d), packed the same way.

| Unit | LUT4 | Share | Flip-flops | Share |
|---|---|---|---|---|
| `u_filterbank` | 18,431 | 35.1% | 7,904 | 21.6% |
| `g_stage[0]` and `g_stage[1]` | 10,013 | 19.1% | 8,553 | 23.4% |
| `u_slot_gain` | 6,836 | 13.0% | 4,480 | 12.2% |
| `u_output_chain` | 6,499 | 12.4% | 6,464 | 17.7% |
| `u_link_rx` | 2,881 | 5.5% | 3,166 | 8.6% |
| `u_regs` | 2,112 | 4.0% | 757 | 2.1% |
| `u_pulse_builder` | 1,471 | 2.8% | 679 | 1.9% |
| `u_dp_control` | 710 | 1.4% | 555 | 1.5% |
| `u_readback` | 636 | 1.2% | 772 | 2.1% |
| `u_timebase` | 461 | 0.9% | 534 | 1.5% |
| everything else | 2,498 | 4.8% | 2,754 | 7.5% |
| total | 52,548 | 62.8% of 83,640 | 36,618 | 43.8% of 83,640 |

Release 2.1 had 59,809 LUT4 and 44,210 flip-flops, with the two stages at 17,369 LUT4 (29.0%)
and 16,145 flip-flops (36.5%). The stages are now the second user of logic after the
filterbank. Out of context a stage is 4,355 LUT4 and 4,298 flip-flops, of which the detector
synthesized alone is 1,095 LUT4 and 1,773 flip-flops (4,191 and 5,554 for release 2.1's copy of
the halfband) (`flow/ooc/pc_stage.sh` netlists, record
Out-of-context run: peak cancellation stage and pulse builder). The rest of a stage is its two
generators (about 700 LUT4 each), the allocation, the bank writes and the composite delay.

The largest single block of carry logic is now the output chain's halfband, about 4,200 LUT4
and 4,700 flip-flops for 51 CSD terms on three lanes, which sets the mirror rejection and was
not changed. The filterbank's polyphase filters and IFFT hold 70 of the 114 multipliers.

Not counted here: routing, and the LUT4 that the placer adds as route-throughs (run U41's
placement report gives the placed figure).
