# Release 3.1 on grades 8 and 7: closure margins

Release 3.1 is commit ecfd03b. It changes no function. Every caster
multiplier is a MULT18X18D with its own input and output registers
(`CAST_LATENCY` 15, `runs/ooc-cast-margins`), each lane keeps its own
read address registers through the LUT RAM mapping (`runs/lane-sharing`),
and the unit table limits the slice footprint. The reset trees were taken
out before these runs (`runs/reset-trees`).

## Run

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
(`route-grade7-seed*-stopped.txt`). Both count as not closed.

## Place and route

Figures are MHz from `timing-grade*-seed*.txt`, against release 3.0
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

## Release checks, grade 7 (75 MHz core)

| Check | Result |
|---|---|
| seeds | 2 of 4 closed (1 and 2); 3 and 4 stopped in the first router |
| Murphi models | 6 passed, 0 failed |
| full device list, bit-exact | 102 passed, 0 failed |
| four-state runs, the rx, tx and ctrl resets in mid-traffic among them | 10 passed, 0 failed |
| crossings (seed 1 route) | 104 crossings, 28 table rows, 0 problems (`crossings-grade7.txt`) |
| line coverage | 98.3% of 4,027 RTL lines from 98 runs (`coverage-grade7.txt`) |
| netlist smoke run (by hand) | 2 passed: `smoke_basic` bit-exact, `smoke_neg_mismatch` failing as planted; block RAM model check passed |
| unit table with footprint (by hand) | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers; timestamp casters 5,448 LUTs of their 6,000 budget, 6,104 flip-flops (`units-grade7.txt`) |
| rate at 75 MHz (by hand) | 37 of 37 runs met, the timestamp cases among them (`rate-grade7.txt`) |

## Release checks, grade 8 (90 MHz core)

| Check | Result |
|---|---|
| seeds | 3 of 4 closed (2, 3 and 4); seed 1 misses core_clk at 85.05 MHz |
| crossings (seed 1 route) | 104 crossings, 28 table rows, 0 problems (`crossings-grade8.txt`) |
| lane sharing | every register that reaches two or more lanes is a listed broadcast |
| unit table | 52,886 LUTs, 35,417 flip-flops, 131 block RAMs and 80 multipliers in the kept hierarchy; timestamp casters within budget (`units-grade8.txt`) |
| rate at 90 MHz (by hand) | 37 of 37 runs met, the timestamp cases among them (`rate-grade8.txt`) |
| full device list, coverage, netlist smoke run, four-state release runs, Murphi models | not run on grade 8: the target stopped at its seeds stage; the RTL is that of grade 7 except the core clock parameter |

## After the release runs

The reset trees, taken out before these runs, were put back on this
design in 556c558, whose routes of grade 8 seed 1 and grade 7 seeds 1 and
2 close every clock (`runs/reset-trees`, second run). The whole release
targets have not been run on it.
