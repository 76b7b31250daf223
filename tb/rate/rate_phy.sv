// ============================================================================
// rate_phy.sv : word-level stand-ins for the link PHYs
// ============================================================================

// These modules replace rtl/link_rx/link_rx_phy.sv and rtl/link_tx/link_tx_phy.sv
// in the rate bench only. They keep the ports, so csv_top is built unchanged.
// The receive pad clock carries the 125 MHz word clock, and the inbound word
// is taken from tb_rate.inbound_word by a hierarchical reference.

`timescale 1ps / 1ps

module link_rx_phy (
  input  logic        clk_pad,
  input  logic [15:0] data_pad,
  input  logic        eclk_stop,
  input  logic        div_reset,
  output logic        rx_clk,
  output logic [63:0] raw,
  input  logic [15:0] delay_move,
  input  logic [15:0] delay_direction,
  input  logic [15:0] delay_load,
  output logic        clk_seen
);

  // ---------------------------------------------------------------- clock gate
  logic stopped = 1'b1;

  always @(negedge clk_pad)
    stopped <= eclk_stop | div_reset;

  assign rx_clk = clk_pad & ~stopped;

  // ---------------------------------------------------------------- words
  initial raw = '0;

  always_ff @(posedge rx_clk)
    raw <= tb_rate.inbound_word;

  // ---------------------------------------------------------------- heartbeat
  logic heartbeat = 1'b0;

  always_ff @(posedge rx_clk)
    heartbeat <= ~heartbeat;

  assign clk_seen = heartbeat;

endmodule


module link_tx_phy (
  input  logic        tx_eclk,
  input  logic        eclk_stop,
  input  logic        div_reset,
  output logic        tx_clk,
  input  logic [63:0] word,
  output logic        clk_pad,
  output logic [15:0] data_pad
);

  // ---------------------------------------------------------------- divider
  logic stopped = 1'b1;
  logic divided = 1'b0;

  always @(negedge tx_eclk)
    stopped <= eclk_stop;

  always @(posedge tx_eclk or posedge div_reset)
    if (div_reset)     divided <= 1'b0;
    else if (!stopped) divided <= ~divided;

  assign tx_clk = divided;

  // ---------------------------------------------------------------- words
  logic [63:0] word_q = '0;

  always_ff @(posedge tx_clk)
    word_q <= word;

  assign clk_pad  = tx_clk;
  assign data_pad = '0;

endmodule
