// ============================================================================
// cdc_snapshot.sv : counter snapshot by request and answer toggles
// ============================================================================

// The destination toggles dst_request. The source copies src_value into
// its hold register when it sees the new request and then returns the
// toggle. dst_done is high while the answer matches the request, and only
// then is dst_value stable and safe to read in the destination clock.
// Both halves must be reset together.

module cdc_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_request,
  output logic             dst_done,
  output logic [WIDTH-1:0] dst_value
);

  logic             request_sync;
  logic             answer;
  logic             answer_sync;
  logic [WIDTH-1:0] hold;

  // source side
  cdc_sync u_request (.clk(src_clk), .rst_n(src_rst_n), .d(dst_request), .q(request_sync));

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      hold   <= '0;
      answer <= 1'b0;
    end else if (request_sync != answer) begin
      hold   <= src_value;
      answer <= request_sync;
    end

  // destination side
  cdc_sync u_answer (.clk(dst_clk), .rst_n(dst_rst_n), .d(answer), .q(answer_sync));

  assign dst_done  = (answer_sync == dst_request);
  assign dst_value = hold;

endmodule
