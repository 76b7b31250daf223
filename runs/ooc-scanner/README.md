# Out-of-context timing: chunk scanner and link receiver

## 1. Purpose

The chunk scanner and the link receiver run on rx_clk, which stays at 125 MHz
on both speed grades. Each unit is placed and routed alone on grade 7 with a
target of 167 MHz, a third above its clock. The scanner target is the one set
in the design review for the parity carry. The receiver is timed as a whole,
scanner included.

## 2. Commands

The script `runs/ooc-scanner/run.sh` reproduces every run into
`build/ooc-scanner/`. It synthesizes each unit with
`yosys -p "read_slang ...; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"`
and places it with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json <unit>.json \
      --out-of-context --freq 167 --placer static --seed <n>

for seeds 1 to 4 of the scanner and seeds 1 and 2 of the receiver, two runs at
a time. The script fails when a tool fails, when a frequency or utilisation
figure cannot be read from a log, or when a figure is below the target. The
target can be given as the first argument.

## 3. Results

The table gives the post-route figures of the run at 167 MHz. COMB and FF are
the nextpnr utilisation counts.

| Unit          | Seed | Fmax (MHz) | Target (MHz) | COMB | FF   | Result |
|---------------|------|------------|--------------|------|------|--------|
| chunk_scanner | 1    | 206.36     | 167          | 304  | 251  | pass   |
| chunk_scanner | 2    | 207.86     | 167          | 304  | 251  | pass   |
| chunk_scanner | 3    | 212.81     | 167          | 304  | 251  | pass   |
| chunk_scanner | 4    | 201.61     | 167          | 304  | 251  | pass   |
| link_rx       | 1    | 130.11     | 167          | 3628 | 2818 | fail   |
| link_rx       | 2    | 122.09     | 167          | 3628 | 2818 | fail   |

Yosys maps the scanner to 258 LUT4, 16 CCU2C and 251 flip-flops. The receiver
with its scanner maps to 2942 LUT4, 179 CCU2C, 30 TRELLIS_DPR16X4 (the
descriptor queue) and 2818 flip-flops.

The scanner's worst path is the same on every seed apart from routing:

    Info: Max frequency for clock 'clk': 206.36 MHz (PASS at 167.00 MHz)
    Info: 1.50 ns logic, 3.35 ns routing

The receiver misses the target on both seeds:

    ERROR: Max frequency for clock 'clk': 130.11 MHz (FAIL at 167.00 MHz)
    Info: 3.47 ns logic, 4.22 ns routing

## 4. Receiver closure

The first receiver build made every chunk decision in one cycle. Its worst
path ran from the header compare through the acceptance checks, the queue
occupancy sum and the event select into the event pipeline enable, 14.9 ns in
all. Each later step moved one path out of a single cycle, and the next worst
path then showed. The table lists the steps on seed 1 (seed 2 where run).
The three middle rows were run with the same commands by hand, seed 1 only.

| Step | Change                                                                 | Seed 1 (MHz) | Seed 2 (MHz) |
|------|------------------------------------------------------------------------|--------------|--------------|
| 0    | first build                                                            | 67.08        | 64.98        |
| 1    | header checks a cycle ahead, both outcomes of a commit kept             | 94.07        |              |
| 2    | occupancy counted a cycle late, write index limits registered          | 94.16        |              |
| 3    | training lag and maximum pipelined over two cycles                      | 106.46       |              |
| 4    | eye run compare taken from the old length, one carry chain              | 118.11       | 124.83       |
| 5    | word classes registered ahead of the frame logic                       | 130.11       | 122.09       |

After step 5 the worst path on both seeds runs from the training sequencer's
`step` counter through the state decode to the clock enable of its own
registers, 7.69 ns on seed 1 and 8.19 ns on seed 2. It is control logic of
the training sequencer that fans out to every pair. Seed 2 is also below the
125 MHz clock itself, so the receiver does not yet close on grade 7.

## 5. Open items

The following remain open after these runs.

* link_rx misses 167 MHz on both seeds, and misses 125 MHz on seed 2. The next
  step is to register the training state decode and the per-pair enables.
* Only two receiver seeds were run. Seeds 3 and 4 were not run.
* The receiver uses about 3,600 COMB cells against the 2,500 LUTs that the
  requirements allot to the link receiver. The CRC-32 takes about 480 LUT4.
  An early build without the training logic mapped to 1,821 LUT4, so the
  per-pair eye search was then about 1,900 LUT4. It has been cut since but
  was not measured alone again.
* The runs are out of context, so paths from and to the ports are not timed,
  and hold figures were not examined.
* The script was seen to fail on an impossible target (400 MHz, every run
  reported below target) and on a synthesis error, both with exit status 1.
  A log with a missing figure was not tried.
