# Release 3.3 on grades 8 and 7: three mends at the device pins

Release 3.3 is commit 54eabbc, the design of 41efe62. 41efe62 mends three
defects of release 3.2 that simulations at the device pins found, each
with device scenarios that fail on 0a8cb13 and pass now. After a break of
the forwarded clock the stopped receiver took R from corrupted words; a
link loss now restarts training and holds R until alignment. A chunk cut
by a link loss whose clock came back before the receiver's stop timed out
was reported with `RX_RESET`; it now takes the cause of the sequence. A
schema or `SLOT_ENABLE` write during an enable's column walk was refused;
every request is now answered at once and enable writes queue. 54c9ace
adds the refusal bound of the specification (section 7.4) to the
documents, and 54eabbc changes the crossing check (below). Files without
a suffix belong to this run.

## Run

`make release GRADE=8` and `make release GRADE=7` were started side by
side at 09:15 UTC, each in its own clean clone of 54c9ace with an empty
HOME and an empty `build/`. CI on 54c9ace, run beside them, passed in
8.5 minutes. Both targets ran seeds, timing report, bitstream, placement
picture, Murphi models, the full list and the four-state runs, and then
failed in their first signoff stage, the crossing check, at 10:00 (grade
8) and 10:29 (grade 7):

    ERROR: u_schema_store (ctrl to core, held request): not proved:
      u_schema_store.pending[3].DI is read outside the handshake and 7 more

The new queue of enable writes is mapped to flops without an enable pin,
whose feedback mux loads the held request only in the cycle of a new
request. The check took every enable-less flop that reads a held
register for a copy made on every edge, so the readers of the queue had
to read it only while the handshake was open. 54eabbc first tries such a
flop against the rule of any other sink and takes it for a copy only when
that fails. A netlist whose queue loads outside the handshake still fails
(`pending[3].DI is read outside the handshake and 19 more`, a scratch
synthesis checked against the grade 8 seed 1 log). 54eabbc changes only
`flow/crossings.py` and the README, no file that synthesis, place and
route or a testbench reads.

To end within the session, the coverage, netlist smoke, unit table and
rate stages were started by hand at 10:37 in the same clones with
`SIGNOFF_OUT` set to `build/signoff-hand`, and the crossing stage there
after 54eabbc was pulled into both clones at 10:59. The release targets
were not run again, so neither ran through as one target. CI on 54eabbc
passed in 14.3 minutes beside those stages. The hand-started stages ended
by 11:31: coverage over 127 runs of the full list, the netlist smoke runs,
the unit tables and 37 rate runs on each grade.

## Place and route

Figures are MHz from `timing-grade*-seed*.txt`, against release 3.2
(a03af91, `runs/release-3.2`).

| Grade | Seed | rx_clk 3.2 | rx_clk 3.3 | tx_clk 3.2 | tx_clk 3.3 | core_clk 3.2 | core_clk 3.3 | ctrl_clk 3.2 | ctrl_clk 3.3 | First router (s) | 3.3 result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 151.03 | 162.81 | 164.15 | 180.02 | 99.57 | 93.86 | 145.60 | 141.86 | 798 | closed |
| 8 | 2 | 159.82 | 168.75 | 170.44 | 158.78 | 101.07 | 100.44 | 155.93 | 145.20 | 874 | closed |
| 8 | 3 | 165.32 | 157.75 | 172.15 | 183.49 | 103.63 | 102.17 | 134.68 | 142.57 | 432 | closed |
| 8 | 4 | 158.50 | 167.79 | 184.40 | 167.95 | 98.65 | 94.36 | 144.38 | 154.42 | 733 | closed |
| 7 | 1 | 135.56 | 145.33 | 159.82 | 152.53 | 83.55 | 84.18 | 143.16 | 118.01 | 1,156 | closed |
| 7 | 2 | 122.34 | 159.77 | 166.69 | 135.72 | 86.91 | 87.97 | 128.85 | 126.49 | 437 | closed |
| 7 | 3 | 122.67 | 127.02 | 172.18 | 142.82 | 84.64 | 72.00 | 132.22 | 120.92 | 2,615 | misses core_clk |
| 7 | 4 | 144.82 | 129.97 | 161.13 | 168.44 | 76.98 | 85.87 | 131.49 | 102.11 | 554 | closed |

Hold is met on every seed. Grade 8 meets the release rule with all four
seeds, grade 7 with seeds 1, 2 and 4. No seed stalled in the router. A
trial route of the same RTL (41efe62 before its tests were added) from
another clone gave the same figures on every seed. Grade 7 seed 3 misses
core_clk inside lane 3, from the tokenizer's group register through the
projected-map LUT RAM into the compaction's staged register (README known
issue 18):

    clk-to-q  0.46 g_lane[3].u_parse_lane.u_tokenizer.group_TRELLIS_FF_Q_3.Q
    ...       projected_map reads and seven LUTs, one net of 3.63 ns
    setup     0.00 g_lane[3].u_parse_lane.u_compact.staged_TRELLIS_FF_Q_126.DI
    13.89 ns, 2.33 ns logic, 11.56 ns routing

The worst core_clk paths of the other seeds also lie inside one lane
(tokenizer into compaction, compaction registers, a timestamp or decimal
caster stage), and the worst rx_clk paths inside the receiver's
acceptance and word decisions or the descriptor FIFO's pointer into the
grant FIFO. None passes the resolver's realign register, the receiver's
training restart or the schema store's queue.

## Release checks

| Check | Grade 8 (90 MHz core) | Grade 7 (75 MHz core) |
|---|---|---|
| seeds | 4 of 4 closed | 3 of 4 closed (1, 2 and 4) |
| Murphi models | 6 passed | 6 passed |
| full device list, bit-exact | 131 passed, 0 failed | 131 passed, 0 failed |
| four-state runs, the rx, tx and ctrl resets in mid-traffic among them | 10 passed (`four-state-grade8.txt`) | 10 passed (`four-state-grade7.txt`) |
| crossings (seed 1 route, by hand at 54eabbc) | 106 crossings, 28 rows, 0 problems (`crossings-grade8.txt`) | 106 crossings, 28 rows, 0 problems (`crossings-grade7.txt`) |
| line coverage (by hand) | 98.4% of 4,127 RTL lines from 127 runs (`coverage-grade8.txt`) | 98.4% of 4,127 RTL lines from 127 runs (`coverage-grade7.txt`) |
| netlist smoke run (by hand) | 2 passed (`gate-smoke-grade8.txt`) | 2 passed (`gate-smoke-grade7.txt`) |
| unit table (by hand) | 52,968 LUTs, 35,533 flip-flops, 131 block RAMs, 80 multipliers (`units-grade8.txt`) | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers; resolver 1,732 LUTs (110%, at its limit), register bank 1,066 (109%), crg 199 (110%); timestamp casters within budget (`units-grade7.txt`) |
| rate (by hand) | 37 of 37 runs met at 90 MHz, wall 2,201 s (`rate-grade8.txt`) | 37 of 37 runs met at 75 MHz, wall 2,194 s (`rate-grade7.txt`) |

The crossing count rose from 105 to 106 with the realign request of the
resolver, which crosses to rx_clk in `cdc_sync` (`u_rx_realign`).

## Not checked

The release targets did not run through as one target, as described
above. The resolver has no out of context script; link_rx was timed
alone on the RTL of 41efe62 (`runs/ooc-scanner`, section 8) and the
packer and link_tx were not timed again, because the mends do not touch
them. No scenario fills the queue of enable writes, and none runs a core
reset after the rx reset sequences of `smoke_stale_framing`.
