// ============================================================================
// IDDRX2F.v : behavioural model of the ECP5 x2 input gearing
// ============================================================================

`timescale 1ps/1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  reg [3:0] samples;
  reg [3:0] pending;

  initial begin
    samples = 4'b0;
    pending = 4'b0;
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  // both edges of ECLK
  always @(posedge ECLK or negedge ECLK) begin
    samples = {D, samples[3:1]};
    if (!ECLK) pending = samples;
  end

  // The word is taken on the falling ECLK edge before the SCLK edge, so
  // the transfer never races the CLKDIVF output in simulation.
  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else     {Q3, Q2, Q1, Q0} <= pending;

endmodule
