// ============================================================================
// reset_tree_bench.sv : two reset domains for the reset tree checker
// ============================================================================

`timescale 1ps / 1ps

// PLANT 1 gives lane 1 an extra stage, PLANT 2 gives every core branch an
// extra stage, and PLANT 3 feeds the packer branch from the request that
// the core source synchronizes.
module tb_reset_tree_bench #(
  parameter int PLANT = 0
);

  import tb_reset_tree_pkg::*;

  localparam int CORE_STAGES = (PLANT == 2) ? 3 : 2;

  // ---------------------------------------------------------------- clocks and sources
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_request_n = 1'b0;
  logic rx_request_n = 1'b0;
  wire  core_source_n, rx_source_n;

  always #5555 core_clk = ~core_clk;
  always #4000 rx_clk = ~rx_clk;

  cdc_reset u_core_source (.clk(core_clk), .arst_n(core_request_n), .rst_n(core_source_n));
  cdc_reset u_rx_source   (.clk(rx_clk),   .arst_n(rx_request_n),   .rst_n(rx_source_n));

  // ---------------------------------------------------------------- branches
  wire [2:0] core_rst_n;
  wire [1:0] rx_rst_n;

  reset_branch #(.STAGES(CORE_STAGES)) u_reset_branch_lane0 (
    .clk (core_clk), .arst_n (core_source_n), .rst_n (core_rst_n[0]));
  reset_branch #(.STAGES((PLANT == 1) ? 3 : CORE_STAGES)) u_reset_branch_lane1 (
    .clk (core_clk), .arst_n (core_source_n), .rst_n (core_rst_n[1]));
  reset_branch #(.STAGES(CORE_STAGES)) u_reset_branch_packer (
    .clk (core_clk), .arst_n ((PLANT == 3) ? core_request_n : core_source_n), .rst_n (core_rst_n[2]));
  reset_branch u_reset_branch (
    .clk (rx_clk), .arst_n (rx_source_n), .rst_n (rx_rst_n[0]));
  reset_branch u_reset_branch_scanner (
    .clk (rx_clk), .arst_n (rx_source_n), .rst_n (rx_rst_n[1]));

  // ---------------------------------------------------------------- resets
  // Each request is released between clock edges. The core reset at 2 us
  // is asserted again after its source has released and before the
  // branches have, and the rx reset at 2.1 us falls inside it.
  initial begin
    #100_333;
    core_request_n = 1'b1;
    rx_request_n = 1'b1;
    #899_778 core_request_n = 1'b0;
    #200_111 core_request_n = 1'b1;
    #799_778 core_request_n = 1'b0;
    #30_000  core_request_n = 1'b1;
    #30_000  core_request_n = 1'b0;
    #40_000  rx_request_n = 1'b0;
    #50_000  rx_request_n = 1'b1;
    #150_000 core_request_n = 1'b1;
    #700_000 rx_request_n = 1'b0;
    #2_000   rx_request_n = 1'b1;
    #1_000_000;

    // three core and three rx releases of every branch, the cut one excluded
    $display("TB reset tree: %s", summary());
    if (branches != 5 || sources() != 2 || releases != 15 || compared != 9)
      fail($sformatf("5 branches on 2 sources, 15 releases and 9 compared expected, got %s", summary()));
    $display("TB PASS");
    $finish;
  end

endmodule
