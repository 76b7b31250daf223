# Router stalls on the reset tree design

## Question

The first router of nextpnr (router1) stalls on some seeds: it keeps
ripping up about half of every thousand arcs while the count of arcs left
stays flat (README, known issue 17). In the release runs of b40d17e
(`runs/release-3.1`) grade 7 seed 4 stalled this way and was stopped at the
4,500 s wall, and grade 7 seed 1 and grade 8 seed 2 slowed the same way
before they finished. This record asks whether a stall belongs to its
placement, and whether the second router (router2) routes such a placement
and meets the clocks.

## Tools

- `bel_dump.py`, run inside nextpnr with `--pre-route`, writes every placed
  cell and its BEL to the file named by `BEL_DUMP`.
- `replay.py`, run with `--pre-place`, binds every cell of such a dump to
  its BEL (cells that the constraints place are left to them), so that a
  later run starts routing from the same placement.

Neither script is part of the flow; both were run by hand on the grade 7
netlist of b40d17e with the release options (`--placer static --seed N`,
the two constraint files).

## Runs

1. Grade 7 seeds 1 and 4 placed and routed again by hand, with
   `bel_dump.py` before routing, beside the release runs.
2. The seed 4 placement replayed (`--placer heap`, every cell bound) and
   routed with router2 and its congestion heatmaps.
3. The same placement replayed and routed with router1.
4. Grade 7 seed 4 placed again with the release options and routed with
   `--debug-router`, keeping the router's output from the progress line
   at 103,000 arcs on (about 97,000 lines, not committed).

## Results

**A stall belongs to its placement when the placement repeats.** Run 1 of
seed 4 printed the same placer estimates as the release run and the same
router1 progress line for line, and stalled at the same point: after
103,000 arcs at about 1.7 s a thousand, the next thousand took 282 s and
the two after it 987 s and 671 s, with about 174,000 arcs left and about
half of every thousand ripped up (`route-grade7-seed4-b40d17e.txt`).
Run 1 of seed 1 repeated, line for line, the placement and route of the
second reset tree run (726c7ef, whose netlist is the same,
`runs/reset-trees`) up to a slowdown at about 102,000 arcs left, which
that run got through to finish routing in 1,493 s; run 1 was stopped in
it. The release run of seed 1 had another placement: its placer figures
differ in the last digits from the start of the analytic placement, and it
routed in 3,153 s. So router1 repeats its route on a repeated placement,
but the static placer does not always repeat a placement. nextpnr-ecp5 is
linked with the OpenMP run-time library (libgomp), and a parallel sum
whose order varies with the load would give such differences; this was
not tested.

**Router2 routes the stalled placement but misses every fast clock.** On
the replayed seed 4 placement router2 had 65,532 overused wires after its
first pass, 60 after 30 iterations, then between 1 and 23 for 60
iterations, and none after iteration 90, in 796 s
(`router2-grade7-seed4.txt`). Its routes miss rx_clk at 105.57 MHz, tx_clk
at 111.14 MHz (125 MHz targets) and core_clk at 67.95 MHz (75 MHz). The
last overused wires lay in one area about x 90 to 106, y 40 to 53, where
the packer, the transmit FIFO, the status and event crossings, the register
bank and the QSPI slave meet (`congestion-by-net.txt`); by net, the first
pass was led by the compaction `finished` decodes of the four lanes, the
constant-zero net and a lane queue's read issue, as on the timestamp
design (`runs/pnr-congestion`).

**The replay does not repeat router1's route.** With the placement bound
and the heap placer, router1 took a different course from the first
thousand arcs (at 9,000 arcs 248,292 left against 247,646) and did not
stall where the static run did; it had 11,052 arcs left when its 2,400 s
limit stopped it. So a replayed placement serves router2 trials, but not a
repeat of a router1 stall.

**The stall of seed 4 is one net into one tile.** Run 4 placed seed 4
again with the release options and routed it with `--debug-router`; it
repeated the placement and the stall. Of the 891 arcs routed after the
progress line at 104,000, 827 were arcs of `u_crg.u_core_por.rst_q`, the
core power-up reset (`core_por_n`, 644 arcs), and its largest searches
visited 370,000 to 866,141 routing nodes each. The arcs that it routed
again and again end at the four slice LSR inputs of tile X29/Y62
(`debug-router-grade7-seed4.txt`). That tile holds a LUT RAM of the
resolver's order memory (its write slice and two data slices) and six
flip-flops of the R crossing into the core domain (`u_ack_core`), which
`core_por_n` resets. The LUT RAM's write enable enters the same tile
through its LSR wires (`LSR1` to `WRE0_SLICE`). The flip-flops' reset and
the RAM's write enable thus compete for the two LSR wires of one tile,
which the placer allowed; which of nextpnr's checks lets the placer do so
was not read in its source. `core_por_n` is not carried by a reset tree
(specification, section 3.2) and runs from one synchronizer at X118/Y43
to 644 flip-flop resets across the device.

## What is open

A fix is not yet tried. Candidates, each to be shown on this seed: a
branch of `core_por_n` for each unit group, as the rx power-up reset has,
so that no long net of it ends in a crowded tile; or keeping the R
crossing's flip-flops out of LUT RAM tiles. Whether grade 7 seed 1 and
grade 8 seed 2 slowed for the same reason was not checked. The second
router is not used, because it missed the clocks on the one placement
tried.
