# Commit map timing in every period of the superframe

The filterbank's own copy of the slot map was run at commit faa3bb0 with `python3
tb/top/run_top.py <case>`, three at a time, on the two commit cases that found the early map
and on copies whose switch follows the other two period lengths. Planted copies of `rtl/`
changed only the `MAP_DELAY` of `dp_control` in `ifagg_top` and were passed with `--rtl`.

| Case | Old period | MAP_DELAY 2 | 6 (image) | 7 | 8 |
|---|---|---|---|---|---|
| `commit_bin_swap` | 1,015 (`P mod 3 = 1`) | assertion | pass | pass | pass |
| `commit_disable52` | 1,015 | assertion | pass | pass | pass |
| `commit_bin_swap_period0` | 1,017 (`P mod 3 = 0`) | assertion | pass | pass | pass |
| `commit_disable52_period0` | 1,017 | assertion | pass | pass | pass |
| `commit_bin_swap_period2` | 1,016 (`P mod 3 = 2`) | assertion | pass | pass | assertion |
| `commit_disable52_period2` | 1,016 | assertion | pass | pass | assertion |

Each pass compared 114,240 DAC samples with 0 mismatches, for example:

    the image swapped its pulse bank in cycle 0 of segment period 1032 (datapath period 1017), and the builder's 700 periods end at segment period 1032
    pass: exact ticks 2077 to 116317: 114240 samples compared, 0 mismatches, 0 missing, 0 skipped by a realignment
    19 passed, 0 failed

The four new cases passed again, 19 checks each, with the testbench of the commit that adds
them.

A planted run stopped on the map assertion:

    %Error: ifagg_top.sv:939: Assertion failed in tb_top.u_dut: ifagg_top: slot map reaches the filterbank inside a period

Only the third period of a superframe, with one idle cycle after word 8, rejects a map that is
two cycles late. With `MAP_DELAY` at 8 and the assertion removed, `commit_bin_swap_period2`
still passed with 0 mismatches, because the word that takes the old map is word 0, whose slots
the commit leaves alone.

## Switch at once from WAIT_BLOCK

`agc_commit_mode_switch` fails. In automatic gain mode with the output open, the commit's 700
periods end inside a block, and the host writes 0x0000000a to CONTROL (manual gain mode) at
623.827 us while the commit waits for the block end. The switch-at-once flag rises in that
cycle, `dp_control` goes back to `BUILD` and switches there, and the delayed map lands inside
a period:

    [623.827 us] tick 194583: host writes 0x0000000a to 0x0002
    [628491211000] %Error: ifagg_top.sv:939: Assertion failed in tb_top.u_dut: ifagg_top: slot map reaches the filterbank inside a period

The model keeps automatic gain mode through the run, so the DAC comparison of this case cannot
pass until the model follows the mode change as well. The switches at a `dp_start` with a
commit waiting in `WAIT_BLOCK`, and a manual switch on an idle tick in the `dp_start` cycle,
were worked through by hand but not run, because a case cannot combine a commit with a loss
or a domain reset.

## Not run

The long cases, `make test` and the synthesis checks were not run. The commit at a gain
update (`WAIT_APPLY`) was read but not run with a planted delay, and only `lane_delay_midtraffic`
was run again after the testbench's mid-traffic writes began to claim the SPI host.
