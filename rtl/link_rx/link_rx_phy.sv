// ============================================================================
// link_rx_phy.sv : receive pads, delays, gearing and clock division
// ============================================================================

module link_rx_phy (
  input  logic        clk_pad,              // forwarded clock, LVDS
  input  logic [15:0] data_pad,             // LVDS

  input  logic        eclk_stop,            // ECLKSYNCB STOP
  input  logic        div_reset,            // CLKDIVF RST, IDDRX2F RST

  output logic        rx_clk,               // 125 MHz
  output logic [63:0] raw,                  // pair p in 4p+3:4p, bit 4p earliest

  input  logic [15:0] delay_move,
  input  logic [15:0] delay_direction,
  input  logic [15:0] delay_load,

  output logic        clk_seen              // toggles in rx_clk, for the heartbeat
);

  logic eclk;
  logic sclk;

  // ---------------------------------------------------------------- clocks
  ECLKSYNCB u_eclk_sync (
    .ECLKI (clk_pad),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_clk_div (
    .CLKI    (eclk),
    .RST     (div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  assign rx_clk = sclk;

  // ---------------------------------------------------------------- data pairs
  for (genvar p = 0; p < 16; p++) begin : g_pair
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A         (data_pad[p]),
      .LOADN     (~delay_load[p]),
      .MOVE      (delay_move[p]),
      .DIRECTION (delay_direction[p]),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F u_gearing (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (div_reset),
      .ALIGNWD (1'b0),
      .Q0      (raw[4*p]),
      .Q1      (raw[4*p+1]),
      .Q2      (raw[4*p+2]),
      .Q3      (raw[4*p+3])
    );
  end

  // ---------------------------------------------------------------- heartbeat
  // Kept out of every reset, so the watchdog sees the clock return while
  // the receiver is still held in reset.
  logic heartbeat = 1'b0;

  always_ff @(posedge sclk)
    heartbeat <= ~heartbeat;

  assign clk_seen = heartbeat;

endmodule
