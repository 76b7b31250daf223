# Release 3.2 on grades 8 and 7: six mends at the device pins

Release 3.2 is commit a03af91, the design of c691bb5. c691bb5 mends six
defects of release 3.1 that simulations at the device pins found, each
with a device scenario that failed on 1aa36c2 and passes now: the rx
reset sequence deadlocked when the abort list was full and the return
stream unacknowledged, a flood of refused chunks lost records at 75 MHz,
a tx reset sent TRAIN with the receiver aligned, two close resend toggles
gave no resend, a PLL A unlock started a core reset after an odd number
of core reset commands, and a tx reset cleared or retook the counter
snapshot. a03af91 only declares a testbench variable before its first
use, which Icarus requires. Files without a suffix belong to this run.

## Trial route before the release

An earlier form of the change, whose abort write pointer moved with the
push, was routed on all eight seeds before the release commit. Grade 8
seeds 3 and 4 closed (core_clk 90.67 and 93.86 MHz) and grade 7 seed 4
closed at 76.47 MHz, whose worst core_clk path ran from the resolver's
descriptor stage through the descriptor FIFO's read and `abort_push` into
the enable of the abort write pointer, 13.08 ns with 10.75 ns of routing.
The other seeds were stopped. c691bb5 therefore stages every list entry
for a cycle before its write, so the pointer moves from a register, and
the staging of the files-in-flight entries through the same register
keeps the resolver at 1,724 of the 1,732 LUTs its growth allows (a first
staging of the abort entries alone took 1,755). No worst path of the
release routes passes the abort path.

## Run

`make release GRADE=8` and `make release GRADE=7` were started side by
side at 01:40 UTC, each in its own clean clone of c691bb5 with an empty
HOME and an empty `build/`. CI on c691bb5, run beside them, failed in its
four-state stage: the Icarus build stopped on a bridge variable used
before its declaration. a03af91 moves the declaration, and it was pulled
into both release clones at 01:51, during the seeds stage and before any
testbench stage; it changes no file that synthesis or place and route
read. CI on a03af91 then passed in 8.0 minutes beside the seeds.

The targets ran seeds, timing report, bitstream, placement picture,
Murphi models, the full list, the four-state runs, crossings and
coverage. To end within the session, the unit tables, rate runs,
crossing checks and netlist smoke runs were started by hand in the same
clones with `SIGNOFF_OUT` set to `build/signoff-hand`. A coverage run
started by hand in the grade 7 clone overlapped that target's own
coverage stage in the same `build/tb/coverage` folder for about 9
minutes and was stopped; the target's coverage figure is the one
recorded.
Both targets then ran through every stage of their own signoff and
ended at 03:48 UTC, 2 h 8 min after the start: crossings (105, 0
problems), coverage, netlist smoke (2 passed, block RAM model check
passed), unit table (grade 7 every unit within 110%) and rate (37 of 37
on each grade, wall 1,568 s and 1,534 s). Their figures equal those of
the hand-started runs recorded here. The two missed seeds of grade 7 end
their seeds stage with an error that the target ignores by design.

## Place and route

Figures are MHz from `timing-grade*-seed*.txt`, against release 3.1
(9b01a74, `runs/release-3.1`).

| Grade | Seed | rx_clk 3.1 | rx_clk 3.2 | tx_clk 3.1 | tx_clk 3.2 | core_clk 3.1 | core_clk 3.2 | ctrl_clk 3.1 | ctrl_clk 3.2 | First router (s) | 3.2 result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 157.88 | 151.03 | 196.04 | 164.15 | 101.41 | 99.57 | 132.68 | 145.60 | 379 | closed |
| 8 | 2 | 160.08 | 159.82 | 181.42 | 170.44 | 86.33 | 101.07 | 132.31 | 155.93 | 556 | closed |
| 8 | 3 | 157.51 | 165.32 | 160.80 | 172.15 | 92.57 | 103.63 | 129.37 | 134.68 | 1,600 | closed |
| 8 | 4 | stopped | 158.50 | stopped | 184.40 | stopped | 98.65 | stopped | 144.38 | 524 | closed |
| 7 | 1 | 144.01 | 135.56 | 174.28 | 159.82 | 89.90 | 83.55 | 123.64 | 143.16 | 611 | closed |
| 7 | 2 | 135.78 | 122.34 | 155.67 | 166.69 | 92.61 | 86.91 | 118.69 | 128.85 | 1,731 | misses rx_clk |
| 7 | 3 | 137.65 | 122.67 | 150.13 | 172.18 | 76.59 | 84.64 | 140.69 | 132.22 | 1,265 | misses rx_clk |
| 7 | 4 | 141.62 | 144.82 | 167.73 | 161.13 | 78.11 | 76.98 | 99.71 | 131.49 | 1,249 | closed |

Hold is met on every seed. Grade 8 meets the release rule with all four
seeds, grade 7 with seeds 1 and 4. No seed stalled in the router. The
worst core_clk paths stay inside one lane: the tokenizer's group into the
compaction's staged register (grade 8 seed 1, grade 7 seeds 2 and 4),
the compaction's column map or work register (grade 8 seed 2, grade 7
seed 3), the tokenizer's class register (grade 8 seed 3) and a caster
stage (grade 8 seed 4, grade 7 seed 1). Grade 7 seeds 2 and 3 miss rx_clk
on one path family of the receiver, from the header decision through the
acceptance into the grant FIFO's read pointer:

    clk-to-q  0.460 u_link_rx.old_ends_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q [26, 77]
    ...       eight LUTs through u_link_rx.accept_LUT4_Z [27, 68]
    setup     0.000 u_grant_fifo.rd_gray_TRELLIS_FF_Q_3 [28, 65]
    total 8.17 ns, routing 6.05 ns (grade 7 seed 2)

The mends do not touch that path. Out of context at c691bb5 link_rx
meets 167 MHz on seeds 1, 2 and 4 and misses it on seed 3 (163.37 MHz)
on the framing loss decision (`runs/ooc-scanner`, section 7).

## Release checks

| Check | Grade 8 (90 MHz core) | Grade 7 (75 MHz core) |
|---|---|---|
| seeds | 4 of 4 closed | 2 of 4 closed (1 and 4) |
| Murphi models | 6 passed | 6 passed |
| full device list, bit-exact | 115 passed, 0 failed | 115 passed, 0 failed |
| four-state runs, the rx, tx and ctrl resets in mid-traffic among them | 10 passed (`four-state-grade8.txt`) | 10 passed (`four-state-grade7.txt`) |
| crossings (seed 1 route, by hand) | 105 crossings, 28 rows, 0 problems (`crossings-grade8.txt`) | 105 crossings, 28 rows, 0 problems (`crossings-grade7.txt`) |
| line coverage | 98.4% of 4,078 RTL lines from 111 runs (`coverage-grade8.txt`) | 98.4% of 4,078 RTL lines from 111 runs (`coverage-grade7.txt`) |
| netlist smoke run (by hand) | 2 passed (`gate-smoke-grade8.txt`) | 2 passed (`gate-smoke-grade7.txt`) |
| unit table (by hand) | 52,934 LUTs, 35,503 flip-flops, 131 block RAMs, 80 multipliers (`units-grade8.txt`) | every unit within 110% of the baseline in LUTs, footprint, RAMs and multipliers; resolver 1,724 LUTs (109%), crg 199 (110%); timestamp casters 5,456 LUTs of 6,000 (`units-grade7.txt`) |
| rate (by hand) | 37 of 37 runs met at 90 MHz (`rate-grade8.txt`) | 37 of 37 runs met at 75 MHz (`rate-grade7.txt`) |

The crossing count rose from 104 to 105: the resend toggle now crosses to
tx_clk as a Gray count in `cdc_sync` instead of in the R crossing, the
command crossing of crg takes reset synchronizers of its own, and the
transmitter's counter snapshot takes the ctrl reset alone.

## Not checked

The packer, link_tx and link_rx were timed alone again on c691bb5
(`runs/ooc-packer`, `runs/ooc-tx`, `runs/ooc-scanner`); the resolver has
no such script. A
third rx reset sequence in a row without R, which would wait in its drain
for R, is argued in the specification (section 7.4) and not run.
