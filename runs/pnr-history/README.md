# Place and route history, releases 1.0 to 3.0

The per-commit place and route figures and the release checks of release
2.1, as the project README carried them until release 3.1. Each row names
its commit and the record that holds its reports. Releases are named by
commit: release 1.0 is 03c00be, release 2.0 is 6f2cfa1 (both the design of
632149d), release 2.1 is e2d6724 (the commit that meets the requirements
before timestamp columns) and release 3.0 is c201c65 (the design of
f761ec0).

## 1. Full place and route on grade 8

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

## 2. Full place and route on grade 7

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

## 3. Release checks of release 2.1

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
