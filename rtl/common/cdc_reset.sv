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
  logic [STAGES-2:0] chain = '0;
  logic              rst_q = 1'b1;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= (STAGES-1)'({chain, 1'b1});

  // The last stage holds the reset active high, the polarity of the flops'
  // LSR input, so that synthesis needs no inverter between it and its loads.
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) rst_q <= 1'b1;
    else         rst_q <= !chain[STAGES-2];

  assign rst_n = !rst_q;

endmodule
