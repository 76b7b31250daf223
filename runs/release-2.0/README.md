# Release 2.0 on grade 7

Release 2.0 is recorded at commit 6f2cfa1.

## Run

Release 2.0 is the design of release 1.0 (commit 632149d) re-closed on the
LFE5U-85F-7 in the CABGA554 package, with core_clk at 75 MHz, the same pin
plan, the same link and control clocks and the same rates. No design file
changed for grade 7. The grade 7 runs were made from clean clones of commit
03c00be (the commit of release 1.0) with an empty HOME and an empty `build/`:

| Clone | Command | Stages |
|---|---|---|
| grade 7 | `make tools`, `make seeds GRADE=7`, `make GRADE=7 timing-report bit placement-png`, `make GRADE=7 crossings` | tool check, routes, bitstream, placement picture, crossing report |
| grade 7 units | `make GRADE=7 unit-table`, `make GRADE=7 gate-smoke` | growth against the baseline, netlist smoke run |
| grade 8 | `make seeds GRADE=8` | grade 8 routed once more |

The checks that do not depend on the speed grade were run on the same
design for release 1.0 (`runs/release-1.0`): the full device list (71
passed), coverage (97.8% of lines), the Murphi models, the four-state runs
and the rate bench, whose 75 MHz runs are the grade 7 rates (22 of 22 runs
met, 11 of them at 75 MHz). Lint and the CI list pass on 22edae5.

## Place and route

Seeds 1, 2 and 3 meet every clock with hold on grade 7, so the release rule
(the committed seed and one of three others) is met. Seed 4 misses rx_clk
by 0.3%. The figures equal those of the first grade 7 route of the same
design (`runs/pnr-grade7-632149d`): synthesis and placement are
deterministic, and the two runs agree to the last figure.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 125 | 127.02 | 134.07 | 130.62 | 124.64 |
| tx_clk | 125 | 147.19 | 137.76 | 127.71 | 149.99 |
| core_clk | 75 | 77.49 | 85.06 | 84.34 | 87.78 |
| ctrl_clk | 50 | 126.50 | 129.32 | 117.38 | 125.71 |
| hold | | met | met | met | met |

Seed 1 uses 46,231 TRELLIS_COMB (55.3%), 27,438 TRELLIS_FF (32.8%), 127
DP16KD and 32 MULT18X18D. The committed seed keeps 1.6% on rx_clk and 3.3%
on core_clk. The worst rx_clk path is the fan-out of the receiver's
registered stop decision to its counter enables, almost all routing:

    seed 1  rx_clk  u_link_rx.take_stop -> u_link_rx.crc_count CE   7.87 ns, 0.88 ns logic

`placement-seed1.png` shows seed 1, one colour a unit as in release 1.0.

## Growth

`make unit-table GRADE=7` compares the hierarchy-kept synthesis of grade 7
with the grade 8 baseline of the specification (section 13.5). Every unit
is at 100% of its baseline in LUTs, flip-flops, block RAMs and
multipliers. The resolver differs by 3 LUTs (1,578 against 1,575), because
its stop time-out is a count of core cycles (1 us), 75 at grade 7 against
90 at grade 8.

    unit                       baseline     now  ratio
    resolver                     1,575    1,578  100%
    total                       45,472   45,475  100%
    every unit within 110% of the baseline in LUTs, RAMs and multipliers

## Release checks

| Check | Result |
|---|---|
| crossings in the grade 7 routed delays | 102 crossings, 28 table rows, 0 problems on seed 1 |
| gate-level smoke on the grade 7 netlist | block RAM model check 76,025 reads without difference, netlist build 593 s, `smoke_basic` passed bit-exact (77.7 s), `smoke_neg_mismatch` failed as expected (mismatch at record 5) |
| bitstream | `ecppack` packed the grade 7 seed 1 route (2,222,111 bytes, not kept) |
| external timing budgets | `doc/timing_budget.rst` carries a grade 7 column for the receive margin (440 ps a side) and an assumed grade 7 figure for the transmit launch, equal to grade 8; QSPI and the oscillator do not depend on the grade |
| grade 8 on the same commit | `make seeds GRADE=8` from a clean clone of 03c00be: seeds 1 to 4 close with the figures of release 1.0 (rx_clk 154.87, 153.87, 128.58, 135.57; core_clk 94.80, 104.34, 99.04, 98.75 MHz) |

## Not met or not checked

The margins on grade 7 are thin, and the rate of rows that end in more
than eight empty scalar columns is below 900 MB/s at 75 MHz by the
specification's lane budget (README known issue 2).
