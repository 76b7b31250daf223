# Routing congestion of the timestamp design, and its fixes

## Question

In the release 3.0 runs of b45c3d5 (design of bd14fc2), nextpnr's first
router stalled on grade 7 seeds 1 to 3 and grade 8 seed 3 with tens of
thousands of arcs left after 4,500 s (`runs/release-3.0`). The placement
holds 65% of the LUTs and 80 multipliers. This record finds where the
wire goes and what lets the seeds route.

## Runs

All runs use `make seeds` (static placer, first router, four seeds side
by side) unless a row says otherwise, with `PNR_WALL=6000`. The
diagnostic runs were started by hand with the same nextpnr options.

1. bd14fc2, grade 7 seed 1, placement only, with `flow/net_dump.py` as
   the pre-route script, then `flow/net_spread.py` on its output.
2. bd14fc2, grade 7 seed 1, the second router with `--tmg-ripup` and
   `--router2-heatmap`, to see the congestion by net and whether the
   second router meets the clocks.
3. 19aa651: core and rx resets through a DCCA each.
4. 9cea624: 19aa651 with the lane registers kept apart in synthesis
   (`flow/synth.tcl`), grade 7 only.
5. f761ec0: 9cea624 with the tx reset through a DCCA as well, and the
   receiver's CRC error count taking the registered compare a cycle
   later. The timing reports here (`timing-grade*-seed*.txt`) and the
   placement picture are from this run.
6. 19aa651, grade 7 seeds 1 to 4 with the second router and
   `--tmg-ripup`.

## Where the wire goes (runs 1 and 2)

Sum of driver-to-sink distances in tiles, grade 7 seed 1 of bd14fc2
(`net-spread-bd14fc2-grade7-seed1.txt`):

| Net | Sinks | Share of the sum over all nets |
|---|---|---|
| core reset, from the synchronizer's flop | 5,612 | 12.6% |
| constant zero (`$PACKER_GND_NET`), mostly carry and LUT RAM inputs | 5,485 | 10.6% |
| rx reset | 3,316 | 4.8% |
| constant one | 1,075 | 3.2% |
| every other net | | below 1.1% each |

The first pass of the second router had 65,102 overused wires of
1,027,795, spread over the whole device rather than in one spot. By net,
the constant zero (532 overused wires), a lane 3 queue read-issue net
(404) and the core reset (403) came first, then the compaction `finished`
nets of all four lanes (297 to 325). The second router reached no
overuse in 890 s, but core_clk missed at 74.37 MHz (rx_clk 125.06, tx_clk
126.94): its worst path ran inside lane 3's decimal caster, 13.45 ns with
10.10 ns of routing, from (114,17) to the top edge of the device.

A netlist walk found 305 flops that drive cells in two or more lanes.
Besides the broadcasts by design (the resolver's command, the schema
store's lane writes), synthesis had merged the fetch stage's window-write
registers of the four lanes into lane 3's copy (64 bits of data, 11 of
word address, 4 of entry, 3 of window, the enable) and the compaction's
column register, so these nets ran from one lane into all four.

## Results

Figures are MHz, seeds 1 to 4; "stopped" is a seed still routing when
the wall-clock limit ended it.

| Run | Grade | rx_clk (125) | tx_clk (125) | core_clk | Routing time (s) | Seeds closed |
|---|---|---|---|---|---|---|
| b45c3d5 (`runs/release-3.0`) | 7 | stopped, stopped, stopped, 134.92 | stopped, stopped, stopped, 169.92 | stopped, stopped, stopped, 79.21 | over 3,500 on seeds 1 to 3 | 4 |
| 19aa651 | 7 | 116.55, 119.70, stopped, 117.62 | 154.51, 131.37, stopped, 142.59 | 80.60, 82.26, stopped, 80.85 | 2,781, 1,254, stopped, 1,601 | none |
| 19aa651 | 8 | 156.23, 134.83, 132.14, stopped | 173.31, 144.89, 156.35, stopped | 91.07, 98.27, 97.92, stopped | 1,604, 1,422, 1,602, stopped | 1, 2 and 3 |
| 9cea624 | 7 | 124.58, 131.53, 126.41, 132.19 | 150.97, 163.21, 124.56, 129.90 | 90.99, 76.44, 82.35, 84.60 | 1,123, 1,053, 1,312, 1,443 | 2 and 4 |
| f761ec0 | 7 | 132.45, 119.30, 125.60, 128.83 | 156.10, 155.42, 148.37, 143.00 | 80.43, 87.81, 90.24, 88.97 | 1,868, 1,639, 1,006, 1,089 | 1, 3 and 4 |
| f761ec0 | 8 | 157.75, 162.47, 157.48, 164.34 | 161.06, 151.29, 157.51, 166.69 | 95.69, 84.12, 104.56, 88.21 | 959, 1,944, 1,623, 1,835 | 1 and 3 |

The 19aa651 runs stopped by hand are grade 7 seed 3 (85,218 arcs left
after 3,150 s) and grade 8 seed 4 (9,126 arcs left after 2,619 s, stopped
to free a core). Hold is met on every routed seed (nextpnr reports no hold
path below 0 ns).

On 19aa651 the misses of grade 7 are rx_clk paths across the device: on
seed 2 the receiver's CRC count into the CRC-error compare of `csv_top`
(8.35 ns, 6.65 ns of routing), on seed 4 the rx power-up reset from
(92,4) to (20,81). On 9cea624 grade 7 seed 1 missed rx_clk by 0.3% on the
receiver's CRC error decision, the 32-bit compare and the frame decode in
one path of 8.03 ns, and seed 3 missed tx_clk by 0.3% on the tx reset's
path into a reset synchronizer from (124,29) to (30,51). f761ec0 takes
both at their cause. The worst core_clk path of f761ec0 grade 7 seed 1
runs from a timestamp caster's power register at (90,68) to its
multiplier at (9,58) and back to (78,59), 12.43 ns with 8.48 ns of
routing: the multipliers of one caster are placed far apart.

Run 6, the second router on 19aa651 grade 7, reached no overuse on seeds
2 and 4 but kept ripping up 11 to 90 timing-failing arcs for over 400
iterations without ending, and seeds 1 and 3 still had overuse after 89
and 25 iterations; all four were stopped after about 55 minutes. The
second router is not used.

## What the fixes do

The kept lane registers (9cea624) made the difference: with them every
grade 7 seed routed in 17 to 24 minutes, where the same design without
them stalled on seed 3 and took up to 46 minutes. The DCCAs of the
resets do less than intended. The net spread of f761ec0 grade 7 seed 1
(`net-spread-f761ec0-grade7-seed1.txt`) shows why: the DCCA carries the
active-low reset, synthesis inverts it in one LUT for the flops' active
high reset, and that LUT drives the 5,590 core and 3,263 rx flop resets
through general routing (9.7% and 3.2% of the sum). Carrying the
active-high reset on the global network is open (README, known issue
19).

A trial that carries the active-high resets on the global networks
(the inversion after the DCCA in the RTL, so that synthesis folds both
inversions into the flops and every reset input of the 5,590 core, 3,263
rx and 340 tx flops takes its DCCA output, checked on the grade 7
netlist) was routed on grade 7 seeds 1 and 2 at low priority beside the
release runs. On seed 1 the first router rerouted 1,000 of every 1,000
arcs with rip-up from its start, 6,000 arcs in 1,739 s with 247,572
left, and was stopped. Seed 2 routed in 2,515 s; rx_clk missed at 120.99
MHz (tx_clk 149.79, core_clk 89.00, ctrl_clk 126.26). The trial was not
kept.

## Checks of this record's tools

`flow/synth.tcl` stops synthesis unless 24 lane registers are kept; a run
with the count set to 23 failed with "selection contains 24 elements
instead of the asserted 23", the run with 24 passed. `flow/net_spread.py`
fails on a line that is not three fields (exit 1).

## Not run

Crossings, coverage, the full list, the rate runs and the netlist smoke
run on f761ec0 are the release targets' stages, recorded in
`runs/release-3.0` once they have run. Grade 8 of 9cea624 was stopped
after placement to start f761ec0.
