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

for seeds 1 to 4 of both units, four runs at a time. `OOC_OUT` moves the
results to another folder. The script fails when a tool fails, when a frequency or utilisation figure cannot be read from a
log, or when a figure is below the target. The target can be given as the
first argument.

nextpnr prints one critical path per clock, which hides every other
failing path. To see them all, a run is repeated with
`--write <unit>.routed.json --post-route runs/ooc-scanner/route_delays.py`
and `ROUTE_DELAYS=<unit>.delays.json` in the environment, and then

    runs/ooc-scanner/endpoints.py <unit>.json <unit>.routed.json <unit>.delays.json 5.988

times every flip-flop and RAM write input and groups the endpoints above the
period by start register, end register and source line. On seed 1 of the
committed receiver its worst endpoint is 7.58 ns, the figure of the nextpnr
critical path of the same run. It fails on an empty delay file and on
missing arguments.

## 3. Results

The table gives the post-route figures of `run.sh` at 167 MHz. COMB and FF
are the nextpnr utilisation counts.

| Unit          | Seed | Fmax (MHz) | Target (MHz) | COMB | FF   | Result |
|---------------|------|------------|--------------|------|------|--------|
| chunk_scanner | 1    | 219.15     | 167          | 346  | 216  | pass   |
| chunk_scanner | 2    | 218.34     | 167          | 346  | 216  | pass   |
| chunk_scanner | 3    | 218.48     | 167          | 346  | 216  | pass   |
| chunk_scanner | 4    | 207.99     | 167          | 346  | 216  | pass   |
| link_rx       | 1    | 175.04     | 167          | 4254 | 3336 | pass   |
| link_rx       | 2    | 178.51     | 167          | 4254 | 3336 | pass   |
| link_rx       | 3    | 174.83     | 167          | 4254 | 3336 | pass   |
| link_rx       | 4    | 182.78     | 167          | 4254 | 3336 | pass   |

These are the receiver and scanner of commit 4117d74, step 16 below
(section 4.5).

    Info: Max frequency for clock 'clk': 174.83 MHz (PASS at 167.00 MHz)
    PASS

## 4. Receiver closure

### 4.1 First steps

The first receiver build made every chunk decision in one cycle. Its worst
path ran from the header compare through the acceptance checks, the queue
occupancy sum and the event select into the event pipeline enable, 14.9 ns in
all. Each step moved one path out of a single cycle. The table lists the
steps on seed 1 (seed 2 where run). Steps 1 to 3 were run by hand with the
same commands, seed 1 only.

| Step | Change                                                                 | Seed 1 (MHz) | Seed 2 (MHz) |
|------|------------------------------------------------------------------------|--------------|--------------|
| 0    | first build                                                            | 67.08        | 64.98        |
| 1    | header checks a cycle ahead, both outcomes of a commit kept             | 94.07        |              |
| 2    | occupancy counted a cycle late, write index limits registered          | 94.16        |              |
| 3    | training lag and maximum pipelined over two cycles                      | 106.46       |              |
| 4    | eye run compare taken from the old length, one carry chain              | 118.11       | 124.83       |
| 5    | word classes registered ahead of the frame logic                       | 130.11       | 122.09       |

### 4.2 All failing paths

After step 5 (rerun here at 131.89 MHz on seed 1) the endpoint report of
seed 1 showed 307 endpoints above 5.988 ns in six families, not one. The descriptor decision (stopping, word
kind, acceptance checks, grant and queue room) reached the event pipeline
and the chunk registers at 7.58 ns. The eye ring update began with a
`tap == 0` select and a compare chain. The training sequencer decoded its
`step` and `tick` counters into the enables of every pair's registers. The
header checks subtracted E plus one and the received word count in series
with their compares. The scanner took the quote prefix, the structural
masks and the line-feed masks in one stage. The 64-bit training word
compares fed the word classes.

Every step below kept the behaviour at the ports, the scanner latency of
five cycles and the training time of a pass. The private receiver bench
aligns, loses framing, realigns and stops at the same simulated times
before and after.

| Step | Change                                                                                   | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path after the step                         |
|------|------------------------------------------------------------------------------------------|--------|--------|--------|--------|---------------------------------------------------|
| 6    | tick phases and slip writes registered, descriptors built in a capture stage, E + 1 and the remaining word count kept as registers | 164.15 | 159.21 |        |        | scanner comma sum, length adder into header checks |
| 7    | scanner stages rebalanced, eye compares a cycle ahead, training words matched per pair nibble, word counts compared minus one | (1)    | 163.00 |        |        | capture flags into the occupancy adder             |
| 8    | one-hot slip select, data CRC as quarter parities a stage earlier, event count registered, both comma sums before the parity pick | 159.16 | 163.77 |        |        | state decode into the slip enables                 |
| 9    | slips in their own block, remaining count from the length field, occupancy formed before the pop | 165.04 | 162.47 |        |        | queue pointer compare into the pop                 |
| 10   | queue valid flag registered, TR_PHASE flag for the slips                                | 161.06 | 152.35 | 156.47 | 160.21 | training state bits into each other                |
| 11   | sequencer conditions registered a cycle ahead (step values, last tap, all centred, all found, verify done) | 170.62 | 156.96 | 149.79 | 157.63 | training state bits into each other                |
| 12   | two groups of assignments reordered in one block, no logic change                        | 156.47 | 157.70 | 168.58 | 159.11 | training state bits into each other                |
| 13   | an unused decision signal removed, no logic change                                       | 162.84 | 156.01 | 156.47 | 161.76 | state bits (seeds 1, 2, 4), chunk decision (seed 3) |

(1) The route of seed 1 was stopped after 4 min 42 s to keep to two runs
at a time, and was not repeated.

Steps 6 to 9 took the descriptor path, the header checks, the scanner and
the word classes off the list. From step 10 on, the critical path of every
seed ends at a one-hot state bit of the training sequencer, which yosys
recodes from `train_state`. After step 11 the endpoint report lists one
failing endpoint on seeds 2 and 4 and two on seed 3. All are state bits
except one header decision on seed 3 (`same_fields_c` into the capture
stage, 6.14 ns). The next-state logic of the state bits is five or six LUTs
deep although every condition is now a flip-flop, and most of the delay is
routing:

    Info: 1.71 ns logic, 4.86 ns routing

Steps 12 and 13 changed no logic, yet moved single seeds by up to 19 MHz
and the COMB count by 15 cells, because synthesis maps a reordered netlist
differently and the placer starts from there. A seed that passes once is
therefore no evidence of closure. The receiver sits at about 6.1 to 6.4 ns
on every seed, 0.15 to 0.42 ns above the period.

### 4.3 Sequencer transitions and the stop decision

The full routes of commit b88d88d on grade 8 (`runs/pnr-grade8-b88d88d`)
missed rx_clk in link_rx in two places, both routing-bound fan-out. On one seed the stop and link-loss decision of the
chunk stage (`take_stop`, `take_link`) fed the event logic and the window
write enable in the same cycle. On another, `step` and the state bits of
the training sequencer decoded straight into the enables of all 16 pairs.
An endpoint report of the committed receiver (seed 1, 5.6 ns) showed the
same two families at the top:

    5146 endpoints, 16 above 5.600 ns, worst 6.14 ns
      6.14    1  step_TRELLIS_FF_Q_CE_TRELLIS_FF_@ ->  DI via
      5.97    1  take_stop_TRELLIS_FF_CE_Q_TRELLI@ ->  DI via
      5.79    9  take_stop_TRELLIS_FF_CE@ ->  CE via

Step 14 made three changes. The sequencer is one-hot by hand, and a
transition clears the old state bit and sets the new one through a
registered `go` vector, so every transition spends one cycle with no
state bit set and no state action running. The word check of the last
training phase also runs in that cycle, so no training word goes
unchecked. The pair controls (eye ring clear, shift and pick, scan start,
measure and end, phase watch) are registered and decoded a cycle ahead
from the state bits and the tick counter, so no state decode sits in
front of the 368 eye ring flip-flops. The stop and link-loss decisions
are registered from the frame stage, and the stop no longer gates the
window write enable, because the word written in the stop cycle lands in
the window and tail entry of the chunk being aborted.

| Step | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------|--------|--------|--------|--------|--------|
| 13   | receiver before this step | 162.84 | 156.01 | 156.47 | 161.76 |
| 14   | transit cycle per transition, registered pair controls, registered stop and link loss | 176.80 | 178.67 | 170.88 | 167.53 |

A rerun of step 13 on seed 1 gave 162.87 MHz. Its seed 4 was still routing
after 26 minutes and was stopped. The critical path of every seed after
step 14 is still six LUTs deep (1.50 to 1.71 ns logic, 3.89 to 4.26 ns
routing) and seed 4 passes by 0.02 ns, so a small change to the RTL can
move it below the target again. Seven transitions of a pass now take a
cycle each, and a training pass is 13,268 cycles instead of 13,261 (the
specification, section Relock). The device smoke list passed on this
receiver (21 passed, 0 failed).

Copies of a pair control for each group of pairs were not kept,
because yosys `opt_merge` folds registers with the same inputs into one
flip-flop, with or without a `keep` attribute on the signal. Each
control is therefore one flip-flop driving all pairs.

### 4.4 Frame index and eye minimum

Step 15 replaced the word count of the inbound header by the frame index
and made training refuse an eye below 14 taps. The frame stage derives a
frame's payload count from the length and the index. Three times the index
is formed in the word class stage, so the frame stage has one 9-bit
subtraction of the top seven length bits and a compare, and no multiply.
The chunk stage compares the index with the next index of the open chunk
instead of adding word counts, which removed the remaining-word adders.
The narrowest eye is kept as a running minimum during the pick.

| Step | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------|--------|--------|--------|--------|--------|
| 15   | frame index, eye minimum and eye outputs | 182.08 | 174.98 | 176.27 | 177.62 |

The receiver shrank to 4,219 COMB cells and 3,239 flip-flops. The
critical paths now carry 2.14 to 2.57 ns of logic and 2.92 to 3.57 ns of
routing.

### 4.5 Stop decision and word paths

The grade 7 full routes of the release design (`runs/pnr-grade7-632149d`)
were limited on rx_clk by one path, almost all routing:

    seed 1  rx_clk  u_link_rx.take_stop -> u_link_rx.crc_count CE   7.87 ns, 0.88 ns logic

The start register is the stop flag `stopping`, the only chunk-stage
register in the counter's enable, whose cell the netlist names after a
neighbouring net. The flag gated every word decision of the chunk stage,
so it reached the enables of the CRC error counter, the write index and
remaining-word counters, E and the open file, the chunk registers and the
acknowledgements. The route of seed 1 spent 6.99 ns reaching the counter's
enables.

Step 16 removed that fan-out and the next paths of the endpoint report
(threshold 5.25 ns) where the fix was cheap. Every change keeps each
decision and port in its cycle.

* The header, payload and trailer decisions are registered a cycle ahead
  from the frame stage with the stop folded in. The CRC error counter and
  the acknowledgement registers get their own registered decision, so the
  counter's 32 enables are driven by one flip-flop that the placer can put
  next to them. The stop flag now drives seven flip-flops and the mark and
  stopped logic.
* The frame stage tests the top length bits minus three times the index
  against 0 and 3 with two compares side by side instead of a subtraction
  followed by two compares, and takes the low two bits alone.
* The word classes read their own copy of the aligned word, because the CRC
  trees load every bit of it. Both registers sit in separate blocks with
  `(* keep *)`. With the attribute on the copy alone, `opt_merge` folded the
  original into the copy (64 flip-flops fewer in the slip block and one
  register with every load). In the netlist of 4117d74 the original drives
  3 to 14 loads a bit and the copy 1 to 4.
* The end-of-frame marker is compared a stage earlier, the header checks
  form "above zero" as "not below and not equal", the slip range check is
  plain logic instead of a carry chain, and the centre test at tap 0 is
  registered while the eye ring stands still.
* The scanner forms the restart of its comma count (line feed or first
  word) a stage earlier, so the count mux after the adders has one input
  fewer.

The table gives the figures at 167 MHz before and after. The rows of
7e7b36e and 4117d74 are `run.sh`. The row of 96ef184 and the endpoint
column come from the same nextpnr command with `--write` and
`--post-route` added (section 2), which gives the `run.sh` figures exactly
on both other commits. The endpoint column counts endpoints above 5.25 ns
in the report of `endpoints.py` for seeds 1 to 4.

| Commit | Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Endpoints above 5.25 ns |
|--------|------|--------|--------|--------|--------|-------------------------|
| 7e7b36e | chunk_scanner | 203.13 | 213.31 | 206.14 | 226.50 | |
| 4117d74 | chunk_scanner | 219.15 | 218.34 | 218.48 | 207.99 | |
| 7e7b36e | link_rx | 182.08 | 174.98 | 176.27 | 177.62 | 11, 9, 13, 16 |
| 96ef184 (decisions, frame compares only) | link_rx | 173.28 | 178.83 | 175.93 | 176.12 | |
| 4117d74 | link_rx | 175.04 | 178.51 | 174.83 | 182.78 | 20, 10, 11, 3 |

The out-of-context figures did not move. The worst path of each seed is now a different family, all
within 0.2 ns of each other: the sequencer's `all_centred` (seed 1), the
CRC compare into the registered decisions (seed 2), the eye ring signature
(seed 3) and the header checks after the sequence subtraction (seed 4).
Out of context the unit is placed in a compact block, so the fan-out that
limited the full route never led here, and the gain of step 16 can only be
judged in a full route.

A further change registered `&(centred | at_centre)` for the centre moves,
which took `all_centred` off seed 1, and gave 172.21, 170.10, 180.64 and
173.70 MHz, with the worst paths moved to the eye update, the event queue
enable and the header checks. It was not kept.

On 4117d74 the unit benches (6) and the device smoke list (40 runs)
passed, both run one comment word before it, and the full device list (71
runs, bit-exact against the model) and the four-state Icarus run of the CI
list passed on 4117d74 itself. The whole
design synthesizes and packs for grade 7. Grade 8 synthesis was not run. In the synthesized
design the word copy keeps its 64 flip-flops and the registered CRC error
decision drives the 32 counter enables alone. The smoke list was also run
on a scratch copy of the tree, not committed, in which csv_top places the
receiver of 7e7b36e beside the new one on the same inputs and compares
every output in every rx_clk cycle (the descriptor while it is valid). The
40 runs showed no difference. The comparison was seen to fail on
`smoke_basic` with the CRC error decision inverted. With `take_stop`
dropped from the stop term of the registered decisions it stayed silent on
`smoke_core_in_chunk`, `smoke_reset_core` and `smoke_reset_rx`. That is
expected, because in that cycle the frame write flag is already clear, a
stop never meets a header or trailer, and an idle word repeats R, so the
comparison shows equal outputs and not equal internal state.

The receiver grew to 4,254 COMB cells and 3,336 flip-flops, from 4,219 and
3,239 (0.8% and 3.0%). `endpoints.py` stopped with an index error on a
routed net whose bit lies beyond the width of its synthesized namesake. It
now falls back to the cell name.

## 5. Release design (b36ca29)

Commit b36ca29 gives the CRC error decision and the training sequencer's
entry flags a power-up value and drops the rx reset from the enables of
the CRC error count and the eye width (commit cb48ddc), so that the reset
tree no longer feeds logic. The script run on that commit printed the
same figures as 4117d74: link_rx 175.04, 178.51, 174.83 and 182.78 MHz,
chunk_scanner 219.15, 218.34, 218.48 and 207.99 MHz on grade 7 at
167 MHz, 4,254 COMB and 3,336 FF.

## 6. Open items

The following remain open after these runs.

* The lowest seed of link_rx meets 167 MHz by 0.29 ns (174.83 MHz, commit
  4117d74), as before step 16 (174.98 MHz). On every seed three to six path
  families lie within 0.3 ns of the worst, and which one leads changes with
  the seed.
* Step 16 has not been through a full route. Whether it restores the
  grade 7 rx_clk margin of the release design is not known.
* The receiver grew from 3,628 to 4,219 COMB cells and from 2,818 to 3,239
  flip-flops, about 16% and 15%. It already exceeded the 2,500 LUTs of the
  requirements' estimate, and the growth is above the tenth allowed to an
  existing unit on grade 7.
* The runs are out of context, so paths from and to the ports are not timed,
  and hold figures were not examined. A full route on grade 8 of this
  receiver on top of commit ff50bca, not yet committed, met rx_clk at
  151.77 MHz on seed 1 and 148.48 MHz on seed 4 (seed 4 missed core_clk
  at 86.11 MHz outside the receiver). It needs a record from a commit.
* `run.sh` was seen to fail on an impossible target (400 MHz), on a
  synthesis error, and with a stand-in `nextpnr-ecp5` that writes no log
  ("figure missing" for every run), each with exit status 1.

## 7. Release 3.2 design (c691bb5)

The script, which now also reads `rtl/common/reset_branch.sv` for the
receiver's reset branches of release 3.1, was run on c691bb5, where a
stopped receiver still takes R until its stop request falls. Grade 7,
target 167 MHz:

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | COMB | FF |
|---|---|---|---|---|---|---|
| chunk_scanner | 219.15 | 218.34 | 218.48 | 207.99 | 346 | 216 |
| link_rx | 173.70 | 174.49 | 163.37 | 175.07 | 4216 | 3345 |

link_rx seed 3 misses the target. Its worst path runs from a phase
register of the alignment through the framing loss decision, six LUTs
and 6.12 ns with 4.41 ns of routing, and does not pass the
acknowledgement logic that c691bb5 changed. The receiver was not timed
alone with the reset branches before this run, so the share of the
branches and of the change in the lower figure was not separated. In the
release routes grade 7 seeds 2 and 3 miss rx_clk on another receiver
path, the header decision into the grant FIFO (`runs/release-3.2`).

## 8. Release 3.3 design (41efe62)

The script was run on the RTL of 41efe62, where a link loss restarts
training and holds R until alignment, before the tests of that commit were
added (the `rtl/` tree is the same). Grade 7, target 167 MHz:

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | COMB | FF |
|---|---|---|---|---|---|---|
| chunk_scanner | 219.15 | 218.34 | 218.48 | 207.99 | 346 | 216 |
| link_rx | 177.27 | 173.28 | 178.64 | 173.82 | 4203 | 3347 |

Every seed meets the target. Seed 3 gains 15.27 MHz over c691bb5 with
13 LUTs fewer, which is placement spread rather than a path that the
change shortened; its worst path was not looked at.
