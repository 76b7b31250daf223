# Release 2.1 on grades 8 and 7

## Run

Release 2.1 is the design of commit e2d6724 on the LFE5U-85F in the
CABGA554 package, on speed grade 8 with core_clk at 90 MHz and on speed
grade 7 with core_clk at 75 MHz, with the pin plan, link clocks and
control clock of release 1.0. `make release GRADE=8` and `make release
GRADE=7` were started side by side at 02:00 UTC, each in its own clean
clone of e2d6724 with an empty HOME and an empty `build/`, and each ran
through as one target: tools, seeds 1 to 4, timing report, bitstream,
placement picture, Murphi models, full device list, and the signoff step
(crossings, coverage, netlist smoke run, unit table and rate at the
grade's core clock). The grade 8 target took 114 minutes and the grade 7
target 119 minutes.

The design of e2d6724 is that of the earlier release runs on b36ca29
(`runs/release-2.1-b36ca29`) with two changes in the parse lane: two row
ends of a slot without projected columns share a lane cycle (review row
DR-28), and the cast delay line's write word and address are registered
(review row DR-43, `runs/ooc-lane`, section 7). Every other unit's RTL is
that of b36ca29. Those runs stopped at the crossing report, whose fix
(2abd2e7) is in e2d6724.

## Place and route

Figures are MHz for seeds 1 to 4 (`timing-grade8-seed*.txt`,
`timing-grade7-seed*.txt`). Hold is met on every closed seed (nextpnr
lists no hold path below 0 ns).

| Grade | rx_clk (125) | tx_clk (125) | core_clk (90 / 75) | ctrl_clk (50) | Seeds closed |
|---|---|---|---|---|---|
| 8 | 142.78, 162.36, 156.47, 163.16 | 180.73, 175.93, 195.69, 196.70 | 96.64, 86.30, 99.70, 100.22 | 146.76, 134.66, 133.35, 141.88 | 1, 3 and 4 |
| 7 | 142.29, 136.82, 136.72, 130.87 | 153.73, 167.73, 167.93, 145.29 | 81.61, 91.32, 91.06, 87.77 | 133.08, 110.72, 122.59, 131.11 | 1 to 4 |

Both grades meet the release rule: the committed seed 1 and at least one
of seeds 2 to 4 close every clock with hold. Grade 8 seed 2 misses
core_clk at 86.30 MHz (`route-grade8-seed2-failed.txt`), so the seeds
stage reported 3 of 4 and the target went on. Its worst path runs from the
read enable of the descriptor FIFO through the resolver's take of a commit
and its abort and order entries into a clock enable of the resolver, ten
LUTs with 9.39 ns of 11.59 ns in routing across the device:

    clk-to-q  0.40  0.40 Source u_desc_fifo.rd_en_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_CE.Q
    routing   1.93  3.78 Net u_resolver.abort_new_LUT4_Z_11_C_LUT4_Z_C[3] (96,75) -> (63,62)
    routing   1.29  8.64 Net u_resolver.order_new[37] (85,71) -> (61,71)
    setup     0.00 11.59 (resolver clock enable)

The resolver is unchanged since b36ca29, whose seed 2 closed core_clk at
100.92 MHz, so the miss comes from the new placement of a long path and not
from new logic.

On seed 1 grade 8 keeps 14.2% on rx_clk, 44.6% on tx_clk and 7.4% on
core_clk, and grade 7 keeps 13.8%, 23.0% and 8.8%. The seed 1 core_clk
margins are below those of b36ca29 (10.6% and 17.8%). The grade 8 path
runs from the queue state of lane 3 through the packer's `take_word` into
lane 0's pop and its reservation counter, 10.35 ns with 7.97 ns of routing.
The grade 7 path runs from the packer's `finish` into the resolver's
`head_reason` enable, 12.25 ns with 10.55 ns of routing. Both are paths
between units that the placement spreads apart.

    core_clk            90.00       96.64         +7.4%    met   ok     (grade 8, seed 1)
    core_clk            75.00       81.61         +8.8%    met   ok     (grade 7, seed 1)
    rx_clk              125.00      142.29        +13.8%   met   ok
    tx_clk              125.00      153.73        +23.0%   met   ok

The grade 8 route of seed 1 uses 48,575 TRELLIS_COMB (58%), 28,790
TRELLIS_FF (34%), 131 DP16KD of 208, 32 MULT18X18D of 156, 2 EHXPLLL and 47
I/O. No seed of either grade stalled in congestion this time.

## Release checks

| Check | Grade 8, 90 MHz core | Grade 7, 75 MHz core |
|---|---|---|
| every port has its ball and I/O standard | met: 47 ports, 0 violations (pin plan check of the synthesis stage) | same pin plan |
| every clock met with hold, committed seed and one of three others | met: seeds 1, 3 and 4 | met: seeds 1 to 4 |
| crossings listed, synchronized and bounded in the routed delays | met: 104 crossings, 28 rows, 0 problems (`crossings-grade8.txt`) | met: 104 crossings, 28 rows, 0 problems (`crossings-grade7.txt`) |
| 90% line coverage of the RTL by the testbench | met: 98.0% of 3,740 lines over 83 runs (`coverage.txt`) | met: 98.0% of 3,740 lines over 83 runs |
| full device list, bit-exact | 83 passed, 0 failed | 83 passed, 0 failed |
| Murphi models and planted faults | 6 passed | 6 passed |
| rate, whole file and middle half | met on 32 of 32 runs at 90 MHz (`rate-90mhz.txt`) | met on 32 of 32 runs at 75 MHz, `empty_lines` at 959.6 MB/s (`rate-75mhz.txt`) |
| smoke test on the synthesized netlist | met on the grade 8 netlist: `smoke_basic` bit-exact, `smoke_neg_mismatch` fails as planted, block RAM model check passed on 76,025 reads | met on the grade 7 netlist, the same three checks |
| bitstream packs from the closed committed-seed route | met | met |
| per-unit resources | 47,964 LUTs, 131 block RAMs and 32 multipliers in the kept hierarchy (`units-grade8.txt`) | every unit within 110% of the release 1.0 baseline: parse lanes 109.4% to 109.5%, resolver 108.5%, crg 109.9% (199 of 181 LUTs), others 100% to 106% (`units-grade7.txt`) |

The four-state run is not part of the release target. It passed in the CI
run of e2d6724 (whole `smoke_values` scenario).

## Rate

Every rate run is a full-length Verilator run of `csv_top` with word-level
link models, bit-exact against the reference model. Each target ran its own
core clock (`CLOCKS=90` or `CLOCKS=75`), and all 32 runs of each met the
target. At 75 MHz every case with output no larger than its input reaches
the inbound payload rate, 959.5 to 959.8 MB/s over the whole file and the
middle half, except `pairs16`, and the expansion case returns 960.0 MB/s
with its input held back.

* `empty_lines` (review row DR-28, a slot without projected columns, one
  100-byte row and 13 empty lines repeated) reaches 959.6 MB/s over the
  whole file and the middle half at 75 MHz, where the design of b36ca29
  gave 891.9 MB/s in the middle half and the bench listed it as a miss.
* `pairs16` (16 pairs of scalar and short text columns) reaches
  940.3 MB/s over the file and 938.9 MB/s in the middle half at 75 MHz;
  its output is 0.994 of its input and the packer runs at its budget of
  12.25 bytes a cycle.
* The bridge runs with a 1 us and a 10 us turnaround and with the link
  clock 100 ppm fast or slow against the oscillator keep the rates of
  `equal`, `expansion` and `empty32`, with at most 1,247 words
  unacknowledged. `equal.turn25us`, whose turnaround exceeds what the
  transmit FIFO covers, holds the sender back for 31.0% of the span at
  75 MHz and 30.3% at 90 MHz and loses nothing.

At 90 MHz every case with a projected column, `empty_lines` and
`no_projected` among them, reaches 959.5 to 960.0 MB/s over the whole file
and the middle half (`rate-90mhz.txt`).

## Failed or not run

* Release runs of both grades on commit fde04e9 (the design of b36ca29
  with the fixed crossing report) were started at 00:46 UTC and stopped at
  02:00, the grade 8 run while seed 1 was still routing and the grade 7 run
  in its full device list after four closed seeds, because the lane change
  above was to be released instead. They have no record.

* Grade 8 seed 2 misses core_clk (above). It is reported as failed by the
  seeds stage, which the release rule allows.
* Hold is read from nextpnr's list of violating paths, which is empty on
  every closed seed, so no positive hold figure is given.
