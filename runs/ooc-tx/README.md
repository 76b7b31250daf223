# Out-of-context timing: transmit FIFO and framer

## 1. Design

The transmit FIFO and the framer run on tx_clk, which stays at 125 MHz on
both speed grades. They are placed and routed together on grade 7 with
tx_clk at 167 MHz, a third above its clock, and the FIFO write side on
core_clk at 100 MHz, a third above the 75 MHz grade 7 core clock. The
wrapper `tx_ooc.sv` connects the two units as the top level does.

## 2. Commands

`runs/ooc-tx/run.sh [seeds]` reproduces the runs into `build/ooc-tx/`. It
reads the ECP5 cell blackboxes and the RTL with `read_slang`, runs
`synth_ecp5 -nowidelut`, and places every seed (1 to 4 unless given) with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json tx_ooc.json \
      --out-of-context --pre-pack clocks.py --placer static --seed <n>

two runs at a time. `clocks.py` sets both clock targets, which can be
changed with `TX_MHZ` and `CORE_MHZ`. The script fails when a tool is
missing, when a figure cannot be read from a log, when either clock misses
its target, or when nextpnr returns an error.

## 3. Results

The table gives the figures of the committed RTL. COMB, FF and RAM are the
nextpnr utilisation counts.

| Seed | tx_clk (MHz) | core_clk (MHz) | COMB | FF  | RAM | Result |
|------|--------------|----------------|------|-----|-----|--------|
| 1    | 164.26       | 144.22         | 1863 | 987 | 8   | fail   |
| 2    | 160.13       | 145.94         | 1863 | 987 | 8   | fail   |
| 3    | 164.83       | 138.45         | 1863 | 987 | 8   | fail   |
| 4    | 160.88       | 136.13         | 1863 | 987 | 8   | fail   |

core_clk passes on every seed. tx_clk misses 167 MHz on all four, and the
script exits with status 1:

    FAIL: seed 1: tx_clk reaches 164.26 MHz, target 167 MHz
    FAIL: seed 1: nextpnr exit code 1

## 4. Failing paths

On seeds 1, 3 and 4 the worst path starts at a FIFO block RAM read port
and ends at the plain register that already sits directly after it, with
no logic in between:

    clk-to-q  5.05  5.05 Source u_fifo.odd_bank.0.1.DOB9
    routing   1.04  6.09 Net u_fifo.odd_q[27] (64,46) -> (64,43)
    5.05 ns logic, 1.04 ns routing

The unregistered block RAM output leaves 0.94 ns of the 5.99 ns period for
one route, which no placement gave. A further register stage cannot help,
because the first flop after the RAM is the endpoint. Yosys maps inferred
memories with `REGMODE` fixed at `NOREG`, so only an instantiated block RAM
can use its output register.

On seed 2 the worst path is the gray to binary decode of the odd commit
count (`u_odd.q` into `odd_seen`), seven LUTs in series, 6.25 ns with
4.33 ns of routing. It needs its own fix whatever is done to the RAM.

## 5. Trial with the block RAM output register

The FIFO banks were rebuilt as eight `PDPW16KD` blocks (512 x 36, two per
half of each bank's address range and word) with `REGMODE` set to
`OUTREG`, replacing the plain register so that the read latency stayed at
two cycles. `PDPW16KD` was used because the cell blackbox file that the
full-chip synthesis reads declares it and not `DP16KD`. The unit
testbench passed with the behavioural bank and with a scratch model of the
primitive, and failed with 3,607 errors when the scratch model was given
one cycle less latency.

| Seed 1, placer | tx_clk (MHz) | Worst tx_clk path                         |
|----------------|--------------|-------------------------------------------|
| static         | none         | placement did not converge                |
| heap           | 176.71       | gray decode of the odd count, 5.66 ns     |

With the static placer the RAM overlap stayed at 50% for more than three
minutes of iterations, and the run was stopped. A one-block test design
behaved the same way. Because the full-chip flow uses the static placer,
the trial was not kept and the committed FIFO is unchanged.

## 6. Open items

* tx_clk misses 167 MHz on all four seeds, by 2.2 to 6.9 MHz.
* A block RAM with its output register needs a cell that the static placer
  handles. A `DP16KD` instance would need its declaration in the synthesis
  read and a simulation model in every testbench file list.
* The gray decode of the commit counts must be split over two stages.
* Hold, the paths to and from the ports and the full-chip route were not
  examined.
