# I/O and clock capability run

This run checked whether the open flow places and packs the pin plan and the clock and I/O
primitives of the image before any datapath exists. The design is `tb/io/io_cap_top.sv`. It has
the ports of `ifagg_top`, the real `clock_gen`, `link_io` and `dac_io` under their planned
instance names, and a few registers in every clock domain. It was built with
`constraints/pins.lpf` and `constraints/clocks.lpf` unchanged. Tools: Yosys 0.69+post,
nextpnr-ecp5 0.11.1, ecppack from Trellis 1.4-12-ge821bcb.

```
yosys -q -l build/io/cap/final/yosys.log -p "read_slang --empty-blackboxes \
    /usr/local/share/yosys/ecp5/cells_bb.v rtl/io/clock_gen.sv rtl/io/link_io.sv \
    rtl/io/dac_io.sv tb/io/io_cap_top.sv --top io_cap_top; \
    synth_ecp5 -top io_cap_top -json build/io/cap/final/io_cap.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/io/cap/final/io_cap.json \
    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --seed 1 --placer static \
    --report build/io/cap/final/report.json --write build/io/cap/final/routed.json \
    --textcfg build/io/cap/final/io_cap.config -l build/io/cap/final/nextpnr.log
ecppack --compress build/io/cap/final/io_cap.config build/io/cap/final/io_cap.bit
python3 scripts/placement_png.py build/io/cap/final/routed.json build/io/cap/final/placement.png
```

Synthesis took 3 s, place and route 31 s and packing 3 s. nextpnr ended with 0 warnings and
0 errors, and ecppack wrote a 290 kB bitstream. The design used 315 LUT4s, 501 flip-flops and
37 IOLOGIC sites (20 IDDRX2F with DELAYF, 17 ODDRX2F).

In the placement picture the tap loader and the lane registers sit in one cluster at columns
10 to 19, rows 56 to 67, left of DSP row 58 and near bank 6, and the DAC sample registers sit
beside the right-edge pins.

`read_slang` needs the ECP5 cell declarations read together with the RTL
(`--empty-blackboxes .../cells_bb.v`). Reading them with `read_verilog -lib` first leaves the
primitives without parameters, and slang then rejects every parameter override.

## Answers

**LVDS inputs on C/D pairs in bank 6.** Accepted. nextpnr wrote `INPUT_LVDS` and
`DIFFRESISTOR 100` for PIOC of every C/D lane, for example in tile `MIB_R48C0:PICL1`:

```
enum: PIOC.BASE_TYPE INPUT_LVDS
enum: PIOC.DIFFRESISTOR 100
enum: PIOA.BASE_TYPE INPUT_LVDS
enum: PIOA.DIFFRESISTOR 100
```

The Trellis bit database, which is built from bitstreams of the vendor tool, has `INPUT_LVDS`
for PIOC of the left-side PIC tiles, which supports the plan. No redesign is needed. The 21 input pairs
stay on 12 A/B and 9 C/D pairs of bank 6, with 3 pairs spare.

**Primitives.** All are supported and were placed where the pin plan puts them:

| Primitive | Instance | Site |
|---|---|---|
| EHXPLLL | `u_clock_gen.u_pll` | X125/Y4/EHXPLL_UR |
| ECLKBRIDGECS | `u_dac_io.u_bridge` | X126/Y46/ECLKBRIDGECS0 |
| ECLKSYNCB | `u_dac_io.u_eclk_sync` | X126/Y46/BRGECLKSYNC0 |
| CLKDIVF | `u_dac_io.u_clk_div` | X126/Y46/CLKDIV0 |
| ECLKSYNCB | `u_link_io.u_eclk_sync` | X0/Y47/ECLKSYNC0_BK6 |
| CLKDIVF | `u_link_io.u_clk_div` | X0/Y46/CLKDIV0 |
| DELAYF, IDDRX2F | `u_link_io.g_lane[*]` | IOLOGIC A or C of the lane's pair, bank 6 |
| ODDRX2F | `u_dac_io.g_bit[*]`, `u_oddr_dci` | IOLOGIC A of the pair, banks 2 and 3 |
| DCCA | `u_link_io.u_monitor_buffer` | X3/Y46/LDCC1 |

```
Info: Promoted 'u_dac_io.eclk_dac' to bank 2 ECLK0.
Info: Promoted 'u_dac_io.eclk_dac' to bank 3 ECLK0.
Info: Promoted 'u_link_io.eclk_link' to bank 6 ECLK0.
```

The bridge works only in one order: CLKOP into ECLKBRIDGECS CLK0, then the ECLKSYNCB at the
bridge site, which drives ECLK0 of both banks. In an earlier scratch design with the ECLKSYNCB
ahead of the bridge, nextpnr put it on a bank 7 site and failed with `Unable to route edge
clock source ... using dedicated routing`. A constant on the unused CLK1 input failed the same
way, so CLK1 is left open. DELAYF is packed
into the IOLOGIC with its IDDRX2F, with LOADN and MOVE routed from fabric and DIRECTION tied low.

**Reference clock.** The upper-right PLL is fed from A24 on its dedicated path. The routed net
is `X121/Y0/JPADDIA_PIO -> X125/Y4/JREFCLK1_4 -> REFCLK1 -> PLLREFCS -> CLKI_PLL`, with no
fabric wire. The internal feedback runs `CLKINTFB -> CLKFB` inside the PLL tile.

**Clock constraints and Fmax.** All eleven constraints were applied, one `constraining clock
net` line each and no missing-net warning. With `clk_dp` misspelt in a copy of
`constraints/clocks.lpf`, nextpnr still exited 0, printed ten such lines and
`Warning: net 'clk_datapath' does not exist in design, ignoring clock constraint`, so the count
and the warning have to be checked in the log. nextpnr reports Fmax only for clocks that reach
fabric flip-flops:

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| clk_ctl | 61.44 | 143.60 |
| clk_dp | 81.92 | 267.59 |
| clk_link | 122.88 | 301.84 |
| clk_dac | 122.88 | 234.30 |
| clk_ts | 245.76 | 414.59 |
| link_clk_raw | 245.76 | 654.02 |

refclk, pll_clkop, eclk_link and eclk_dac are constrained but have no Fmax line, because their
only loads are the PLL, the bridge, ECLKSYNCB and IOLOGIC. The edge clock side of the IOLOGIC
is therefore not timed by nextpnr, and the I/O budgets in `doc/spec/io_timing.rst` carry it.

Paths between clocks of the same PLL (clk_dp to clk_ts, clk_dac to clk_ts, clk_dp to clk_dac)
are listed only as `Max delay` lines, with no requirement or slack:

```
Info: Max delay posedge $glbnet$clk_dac  -> posedge $glbnet$clk_ts  : 2.71 ns
Info: Max delay posedge $glbnet$clk_dp   -> posedge $glbnet$clk_ts  : 1.40 ns
Info: Max delay posedge $glbnet$clk_dp   -> posedge $glbnet$clk_dac : 1.05 ns
```

The timed synchronous paths that the fixed-latency scheme needs between these clocks must be
checked by a script against these routed delays. nextpnr will not fail a build on them.

## Changes during the run

| Item | First build | Fix | Final build |
|---|---|---|---|
| PLL loop filter fields in the bitstream | `ICP_CURRENT 00000`, `LPF_RESISTOR 0000000`, `MFG_GMCREF_SEL 00`, `MFG_ENABLE_FILTEROPAMP 0` | instance attributes in `clock_gen` with the values ecppll writes | `01100`, `0001000`, `10`, `1` |
| Monitor divider clock | pin to flip-flops over 28 general routing wires across the die | DCCA in `link_io` | pin, PCLKT6_1, DCC, primary clock |
| PLL feedback (scratch design) | CLKOP through a fabric wire to CLKFB (`FEEDBK_PATH CLKOP`) | `FEEDBK_PATH INT_OP` | inside the PLL tile |
| Lanes 0 to 3 | no IOLOGIC: the test top overwrote their signature bits, so synthesis removed them | XOR fold in the test top | 37 IOLOGIC |

## Not settled

- nextpnr writes no `BANK.VCCIO` for bank 6, because it holds inputs only, and it sets
  `BANK.LVDSO ON` there although the bank has no LVDS output. Whether the input termination
  needs VCCIO 2.5 V set in the bitstream was not checked.
- The route from the `eclk_stop` flop to the DAC ECLKSYNCB took 4.36 ns (link side 2.66 ns),
  measured with a post-route script. nextpnr does not time it against the edge clock, and it
  is longer than one edge clock period. See `doc/spec/clocks.rst`, Divider phase.
- `LOCATE` and `IOBUF` lines for a port that does not exist are ignored by nextpnr without a
  message. A misspelt `IOBUF` would leave a pin at the default standard, so the port names in
  `constraints/pins.lpf` must be checked against `ifagg_top`.
- Only seed 1 with the static placer was run. Nothing was loaded into a device.
