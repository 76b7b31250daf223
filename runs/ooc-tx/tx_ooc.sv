// ============================================================================
// tx_ooc.sv : transmit FIFO and framer for out-of-context timing
// ============================================================================

module tx_ooc
  import csv_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_por_n,
  input  logic           wr_freeze,
  input  logic           wr_en,
  input  logic [127:0]   wr_data,
  input  logic           wr_two,
  input  logic           wr_commit,
  output logic [11:0]    wr_space,
  input  logic           ack_update,
  input  logic [15:0]    ack_offset,
  output logic           bad_ack,
  output logic           empty,

  input  logic           tx_clk,
  input  logic           tx_rst_n,
  input  logic           count_rst_n,
  input  logic           rx_aligned,
  input  logic           peer_aligned,
  input  logic           core_ready,
  input  logic [15:0]    expected,
  input  logic [15:0]    limit,
  input  logic           resend_toggle,
  output logic [63:0]    word,
  output logic [31:0]    resends,
  output logic [31:0]    words_sent
);

  logic        rewind;
  logic        valid;
  logic        read;
  logic [63:0] data;
  logic [15:0] offset;
  logic [11:0] count;

  tx_fifo u_fifo (
    .wr_clk     (core_clk),
    .wr_por_n   (core_por_n),
    .wr_freeze  (wr_freeze),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_two     (wr_two),
    .wr_commit  (wr_commit),
    .wr_space   (wr_space),
    .ack_update (ack_update),
    .ack_offset (ack_offset),
    .bad_ack    (bad_ack),
    .rd_clk     (tx_clk),
    .rd_rst_n   (tx_rst_n),
    .rd_rewind  (rewind),
    .rd_valid   (valid),
    .rd_data    (data),
    .rd_offset  (offset),
    .rd_count   (count),
    .rd_en      (read),
    .empty      (empty)
  );

  link_tx u_link (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .count_rst_n   (count_rst_n),
    .rx_aligned    (rx_aligned),
    .peer_aligned  (peer_aligned),
    .core_ready    (core_ready),
    .expected      (expected),
    .limit         (limit),
    .resend_toggle (resend_toggle),
    .fifo_rewind   (rewind),
    .fifo_valid    (valid),
    .fifo_data     (data),
    .fifo_offset   (offset),
    .fifo_count    (count),
    .fifo_read     (read),
    .word          (word),
    .resends       (resends),
    .words_sent    (words_sent)
  );

endmodule
