# Link receive side out of context

`link_rx`, `slot_fifo` and `link_monitor` together (wrapper `link_receive` in
`flow/ooc/link_rx.sv`), clk_link constrained to 165 MHz and clk_dp to 110 MHz:

```
SEED=1 flow/ooc/link_rx.sh
```

Seeds 2 to 4 were placed and routed from the same netlist with the nextpnr line of the script
and `--seed 2`, `3`, `4`.

## Result

| Seed | clk_link Fmax | clk_dp Fmax |
|---|---|---|
| 1 | 184.30 MHz | 172.24 MHz |
| 2 | 179.37 MHz | 181.79 MHz |
| 3 | 177.59 MHz | 181.98 MHz |
| 4 | 174.52 MHz | 191.98 MHz |

| Resource | Used | Budget (receiver, deskew, framing, CRC) |
|---|---|---|
| LUTs (TRELLIS_COMB) | 3,549 | 4,000 |
| of which logic, carry, RAM, RAM write | 2,913, 294, 128, 64 | |
| Flip-flops | 3,253 | |
| EBR | 7 (3 frame hold, 4 slot FIFO) | 8 |
| Multipliers | 0 | 0 |

By module, after `synth_ecp5` alone: each `lane_aligner` 72 LUT4 and 4 CCU2C (20 of them),
`frame_hold` 1,139 LUT4, 3 EBRs and 20 LUT RAMs (about 1,000 LUTs of it are the lane-to-word
crossbar), `slot_fifo` 65 LUT4, 4 EBRs and 4 LUT RAMs, `link_monitor` 45 LUT4 and 23 CCU2C.

Seed 1 report lines:

```
Info: 	              DP16KD:       7/    208     3%
Info: 	          TRELLIS_FF:    3253/  83640     3%
Info: 	        TRELLIS_COMB:    3549/  83640     4%
Info: Max frequency for clock 'clk_link': 184.30 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock   'clk_dp': 172.24 MHz (PASS at 110.01 MHz)
```

The clk_link critical path of seed 1 is a lane's hunt decision: `hunting` to the offset of the
candidate taken and the reset of `offset_later`, four LUT levels, 5.43 ns. The worst
cross-domain routes are 1.30 ns (read pointer Gray code to its first synchronizer flop) and
3.40 ns (held error count to the clk_dp copy's clock enable), both far below one period of the
receiving clock. nextpnr does not constrain them; the bound comes from the
design of the crossings (Link receiver, Crossings).

## How it got there

The first run of the complete receiver reached 100 MHz. The fixes, in order:

| Step | clk_link | Limiting path | Fix |
|---|---|---|---|
| 1 | 100.2 MHz | error count read, saturate, add and write back in one cycle | count read, checked and written back over three cycles of the scan |
| 2 | 106.7 MHz | slot FIFO full flag from the Gray read pointer to the EBR write enable | read pointer converted a cycle early, memory written a cycle after the accept |
| 3 | 102.3 MHz | two-lane rule as a 20-lane population count | at-least-two function of the new verdicts and a seen flag |
| 4 | 126.2 MHz | lane hunt: position compares, drop, take, position reload | position decodes kept as flags, alignment compares registered beside the input word |
| 5 (seven runs) | 129.1 to 165.9 MHz | readout tables, master position arithmetic, lane state priorities, count saturation | tables looked up a cycle ahead, master reloaded at lane 0's frame start, flat next-state equations, saturation checked a cycle earlier |
| 6 | 165.9 MHz, seeds 2 to 4 at 158.0 to 163.4 MHz | EBR read data, 5.05 ns clock to output, into the gather registers | frame hold EBRs instantiated as PDPW16KD with the output register (`hold_ram`) |
| 7 (four runs) | 161.1 to 175.1 MHz, seeds 2 to 4 down to 150.3 MHz | global `linked` net in the hunt decision, counted-verdict tree | check of each alignment word armed a cycle ahead per lane, one counted-failure output per lane |
| final | 184.3 MHz, 174.5 to 184.3 MHz over four seeds | lane hunt decision | |

The pipelining kept every receiver decision at the same line, so the testbench's cycle-exact
expectations did not change, except that the frame hold's readout grew by one cycle with the
EBR output register (first slot word at `c0 + 103` instead of `c0 + 102`).

## Not checked

`hold_ram` uses a behavioural two-cycle model in simulation and PDPW16KD in synthesis. The pin
mapping of the primitive (36-bit write and read, address on ADW0 to ADW7 and ADR5 to ADR12) has
not been checked against a simulation model of the primitive, and no hardware was run. The
placement here is out of context, without the rest of the image and without the
floorplan region of the receiver.
