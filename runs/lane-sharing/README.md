# Lane registers shared through the memory passes

## Cause

Release 3.0 kept the fetch stage's window-write registers and the
compaction's `write_column` of every lane before the coarse pass, yet lane
3's `write_column` drove the read addresses of the projected-column map of
every lane. The yosys log of the release netlist shows the path. For read
port 5 of each lane's `projected_map` (the read of the word that a schema
write updates, addressed by `write_column`) `memory_dff` reports "merged
address FF to cell". The map is mapped to TRELLIS_DPR16X4, whose read is
asynchronous, so `memory_libmap` takes the register out again
("Extracted addr FF from read port 5 ... $rdreg[5]") as a new `$dff`
without keep. Its input is the schema store's column, the same in every
lane, and the `opt_merge` of the `map_ffram` step keeps one cell of equal
cells, preferring a kept one. The four extracted registers were joined into
lane 3's kept `write_column`.

The same sequence was run step by step on two `lane_compact` instances fed
by one schema write (a wrapper outside the repository): without a change,
lane 1's `write_column` drove the `RAD` pins of lane 0's map; with keep set
on the extracted registers after `map_ram`, each lane's map took its
address from its own register.

## Fix

`flow/synth.tcl` runs `synth_ecp5` up to `map_ffram`, sets keep on every
`$rdreg` cell of a lane memory, and then completes the mapping. It also
marks every lane cell with its `lane_index` after flattening, so that the
check can place a flip-flop in its lane whatever synthesis named it. The
count of 24 kept registers is gone; `flow/lane_sharing.py` checks the
mapped netlist in the synthesis target and before packing.

## Check on the release 3.0 netlist

The grade 7 netlist of release 3.0 (built from c201c65, not copied here)
carries no lane attribute, so the check places its flip-flops by name and
source file:

    python3 flow/lane_sharing.py \
      /var/cache/silverside-csv/rel32-g7/build/fpga/7/csv_top.json \
      --broadcasts flow/lane_broadcasts.tsv

    lane sharing: 36,522 registers, 381 reach two or more lanes
    ERROR: g_lane[3].u_parse_lane.u_compact.write_column_TRELLIS_FF_Q (rtl/core/lane_compact.sv) reaches lanes 0,1,2,3
    ...
    ERROR: g_lane[3].u_parse_lane.u_compact.write_column_TRELLIS_FF_Q_7 (rtl/core/lane_compact.sv) reaches lanes 0,1,2,3
    lane sharing: 128 registers reach two or more lanes and are not listed broadcasts

It exits with 1. The 128 are the 8 bits of `write_column`, 36 registers of
`lane_fetch` and 84 of `lane_queue`. The same lane RTL synthesized with the
lane attribute shows none of the 120 others (table below), so they are
taken to be flip-flops that synthesis named after a net of another lane,
not shared registers. That was not proved.

## Results

Each row is one `make GRADE=n synth` netlist checked with the committed
broadcast list (253 listed registers: receiver window-write bus, resolver
lane command, schema store lane writes and slot information, packer take
state).

| Netlist | TRELLIS_FF | LUT4 | Registers reaching two lanes, not listed | Check |
|---|---|---|---|---|
| release 3.0, grade 7 (c201c65) | 36,375 | 35,946 | 128 (8 of them `write_column`) | fails |
| a4e4503, grade 8, flow before the fix | 36,375 | 35,899 | 96 by name (8 `write_column`, 84 `lane_queue`, 4 `lane_fetch` not placed in a lane) | fails |
| c511e01 without the keep on the extracted registers, grade 8 | 36,375 | | 8 (`write_column` of lane 3, reaching lanes 0 to 3) | fails |
| c511e01, grade 8 | 36,439 | 35,903 | 0 | passes |
| c511e01, grade 7 | 36,439 | 35,892 | 0 | passes |

The 64 added flip-flops are the kept registers taken out of lane memories,
data registers of the lane queue's delay RAM among them.

## Unit table, grade 7

`make unit-table GRADE=7` on bdb7680 (hierarchical synthesis, RTL of
a4e4503) passes with the footprint limit. Lines from its comparison
(baseline, now, ratio):

| Unit | LUTs | Flip-flops | Footprint |
|---|---|---|---|
| parse lane 1 | 5,420, 5,866, 108% | 2,952, 3,195, 108% | 5,420, 5,866, 108% |
| decimal casters | 9,136, 8,804, 96% | 5,424, 5,960, 110% | 9,136, 8,804, 96% |
| date casters | 1,228, 1,264, 103% | 1,484, 1,596, 108% | 1,484, 1,596, 108% |
| resolver | 1,575, 1,708, 108% | 803, 941, 117% | 1,575, 1,708, 108% |
| crg | 181, 199, 110% | 102, 102, 100% | 181, 199, 110% |

The resolver's flip-flops are at 117% of the baseline while its footprint,
set by its LUTs, is at 108%. The date casters' footprint is set by their
flip-flops and is at 108%.

## Not checked

No place and route was run with the fix, so the effect on the core_clk
paths through the column map is not measured. The check was seen to fail
on a missing netlist, a netlist without its `netnames` section, a cell
with a private name, an unknown cell type and a broadcast list without its
header, each exiting with 1.
