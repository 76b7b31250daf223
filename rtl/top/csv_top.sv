// ============================================================================
// csv_top.sv : device top level of the CSV accelerator
// ============================================================================

module csv_top
  import csv_pkg::*;
#(
  parameter bit CORE_75MHZ = 1'b0
) (
  input  logic        osc_25m,
  input  logic        reset_n,

  input  logic        rx_clk_pad,
  input  logic [15:0] rx_data_pad,
  output logic        tx_clk_pad,
  output logic [15:0] tx_data_pad,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  output logic        irq_n,
  output logic [3:0]  status_led
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic tx_eclk, tx_clk, rx_clk, core_clk, ctrl_clk;
  logic pll_a_locked, pll_b_locked;
  logic rx_eclk_stop, rx_div_reset, tx_eclk_stop, tx_div_reset;
  logic core_por_n, core_rst_root_n, ctrl_rst_n, tx_rst_root_n, tx_por_n, rx_rst_root_n, rx_reset_core_n;
  logic core_stop_request, core_stopped;
  logic command_ctrl_n, command_core_n;
  logic rx_clk_seen, rx_clock_present, heartbeat_lost;
  logic rx_reset_request, rx_reset_hold;
  logic rx_reset_command, tx_reset_command, core_reset_command, ctrl_reset_command;

  crg #(
    .CORE_75MHZ         (CORE_75MHZ)
  ) u_crg (
    .osc_25m            (osc_25m),
    .reset_n            (reset_n),
    .tx_eclk            (tx_eclk),
    .ctrl_clk           (ctrl_clk),
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .rx_clk             (rx_clk),
    .rx_clk_seen        (rx_clk_seen),
    .pll_a_locked       (pll_a_locked),
    .pll_b_locked       (pll_b_locked),
    .rx_eclk_stop       (rx_eclk_stop),
    .rx_div_reset       (rx_div_reset),
    .tx_eclk_stop       (tx_eclk_stop),
    .tx_div_reset       (tx_div_reset),
    .tx_reset_command   (tx_reset_command),
    .core_reset_command (core_reset_command),
    .ctrl_reset_command (ctrl_reset_command),
    .command_ctrl_n     (command_ctrl_n),
    .command_core_n     (command_core_n),
    .core_stop_request  (core_stop_request),
    .core_stopped       (core_stopped),
    .core_por_n         (core_por_n),
    .core_rst_n         (core_rst_root_n),
    .ctrl_rst_n         (ctrl_rst_n),
    .tx_rst_n           (tx_rst_root_n),
    .tx_por_n           (tx_por_n),
    .rx_reset           (rx_reset_hold),
    .rx_rst_n           (rx_rst_root_n),
    .rx_reset_core_n    (rx_reset_core_n),
    .rx_clock_present   (rx_clock_present),
    .link_lost          (heartbeat_lost)
  );

  // ==========================================================================
  // Reset branches
  // ==========================================================================

  // The units take the roots and place their own branches. These branches
  // serve the logic of this level, and release in the same cycle as those
  // of the units.
  logic core_rst_n, rx_rst_n, tx_rst_n;

  reset_branch u_reset_branch_core (.clk(core_clk), .arst_n(core_rst_root_n), .rst_n(core_rst_n));
  reset_branch u_reset_branch_rx   (.clk(rx_clk),   .arst_n(rx_rst_root_n),   .rst_n(rx_rst_n));
  reset_branch u_reset_branch_tx   (.clk(tx_clk),   .arst_n(tx_rst_root_n),   .rst_n(tx_rst_n));

  // ==========================================================================
  // Crossing resets
  // ==========================================================================

  logic rx_por_root_n, rx_por_n, rx_por_crc_n, rx_por_eye_n;
  logic core_tx_core_n, core_tx_tx_n;
  logic rx_tx_rx_n, rx_tx_tx_n;
  logic core_ctrl_core_n, core_ctrl_ctrl_n;
  logic tx_count_rst_n;

  cdc_reset u_rx_por        (.clk(rx_clk),   .arst_n(core_por_n),              .rst_n(rx_por_root_n));
  cdc_reset u_core_tx_core  (.clk(core_clk), .arst_n(core_por_n & tx_rst_n),   .rst_n(core_tx_core_n));
  cdc_reset u_core_tx_tx    (.clk(tx_clk),   .arst_n(core_por_n & tx_rst_n),   .rst_n(core_tx_tx_n));
  cdc_reset u_rx_tx_rx      (.clk(rx_clk),   .arst_n(core_por_n & tx_por_n),   .rst_n(rx_tx_rx_n));
  cdc_reset u_rx_tx_tx      (.clk(tx_clk),   .arst_n(core_por_n & tx_por_n),   .rst_n(rx_tx_tx_n));
  cdc_reset u_core_ctrl_core(.clk(core_clk), .arst_n(core_por_n & ctrl_rst_n), .rst_n(core_ctrl_core_n));
  cdc_reset u_core_ctrl_ctrl(.clk(ctrl_clk), .arst_n(core_por_n & ctrl_rst_n), .rst_n(core_ctrl_ctrl_n));
  cdc_reset u_tx_count_rst  (.clk(tx_clk),   .arst_n(ctrl_rst_n),              .rst_n(tx_count_rst_n));

  // Either PLL's unlock clears both halves of the core reset command
  // crossing in crg, so neither half keeps a toggle that the other takes
  // for a new command.
  cdc_reset u_command_ctrl  (.clk(ctrl_clk), .arst_n(reset_n & pll_a_locked & pll_b_locked), .rst_n(command_ctrl_n));
  cdc_reset u_command_core  (.clk(core_clk), .arst_n(reset_n & pll_a_locked & pll_b_locked), .rst_n(command_core_n));

  // The rx halves of the crossings with the core sit next to their core
  // halves, which the placer spreads over the device. The power-up reset
  // of rx_clk therefore reaches them through a tree, one branch for the
  // crossings at the receiver, one for the CRC count and one for the eye.
  reset_branch u_reset_branch_por_link (.clk(rx_clk), .arst_n(rx_por_root_n), .rst_n(rx_por_n));
  reset_branch u_reset_branch_por_crc  (.clk(rx_clk), .arst_n(rx_por_root_n), .rst_n(rx_por_crc_n));
  reset_branch u_reset_branch_por_eye  (.clk(rx_clk), .arst_n(rx_por_root_n), .rst_n(rx_por_eye_n));

  // ==========================================================================
  // Receive link
  // ==========================================================================

  logic [63:0]    rx_raw;
  logic [15:0]    delay_move, delay_direction, delay_load;
  logic           rx_aligned, rx_peer_aligned, framing_lost;
  logic           eye_narrow_rx;
  logic [6:0]     eye_taps_rx;
  logic [15:0]    ack_offset;
  logic           ack_locked, ack_resend;
  logic           rx_stop_request_core, rx_stop_request_rx;
  logic           rx_realign_core, rx_realign_rx, rx_realign_last, rx_restart;
  logic           rx_stopped_rx, rx_stopped_core;
  logic           grant_valid_core, grant_full_core, grant_empty_rx, grant_pop_rx;
  logic [2:0]     grant_window_core, grant_window_rx;
  win_write_t     win_write;
  logic           desc_valid_rx, desc_full_rx, desc_empty_core, desc_pop_core;
  rx_desc_t       desc_rx, desc_core;
  logic [31:0]    crc_errors_rx, crc_errors_core;

  logic [15:0]    reload_expected;
  logic           reload_file_open;
  logic [15:0]    reload_file;
  logic [1:0]     reload_slot;
  logic [15:0]    limit_rx;
  logic [3:0]     slot_enable_rx, slot_enable_rx_last;
  logic           slot_enable_update;
  logic           core_ready_rx;

  link_rx_phy u_link_rx_phy (
    .clk_pad            (rx_clk_pad),
    .data_pad           (rx_data_pad),
    .eclk_stop          (rx_eclk_stop),
    .div_reset          (rx_div_reset),
    .rx_clk             (rx_clk),
    .raw                (rx_raw),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .delay_load         (delay_load),
    .clk_seen           (rx_clk_seen)
  );

  link_rx u_link_rx (
    .clk                (rx_clk),
    .rst_n              (rx_rst_root_n),
    .raw                (rx_raw),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .delay_load         (delay_load),
    .aligned            (rx_aligned),
    .peer_aligned       (rx_peer_aligned),
    .ack_offset         (ack_offset),
    .ack_locked         (ack_locked),
    .ack_resend         (ack_resend),
    .framing_lost       (framing_lost),
    .eye_narrow         (eye_narrow_rx),
    .eye_taps           (eye_taps_rx),
    .reload_expected    (reload_expected),
    .reload_file_open   (reload_file_open),
    .reload_file        (reload_file),
    .reload_slot        (reload_slot),
    .limit              (limit_rx),
    .slot_enable        (slot_enable_rx),
    .slot_enable_update (slot_enable_update),
    .core_ready         (core_ready_rx),
    .stop_request       (rx_stop_request_rx),
    .restart            (rx_restart),
    .stopped            (rx_stopped_rx),
    .grant_valid        (!grant_empty_rx),
    .grant_window       (grant_window_rx),
    .grant_pop          (grant_pop_rx),
    .win_write          (win_write),
    .desc_valid         (desc_valid_rx),
    .desc               (desc_rx),
    .desc_full          (desc_full_rx),
    .crc_errors         (crc_errors_rx)
  );

  // ==========================================================================
  // rx and core crossings
  // ==========================================================================

  cdc_fifo #(
    .WIDTH              ($bits(rx_desc_t)),
    .DEPTH_LOG2         (DESC_DEPTH_LOG2)
  ) u_desc_fifo (
    .wr_clk             (rx_clk),
    .wr_rst_n           (rx_rst_n),
    .wr_en              (desc_valid_rx),
    .wr_data            (desc_rx),
    .wr_full            (desc_full_rx),
    .rd_clk             (core_clk),
    .rd_rst_n           (rx_reset_core_n),
    .rd_en              (desc_pop_core),
    .rd_data            (desc_core),
    .rd_empty           (desc_empty_core)
  );

  cdc_fifo #(
    .WIDTH              (3),
    .DEPTH_LOG2         (3)
  ) u_grant_fifo (
    .wr_clk             (core_clk),
    .wr_rst_n           (rx_reset_core_n),
    .wr_en              (grant_valid_core),
    .wr_data            (grant_window_core),
    .wr_full            (grant_full_core),
    .rd_clk             (rx_clk),
    .rd_rst_n           (rx_rst_n),
    .rd_en              (grant_pop_rx),
    .rd_data            (grant_window_rx),
    .rd_empty           (grant_empty_rx)
  );

  logic [15:0]    expected_core, limit_core, open_file_core;
  logic           file_open_core;
  logic [1:0]     open_slot_core;
  logic [3:0]     slot_enable_core;
  logic           core_ready_core;
  logic           reload_busy, reload_busy_last;

  cdc_value #(
    .WIDTH              (56)
  ) u_reload_value (
    .src_clk            (core_clk),
    .src_rst_n          (core_por_n),
    .src_value          ({expected_core, file_open_core, open_file_core, open_slot_core,
                          limit_core, slot_enable_core, core_ready_core}),
    .src_busy           (reload_busy),
    .dst_clk            (rx_clk),
    .dst_rst_n          (rx_por_n),
    .dst_value          ({reload_expected, reload_file_open, reload_file, reload_slot,
                          limit_rx, slot_enable_rx, core_ready_rx}),
    .dst_update         ()
  );

  always_ff @(posedge rx_clk or negedge rx_por_n)
    if (!rx_por_n) slot_enable_rx_last <= '0;
    else           slot_enable_rx_last <= slot_enable_rx;

  assign slot_enable_update = (slot_enable_rx != slot_enable_rx_last);

  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      reload_busy_last <= 1'b1;
      rx_reset_hold    <= 1'b1;
    end else begin
      reload_busy_last <= reload_busy;
      if (rx_reset_request)                    rx_reset_hold <= 1'b1;
      else if (!reload_busy && !reload_busy_last) rx_reset_hold <= 1'b0;
    end

  logic [17:0]    ack_rx;
  logic [15:0]    ack_offset_core;
  logic           ack_locked_core, ack_resend_core, ack_update_core;

  always_ff @(posedge rx_clk or negedge rx_por_n)
    if (!rx_por_n)     ack_rx <= '0;
    else               ack_rx <= {ack_offset, ack_locked, ack_resend};

  cdc_value #(
    .WIDTH              (18)
  ) u_ack_core (
    .src_clk            (rx_clk),
    .src_rst_n          (rx_por_n),
    .src_value          (ack_rx),
    .src_busy           (),
    .dst_clk            (core_clk),
    .dst_rst_n          (core_por_n),
    .dst_value          ({ack_offset_core, ack_locked_core, ack_resend_core}),
    .dst_update         (ack_update_core)
  );

  // The receiver never resets its CRC error count, so the errors are
  // counted again here from power-up, and in core_clk from the last ctrl
  // reset, because rx_clk may be absent through a ctrl reset.
  logic [31:0] crc_errors_seen_rx, crc_errors_count_rx;

  // The change is registered before the count, so the 32-bit compare and
  // the 32-bit increment sit in separate cycles.
  logic crc_error_new_rx;

  // Power-up values instead of rx_por_crc_n, which clears the count below.
  // The seen value must outlast that reset, or the first edge after it
  // would count an old error again.
  initial begin
    crc_errors_seen_rx = '0;
    crc_error_new_rx   = 1'b0;
  end

  always_ff @(posedge rx_clk) begin
    crc_errors_seen_rx <= crc_errors_rx;
    crc_error_new_rx   <= crc_errors_rx != crc_errors_seen_rx;
  end

  always_ff @(posedge rx_clk or negedge rx_por_crc_n)
    if (!rx_por_crc_n) crc_errors_count_rx <= '0;
    else           crc_errors_count_rx <= crc_errors_count_rx + 32'(crc_error_new_rx);

  cdc_value #(
    .WIDTH              (32)
  ) u_crc_errors (
    .src_clk            (rx_clk),
    .src_rst_n          (rx_por_crc_n),
    .src_value          (crc_errors_count_rx),
    .src_busy           (),
    .dst_clk            (core_clk),
    .dst_rst_n          (core_por_n),
    .dst_value          (crc_errors_core),
    .dst_update         ()
  );

  logic framing_lost_core;

  cdc_pulse u_framing_lost (
    .src_clk            (rx_clk),
    .src_rst_n          (rx_por_n),
    .src_pulse          (framing_lost),
    .dst_clk            (core_clk),
    .dst_rst_n          (core_por_n),
    .dst_pulse          (framing_lost_core)
  );

  logic       eye_narrow_core;
  logic [6:0] eye_taps_core;

  cdc_pulse u_eye_narrow_core (
    .src_clk            (rx_clk),
    .src_rst_n          (rx_por_eye_n),
    .src_pulse          (eye_narrow_rx),
    .dst_clk            (core_clk),
    .dst_rst_n          (core_por_n),
    .dst_pulse          (eye_narrow_core)
  );

  cdc_value #(
    .WIDTH              (7)
  ) u_eye_taps_core (
    .src_clk            (rx_clk),
    .src_rst_n          (rx_por_eye_n),
    .src_value          (eye_taps_rx),
    .src_busy           (),
    .dst_clk            (core_clk),
    .dst_rst_n          (core_por_n),
    .dst_value          (eye_taps_core),
    .dst_update         ()
  );

  cdc_sync u_rx_stop_request (.clk(rx_clk),   .rst_n(rx_por_n),   .d(rx_stop_request_core), .q(rx_stop_request_rx));
  cdc_sync u_rx_realign      (.clk(rx_clk),   .rst_n(rx_por_n),   .d(rx_realign_core),      .q(rx_realign_rx));
  cdc_sync u_rx_stopped      (.clk(core_clk), .rst_n(core_por_n), .d(rx_stopped_rx),        .q(rx_stopped_core));

  // Each change of the realign toggle restarts the receiver's training. The
  // last value is kept through the rx reset, which must not count as a change.
  always_ff @(posedge rx_clk or negedge rx_por_n)
    if (!rx_por_n) rx_realign_last <= 1'b0;
    else           rx_realign_last <= rx_realign_rx;

  assign rx_restart = rx_realign_rx != rx_realign_last;

  // ==========================================================================
  // Core
  // ==========================================================================

  logic [LANES-1:0] cmd_valid, cmd_ready, tail_done, window_done, queue_valid, queue_pop;
  lane_cmd_t        cmd;
  logic [15:0]      tail_done_seq [LANES];
  logic [2:0]       window_done_index [LANES];
  qword_t           queue_data [LANES];
  logic             order_valid, order_ready;
  order_t           order_data;
  logic             next_abort_valid;
  logic [3:0]       next_abort_reason;
  logic [15:0]      next_abort_seq, next_abort_file;
  logic [3:0]       slot_busy_core;
  logic             rx_reset_command_core;
  logic [31:0]      chunks_committed, chunks_aborted, bytes_committed, link_losses;
  logic [31:0]      rows_written, files_ended, files_lost, nulls_written;
  logic             lane_write;
  logic [1:0]       lane_slot;
  logic [7:0]       lane_column;
  lane_column_t     lane_data;
  slot_info_t       slot_info [SLOTS];
  logic             tx_write, tx_two, tx_commit;
  logic [127:0]     tx_data;
  logic [11:0]      tx_space;
  logic             tx_fifo_empty;
  logic             resolver_stopped, packer_stopped;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_ready_core <= 1'b0;
    else             core_ready_core <= 1'b1;

  // Set from the cycle after the stop begins until the reset has ended,
  // and registered because it crosses to ctrl_clk. It stays set in the
  // first cycle after the reset, where a command toggle that a PLL B
  // unlock left behind starts the next stop (DR-48).
  logic core_resetting_core;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_resetting_core <= 1'b1;
    else             core_resetting_core <= core_stop_request || !core_ready_core;

  // The core reset waits for both: the resolver drains the descriptor path
  // into its kept abort list while the packer finishes its records.
  assign core_stopped = resolver_stopped && packer_stopped;

  resolver #(
    .CORE_MHZ           (CORE_75MHZ ? 75 : 90)
  ) u_resolver (
    .clk                (core_clk),
    .rst_n              (core_rst_root_n),
    .por_n              (core_por_n),
    .count_rst_n        (core_ctrl_core_n),
    .stop_request       (core_stop_request),
    .stopped            (resolver_stopped),
    .desc_valid         (!desc_empty_core),
    .desc               (desc_core),
    .desc_pop           (desc_pop_core),
    .grant_valid        (grant_valid_core),
    .grant_window       (grant_window_core),
    .grant_full         (grant_full_core),
    .cmd_valid          (cmd_valid),
    .cmd                (cmd),
    .cmd_ready          (cmd_ready),
    .tail_done          (tail_done),
    .tail_done_seq      (tail_done_seq),
    .window_done        (window_done),
    .window_done_index  (window_done_index),
    .order_valid        (order_valid),
    .order_data         (order_data),
    .order_ready        (order_ready),
    .next_abort_valid   (next_abort_valid),
    .next_abort_reason  (next_abort_reason),
    .next_abort_seq     (next_abort_seq),
    .next_abort_file    (next_abort_file),
    .expected           (expected_core),
    .limit              (limit_core),
    .file_open          (file_open_core),
    .open_file          (open_file_core),
    .open_slot          (open_slot_core),
    .slot_enable        (slot_enable_core),
    .slot_busy          (slot_busy_core),
    .rx_reset_command   (rx_reset_command_core),
    .link_lost          (heartbeat_lost | framing_lost_core),
    .rx_clock_present   (rx_clock_present),
    .rx_stop_request    (rx_stop_request_core),
    .rx_realign         (rx_realign_core),
    .rx_stopped         (rx_stopped_core),
    .rx_reset           (rx_reset_request),
    .chunks_committed   (chunks_committed),
    .chunks_aborted     (chunks_aborted),
    .bytes_committed    (bytes_committed),
    .link_losses        (link_losses)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    parse_lane #(
      .LANE               (lane)
    ) u_parse_lane (
      .clk                (core_clk),
      .rst_n              (core_rst_root_n),
      .rx_clk             (rx_clk),
      .win_write          (win_write),
      .cmd_valid          (cmd_valid[lane]),
      .cmd                (cmd),
      .cmd_ready          (cmd_ready[lane]),
      .tail_done          (tail_done[lane]),
      .tail_done_seq      (tail_done_seq[lane]),
      .window_done        (window_done[lane]),
      .window_done_index  (window_done_index[lane]),
      .schema_write       (lane_write),
      .schema_slot        (lane_slot),
      .schema_column      (lane_column),
      .schema_data        (lane_data),
      .slot_info          (slot_info),
      .queue_valid        (queue_valid[lane]),
      .queue_data         (queue_data[lane]),
      .queue_pop          (queue_pop[lane])
    );
  end

  packer u_packer (
    .clk                (core_clk),
    .rst_n              (core_rst_root_n),
    .count_rst_n        (core_ctrl_core_n),
    .order_valid        (order_valid),
    .order_data         (order_data),
    .order_ready        (order_ready),
    .next_abort_valid   (next_abort_valid),
    .next_abort_reason  (next_abort_reason),
    .next_abort_seq     (next_abort_seq),
    .next_abort_file    (next_abort_file),
    .queue_valid        (queue_valid),
    .queue_data         (queue_data),
    .queue_pop          (queue_pop),
    .slot_info          (slot_info),
    .stop_request       (core_stop_request),
    .stopped            (packer_stopped),
    .tx_write           (tx_write),
    .tx_data            (tx_data),
    .tx_two             (tx_two),
    .tx_commit          (tx_commit),
    .tx_space           (tx_space),
    .rows_written       (rows_written),
    .files_ended        (files_ended),
    .files_lost         (files_lost),
    .nulls_written      (nulls_written)
  );

  // ==========================================================================
  // Transmit link
  // ==========================================================================

  logic           fifo_rewind, fifo_valid, fifo_read;
  logic [63:0]    fifo_data;
  logic [15:0]    fifo_offset;
  logic [11:0]    fifo_count;
  logic           bad_ack_core;
  logic [63:0]    tx_word;
  logic [31:0]    resends, words_sent;
  logic           rx_aligned_tx, rx_peer_aligned_tx;
  logic [15:0]    expected_tx, limit_tx;
  logic           core_ready_tx;
  logic           resend_toggle_tx;

  tx_fifo u_tx_fifo (
    .wr_clk             (core_clk),
    .wr_por_n           (core_por_n),
    .wr_freeze          (!core_rst_n),
    .wr_en              (tx_write),
    .wr_data            (tx_data),
    .wr_two             (tx_two),
    .wr_commit          (tx_commit),
    .wr_space           (tx_space),
    .ack_update         (ack_update_core),
    .ack_offset         (ack_offset_core),
    .bad_ack            (bad_ack_core),
    .rd_clk             (tx_clk),
    .rd_rst_n           (tx_rst_n),
    .rd_rewind          (fifo_rewind),
    .rd_valid           (fifo_valid),
    .rd_data            (fifo_data),
    .rd_offset          (fifo_offset),
    .rd_count           (fifo_count),
    .rd_en              (fifo_read),
    .empty              (tx_fifo_empty)
  );

  cdc_value #(
    .WIDTH              (33)
  ) u_link_state_tx (
    .src_clk            (core_clk),
    .src_rst_n          (core_tx_core_n),
    .src_value          ({expected_core, limit_core, core_ready_core}),
    .src_busy           (),
    .dst_clk            (tx_clk),
    .dst_rst_n          (core_tx_tx_n),
    .dst_value          ({expected_tx, limit_tx, core_ready_tx}),
    .dst_update         ()
  );

  // Resend toggles cross as a Gray count of their edges, so that two
  // toggles closer than a transfer still reach the transmitter as an edge.
  // At most two rx_clk edges fall in one tx_clk cycle, so the count cannot
  // wrap between two samples. The edge register follows the kept toggle
  // on every clock and needs no reset.
  logic       resend_last;
  logic [1:0] resend_count_rx;
  logic [1:0] resend_count_tx;
  logic [1:0] resend_count_seen;

  always_ff @(posedge rx_clk)
    resend_last <= ack_resend;

  always_ff @(posedge rx_clk or negedge rx_tx_rx_n)
    if (!rx_tx_rx_n)                 resend_count_rx <= '0;
    else if (ack_resend != resend_last) resend_count_rx <= {resend_count_rx[0], !resend_count_rx[1]};

  cdc_sync #(
    .WIDTH              (2)
  ) u_resend_tx (
    .clk                (tx_clk),
    .rst_n              (rx_tx_tx_n),
    .d                  (resend_count_rx),
    .q                  (resend_count_tx)
  );

  always_ff @(posedge tx_clk or negedge rx_tx_tx_n)
    if (!rx_tx_tx_n) begin
      resend_count_seen <= '0;
      resend_toggle_tx  <= 1'b0;
    end else begin
      resend_count_seen <= resend_count_tx;
      if (resend_count_tx != resend_count_seen) resend_toggle_tx <= !resend_toggle_tx;
    end

  // Cleared only with the transmitter's power-up, so that after a tx reset
  // the first training sequence already follows the receiver's alignment.
  cdc_sync #(
    .WIDTH              (2)
  ) u_rx_status_tx (
    .clk                (tx_clk),
    .rst_n              (tx_por_n),
    .d                  ({rx_aligned, rx_peer_aligned}),
    .q                  ({rx_aligned_tx, rx_peer_aligned_tx})
  );

  link_tx u_link_tx (
    .clk                (tx_clk),
    .rst_n              (tx_rst_root_n),
    .count_rst_n        (tx_count_rst_n),
    .rx_aligned         (rx_aligned_tx),
    .peer_aligned       (rx_peer_aligned_tx),
    .core_ready         (core_ready_tx),
    .expected           (expected_tx),
    .limit              (limit_tx),
    .resend_toggle      (resend_toggle_tx),
    .fifo_rewind        (fifo_rewind),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_offset        (fifo_offset),
    .fifo_count         (fifo_count),
    .fifo_read          (fifo_read),
    .word               (tx_word),
    .resends            (resends),
    .words_sent         (words_sent)
  );

  link_tx_phy u_link_tx_phy (
    .tx_eclk            (tx_eclk),
    .eclk_stop          (tx_eclk_stop),
    .div_reset          (tx_div_reset),
    .tx_clk             (tx_clk),
    .word               (tx_word),
    .clk_pad            (tx_clk_pad),
    .data_pad           (tx_data_pad)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [3:0]     qspi_in, qspi_out;
  logic           qspi_oe;
  logic           reg_write, reg_read;
  logic [15:0]    reg_address;
  logic [31:0]    reg_wdata, reg_rdata;
  logic           schema_write, schema_write_done, schema_write_refused;
  logic [31:0]    schema_rdata;
  logic [15:0]    schema_address;
  logic [31:0]    schema_wdata;
  logic [3:0]     slot_enable_request, slot_enable_ctrl, slot_busy_ctrl;
  logic           slot_enable_write, slot_enable_refused;
  logic [9:0]     status_ctrl;
  logic           abort_event, lost_event, link_lost_event, bad_ack_event;
  logic           eye_narrow_ctrl;
  logic [6:0]     eye_taps_ctrl;
  logic [31:0]    last_abort_ctrl, last_lost_ctrl, link_state_ctrl;
  logic           snapshot_request, snapshot_done, core_snapshot_done, tx_snapshot_done;
  logic [31:0]    counters [16];
  logic           irq;

  assign qspi_in = qspi_io;
  assign qspi_io = qspi_oe ? qspi_out : 4'bzzzz;

  qspi_slave u_qspi_slave (
    .clk                (ctrl_clk),
    .rst_n              (ctrl_rst_n),
    .sck                (qspi_sck),
    .cs_n               (qspi_cs_n),
    .io_in              (qspi_in),
    .io_out             (qspi_out),
    .io_oe              (qspi_oe),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata)
  );

  regbank u_regbank (
    .clk                  (ctrl_clk),
    .rst_n                (ctrl_rst_n),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .rx_reset_command     (rx_reset_command),
    .tx_reset_command     (tx_reset_command),
    .core_reset_command   (core_reset_command),
    .ctrl_reset_command   (ctrl_reset_command),
    .schema_write         (schema_write),
    .schema_address       (schema_address),
    .schema_wdata         (schema_wdata),
    .schema_write_done    (schema_write_done),
    .schema_write_refused (schema_write_refused),
    .schema_rdata         (schema_rdata),
    .slot_enable_request  (slot_enable_request),
    .slot_enable_write    (slot_enable_write),
    .slot_enable_refused  (slot_enable_refused),
    .slot_enable          (slot_enable_ctrl),
    .slot_busy            (slot_busy_ctrl),
    .status               (status_ctrl[7:0]),
    .core_resetting       (status_ctrl[9]),
    .abort_event          (abort_event),
    .last_abort           (last_abort_ctrl),
    .lost_event           (lost_event),
    .last_lost            (last_lost_ctrl),
    .link_lost_event      (link_lost_event),
    .bad_ack_event        (bad_ack_event),
    .eye_narrow           (eye_narrow_ctrl),
    .eye_taps             (eye_taps_ctrl),
    .link_state           (link_state_ctrl),
    .snapshot_request     (snapshot_request),
    .snapshot_done        (snapshot_done),
    .counters             (counters),
    .irq                  (irq)
  );

  schema_store u_schema_store (
    .ctrl_clk             (ctrl_clk),
    .ctrl_rst_n           (ctrl_rst_n),
    .schema_write         (schema_write),
    .schema_address       (schema_address),
    .schema_wdata         (schema_wdata),
    .schema_write_done    (schema_write_done),
    .schema_write_refused (schema_write_refused),
    .slot_enable_request  (slot_enable_request),
    .slot_enable_write    (slot_enable_write),
    .slot_enable_refused  (slot_enable_refused),
    .slot_enable_ctrl     (slot_enable_ctrl),
    .slot_busy_ctrl       (slot_busy_ctrl),
    .schema_read          (reg_read),
    .schema_read_address  (reg_address),
    .schema_rdata         (schema_rdata),
    .core_clk             (core_clk),
    .core_por_n           (core_por_n),
    .core_rst_n           (core_rst_n),
    .slot_busy            (slot_busy_core),
    .slot_enable          (slot_enable_core),
    .lane_write           (lane_write),
    .lane_slot            (lane_slot),
    .lane_column          (lane_column),
    .lane_data            (lane_data),
    .slot_info            (slot_info)
  );

  // ==========================================================================
  // Events from the row stream
  // ==========================================================================

  logic [15:0]    record_left, record_left_mid, record_left_next;
  logic           record_start [2];
  logic           abort_record [2], lost_record [2];
  logic [7:0]     abort_count, lost_count;
  logic [31:0]    last_abort_core, last_lost_core;
  logic           abort_event_core, lost_event_core;
  logic           abort_waiting, lost_waiting;
  logic [2:0]     abort_spacing, lost_spacing;

  // Seen one cycle after the packer writes, to keep this logic off the
  // packer's write path.
  logic           seen_write, seen_two;
  logic [127:0]   seen_data;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      seen_write <= 1'b0;
      seen_two   <= 1'b0;
      seen_data  <= '0;
    end else begin
      seen_write <= tx_write;
      seen_two   <= tx_two;
      seen_data  <= tx_data;
    end

  function automatic logic [15:0] words_after(input logic [63:0] word, input logic [15:0] left);
    if (left != '0)                                   return left - 1'b1;
    else if (word[63:56] == REC_ROW && word[47:32] != '0) return word[47:32] - 1'b1;
    else                                              return '0;
  endfunction

  always_comb begin
    record_start[0]  = (record_left == '0);
    record_left_mid  = words_after(seen_data[63:0], record_left);
    record_start[1]  = (record_left_mid == '0);
    record_left_next = seen_two ? words_after(seen_data[127:64], record_left_mid) : record_left_mid;
    abort_record[0]  = seen_write && record_start[0] && seen_data[63:56] == REC_ABORT;
    abort_record[1]  = seen_write && seen_two && record_start[1] && seen_data[127:120] == REC_ABORT;
    lost_record[0]   = seen_write && record_start[0] && seen_data[63:56] == REC_FILE_LOST;
    lost_record[1]   = seen_write && seen_two && record_start[1] && seen_data[127:120] == REC_FILE_LOST;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) record_left <= '0;
    else if (seen_write) record_left <= record_left_next;

  always_ff @(posedge core_clk or negedge core_ctrl_core_n)
    if (!core_ctrl_core_n) begin
      abort_count      <= '0;
      lost_count       <= '0;
      last_abort_core  <= '0;
      last_lost_core   <= '0;
      abort_event_core <= 1'b0;
      lost_event_core  <= 1'b0;
      abort_waiting    <= 1'b0;
      lost_waiting     <= 1'b0;
      abort_spacing    <= '0;
      lost_spacing     <= '0;
    end else begin
      abort_count      <= abort_count + 8'(abort_record[0]) + 8'(abort_record[1]);
      lost_count       <= lost_count + 8'(lost_record[0]) + 8'(lost_record[1]);

      // Event pulses leave at least eight core cycles apart, because two
      // toggles of a cdc_pulse inside one ctrl_clk sample cancel. Records
      // in between are carried by one later pulse.
      abort_event_core <= 1'b0;
      if (abort_spacing != '0) abort_spacing <= abort_spacing - 1'b1;
      if (abort_record[0] || abort_record[1]) abort_waiting <= 1'b1;
      if (abort_spacing == '0 && (abort_waiting || abort_record[0] || abort_record[1])) begin
        abort_event_core <= 1'b1;
        abort_waiting    <= 1'b0;
        abort_spacing    <= 3'd7;
      end

      lost_event_core <= 1'b0;
      if (lost_spacing != '0) lost_spacing <= lost_spacing - 1'b1;
      if (lost_record[0] || lost_record[1]) lost_waiting <= 1'b1;
      if (lost_spacing == '0 && (lost_waiting || lost_record[0] || lost_record[1])) begin
        lost_event_core <= 1'b1;
        lost_waiting    <= 1'b0;
        lost_spacing    <= 3'd7;
      end

      if (abort_record[1])
        last_abort_core <= {seen_data[111:96], seen_data[119:112], abort_count + 8'(abort_record[0]) + 8'd1};
      else if (abort_record[0])
        last_abort_core <= {seen_data[47:32], seen_data[55:48], abort_count + 8'd1};
      if (lost_record[1])
        last_lost_core <= {seen_data[95:80], seen_data[119:112], lost_count + 8'(lost_record[0]) + 8'd1};
      else if (lost_record[0])
        last_lost_core <= {seen_data[31:16], seen_data[55:48], lost_count + 8'd1};
    end

  // ==========================================================================
  // core, tx and ctrl crossings
  // ==========================================================================

  cdc_pulse u_rx_reset_command (
    .src_clk            (ctrl_clk),
    .src_rst_n          (core_ctrl_ctrl_n),
    .src_pulse          (rx_reset_command),
    .dst_clk            (core_clk),
    .dst_rst_n          (core_ctrl_core_n),
    .dst_pulse          (rx_reset_command_core)
  );

  cdc_pulse u_abort_event (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_pulse          (abort_event_core),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_pulse          (abort_event)
  );

  cdc_pulse u_lost_event (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_pulse          (lost_event_core),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_pulse          (lost_event)
  );

  cdc_pulse u_link_lost_event (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_pulse          (heartbeat_lost | framing_lost_core),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_pulse          (link_lost_event)
  );

  cdc_pulse u_bad_ack_event (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_pulse          (bad_ack_core),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_pulse          (bad_ack_event)
  );

  cdc_pulse u_eye_narrow (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_pulse          (eye_narrow_core),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_pulse          (eye_narrow_ctrl)
  );

  cdc_value #(
    .WIDTH              (7)
  ) u_eye_taps (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_value          (eye_taps_core),
    .src_busy           (),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_value          (eye_taps_ctrl),
    .dst_update         ()
  );

  cdc_value #(
    .WIDTH              (96)
  ) u_event_values (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_value          ({last_abort_core, last_lost_core, expected_core, limit_core}),
    .src_busy           (),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_value          ({last_abort_ctrl, last_lost_ctrl, link_state_ctrl}),
    .dst_update         ()
  );

  cdc_sync #(
    .WIDTH              (10)
  ) u_status (
    .clk                (ctrl_clk),
    .rst_n              (ctrl_rst_n),
    .d                  ({core_resetting_core, ack_rx[1], tx_fifo_empty, file_open_core, core_ready_core,
                          rx_peer_aligned, rx_aligned, rx_clock_present, pll_b_locked, pll_a_locked}),
    .q                  (status_ctrl)
  );

  logic [31:0] core_counters [9];
  logic [31:0] tx_counters [2];
  logic [31:0] crc_errors_seen, crc_errors_count;

  logic [31:0] crc_errors_step;

  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      crc_errors_seen <= '0;
      crc_errors_step <= '0;
    end else begin
      crc_errors_seen <= crc_errors_core;
      crc_errors_step <= crc_errors_core - crc_errors_seen;
    end

  always_ff @(posedge core_clk or negedge core_ctrl_core_n)
    if (!core_ctrl_core_n) crc_errors_count <= '0;
    else                   crc_errors_count <= crc_errors_count + crc_errors_step;

  // Each snapshot crossing takes its own request toggle, reset together with
  // both of its halves, so that a reset of one side neither clears the
  // snapshot nor answers an old request again. The transmitter's counters
  // live through a tx reset, and so does their crossing.
  logic snapshot_seen;
  logic core_snapshot_request;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) snapshot_seen <= 1'b0;
    else             snapshot_seen <= snapshot_request;

  always_ff @(posedge ctrl_clk or negedge core_ctrl_ctrl_n)
    if (!core_ctrl_ctrl_n)                   core_snapshot_request <= 1'b0;
    else if (snapshot_request != snapshot_seen) core_snapshot_request <= !core_snapshot_request;

  cdc_snapshot #(
    .WIDTH              (9 * 32)
  ) u_core_snapshot (
    .src_clk            (core_clk),
    .src_rst_n          (core_ctrl_core_n),
    .src_value          ({nulls_written, bytes_committed, link_losses, crc_errors_count, files_lost,
                          files_ended, rows_written, chunks_aborted, chunks_committed}),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (core_ctrl_ctrl_n),
    .dst_request        (core_snapshot_request),
    .dst_done           (core_snapshot_done),
    .dst_value          ({core_counters[8], core_counters[7], core_counters[6], core_counters[5],
                          core_counters[4], core_counters[3], core_counters[2], core_counters[1],
                          core_counters[0]})
  );

  cdc_snapshot #(
    .WIDTH              (2 * 32)
  ) u_tx_snapshot (
    .src_clk            (tx_clk),
    .src_rst_n          (tx_count_rst_n),
    .src_value          ({words_sent, resends}),
    .dst_clk            (ctrl_clk),
    .dst_rst_n          (ctrl_rst_n),
    .dst_request        (snapshot_request),
    .dst_done           (tx_snapshot_done),
    .dst_value          ({tx_counters[1], tx_counters[0]})
  );

  assign snapshot_done = core_snapshot_done & tx_snapshot_done;

  assign counters[0]  = core_counters[0];
  assign counters[1]  = core_counters[1];
  assign counters[2]  = core_counters[2];
  assign counters[3]  = core_counters[3];
  assign counters[4]  = core_counters[4];
  assign counters[5]  = core_counters[5];
  assign counters[6]  = core_counters[6];
  assign counters[7]  = tx_counters[0];
  assign counters[8]  = core_counters[7];
  assign counters[9]  = tx_counters[1];
  assign counters[10] = core_counters[8];
  assign counters[11] = '0;
  assign counters[12] = '0;
  assign counters[13] = '0;
  assign counters[14] = '0;
  assign counters[15] = '0;

  // ==========================================================================
  // Pins
  // ==========================================================================

  assign irq_n      = !irq;
  assign status_led = {irq, status_ctrl[8], status_ctrl[3], status_ctrl[2]};

endmodule
