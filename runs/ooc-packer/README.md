# Packer: out-of-context timing

## 1. Setup

The packer is synthesized alone with yosys (`synth_ecp5 -nowidelut`) and
placed and routed by nextpnr-ecp5 in out-of-context mode (LFE5U-85F,
CABGA554, static placer). Its only clock is core_clk, timed a third above
the core clock of each grade.

| Grade | Core clock | Target  |
|-------|------------|---------|
| 8     | 90 MHz     | 120 MHz |
| 7     | 75 MHz     | 100 MHz |

`runs/ooc-packer/run.sh` reproduces the runs into `build/ooc-packer/`. It
places seeds 1 to 4 (`SEEDS`) on both grades, four runs at a time, and
fails when a tool is missing, when synthesis gives no netlist, when a
report or log has no figure, when a target is missed or when nextpnr exits
with an error. `TARGET8` and `TARGET7` override the targets. Figures come
from the nextpnr JSON report, the cell counts from its log. With
`SEEDS=1 TARGET8=200` the script reports the grade 8 run as missed and
exits with status 1, at 130.48 MHz for the packer of d7d7c8e and 134.73 MHz
for that of 0b4e09a.

## 2. Results

The packer was changed so that a row finishes in the cycle of its last
queue word and records share transmit beats (specification, sections 9 and
13.6). The table compares the packer of commit ff50bca with the changed
one. COMB, FF and RAM are the nextpnr counts.

| Packer          | Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | COMB | FF   | RAM | Seeds met |
|-----------------|-------|--------|--------|--------|--------|--------|------|------|-----|-----------|
| ff50bca         | 8     | 113.31 | 125.11 | 123.52 | 119.36 | 120    | 3710 | 1724 | 8   | 2 of 4    |
| ff50bca         | 7     | 107.74 | 113.80 | 108.14 | 109.78 | 100    | 3710 | 1724 | 8   | 4 of 4    |
| changed, final  | 8     | 130.48 | 129.57 | 132.66 | 124.16 | 120    | 4078 | 2124 | 8   | 4 of 4    |
| changed, final  | 7     | 118.12 | 115.10 | 114.50 | 112.03 | 100    | 4078 | 2124 | 8   | 4 of 4    |

The final run prints

    grade seed  clk MHz target   comb     ff  ram  result
        8    4   124.16  120.0   4078   2124    8  met
        7    4   112.03  100.0   4078   2124    8  met
    PASS

## 3. Paths

The packer of ff50bca misses 120 MHz on seeds 1 and 4. Its worst path runs
from the record list read pointer through the list's LUT RAM, the record
length and the space compare into the transmit counters, 8.82 ns on seed 1
with 5.82 ns of routing:

    clk-to-q  0.40  0.40 Source done_read_TRELLIS_FF_Q_3.Q
    routing   0.94  1.33 Net done_read[1] (55,50) -> (54,51)
    logic     0.18  1.51 Source done_memory.0.37$DPRAM_COMB1.F

The changed packer went through three placements on grade 8 before it met
the target on every seed.

| Step | Change                                                               | Grade 8, seeds 1 to 4 (MHz)   | Worst path                                 |
|------|----------------------------------------------------------------------|-------------------------------|--------------------------------------------|
| 1    | joined beats, next record held in a register, tx_space registered    | 110.42, 105.19, 108.72, 110.95 | queue word decode into the row length adder and the record register, 9.51 ns |
| 2    | row length completed at the list write, null bit decoded from the column alone | 120.66, 118.86, 121.20, 121.67 | ring block RAM output through the bank select into `tx_data`, 8.41 ns |
| 3    | ring words registered before the bank select, margin raised to 10 words | 130.48, 129.57, 132.66, 124.16 | queue word decode into `write_pointer`, 8.05 ns |

In step 1 the record list read was no longer critical, but the finishing
row's length was formed by two adders after the queue word decode. Step 2
keeps the ring words of the open row in a counter and adds the last
cycle's words when the record is written to the list. The worst path then
started at the ring banks, which have no output register (4.26 ns
clock-to-output), and crossed the four-way bank select and the beat select:

    clk-to-q  4.26  4.26 Source g_bank[0].memory.0.1.DOB5
    setup     0.00  8.41 Source tx_data_TRELLIS_FF_Q_4.DI

Step 3 registers the four bank words and selects the beat a cycle later.
The extra stage hides two more words from tx_space, so the FIFO margin of
a record grew from 8 to 10 words. The remaining worst path on seed 4 is
5.34 ns of routing and 2.34 ns of logic from the queue word into the ring
write pointer. The cost is 368 LUT cells and 400 flip-flops over ff50bca,
about 256 of the flip-flops in the bank register.

## 4. Stop register, header-only row pairs and the write pointer

Commit 0b4e09a changed the packer in three ways (specification, sections
3.3, 9 and 13.6). It registers `stop_request` before the assembly uses it,
because the worst core_clk path of the grade 8 release route ran from
`u_crg.core_stop_request` across the die into the assembly logic (10.55 ns,
`runs/release-1.0`). It finishes two header-only rows in one cycle and
writes them in one beat. During a stop it waits for room in the transmit
FIFO instead of dropping finished records.

Before the change, the worst path of every grade 8 seed ended at the ring
write pointer, from the queue word decode through `emit_count` and the
pointer adder, and a grade 7 full route (`runs/pnr-grade7-632149d`) had
`emit_count` into the record register as its worst packer path. The write
pointer and the open row's length are now added up a cycle later from
registers, and the row fields of the record are registered every cycle and
chosen by one registered flag instead of by `finish`.

The before run is commit 7e7b36e, whose packer is that of d7d7c8e, the
"changed, final" rows above, and it gave the same figures again.

| Packer  | Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | COMB | FF   | RAM | Seeds met |
|---------|-------|--------|--------|--------|--------|--------|------|------|-----|-----------|
| 7e7b36e | 8     | 130.48 | 129.57 | 132.66 | 124.16 | 120    | 4078 | 2124 | 8   | 4 of 4    |
| 7e7b36e | 7     | 118.12 | 115.10 | 114.50 | 112.03 | 100    | 4078 | 2124 | 8   | 4 of 4    |
| 0b4e09a | 8     | 134.73 | 134.32 | 147.49 | 147.19 | 120    | 4182 | 2178 | 8   | 4 of 4    |
| 0b4e09a | 7     | 121.09 | 124.24 | 121.40 | 125.36 | 100    | 4182 | 2178 | 8   | 4 of 4    |

The run of 0b4e09a prints

    grade seed  clk MHz target   comb     ff  ram  result
        8    2   134.32  120.0   4182   2178    8  met
        7    1   121.09  100.0   4182   2178    8  met
    PASS

The worst paths no longer reach the write pointer. On six of the eight
runs the worst path starts at the registered `tx_space` and runs through
the record's space compare, the start decision and `left_next` into the
beat counters, 7.45 ns on grade 8 seed 2 with 5.01 ns of routing. On the
other two it runs from the `columns_left` compares through the pair and
row end decisions into the null bitmap and null count, 8.24 ns on grade 7
seed 3 with 5.16 ns of routing. A registered space decision for the next record would remove the
first one, at the cost of two more words of FIFO margin. It was not made,
because both grades keep 12% or more above their targets.

The change costs 104 LUT cells and 54 flip-flops.

## 5. Release design (b36ca29)

Commit b36ca29 loads the `pop` and `space` fields of the row record every
cycle, which the four-state run found unknown (section 9 of the
specification is unchanged). The script run on that commit gives:

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | COMB | FF | RAM |
|---|---|---|---|---|---|---|---|---|
| 8 | 136.09 | 135.04 | 142.05 | 127.81 | 120 | 4235 | 2178 | 8 |
| 7 | 118.86 | 121.94 | 122.43 | 121.05 | 100 | 4235 | 2178 | 8 |

## 6. Full route and what was not checked

One full route of the design with the packer of 0b4e09a was made, grade 8
seed 1 (`make pnr GRADE=8 SEED=1`). It met every clock, core_clk at
95.79 MHz against 94.80 MHz for the route of release 1.0, with hold met. Its
worst core_clk path no longer starts at `u_crg.core_stop_request`. It runs
inside the packer from the input entry through the row end decision into
the null bitmap, 10.44 ns with 8.24 ns of routing:

    clk-to-q  0.40  0.40 Source u_packer.consume_LUT4_D_Z_TRELLIS_FF_DI.Q
    setup     0.00 10.44 Source u_packer.nulls_next_LUT4_Z_3_B_TRELLIS_FF_Q.DI

Seeds 2 to 4 and grade 7 were not routed with this packer alone. The
full routes of the joined design are in `runs/pnr-4b61cab` and
`runs/release-2.1-b36ca29`. The out-of-context run times the packer's core_clk logic only. The path from
the transmit FIFO's write pointer into `tx_space` belongs to the top level
and ends at a register of the packer.

## 7. ABORT fast path (c691bb5)

c691bb5 lets the packer write the ABORT that the resolver loads next in
the cycle of an ABORT's pop (specification, section 9.1). The script,
which since then also reads `rtl/common/reset_branch.sv` for the packer's
reset branches, was run on the packer of c691bb5:

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | COMB | FF | RAM |
|---|---|---|---|---|---|---|---|---|
| 8 | 133.10 | 141.50 | 138.89 | 131.53 | 120 | 4232 | 2181 | 8 |
| 7 | 121.02 | 121.70 | 113.52 | 122.26 | 100 | 4232 | 2181 | 8 |

The new inputs come from the resolver's head registers through one LUT,
which this run does not time because it starts at the packer's ports.
