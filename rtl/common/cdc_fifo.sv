// ============================================================================
// cdc_fifo.sv : dual-clock FIFO with gray-coded pointers
// ============================================================================

// Both sides must be held in reset together: a caller that resets one side
// alone must first stop and drain it, because a pointer cleared on one side
// only makes the other side read stale words.

module cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    mem [DEPTH];
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_at_rd, rd_gray_at_wr;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  // write side
  always_ff @(posedge wr_clk)
    if (wr_en && !wr_full) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_rd_to_wr (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr));

  assign wr_full = (wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1],
                                rd_gray_at_wr[DEPTH_LOG2-2:0]});

  // read side
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_wr_to_rd (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_data  = mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule
