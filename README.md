# Uplink IF aggregator

FPGA image for the uplink of an analog fronthaul remote unit, on a Lattice LFE5U-85F, speed
grade 7, package CABGA554. It receives up to 52 slot streams over a 20-lane LVDS link, sets each
slot's gain from its own power detector, combines the slots in a 64-channel polyphase synthesis
filterbank, cancels composite peaks with pulses held in RAM, interpolates to a real IF and drives
a 16-bit LVDS DAC at 491.52 MS/s.

## Layout

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design, unit by unit, with its budgets |
| `doc/interface.rst` | ports and registers as seen from outside |
| `doc/design_review.rst` | review findings, fixes and the checks that cover them |
| `model/` | bit-exact Python model, table generator and target runs |
| `rtl/` | SystemVerilog RTL |
| `constraints/` | pin, bank and clock constraints |
| `tb/` | testbenches and behavioural models of the ECP5 primitives |
| `tests/` | CI checks and test cases |
| `flow/` | synthesis, place and route scripts |
| `runs/` | records of the runs that decided something |

## Test

```
make test
```

runs every CI check and ends with a line `N passed, N failed`. It needs Yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator and Icarus Verilog on the path, Python 3 with numpy and pytest.
`.ci/run` installs the Python packages and calls `make test`.

Full-size runs outside CI:

| Command | Result |
|---|---|
| `make pnr` | full place and route of the image into `build/pnr` |
| `make runs` | the model's full-length signal target runs |
| `make release` | place and route on four seeds, coverage, netlist smoke test, four-state run, bitstream |

## Status

Work in progress. The table below says what is met and what is open.

| Item | Status |
|---|---|
| Specification, datapath arithmetic | written |
| Bit-exact model | in progress |
| RTL | in progress |
| Place and route | not run yet |

## Known issues

- Nothing beyond the open items above has been run yet.
