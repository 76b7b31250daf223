# First runs of the release checks

## 1. Runs

The four release checks of `flow/signoff.mk` were brought up against the
design as it stood while its units were being finished. Each target writes
its report into `build/signoff`.

| Target | Reads | Judges |
|---|---|---|
| `crossings` | `build/fpga/<grade>/csv_top.json` and the routed `seed<seed>/nextpnr.log` | every crossing classified, mapped to a row of the crossing table, gray pointers and held values below the shorter period |
| `coverage` | Verilator line coverage of every device testbench run (`tb/run.py --coverage --list full`) | 90% of the lines under `rtl/` |
| `gate-smoke` | the synthesized netlist, written back by `write_verilog` | `smoke_basic` passes and `smoke_neg_mismatch` fails as it must |
| `rate` | a generated 16 MiB file whose output equals its input, at 90 and 75 MHz | committed input of 900 MB/s over the whole file and over its middle half |

The rate bench in `tb/rate` replaces `link_rx_phy` and `link_tx_phy` by
word-level models with the same ports, so `csv_top` is built unchanged and
the link runs one 64-bit word per 8 ns edge instead of bit by bit. It reaches
30 to 50 us of simulated time a second.

## 2. Rate

The first full-length runs missed the target at both core clocks. The input
rate settled at the output rate of the packer, which was 9.9 bytes a core
cycle at both clocks. Short files hid the limit, because 8 windows, 4 result
queues and the transmit FIFO buffer about 200 KiB, so the target uses a
16 MiB file. The first runs loaded the schema through a private stand-in of
the control units, which were not yet built. The stand-in touches only the
control path, and the 90 MHz run gave the same figures with the control
units in place.

The packer took one result queue word a cycle, and each scalar filled a word.
A row of the rate case is 33 queue words (20 decimals, 4 dates, 8 texts and
the row end) for 328 bytes of output, which gives 9.9 bytes a cycle against
the 16 bytes a cycle of the budget. A row of scalars alone would have given
8 bytes a cycle, or 720 MB/s at 90 MHz. The result queue word was then
changed to carry two scalar results, and `make rate` was repeated on the new
RTL. It passes, and both clocks now reach 959.7 MB/s, the payload rate of
the inbound link (48 of every 50 words at 1 GB/s), so the link and not the
core sets the rate.

The table gives the committed input and the output rate in MB/s for the
16 MiB file before and after the change.

| Core clock | Whole file before | Middle half before | Output before | Whole file after | Middle half after | Output after |
|---|---|---|---|---|---|---|
| 90 MHz | 896.4 | 892.4 | 891.6 | 959.7 | 959.7 | 958.5 |
| 75 MHz | 747.1 | 743.7 | 743.0 | 959.7 | 959.7 | 958.0 |

Shorter files before the change gave 959.5 MB/s (1 MiB) and 908.8 MB/s
(4 MiB) at 90 MHz, and 803.5 MB/s and 757.8 MB/s at 75 MHz.

## 3. Crossings

The crossing report of the grade 8 design, seed 1, was run twice: before the
control units were built (65 crossings, 17 problems) and after (119
crossings, 89 problems). Every gray pointer, held value and counter snapshot
is bounded. The worst pair holding one of them is core to ctrl at 5.48 ns
against the 11.11 ns of ctrl_clk, and the others stay below 3.6 ns against
8.00 ns:

```
u_desc_fifo      core to rx    gray pointer    6   3.59   8.00   descriptors                    ok
u_reload_value   core to rx    held value     56   3.59   8.00   E, open file, L, slot enables  ok
u_core_snapshot  core to ctrl  snapshot value 32   5.48  11.11   counters                       ok
crossings: 119 crossings, 18 table rows, 89 problems
```

No fix was made, because every problem lies in the RTL or in the crossing
table:

- The schema store carries schema writes from ctrl_clk to core_clk in its
  own request registers (`request_address`, `request_data`,
  `request_enable`), which core logic and the column RAM read directly. The
  request is synchronized, but the held data is not a `cdc_value`, so 37
  crossings land on ordinary core registers and RAM pins and are reported as
  unsynchronized. The answer comes back the same way: the ctrl side reads
  the core's `refused` flag directly into `schema_write_refused` and
  `slot_enable_refused` (`rtl/ctrl/schema_store.sv:72`).
- The CRC error count (`u_crc_errors`, rx to core), the framing loss pulse
  (`u_framing_lost`, rx to core), the rx stop handshake (`u_rx_stop_request`
  and `u_rx_stopped`) and `LAST_ABORT`, `LAST_LOST` and `LINK_STATE`
  (`u_event_values`, a `cdc_value` from core to ctrl) have no row.
- The board reset enters the power-up resets of every domain with the PLL
  lock, and `tx_gear_ready` (ctrl) enters the tx power-up reset, but the PLL
  lock row names the PLL as the only source. The heartbeat divider reset
  (`u_crg.u_seen_rst`, board reset to rx) has no row.

## 4. Coverage and gate-level smoke

Coverage was merged only from `smoke_basic` and `smoke_neg_mismatch`, both of
which stopped at the ID read while the control units were empty: 72.7% of
2615 lines, so the check failed as it must. The full list has not been run
with coverage since the device testbench began to pass.

The gate-level netlist of the empty control units built in Verilator in
325 s and ran at 17.5 us a second, and `smoke_basic` stopped there at the
same ID read as on the RTL. With the control units in place, `smoke_basic`
passes on the RTL (196.96 us simulated). The gate-level build of that netlist
was stopped after 32 minutes in the C++ compiler, which was building the
whole model as one file on a loaded machine, so its smoke test is still to
be run.

## 5. Checks seen to fail

Each check was given a bad input once.

| Check | Bad input | Result |
|---|---|---|
| `crossings.py` | no routed log | `cannot check: ... No such file` |
| `crossings.py` | log cut before `Routing complete` | `no 'Routing complete' line` |
| `crossings.py` | log older than the netlist | `... so it routed another netlist` |
| `crossings.py` | table without the descriptor row | `u_desc_fifo ...: no row` |
| `crossings.py` | rx to core path of 9.14 ns in the log | `u_ack_core (rx to core, held value): unbounded` |
| `crossings.py` | first stage of `u_rx_stopped` moved out of `cdc_sync` | `u_rx_stopped.meta (rx to core, UNSYNCHRONIZED)` |
| `coverage.py` | no data, a missing file, a file of garbage | each fails |
| `tb/rate` | one expected word flipped | `RATE FAIL return word 5000 is 0000000000000007, expected 0000000000000006` |
| `tb/rate/run.py` | the 16 MiB run at 90 MHz | `input_MBps 896.4 is below 900 MB/s` |

## 6. Not yet run

The coverage target on the full list, the gate-level smoke test of the
netlist with the control units, the crossing report at grade 7 and the
crossing report of any seed other than 1 have not been run.
