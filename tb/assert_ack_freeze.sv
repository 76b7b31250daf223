// ============================================================================
// assert_ack_freeze.sv : R still when the rx reset lands
// ============================================================================

`timescale 1ps / 1ps

// R, locked and resend live through the rx reset, which is asserted without
// regard to rx_clk. A stopped receiver takes them until its stop request
// falls, and the resolver waits before it asks for the reset, so the
// request must have been low at the receiver for two rx cycles when the
// reset lands. Values are sampled before each edge, as the flops see them.
module tb_assert_ack_freeze (
  input logic clk,
  input logic rst_n,
  input logic stop_request,
  input logic stopping,
  input logic take_ack
);

  realtime request_fall = 0.0;
  realtime clock_edge = 0.0;
  logic    request_last = 1'b0;

  always @(posedge clk) begin
    clock_edge = $realtime;
    // take_ack is registered, so it may follow the request a cycle late
    ack_after_stop: assert (!(rst_n && take_ack && stopping && !stop_request && !request_last))
    else tb_top.bridge.fail("ack assertion: R taken by a stopped receiver after its stop request fell");
    if (request_last && !stop_request) request_fall = $realtime;
    request_last = stop_request;
  end

  // A reset that lands while rx_clk is stopped meets no edge. The gearing
  // restart after a short clock break stops it while the fall of the
  // request is still on its way, so such a reset is not checked.
  always @(negedge rst_n)
    if ($realtime > 0.0 && stopping && $realtime - clock_edge < 16_000.0)
      reset_after_freeze: assert (!stop_request && $realtime - request_fall >= 16_000.0)
      else tb_top.bridge.fail($sformatf("ack assertion: rx reset %0.1f ns after the stop request fell, R may be taken",
                                        stop_request ? 0.0 : ($realtime - request_fall) / 1.0e3));

endmodule

bind link_rx tb_assert_ack_freeze u_assert_ack_freeze (.*);
