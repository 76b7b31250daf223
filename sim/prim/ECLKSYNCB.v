// ============================================================================
// ECLKSYNCB.v : behavioural model of the ECP5 edge clock gate
// ============================================================================

`timescale 1ps/1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped;

  initial stopped = 1'b0;

  // STOP is taken while the clock is low, so the output never glitches
  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
