// ============================================================================
// lint.vlt : Verilator lint waivers
// ============================================================================

`verilator_config

// primitive models are simulation code, not design
lint_off -file "*/sim/prim/*"
lint_off -rule ZERODLY -file "*/sim/prim/*"
lint_off -rule ZERODLY -file "sim/prim/*"
lint_off -file "sim/prim/*"

// style classes the team does not enforce
lint_off -rule TIMESCALEMOD
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL
lint_off -rule UNUSEDPARAM
lint_off -rule DECLFILENAME
lint_off -rule PROCASSINIT

// The receiver loads E, the open file and the slot enables while its reset
// is held, so its branch chunk_rst_n is also read as a synchronous enable on
// purpose.
lint_off -rule SYNCASYNCNET -file "*rtl/link_rx/link_rx.sv" -match "*chunk_rst_n*"

// The resolver's run flag loads core_por_n as data so that synthesis keeps
// it apart from the other units' run flags.
lint_off -rule SYNCASYNCNET -file "*rtl/top/csv_top.sv" -match "*core_por_n*"
