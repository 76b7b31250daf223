# Out-of-context timing of the casters

## 1. Runs

The decimal caster (`decimal_cast`) and the date caster (`date_cast`) were
each synthesized alone and placed and routed out of context on the
LFE5U-85F in the CABGA554 package. The targets are the core clock plus a
third: 120 MHz on speed grade 8 (90 MHz core) and 100 MHz on speed grade 7
(75 MHz core). Seeds 1 to 4 were run for both grades, two runs at a time.

`run.sh` reproduces every run from a clean checkout into `build/ooc-casters`
and prints the table of section 3. Its arguments replace the seed list, and
`FREQ_8` and `FREQ_7` replace the targets in MHz. Each run is:

```
yosys -p "read_slang rtl/pkg/csv_pkg.sv rtl/core/<unit>.sv --top <unit>" \
      -p "synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed <grade> --json <unit>.json \
      --out-of-context --freq <target> --placer static --seed <seed>
```

The script fails when nextpnr exits non-zero, when the maximum frequency or
a cell count cannot be read from a log, or when a run misses its target.
With `FREQ_8=400 FREQ_7=400` and seed 1 it failed on all four runs, as it
must.

## 2. Cause and fix

The first complete run of the decimal caster failed four of eight runs.
Both failing paths ended in the classify stage, which decoded every byte,
checked the grammar and found the point in one cycle:

```
ERROR: Max frequency for clock 'clk': 112.64 MHz (FAIL at 120.00 MHz)   grade 8, seed 2
  clk-to-q  0.40  0.40 Source raw_length_TRELLIS_FF_Q_3.Q
  setup     0.00  8.88 Source s2_syntax_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 99.22 MHz (FAIL at 100.00 MHz)    grade 7, seed 1
  clk-to-q  0.46  0.46 Source raw_bytes_TRELLIS_FF_Q_253.Q
  setup     0.00 10.08 Source s2_units_TRELLIS_FF_Q_4.DI
```

The grade 8 path ran from the field length through the byte mask into the
32-bit carry chain that detects a second point. The grade 7 path ran from
the byte decode through the point encoder into the sum of point position and
scale. The classify stage was split in two: bytes are classified in one
cycle, and the point is found, the repeated-point check is made and the
position is added to the scale in the next. To keep the latency at 10
cycles, the two-digit and four-digit conversion stages were merged into one
stage that looks up each digit's product in a table and adds four terms. A
trial run then showed the scale compare that picks integer or fraction
digits on the new critical path (117.37 MHz on grade 8, seed 2), so the
compare moved one stage earlier into a registered mask.

The table gives the decimal caster's maximum frequency in MHz before and
after the change.

| Grade | Target | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after | Seed 4 before | Seed 4 after |
|---|---|---|---|---|---|---|---|---|---|
| 8 | 120 | 125.47 | 137.23 | 112.64 | 139.04 | 117.63 | 141.76 | 116.32 | 127.45 |
| 7 | 100 | 99.22 | 115.49 | 102.74 | 124.52 | 101.57 | 124.88 | 102.15 | 116.59 |

The worst decimal path after the change is in the alignment stage, from the
aligned digits to the sticky flag (8.66 ns on grade 7, seed 1). The worst
date path runs from the month through the table of days before the month
into their sum with the small day terms (7.07 ns on grade 7, seed 1).

## 3. Results

Every run met its target. The table lists the final figures.

| Unit | Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|---|
| decimal_cast | 8 | 137.23 | 139.04 | 141.76 | 127.45 | 120 |
| decimal_cast | 7 | 115.49 | 124.52 | 124.88 | 116.59 | 100 |
| date_cast | 8 | 169.35 | 168.35 | 172.80 | 162.95 | 120 |
| date_cast | 7 | 141.42 | 146.39 | 149.68 | 145.01 | 100 |

Cell counts are the same on every seed. LUT4 and CCU2C come from yosys, and
TRELLIS_COMB (LUT4 cells, two per CCU2C, and route-through LUTs) from
nextpnr.

| Unit | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|
| decimal_cast, before | 1468 | 247 | 2096 | 1243 | 6 |
| decimal_cast | 1517 | 202 | 2003 | 1356 | 6 |
| date_cast | 194 | 66 | 380 | 371 | 2 |

## 4. Open points

The decimal caster takes about 2,000 LUTs against the 900 a caster that the
resource plan allows (10,800 for twelve). Most of it is the nibble shifter
that aligns 32 bytes on the scaled units digit (about 780 LUT4) and the
adders of the conversion. The caster accepts an input every cycle and does
not reuse hardware over its three-cycle interval, which is the way to bring
it down. The date caster is within its 500 LUTs and both use the planned
multipliers (6 and 2).

Paths from the input ports are not timed out of context. Both casters
register their inputs before any logic, so nothing is hidden there. Hold
was not reported separately, and the casters have not been timed inside a
lane.
