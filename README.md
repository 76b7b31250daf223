# Silverside CSV accelerator

SystemVerilog image of a CSV projection accelerator for the Lattice ECP5
LFE5U-85F in the CABGA554 package. It takes 16 KiB chunks of CSV over a
16-pair LVDS link at 500 Mb/s a pair, resolves quote parity across chunks,
strips doubled quotes, compacts the projected columns into 32-byte slots,
casts decimals to scaled 64-bit integers and ISO dates to days since
1970-01-01, and returns typed rows with null bitmaps in file order over a
second LVDS link. Registers, schemas and counters are reached over QSPI.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, link words and frames, chunk protocol, CSV dialect, casts, return records, registers |
| `doc/specification.rst` | clocks, resets, crossings, pins and banks, unit contracts, budgets, protocol models |
| `doc/timing_budget.rst` | timing budgets of the LVDS links, QSPI and the oscillator |
| `doc/design_review.rst` | review findings, their fixes and the test or run that covers each |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | design: `pkg`, `common` (crossing cells), `link_rx`, `core`, `link_tx`, `ctrl`, `top` |
| `sim/prim/` | behavioural models of the ECP5 primitives used (PLL, DDR gearing, delays, edge clocks) |
| `constraints/` | LPF with every ball, I/O standard and clock |
| `flow/` | synthesis, place and route, pin check, timing and crossing reports |
| `model/csvref/` | Python reference model of the return stream |
| `tests/` | case generator and cases, model tests, unit benches, planted-fault checks |
| `tb/` | device testbench with the bridge model, and the rate bench |
| `formal/murphi/` | Murphi models of the chunk protocol and the reset sequences |

## Use

The test command, run by CI, is

    make test

It checks the documents, lints the RTL, runs the reference model's tests, the
unit benches, the device testbench on the smoke scenarios (Verilator) and the
four-state run (Icarus), synthesizes the whole design, runs the pack check for
the device, and checks that every planted fault is caught.

Runs outside CI:

| Command | Result |
|---|---|
| `make model` | Murphi models and their planted faults (rumur) |
| `make pnr GRADE=8 SEED=1` | full place and route, report under `build/fpga/8/seed1` |
| `make seeds GRADE=8` | seeds 1 to 4 side by side |
| `make release` | every full-size run needed for a release |

`build/` holds every result and can be deleted. Each stage is redone when
the content of its inputs changes.

## Status

This section states what is met and what is open, with the run that gave
each figure.

## Known issues

