# Out-of-context timing: transmit FIFO and framer

## 1. Design

The transmit FIFO and the framer run on tx_clk, which stays at 125 MHz on
both speed grades. They are placed and routed together on grade 7 with
tx_clk at 167 MHz, a third above its clock, and the FIFO write side on
core_clk at 100 MHz, a third above the 75 MHz grade 7 core clock. The
wrapper `tx_ooc.sv` connects the two units as the top level does.

## 2. Commands

`runs/ooc-tx/run.sh [seeds]` reproduces the runs into `build/ooc-tx/`, or
into the folder named by `TX_OOC_OUT`. It reads the ECP5 cell blackboxes,
the simulation cell library as a library file (for `DP16KD`) and the RTL
with `read_slang`, runs `synth_ecp5 -nowidelut`, and places every seed (1
to 4 unless given) with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json tx_ooc.json \
      --out-of-context --pre-pack clocks.py --placer static --seed <n>

two runs at a time. `clocks.py` sets both clock targets, which can be
changed with `TX_MHZ` and `CORE_MHZ`. The script fails when a tool is
missing, when a figure cannot be read from a log, when either clock misses
its target, or when nextpnr returns an error.

## 3. Results

The table gives tx_clk in MHz for each seed, before and after the change
recorded here. "Before" is the FIFO with inferred banks. The intermediate
row is the same FIFO change with the transmitter counters moved to their
own reset, before the resend toggle edge was registered.

| RTL                                 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
|-------------------------------------|--------|--------|--------|--------|--------|
| before, inferred banks              | 164.26 | 160.13 | 164.83 | 160.88 | fail   |
| banks with output register          | 182.58 | 177.34 | 174.67 | 169.41 | pass   |
| same, counters on their own reset   | 172.38 | 161.08 | 177.87 | 141.78 | fail   |
| same, resend toggle edge registered | 184.30 | 183.82 | 183.45 | 167.93 | pass   |

The last row is the RTL as it stands. core_clk reaches 126.98 to 140.31 MHz
against its 100 MHz target. The design uses 1,885 TRELLIS_COMB, 894
TRELLIS_FF (987 before) and 8 DP16KD on every seed.

    seed  grade  tx_mhz     target   core_mhz     target     comb   ff     rams
    1     7      184.30     167      126.98       100        1885   894    8
    2     7      183.82     167      138.35       100        1885   894    8
    3     7      183.45     167      140.31       100        1885   894    8
    4     7      167.93     167      132.35       100        1885   894    8
    PASS: every seed met both targets

## 4. Cause and fix

Before the change, the worst path on seeds 1, 3 and 4 started at a FIFO
block RAM read port and ended at the plain register directly after it.

    clk-to-q  5.05  5.05 Source u_fifo.odd_bank.0.1.DOB9
    routing   1.04  6.09 Net u_fifo.odd_q[27] (64,46) -> (64,43)

Yosys maps inferred memories with `REGMODE` fixed at `NOREG`, so the FIFO
banks are now eight instantiated `DP16KD` blocks (1024 x 18, port A written
in core_clk, port B read in tx_clk) with `REGMODE_B` set to `OUTREG`. The
output register takes the place of the plain register, so the read latency
stays at two cycles and the rest of the fetch pipeline is unchanged.
`DP16KD` is declared only in the yosys simulation cell library, which the
full-chip synthesis and this script now read as a library file. The static
placer converged on every seed. The RAM no longer appears in any worst
path.

On seed 2 the worst path was the gray to binary decode of the odd commit
count, seven LUTs in series. The decode is now done a byte at a time over
two cycles, which delays the committed pointer seen by the read side by one
cycle.

Moving the counters to their own reset added two registers on
`rewind_request` and shifted the placement, and the framer path from the
resend toggle edge through `rewind_request` into the stage register
enables (seven LUTs) then missed on seeds 2 and 4 (7.05 ns on seed 4). The
toggle edge is now registered, with the same cycle timing as before, which
takes one LUT out of that path.

## 5. Rewind decision with its own copy of the edge (b36ca29)

The full routes of commit 4b61cab had their worst tx_clk path at the
registered toggle edge on every seed, and grade 7 seed 1 missed tx_clk at
108.03 MHz with 3.78 ns on that register's output net
(`runs/pnr-4b61cab`). Commit cb48ddc gives `rewind_request` a kept copy of
the edge, so that the copy sits beside the rewind logic. Commit 97f645c
had already moved the words-sent count to the pad register. The script on
commit b36ca29 gives, on grade 7:

| Seed | tx_clk (167 MHz) | core_clk (100 MHz) | COMB | FF | RAM |
|---|---|---|---|---|---|
| 1 | 175.35 | 128.52 | 1870 | 896 | 8 |
| 2 | 171.44 | 129.18 | 1870 | 896 | 8 |
| 3 | 169.38 | 141.60 | 1870 | 896 | 8 |
| 4 | 180.60 | 130.06 | 1870 | 896 | 8 |

## 6. Earlier trial with PDPW16KD

The banks were once rebuilt as `PDPW16KD` blocks with `REGMODE` set to
`OUTREG`. With the static placer the RAM overlap stayed at 50% for more
than three minutes of iterations and the run was stopped, so that trial was
not kept. The true dual-port `DP16KD` used now does not show this.

## 7. Open items

* The slowest seed of b36ca29 (seed 3) meets tx_clk by 2.4 MHz. Before
  cb48ddc, seed 4 met it by 0.93 MHz on the framer path from the
  registered toggle edge through `rewind_request` into the stage register
  enables.
* Hold, the paths to and from the ports and the full-chip route were not
  examined.

## 8. Release 3.2 design (c691bb5)

The script, which now also reads `rtl/common/reset_branch.sv`, was run on
c691bb5, whose transmitter chooses its first training sequence after a
reset from the receiver's alignment. Grade 7, targets 167 MHz (tx_clk)
and 100 MHz (core_clk), every seed met both:

| Seed | tx_clk | core_clk | COMB | FF | RAM |
|---|---|---|---|---|---|
| 1 | 179.86 | 140.43 | 1884 | 899 | 8 |
| 2 | 179.69 | 129.87 | 1884 | 899 | 8 |
| 3 | 174.98 | 140.98 | 1884 | 899 | 8 |
| 4 | 175.16 | 134.70 | 1884 | 899 | 8 |
