# Domain reset trees and the rx_clk miss of grade 7 seed 2

## Question

Release 3.0 carried the core, rx and tx resets on DCCA globals, and
synthesis inverted each global in one LUT that drove 5,590, 3,263 and 340
flip-flop resets through general routing. Grade 7 seed 2 of release 3.0
missed rx_clk at 119.30 MHz. This record checks the register trees that
replaced the DCCAs in commit a7ff109 (merged in 131b8dd, with the
specification's section 3.2 of that commit) and traces the rx_clk miss.
The trees were taken out again in ecfd03b, before the release 3.1 runs,
because the committed seed of grade 7 did not finish routing with them
(last section).

## Cause of the rx_clk miss

The worst rx_clk path of release 3.0, grade 7 seed 2, was one net:

    clk-to-q  0.46  0.46 Source u_rx_por.rst_q_TRELLIS_FF_Q.Q
    routing   7.57  8.03 Net u_rx_por.rst_q (101,14) -> (13,77)
    setup     0.36  8.38 Source u_eye_taps_core.held_TRELLIS_FF_Q_2.LSR

`rx_por_n` resets 183 flip-flops, the rx halves of the value and pulse
crossings with the core among them. The placements of all eight release
3.0 runs (grades 7 and 8, seeds 1 to 4) put these in three groups: the
crossings at the receiver beside `u_link_rx`, the CRC error count and its
crossing near the top right (x 71 to 124, y 2 to 21), and the eye width
crossing at the left (x 8 to 37, y 48 to 84). One synchronizer reached all
three in one rx_clk cycle. Its distance to the farthest load was 98 to 151
tiles on grade 7, and in seed 2 the placer put it beside the CRC group, 151
tiles from the eye group. Only seed 2 missed, but the pattern is in every
run.

The fix gives each group a branch of its own (`u_reset_branch_por_link`,
`_crc`, `_eye`). In the grade 7 placements of a7ff109 the root reaches its
six branch registers within 16 to 40 tiles, and the farthest load of a
branch lies 87 tiles from it (CRC group, seed 2), each in its own cycle.

## Runs

Commit a7ff109 (later commits change no logic), `make seeds
GRADE=7` with the default `PNR_WALL=4500`, four seeds side by side on a
machine at a load of 17 to 29. Figures are MHz.

| Seed | rx_clk 3.0 | rx_clk now | tx_clk 3.0 | tx_clk now | core_clk 3.0 | core_clk now | Result |
|---|---|---|---|---|---|---|---|
| 1 | 132.45 | stopped | 156.10 | stopped | 80.43 | stopped | stopped at 4,500 s, 1,430 arcs left at 3,267 s of routing |
| 2 | 119.30 | stopped | 155.42 | stopped | 87.81 | stopped | stopped at 4,500 s, no progress after 35,263 arcs left at 2,099 s |
| 3 | 125.60 | 144.07 | 148.37 | 153.70 | 90.24 | 78.54 | closed |
| 4 | 128.83 | 141.42 | 143.00 | 153.14 | 88.97 | 75.52 | closed |

The worst paths of seeds 3 and 4 are data paths: rx_clk inside
`u_link_rx` (training and CRC count), tx_clk through the transmit FIFO's
fetch and `u_rx_status_tx`, and core_clk inside the lanes (lane 3's
`write_column` to its projected-column map, 4.32 ns in one net, and lane
2's `read_valid` across the die). No reset net is on a worst path. The
core_clk margins of seeds 3 and 4 are lower than in release 3.0 (4.7% and
0.7%).

`flow/reset_tree.py` (in 131b8dd) passes on the grade 7 and grade 8 netlists
(`reset-tree-grade7.txt`) and failed as intended on four bad inputs: the
netlist before the slip registers moved to their branch (training branch
at 1,018 flip-flops), the release 3.0 netlist (no branch), and two edited
copies of the grade 7 netlist, one with a LUT between the resolver's
branch and one lane flip-flop, one with lane 2's flip-flops taken straight
from the core root. `make unit-table GRADE=7` on a7ff109 holds every unit within 110% of its baseline (the resolver at 1,717 LUTs, 109%, with its branch), and `make crossings GRADE=7 SEED=3` reports 104 crossings,
28 rows and 0 problems (`crossings-grade7-seed3.txt`).

## Not settled

The rx_clk figure of seed 2 is not known, because its route was stopped.
Seed 1 is the committed seed, so grade 7 does not meet the release rule
with these runs. The first router ripped up 97% of its first 3,000 arcs on
seed 1, the pattern of the global-reset trial of `runs/pnr-congestion`,
but here no reset is on a global and nextpnr promoted only the four
clocks. The cause was not traced. Both seeds should be run again on an
idle machine before the wall is judged. Grade 8 was synthesized and
checked with `flow/reset_tree.py` but not routed.

## Outcome of the first run

The trees were not kept in release 3.1. With the committed seed of grade 7 stopped at
the wall, the release rule could not be met with them, and no time was
left to trace the router's rip-ups before the release runs, so commit
ecfd03b reverts 131b8dd whole, the `rx_por_n` branches included. Release
3.1 therefore carries the core, rx and tx resets on their DCCAs as in
release 3.0, and the cause of the grade 7 seed 2 rx_clk miss found above
is not removed in it. This is the second attempt at the reset nets after
the active-high globals of `runs/pnr-congestion`, and both stalled the
first router in the same way.

The stall is not shown to come from the trees. In the release 3.1 runs,
which carry the resets on their DCCAs, grade 7 seed 4 stalled the same
way (`runs/release-3.1`): its remaining arcs stayed near 139,750 while
the router took 80 to 260 s for each thousand arcs. Two seeds of four
with trees and one of four without is too few to tell the trees' part.

## Second run, on the release 3.1 design

Commit 8450c4d puts the trees back on the design of release 3.1
(registered caster multipliers, per-lane read address registers) and
lists the core reset root as a broadcast of the lane sharing check,
because it asserts each lane's branch. `make seeds` ran grade 7 seeds 1
and 2 and grade 8 seed 1 side by side from 04:00 UTC, beside the release
3.1 checks (load 8 to 11). Every seed routed with the first router, in
17 to 25 minutes of routing, and closed every clock with hold met:

| Grade | Seed | rx_clk | tx_clk | core_clk | ctrl_clk | Release 3.1 core_clk, without trees |
|---|---|---|---|---|---|---|
| 8 | 1 | 173.76 | 173.58 | 97.13 | 131.42 | 85.05 (misses) |
| 7 | 1 | 138.33 | 159.72 | 86.48 | 122.84 | 82.67 |
| 7 | 2 | 144.40 | 131.29 | 82.56 | 86.70 | 93.16 |

(`timing-grade*-seed*-release31.txt`, placement picture
`placement-grade8-seed1-release31.png`.) The worst core_clk paths run
inside a lane's compaction (`work` register to a status synchronizer
input, 8.10 ns of routing on grade 8 seed 1). Grade 8 seeds 2 to 4 and
grade 7 seeds 3 and 4 were not run, nor any check after routing, so the
release rule is not shown for this commit. Together with the stalls of
release 3.1 without trees (grade 7 seeds 3 and 4), these routes make the
trees' part in the first run's stalls doubtful.

## Afterwards

The trees of the second run went into the release targets on b40d17e and,
with a fix of the transmitter, into release 3.1 (9b01a74), which closes
grade 8 seeds 1 and 3 and all four grade 7 seeds
(`runs/release-3.1`). A stall of grade 7 seed 4 on b40d17e was traced to
the core power-up reset, which is not a tree (`runs/router-stalls`).
