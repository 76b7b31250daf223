// ============================================================================
// DELAYF.v : behavioural model of the ECP5 input delay cell
// ============================================================================

`timescale 1ps/1ps

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  localparam integer TAPS   = 128;
  localparam integer TAP_PS = 25;

  integer tap;

  initial begin
    if (DEL_MODE != "USER_DEFINED") begin
      $display("DELAYF %m: only DEL_MODE USER_DEFINED is modelled");
      $finish;
    end
    tap = DEL_VALUE;
    Z   = 1'b0;
  end

  // tap control
  always @(negedge LOADN)
    tap = DEL_VALUE;

  // DIRECTION is sampled as MOVE falls, 1 moves towards less delay
  always @(negedge MOVE)
    if (LOADN) begin
      if (DIRECTION) begin
        if (tap > 0) tap = tap - 1;
      end else begin
        if (tap < TAPS - 1) tap = tap + 1;
      end
    end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  // Transport delay, so that pulses shorter than the delay survive. Edges
  // wait in a small ring, because an intra-assignment delay suspends the
  // process in Verilator and would drop the edges behind it.
  reg     pending_value [0:7];
  time    pending_time  [0:7];
  integer put, take;
  event   arrived;

  initial begin
    put  = 0;
    take = 0;
  end

  always @(A) begin
    pending_value[put % 8] = A;
    pending_time[put % 8]  = $time + tap * TAP_PS;
    put = put + 1;
    -> arrived;
  end

  always begin
    if (take == put) @(arrived);
    if (take != put) begin
      if (pending_time[take % 8] > $time) #(pending_time[take % 8] - $time);
      Z    = pending_value[take % 8];
      take = take + 1;
    end
  end

endmodule
