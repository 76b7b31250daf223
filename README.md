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

Release 3.1 is commit ecfd03b. It changes no function and aims at wider
closure margins: every caster multiplier takes its operands and gives its
product through the MULT18X18D's own registers, with `CAST_LATENCY` 15
for every caster and the cast delay line's bound checked at elaboration
(`runs/ooc-cast-margins`); each lane keeps its own read address registers
through the memory mapping, checked on the mapped netlist
(`runs/lane-sharing`); and the unit table limits each unit's slice
footprint. Register trees for the core, rx and tx resets were built and
taken out again before the release runs, because the first router did
not finish the committed seed of grade 7 with them (`runs/reset-trees`).
`make release GRADE=8` and `make release GRADE=7` ran side by side from
clean clones of ecfd03b with an empty HOME and an empty `build/`
(`runs/release-3.1`). Grade 7 meets the
release rule with seeds 1 and 2 (seeds 3 and 4 stalled in the first
router and were stopped). Grade 8 does not: seeds 2 to 4 close, but the
committed seed 1 misses core_clk at 85.05 MHz (known issue 18). Release
3.1 therefore does not meet the requirements on grade 8, and release 3.0
stays the last release that meets them on both grades.

Commit 556c558, after release 3.1, puts the domain reset trees back on
the design of release 3.1, with the core, rx, tx and rx power-up resets
each released through kept two-stage branches in the units they serve
(specification, section 3.2). Its routes of grade 8 seed 1 and grade 7
seeds 1 and 2 close every clock (core_clk 97.13, 86.48 and 82.56 MHz,
rx_clk 173.76, 138.33 and 144.40 MHz, `runs/reset-trees`, second run) and
CI passes on it, but the whole release targets have not been run on it,
so the release rule is not yet shown for it.

### Release 3.1 place and route

Figures are MHz from the timing reports of `runs/release-3.1`, against
release 3.0 (c201c65, `runs/release-3.0`). A seed marked stopped was still
in the first router when it was stopped and has no routed figures.

| Grade | Seed | rx_clk 3.0 | rx_clk 3.1 | tx_clk 3.0 | tx_clk 3.1 | core_clk 3.0 | core_clk 3.1 | ctrl_clk 3.0 | ctrl_clk 3.1 | 3.1 result |
|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 157.75 | 153.02 | 161.06 | 194.82 | 95.69 | 85.05 | 160.95 | 148.26 | misses core_clk |
| 8 | 2 | 162.47 | 135.48 | 151.29 | 149.68 | 84.12 | 99.76 | 163.08 | 151.61 | closed |
| 8 | 3 | 157.48 | 163.61 | 157.51 | 167.06 | 104.56 | 102.03 | 145.56 | 154.39 | closed |
| 8 | 4 | 164.34 | 162.60 | 166.69 | 183.15 | 88.21 | 90.64 | 159.77 | 157.06 | closed |
| 7 | 1 | 132.45 | 143.74 | 156.10 | 139.63 | 80.43 | 82.67 | 140.47 | 134.30 | closed |
| 7 | 2 | 119.30 | 129.17 | 155.42 | 169.32 | 87.81 | 93.16 | 130.60 | 134.72 | closed |
| 7 | 3 | 125.60 | stopped | 148.37 | stopped | 90.24 | stopped | 120.92 | stopped | stopped, 185 arcs left |
| 7 | 4 | 128.83 | stopped | 143.00 | stopped | 88.97 | stopped | 142.90 | stopped | stopped, 139,750 arcs left |

Hold is met on every routed seed (nextpnr lists no hold path below 0 ns).
The grade 8 route of seed 1 uses 54,718 TRELLIS_COMB of 83,640 (65.4%),
35,267 TRELLIS_FF (42.2%), 131 DP16KD of 208, 80 MULT18X18D of 156, 2
EHXPLLL and 47 I/O.

### Function

| Item | Status | Evidence |
|---|---|---|
| Whole data path at full width: link receiver, scanner, resolver, 4 lanes with compaction, decimal, date and timestamp casters, packer, transmitter, QSPI and registers | built | `rtl/` |
| CI (`.ci/run` in a clean clone with an empty HOME) | passed in 15.1 minutes beside the two release targets on ecfd03b; on the landing commit, with the reset trees, see the run below the table | ecfd03b |
| Device testbench, CI list (59 runs on `smoke_` and `reset_tree_` cases, the PLL B unlock scenarios `smoke_pll_b_unlock` and `smoke_pll_b_unlock_even` among them, 21 of them checks seen to fail) | 59 passed | ecfd03b; the PLL B scenarios again on 556c558 |
| Four-state run (Icarus) of the whole `smoke_values`, `smoke_reset_core` and `smoke_link_loss` scenarios and the reset tree bench, every output checked for unknowns after reset | 7 passed | CI of ecfd03b |
| Four-state runs of the rx, tx and ctrl resets in mid-traffic (`make release`) | 10 passed with the seven runs of the CI list, on grade 7 | release 3.1 grade 7 target, `runs/release-3.1` |
| Device testbench, full list (every case in `tests/cases`, bit-exact against the model) | 102 passed, 0 failed on grade 7; not run on grade 8 | `runs/release-3.1` |
| Unit benches (9, the caster benches and the lane bench at `CAST_LATENCY` 15 among them) | 9 passed | CI of ecfd03b |
| Reference model tests, with the independent integer check of the timestamp cast (64,840 values, seen to fail on two planted rounding faults) | 359 passed | CI of ecfd03b |
| Murphi models and their 4 planted faults (`make model`) | 6 passed (2 models, 4 planted faults caught) | release 3.1 grade 7 target |
| Planted faults in CI (13 runnable rows, 4 on constraints or flow, 1 equivalent, 3 in the timestamp caster) | 13 caught | CI of ecfd03b |
| Lane sharing check on the mapped netlist (`flow/lane_sharing.py`, in every synthesis run) | no register reaches two lanes unless listed; seen to fail on the netlist of release 3.0 | ecfd03b, `runs/lane-sharing` |
| Rate at 900 MB/s whenever the output fits, full-length cases | met on 37 of 37 runs at 90 MHz and 37 of 37 at 75 MHz, the timestamp cases among them | `runs/release-3.1` |
| Registers without reset listed with a reason each (`flow/noreset.py`, in CI) | 305 listed, 0 unlisted | CI of ecfd03b |

### Timing out of context

Each unit is timed alone with a target a third above its clock.

| Unit | Grade and target | Seeds 1 to 4 (MHz) | Status | Commit | Record |
|---|---|---|---|---|---|
| chunk_scanner | 7 at 167 | 207.99 to 219.15 | met | b36ca29 | `runs/ooc-scanner` |
| link_rx (with scanner) | 7 at 167 | 174.83 to 182.78 | met | b36ca29 | `runs/ooc-scanner` |
| parse lane with compaction and casters | 8 at 120, 7 at 100 | 123.30 to 126.57, 107.27 to 115.26 | met | 4776835 | `runs/ooc-lane` |
| decimal_cast, registered multipliers | 8 at 120, 7 at 100 | 129.72 to 143.39, 110.01 to 121.64 | met | d43af5f | `runs/ooc-cast-margins` |
| date_cast, registered multipliers | 8 at 120, 7 at 100 | 158.40 to 166.14, 132.19 to 138.81 | met | d43af5f | `runs/ooc-cast-margins` |
| timestamp_cast, registered multipliers | 8 at 120, 7 at 100 | 163.32 to 181.82, 151.52 to 156.54 | met | d43af5f | `runs/ooc-cast-margins` |
| packer | 8 at 120, 7 at 100 | 127.81 to 142.05, 118.86 to 122.43 | met | b36ca29 | `runs/ooc-packer` |
| link_tx with tx_fifo | 7 at 167 | 169.38 to 180.60 (core_clk 128.52 to 141.60 at 100) | met | b36ca29 | `runs/ooc-tx` |

The lane was last timed alone at 4776835, before the timestamp caster and
the registered multipliers, and link_rx, the packer and link_tx at
b36ca29. The figures come from the scripts under `runs/` run on the
commits named.

### Release checks

Both columns are release 3.1 (ecfd03b, `runs/release-3.1`).

| Check | Grade 8, 90 MHz core | Grade 7, 75 MHz core |
|---|---|---|
| every port has its ball and I/O standard | met: 47 ports, 0 violations | same pin plan |
| every clock met with hold, committed seed and one of three others | not met: seeds 2, 3 and 4 close, seed 1 misses core_clk at 85.05 MHz | met: seeds 1 and 2; seeds 3 and 4 stopped in the first router |
| crossings listed, synchronized and bounded in the routed delays | met on seed 1's route: 104 crossings, 28 rows, 0 problems | met: 104 crossings, 28 rows, 0 problems |
| 90% line coverage of the RTL by the testbench | not run | met: 98.3% of 4,027 lines over 98 runs |
| full device list, bit-exact | not run | 102 passed, 0 failed |
| rate, whole file and middle half | met on 37 of 37 runs at 90 MHz (by hand) | met on 37 of 37 runs at 75 MHz (by hand) |
| smoke test on the synthesized netlist | not run | met: `smoke_basic` bit-exact, `smoke_neg_mismatch` fails as planted, block RAM model check passed |
| four-state runs with no unknown on any output after reset | CI list on the same RTL | met: 10 runs, the rx, tx and ctrl resets in mid-traffic among them |
| external timing budgets, assumed figures marked | `doc/timing_budget.rst` | as release 2.1 |
| bitstream packs from the closed committed-seed route | not met (seed 1 not closed) | met |
| per-unit resources | 52,886 LUTs in the kept hierarchy | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers: parse lanes 108% to 109%, resolver 108% (flip-flops 117%), crg 110% (199 of 181 LUTs); timestamp casters 5,448 LUTs of their 6,000 budget |

The grade 8 target stopped after its seeds stage. Its crossing check,
unit table and rate runs were then run by hand in the same clone. The
grade 7 target ran through its coverage stage; its netlist smoke run,
unit table and rate runs were run by hand in the same clone, side by side,
so that they ended within the session, and the target was stopped.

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
     only by the burst scenarios. No scenario keeps the return link stalled
     through two core resets (review row DR-33).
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
    lanes use 108% to 109% of their release 1.0 LUTs, the resolver 108%
    and crg 110% (199 of 181 LUTs), against a limit of 110% (unit table
    of `runs/release-3.1`). The slowest lane seed out of context keeps
    2.7% over 120 MHz on grade 8 (`runs/ooc-lane`, before the timestamp
    caster), and the slowest link_rx seed passes 167 MHz by 0.29 ns
    (`runs/ooc-scanner`).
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
    every synthesis of ecfd03b, CI and both release runs among them
    (`runs/lane-sharing`, `runs/release-3.1`). The check attributes a
    cell to a lane by an attribute set in synthesis and falls back on
    names and source files for cells without it, which can name the
    wrong lane. Two broadcast entries cover every register of the schema
    store and of the packer's take state, and one packer flip-flop
    without a source line is matched by its generated name. The keep
    also covers the lane queues' delay RAM data registers, which did not
    need it (64 flip-flops on grade 8).
17. **Router stalls.** The first router stalled on grade 7 seeds 1 to 3
    and grade 8 seed 3 of the timestamp design (b45c3d5,
    `runs/release-3.0`), on grade 7 seeds 1 and 2 of the reset tree
    trial (a7ff109, `runs/reset-trees`) and on grade 7 seeds 3 and 4 of
    release 3.1. The stalled seeds rip up about half of every thousand
    arcs while the count of arcs left stays flat; grade 7 seed 3 of
    release 3.1 stopped writing progress with 185 arcs left. Both
    release 3.1 seeds were stopped by hand after 11 minutes without
    progress, so that the release checks could finish in the session,
    and count as not closed. The cause was not traced. The second
    router with timing-driven rip-up converges on overuse but kept
    ripping up timing failures for over 400 iterations without ending
    (`runs/pnr-congestion`). `make seeds` stops a seed after `PNR_WALL`
    seconds (4,500 by default) and counts it as not closed.
18. **Committed seed of grade 8 misses core_clk in release 3.1.**
    Release 3.1 (ecfd03b) closes grade 8 seeds 2, 3 and 4 (core_clk
    99.76, 102.03 and 90.64 MHz, where release 3.0 had 84.12, 104.56 and
    88.21) but misses core_clk on the committed seed 1 at 85.05 MHz
    (release 3.0: 95.69), so grade 8 does not meet the release rule with
    this commit. The worst path runs inside lane 2, from the tokenizer's
    group register at (21,30) through a LUT of the compaction's
    projection placed at (105,30), inside lane 3's region, back to the
    carry chain at (35,30) (9.67 ns of routing in 11.76 ns). No multiplier
    lies on a worst core_clk path of the release 3.1 routes: grade 7 seed
    1 ends in the packer's emit logic and grade 7 seed 2 in a decimal
    caster's sticky flag. The path family from the tokenizer through the
    column map was already the worst after 300d599 (item 1) and is
    limited by the placer's spread of a lane's logic, not by the
    multipliers. Three attempts at margin have been made (registered
    takes, 300d599; kept lane registers, 9cea624; registered multipliers
    and per-lane read registers, release 3.1). With the reset trees added
    (556c558) grade 8 seed 1 closes core_clk at 97.13 MHz, its worst path
    inside a lane's compaction (item 19); a register between the
    tokenizer and the projection lookup would shorten this path family.
19. **Reset trees not yet through a release.** Release 3.1 (ecfd03b)
    carries the core, rx and tx resets on DCCAs, which synthesis follows
    with one inverter LUT each that drives the 5,590 (core) and 3,263 (rx)
    flop resets through general routing. Carrying the active-high resets
    on the global networks made the first router rip up almost every arc
    on grade 7 seed 1 (`runs/pnr-congestion`). Register trees, with a kept
    two-stage branch of at most 1,000 flops in each unit group and no LUT
    between a branch and its flops (`flow/reset_tree.py` checks the
    netlist), first stalled grade 7 seeds 1 and 2 at the 4,500 s wall
    (a7ff109) and were taken out of release 3.1. On the release 3.1
    design (556c558) the same trees route every seed run, grade 8 seed 1
    and grade 7 seeds 1 and 2, and close them (`runs/reset-trees`, second
    run), while release 3.1 without them stalled on grade 7 seeds 3 and 4,
    so the trees' part in the first stalls is doubtful. The whole release
    targets have not been run on 556c558, so grade 8 seeds 2 to 4, grade
    7 seeds 3 and 4, the full list, coverage, rate and the unit table
    with the trees are not shown. `flow/reset_tree.py` is not yet called
    by a make target, and the PLL B scenarios watch the core reset at its
    root, because their plan counts its edges.
20. **rx_clk reach of the power-up reset.** The rx_clk miss of release 3.0
    grade 7 seed 2 (119.30 MHz) was one net: `rx_por_n` resets 183
    flip-flops in three groups (at the receiver, the CRC count near the
    top right, the eye crossing at the left), and its synchronizer was
    placed 151 tiles from the eye group (`runs/reset-trees`). 556c558
    gives each group a branch of its own; release 3.1, without it, closes
    grade 7 seed 2 at 129.17 MHz by placement alone. The seed 2 route of
    grade 7 with the branches is 144.40 MHz, but the seed's worst rx_clk
    path there was not compared with the release 3.0 net.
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
