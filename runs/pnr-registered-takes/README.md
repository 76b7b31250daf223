# Registered takes between the resolver, the packer and the lanes

## Cause

On release 2.1 (commit e2d6724, `runs/release-2.1`) the worst core_clk
paths of the closed seeds ran between units that the placer spreads
apart, each with 8 to 10.5 ns of routing:

* the resolver's take of a descriptor, from the descriptor FIFO's read
  pointer through `commit_take` (which also needs the lanes' `cmd_ready`,
  the order room and the file state) into the enables of the command,
  order and abort registers (grade 8 seed 2, 86.30 MHz, 9.39 ns of
  routing);
* the packer's `finish` and state into `order_ready`, and on through the
  resolver's head load into the `head_reason` enable (grade 7 seed 1,
  10.55 ns of routing);
* the queue state of lane 3 through the packer's `take_word` into the pop
  of lane 0 and its reservation adder (grade 8 seed 1, 7.97 ns of
  routing). Only the pop request of `current.lane` is ever high, but the
  timer sees every lane's `queue_valid` reach every lane's pop.

## Fix

Each take is now registered or decoded where it is caused:

| Interface | Change | Cost |
|---|---|---|
| descriptor take | a `DESC_COMMIT` is decided in one cycle and carried out from the registered `commit_take` in the next; the stage is refilled in that cycle | a commit takes two cycles, 3 cycles a chunk against 1,365 (75 MHz) |
| order pop | `order_ready` is a register; the packer ignores the head in the cycle of its pop; an `ABORT` is written and popped from `A_IDLE` | one cycle an order entry, about 6 packer cycles a chunk instead of 5; `ABORT` still every two cycles |
| lane pop | the packer's request to lane l is `take_ready && current.lane == l` from its own flops; the lane qualifies it with its `queue_valid`, moves its view address at once and its count and reservation a cycle later from `popped` | none in rate; the reservation reads one word high for a cycle |
| packer run flag | `active` loads `rst_n` | none |

The last row is a second cause found on the way: synthesis had merged
the packer's `active` flop with `core_ready_core` and the four lanes'
`accepting` into one flop, so `order_ready` and the beat logic started
from a flop placed away from the packer (grade 7 seed 2 of release 2.1,
3.93 ns in its first net).

The commits are 132eab7 (lane pop and order pop), 68997eb (commit take),
fc003f0 (`ABORT` from the head), 300d599 (flopped lane view, packer run
flag) and the documents after them. The RTL of the routes below is that
of 300d599.

## Place and route

Both grades were routed with `make seeds` (seeds 1 to 4 side by side) on
fc003f0 and on 300d599. Figures are MHz for rx_clk, tx_clk, core_clk and
ctrl_clk. Every closed seed meets hold (nextpnr lists no hold path below
0 ns). "Stalled" is a seed whose router was still far from a legal route
when it was stopped.

| Grade | Seed | e2d6724 (release 2.1) | fc003f0 | 300d599 |
|---|---|---|---|---|
| 8 | 1 | 142.78, 180.73, 96.64, 146.76 | stalled (112,210 arcs left after 1,329 s of routing) | 144.15, 171.97, 98.44, 150.01 |
| 8 | 2 | 162.36, 175.93, 86.30 fails, 134.66 | 167.39, 193.99, 85.44 fails, 133.30 | 152.79, 189.25, 103.04, 146.86 (router 3,131 s) |
| 8 | 3 | 156.47, 195.69, 99.70, 133.35 | 147.45, 198.85, 108.05, 137.76 | 152.95, 169.98, 93.76, 152.35 |
| 8 | 4 | 163.16, 196.70, 100.22, 141.88 | 160.54, 190.22, 93.28, 141.86 | 136.13, 177.84, 105.57, 150.69 |
| 7 | 1 | 142.29, 153.73, 81.61, 133.08 | 129.37, 151.26, 88.45, 124.49 | 142.67, 135.85, 91.08, 91.58 |
| 7 | 2 | 136.82, 167.73, 91.32, 110.72 | 146.54, 163.85, 79.05, 131.42 | stalled (163,564 arcs left after 1,091 s), stopped to free a core |
| 7 | 3 | 136.72, 167.93, 91.06, 122.59 | 132.42, 139.24, 84.08, 117.14 | 144.99, 136.87, 90.44, 133.32 |
| 7 | 4 | 130.87, 145.29, 87.77, 131.11 | 128.80, 161.39, 80.83, 129.67 | stalled (89,027 arcs left after 4,592 s of routing), stopped |

On 300d599 the committed seed 1 closes every clock on both grades, with
9.4% on core_clk at 90 MHz on grade 8 (7.4% on release 2.1) and 21.4% at
75 MHz on grade 7 (8.8%). All four seeds of grade 8 close, seed 2 among
them at 103.04 MHz where release 2.1 missed at 86.30 MHz on the
descriptor take, and seed 3 of grade 7 closes as well, so both grades
meet the release rule. The seeds vary by more than the change: fc003f0
closed all four seeds of grade 7 with lower core_clk figures than release
2.1 on three of them, and on 300d599 the router needed 3,131 s for grade
8 seed 2 and did not converge on grade 7 seeds 2 and 4, where release 2.1
routed every seed in 487 to 1,092 s.
On grade 7 the two stalled seeds had the lowest core_clk estimates after
placement (72.25 and 67.67 MHz against 74.90 and 76.61 MHz). On grade 8
the four estimates lay within 3% of each other.

No worst core_clk path of the closed routes of fc003f0 and 300d599 runs
through the descriptor take, the order pop or a lane pop. The worst path
of grade 8 seed 1 on 300d599 lies inside lane 1, from the tokenizer's
group through the compaction's column map to its staged word:

    clk-to-q  0.40  g_lane[1].u_parse_lane.u_tokenizer.group_TRELLIS_FF_Q_71
    routing   2.02  g_lane[1].u_parse_lane.group[57]
    routing   2.32  g_lane[1].u_parse_lane.u_compact.projection_LUT4_Z_D[2]
    setup           g_lane[1].u_parse_lane.u_compact.staged_TRELLIS_FF_Q_157
    10.16 ns, 8.14 ns of routing, 9 LUTs

Grade 8 seed 3 has the same path in lane 2 and seed 4 a path from lane
2's compaction into its decimal caster's `in_valid`. Grade 8 seed 2 runs
from the resolver's window state through the grant pick into the grant
FIFO's write data (9.71 ns). Grade 7 seed 1 runs
from `write_column` of lane 3's compaction into the column map of lane 2
(3.06 ns in one net): synthesis shares that register among the four
lanes, whose column maps it addresses. Grade 7 seed 3 runs through the
row-stream monitor of `csv_top` (`record_left_next`). On fc003f0 the
grade 8 seed 4 path ran from a lane's view adder into the packer's input
stage (10.72 ns), which 300d599 removes by reading the view at a
flopped address, and the grade 7 seeds 1 and 2 paths lay inside lane 2's
decimal caster (`s3` to `s4_sticky`).

The grade 8 route of seed 1 uses 48,514 TRELLIS_COMB (58.0%), 28,795
TRELLIS_FF, 131 DP16KD and 32 MULT18X18D.

## Floorplan tried

Commit e460693 added `flow/floorplan.py`, which gives each lane a quarter
of the device, and an `FPGA_FLOORPLAN` hook in `flow/fpga.mk`. It was run
on 300d599:

| Grade | Seed | Without regions | With lane regions |
|---|---|---|---|
| 8 | 1 | 144.15, 171.97, 98.44, 150.01 | 149.84, 180.47, 97.25, 165.92 (router 516 s) |
| 7 | 1 | 142.67, 135.85, 91.08, 91.58 | no result: still legalising the constrained cells after 20 minutes |

The lanes kept within 46 by 37 tiles, but the worst path ran from the
shared `write_column` in lane 3 into lane 2's column map, 3.81 ns in one
net across two quarters. The hook and the script were taken out again
(the commit after e460693), and the specification (section 5.4) records
the attempt.

## Other checks on 300d599

* `make lint`: 0 findings. `make flow-check`: 0 violations, the noreset
  table complete.
* `python3 tests/unit/run.py`: all 8 benches pass, the lane bench with
  129,927 checks and the packer bench with 627,032.
* `python3 tb/run.py --jobs 2`: 46 of 46 passed. `python3 tb/run.py
  --icarus`: `smoke_values` passed. The 38 runs of the full list that are
  not in the CI list (`tb/run.py --list full --only ...`): 38 passed.
* `python3 tests/mutation/run.py`: 10 of 10 runnable rows caught.
* `make unit-table GRADE=7`: every unit within 110% of the baseline.
  Parse lanes 5,934 to 5,947 LUTs (109.5%, release 2.1 had 5,937 to
  5,950), resolver 1,715 (108.9%, was 1,709), packer 3,661 (103.2%, was
  3,657) (`units-grade7.txt`).
* `make crossings` on seed 1 of both grades: 104 crossings, 28 table
  rows, 0 problems (`crossings-grade8.txt`, `crossings-grade7.txt`).
* Rate, full-length Verilator runs of `equal`, `scalar1`, `empty_lines`,
  `pairs16`, `ones32`, `no_projected` and `expansion` at 90 and 75 MHz
  (`python3 tb/rate/run.py --only ... --clock 90 --clock 75`, `rate.txt`):
  14 of 14 meet the target, with the input figures of release 2.1
  within 0.2 MB/s except `pairs16` at 75 MHz, which reads 939.6 MB/s over the
  file and 937.8 MB/s in the middle half against 940.3 and 938.9 MB/s.
  That case runs the packer at its budget, and each chunk now costs it a
  cycle more.

The packer bench changed twice. Its check for a pop while a lane is
empty no longer applies, because the request is not qualified by
`queue_valid`. The bench now shows a lane's next word while `queue_valid`
is low, and a packer copy whose `take_word` ignores `queue_valid` fails
with 64,370 errors. The bench also restarts the transmit drain phase at
each group: the first timed window of `rate_0` had run in a stalled drain
phase left over from the stop group and took 2,621 cycles against 1,601
claimed, which a change of the packer's cycle count had exposed.

## Not run or open

* Grade 7 seeds 2 and 4 of 300d599 have no routed figures. Seed 2 was
  stopped after 1,091 s of routing with 163,564 arcs left, before grade
  8 seed 2 showed that such a route can still converge. Seed 4 was
  stopped after 4,592 s with 89,027 arcs left, more than the 87,906 it
  had left after 2,488 s. Stalls of the
  router were seen before (`runs/pnr-late-pop`); whether the change makes
  them more likely was not checked.
* Coverage and the netlist smoke run were not run.
* The shared lane registers (`write_column` in the compaction, `accepting`
  in the fetch stage, which also feeds the resolver's commit decision)
  are outside the files of this change and remain.
