# ============================================================================
# synth.tcl : yosys synthesis of csv_top for the ECP5
# ============================================================================

yosys -import

set top    $::env(FPGA_TOP)
set json   $::env(FPGA_JSON)
set cells  [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set library [file join [exec yosys-config --datdir] ecp5 cells_sim.v]

# ---------------------------------------------------------------- read
# The vendor cell library is read as blackboxes so that the primitive
# parameters are known to the elaborator. DP16KD is declared only in the
# simulation library, which is read as a library file for that reason.
read_slang -v $library -I [file dirname $library] --allow-lib-module-redef \
  $cells {*}$::env(FPGA_RTL) --top $top {*}$::env(FPGA_PARAMS)
hierarchy -check -top $top

# ---------------------------------------------------------------- map
synth_ecp5 -nowidelut -top $top -run begin:coarse
yosys proc
yosys flatten

# Every lane registers the window writes and its compaction column from
# the same inputs, so the merge of equal cells would leave one copy of
# each register driving all four lanes across the device. These registers
# are kept, one set a lane, before the coarse pass merges them.
setattr -set keep 1 w:*.u_fetch.write_* w:*.u_compact.write_column %u %ci1 t:\$dff %i

# Each cell of a lane is marked with its lane index, which the flip-flops
# carry into the netlist for flow/lane_sharing.py. Synthesis names most
# cells after a neighbouring net, so the name alone can point to another
# unit.
proc mark_lanes {} {
  foreach lane {0 1 2 3} {
    setattr -set lane_index $lane c:*g_lane?$lane?.* a:lane_index %d
  }
}
mark_lanes
synth_ecp5 -nowidelut -top $top -run coarse:map_ffram

# The LUT RAM mapping takes a read address register out of the memory
# again (the column register, which memory_dff had moved into the read
# port of the projected-column map) as a new register without keep, and
# the next merge joins the four lanes' copies into one. Each copy is kept.
setattr -set keep 1 c:*g_lane*rdreg*
mark_lanes
synth_ecp5 -nowidelut -top $top -json $json -run map_ffram:

# ---------------------------------------------------------------- report
tee -o [file rootname $json].stat stat
