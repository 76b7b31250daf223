// ============================================================================
// ODDRX2F.v : behavioural model of the 4:1 output gearing cell
// ============================================================================

`timescale 1ps/1ps

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  input  wire D2,
  input  wire D3,
  output wire Q
);

  // ---------------------------------------------------------------- SCLK capture
  reg [3:0] captured;
  reg       captured_flag;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      captured      <= 4'b0000;
      captured_flag <= 1'b0;
    end else begin
      captured      <= {D3, D2, D1, D0};
      captured_flag <= ~captured_flag;
    end

  // ---------------------------------------------------------------- ECLK serializer
  // A captured word is taken at the first ECLK rising edge that sees its
  // flag, one ECLK cycle after the SCLK edge when SCLK is divided from ECLK.
  // D0 leaves in that high phase, D1 in the low phase, D2 and D3 in the next
  // ECLK cycle. Without a new word the last D2 and D3 are repeated.
  reg [3:0] shifting;
  reg       taken_flag;
  reg       second_half;
  reg       fall_bit;
  reg       q_reg;

  // every register starts at zero, as after configuration
  initial begin
    captured      = 4'b0000;
    captured_flag = 1'b0;
    shifting      = 4'b0000;
    taken_flag    = 1'b0;
    second_half   = 1'b0;
    fall_bit      = 1'b0;
    q_reg         = 1'b0;
  end

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      shifting    <= 4'b0000;
      taken_flag  <= 1'b0;
      second_half <= 1'b0;
      fall_bit    <= 1'b0;
      q_reg       <= 1'b0;
    end else if (ECLK) begin
      if (!second_half && taken_flag != captured_flag) begin
        shifting    <= captured;
        taken_flag  <= captured_flag;
        second_half <= 1'b1;
        q_reg       <= captured[0];
        fall_bit    <= captured[1];
      end else begin
        second_half <= 1'b0;
        q_reg       <= shifting[2];
        fall_bit    <= shifting[3];
      end
    end else begin
      q_reg <= fall_bit;
    end

  assign Q = q_reg;

endmodule
