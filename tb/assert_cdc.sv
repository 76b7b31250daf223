// ============================================================================
// assert_cdc.sv : crossing FIFOs never take a transfer in reset
// ============================================================================

`timescale 1ps / 1ps

// A crossing takes a transfer only with both of its halves out of reset.
// Values are sampled before each edge, as the flops see them.

// ---------------------------------------------------------------- cdc_fifo
module tb_assert_cdc_fifo (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic wr_en,
  input logic wr_full,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_en,
  input logic rd_empty
);

  always @(posedge wr_clk)
    write_in_reset: assert (!(wr_en && !wr_full && !(wr_rst_n && rd_rst_n)))
    else tb_top.bridge.fail($sformatf("reset assertion cdc_fifo: write taken with the %s half in reset in %m",
                                      wr_rst_n ? string'("read") : string'("write")));

  always @(posedge rd_clk)
    read_in_reset: assert (!(rd_en && !rd_empty && !(wr_rst_n && rd_rst_n)))
    else tb_top.bridge.fail($sformatf("reset assertion cdc_fifo: read taken with the %s half in reset in %m",
                                      rd_rst_n ? string'("write") : string'("read")));

endmodule

bind cdc_fifo tb_assert_cdc_fifo u_assert_cdc_fifo (.*);

// ---------------------------------------------------------------- tx_fifo
// The write half lives on the core power-up reset and is frozen by the core
// reset. The read half has the tx reset and its own synchronized copy.
module tb_assert_tx_fifo (
  input logic wr_clk,
  input logic wr_por_n,
  input logic wr_freeze,
  input logic wr_en,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic read_rst_n,
  input logic rd_en,
  input logic rd_valid
);

  always @(posedge wr_clk)
    write_in_reset: assert (!(wr_en && (wr_freeze || !wr_por_n)))
    else tb_top.bridge.fail($sformatf("reset assertion tx_fifo write: word written while %s in %m",
                                      wr_por_n ? string'("frozen by the core reset") : string'("in power-up reset")));

  always @(posedge rd_clk)
    read_in_reset: assert (!(rd_en && rd_valid && !(rd_rst_n && read_rst_n && wr_por_n)))
    else tb_top.bridge.fail($sformatf("reset assertion tx_fifo read: word read with the read half in reset in %m"));

endmodule

bind tx_fifo tb_assert_tx_fifo u_assert_tx_fifo (.*);
