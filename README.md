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
| `doc/specification.rst` | clocks, resets, crossings, pins and banks, unit contracts, protocol models, budgets |
| `doc/timing_budget.rst` | timing budgets of the LVDS links, QSPI and the oscillator |
| `doc/verification.rst` | test plan |
| `doc/design_review.rst` | review findings, their fixes and the test or run that covers each |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | design: `pkg`, `common` (crossing cells), `link_rx`, `core`, `link_tx`, `ctrl`, `top` |
| `sim/prim/` | behavioural models of the ECP5 primitives used (PLL, DDR gearing, delays, edge clocks, multiplier) |
| `constraints/` | LPF with every ball, I/O standard and clock |
| `flow/` | synthesis, place and route, pin and flow checks, timing, crossing and coverage reports |
| `model/csvref/` | Python reference model of the return stream |
| `tests/` | case generator and cases, model tests, unit benches, planted-fault checks |
| `tb/` | device testbench with the bridge model, and the word-level rate bench (`tb/rate`) |
| `formal/murphi/` | Murphi models of the chunk protocol and the reset sequences |

## Use

The test command, run by CI, is

    make test

It checks the documents, the flow settings and the pin plan, lints the RTL,
runs the reference model's tests, the unit benches, the device testbench on
the smoke scenarios (Verilator, bit level at the pads) and the four-state run
(Icarus), synthesizes the whole design, runs the pack check for the device,
and checks that every planted fault in `tests/mutation/mutants.tsv` is caught.

Runs outside CI:

| Command | Result |
|---|---|
| `make model` | Murphi models and their planted faults (rumur) |
| `make pnr GRADE=8 SEED=1` | full place and route, report under `build/fpga/8/seed1` |
| `make seeds GRADE=8` | seeds 1 to 4 side by side |
| `make rate` | full-length rate run at 90 and 75 MHz |
| `make crossings`, `make coverage`, `make gate-smoke` | crossing report of a routed run, line coverage, smoke test on the netlist |
| `make release` | every full-size run needed for a release |

`build/` holds every result and can be deleted. Each stage is redone when
the content of its inputs changes.

## Status

Figures below name the commit or run record they come from. Release 1.0
(the full product closed on grade 8 with every release check passing) is
not reached yet: the items marked open in this section and the known issues
below stand in its way.

### Function

| Item | Status | Evidence |
|---|---|---|
| Whole data path at full width: link receiver, scanner, resolver, 4 lanes with compaction, decimal and date casters, packer, transmitter, QSPI and registers | built | `rtl/` |
| Device testbench, CI list (21 scenarios on `smoke_` cases) plus the four-state run | 21 passed, 0 failed; four-state run 1 passed | commit 54bb991, `.ci/run` in a clean clone with an empty HOME (about 9 minutes) |
| Device testbench, full list (49 runs, every case in `tests/cases`, bit-exact against the model) | 49 passed, 0 failed | commit 33a7a14 |
| Unit benches (6) | 6 passed | commit 54bb991 |
| Reference model tests | 180 passed | commit 54bb991 |
| Murphi models and their 3 planted faults (`make model`) | 5 passed | commit 5568596, models unchanged since |
| Planted faults in CI (9 runnable rows, 4 on constraints or flow, 1 equivalent) | 9 caught | commit 54bb991 |
| Rate at 900 MB/s whenever the output fits: 16 MiB, output equal to input | 959.7 MB/s at 90 MHz and at 75 MHz | `runs/signoff-bringup` |
| Relock after link loss under 1 ms | 116.7 us in `smoke_link_loss`, 133.5 us in `expansion_link_loss` | commit 33a7a14 |

### Timing out of context

Each unit is timed alone with a target a third above its clock.

| Unit | Grade and target | Seeds 1 to 4 (MHz) | Status | Record |
|---|---|---|---|---|
| chunk_scanner | 7 at 167 | 203.13 to 226.50 | met | `runs/ooc-scanner` |
| link_rx (with scanner) | 7 at 167 | 154.97 to 162.87 (seed 4 not routed) | open | `runs/ooc-scanner`, known issues |
| parse lane with compaction and casters | 8 at 120, 7 at 100 | 120.18 to 129.02, 106.22 to 110.63 | met | `runs/ooc-lane` |
| decimal_cast | 8 at 120, 7 at 100 | 127.45 to 141.76, 115.49 to 124.88 | met | `runs/ooc-casters` |
| date_cast | 8 at 120, 7 at 100 | 162.95 to 172.80, 141.42 to 149.68 | met | `runs/ooc-casters` |
| link_tx with tx_fifo | 7 at 167 | 160.13 to 164.83 | open | `runs/ooc-tx`, known issues |

### Full place and route on grade 8

Every full route was run with `make seeds GRADE=8` (seeds 1 to 4 side by
side, static placer). Seed 1 is the committed seed. Each run has its record,
timing reports and a placement picture under `runs/`.

| Commit | rx_clk (125 MHz) | tx_clk (125 MHz) | core_clk (90 MHz) | ctrl_clk (50 MHz) | Seeds closed | Record |
|---|---|---|---|---|---|---|
| d0ec6c7 | 122.59, 124.55 | 135.89, 145.14 | 89.13, 90.05 | 153.54, 131.56 | none (seeds 1 and 2 run) | `runs/pnr-grade8-d0ec6c7` |
| d72d8d4 | 132.05, 121.88, 141.42, 124.66 | 168.10, 162.39, 154.54, 155.71 | 101.60, 82.30, 86.76, 92.12 | 141.58, 122.50, 112.46, 150.17 | 1 | `runs/pnr-grade8-d72d8d4` |
| d6afd99 | 137.87, 139.22, 124.16, 122.93 | 139.31, 132.98, 163.88, 149.54 | 96.47, 97.84, 103.72, 91.84 | 142.61, 147.54, 155.33, 145.39 | 1 and 2 | `runs/pnr-grade8-d6afd99` |
| 276a698 | 138.03, 138.37, 128.70, 127.78 | 122.32, 131.44, 152.51, 131.11 | 94.33, 96.58, 77.74, 73.67 | 141.14, 133.73, 142.03, 139.35 | 2 | `runs/pnr-grade8-276a698` |
| b88d88d | 123.12, 132.47, 141.88, 119.29 | 150.65, 168.66, 165.18, 159.08 | 100.19, 98.60, 95.97, 92.77 | 144.03, 130.84, 108.39, 116.89 | 2 and 3 | `runs/pnr-grade8-b88d88d` |

Hold is met on every seed of every run (nextpnr reports no hold path below
0 ns). The latest route (b88d88d, the design as it stands apart from later
testbench and document changes) uses 46,065 TRELLIS_COMB of 83,640 (55.1%),
26,930 TRELLIS_FF (32.2%), 127 DP16KD of 208, 32 MULT18X18D of 156, 2
EHXPLLL and 47 I/O. Commit d6afd99 met the release rule (seeds 1 and 2);
b88d88d does not, because seed 1 misses rx_clk at 123.12 MHz.

### Release checks

| Check | Status |
|---|---|
| every port has its ball and I/O standard | met: `flow/pinplan.py`, 47 ports, 0 violations |
| every clock met with hold, committed seed and one of three others | open on b88d88d: seeds 2 and 3 close, seed 1 misses rx_clk (123.12 MHz); met on d6afd99 (seeds 1 and 2) |
| crossings listed, synchronized and bounded in the routed delays | met on a grade 8 route of the RTL of 6e9874b: 85 crossings, 0 problems (`runs/signoff-6e9874b`); that route missed rx_clk |
| 90% line coverage of the RTL by the testbench | met: 97.7% of 3,255 lines over 52 runs (`runs/signoff-6e9874b`) |
| smoke test on the synthesized netlist | open: not run, the Verilator build of the netlist did not finish in 32 minutes |
| four-state run with no unknown control output after reset | open: `icarus_outputs` (to 40 us) passes, `icarus_error_read` (to 120 us) shows `qspi_io[1]` unknown at 81.2 us |
| bitstream packs | open: `make bit` not run on a closed route of the final commit |
| grade 7 re-closure at 75 MHz core | open: no full route on grade 7 yet |


## Known issues

Each item says what is open, its best figure and what limits it.

1. **Grade 7 not yet re-closed.** No full place and route has been run on
   grade 7. Out of context every core unit meets 100 MHz on grade 7.
2. **link_rx misses its out-of-context target.** On grade 7 at 167 MHz it
   reaches 154.97 to 162.87 MHz (`runs/ooc-scanner`). The limit is the
   training sequencer's next-state logic, which fans out to all 16 pairs and
   is about 70% routing. It closes above its 125 MHz clock out of context and
   in the full routes listed above on the seeds that pass, but a full route
   can still miss rx_clk on it (seeds 3 and 4 of commit d6afd99).
3. **link_tx with its FIFO misses its out-of-context target.** On grade 7 at
   167 MHz it reaches 160.13 to 164.83 MHz (`runs/ooc-tx`). The path is the
   block RAM clock-to-output (5.05 ns) into a plain register. Yosys maps
   inferred memories without the output register, and an instantiated
   PDPW16KD with its output register did not converge in the static placer.
4. **Full-route closure depends on the seed.** The figures per seed are in
   the table above and in `runs/`. Every failing path so far has been
   routing-bound fan-out between units.
5. **Short rows of scalar columns drain below 16 bytes a cycle.** The row
   header costs a packer cycle, so rows of one to three decimal or date
   columns drain at 8.00 to 11.99 bytes a core cycle. Rows of three such
   columns with output about the size of the input reach about 800 MB/s at
   75 MHz, short of 900 MB/s. The full-length rate case (wider rows) meets the
   rate.
6. **Crossing report depends on assumptions and z3.** Its proof of the
   schema request's held registers assumes at least two destination edges
   of synchronizer latency and a joint reset of both halves, and needs z3
   on the machine.
7. **Coverage below 100% in places.** `csv_top.sv` is at 89.6% and
   `link_tx.sv` at 91.1%; the design as a whole is at 97.7%.
8. **Gate-level smoke not run.** The Verilator build of the synthesized
   netlist was still compiling after 32 minutes and was stopped.
9. **Unknown QSPI output in the four-state run.** Run to 120 us under
   Icarus (`icarus_error_read`, outside CI), the device drives `qspi_io[1]`
   unknown at 81.2 us, in the read of ``ERROR`` after the schema load, most
   likely its ``BAD_ACK`` bit. The CI four-state run stops at 40 us and does
   not reach it. The source of the unknown has not been traced.
10. **Aborts lost at a core reset.** Descriptors still in the descriptor FIFO
    when a core reset lands are flushed, so their ``ABORT`` records and the
    abort counter miss them. The files are still reported with ``FILE_LOST``.
11. **Frame boundary cuts without training.** Headers carry no frame index.
    If a bridge cuts a chunk at a frame boundary and resends its first frame
    without training or a CRC error between, the receiver takes it as the
    next frame; it then recovers after one ``LENGTH`` abort and one more
    resend. The testbench's bridge always trains when it cuts.
12. **Packer stop at a core reset.** Finished rows that do not fit the
    transmit FIFO during the stop are dropped and their files are reported
    ``FILE_LOST`` with reason ``CORE``.
13. **Transmitter counters.** ``resends`` and ``words sent`` are cleared by a
    tx reset as well as by power-up and a ctrl reset.
14. **Schema read-back after a ctrl reset.** A ctrl reset or PLL A unlock in
    the few cycles while a schema write is answered can leave the register
    bank's read-back copy without that write.
15. **PLL B unlock restarts the return stream.** PLL B unlock is a power-up of
    the core, which clears E, R and the transmit FIFO.
16. **Training accepts a narrow eye.** Training accepts an eye of 4 taps
    (about 100 ps); under about 14 taps the margin after tap error and drift
    is gone (`doc/timing_budget.rst`).
17. **Caster count.** The requirements' table counts 12 decimal and 8 date
    casters; the design has one of each a lane (4 and 4), because each caster
    takes a field every cycle (design review DR-19). A decimal caster is about
    2,000 LUT cells, 2.2 times the table's per-caster estimate.
18. **Checks that see less than they seem.** The lane bench never meets two
    adjacent scalar results of non-consecutive columns, so it would not catch
    a lane that dropped that condition of the pairing rule. No test shows
    that the transmitter's 63-cycle resend hold is needed. nextpnr lists hold
    paths only when they fail, so "met" means no path below 0 ns, not a
    positive figure.

