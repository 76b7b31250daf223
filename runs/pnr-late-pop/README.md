# Late pop count in the lane reservation: full routes

## Change and run

The worst core_clk path of the grade 8 seed 1 release route of e2d6724
(`runs/release-2.1`) ran from the queue state of lane 3 through the
packer's `take_word` into the pop of lane 0 and on through its reservation
adder into the credit register, 10.35 ns with 7.97 ns of routing. The
change below makes the reservation take the registered pop, so that the
packer's decision ends at a flip-flop in each lane. The reservation then
reads one word too high for a cycle after a pop, which can only hold a
lane back, never overflow its queue.

```
-  assign reserved_next = reserved + 11'(issue && opens) - 11'(popped);
+  assign reserved_next = reserved + 11'(issue && opens) - 11'(popped_q);
+      popped_q      <= popped;        (with a reset, beside reserved)
```

The change was made on commit 10b8ae0, a branch off c7567f9 (design of
e2d6724), and was not merged. On that commit the lane bench passed
(129,927 checks, timed chunks unchanged), `make lint` gave no finding, and
the full device list passed 83 of 83 runs. `make seeds GRADE=8` and
`make seeds GRADE=7` ran side by side in one working copy.

## Result

Figures are core_clk in MHz (`timing-grade*-seed*.txt`). "Routing" means
the seed was still in a congested route when the runs were stopped at
05:00 UTC.

| Grade | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 8 (90) | e2d6724 | 96.64 | 86.30 | 99.70 | 100.22 |
| 8 (90) | 10b8ae0 | 92.11 | routing | 103.32 | 96.26 |
| 7 (75) | e2d6724 | 81.61 | 91.32 | 91.06 | 87.77 |
| 7 (75) | 10b8ae0 | 80.42 | 84.45 | 90.10 | routing |

Every finished seed closes all four clocks. No worst core_clk path of the
new routes passes the packer's `take_word`, so the change removes the
path it was aimed at. The seed 1 margins still fall, to 2.3% on grade 8
and 7.2% on grade 7, because the next paths are as long. Most of them lie
inside one lane, from the byte classes of the tokenizer to its walk
registers, with 7 to 9 ns of routing on two to three nanoseconds of logic:

    clk-to-q  0.40  0.40 g_lane[0].u_parse_lane.u_tokenizer.class_q_TRELLIS_FF_Q_42.Q   (grade 8 seed 3)
    setup     0.00  9.68 g_lane[0].u_parse_lane.u_tokenizer.walks_q_TRELLIS_FF_Q_40.D
    2.56 ns logic, 7.12 ns routing

The grade 8 seed 1 path runs from the record counter of the row-stream
monitor in `csv_top` into the `last_lost_core` enable (10.86 ns, 8.84 ns
of routing), and the grade 7 seed 1 path from lane 2's tokenizer group into
its staged group (12.43 ns, 10.10 ns of routing).

The core_clk margin of the full routes is therefore set by how far the
placer spreads a unit's logic, not by one path, and moving one path family
moves the worst path to the next. The change was not kept, because it
costs a review and a new release run and gave no margin on either
committed seed. The grade 8 seed 1 route uses 48,574 TRELLIS_COMB and
28,794 TRELLIS_FF (`placement-grade8-seed1.png`).

## Not run

Grade 8 seed 2 and grade 7 seed 4 were stopped while routing, so they have
no figures. The four-state run, the rate runs and the signoff checks were
not run on 10b8ae0.
