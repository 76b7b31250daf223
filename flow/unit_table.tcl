# ============================================================================
# unit_table.tcl : synthesis of csv_top with the units kept apart
# ============================================================================

yosys -import

set top    $::env(FPGA_TOP)
set json   $::env(FPGA_JSON)
set cells  [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set library [file join [exec yosys-config --datdir] ecp5 cells_sim.v]

# ---------------------------------------------------------------- read
# Read as in synth.tcl, with the instances kept as modules.
read_slang -v $library -I [file dirname $library] --allow-lib-module-redef \
  $cells {*}$::env(FPGA_RTL) --top $top --keep-hierarchy {*}$::env(FPGA_PARAMS)
hierarchy -check -top $top

# ---------------------------------------------------------------- map
# Same mapping as synth.tcl, but no logic moves across a module boundary,
# so each instance can be counted alone.
synth_ecp5 -nowidelut -noflatten -top $top -json $json

# ---------------------------------------------------------------- report
tee -o [file rootname $json].stat stat -top $top
