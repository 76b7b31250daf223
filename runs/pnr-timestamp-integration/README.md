# Timestamp casters in the lanes, first full routes

## Run

The four timestamp casters were first routed with the design of commit
e6b0448, which has the casters wired into the lanes but not yet the
registered takes of `runs/pnr-registered-takes`. Grade 8 seed 1 and grade
7 seed 1 were run with `make pnr GRADE=8 SEED=1` and `make pnr GRADE=7
SEED=1` side by side, and both seeds again with `--router router2` on the
same netlists, to see whether the second router avoids the stalls of
router1.

## Results

| Grade | Router | rx_clk (125) | tx_clk (125) | core_clk (90 / 75) | ctrl_clk (50) | Routing time |
|---|---|---|---|---|---|---|
| 8 | router1 | 155.47 | 189.61 | 95.03 | 80.89 | closed |
| 7 | router1 | - | - | - | - | stopped after 9,801 s with 15,896 arcs left |
| 8 | router2 | 82.52 | 168.38 | 73.30 | 62.61 | 267 s |
| 7 | router2 | 84.74 | 122.74 | 57.78 | 110.45 | 476 s |

The grade 8 route uses 54,443 TRELLIS_COMB of 83,640 (65.1%), 36,115
TRELLIS_FF, 131 DP16KD and 80 MULT18X18D, against 48,575, 28,790, 131 and
32 for release 2.1, the growth that the budget of the timestamp casters
gives (specification, section 13.5). Its worst core_clk path lies inside
the packer, from `consume` through `finish` into the null bitmap, 10.52
ns with 6.33 ns of routing, and no caster path is near it:

    clk-to-q  0.40  0.40 Source u_packer.consume_..._TRELLIS_FF_Q_1.Q
    logic     0.18  5.29 Source u_packer.finish_LUT4_Z.F
    routing   1.61  8.55 Net u_packer.consume_..._CCU2C_CIN_S0[3] (90,62)
    (setup of u_packer.nulls_next, core_clk 95.03 MHz)

Router2 routes in minutes where router1 stalls, but it is not timing
driven enough for this design: every clock but ctrl_clk fails on both
grades. The flow keeps router1 and stops a run at a wall-clock limit
(`PNR_WALL`, 4,500 s) so that a stalled seed counts as not closed and a
release target ends (commit bd14fc2).

## Not run

Seeds 2 to 4, the crossing report, the unit table and hold figures beyond
the timing report were not run on e6b0448. The release runs of the merged
design take their place.
