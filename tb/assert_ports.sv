// ============================================================================
// assert_ports.sv : unit ports never take a transfer in reset
// ============================================================================

`timescale 1ps / 1ps

// Each check fires when a handshake completes, or a write strobe is given,
// while the logic that receives it is in reset. Values are sampled before
// each edge, as the flops see them.

// ---------------------------------------------------------------- receiver to core
// Descriptors and window words go to the core, which a core reset clears.
module tb_assert_rx_ports (
  input logic                rx_clk,
  input logic                rx_rst_n,
  input logic                core_rst_n,
  input logic                desc_valid_rx,
  input logic                desc_full_rx,
  input csv_pkg::win_write_t win_write,
  input logic                grant_pop_rx,
  input logic                grant_empty_rx
);

  always @(posedge rx_clk) begin
    descriptor_in_reset: assert (!(desc_valid_rx && !desc_full_rx && !(rx_rst_n && core_rst_n)))
    else tb_top.bridge.fail($sformatf("reset assertion rx: descriptor written with the %s in reset",
                                      rx_rst_n ? string'("core") : string'("receiver")));
    window_in_reset: assert (!(win_write.en && !(rx_rst_n && core_rst_n)))
    else tb_top.bridge.fail($sformatf("reset assertion rx: window %0d written with the %s in reset", win_write.window,
                                      rx_rst_n ? string'("core") : string'("receiver")));
    grant_in_reset: assert (!(grant_pop_rx && !grant_empty_rx && !rx_rst_n))
    else tb_top.bridge.fail("reset assertion rx: grant taken with the receiver in reset");
  end

endmodule

bind csv_top tb_assert_rx_ports u_assert_rx_ports (.*);

// ---------------------------------------------------------------- lane commands
module tb_assert_lane_fetch (
  input logic clk,
  input logic rst_n,
  input logic cmd_valid,
  input logic cmd_ready
);

  always @(posedge clk)
    command_in_reset: assert (!(cmd_valid && cmd_ready && !rst_n))
    else tb_top.bridge.fail($sformatf("reset assertion lane_cmd: command taken with the lane in reset in %m"));

endmodule

bind lane_fetch tb_assert_lane_fetch u_assert_lane_fetch (.*);

// ---------------------------------------------------------------- queue pops
// The queue gives the word and the packer takes it, so both must be running.
module tb_assert_lane_queue (
  input logic clk,
  input logic rst_n,
  input logic queue_valid,
  input logic queue_pop
);

  always @(posedge clk)
    pop_in_reset: assert (!(queue_valid && queue_pop && !rst_n))
    else tb_top.bridge.fail($sformatf("reset assertion queue: word popped with the lane queue in reset in %m"));

endmodule

bind lane_queue tb_assert_lane_queue u_assert_lane_queue (.*);

module tb_assert_packer (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     order_valid,
  input logic                     order_ready,
  input logic [csv_pkg::LANES-1:0] queue_valid,
  input logic [csv_pkg::LANES-1:0] queue_pop
);

  always @(posedge clk) begin
    pop_in_reset: assert (!((queue_valid & queue_pop) != '0 && !rst_n))
    else tb_top.bridge.fail($sformatf("reset assertion queue: word popped by the packer in reset, lanes %b",
                                      queue_valid & queue_pop));
    order_in_reset: assert (!(order_valid && order_ready && !rst_n))
    else tb_top.bridge.fail("reset assertion order: order entry taken with the packer in reset");
  end

endmodule

bind packer tb_assert_packer u_assert_packer (.*);

// ---------------------------------------------------------------- transmit FIFO reader
module tb_assert_link_tx (
  input logic clk,
  input logic rst_n,
  input logic fifo_read,
  input logic fifo_valid
);

  always @(posedge clk)
    read_in_reset: assert (!(fifo_read && fifo_valid && !rst_n))
    else tb_top.bridge.fail("reset assertion tx_fifo read: word taken with the transmitter in reset");

endmodule

bind link_tx tb_assert_link_tx u_assert_link_tx (.*);

// ---------------------------------------------------------------- register accesses
module tb_assert_regbank (
  input logic clk,
  input logic rst_n,
  input logic reg_write,
  input logic reg_read
);

  always @(posedge clk)
    access_in_reset: assert (!((reg_write || reg_read) && !rst_n))
    else tb_top.bridge.fail($sformatf("reset assertion regbank: register %s taken with the register bank in reset",
                                      reg_write ? string'("write") : string'("read")));

endmodule

bind regbank tb_assert_regbank u_assert_regbank (.*);

// ---------------------------------------------------------------- schema store
// A request is given by the register bank to the ctrl side and taken on the
// core side by the walk, which acts on request_new only while link_up_core
// is set. Lane copies are kept through a core reset, so only the core
// power-up reset clears their receivers.
module tb_assert_schema_store (
  input logic ctrl_clk,
  input logic ctrl_rst_n,
  input logic schema_write,
  input logic slot_enable_write,
  input logic core_clk,
  input logic core_por_n,
  input logic link_up_core,
  input logic request_new,
  input logic lane_write
);

  always @(posedge ctrl_clk)
    request_in_reset: assert (!((schema_write || slot_enable_write) && !ctrl_rst_n))
    else tb_top.bridge.fail("reset assertion schema: request taken with the schema store's ctrl side in reset");

  always @(posedge core_clk) begin
    walk_in_reset: assert (!(request_new && link_up_core && !core_por_n))
    else tb_top.bridge.fail("reset assertion schema: request taken by the core side in reset");
    lane_copy_in_reset: assert (!(lane_write && !core_por_n))
    else tb_top.bridge.fail("reset assertion schema: lane copy written with the core in power-up reset");
  end

endmodule

bind schema_store tb_assert_schema_store u_assert_schema_store (.*);
