// ============================================================================
// DCCA.v : behavioural model of the ECP5 global buffer with clock enable
// ============================================================================
//
// The design drives its global buffers with levels (resets) and CE tied
// high, so the model passes CLKI through while CE is high and holds the
// output low otherwise.

`timescale 1ps/1ps

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
