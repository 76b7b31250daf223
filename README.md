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
(Icarus), synthesizes the whole design and checks the lane sharing and the
reset trees of its netlist, runs the pack check for the device,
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
| `make unit-table GRADE=8` | resources per unit; with `GRADE=7` compared with the release 1.0 baseline in LUTs, block RAMs, multipliers and slice footprint (the larger of LUTs and flip-flops), within 110% |
| `make release GRADE=8`, `make release GRADE=7` | every full-size run needed for a release of that grade, after checking that each tool is present, with the rate runs at the grade's core clock and the four-state runs of the rx, tx and ctrl resets |

`build/` holds every result and can be deleted. Each stage is redone when
the content of its inputs changes.

## Status

Releases are named by commit, because the repository holds no tags.
Release 1.0 is 03c00be and release 2.0 is 6f2cfa1, both the design of
632149d. Release 2.1 is e2d6724, the commit that meets the requirements
before timestamp columns. Release 3.0 is c201c65 (the design of f761ec0),
which adds the timestamp column type and meets every target of the
requirements on both grades: grade 8 closes seeds 1 and 3, grade 7 seeds
1, 3 and 4 (`runs/release-3.0`). Their place and route histories and the
release checks of release 2.1 are in `runs/pnr-history` and in each
release's record.

Release 3.1 is commit 9b01a74, which changes no function and widens the
closure margins: registered caster multipliers (`runs/ooc-cast-margins`),
per-lane read registers (`runs/lane-sharing`), a footprint limit in the
unit table, and reset trees checked on every netlist by
`flow/reset_tree.py` (`runs/release-3.1`, with two earlier runs).

Release 3.2 is commit a03af91, the design of c691bb5. It mends six
defects found at the device pins of release 3.1: the rx reset sequence no
longer deadlocks when the abort list is full and the return stream is not
acknowledged (specification, sections 3.3 and 7.4), the abort path passes
one ``ABORT`` a core cycle so that every refused chunk of a flood gets its
record at 75 MHz, the transmitter's first sequence after a tx reset
follows the receiver's alignment, two resend toggles inside one crossing
transfer give one resend, a PLL A unlock no longer starts a core reset (nor
a PLL B relock a second one), and a tx reset keeps the counter snapshot.
a03af91 only declares a testbench variable earlier, for Icarus.
`make release GRADE=8` and `make release GRADE=7` ran side by side from
clean clones of c691bb5 with an empty HOME and an empty `build/`, and
a03af91 was pulled into both clones during the seeds stage, before any
testbench stage (`runs/release-3.2`). Grade 8 closes all four seeds, and
grade 7 closes seeds 1 and 4; grade 7 seeds 2 and 3 miss rx_clk at
122.34 and 122.67 MHz on the receiver's acceptance path into the grant
FIFO. Both grades meet the release rule.

Release 3.3 is commit 54eabbc, the design of 41efe62. It mends three
defects found at the device pins of release 3.2: after a link loss the
receiver trains again before it takes R, also while it is stopped
(specification, section 6.1), so corrupted words around a clock break no
longer move R; a chunk cut by a link loss is reported with ``LINK``
whenever the receiver answers its stop; and schema and ``SLOT_ENABLE``
writes during an enable's column walk are taken, enable writes in a queue
carried out in order (interface document, section 7.2). 54c9ace gives the
bridge the number of refusals recorded while it withholds R (172,
interface document, section 4.1), and 54eabbc lets the crossing check
prove the queue of enable writes. `make release GRADE=8` and
`make release GRADE=7` ran side by side from clean clones of 54c9ace with
an empty HOME and an empty `build/` through seeds, models, the full list
and the four-state runs, and failed in their crossing stage on that
queue; after 54eabbc the crossing, coverage, netlist smoke, unit table
and rate stages were run by hand in the same clones (`runs/release-3.3`).
Grade 8 closes all four seeds and grade 7 seeds 1, 2 and 4; grade 7 seed
3 misses core_clk at 72.00 MHz in lane 3 (known issue 18). Both grades
meet the release rule.

Release 3.4 is commit 94916de, the design of 30bd460. Every link loss
now toggles the realign request, so a second loss inside one rx reset
sequence whose drain waits for R is also followed by training, and no R
is taken from the corrupted words after it (specification, section 6.1).
The crossing check now bounds each held value and gray pointer by the
routed arrival at its own first registers, or by the worst path of its
clock pair where that is shorter. `make release GRADE=8` and
`make release GRADE=7` each ran through as one target, side by side from
clean clones of 94916de with an empty HOME and an empty `build/`
(`runs/release-3.4`). Grade 8 closes all four seeds and grade 7 seeds 1,
2 and 4; grade 7 seed 3 misses rx_clk at 118.76 MHz on the receiver's
restart path (known issue 28). Both grades meet the release rule.

No ECO script or patch is used. The scripts kept under `runs/` are outside
the build and CI and run at the commits their records name; the out of
context scripts of the packer, link_tx and link_rx read the reset branch
since c691bb5, and `runs/router-stalls` ran at b40d17e.

### Release 3.4 place and route

Figures are MHz from the timing reports of `runs/release-3.4` (routes of
94916de), against release 3.3 (routes of 54c9ace, `runs/release-3.3`).

| Grade | Seed | rx_clk 3.3 | rx_clk 3.4 | tx_clk 3.3 | tx_clk 3.4 | core_clk 3.3 | core_clk 3.4 | ctrl_clk 3.3 | ctrl_clk 3.4 | 3.4 result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 162.81 | 164.91 | 180.02 | 192.60 | 93.86 | 98.69 | 141.86 | 138.20 | closed |
| 8 | 2 | 168.75 | 179.37 | 158.78 | 194.97 | 100.44 | 100.82 | 145.20 | 120.66 | closed |
| 8 | 3 | 157.75 | 156.47 | 183.49 | 173.43 | 102.17 | 100.18 | 142.57 | 141.72 | closed |
| 8 | 4 | 167.79 | 150.26 | 167.95 | 188.86 | 94.36 | 91.90 | 154.42 | 148.61 | closed |
| 7 | 1 | 145.33 | 139.39 | 152.53 | 154.94 | 84.18 | 92.92 | 118.01 | 127.16 | closed |
| 7 | 2 | 159.77 | 143.82 | 135.72 | 169.09 | 87.97 | 90.59 | 126.49 | 120.24 | closed |
| 7 | 3 | 127.02 | 118.76 | 142.82 | 160.31 | 72.00 | 81.73 | 120.92 | 140.71 | misses rx_clk |
| 7 | 4 | 129.97 | 148.08 | 168.44 | 147.06 | 85.87 | 76.27 | 102.11 | 139.35 | closed |

Hold is met on every seed (nextpnr lists no hold path below 0 ns). On the
committed seed core_clk keeps 9.7% on grade 8 and 23.9% on grade 7
(release 3.3: 4.3% and 12.2%). No seed stalled in the router (first
router 470 to 1,665 s). The thinnest closed seeds are grade 8 seed 4
(core_clk 2.1%, lane 2 tokenizer into the compaction) and grade 7 seed 4
(core_clk 1.7%, lane 0 fetch's `read_valid` into the enables of its
held words, 11.61 ns of routing).

### Function

| Item | Status | Evidence |
|---|---|---|
| Whole data path at full width: link receiver, scanner, resolver, 4 lanes with compaction, decimal, date and timestamp casters, packer, transmitter, QSPI and registers | built | `rtl/` |
| CI (`.ci/run` in a clean clone with an empty HOME) | passed in 12.8 minutes on 79be4e7 beside place and route runs (79be4e7 differs from 94916de only in `flow/crossings.py`, which CI does not run) | 79be4e7 |
| Device testbench, CI list (90 runs on `smoke_` and `reset_tree_` cases, the stale-R, flood, clock break, enable walk, tx reset, resend pair, snapshot and PLL unlock scenarios among them, 27 of them checks seen to fail) | 90 passed | CI of 79be4e7 |
| Four-state run (Icarus) of the whole `smoke_values`, `smoke_reset_core` and `smoke_link_loss` scenarios and the reset tree bench, every output checked for unknowns after reset | 7 passed | CI of 79be4e7 |
| Four-state runs of the rx, tx and ctrl resets in mid-traffic (`make release`) | 10 passed on each grade | release targets, `runs/release-3.4` |
| Device testbench, full list (every case in `tests/cases`, bit-exact against the model, and the CI list) | 133 passed, 0 failed on each grade | `runs/release-3.4` |
| Unit benches (9, the transmitter bench's first sequence after a reset and the packer bench's ABORT runs at one a cycle among them) | 9 passed | CI of 79be4e7 |
| Reference model tests, with the independent integer check of the timestamp cast (64,840 values, seen to fail on two planted rounding faults) | 360 passed | CI of 79be4e7 |
| Murphi models and their 4 planted faults (`make model`) | 6 passed (2 models, 4 planted faults caught) on both release targets | `runs/release-3.4` |
| Planted faults in CI (13 runnable rows, 4 on constraints or flow, 1 equivalent, 3 in the timestamp caster) | 13 caught | CI of 79be4e7 |
| Lane sharing check on the mapped netlist (`flow/lane_sharing.py`, in every synthesis) | no register reaches two lanes unless listed; seen to fail on the netlist of release 3.0 | 94916de, `runs/lane-sharing` |
| Reset tree check on the mapped netlist (`flow/reset_tree.py`, in every synthesis) | 18 branches, 9,351 flip-flops, 0 problems on both grades; its self-test finds an unkept stage, a removed stage, an inverter after a branch and a branch over the flop limit | 94916de |
| Rate at 900 MB/s whenever the output fits, full-length cases | met on 37 of 37 runs at 90 MHz (grade 8) and 37 of 37 at 75 MHz (grade 7), 94916de | `runs/release-3.4` |
| Registers without reset listed with a reason each (`flow/noreset.py`, in CI) | 311 listed, 0 unlisted | CI of 79be4e7 |

### Timing out of context

Each unit is timed alone with a target a third above its clock.

| Unit | Grade and target | Seeds 1 to 4 (MHz) | Status | Commit | Record |
|---|---|---|---|---|---|
| chunk_scanner | 7 at 167 | 207.99 to 219.15 | met | 94916de | `runs/ooc-scanner`, `runs/release-3.4` |
| link_rx (with scanner) | 7 at 167 | 178.32 to 186.01 on seeds 1 to 3, 163.67 on seed 4 | seed 4 missed (known issue 28) | 94916de | `runs/ooc-scanner`, `runs/release-3.4` |
| parse lane with compaction and casters | 8 at 120, 7 at 100 | 123.30 to 126.57, 107.27 to 115.26 | met | 4776835 | `runs/ooc-lane` |
| decimal_cast, registered multipliers | 8 at 120, 7 at 100 | 129.72 to 143.39, 110.01 to 121.64 | met | d43af5f | `runs/ooc-cast-margins` |
| date_cast, registered multipliers | 8 at 120, 7 at 100 | 158.40 to 166.14, 132.19 to 138.81 | met | d43af5f | `runs/ooc-cast-margins` |
| timestamp_cast, registered multipliers | 8 at 120, 7 at 100 | 163.32 to 181.82, 151.52 to 156.54 | met | d43af5f | `runs/ooc-cast-margins` |
| packer, with the ABORT fast path | 8 at 120, 7 at 100 | 131.53 to 141.50, 113.52 to 122.26 | met | c691bb5 | `runs/ooc-packer` |
| link_tx with tx_fifo | 7 at 167 | 174.98 to 179.86 (core_clk 129.87 to 140.98 at 100) | met | c691bb5 | `runs/ooc-tx` |

The lane was last timed alone at 4776835, before the timestamp caster and
the registered multipliers. The resolver has no out of context script;
its new abort path is on no worst path of the release routes. The figures come from the scripts under `runs/` run on the
commits named.

### Release checks

Both columns are release 3.4 (94916de, `runs/release-3.4`), each from its
own `make release` target run through as one.

| Check | Grade 8, 90 MHz core | Grade 7, 75 MHz core |
|---|---|---|
| every port has its ball and I/O standard | met: 47 ports, 0 violations | same pin plan |
| every clock met with hold, committed seed and one of three others | met: seeds 1 to 4 | met: seeds 1, 2 and 4; seed 3 misses rx_clk at 118.76 MHz |
| crossings listed, synchronized and bounded in the routed delays | met: 106 crossings, 29 rows, 0 problems | met: 106 crossings, 29 rows, 0 problems |
| 90% line coverage of the RTL by the testbench | met: 98.4% of 4,125 lines over 129 runs | met: 98.4% of 4,125 lines over 129 runs |
| full device list, bit-exact | 133 passed, 0 failed | 133 passed, 0 failed |
| rate, whole file and middle half | met on 37 of 37 runs at 90 MHz | met on 37 of 37 runs at 75 MHz |
| smoke test on the synthesized netlist | met: `smoke_basic` bit-exact, `smoke_neg_mismatch` fails as planted | met, the same |
| four-state runs with no unknown on any output after reset | met: 10 runs | met: 10 runs |
| external timing budgets, assumed figures marked | `doc/timing_budget.rst` | as release 2.1 |
| bitstream packs from the closed committed-seed route | met | met |
| per-unit resources | 52,890 LUTs in the kept hierarchy | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers: parse lanes 108%, resolver 109% (1,722 of its 1,732 LUTs, flip-flops 126%), register bank 109% (1,067 of 1,078), crg 110% (199 of 181 LUTs); timestamp casters 5,452 LUTs of their 6,000 budget |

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
   on the machine. A flop without an enable pin that reads a held register
   counts as a copy taken on every edge unless its next value is proved
   not to depend on the held registers outside the handshake; the schema
   store's queue of enable writes is proved so. That rule was seen to fail
   once, on a netlist whose queue loaded outside the handshake, and is not
   part of the planted-fault list.
4. **Coverage below 100% in places.** `link_tx.sv` is at 91.8%,
   `csv_top.sv` at 94.3% and `link_rx.sv` at 95.8%; the design as a whole
   is at 98.4% of 4,125 lines over 129 runs of the full list
   (`runs/release-3.4`).
5. **ABORT records that a core reset can still miss.** Every chunk that
   the receiver committed or started beyond E gets its ``ABORT`` with
   ``CORE`` through the drain of the core stop (specification, sections
   3.3 and 7.4). Chunks that the resolver committed before the stop are
   below E and are reported only through their file's ``FILE_LOST``. An
   ``ABORT`` record that the packer has taken but cannot fit into the
   transmit FIFO by stop cycle 896 is counted but not sent (review row
   DR-29). With the receive clock missing, the descriptors still in the
   receiver's own queue (up to 16) get no ``ABORT`` (DR-38), refusals
   among them. While the bridge withholds R, the device always records
   172 refusals, and a chunk refused beyond them may get no descriptor
   and no ``ABORT`` (specification, section 7.4), so the bridge sends no
   more (interface document, section 4.1); the flood
   scenarios acknowledge the return stream, and the stale-R scenarios send
   80 refusals. A core reset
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
   * The transmitter bench requires 27 tx cycles between a toggle and a
     rewind, which covers the resend hold of 22 cycles that the
     specification derives (section 10.3, review row DR-45) with the Gray
     count crossing of the toggle; with the earlier drive a hold of 5 lost
     nothing, so the derived minimum is a bound that no run has shown to
     be needed, and no copy with a shorter hold was run against the new
     crossing. Its words-sent check allows three words a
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
   * The four-state run of CI covers three scenarios (``smoke_values``,
     ``smoke_reset_core`` and ``smoke_link_loss``, review row DR-46), and
     ``make release`` adds the rx, tx and ctrl resets in mid-traffic
     (``smoke_reset_rx``, ``smoke_reset_tx_traffic``, ``smoke_reset_ctrl``,
     7 to 10 minutes each). The PLL unlocks and the link faults other
     than loss run with two states only, and Icarus takes an unknown condition as false, so an unknown inside the
     device is seen only when it reaches an output. Under Icarus the
     testbench prints every counter as unknown, because Icarus 13 does not
     copy a task output into an array element chosen by a loop index, so
     the counters are not compared in four-state runs. The reasons in the
     specification's table of registers without reset (section 3.2) were
     checked by reading, not by proof.
   * ``smoke_first_core`` takes only the receiver abort of the chunk that
     the stop cuts, so the rule for a commit taken during the stop is run
     only by the burst scenarios. The stale-R scenarios hold the return
     link unacknowledged through one core reset, rx reset or clock loss,
     and ``smoke_stale_framing`` through an rx reset and a framing loss
     whose drain waits for R; a core reset after such sequences is argued
     in the specification (section 7.4) but not run (review row DR-33).
     ``smoke_stale_breaks`` and its 75 MHz run send two clock breaks into
     the drain that the first one starts, on ``smoke_fifo_full`` (E settles
     at 10), although such a drain can meet any number of losses. Their
     corrupted R lies outside the unacknowledged range, so a corrupted R
     inside it after a second loss is seen only by the ``ack_loss``
     assertion, which the Icarus and netlist builds do not include.
   * The device testbench builds the 75 MHz design only for the runs marked
     ``@core_75mhz`` (the flood runs and some clock break and enable walk
     runs); every other device run is at 90 MHz, and the 75 MHz design
     otherwise runs in the rate bench and the grade 7 netlist smoke run.
   * The clock break runs reach a receiver that takes R after a loss only
     at the clock phase set by ``+break_beat`` and ``+break_core_ps``, in
     a window of a few nanoseconds (verification document, section 3.4).
     The ``ack_loss`` assertion checks the rule in every run, but a change
     of timing inside the device can move these runs off the case. The
     second break of ``smoke_stale_breaks`` reaches it at any phase.
   * The ack assertion's check that no R is taken after the stop request
     falls was seen to fire on a copy of ``link_rx`` outside the scenario
     list; its check of the reset's distance from the fall fires in
     ``smoke_neg_assert_ack``.
   * The testbench waits for a commanded reset before its final register
     report, and its QSPI tasks fail a transaction that starts inside
     another (scenario ``smoke_reset_late``, review row DR-39). A schema
     write started by ``schema_busy_test`` is not waited for in the same
     way, and ``scenario_busy`` is one flag shared by every task, so no
     scenario may run two such tasks at once. The QSPI lock has no
     scenario of its own that must fail.
   * The PLL B unlock scenarios (``smoke_pll_b_unlock`` and
     ``smoke_pll_b_unlock_even``) check review row DR-48 at one clock
     phase a run, and force the core reset register write onto the
     register bank for one ctrl cycle, because a QSPI command cannot be
     timed to one cycle. Counters across a PLL B unlock are not specified
     and not compared, and nothing sticky tells the controller that an
     unlock happened.
9. **Frames abandoned for another chunk.** Inside a frame only an index-0
   header with exactly the fields of the frame in progress cuts it, so
   that payload which looks like a header cannot cut a chunk on every
   resend. A bridge that abandons a frame for another chunk without
   training causes a framing loss and a retrain of about 224 us, which the
   interface document forbids (review row DR-25). The device recovers with
   every file bit-exact (scenarios ``smoke_abandon_frame`` and
   ``smoke_abandon_on_abort``).
10. **Thin margins of growth and out of context.** On grade 7 the parse
    lanes use 108% of their release 1.0 LUTs, the resolver 110%
    (1,722 of the 1,732 it may use), the register bank 109% (1,067 of
    1,078) and crg 110% (199 of 181 LUTs), against a limit of 110% (unit
    table of `runs/release-3.4`). The mends
    of releases 3.2 and 3.3 were fitted to the resolver's limit: a first
    form of the one-word abort list took 1,743 LUTs. The slowest lane seed
    out of context keeps 2.7% over 120 MHz on grade 8 (`runs/ooc-lane`,
    before the timestamp caster); link_rx meets its 167 MHz on seeds 1 to
    3 at 94916de (178.32 to 186.01 MHz) and misses on seed 4 at 163.67 MHz
    (known issue 28). In release 3.4 grade 7 seed 3 misses rx_clk on the
    receiver's restart path (known issue 28) and the committed seed keeps
    11.5%. In release 3.3
    grade 7 rx_clk keeps 1.6% on seed 3 and 4.0% on seed 4, on the
    receiver's acceptance and word decisions; release 3.2 missed rx_clk
    on seeds 2 and 3 on the header decision into the grant FIFO's read.
    The receiver's rx_clk margin is the thinnest of the design on grade 7
    after the lanes' core_clk.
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
16. **Registers shared across the lanes (closed in release 3.1).**
    The column register of lane 3 drove the read addresses of every
    lane's projected-column map, because the LUT RAM mapping took the
    address register out of each lane memory again without its keep and
    the next merge joined the four copies. Each extracted read register
    is now kept, and `flow/lane_sharing.py` fails on any register of the
    mapped netlist that reaches two lanes and is not a listed broadcast.
    It failed on the netlist of release 3.0 (128 registers) and passes on
    every synthesis of ecfd03b and of 9b01a74, CI and the release runs
    among them (`runs/lane-sharing`, `runs/release-3.1`). The check attributes a
    cell to a lane by an attribute set in synthesis and falls back on
    names and source files for cells without it, which can name the
    wrong lane. Two broadcast entries cover every register of the schema
    store and of the packer's take state, and one packer flip-flop
    without a source line is matched by its generated name. The keep
    also covers the lane queues' delay RAM data registers, which did not
    need it (64 flip-flops on grade 8).
17. **Router stalls.** The first router stalled on grade 7 seeds 1 to 3
    and grade 8 seed 3 of the timestamp design (b45c3d5,
    `runs/release-3.0`), on grade 7 seeds 3 and 4 of ecfd03b, on grade 7
    seed 4 of b40d17e and on grade 8 seed 4 of release 3.1 (9b01a74,
    stopped at the 4,500 s wall with 249 arcs left). A stalled seed rips up
    about half of every thousand arcs while the count of arcs left stays
    flat. On grade 7 seed 4 of b40d17e the stall repeats with its
    placement and was traced (`runs/router-stalls`): 827 of the 891 arcs
    routed after it began were arcs of the core power-up reset
    (`core_por_n`, one synchronizer driving 644 flip-flop resets across the
    device, not carried by a tree) to the four slice reset inputs of one
    tile, which holds a LUT RAM of the resolver's order memory, whose
    write enable enters through the same tile's LSR wires, and six
    flip-flops of the R crossing that `core_por_n` resets. Each search
    visited up to 866,141 routing nodes. The other stalls were not traced,
    and no fix is tried yet: a branch of `core_por_n` for each unit group,
    or keeping such flip-flops out of LUT RAM tiles, are the candidates.
    The second router routes that placement in 796 s but misses rx_clk
    (105.57 MHz), tx_clk (111.14) and core_clk (67.95). The static placer
    does not always repeat a placement for the same netlist and seed (the
    release run of grade 7 seed 1 of b40d17e differed from two other runs
    from the start of analytic placement), so a seed's result is not
    always reproducible; the cause was not traced. `make seeds` stops a
    seed after `PNR_WALL` seconds (4,500 by default) and counts it as not
    closed. No seed of release 3.2 stalled (first router 379 to 1,731 s),
    nor of release 3.3 (432 to 2,615 s, the longest on grade 7 seed 3) or
    release 3.4 (470 to 1,665 s), and the core power-up reset is still not
    a tree.
18. **Lane paths from the tokenizer through the projection.** Grade 8 seed
    2 of release 3.1 misses core_clk at 86.33 MHz on a lane 1 path from
    the tokenizer's group register at (26,55) through a LUT of the
    compaction's projection placed at (99,54) and back to its carry chain
    at (19,55) (9.55 ns of routing in 11.58 ns), and the thinnest closed
    seeds, grade 7 seeds 3 and 4 (76.59 and 78.11 MHz), end on the same
    family. The first run of release 3.1 (ecfd03b) missed the committed
    seed of grade 8 on it (85.05 MHz). Its margin is set by the placer's
    spread of a lane's logic: three attempts at margin have been made
    (registered takes, 300d599; kept lane registers, 9cea624; registered
    multipliers and per-lane read registers with the reset trees,
    release 3.1), and the committed seeds now keep 12.7% (grade 8) and
    19.9% (grade 7). In release 3.2 every grade 8 seed closes, the
    committed seeds keep 10.6% and 11.4%, and grade 7 seed 4 keeps 2.6%
    on this family. In release 3.3 grade 7 seed 3 misses core_clk at
    72.00 MHz on it in lane 3 (13.89 ns, 11.56 ns of routing, one net of
    3.63 ns), and the committed seed of grade 8 keeps 4.3%, its worst
    path in a timestamp caster's zone stage. In release 3.4 every seed
    meets core_clk, the committed seeds keep 9.7% (grade 8) and 23.9%
    (grade 7), grade 8 seed 4 keeps 2.1% on this family in lane 2, and
    grade 7 seed 4 keeps 1.7% on lane 0's fetch, from `read_valid` into
    the enables of its held words (11.61 ns of routing). A register between
    the tokenizer and the projection lookup would shorten the family and
    was not tried.
19. **Reset trees (closed in release 3.1).** The core, rx, tx and rx
    power-up resets leave their synchronizers through kept two-stage
    branches of at most 1,000 flip-flops in the units they serve, with no
    LUT between a branch and its flops, and no DCCA carries a reset
    (specification, section 3.2). `flow/reset_tree.py` checks every
    netlist in the synthesis stage and its self-test fails on four
    planted faults; the device testbench checks that every branch of a
    domain releases in the same cycle. Release 3.1 closes both committed
    seeds with them (`runs/release-3.1`). The PLL B scenarios watch the
    core reset at its root, because their plan counts its edges, and the
    core power-up reset is not a tree (item 17).
20. **rx_clk reach of the power-up reset (closed in release 3.1).** The
    rx_clk miss of release 3.0 grade 7 seed 2 (119.30 MHz) was one net:
    `rx_por_n` reset 183 flip-flops in three groups from one synchronizer
    placed 151 tiles from the eye group (`runs/reset-trees`). Release 3.1
    gives each group a branch of its own, and grade 7 seed 2 closes rx_clk
    at 135.78 MHz; its worst rx_clk path was not compared with the release
    3.0 net.
21. **Multiplier model.** The simulation model of MULT18X18D
    (`sim/prim/MULT18X18D.v`) follows the primitive's documentation (the
    Lattice ECP5 sysDSP usage guide) for its input, pipeline and output
    registers and has not been checked against the device. The casters
    use constant sign inputs, the clock enable held high and no reset,
    so the model's sign registers, reset priority and power-up values
    are not exercised. The registers inside the multipliers have no reset
    and are not seen by `flow/noreset.py`, which reads MULT18X18D as a
    black box; the specification lists them.
22. **PLL B unlock and the return stream's acknowledge.** After a PLL B
    unlock the device takes the last R that it received before the
    unlock against its empty transmit FIFO, and the bridge learns of the
    restart only when E falls, so ``ERROR.BAD_ACK`` can be set (interface
    document, section 6.5, scenario ``smoke_pll_b_unlock``). The
    interface document's register map now states, as the specification
    does, that the slot enables are kept through a ctrl reset and
    cleared by power-up and a PLL B unlock; ``smoke_reset_ctrl`` reads
    them back after the ctrl reset.
23. **Timestamp caster budget and footprint.** The timestamp casters'
    budget is stated in LUTs (6,000 for four) and is met, but their
    flip-flops (6,104 for four on grade 7, release 3.1) set their footprint, which the
    budget does not limit. The decimal casters' flip-flops are at
    111% of their baseline while their footprint, set by LUTs,
    is within it.
24. **Checks that depend on their host.** The planted-fault stage gives
    its checks 470 s in all. Planted fault M004 stops the device's output,
    so its device testbench check runs to the scenario's time-out (308 s
    alone on an idle machine); on four cores it ended in time only when it
    started in the first round, and in CI of b690d59 it started in the
    second and the stage ran out. `make mutants` now gives the stage eight
    cores, so that the four device testbench checks start together, and
    `make test` starts the four-state runs, synthesis and the planted
    faults first. A machine loaded beyond its cores can still exceed the
    budget (seen on one row at a load of about 25); the four-state build of
    `tb/run.py` is cached on its inputs but not on `tb/run.py` itself,
    so an edit to it needs `build/tb/icarus` removed.
25. **Enable writes behind a walk.** ``SLOT_ENABLE`` writes are carried
    out in the order written, each after the walks of the ones before it
    (interface document, section 7.2). Four writes can wait, and a fifth
    takes the place of the last one waiting, so the value of a replaced
    write never shows and its slots are not checked. A value that shows
    for less than a QSPI read (about 0.16 us between 7 and 5 in
    ``smoke_enable_disable``) is seen only by the testbench's probe of
    the schema store. No scenario fills the queue.
26. **Training twice after a loss.** After a link loss the receiver
    trains again while it is stopped and takes R only then (specification,
    section 6.1), and the rx reset makes it train a second time. A drain
    that waits for R therefore ends only after the first training, and
    ``smoke_stale_framing`` trains again 192 us after the bridge's true R
    (500 us allowed, 1 ms from relock required). A sequence whose drain
    waits for nothing is reset before the first training ends and trains
    once. Every further loss inside a drain that waits for R adds a
    training (about 111 us after each break in ``smoke_stale_breaks``).
27. **Spacing of link losses.** Every link loss toggles the realign
    request, and the receiver restarts on each change of its synchronized
    copy (specification, section 6.1), so two toggles within one crossing
    would cancel. After a loss the heartbeat monitor re-arms only once the
    divided heartbeat has changed again, four rx_clk edges at least, and
    the toggle crosses in two, so each change reaches the receiver before
    the next loss can be declared. This is argued from the RTL, not proved
    or asserted.
28. **Receiver restart path.** The restart is the change of the realign
    toggle's synchronizer output, used in the same rx_clk cycle to hold R
    and to restart training. On grade 7 seed 3 of release 3.4 the
    synchronizer sits at (50,28) and the receiver's take logic at (18,37),
    and rx_clk misses at 118.76 MHz on this path (8.42 ns, 7.34 ns of
    routing, one net of 4.43 ns). Out of context link_rx meets 167 MHz on
    seeds 1 to 3 (178.32 to 186.01 MHz) and misses on seed 4 at
    163.67 MHz, on a counter's carry chain through four LUTs into another
    (`runs/release-3.4`). Registering the restart would cut the first
    path and adds one rx_clk edge before the hold, which the words from
    the pads to the decision take more than; it was not tried.
