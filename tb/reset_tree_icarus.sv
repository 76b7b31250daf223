// ============================================================================
// reset_tree_icarus.sv : reset branch with its checker, for Icarus
// ============================================================================

`timescale 1ps / 1ps

// Icarus has no bind. Its builds keep reset_branch as an instance and take
// this module in its place, with the RTL module renamed reset_branch_design
// by tb/run.py.
module reset_branch #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  reset_branch_design #(.STAGES(STAGES)) u_design (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

  tb_reset_branch_check #(.STAGES(STAGES)) u_reset_tree_check (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (rst_n)
  );

endmodule
