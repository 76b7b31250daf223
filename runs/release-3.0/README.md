# Release 3.0 on grades 8 and 7: timestamp columns

Release 3.0 is the design of f761ec0 as run from c201c65 (third run
below), which meets the release rule and passes every check on both
grades. The first run, on b45c3d5, closed grade 8 but stalled in routing
on grade 7; the second, on f6cc703, stopped in the crossing check.

## Run

`make release GRADE=8` and `make release GRADE=7` were started side by
side at 11:31 UTC, each in its own clean clone of b45c3d5 (the design of
bd14fc2) with an empty HOME and an empty `build/`. A first start stopped
in the tools stage because `rumur` was not installed on the new machine;
it was installed with apt and both targets were started again from new
clones. The grade 8 target ran through in 187 minutes. The grade 7 target
stopped at the seeds stage after 80 minutes, because its committed seed
did not close, and ran no later stage.

## Place and route

Figures are MHz from `timing-grade*-seed*.txt`. A seed marked stopped
was still in nextpnr's first router when `PNR_WALL` (4,500 s) ended it,
so it has no routed figures; the last router lines are in
`route-grade*-seed*.txt`.

| Grade | Seed | rx_clk (125) | tx_clk (125) | core_clk (90 / 75) | ctrl_clk (50) | Result |
|---|---|---|---|---|---|---|
| 8 | 1 | 149.75 | 178.60 | 98.13 | 142.55 | closed |
| 8 | 2 | 148.10 | 187.37 | 95.89 | 123.35 | closed |
| 8 | 3 | stopped | stopped | stopped | stopped | 202,309 arcs left |
| 8 | 4 | 151.75 | 198.73 | 97.63 | 123.99 | closed |
| 7 | 1 | stopped | stopped | stopped | stopped | 80,281 arcs left |
| 7 | 2 | stopped | stopped | stopped | stopped | 18,381 arcs left |
| 7 | 3 | stopped | stopped | stopped | stopped | 252,849 arcs left |
| 7 | 4 | 134.92 | 169.92 | 79.21 | 118.91 | closed |

Grade 8 meets the release rule: seed 1 and seeds 2 and 4 close every
clock, with no hold path below 0 ns; core_clk keeps 9.0% on seed 1.
Grade 7 does not: only seed 4 closes (core_clk 5.6% over 75 MHz), and
the committed seed 1 stalled in routing. The grade 8 route of seed 1
uses 54,460 TRELLIS_COMB of 83,640 (65%), 131 DP16KD of 208 and 80
MULT18X18D of 156, against 48,575, 131 and 32 for release 2.1.

## Release checks, grade 8 (90 MHz core)

| Check | Result |
|---|---|
| seeds | 3 of 4 closed (1, 2 and 4) |
| crossings | 104 crossings, 28 table rows, 0 problems (`crossings-grade8.txt`) |
| line coverage | 98.3% of 4,024 RTL lines from 93 runs (`coverage.txt`) |
| full device list, bit-exact | 93 passed, 0 failed |
| netlist smoke run | 2 passed, 0 failed (`smoke_basic`, and `smoke_neg_mismatch` failing as planted) |
| rate at 90 MHz | 37 of 37 runs met, the five timestamp cases among them (`rate-grade8.txt`) |
| unit table | timestamp casters 5,448 LUTs and 48 multipliers for four, within budget; total 52,796 LUTs (`units-grade8.txt`) |

## Grade 7

The grade 7 checks after the seeds stage (crossings, coverage, full list,
netlist smoke run, unit table on grade 7, rate at 75 MHz) were not run in
this target. The rate of the timestamp cases at 75 MHz is in
`runs/rate-timestamps`. Grade 7 seeds 1 to 3 and grade 8 seed 3 stalled
in nextpnr's first router, as the grade 7 routes of e6b0448 did
(`runs/pnr-timestamp-integration`); the timestamp casters add about
6,000 LUTs and 48 multipliers to a device that release 2.1 filled to 58%.

## Second run, on f6cc703

`make release GRADE=8` and `make release GRADE=7` were started again side
by side at 19:05 UTC, each in a clean clone of f6cc703 (design of
f761ec0, `runs/pnr-congestion`) with an empty HOME and an empty
`build/`. The synthesized netlists equal those of f761ec0 cell for cell
(connections and parameters), and the seeds reproduced its routes:

| Grade | Seed | rx_clk (125) | tx_clk (125) | core_clk (90 / 75) | ctrl_clk (50) | Result |
|---|---|---|---|---|---|---|
| 8 | 1 | 157.75 | 161.06 | 95.69 | 160.95 | closed |
| 8 | 2 | 162.47 | 151.29 | 84.12 | 163.08 | misses core_clk |
| 8 | 3 | 157.48 | 157.51 | 104.56 | 145.56 | closed |
| 8 | 4 | 164.34 | 166.69 | 88.21 | 159.77 | misses core_clk |
| 7 | 1 | 132.45 | 156.10 | 80.43 | 140.47 | closed |
| 7 | 2 | 119.30 | 155.42 | 87.81 | 130.60 | misses rx_clk |
| 7 | 3 | 125.60 | 148.37 | 90.24 | 120.92 | closed |
| 7 | 4 | 128.83 | 143.00 | 88.97 | 142.90 | closed |

Both targets passed the seeds stage, the Murphi models (6 passed) and the
full device list (93 passed, 0 failed on each grade), and both stopped
after 70 minutes in the crossing check: "u_crg (core to rx, reset
synchronizer): no row". With the rx reset feeding a global buffer,
synthesis had named both flops of `u_crg.u_rx_rst` after the nets
downstream, so the check placed the crossing under `u_crg`. Commit
c201c65 reads the instance from the synchronizer's named `rst_n` output;
on the netlists of this run the check then reports 104 crossings, 28
rows and 0 problems on both grades. The coverage, netlist smoke, unit
table and rate stages did not run in this attempt. Both targets are run
again whole on c201c65.

## Third run, on c201c65

`make release GRADE=8` and `make release GRADE=7` were started again side
by side at 20:24 UTC, each in a clean clone of c201c65 with an empty HOME
and an empty `build/`, and both ran through as one target: grade 8 in
177 minutes and grade 7 in 176 minutes. The design is that of f761ec0; the seeds
gave the figures of the second run above, and the release rule holds on
both grades: grade 8 closes the committed seed 1 and seed 3, grade 7
closes seed 1 and seeds 3 and 4, with no hold path below 0 ns. Figures
and excerpts are in `c201c65/`.

| Check | Grade 8, 90 MHz core | Grade 7, 75 MHz core |
|---|---|---|
| seeds | 2 of 4 closed (1 and 3); seeds 2 and 4 miss core_clk at 84.12 and 88.21 MHz | 3 of 4 closed (1, 3 and 4); seed 2 misses rx_clk at 119.30 MHz |
| committed seed 1 | rx_clk 157.75, tx_clk 161.06, core_clk 95.69 (+6.3%), ctrl_clk 160.95 MHz | rx_clk 132.45, tx_clk 156.10, core_clk 80.43 (+7.2%), ctrl_clk 140.47 MHz |
| route of seed 1 | 54,473 TRELLIS_COMB of 83,640 (65.1%), 36,375 TRELLIS_FF, 131 DP16KD, 80 MULT18X18D | 54,492 TRELLIS_COMB (65.2%), 36,375 TRELLIS_FF, 131 DP16KD, 80 MULT18X18D |
| Murphi models and planted faults | 6 passed | 6 passed |
| full device list, bit-exact | 93 passed, 0 failed | 93 passed, 0 failed |
| crossings | 104 crossings, 28 table rows, 0 problems | 104 crossings, 28 table rows, 0 problems |
| line coverage | 98.3% of 4,027 RTL lines from 93 runs | 98.3% of 4,027 RTL lines from 93 runs |
| netlist smoke run | 2 passed, 0 failed (`smoke_basic`, and `smoke_neg_mismatch` failing as planted); block RAM model check passed on 76,025 reads | the same on the grade 7 netlist |
| unit table | timestamp casters 5,448 LUTs and 48 multipliers for four, within budget; total 52,823 LUTs | every existing unit within 110% of the release 1.0 baseline (crg 199 of 181 LUTs, parse lanes 108%, resolver 108%), timestamp casters within budget |
| rate | 37 of 37 runs met, the five timestamp cases among them | 37 of 37 runs met, the five timestamp cases among them |
| bitstream and placement picture of seed 1 | written (`placement-grade8-seed1.png`) | written (`placement-grade7-seed1.png`) |

The worst core_clk path of grade 7 seed 1 runs inside lane 0's timestamp
caster from its power register at (90,68) to a multiplier at (9,58) and
back to (78,59), 12.43 ns with 8.48 ns of routing (`runs/pnr-congestion`).
