// ============================================================================
// cdc_value.sv : multi-bit value held until acknowledged
// ============================================================================

// The source copies its input into a holding register, raises a request
// toggle, and takes a new value only after the acknowledge toggle returns.
// The destination loads the held value one cycle after it sees the request,
// when the held bits have been stable for two destination cycles.

module cdc_value #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_update
);

  logic [WIDTH-1:0] held;
  logic             req_toggle;
  logic             ack_sync;
  logic             req_sync;
  logic             ack_toggle;

  // source side
  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      held       <= RESET_VALUE;
      req_toggle <= 1'b0;
    end else if (ack_sync == req_toggle && held != src_value) begin
      held       <= src_value;
      req_toggle <= ~req_toggle;
    end

  assign src_busy = (ack_sync != req_toggle);

  cdc_sync u_ack (.clk(src_clk), .rst_n(src_rst_n), .d(ack_toggle), .q(ack_sync));

  // destination side
  cdc_sync u_req (.clk(dst_clk), .rst_n(dst_rst_n), .d(req_toggle), .q(req_sync));

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      dst_value  <= RESET_VALUE;
      ack_toggle <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_sync != ack_toggle) begin
        dst_value  <= held;
        ack_toggle <= req_sync;
        dst_update <= 1'b1;
      end
    end

endmodule
