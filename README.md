# Silverside CSV accelerator

SystemVerilog image of a CSV projection accelerator for the Lattice ECP5
LFE5U-85F in the CABGA554 package. It takes 16 KiB chunks of CSV over a
16-pair LVDS link at 500 Mb/s a pair, resolves quote parity across chunks,
strips doubled quotes, compacts the projected columns into 32-byte slots,
casts decimals to scaled 64-bit integers, ISO dates to days since
1970-01-01 and ISO timestamps to UTC instants in the column's unit, and
returns typed rows with null bitmaps in file order over a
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
| `sim/prim/` | behavioural models of the ECP5 primitives used (PLL, DDR gearing, delays, edge clocks, block RAM, multiplier) |
| `sim/gate/` | check of the block RAM model against yosys's mapping of inferred memories |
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
| `make rate` | full-length rate runs at 90 and 75 MHz, or at one clock with `CLOCKS=90` or `CLOCKS=75` |
| `make bit GRADE=8`, `make placement-png GRADE=8` | bitstream and placement picture of the committed seed's route |
| `make crossings`, `make coverage`, `make gate-smoke` | crossing report of a routed run, line coverage, smoke test on the netlist |
| `make unit-table GRADE=8` | resources per unit; with `GRADE=7` compared with the grade 8 baseline |
| `make release GRADE=8`, `make release GRADE=7` | every full-size run needed for a release of that grade, after checking that each tool is present, with the rate runs at the grade's core clock |

`build/` holds every result and can be deleted. Each stage is redone when
the content of its inputs changes.

## Status

Release 2.1 is the design of commit e2d6724 on both grades, grade 8 with
core_clk at 90 MHz and grade 7 with core_clk at 75 MHz, recorded in
`runs/release-2.1`. It meets every target of the requirements and stays
the commit that does so before timestamp columns. `make release GRADE=8`
and `make release GRADE=7` each ran through as one target from a clean
clone of e2d6724 with an empty HOME and an empty `build/`. Release 1.0
(commit 03c00be, `runs/release-1.0`) and release 2.0 (commit 6f2cfa1,
`runs/release-2.0`) are the design of 632149d. The repository holds no
release tags, so a release is named by its commit. Figures below name the
commit or run record they come from.

Release 3.0 adds the timestamp column type (interface document, section
5.7, version 1.1): one timestamp caster a lane, which forwards the date
caster's result, `CAST_LATENCY` 12 for every caster, the refusal of a
projected timestamp scale of 10 or more, and `ERROR.CORE_BUSY` for a core
reset command during a core reset (review row DR-36). Its design is that
of commit f761ec0, which keeps the window-write registers of each lane
apart in synthesis, passes the core, rx and tx resets through global
buffers and takes the receiver's CRC error count from the registered
compare (`runs/pnr-congestion`). `make release GRADE=8` and `make release
GRADE=7` each ran through as one target from a clean clone of c201c65
with an empty HOME and an empty `build/` (`runs/release-3.0`, third run).
Release 3.0 meets every target of the requirements on both grades:
grade 8 closes seeds 1 and 3 (core_clk 95.69 and 104.56 MHz), grade 7
seeds 1, 3 and 4 (core_clk 80.43, 90.24 and 88.97 MHz), and on each grade
93 of 93 full-list runs are bit-exact, line coverage is 98.3%, 104
crossings show 0 problems, the netlist smoke run passes, the unit table
holds every unit within its baseline or budget, and the rate runs meet
900 MB/s whenever the output fits (37 of 37 runs at 90 MHz on grade 8
and 37 of 37 at 75 MHz on grade 7, the five timestamp cases among them).
The earlier runs of release 3.0 (b45c3d5, stalled on grade 7; f6cc703, stopped in the
crossing check) are recorded in the same file. The tables below give
release 2.1 figures except where they name release 3.0.

### Function

| Item | Status | Evidence |
|---|---|---|
| Whole data path at full width: link receiver, scanner, resolver, 4 lanes with compaction, decimal, date and timestamp casters, packer, transmitter, QSPI and registers | built | `rtl/` |
| CI (`.ci/run` in a clean clone with an empty HOME) | passed in 18.3 minutes beside the two release targets | commit f013fcd (design of f761ec0) |
| Device testbench, CI list (50 runs on `smoke_` cases, 15 of them checks seen to fail), with `smoke_timestamps`, `smoke_timestamp_scale` (VERSION 1.1, scale 10 refused), `smoke_timestamp_reset` (core reset with fields in the casters) and `smoke_reset_core_busy` | 50 passed | commit 4154d8d (design of bd14fc2) |
| Four-state run (Icarus) of the whole `smoke_values`, `smoke_reset_core` and `smoke_link_loss` scenarios, every output checked for unknowns after reset | passed, 7 min 19 s for the three side by side on a loaded machine | commit c80df03 and later, CI of cfc75ee |
| Device testbench, full list (every case in `tests/cases`, bit-exact against the model) | 93 passed, 0 failed on each grade | c201c65, `runs/release-3.0` |
| Unit benches (9, the timestamp caster bench and the lane bench with timestamp columns among them) | 9 passed | commit 4154d8d |
| Reference model tests, with the independent integer check of the timestamp cast (64,840 values, seen to fail on two planted rounding faults) | 359 passed | commit bd14fc2 |
| Murphi models and their 4 planted faults (`make model`) | 6 passed (2 models, 4 planted faults caught) | e2d6724, `runs/release-2.1` |
| Planted faults in CI (13 runnable rows, 4 on constraints or flow, 1 equivalent, 3 in the timestamp caster) | 13 caught | CI of cfc75ee |
| Rate at 900 MB/s whenever the output fits, full-length cases | met on 32 of 32 runs at 90 MHz and 32 of 32 at 75 MHz, `empty_lines` (review row DR-28) among them | `runs/release-2.1` |
| Relock after link loss under 1 ms | 116.8 us in `smoke_link_loss`, 133.6 us in `expansion_link_loss` | e2d6724, `runs/release-2.1` |
| Registers without reset listed with a reason each (`flow/noreset.py`, in CI) | 305 listed, 0 unlisted | commit bd14fc2 |
| Timestamp rate cases (three fitting shapes, two expansion shapes) at 90 and 75 MHz | 10 of 10 met | 4154d8d, `runs/rate-timestamps` |

### Timing out of context

Each unit is timed alone with a target a third above its clock.

| Unit | Grade and target | Seeds 1 to 4 (MHz) | Status | Commit | Record |
|---|---|---|---|---|---|
| chunk_scanner | 7 at 167 | 207.99 to 219.15 | met | b36ca29 | `runs/ooc-scanner` |
| link_rx (with scanner) | 7 at 167 | 174.83 to 182.78 | met | b36ca29 | `runs/ooc-scanner` |
| parse lane with compaction and casters | 8 at 120, 7 at 100 | 123.30 to 126.57, 107.27 to 115.26 | met | 4776835 | `runs/ooc-lane` |
| decimal_cast | 8 at 120, 7 at 100 | 127.45 to 141.76, 115.49 to 124.88 | met | release 1.0 | `runs/ooc-casters` |
| date_cast | 8 at 120, 7 at 100 | 162.95 to 172.80, 141.42 to 149.68 | met | release 1.0 | `runs/ooc-casters` |
| timestamp_cast (1,363 LUTs, 12 multipliers) | 8 at 120, 7 at 100 | 147.32 to 166.86, 138.45 to 151.22 | met | 6adfeb3 | `runs/ooc-casters`, section 5 |
| packer | 8 at 120, 7 at 100 | 127.81 to 142.05, 118.86 to 122.43 | met | b36ca29 | `runs/ooc-packer` |
| link_tx with tx_fifo | 7 at 167 | 169.38 to 180.60 (core_clk 128.52 to 141.60 at 100) | met | b36ca29 | `runs/ooc-tx` |

The lane design files of e2d6724 are those of 4776835 with one comment
reworded, and every other unit's RTL in e2d6724 is that of b36ca29. The
figures come from the scripts under `runs/` run on the commits named, and
the records there describe the changes before them.

### Full place and route on grade 8

Every full route was run with `make seeds GRADE=8` (seeds 1 to 4 side by
side, static placer). Seed 1 is the committed seed. Each run has its record,
timing reports and a placement picture under `runs/`. Figures are rx_clk,
tx_clk, core_clk and ctrl_clk in MHz for seeds 1 to 4.

| Commit | rx_clk (125 MHz) | tx_clk (125 MHz) | core_clk (90 MHz) | ctrl_clk (50 MHz) | Seeds closed | Record |
|---|---|---|---|---|---|---|
| d0ec6c7 | 122.59, 124.55 | 135.89, 145.14 | 89.13, 90.05 | 153.54, 131.56 | none (seeds 1 and 2 run) | `runs/pnr-grade8-d0ec6c7` |
| d72d8d4 | 132.05, 121.88, 141.42, 124.66 | 168.10, 162.39, 154.54, 155.71 | 101.60, 82.30, 86.76, 92.12 | 141.58, 122.50, 112.46, 150.17 | 1 | `runs/pnr-grade8-d72d8d4` |
| d6afd99 | 137.87, 139.22, 124.16, 122.93 | 139.31, 132.98, 163.88, 149.54 | 96.47, 97.84, 103.72, 91.84 | 142.61, 147.54, 155.33, 145.39 | 1 and 2 | `runs/pnr-grade8-d6afd99` |
| 276a698 | 138.03, 138.37, 128.70, 127.78 | 122.32, 131.44, 152.51, 131.11 | 94.33, 96.58, 77.74, 73.67 | 141.14, 133.73, 142.03, 139.35 | 2 | `runs/pnr-grade8-276a698` |
| b88d88d | 123.12, 132.47, 141.88, 119.29 | 150.65, 168.66, 165.18, 159.08 | 100.19, 98.60, 95.97, 92.77 | 144.03, 130.84, 108.39, 116.89 | 2 and 3 | `runs/pnr-grade8-b88d88d` |
| before d7d7c8e | 156.84, 144.38, 150.85, 140.75 | 164.47, 137.44, 152.09, 166.81 | 99.66, 100.20, 95.46, 88.46 | 139.26, 136.30, 156.08, 139.04 | 1, 2 and 3 | `runs/pnr-grade8-before-d7d7c8e` |
| 632149d | 154.87, 153.87, 128.58, 135.57 | 157.80, 157.21, 168.66, 161.97 | 94.80, 104.34, 99.04, 98.75 | 135.46, 156.20, 149.84, 133.96 | 1 to 4 | `runs/release-1.0` |
| 4b61cab | 138.83, 148.94, 163.69, 163.13 | 167.28, 171.12, 152.49, 159.64 | 106.22, 98.91, 97.64, 105.11 | 86.99, 145.96, 131.46, 162.52 | 1 to 4 | `runs/pnr-4b61cab` |
| b36ca29 | 161.47, 168.72, 151.88, 149.28 | 170.10, 176.06, 176.46, 172.77 | 99.58, 100.92, 99.16, 99.31 | 157.83, 156.35, 162.50, 156.76 | 1 to 4 | `runs/release-2.1-b36ca29` |
| e2d6724 | 142.78, 162.36, 156.47, 163.16 | 180.73, 175.93, 195.69, 196.70 | 96.64, 86.30, 99.70, 100.22 | 146.76, 134.66, 133.35, 141.88 | 1, 3 and 4 (seed 2 misses core_clk) | `runs/release-2.1` |
| f761ec0 | 157.75, 162.47, 157.48, 164.34 | 161.06, 151.29, 157.51, 166.69 | 95.69, 84.12, 104.56, 88.21 | 160.95, 163.08, 145.56, 159.77 | 1 and 3 (seeds 2 and 4 miss core_clk) | `runs/pnr-congestion` |

Hold is met on every seed of every run (nextpnr reports no hold path below
0 ns). The route of release 2.1 (e2d6724) uses 48,575 TRELLIS_COMB of
83,640 (58.1%), 28,790 TRELLIS_FF (34.4%), 131 DP16KD of 208, 32
MULT18X18D of 156, 2 EHXPLLL and 47 I/O (seed 1), where release 1.0 used
46,298 TRELLIS_COMB and 127 DP16KD.

### Full place and route on grade 7

Grade 7 runs core_clk at 75 MHz. Figures as above, seeds 1 to 4.

| Commit | rx_clk (125 MHz) | tx_clk (125 MHz) | core_clk (75 MHz) | ctrl_clk (50 MHz) | Seeds closed | Record |
|---|---|---|---|---|---|---|
| d8f0c94 | 119.59, 93.38 | 116.66, 144.74 | 87.15, 84.03 | 118.86, 129.68 | none (seeds 1 and 2 reported) | `runs/pnr-grade7-d8f0c94` |
| 632149d | 127.02, 134.07, 130.62, 124.64 | 147.19, 137.76, 127.71, 149.99 | 77.49, 85.06, 84.34, 87.78 | 126.50, 129.32, 117.38, 125.71 | 1, 2 and 3 | `runs/pnr-grade7-632149d` |
| 632149d, from 03c00be | 127.02, 134.07, 130.62, 124.64 | 147.19, 137.76, 127.71, 149.99 | 77.49, 85.06, 84.34, 87.78 | 126.50, 129.32, 117.38, 125.71 | 1, 2 and 3 | `runs/release-2.0` |
| 4b61cab | 134.37, 139.49, stopped, 143.31 | 108.03, 137.27, stopped, 132.61 | 80.56, 87.92, stopped, 90.47 | 134.19, 109.72, stopped, 114.56 | 2 and 4 (seed 1 misses tx_clk) | `runs/pnr-4b61cab` |
| b36ca29 | 137.48, 134.35, 130.43, stopped | 151.47, 169.55, 153.96, stopped | 88.38, 86.00, 85.94, stopped | 132.59, 118.02, 123.02, stopped | 1, 2 and 3 | `runs/release-2.1-b36ca29` |
| e2d6724 | 142.29, 136.82, 136.72, 130.87 | 153.73, 167.73, 167.93, 145.29 | 81.61, 91.32, 91.06, 87.77 | 133.08, 110.72, 122.59, 131.11 | 1 to 4 | `runs/release-2.1` |
| f761ec0 | 132.45, 119.30, 125.60, 128.83 | 156.10, 155.42, 148.37, 143.00 | 80.43, 87.81, 90.24, 88.97 | 140.47, 130.60, 120.92, 142.90 | 1, 3 and 4 (seed 2 misses rx_clk) | `runs/pnr-congestion` |

A stopped seed was still routing with some hundreds of overused wires
after about an hour and was stopped, so it has no figures.

### Release checks

Both columns are release 2.1 on the design of e2d6724 (`runs/release-2.1`),
each from its own `make release` target.

| Check | Grade 8, 90 MHz core | Grade 7, 75 MHz core |
|---|---|---|
| every port has its ball and I/O standard | met: 47 ports, 0 violations | same pin plan |
| every clock met with hold, committed seed and one of three others | met: seeds 1, 3 and 4, seed 2 misses core_clk at 86.30 MHz | met: seeds 1 to 4 |
| crossings listed, synchronized and bounded in the routed delays | met: 104 crossings, 28 rows, 0 problems | met: 104 crossings, 28 rows, 0 problems |
| 90% line coverage of the RTL by the testbench | met: 98.0% of 3,740 lines over 83 runs | met: the same figure |
| full device list, bit-exact | 83 passed, 0 failed | 83 passed, 0 failed |
| rate, whole file and middle half | met on 32 of 32 runs at 90 MHz | met on 32 of 32 runs at 75 MHz, `empty_lines` at 959.6 MB/s |
| smoke test on the synthesized netlist | met on the grade 8 netlist: `smoke_basic` bit-exact, `smoke_neg_mismatch` fails as planted, block RAM model check passed | met on the grade 7 netlist: the same three checks |
| four-state run with no unknown on any output after reset | met: whole `smoke_values` scenario, in CI on e2d6724 | same RTL |
| external timing budgets, assumed figures marked | `doc/timing_budget.rst` | grade 7 receive margin 440 ps a side; transmit launch assumed equal to grade 8 |
| bitstream packs from the closed committed-seed route | met | met |
| per-unit resources | 47,964 LUTs in the kept hierarchy, 105% of the baseline of the specification, section 13.5 | every unit within 110% of the baseline: parse lanes 109.4% to 109.5% (lane 1 at 5,937 of 5,962 LUTs), resolver 108.5%, crg 109.9% (199 of 181 LUTs) |

## Known issues

Each item says what is open, its best figure and what limits it.

1. **Core clock margins of the release routes.** On release 2.1 seed 1
   core_clk keeps 7.4% on grade 8 and 8.8% on grade 7, and grade 8 seed 2
   misses it at 86.30 MHz (`runs/release-2.1`), on paths between units:
   the packer's pop into each lane's reservation, the packer's `finish`
   into the resolver, and the descriptor FIFO's read through the
   resolver's commit. Commit 300d599 registers or pre-decodes each of
   these takes (specification, sections 7.2, 8.2 and 9.1). Its routes
   keep 9.4% on grade 8 seed 1 and 21.4% on grade 7 seed 1, close all
   four grade 8 seeds (seed 2 at 103.04 MHz) and grade 7 seed 3, and no
   worst path passes the three takes (`runs/pnr-registered-takes`). The
   worst paths now lie inside one lane, from the tokenizer's group
   through the compaction's column map, or on registers that synthesis
   shares among the four lanes (the compaction's column map address, the
   fetch stage's `accepting`). Grade 7 seeds 2 and 4 were stopped while
   still routing. Lane placement regions gave 97.25 MHz against 98.44 MHz on
   grade 8 seed 1 and were not kept. Out of context about ten path
   families of `link_rx` lie within 0.5 ns of its 167 MHz target
   (`runs/ooc-scanner`).
2. **Files whose output fits only as a whole.** Rows that do not fit alone
   (an empty line returns an 8-byte header for one input byte) are carried
   by the rows around them. On a slot without projected columns two row ends
   of a group now share a lane cycle (commit 5df8a35), so the file of review
   row DR-28 (a 100-byte row and 13 empty lines, repeated) takes 3.59 bytes
   a lane cycle, 1,076 MB/s with four lanes at 75 MHz, and its rate case
   `empty_lines` passes at 959.6 MB/s at 75 MHz (lane bench at 14af192,
   rate bench in the release runs of e2d6724). A chunk made only of line
   feeds still takes a cycle for every two, 2.0 bytes a cycle, so a file
   fits the rate only where its other chunks make up for such a chunk. The
   measure of the specification, section 13.1, covers such files by cases,
   not by a search of every file shape.
3. **Crossing report depends on assumptions and z3.** Its proof of the
   schema request's held registers assumes at least two destination edges
   of synchronizer latency and a joint reset of both halves, and needs z3
   on the machine.
4. **Coverage below 100% in places.** `csv_top.sv` and `link_tx.sv` are at
   91.6% and `link_rx.sv` at 95.7%; the design as a whole is at 98.0% of
   3,740 lines over the 83 runs of the full list (`runs/release-2.1`).
5. **ABORT records that a core reset can still miss.** Every chunk that
   the receiver committed or started beyond E gets its ``ABORT`` with
   ``CORE`` through the drain of the core stop (specification, sections
   3.3 and 7.4). Chunks that the resolver committed before the stop are
   below E and are reported only through their file's ``FILE_LOST``. An
   ``ABORT`` record that the packer has taken but cannot fit into the
   transmit FIFO by stop cycle 896 is counted but not sent (review row
   DR-29). With the receive clock missing, the descriptors still in the
   receiver's own queue (up to 16) get no ``ABORT`` (DR-38). A core reset
   command that arrives during a stop or hold is refused and sets
   ``ERROR.CORE_BUSY`` (DR-36, scenario ``smoke_reset_core_busy``); a ctrl
   reset written with it clears that bit with the rest of ``ERROR``
   (DR-49).
6. **Packer stop at a core reset.** During the stop the packer writes its
   finished records as the transmit FIFO frees room, and starts none after
   stop cycle 896. Records still held then, which happens only when the
   return link is slow, in a tx reset, training or a resend, are dropped
   and their files are reported ``FILE_LOST`` with reason ``CORE``.
7. **PLL B unlock restarts the return stream.** PLL B unlock is a power-up
   of the core, which clears E, R and the transmit FIFO. Keeping that state
   would need a second clock and a proof of every crossing to it
   (specification, section 3.3).
8. **Checks that see less than they seem.**
   * The pairing rule's rank condition cannot be reached with the ranks the
     schema store writes. The lane bench reaches it only with a lane schema
     written by hand.
   * The transmitter bench now fails on a copy of ``link_tx`` with a
     resend hold of 23 cycles and passes at the 24 of the specification
     (section 10.3, review row DR-45), because it requires 27 tx cycles
     between a toggle and a rewind, not because a word is lost: with the
     earlier drive a hold of 5 lost nothing, so the derived minimum is a
     bound that no run has shown to be needed. Its words-sent check allows three words a
     tx reset, so the counting point moved to the pad register (commit
     97f645c) rests on reading the logic.
   * The lane bench's cycle claim counts a carriage return as a field byte,
     so on a slot with projected columns and CRLF line ends its claim for an
     empty last field could be wrong. No timed chunk has that shape. A timed
     chunk passes at its claim or one cycle below it, so a lane exactly one
     cycle faster than the rule goes unseen.
   * nextpnr lists hold paths only when they fail, so "met" means no path
     below 0 ns, not a positive figure.
   * The eye model of the testbench is ideal (an exact valid window, no
     jitter or drift), so the eye scenarios test the tap count and the
     refusal, not the margin.
   * The rate bench's bridge acts on E and L at once and models no pair
     skew or pad and board delay, and no run combines a long turnaround with
     a clock offset. The inbound payload rate (959.7 MB/s) caps every
     input-bound case, so the core's margin beyond it is not shown.
   * The gate-level smoke run checks logic only. The reset assertions are
     not bound into the netlist, and the bit layout inside a block RAM row
     is not checked by the block RAM model test.
   * The four-state run covers three scenarios (``smoke_values``,
     ``smoke_reset_core`` and ``smoke_link_loss``, review row DR-46). The
     rx, tx and ctrl resets, the PLL unlocks and the link faults other
     than loss run with two states only, and Icarus takes an unknown condition as false, so an unknown inside the
     device is seen only when it reaches an output. The reasons in the
     specification's table of registers without reset (section 3.2) were
     checked by reading, not by proof.
   * ``smoke_first_core`` takes only the receiver abort of the chunk that
     the stop cuts, so the rule for a commit taken during the stop is run
     only by the burst scenarios. No scenario keeps the return link stalled
     through two core resets (review row DR-33).
   * The testbench waits for a commanded reset before its final register
     report, and its QSPI tasks fail a transaction that starts inside
     another (scenario ``smoke_reset_late``, review row DR-39). A schema
     write started by ``schema_busy_test`` is not waited for in the same
     way, and ``scenario_busy`` is one flag shared by every task, so no
     scenario may run two such tasks at once. The QSPI lock has no
     scenario of its own that must fail.
   * The device testbench has no PLL B unlock, so the fix of review row
     DR-48 (``STATUS`` bit 8 held through the first core cycle after a
     relock) was run only on a bench of crg outside the repository, and
     the core reset that follows a relock after an odd number of core reset
     commands (DR-44) is described, not run.
9. **Frames abandoned for another chunk.** Inside a frame only an index-0
   header with exactly the fields of the frame in progress cuts it, so
   that payload which looks like a header cannot cut a chunk on every
   resend. A bridge that abandons a frame for another chunk without
   training causes a framing loss and a retrain of about 224 us, which the
   interface document forbids (review row DR-25). The device recovers with
   every file bit-exact (scenarios ``smoke_abandon_frame`` and
   ``smoke_abandon_on_abort``).
10. **Thin margins of growth and out of context.** On grade 7 the parse
    lanes use 109.4% to 109.5% of their release 1.0 LUTs (lane 1 keeps 25
    LUTs below its limit), the resolver 108.5% and crg 109.9% (199 of 181
    LUTs), against a limit of 110% (unit table of `runs/release-2.1`). The
    slowest lane seed out of context keeps 2.7% over 120 MHz on grade 8
    (`runs/ooc-lane`), and the slowest link_rx seed passes 167 MHz by
    0.29 ns (`runs/ooc-scanner`).
11. **Schema write meeting a reset.** A ctrl reset, PLL A unlock or board
    reset while a schema write is answered can keep or drop the write. The
    read-back always equals the schema in use, so the host learns which by
    reading it back.
12. **Caster count.** The requirements' unit table counts 12 decimal and 8
    date casters. The design has one of each a lane (4 and 4), because each
    caster takes a field every cycle and a lane casts at most one projected
    field a cycle (review row DR-19, specification sections 8.2 and 13.6).
    A decimal caster is about 2,300 LUTs, 2.5 times the table's per-caster
    estimate (section 13.5).
13. **Lane cycles beyond one a field.** A text field of more than 16 bytes
    costs one extra lane cycle. An empty projected field shares the cycle
    of the field before it in its group only when both results fit one
    queue word, so after a text field or a row end it costs a cycle of its
    own, and a text field followed by two empty fields takes three cycles
    where two would do. A row end costs a cycle when the row's last field is
    unprojected and the next row's projected field ends in the same 4-byte
    group (specification, section 8.1).
14. **Four-state run time.** The three four-state scenarios take 7 to 8
    minutes side by side under Icarus, against about 3 minutes planned for
    one. They run beside the other CI stages; the CI run of b45c3d5 took
    12.5 minutes and that of cfc75ee 14.4 minutes.
15. **Timestamp limits.** A timestamp of 33 to 35 bytes (seven to nine
    fraction digits with a ``+HHMM`` or ``+HH:MM`` zone, or seven with
    ``+HH:MM``) is returned null with reason ``LONG``, because a lane
    field holds 32 bytes (interface document, section 5.7). The caster's
    value output is undefined in a cycle whose result is null; the lane
    writes zeros for a null value, so nothing reaches the host, but the
    caster bench checks the value only where the result is not null.
16. **Registers shared across the lanes.** Synthesis merged equal
    registers of the four lanes, so one copy drove all four lanes across
    the device: 305 flops drove cells in two or more lanes, 64 bits of
    window-write data and 11 of word address among them. Since 9cea624
    `flow/synth.tcl` keeps the fetch stage's window-write registers and
    the compaction's column register of each lane (24 registers, checked
    by count). The column register of lane 3 still drives the read
    addresses of the other lanes' projected-column maps, 16 pins in each;
    the memory pass that joins them was not traced.
17. **Router stalls.** The first router stalled on grade 7 seeds 1 to 3
    and grade 8 seed 3 of the timestamp design (b45c3d5,
    `runs/release-3.0`). The second router with timing-driven rip-up
    routed grade 7 seed 1 of that design in 890 s but missed core_clk at
    74.37 MHz, and on later netlists it kept ripping up timing failures
    for over 400 iterations without ending (`runs/pnr-congestion`). On
    f761ec0, with the lane registers kept, every seed of both grades
    routed with the first router in 16 to 33 minutes. `make seeds` still
    stops a seed after `PNR_WALL` seconds (4,500 by default) and counts
    it as not closed.
18. **Thin seed margins of release 3.0.** Release 3.0 (c201c65) closes
    two of four seeds on grade 8 and three on grade 7. Grade 8 seeds 2
    and 4 miss core_clk (84.12 and 88.21 MHz) and grade 7 seed 2 misses
    rx_clk (119.30 MHz), and grade 7 seed 3 keeps 0.5% on rx_clk. The
    worst core_clk path of grade 7 seed 1 runs between one timestamp
    caster's registers and a multiplier placed 80 tiles away
    (`runs/pnr-congestion`); the placer spreads a caster's 12 multipliers
    over the device's rows of multipliers.
19. **Resets on global networks reach only an inverter.** The core, rx and
    tx resets pass through a DCCA, but the DCCA carries the active-low
    reset and the flops take it active high, so synthesis inverts each
    global net in one LUT that drives the 5,590 (core) and 3,263 (rx)
    flop resets through general routing. In the grade 7 seed 1 placement
    of f761ec0 the core reset from that LUT is still the net with the
    second largest sum of driver-to-sink distances (9.7% of the total),
    after the constant-zero net (14.3%). A trial that carries the
    active-high resets on the global networks, so that every flop's
    reset input takes its DCCA directly (checked on the grade 7
    netlist), was not kept: on grade 7 the first router ripped up almost
    every arc from its start on seed 1 (6,000 arcs routed in 1,739 s,
    247,572 left, stopped), and seed 2 routed in 2,515 s but missed
    rx_clk at 120.99 MHz (`runs/pnr-congestion`). The global routes of
    the reset inputs take tile wires that the first router then has to
    route around; the cause was not traced further.
