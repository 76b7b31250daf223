# Out-of-context timing of the casters with registered multipliers

## 1. Cause and fix

On release 3.0 the worst core_clk path of grade 7 seed 1 ran from a
register of a timestamp caster to a MULT18X18D about 80 tiles away and back
in one cycle (12.43 ns, 8.48 ns of it routing, `runs/pnr-congestion`). The
casters' multipliers were inferred from `*`, so synthesis mapped each of
them without registers and the routes to and from the block shared a cycle
with the multiply.

Every caster multiplier is now a MULT18X18D instantiated through
`cast_multiply`, with its A and B input registers and its output register
on the core clock, clock enable tied high and no reset. The register in
front of each multiplier is a caster register, so the route to the block
has a cycle of its own, and the route back has another. Each multiplier
level takes one more stage. `CAST_LATENCY` rises from 12 to 15 for every
caster: the timestamp caster has three levels, the decimal caster computes
in 11 cycles and pads to 15, and the date caster computes in 6 and holds its
result in a 16-entry LUT RAM until cycle 14, when the timestamp caster
takes it. The product registers that followed the multipliers moved into
the blocks.

The first run of the new casters failed in routing on every seed
(`ERROR: Routing design failed` after `Failed to find a route for arc 276
of net $PACKER_GND_NET`). The wrapper tied the cascade inputs and the
unused clock, enable and reset pins to zero. They are now left open, as
yosys leaves them when it maps a multiplier itself, and every run routed.
The timing of the decimal and timestamp casters in section 3 comes from
the commit that opened them (bc39b38).

The date caster then measured 1,372 LUTs for its four instances in the unit
table of grade 7, over the 1,351 (110% of 1,228) that the baseline allows,
because each 16-entry LUT RAM counts 42 LUTs. Its century is now carried
less 20, as in the timestamp caster, which takes the 24-bit subtraction
of the epoch out (commit d43af5f). Its figures below are of that commit.

## 2. Multiplier settings

`multiplier_check.sh` synthesizes two small designs around `cast_multiply`
and places them with `nextpnr-ecp5 --out-of-context --freq 120` on both
grades: flip-flops into A and B with P on output ports, and input ports
into A and B with P into flip-flops. Ports are not timed out of context,
so each design has a register-to-register path only if nextpnr takes the
block's pins as register pins. The second design is then placed with pins
and packed by `ecppack`. It passed on commit bc39b38:

```
inputs grade 8: setup  0.04  1.47 Source u_multiply.u_multiplier.A13
inputs grade 7: setup  0.06  1.66 Source u_multiply.u_multiplier.A16
outputs grade 8: clk-to-q  0.58  0.58 Source u_multiply.u_multiplier.P33
outputs grade 7: clk-to-q  0.66  0.66 Source u_multiply.u_multiplier.P33
packed: enum: MULT18_1.REG_INPUTA_CLK CLK0
packed: enum: MULT18_1.REG_INPUTB_CLK CLK0
packed: enum: MULT18_1.REG_OUTPUT_CLK CLK0
PASS: inputs and outputs timed as registers, bitstream packed
```

With `MULTIPLY` pointing at a copy of `cast_multiply.sv` whose four clock
settings are `"NONE"`, the check failed on all four timing runs and on the
configuration, as it must. In a trial on a hand-written design, nextpnr
gave P a clock-to-output of 3.45 ns on grade 7 with the input and pipeline
registers and no output register, the same as with the input registers
alone. nextpnr therefore does not take P from the pipeline register, and
the casters use the output register instead. nextpnr does not time the
path from the input registers through the multiplier to the output
register inside the block.

## 3. Results

`run.sh` is the script of `runs/ooc-casters` with the cell library and
`cast_multiply.sv` read, four runs at a time, a stop after `WALL` seconds
(3,600 by default) and an output folder in `OUT`. Every run met its target.

```
runs/ooc-cast-margins/run.sh 1 2 3 4
OUT=build/ooc-cast-margins/date UNITS=date_cast runs/ooc-cast-margins/run.sh 1 2 3 4
```

The table gives the maximum frequency in MHz. Before are the figures of
`runs/ooc-casters`, section 5.2: the timestamp caster of commit 6adfeb3,
and the decimal and date casters at `CAST_LATENCY` 12 of commit 8cee186.
The release 3.0 timestamp caster differs from 6adfeb3 only in taking the
powers of ten from a table instead of a case, and was not timed alone.

| Unit | Grade | Target | | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| timestamp_cast | 8 | 120 | before | 147.32 | 165.98 | 166.86 | 164.91 |
| | | | after | 180.41 | 181.82 | 164.80 | 163.32 |
| timestamp_cast | 7 | 100 | before | 138.45 | 146.48 | 151.22 | 144.20 |
| | | | after | 155.86 | 156.54 | 153.75 | 151.52 |
| decimal_cast | 8 | 120 | before | 139.41 | 137.12 | 136.89 | 135.23 |
| | | | after | 143.39 | 140.29 | 129.72 | 133.60 |
| decimal_cast | 7 | 100 | before | 118.78 | 123.84 | 114.71 | 117.67 |
| | | | after | 110.01 | 121.64 | 115.86 | 115.81 |
| date_cast | 8 | 120 | before | 163.43 | 171.38 | 172.24 | 176.74 |
| | | | after | 165.34 | 158.40 | 166.14 | 158.98 |
| date_cast | 7 | 100 | before | 148.63 | 151.31 | 150.40 | 148.59 |
| | | | after | 138.81 | 132.19 | 135.91 | 136.65 |

Cell counts are the same on every seed. LUT4, CCU2C and TRELLIS_DPR16X4
come from yosys, TRELLIS_COMB and TRELLIS_FF from nextpnr.

| Unit | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
|---|---|---|---|---|---|---|
| timestamp_cast, before | 859 | 252 | 0 | 1,493 | 1,673 | 12 |
| timestamp_cast | 854 | 253 | 0 | 1,490 | 1,526 | 12 |
| decimal_cast, before | 1,534 | 375 | 0 | 2,614 | 1,490 | 6 |
| decimal_cast | 1,459 | 356 | 0 | 2,473 | 1,508 | 6 |
| date_cast, before | 186 | 66 | 0 | 372 | 427 | 2 |
| date_cast | 143 | 69 | 7 | 377 | 233 | 2 |

The timestamp caster no longer has a multiplier on its worst path. On
both grades its slowest seeds end in the calendar of stage 3 or in the
range check and reason of the output stage:

```
Info: Max frequency for clock 'clk': 180.41 MHz (PASS at 120.00 MHz)     grade 8, seed 1
  clk-to-q  0.40  0.40 Source s2_rest_TRELLIS_FF_Q_1.Q
     setup  0.00  5.54 Source s3_month_days_TRELLIS_FF_Q_10.DI
Info: 2.08 ns logic, 3.46 ns routing
Info: Max frequency for clock 'clk': 151.52 MHz (PASS at 100.00 MHz)     grade 7, seed 4
  clk-to-q  0.46  0.46 Source s14_low_TRELLIS_FF_Q_36.Q
     setup  0.00  6.60 Source out_reason_TRELLIS_FF_Q_6.DI
Info: 2.99 ns logic, 3.61 ns routing
```

The decimal caster's worst path is still the sticky flag of the alignment
stage, which the change does not touch. It now has 9.09 ns on grade 7
seed 1 against 8.66 ns before, with 6.16 ns of it routing. The date
caster's worst path is the small day sum of stage 3, which now adds the
larger month table:

```
Info: Max frequency for clock 'clk': 110.01 MHz (PASS at 100.00 MHz)     decimal_cast, grade 7, seed 1
  clk-to-q  0.46  0.46 Source s3_mark_TRELLIS_FF_Q_1.Q
     setup  0.00  9.09 Source s4_sticky_TRELLIS_FF_Q.DI
Info: 2.93 ns logic, 6.16 ns routing
Info: Max frequency for clock 'clk': 138.81 MHz (PASS at 100.00 MHz)     date_cast, grade 7, seed 1
  clk-to-q  0.46  0.46 Source s2_rest_TRELLIS_FF_Q_5.Q
     setup  0.00  7.20 Source s3_small_days_TRELLIS_FF_Q_11.M
Info: 2.96 ns logic, 4.24 ns routing
```

## 4. Open points

The decimal caster lost margin on five of its eight runs (grade 7 seed 1
by 8.77 MHz) and the date caster on seven of eight, though every run keeps
a third over the core clock. The date caster's slowest run is 132.19 MHz
on grade 7 against 148.59 MHz before, and its stage 3 was not worked on. These runs do not show whether the
casters' multipliers now sit next to their registers in the full design,
which only a full route can show. Hold was not reported separately, input
port paths are not timed out of context, and the multiplier block's
internal path is timed by no tool here.
