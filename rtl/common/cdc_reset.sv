// ============================================================================
// cdc_reset.sv : asynchronous assert, synchronous release
// ============================================================================

module cdc_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Power-up value asserted, as the GSR leaves it, so no flop sees an
  // unknown reset before this clock's first edge.
  logic [STAGES-1:0] chain = '0;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_n = chain[STAGES-1];

endmodule
