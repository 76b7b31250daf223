// ============================================================================
// assert_reset_tree.sv : release checker bound into every reset branch
// ============================================================================

`timescale 1ps / 1ps

bind reset_branch tb_reset_branch_check #(.STAGES(STAGES)) u_reset_tree_check (
  .clk    (clk),
  .arst_n (arst_n),
  .rst_n  (rst_n)
);
