// ============================================================================
// link_tx_phy.sv : transmit gearing across banks 3 and 2
// ============================================================================

module link_tx_phy (
  input  logic        tx_eclk,              // 250 MHz from PLL A
  input  logic        eclk_stop,
  input  logic        div_reset,
  output logic        tx_clk,               // 125 MHz
  input  logic [63:0] word,                 // pair p in 4p+3:4p, bit 4p first
  output logic        clk_pad,
  output logic [15:0] data_pad
);

  // ---------------------------------------------------------------- edge clock
  // The pads span two banks, so the PLL output enters through the bridge,
  // whose synchronizer drives the edge clock trees of both banks.
  logic bridged;
  logic eclk;

  ECLKBRIDGECS u_bridge (
    .CLK0   (tx_eclk),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (bridged)
  );

  ECLKSYNCB u_sync (
    .ECLKI (bridged),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_divide (
    .CLKI    (eclk),
    .RST     (div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // ---------------------------------------------------------------- pad register
  // One plain register stage lets the placer put a copy of every bit next
  // to its pad, well away from the framing logic.
  logic [63:0] word_q;

  initial word_q = '0;

  always_ff @(posedge tx_clk)
    word_q <= word;

  // ---------------------------------------------------------------- gearing
  for (genvar pair = 0; pair < 16; pair++) begin : g_data
    ODDRX2F u_oddr (
      .SCLK (tx_clk),
      .ECLK (eclk),
      .RST  (div_reset),
      .D0   (word_q[4*pair]),
      .D1   (word_q[4*pair+1]),
      .D2   (word_q[4*pair+2]),
      .D3   (word_q[4*pair+3]),
      .Q    (data_pad[pair])
    );
  end

  // The clock pad sends 1010 from the same cell type, so its edges line up
  // with the data transitions. The host bridge centres its own sampling.
  ODDRX2F u_clock (
    .SCLK (tx_clk),
    .ECLK (eclk),
    .RST  (div_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (clk_pad)
  );

endmodule
