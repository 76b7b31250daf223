# Release 3.1 on grades 8 and 7: closure margins

Release 3.1 is commit 9b01a74. It changes no function. Every caster
multiplier is a MULT18X18D with its own input and output registers
(`CAST_LATENCY` 15, `runs/ooc-cast-margins`), each lane keeps its own
read address registers through the LUT RAM mapping (`runs/lane-sharing`),
the unit table limits the slice footprint, and the core, rx, tx and rx
power-up resets leave their synchronizers through register trees
(specification, section 3.2). The release targets were run three times:
on ecfd03b, without the reset trees; on b40d17e, with them, whose
four-state runs found a fault in the transmitter; and on 9b01a74, which
fixes it. Files without a commit suffix belong to the third run.

## Third run: 9b01a74, the release

### Run

`make release GRADE=8` and `make release GRADE=7` were started side by
side at 09:04 UTC, each in its own clean clone of 9b01a74 with an empty
HOME and an empty `build/`. CI ran on the same commit beside their
synthesis and passed in 19.6 minutes. Both targets ran their seeds, timing report, bitstream, placement picture,
Murphi models, full list and four-state runs, and the grade 7 target its
crossing check and coverage as well. To end within the session, the
crossing check (grade 8), the unit tables, the netlist smoke runs and the
rate runs of both grades were started by hand in the same clones, side by
side with the targets, with `SIGNOFF_OUT` set to a folder of their own.
The grade 8 target ran its coverage stage as well; the targets were not
waited for beyond the stages listed here.

### Place and route

Figures are MHz from `timing-grade*-seed*.txt`, against release 3.0
(c201c65, `runs/release-3.0`) and, for core_clk, the second run (b40d17e,
the same design without the transmitter fix).

| Grade | Seed | rx_clk 3.0 | rx_clk 3.1 | tx_clk 3.0 | tx_clk 3.1 | core_clk 3.0 | core_clk b40d17e | core_clk 3.1 | ctrl_clk 3.0 | ctrl_clk 3.1 | Routing (s) | 3.1 result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 157.75 | 157.88 | 161.06 | 196.04 | 95.69 | 97.13 | 101.41 | 160.95 | 132.68 | 1,087 | closed |
| 8 | 2 | 162.47 | 160.08 | 151.29 | 181.42 | 84.12 | 98.58 | 86.33 | 163.08 | 132.31 | 1,229 | misses core_clk |
| 8 | 3 | 157.48 | 157.51 | 157.51 | 160.80 | 104.56 | 97.02 | 92.57 | 145.56 | 129.37 | 2,862 | closed |
| 8 | 4 | 164.34 | stopped | 166.69 | stopped | 88.21 | 94.41 | stopped | 159.77 | stopped | stopped | stopped at the wall, 249 arcs left |
| 7 | 1 | 132.45 | 144.01 | 156.10 | 174.28 | 80.43 | 81.83 | 89.90 | 140.47 | 123.64 | 1,090 | closed |
| 7 | 2 | 119.30 | 135.78 | 155.42 | 155.67 | 87.81 | 82.56 | 92.61 | 130.60 | 118.69 | 1,959 | closed |
| 7 | 3 | 125.60 | 137.65 | 148.37 | 150.13 | 90.24 | 87.04 | 76.59 | 120.92 | 140.69 | 1,548 | closed |
| 7 | 4 | 128.83 | 141.62 | 143.00 | 167.73 | 88.97 | stopped | 78.11 | 142.90 | 99.71 | 1,861 | closed |

Hold is met on every routed seed. Grade 8 meets the release rule with
seeds 1 and 3, grade 7 with all four. The route of grade 8 seed 1 uses
54,652 TRELLIS_COMB of 83,640 (65.3%), 35,308 TRELLIS_FF (42.2%), 131
DP16KD of 208, 80 MULT18X18D of 156, 2 EHXPLLL and 47 I/O. Grade 8 seed 4
stalled in the first router: after 347,000 arcs at a few seconds a
thousand, the next thousand took 880 s, and the wall stopped it with 249
arcs left (`route-grade8-seed4-stopped.txt`); it was not traced
(`runs/router-stalls` traces a stall of the second run).

The transmitter fix changed the netlist, so every placement differs from
the second run's. Grade 8 seed 2 misses core_clk at 86.33 MHz on a lane 1
path from the tokenizer's group register at (26,55) through a projection
LUT placed at (99,54) and back to the carry chain at (19,55), 9.55 ns of
routing in 11.58 ns (`timing-grade8-seed2-failed.txt`), the path family
of the first run's miss. The worst core_clk paths of the closed seeds
also stay inside one lane: the tokenizer into the compaction's staged
register (grade 8 seed 1, grade 7 seeds 3 and 4, 7.88 to 10.73 ns of
routing), the compaction's merge into its event register (grade 8 seed 3)
and a timestamp caster's zone decode (grade 7 seeds 1 and 2). No
multiplier and no reset branch lies on them.

### Release checks

| Check | Grade 8 (90 MHz core) | Grade 7 (75 MHz core) |
|---|---|---|
| seeds | 2 of 4 closed (1 and 3) | 4 of 4 closed |
| Murphi models | 6 passed | 6 passed |
| full device list, bit-exact | 102 passed, 0 failed | 102 passed, 0 failed |
| four-state runs, the rx, tx and ctrl resets in mid-traffic among them | 10 passed, 0 failed | 10 passed, 0 failed |
| crossings (seed 1 route) | 104 crossings, 28 rows, 0 problems, by hand (`crossings-grade8.txt`) | 104 crossings, 28 rows, 0 problems (`crossings-grade7.txt`) |
| line coverage | 98.3% of 4,031 RTL lines from 98 runs (`coverage-grade8.txt`) | 98.3% of 4,031 RTL lines from 98 runs (`coverage-grade7.txt`) |
| netlist smoke run (by hand) | 2 passed (`gate-smoke-grade8.txt`) | 2 passed (`gate-smoke-grade7.txt`) |
| unit table (by hand) | 52,943 LUTs, 35,453 flip-flops, 131 block RAMs, 80 multipliers; timestamp casters within budget (`units-grade8.txt`) | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers; timestamp casters 5,448 LUTs of 6,000 (`units-grade7.txt`) |
| rate (by hand) | 37 of 37 runs met at 90 MHz (`rate-grade8.txt`) | 37 of 37 runs met at 75 MHz (`rate-grade7.txt`) |

## First run: ecfd03b, without the reset trees

Commit ecfd03b holds the registered multipliers, the per-lane read
registers and the footprint rule, but not the reset trees, which had been
taken out before these runs (`runs/reset-trees`). Its files carry the
suffix `-ecfd03b`.

### Run

`make release GRADE=8` and `make release GRADE=7` were started side by
side at 02:38 UTC, each in its own clean clone of ecfd03b with an empty
HOME and an empty `build/`. The grade 8 target stopped after its seeds
stage at 03:24, because the committed seed missed core_clk. Its crossing
check, unit table, placement picture and rate runs at 90 MHz were then
run by hand in the same clone; its model, full list, coverage and netlist
smoke stages were not run. The grade 7 target ran its seeds,
timing report, bitstream, placement picture, Murphi models, full list,
four-state release runs, crossing check and coverage. To end within the
session, its netlist smoke run, unit table and rate runs at 75 MHz were
started by hand in the same clone at 04:30, side by side with its
coverage stage and with `SIGNOFF_OUT` set to a folder of their own, and
the target itself was stopped at 04:58 when it reached the netlist smoke
run that had already passed by hand.

Grade 7 seeds 3 and 4 stalled in the first router and were stopped by
hand, below the 4,500 s wall, so that the release checks could end within
the session. Seed 4 was stopped at 03:25:53 after its arcs left had stayed
near 139,750 for 4,000 arcs at 80 to 260 s a thousand; seed 3 at 03:33:40,
when it had written no progress line for 11 minutes at 185 arcs left
(`route-grade7-seed*-stopped-ecfd03b.txt`). Both count as not closed.

### Place and route

Figures are MHz from `timing-grade*-seed*-ecfd03b.txt`, against release 3.0
(c201c65, `runs/release-3.0`).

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

Hold is met on every routed seed. Grade 7 meets the release rule with
seeds 1 and 2; grade 8 does not, because seed 1 misses core_clk by 5.5%
while seeds 2 to 4 close. The route of grade 8 seed 1 uses 54,718
TRELLIS_COMB of 83,640 (65.4%), 35,267 TRELLIS_FF, 131 DP16KD and 80
MULT18X18D.

No multiplier is on a worst core_clk path. The worst path of grade 8
seed 1 stays inside lane 2 and crosses the device twice:

    clk-to-q  0.40  0.40 Source g_lane[2].u_parse_lane.u_tokenizer.group_TRELLIS_FF_Q_10.Q
    routing   3.72  4.12 Net ... (21,30) -> (105,30)
    routing   3.28  7.91 Net ...u_compact.projection_..._B0 (105,30) -> (35,30)
    routing   1.41 10.12 Net ...u_compact.projection_LUT4_Z_83_D (36,30) -> (19,28)
    setup     0.00 11.76 Source g_lane[2].u_parse_lane.u_compact.staged_TRELLIS_FF_Q_154.DI
    2.09 ns logic, 9.67 ns routing

One LUT of lane 2's projection sits at (105,30), inside lane 3's region
(lane 2 spans x 13 to 72 in this placement). The worst core_clk path of
grade 7 seed 1 is the packer's emit logic from the core stop request
(12.10 ns), and that of grade 7 seed 2 a decimal caster's sticky flag
(10.73 ns). In release 3.0 the worst core_clk path of grade 7 seed 1 ran
through a timestamp caster's multiplier 80 tiles away (12.43 ns).

Grade 7 seed 2, which missed rx_clk at 119.30 MHz in release 3.0, closes
at 129.17 MHz. Its cause (`runs/reset-trees`) is still in the design.

### Release checks, grade 7 (75 MHz core)

| Check | Result |
|---|---|
| seeds | 2 of 4 closed (1 and 2); 3 and 4 stopped in the first router |
| Murphi models | 6 passed, 0 failed |
| full device list, bit-exact | 102 passed, 0 failed |
| four-state runs, the rx, tx and ctrl resets in mid-traffic among them | 10 passed, 0 failed |
| crossings (seed 1 route) | 104 crossings, 28 table rows, 0 problems (`crossings-grade7-ecfd03b.txt`) |
| line coverage | 98.3% of 4,027 RTL lines from 98 runs (`coverage-grade7-ecfd03b.txt`) |
| netlist smoke run (by hand) | 2 passed: `smoke_basic` bit-exact, `smoke_neg_mismatch` failing as planted; block RAM model check passed |
| unit table with footprint (by hand) | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers; timestamp casters 5,448 LUTs of their 6,000 budget, 6,104 flip-flops (`units-grade7-ecfd03b.txt`) |
| rate at 75 MHz (by hand) | 37 of 37 runs met, the timestamp cases among them (`rate-grade7-ecfd03b.txt`) |

### Release checks, grade 8 (90 MHz core)

| Check | Result |
|---|---|
| seeds | 3 of 4 closed (2, 3 and 4); seed 1 misses core_clk at 85.05 MHz |
| crossings (seed 1 route) | 104 crossings, 28 table rows, 0 problems (`crossings-grade8-ecfd03b.txt`) |
| lane sharing | every register that reaches two or more lanes is a listed broadcast |
| unit table | 52,886 LUTs, 35,417 flip-flops, 131 block RAMs and 80 multipliers in the kept hierarchy; timestamp casters within budget (`units-grade8-ecfd03b.txt`) |
| rate at 90 MHz (by hand) | 37 of 37 runs met, the timestamp cases among them (`rate-grade8-ecfd03b.txt`) |
| full device list, coverage, netlist smoke run, four-state release runs, Murphi models | not run on grade 8: the target stopped at its seeds stage; the RTL is that of grade 7 except the core clock parameter |

## Second run: b40d17e, with the reset trees

Commit b40d17e is ecfd03b with the domain reset trees (specification,
section 3.2), the reset tree check in every synthesis, and the planted-fault
stage fitted to its budget. `make release GRADE=8` and `make release
GRADE=7` were started side by side at 06:34 UTC, each in its own clean
clone with an empty HOME and an empty `build/`.

Grade 8 closed all four seeds and grade 7 seeds 1, 2 and 3; grade 7 seed 4
stalled in the first router and was stopped at the 4,500 s wall
(`timing-b40d17e.txt`, `runs/router-stalls`). Both targets passed their
Murphi models (6 of 6) and the full device list (102 of 102, bit-exact),
and both failed their four-state release runs on `smoke_reset_rx`: the
bridge found a CRC error in the return stream at offset 356 at 131.999 us
(`four-state-b40d17e.txt`). The signoff stages (crossings, coverage,
netlist smoke run, unit table and rate) were not reached.

The cause was in the transmitter. Whether a frame may open is registered a
cycle ahead, and the receiver's loss of alignment after the rx reset fell
in the cycle in which a frame opened. The status word of that cycle
already carried the frame's header, but the framer took its branch for the
change to training, so the header went out and training words followed it,
which the bridge took as the frame's payload and trailer. A two-state run
of the same scenario passed, because there the loss fell in another cycle.
Commit 9b01a74 lets such a frame go out whole before the training, and the
transmitter bench now drops the receiver's and the far side's alignment in
an opening cycle; it failed on the design of b40d17e (a frame at offset
67,350 whose trailer was a training word) and passes with the fix.

| Grade | Seed | rx_clk | tx_clk | core_clk | ctrl_clk | Result |
|---|---|---|---|---|---|---|
| 8 | 1 | 173.76 | 173.58 | 97.13 | 131.42 | closed |
| 8 | 2 | 141.30 | 192.86 | 98.58 | 126.15 | closed |
| 8 | 3 | 156.32 | 196.27 | 97.02 | 138.64 | closed |
| 8 | 4 | 143.37 | 151.17 | 94.41 | 142.90 | closed |
| 7 | 1 | 145.24 | 172.29 | 81.83 | 127.62 | closed, routed in 3,153 s |
| 7 | 2 | 144.40 | 131.29 | 82.56 | 86.70 | closed |
| 7 | 3 | 138.95 | 127.02 | 87.04 | 126.84 | closed |
| 7 | 4 | stopped | stopped | stopped | stopped | stopped at the wall, about 174,000 arcs left |

The worst core_clk paths of these routes lie inside one lane: the
compaction's work register (grade 8 seed 1), the tokenizer's class
register into its walk register (grade 8 seeds 2 and 3), a timestamp
caster's zone decode (grade 8 seed 4, grade 7 seed 3), a decimal caster's
kept-nonzero flag (grade 7 seed 1) and the fetch stage's read valid into
its held words (grade 7 seed 2), each with 7.4 to 10.6 ns of routing. No
multiplier and no reset lies on them. The placement pictures of seed 1 are
`placement-grade*-seed1-b40d17e.png`.

