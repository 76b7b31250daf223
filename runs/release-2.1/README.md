# Release 2.1 on grades 8 and 7

## Run

Release 2.1 is the design of commit b36ca29 on the LFE5U-85F in the
CABGA554 package, on speed grade 8 with core_clk at 90 MHz and on speed
grade 7 with core_clk at 75 MHz, with the pin plan, link clocks and
control clock of release 1.0. `make release GRADE=8` and `make release
GRADE=7` were started side by side at 22:27 UTC, each in its own clean
clone of b36ca29 with an empty HOME and an empty `build/`. Neither ran
through as one target, for the two reasons below, and the stages that did
not run inside them were run by hand on the same commit in further clean
clones.

* The crossing report of b36ca29 failed on both grades (144 crossings, 83
  problems). The design was not at fault. Since commit daa75de the reset
  synchronizer holds its reset active high in its last stage, so its
  active-low output is an inverter LUT, and the report took only
  synchronizer stages fed straight from a flop. It no longer found the
  joint link reset of the schema store's request crossing, its held
  request proof lacked that assumption, and every schema crossing was
  reported unsynchronized. Commit 2abd2e7 lets the report take a stage fed
  by a one-input inverter of a `cdc_reset` flop. Run on the same routes,
  it gives 104 crossings and 0 problems on each grade
  (`crossings-grade8.txt`, `crossings-grade7.txt`). `make release` stops at
  its first failed stage, so the coverage, netlist smoke, unit table and
  rate stages of its signoff step did not run inside either target.
* Grade 7 seed 4 was still routing after 58 minutes, with about 300
  overused wires and 1,956 arcs left (`route-grade7-seed4-stopped.txt`),
  and was stopped so that the grade 7 target could go on. Grade 8 seed 1
  spent about 45 minutes of its route on a congested region, at up to
  350 s for 1,000 router iterations, and then finished.

The whole targets were not run again after the checker fix, for lack of
time in the session.

| Clone | Command | Stages |
|---|---|---|
| grade 8 | `make release GRADE=8` | tools, seeds 1 to 4, timing report, bitstream, placement picture, Murphi models, full device list; crossings failed (above) |
| grade 7 | `make release GRADE=7` | the same on grade 7, seed 4 stopped; crossings failed (above) |
| grade 8 stages | `make tools`, `make model`, `tb/run.py --list full --jobs 8`, `make GRADE=8 CLOCKS=90 coverage gate-smoke unit-table rate` | grade-independent checks, the grade 8 netlist smoke run and unit table; its rate stage was stopped, because the next clone ran it |
| grade 8 rate | `make GRADE=8 CLOCKS=90 rate` | rate at 90 MHz |
| grade 7 stages | `make GRADE=7 unit-table`, `make GRADE=7 CLOCKS=75 rate`, `make GRADE=7 gate-smoke` | growth against the baseline, rate at 75 MHz, grade 7 netlist smoke run |
| crossings | `flow/crossings.py` of 2abd2e7 on the netlist and seed 1 log of each release clone | crossing report |

## Place and route

Figures are MHz for seeds 1 to 4 (`timing-grade8-seed*.txt`,
`timing-grade7-seed*.txt`). Hold is met on every closed seed (nextpnr
lists no hold path below 0 ns).

| Grade | rx_clk (125) | tx_clk (125) | core_clk (90 / 75) | ctrl_clk (50) | Seeds closed |
|---|---|---|---|---|---|
| 8 | 161.47, 168.72, 151.88, 149.28 | 170.10, 176.06, 176.46, 172.77 | 99.58, 100.92, 99.16, 99.31 | 157.83, 156.35, 162.50, 156.76 | 1 to 4 |
| 7 | 137.48, 134.35, 130.43, stopped | 151.47, 169.55, 153.96, stopped | 88.38, 86.00, 85.94, stopped | 132.59, 118.02, 123.02, stopped | 1, 2 and 3 |

Both grades meet the release rule: the committed seed 1 and at least one
of seeds 2 to 4 close every clock with hold. On grade 7 seed 1 rx_clk keeps
10.0%, tx_clk 21.2% and core_clk 17.8%, where release 2.0 kept 1.6%, 17.8%
and 3.3%. The grade 8 route of seed 1 uses 48,480 TRELLIS_COMB (58.0%),
28,134 TRELLIS_FF, 131 DP16KD and 32 MULT18X18D.

    tx_clk              125.00      151.47        +21.2%   met   ok     (grade 7, seed 1)
    rx_clk              125.00      137.48        +10.0%   met   ok
    core_clk            75.00       88.38         +17.8%   met   ok

The worst paths that limited the grade 7 margins of release 2.0 were
taken off in this release: the receiver's stop decision is registered per
decision group (96ef184), the abort and lost counters decode a registered
copy of the packer's write (7e7b36e), the packer registers its stop
request (0b4e09a), the transmitter's rewind decision has its own copy of
the resend edge (cb48ddc), and each reset tree starts at a flip-flop
(daa75de). The full routes of 4b61cab (`runs/pnr-4b61cab`) found the
resend edge as the worst tx_clk path on every seed.

## Release checks

| Check | Grade 8, 90 MHz core | Grade 7, 75 MHz core |
|---|---|---|
| every port has its ball and I/O standard | met: 47 ports, 0 violations (pin plan check of the synthesis stage) | same pin plan |
| every clock met with hold, committed seed and one of three others | met: seeds 1 to 4 | met: seeds 1 to 3, seed 4 stopped while routing |
| crossings listed, synchronized and bounded in the routed delays | met with the report of 2abd2e7: 104 crossings, 28 rows, 0 problems; the report of b36ca29 failed (above) | the same |
| 90% line coverage of the RTL by the testbench | met: 98.0% of 3,728 lines over 81 runs | same RTL |
| full device list, bit-exact | 81 passed, 0 failed (in the target and in the stage clone) | 81 passed, 0 failed (in the target) |
| Murphi models and planted faults | 6 passed | 6 passed |
| rate, whole file and middle half | met on 32 of 32 runs at 90 MHz (`rate-90mhz.txt`) | met on 31 of 32 runs at 75 MHz, `empty_lines` a listed miss at 891.9 MB/s (review row DR-28) (`rate-75mhz.txt`) |
| smoke test on the synthesized netlist | met on the grade 8 netlist: `smoke_basic` bit-exact, `smoke_neg_mismatch` fails as planted, block RAM model check passed | met on the grade 7 netlist: `smoke_basic` bit-exact, `smoke_neg_mismatch` fails as planted, block RAM model check passed |
| four-state run with no unknown on any output after reset | met in CI on 2edcd79 (design of b36ca29), whole `smoke_values` scenario | same RTL |
| bitstream packs from the closed committed-seed route | met | met |
| per-unit resources | 47,892 LUTs, 131 block RAMs and 32 multipliers in the kept hierarchy (`units-grade8.txt`) | every unit within 110% of the release 1.0 baseline: parse lanes 109%, resolver 109%, crg 110% (199 of 181 LUTs), others 100% to 106% (`units-grade7.txt`) |

## Rate

Every rate run is a full-length Verilator run of `csv_top` with word-level
link models, bit-exact against the reference model. Each release ran its
own core clock (`CLOCKS=90` or `CLOCKS=75`). At 75 MHz every case with
output no larger than its input reaches the inbound payload rate, 959.6
to 959.7 MB/s over the whole file and the middle half, with the
exceptions below, and the expansion case returns 960.0 MB/s with its
input held back.

* `pairs16` (16 pairs of scalar and short text columns) reaches
  938.9 MB/s in the middle half; its output is 0.994 of its input and the
  packer runs at its budget of 12.25 bytes a cycle.
* `empty_lines` (review row DR-28, a slot without projected columns, one
  100-byte row and 13 empty lines repeated) reaches 891.9 MB/s in the
  middle half and is listed in the bench's expected misses.
* The bridge runs with a 1 us and a 10 us turnaround and with the link
  clock 100 ppm fast or slow against the oscillator keep the rates of
  `equal`, `expansion` and `empty32`, with at most 1,247 words
  unacknowledged. `equal.turn25us`, whose turnaround exceeds what the
  transmit FIFO covers, holds the sender back for 31% of the span and
  loses nothing (2,010 words unacknowledged at most).

At 90 MHz all 32 runs meet the target. Every case with a projected column,
`empty_lines` and `no_projected` among them, reaches 959.5 to 960.0 MB/s
over the whole file and the middle half, and the bridge runs and
`equal.turn25us` behave as at 75 MHz (`rate-90mhz.txt`).

The rate runs on b36ca29 are the first through the device of the shapes
that the release 1.0 design missed: `empty16` and `empty32` ran at 887.0
and 882.6 MB/s in the middle half at 75 MHz and `no_projected` at 713.0
and 594.2 MB/s at 90 and 75 MHz on commit 7e7b36e
(`runs/rate-shapes-7e7b36e`).

## Failed or not run

* `make release` did not run through on either grade (crossings report of
  b36ca29, above), and the whole targets were not run again after the fix.
* Grade 7 seed 4 was stopped before its route finished, so it has no
  figures.
* Coverage and the grade-independent checks ran once, in the grade 8
  stage clone and in the targets, for both grades.
