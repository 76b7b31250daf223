# Release 1.0 on grade 8

Release 1.0 is recorded at commit 03c00be.

## Run

The release runs were made from clean clones of the repository with an
empty HOME and an empty `build/`. The design files (`rtl/`, `sim/prim/`
apart from the block RAM model, `constraints/`, `flow/synth.tcl`) are
those of commit 632149d in every clone, and synthesis gave the same netlist
in each (the grade 8 JSON of the release clone and of the earlier route of
632149d compare equal).

| Clone | Commit | Command | Stages |
|---|---|---|---|
| release | 22dc17d | `make release` | tool check, `make seeds GRADE=8`, timing report, full device list, crossings, coverage; stopped at gate-smoke (below) |
| release | 22dc17d | `make GRADE=8 bit placement-png`, `make model` | bitstream, placement picture, Murphi models |
| units | 22dc17d | `make GRADE=8 unit-table` | per-unit table |
| rate | 4381b33 | `make rate` | 11 cases at 90 and 75 MHz |
| gate | f058d55 | `make GRADE=8 gate-smoke` | netlist smoke run |

The release target of 22dc17d did not yet call `bit`, `placement-png` and
`model`, so they were run by hand in the same clone after the routes; the
target does so from 4381b33 on. The gate-level build of 22dc17d stopped
with PINNOTFOUND, because the block RAM model lacked the pin select
parameters that the netlist's instantiated DP16KD carry. Commit f058d55
adds them to the model, which is the only file that differs, and the
gate-level run was repeated there. `make release` stops at the first failed
stage, so its unit table and rate stages were run in their own clones.

## Place and route

Every seed meets every clock with hold, so the release rule (the committed
seed and one of three others) is met.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 125 | 154.87 | 153.87 | 128.58 | 135.57 |
| tx_clk | 125 | 157.80 | 157.21 | 168.66 | 161.97 |
| core_clk | 90 | 94.80 | 104.34 | 99.04 | 98.75 |
| ctrl_clk | 50 | 135.46 | 156.20 | 149.84 | 133.96 |
| hold | | met | met | met | met |

Seed 1 uses 46,298 TRELLIS_COMB (55.4%), 27,438 TRELLIS_FF (32.8%), 127
DP16KD (61.1%), 32 MULT18X18D, 2 EHXPLLL and 47 I/O. The worst core_clk
path of seed 1 runs from the clock and reset generator's core stop request
into the packer's row assembly:

    u_crg.core_stop_request (111,40) -> u_packer ... -> u_packer.done_new   10.55 ns, 2.19 ns logic

`placement-seed1.png` shows the placement of seed 1, one colour a unit
(receiver red, lanes blue, resolver purple, packer green, transmitter
orange, control grey). The specification's floorplan section gives each
unit's place.

## Release checks

| Check | Result |
|---|---|
| tools present and starting | yosys with read_slang, nextpnr-ecp5, ecppack, verilator, iverilog, vvp, z3, rumur |
| full device list, bit-exact | 71 passed, 0 failed |
| crossings | 102 crossings, 28 table rows, 0 problems, bounded in the routed delays of seed 1 |
| coverage | 97.8% of 3,425 RTL lines from 71 runs (90% required); lowest `csv_top.sv` 89.6%, `link_tx.sv` 91.2%, `link_rx.sv` 94.6% |
| gate-level smoke | block RAM model against yosys's mapping: 76,025 reads, no difference; netlist build 577 s; `smoke_basic` passed bit-exact (85.9 s), `smoke_neg_mismatch` failed as expected (mismatch at record 5); whole target 15 min 56 s |
| Murphi models | 5 passed, 0 failed (two models and three planted faults) |
| bitstream | `ecppack` packed seed 1 (2,222,111 bytes, not kept) |
| rate | 22 of 22 runs met the target, wall 2,781 s |

Excerpt of the crossing report:

    <async> to core_clk          3.78  reset_n$tr_io.O -> core_por_n_TRELLIS_FF_Q.LSR
    core_clk to ctrl_clk         5.33  ... -> u_schema_store.c...
    ctrl_clk to core_clk         5.08  u_schema_store.request_address -> u_schema_store.slot_header[2] CE
    rx_clk to core_clk           1.41  u_crc_errors.held -> u_crc_errors.dst_value
    crossings: 102 crossings, 28 table rows, 0 problems

## Rate

Every input-bound case reaches the inbound payload rate, 959.7 MB/s, over
the whole file and over its middle half at both clocks, and the expansion
case returns 960.0 MB/s with the input held back by L for 90.8% of the
run. Every run is bit-exact.

| Case | Out/in | 90 MHz whole / middle | 75 MHz whole / middle | Output MB/s |
|---|---|---|---|---|
| equal | 1.000 | 959.7 / 959.7 | 959.7 / 959.7 | 958.5 |
| scalar1 | 0.801 | 959.7 / 959.7 | 959.7 / 959.7 | 767.1 |
| scalar1_close | 0.981 | 959.7 / 959.7 | 959.7 / 959.7 | 939.5 |
| scalar2 | 0.801 | 959.7 / 959.7 | 959.7 / 959.7 | 767.0 |
| scalar2_close | 0.980 | 959.7 / 959.7 | 959.7 / 959.7 | 939.3 |
| scalar3 | 0.801 | 959.7 / 959.7 | 959.7 / 959.7 | 767.0 |
| scalar3_close | 0.980 | 959.7 / 959.7 | 959.7 / 959.7 | 939.4 |
| short_text | 0.894 | 959.7 / 959.7 | 959.7 / 959.7 | 856.1 |
| wide256 | 0.078 | 959.7 / 959.7 | 959.7 / 959.7 | 74.7 |
| alternating | 0.669 | 959.7 / 959.7 | 959.7 / 959.7 | 640.9 |
| expansion | 12.000 | 88.2 / 80.0 (input) | 88.2 / 80.0 (input) | 960.0 |

## Not met or not checked

The rate of rows that end in eight or more empty scalar columns at 75 MHz
and of slots without a projected column are below 900 MB/s by the
specification's budgets; no rate case holds them (README known issues 2
and 3). Grade 7 was not part of this release.
