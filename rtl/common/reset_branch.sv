// ============================================================================
// reset_branch.sv : one branch of a domain reset tree
// ============================================================================

module reset_branch #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,          // domain reset source
  output logic rst_n
);

  // Every stage holds the reset active high, the polarity of the flops' LSR
  // input, so that no inverter LUT follows the branch. The keep on the
  // process reaches the flops themselves, so that synthesis does not merge
  // the branches of a domain into one. A keep on the variable alone does not.
  logic [STAGES-1:0] active = '1;

  (* keep *)
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) active <= '1;
    else         active <= STAGES'(active << 1);

  assign rst_n = !active[STAGES-1];

endmodule
