# Parse lane: out-of-context timing

## 1. Setup

One `parse_lane` is synthesized with yosys (`synth_ecp5 -nowidelut`) together
with its caster instances and placed and routed alone by nextpnr-ecp5 in
out-of-context mode (LFE5U-85F, CABGA554, static placer). `run.sh` runs
grade 8 and grade 7 on seeds 1 to 4, two runs at a time, and fails on a
synthesis or nextpnr failure, a report without figures, a missed target or a
block RAM count other than planned. Figures are taken from the nextpnr JSON
report.

Every unit is timed a third above its clock. The targets are listed below.

| Clock    | Grade 8    | Grade 7    | Derivation          |
|----------|------------|------------|---------------------|
| `clk`    | 120 MHz    | 100 MHz    | 90 and 75 MHz x 4/3 |
| `rx_clk` | 166.7 MHz  | 166.7 MHz  | 125 MHz x 4/3       |

The casters are the ones in `rtl/core` at the time of the run, with
`DEC_CASTERS` and `DATE_CASTERS` of the package (one of each). Setting
`CASTERS` to other sources times the lane with stand-ins, which was used to
find the lane's own paths.

Block RAM use is checked from the netlist. The table shows the plan that the
script enforces.

| Memory                 | DP16KD |
|------------------------|--------|
| chunk windows          | 16     |
| tail copy              | 2      |
| result queue           | 8      |
| column types and ranks | 1      |

## 2. Runs and fixes

All figures below are post-route `clk` maxima, seed 1 unless stated.

**Group splitter.** The first run reached 85.4 MHz on grade 8. The worst path
ran through the item selection of the splitter, where lowest-event isolation
(`remaining & -remaining`) and the byte compaction with a running index were
built from carry chains, 11.7 ns in all. The byte runs of a group (lead, rest
and the run ending at each delimiter) are now compacted one stage earlier, and
the splitter only selects runs by one-hot event positions.

**Stall enable.** The next run reached 104.4 MHz. The dispatch hold reached
the field-state registers of the tokenizer, where synthesis had folded the
enable into seven LUT levels of state logic (`hold` at 1.95 ns, arrival 9.58
ns). The tokenizer and the projection stage now advance on a registered room
flag of a four-entry FIFO in front of the splitter, and the hold stops only
the stages from the splitter on. A first version put the FIFO before the
projection lookups and gave 101.8 MHz (grade 8) and 92.7 MHz (grade 7)
because two LUT RAM reads then sat in series.

**Field-state loop.** With register-only stand-ins for the casters the lane
reached 107.4 MHz on grade 8. The worst path was the field state machine
walked over four bytes, eleven LUT levels from the state register back to
itself. The walk is now computed one stage earlier for all four entry
states, and the loop only selects a walk (125.8 MHz grade 8, 108.1 MHz
grade 7, stand-ins).

**Byte classes and lengths.** The run on all seeds showed two lane paths
just under 120 MHz: the fetch FIFO read through the byte compares of the
classifier (114.4 MHz, seed 2) and the open-field length adder through the
null reason (119.3 MHz, seed 3). The block RAM output is now registered once
more and classified before the FIFO, and the length tests of the open field
come from the one-hot fill level.

**Column RAM.** The column type, read from block RAM in the compaction
stage, then led every worst path (4.26 ns clock-to-output on grade 8, 5.05
ns on grade 7, 107.7 MHz on seed 2). The RAM now reads every cycle and is
shown the held address again during a stall, and the null reason and word
count are resolved for both column kinds before the type picks one. Moving
that selection into the dispatch stage was tried and dropped, because it put
the selection in front of the caster input enables (98.0 MHz, seed 3).

The table compares the first and the final lane on seed 1.

| Lane version | Casters | Grade 8 | Grade 7 |
|--------------|---------|---------|---------|
| first        | real    | 85.4    | not run |
| final        | real    | 126.1 | 104.7 |
| final        | stand-in | 127.2 | 110.9 |

## 3. Final results

The final run with the real casters gives the figures below (`clk` in MHz,
`rx_clk` met on every run with 253 MHz or more).

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Met     |
|-------|--------|--------|--------|--------|--------|---------|
| 8     | 126.10 | 120.13 | 119.73 | 113.64 | 120    | 2 of 4  |
| 7     | 104.67 | 101.87 | 103.40 | 106.78 | 100    | 4 of 4  |

The two grade 8 misses have different causes. Seed 3 is the lane's column
RAM path, 8.35 ns with 4.26 ns of it the block RAM clock-to-output:

```
clk-to-q  4.26   4.26 u_compact.column_ram.0.0
setup     0.00   8.35 u_compact.event_q_TRELLIS_FF_Q_271
```

Seed 4 lies inside the decimal caster, ten LUT levels from `s3_nibbles` to
`s4_above`:

```
clk-to-q  0.40   0.40 u_queue.g_decimal[0].u_cast.s3_nibbles_TRELLIS_FF_Q_7
setup     0.00   8.80 u_queue.g_decimal[0].u_cast.s4_above_TRELLIS_FF_Q
```

The netlist holds 5040 LUT4, 354 CCU2C, 252 TRELLIS_DPR16X4, 4234
TRELLIS_FF, 27 DP16KD and 8 MULT18X18D, casters included.

With the stand-ins the lane alone gives the figures below.

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Met     |
|-------|--------|--------|--------|--------|--------|---------|
| 8     | 127.19 | 129.28 | 118.11 | 123.40 | 120    | 3 of 4  |
| 7     | 110.91 | 107.31 | 102.43 | 100.04 | 100    | 4 of 4  |

The grade 8 miss on seed 3 runs from the cast delay line (LUT RAM read at
`delay_write - CAST_LATENCY`) into the result register, 8.47 ns. Seed 4 of
grade 7 meets by 0.04 MHz on the column RAM path.

## 4. Open points

The grade 8 target is not met on every seed. The rule of the project asks
for the committed seed and one of three others, and seeds 1 and 2 meet it,
but the lane has less than 1% of margin on two paths, so a change elsewhere
in the lane can lose it. The next fixes in line are the block RAM output
register of the column RAM (read one stage earlier, from the splitter's
input) and a registered read of the cast delay line. The decimal caster path
belongs to that unit.

`run.sh` was seen to fail on a missed target (every run above) and on a
synthesis failure (`CASTERS=/nonexistent.sv` stops at yosys).

nextpnr-ecp5 reports no hold figures out of context, so hold was not
checked. The window and tail write ports are timed in `rx_clk` only. The
crossing into the read port is covered by the protocol (read only after the
commit descriptor), not by timing.

## 4. After the queue pairing

The column RAM is now read a cycle ahead and its output registered, the
delay-line read is registered, and two scalar results share one queue word.
The same script on the changed RTL (real casters) gives:

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Met    |
|-------|--------|--------|--------|--------|--------|--------|
| 8     | 129.02 | 124.12 | 128.97 | 120.18 | 120    | 4 of 4 |
| 7     | 110.63 | 108.89 | 110.49 | 106.22 | 100    | 4 of 4 |

Seed 4 on grade 8 keeps only 0.15% of margin, on a path inside `date_cast`
(`s2_month`). The netlist is 5101 LUT4, 495 CCU2C, 4673 FF and 27 DP16KD.

## 5. Row end with the last value word

The dispatch stage now issues a row end in the last word of the projected
field that ends the row, as that word's `_END` kind, and the compaction
stage joins the row end of an unprojected last field to a projected field
of the same row that ends before it in the same group. A row end then costs
a cycle only where no such field carries it. The event word count of the
compaction stage no longer adds the row end and the chunk end.

Both runs use `run.sh` with the real casters, `OUT` set to a build folder of
their own. "Before" is the RTL with the queue folding its held value word
(section 4 plus the fold), "after" adds the change above.

| Grade | RTL    | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Met    |
|-------|--------|--------|--------|--------|--------|--------|--------|
| 8     | before | 108.46 | 124.19 | 126.21 | 131.08 | 120    | 3 of 4 |
| 8     | after  | 132.93 | 130.41 | 127.08 | 132.12 | 120    | 4 of 4 |
| 7     | before | 101.09 | 106.60 | 110.47 | 108.64 | 100    | 4 of 4 |
| 7     | after  | 115.02 | 110.30 | 115.49 | 112.25 | 100    | 4 of 4 |

The grade 8 miss before the change ran from the item register through the
event logic of the compaction stage (`finished`) into `event_q`, 9.22 ns
with 7.37 ns of routing:

```
clk-to-q  0.40  0.40 Source u_compact.work_TRELLIS_FF_Q_17.Q
setup     0.00  9.22 Source u_compact.event_q_TRELLIS_FF_Q_84.DI
```

After the change that path leads no run. The worst paths on both grades
run from `event_q` into the input enables of the decimal caster (7.87 ns on grade 8 seed 3, 9.07 ns on
grade 7 seed 2):

```
clk-to-q  0.40  0.40 Source u_compact.event_q_TRELLIS_FF_Q_27.Q
setup     0.00  7.87 Source u_queue.g_decimal[0].u_cast.raw_scale_TRELLIS_FF_Q_4.CE
```

The netlist is 5158 LUT4 (36 more), 497 CCU2C (24 fewer), 4674 FF and
27 DP16KD. `rx_clk` was met on every run with 299 MHz or more. Hold was not
checked, as in the runs above.

## 6. Empty partner fields and paired row ends

The lane now ends an empty projected field together with the projected
field before it in the same group, and pairs the row ends of a slot without
projected columns in one queue word. The partner's type and rank come from
a second copy of the column RAM (`u_compact.partner_ram`, one DP16KD more),
and the pairing of queue words is decided in event order in the compaction
stage, so the dispatch only reads registered marks. `run.sh` now expects the
partner RAM.

Both runs use `run.sh` with the real casters. "Before" is the lane RTL of
commit 7e7b36e (unchanged since 632149d), "after" is commit 0b02519.

| Grade | RTL    | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Met    |
|-------|--------|--------|--------|--------|--------|--------|--------|
| 8     | before | 129.53 | 132.96 | 135.48 | 130.26 | 120    | 4 of 4 |
| 8     | after  | 128.65 | 128.35 | 129.67 | 125.96 | 120    | 4 of 4 |
| 7     | before | 110.12 | 114.21 | 107.26 | 101.50 | 100    | 4 of 4 |
| 7     | after  | 108.50 | 109.45 | 113.03 | 108.11 | 100    | 4 of 4 |

The dispatch path from `event_q` into the decimal caster enables and the
cast delay line still leads most runs (7.94 ns on grade 8 seed 4, 9.14 ns on
grade 7 seed 2). A new path leads grade 7 seed 4. It runs from the slot fill
through the null reason of the first field into the pairing state, eight
LUT levels in 9.25 ns:

```
clk-to-q  0.46  0.46 Source u_compact.merged_LUT4_Z_177_C_LUT4_Z_C_TRELLIS_FF_Q_2.Q
setup     0.00  9.25 Source u_compact.last_single_TRELLIS_FF_DI.DI
```

The slowest seed before the change (grade 7 seed 4, 101.50 MHz) was the
dispatch word into the delay line, 9.85 ns. That seed gains from the new
placement rather than from a shorter path, so the margin of the dispatch
path should not be read from it.

The netlist changes as follows (yosys `stat` of `run.sh`, casters
included).

| Cells           | Before | After | Change |
|-----------------|--------|-------|--------|
| LUT4            | 5159   | 5578  | +419   |
| CCU2C           | 503    | 512   | +9     |
| TRELLIS_DPR16X4 | 254    | 264   | +10    |
| TRELLIS_FF      | 4674   | 4751  | +77    |
| DP16KD          | 27     | 28    | +1     |

`rx_clk` was met on every run with 285 MHz or more. Hold was not checked,
as in the runs above.

## 7. Paired row ends of a slot without projected columns

A row end of a slot without projected columns is now the partner of the
row end before it in the same group (commit 5df8a35). The change adds a
term to the partner assignment and to the pairing state of the compaction
stage, and a count-2 and a single row-end word to the dispatch. Its first
run lost the grade 8 target on seed 3, and the fixes below followed. All
runs use `run.sh` with the real casters. "Before" is commit 0b02519 from
section 6.

| Grade | RTL                         | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Met    |
|-------|-----------------------------|--------|--------|--------|--------|--------|--------|
| 8     | before, 0b02519             | 128.65 | 128.35 | 129.67 | 125.96 | 120    | 4 of 4 |
| 8     | row-end pairs, 5df8a35      | 126.81 | 123.58 | 119.08 | 127.40 | 120    | 3 of 4 |
| 8     | field words, 0b574db        | 124.75 | 117.47 | 120.80 | 117.04 | 120    | 2 of 4 |
| 8     | delay line write, 4776835   | 123.79 | 123.30 | 126.21 | 126.57 | 120    | 4 of 4 |
| 7     | before, 0b02519             | 108.50 | 109.45 | 113.03 | 108.11 | 100    | 4 of 4 |
| 7     | row-end pairs, 5df8a35      | 107.38 | 104.74 | 109.09 | 110.20 | 100    | 4 of 4 |
| 7     | field words, 0b574db        | 100.25 | 102.72 | 106.41 | 106.76 | 100    | 4 of 4 |
| 7     | delay line write, 4776835   | 111.83 | 107.27 | 110.05 | 115.26 | 100    | 4 of 4 |

The miss of 5df8a35 ran from the event's null reason through the text
length compare and the word select of the dispatch into the write port of
the cast delay line, eight LUTs with 6.56 ns of routing:

```
clk-to-q  0.40  0.40 Source u_compact.event_q_TRELLIS_FF_Q_236.Q
setup     0.00  8.40 Source u_queue.delay_ram.0.1$DPRAM_COMB1.WD
```

Commit 0b574db takes the field's word count from the event's registered
word count less a split partner, which removes the compares from the select.
The bench was seen to fail when the split partner was left out of that
count (2,471 wrong words). The path family stayed in front, now from the
word count bits, and two grade 8 seeds fell below the target, so the select
itself was too deep for the placement. Commit 4776835 registers the word
and its address in front of the LUT RAM write. The entry is written a cycle
later, still eight cycles before it is read. The worst paths are then the
dispatch hold into the pairing state (8.11 ns on grade 8 seed 2) and the
event into the decimal caster enables (9.32 ns on grade 7 seed 2):

```
clk-to-q  0.40  0.40 Source u_compact.event_q_TRELLIS_FF_Q_126.Q
setup     0.00  8.11 Source u_compact.held_valid_TRELLIS_FF_DI_Q_LUT4_A_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
```

The netlist of 4776835 holds 5639 LUT4 (61 more than 0b02519), 519 CCU2C,
264 TRELLIS_DPR16X4, 4915 TRELLIS_FF (164 more, most of them the delay
line's write register) and 28 DP16KD. `rx_clk` was met on every run with
274 MHz or more. Hold was not checked, as in the runs above.
