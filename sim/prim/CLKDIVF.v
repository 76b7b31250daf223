// ============================================================================
// CLKDIVF.v : behavioural model of the ECP5 edge clock divider
// ============================================================================

`timescale 1ps/1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  initial begin
    if (DIV != "2.0") begin
      $display("CLKDIVF %m: only DIV 2.0 is modelled");
      $finish;
    end
    CDIVX = 1'b0;
  end

  always @(posedge CLKI or posedge RST)
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= ~CDIVX;

endmodule
