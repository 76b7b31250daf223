// ============================================================================
// assert_pll_a_unlock.sv : core reset flag through a PLL A unlock
// ============================================================================

`timescale 1ps / 1ps

// Bound into csv_top. Once tb_top sets pll_a_watch, it notes the first core
// edge with the core reset flag set and the first ctrl edge with STATUS bit 8
// set at the register bank, and tb_top fails the run on either. The return
// stream shows such a reset only for files in flight, and STATUS read over
// QSPI only if the reset outlasts the ctrl reset, so both are watched here.
module tb_pll_a_unlock (
  input logic       core_clk,
  input logic       ctrl_clk,
  input logic       core_resetting_core,
  input logic [9:0] status_ctrl
);

  initial tb_top.pll_a_probe_present = 1'b1;

  always @(posedge core_clk)
    if (tb_top.pll_a_watch && core_resetting_core !== 1'b0 && tb_top.pll_a_flag_core_ps < 0)
      tb_top.pll_a_flag_core_ps = $time;

  always @(posedge ctrl_clk)
    if (tb_top.pll_a_watch && status_ctrl[9] !== 1'b0 && tb_top.pll_a_flag_ctrl_ps < 0)
      tb_top.pll_a_flag_ctrl_ps = $time;

endmodule

bind csv_top tb_pll_a_unlock u_pll_a_unlock (.*);
