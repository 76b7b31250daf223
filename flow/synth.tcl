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
# Every lane registers the window writes and its compaction column from
# the same inputs, so the merge of equal cells would leave one copy of
# each register driving all four lanes across the device. These registers
# are kept, one set a lane, before the coarse pass merges them: six
# registers in each of the four lanes. A count other than 24 means that a
# register was renamed or added, and synthesis stops.
set lane_registers {w:*.u_fetch.write_* w:*.u_compact.write_column %u %ci1 t:\$dff %i}
synth_ecp5 -nowidelut -top $top -run begin:coarse
yosys proc
yosys flatten
select -assert-count 24 {*}$lane_registers
setattr -set keep 1 {*}$lane_registers
synth_ecp5 -nowidelut -top $top -json $json -run coarse:

# ---------------------------------------------------------------- report
tee -o [file rootname $json].stat stat
