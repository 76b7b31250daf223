// ============================================================================
// assert_ack_loss.sv : R still from a link loss to realignment
// ============================================================================

`timescale 1ps / 1ps

// Words that arrive as the forwarded clock returns can be corrupted, so
// R, locked and resend must not move from the heartbeat monitor's loss
// pulse until the receiver's aligned output has risen again. The pulse is
// sampled before each core_clk edge. rx_clk has been stopped for 2 us by
// then, so no R can be taken in the same cycle.
module tb_assert_ack_loss (
  input logic        core_clk,
  input logic        link_lost,
  input logic        aligned,
  input logic [15:0] ack_offset,
  input logic        ack_locked,
  input logic        ack_resend
);

  logic   held = 1'b0;
  longint lost_ps = 0;

  always @(posedge core_clk)
    if (link_lost && !held) begin
      held = 1'b1;
      lost_ps = $time;
    end

  always @(posedge aligned) held = 1'b0;

  always @(ack_offset or ack_locked or ack_resend)
    ack_after_loss: assert (!held)
    else tb_top.bridge.fail($sformatf("ack loss assertion: R %0d, locked %0b, resend %0b taken %0.3f us after a link loss, before the receiver aligned again",
                                      ack_offset, ack_locked, ack_resend, real'($time - lost_ps) / 1.0e6));

endmodule

bind csv_top tb_assert_ack_loss u_assert_ack_loss (
  .core_clk   (u_crg.core_clk),
  .link_lost  (u_crg.link_lost),
  .aligned    (u_link_rx.aligned),
  .ack_offset (u_link_rx.ack_offset),
  .ack_locked (u_link_rx.ack_locked),
  .ack_resend (u_link_rx.ack_resend)
);
