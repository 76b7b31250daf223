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
synth_ecp5 -nowidelut -top $top -json $json

# ---------------------------------------------------------------- report
tee -o [file rootname $json].stat stat
