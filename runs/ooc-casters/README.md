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

## 5. Timestamp caster

The timestamp caster (`timestamp_cast`) came with `CAST_LATENCY` raised
from 10 to 12 for every caster. It was timed with the same flow and
targets on commit 6adfeb3, seeds 1 to 4 on both grades, four runs at a
time:

```
UNITS=timestamp_cast JOBS=4 runs/ooc-casters/run.sh 1 2 3 4
```

`run.sh` now takes the units in `UNITS` (all three by default) and the
number of parallel runs in `JOBS` (2 by default). It also fails when the
timestamp caster exceeds its budget of 1,500 LUTs, counted as LUT4 plus two
for each CCU2C from synthesis, or 12 MULT18X18D. With `UNITS=timestamp_cast
LUT_BUDGET=1000 FREQ_8=400 FREQ_7=400` and seed 1 it failed on both runs and
on the budget (`1360 LUTs of 1000`), as it must.

### 5.1 Cause and fix

The first complete caster (commit 2011d92) synthesized to 953 LUT4 and 300
CCU2C, 1,553 LUTs against the budget of 1,500. Three causes made most of
the excess. Compares with a constant (the field mask from the length,
digit ranges, the sticky mask) were mapped to carry chains. The days took
five adders for a sum of six terms and one more for the day count of
1970. Clearing the value of a null result made the output select two LUTs
a bit. The compares became table lookups and a shift, the century is
carried less 20 so that the 1970 day count sits in the month table, the
rounding increment and the zone sign enter adders as carries, and a null
result now keeps the adders' value. Commit 82949b0 came to 880 LUT4 and
246 CCU2C (1,372 LUTs).

On seed 1 the worst path of 82949b0 ran on both grades from the year
digits through the leap decode into three chained adders of the day sum:

```
Info: Max frequency for clock 'clk': 135.57 MHz (PASS at 100.00 MHz)     grade 7, seed 1
  clk-to-q  0.46  0.46 Source s2_rest_TRELLIS_FF_Q_2.Q
     setup  0.00  7.38 Source s3_small_days_TRELLIS_FF_Q_11.M
Info: 3.14 ns logic, 4.23 ns routing
```

The two parts of that sum are now registered in stage 3 and joined in
stage 4, whose adder was idle (commit 8cee186). The worst path of seed 1
then ran into the stage 9 multipliers. It took the adder chain off the
path but did not raise seed 1's figure, which moved with the placement.
The table gives the maximum frequency in MHz on seed 1.

| Commit | LUTs | Grade 8 | Grade 7 | Worst path |
|---|---|---|---|---|
| 2011d92 | 1,553 | not placed | not placed | |
| 82949b0 | 1,372 | 154.46 | 135.57 | day sum, stage 3 |
| 8cee186 | 1,360 | 151.29 | 130.19 | multipliers, stage 9 |
| 6adfeb3 | 1,363 | 147.32 | 138.45 | see section 5.2 |

Commit 6adfeb3 only gave the zone form fault a register of its own.

### 5.2 Results

Every run met its target. The table lists the timestamp caster on commit
6adfeb3, and the decimal and date casters at `CAST_LATENCY` 12 on commit
8cee186, whose files for these two casters are those of 6adfeb3.

| Unit | Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|---|
| timestamp_cast | 8 | 147.32 | 165.98 | 166.86 | 164.91 | 120 |
| timestamp_cast | 7 | 138.45 | 146.48 | 151.22 | 144.20 | 100 |
| decimal_cast | 8 | 139.41 | 137.12 | 136.89 | 135.23 | 120 |
| decimal_cast | 7 | 118.78 | 123.84 | 114.71 | 117.67 | 100 |
| date_cast | 8 | 163.43 | 171.38 | 172.24 | 176.74 | 120 |
| date_cast | 7 | 148.63 | 151.31 | 150.40 | 148.59 | 100 |

Cell counts are the same on every seed.

| Unit | LUT4 | CCU2C | LUTs | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|---|
| timestamp_cast | 859 | 252 | 1,363 | 1,493 | 1,673 | 12 |
| decimal_cast | 1,534 | 375 | 2,284 | 2,614 | 1,490 | 6 |
| date_cast | 186 | 66 | 318 | 372 | 427 | 2 |

The slowest timestamp runs are routing-bound. On grade 8 the path is a
multiplier of stage 3 and on grade 7 the calendar check that compares the
day with the month length:

```
Info: Max frequency for clock 'clk': 147.32 MHz (PASS at 120.00 MHz)     grade 8, seed 1
  clk-to-q  0.40  0.40 Source s2_rest_TRELLIS_FF_Q_5.Q
     logic  3.07  5.06 Source s2_rest_MULT18X18D_B6.P2
     setup  0.00  6.79 Source s3_year_days_TRELLIS_FF_Q_2.M
Info: 3.46 ns logic, 3.33 ns routing
Info: Max frequency for clock 'clk': 138.45 MHz (PASS at 100.00 MHz)     grade 7, seed 1
  clk-to-q  0.46  0.46 Source s2_rest_TRELLIS_FF_Q_2.Q
     setup  0.00  7.22 Source s3_date_TRELLIS_FF_Q.DI
Info: 2.41 ns logic, 4.81 ns routing
```

### 5.3 Open points

nextpnr counts 1,493 TRELLIS_COMB for the timestamp caster, 130 more than
the 1,363 LUTs of synthesis on which the budget is set. The difference
holds the route-through LUTs of section 3, and its makeup was not
examined.

The decimal caster's compute logic is unchanged, but its synthesis moved
with the two delay stages from 1,457 LUT4 and 352 CCU2C at `CAST_LATENCY`
10 to 1,534 and 375 at 12 (yosys 0.69, both on the files of 6adfeb3 with
only the latency changed). By their net names the added cells sit in the
aligner and the digit groups, not in the delay, so they come from the
mapper's choices on the changed netlist. Whether the lanes stay within
their tenth of growth on grade 7 is for the integrated unit table to
show.

The caster's function was checked only by a comparison, not committed,
against a separate rule in Python: on 6adfeb3, 86,000 random and directed
fields at every scale, a field every cycle with idle cycles and forwarded
results between them. The comparison found two width faults in earlier
versions, and a tie parity fault planted at scale 0 failed 17 of 6,000
fields. Its own unit bench and the lane integration are
outside this record. The caster has not been timed inside a lane, hold
was not reported separately, and input port paths are not timed out of
context, though the caster registers its inputs before any logic.
