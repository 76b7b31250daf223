# ============================================================================
# synth.tcl : yosys synthesis of csv_top for the ECP5
# ============================================================================

yosys -import

set top    $::env(FPGA_TOP)
set json   $::env(FPGA_JSON)
set cells  [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# ---------------------------------------------------------------- read
# The vendor cell library is read as blackboxes so that the primitive
# parameters are known to the elaborator.
read_slang $cells {*}$::env(FPGA_RTL) --top $top {*}$::env(FPGA_PARAMS)
hierarchy -check -top $top

# ---------------------------------------------------------------- map
synth_ecp5 -nowidelut -top $top -json $json

# ---------------------------------------------------------------- report
tee -o [file rootname $json].stat stat
