# Release 3.4 on grades 8 and 7: retraining at every link loss

Release 3.4 is commit 94916de. 30bd460 mends the case that the mend of
release 3.3 left: a second link loss inside one rx reset sequence, whose
drain waits for R, was not followed by training, and the receiver took R
from the corrupted idle words after it. Every link loss now toggles the
realign request, and each change of its synchronized copy restarts the
receiver's training and holds R until alignment. The same commit changes
the crossing check, which had bounded every held value and gray pointer
by the worst routed path of its clock pair (below). 94916de adds
`smoke_stale_breaks` and `smoke_stale_breaks_75mhz`, which fail on
ca67aae and pass now. Files without a suffix belong to this run.

## Run

`make release GRADE=8` and `make release GRADE=7` were started side by
side at 18:11 UTC, each in its own clean clone of 94916de with an empty
HOME and an empty `build/`, and each ran through as one target:
seeds, timing report, bitstream, placement picture, Murphi models, the
full list, the four-state runs and the signoff stages (crossings,
coverage, netlist smoke, unit table, rate). Both ended with status 0, grade 7 at 20:28 and
grade 8 at 20:37 UTC. CI on 79be4e7 (the same tree except
`flow/crossings.py`) passed in 12.8 minutes beside the seeds of an
earlier start.

Two earlier starts of the same targets were stopped before any
testbench stage. The first (51c2416) would have failed its four-state
stage, because the bridge read its new comma lists through a `ref`
argument that Icarus does not support (found by CI on 51c2416, `sorry:
Reference ports not supported yet`). The second (79be4e7) carried a
first version of the crossing change, which on a trial route found no
routed figure for the schema store's LUT RAM sinks (nextpnr packs them
into cells with a `$DPRAM_` suffix) and bounded the snapshot crossings by
ctrl_clk paths into the same registers. Both earlier starts had the RTL
of this run.

## Crossing check

A trial route of this design on grade 7 seed 1 (before the check
changed) failed the crossing check on three core to rx crossings:

    u_desc_fifo      core to rx  gray pointer  6   8.03  8.00  unbounded
    u_grant_fifo     core to rx  gray pointer  4   8.03  8.00  unbounded
    u_reload_value   core to rx  held value    56  8.03  8.00  unbounded
    core_clk to rx_clk  8.03  u_crg.u_core_por.rst_q -> u_rx_por.rst_q ... .LSR

The figure was the worst core_clk to rx_clk path of the route, the
asynchronous reset input of the rx power-up reset synchronizer, which is
none of the three crossings. Place and route now writes nextpnr's
detailed net timings into `report.json`, and each bounded crossing takes
the latest arrival at its own first registers plus the largest setup
time in the log, or the worst path of its clock pair where that is
shorter. nextpnr names only one launch domain per net, so the arrival is
the latest from any launch and can only overstate. With the same report
and one descriptor pointer arrival raised to 8.5 ns, against the trial
route's log, the check fails with `u_desc_fifo (core to rx, gray
pointer): unbounded`; without detailed timings it fails with "cannot
check".

## Place and route

Figures are MHz from `timing-grade*-seed*.txt`, against release 3.3
(routes of 54c9ace, `runs/release-3.3`). First router is the router1
time of each log.

| Grade | Seed | rx_clk 3.3 | rx_clk 3.4 | tx_clk 3.3 | tx_clk 3.4 | core_clk 3.3 | core_clk 3.4 | ctrl_clk 3.3 | ctrl_clk 3.4 | First router (s) | 3.4 result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 162.81 | 164.91 | 180.02 | 192.60 | 93.86 | 98.69 | 141.86 | 138.20 | 1,665 | closed |
| 8 | 2 | 168.75 | 179.37 | 158.78 | 194.97 | 100.44 | 100.82 | 145.20 | 120.66 | 1,129 | closed |
| 8 | 3 | 157.75 | 156.47 | 183.49 | 173.43 | 102.17 | 100.18 | 142.57 | 141.72 | 862 | closed |
| 8 | 4 | 167.79 | 150.26 | 167.95 | 188.86 | 94.36 | 91.90 | 154.42 | 148.61 | 1,434 | closed |
| 7 | 1 | 145.33 | 139.39 | 152.53 | 154.94 | 84.18 | 92.92 | 118.01 | 127.16 | 1,149 | closed |
| 7 | 2 | 159.77 | 143.82 | 135.72 | 169.09 | 87.97 | 90.59 | 126.49 | 120.24 | 942 | closed |
| 7 | 3 | 127.02 | 118.76 | 142.82 | 160.31 | 72.00 | 81.73 | 120.92 | 140.71 | 648 | misses rx_clk |
| 7 | 4 | 129.97 | 148.08 | 168.44 | 147.06 | 85.87 | 76.27 | 102.11 | 139.35 | 470 | closed |

Hold is met on every seed. Grade 8 meets the release rule with all four
seeds, grade 7 with seeds 1, 2 and 4. A trial route of grade 7 seed 1
from another clone of the same RTL gave the same figures. The grade 8
seed 1 router slowed to about 250 s a thousand arcs between 213,000 and
266,000 arcs in a trial route and then sped up again before that trial
was stopped; in this run it took 1,665 s in all. Grade 7 seed 3 misses rx_clk on the new restart path,
from the realign synchronizer's output through the hold of R into the
receiver's stop decision (README known issue 28):

    clk-to-q  0.46  u_rx_realign.q_TRELLIS_FF_Q.Q
    routing   4.43  net rx_realign_rx (50,28) -> (13,69)
    routing   2.41  (13,69) -> (18,37)
    setup     0.00  u_link_rx.take_stop_..._TRELLIS_FF_DI.DI
    8.42 ns, 1.08 ns logic, 7.34 ns routing

The thinnest closed seeds are grade 8 seed 4 (core_clk 2.1%, lane 2
tokenizer group register into the compaction's staged register, 8.87 ns
of routing) and grade 7 seed 4 (core_clk 1.7%, lane 0 fetch
`read_valid` into the enables of its held words, 11.61 ns of routing).
The other worst core_clk paths lie inside one lane or between the
resolver's order head and the packer. The worst rx_clk paths of the
closed seeds lie in the receiver's chunk, trailer and stop decisions, the
CRC error count, and the loads of the R and CRC crossings' held
registers.

## Release checks

| Check | Grade 8 (90 MHz core) | Grade 7 (75 MHz core) |
|---|---|---|
| seeds | 4 of 4 closed | 3 of 4 closed (1, 2 and 4) |
| Murphi models | 6 passed | 6 passed |
| full device list, bit-exact | 133 passed, 0 failed | 133 passed, 0 failed |
| four-state runs, the rx, tx and ctrl resets in mid-traffic among them | 10 passed (`four-state-grade8.txt`) | 10 passed (`four-state-grade7.txt`) |
| crossings (seed 1 route) | 106 crossings, 29 rows, 0 problems (`crossings-grade8.txt`) | 106 crossings, 29 rows, 0 problems (`crossings-grade7.txt`) |
| line coverage | 98.4% of 4,125 RTL lines from 129 runs (`coverage-grade8.txt`) | 98.4% of 4,125 RTL lines from 129 runs (`coverage-grade7.txt`) |
| netlist smoke run | 2 passed (`gate-smoke-grade8.txt`) | 2 passed (`gate-smoke-grade7.txt`) |
| unit table | 52,890 LUTs, 35,533 flip-flops, 131 block RAMs, 80 multipliers (`units-grade8.txt`) | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers; resolver 1,722 LUTs (109%), register bank 1,067 (109%), crg 199 (110%); timestamp casters within budget (`units-grade7.txt`) |
| rate | 37 of 37 runs met at 90 MHz, wall 1,735 s (`rate-grade8.txt`) | 37 of 37 runs met at 75 MHz, wall 1,676 s (`rate-grade7.txt`) |

The crossing table has 29 rows, one more than release 3.3, because the
realign request has a row of its own. On the grade 7 seed 1 route the
worst core_clk to rx_clk path is still the reset synchronizer's input
(8.03 ns), and the check bounds the crossings of that pair by their own
arrivals: descriptor pointer 1.88 ns, grant pointer 1.78 ns, reload
values 2.75 ns.

## Out of context

`runs/ooc-scanner/run.sh` on 94916de (grade 7, 167 MHz): chunk_scanner
207.99 to 219.15 MHz on seeds 1 to 4, link_rx 179.86, 178.32 and
186.01 MHz on seeds 1 to 3 and 163.67 MHz on seed 4, which misses. The
seed 4 path runs from a counter's carry chain through four LUTs into
another carry chain (6.11 ns, 4.40 ns of routing); its register names
are lost in synthesis and it was not traced further.

## Not checked

The resolver has no out of context script, and the packer and link_tx
were not timed again, because the mend does not touch them. The new runs
send two clock breaks into one waiting drain and only R values outside
the unacknowledged range; a corrupted R inside the range after a second
loss is seen only by the `ack_loss` assertion. The spacing of link
losses that the realign toggle relies on is argued, not asserted (README
known issue 27). No scenario fills the queue of enable writes, and none
runs a core reset after the rx reset sequences of `smoke_stale_framing`
or `smoke_stale_breaks`.
