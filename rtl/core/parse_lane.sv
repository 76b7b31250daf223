// ============================================================================
// parse_lane.sv : chunk windows, tokenizer, compaction, casters, result queue
// ============================================================================

module parse_lane
  import csv_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic          clk,                // core_clk
  input  logic          rst_n,              // core reset root

  // window and tail writes
  input  logic          rx_clk,
  input  win_write_t    win_write,          // windows 2*LANE and 2*LANE+1, every tail entry

  // commands from the resolver, in chunk order
  input  logic          cmd_valid,
  input  lane_cmd_t     cmd,
  output logic          cmd_ready,

  // resources released
  output logic          tail_done,          // pulse: tail entry (cmd.seq - 1) mod 16 has been read
  output logic [15:0]   tail_done_seq,      // seq of the chunk whose tail was read
  output logic          window_done,        // pulse: window fully read
  output logic [2:0]    window_done_index,

  // schema copy
  input  logic          schema_write,
  input  logic [1:0]    schema_slot,
  input  logic [7:0]    schema_column,
  input  lane_column_t  schema_data,
  input  slot_info_t    slot_info [SLOTS],

  // result queue
  output logic          queue_valid,
  output qword_t        queue_data,
  input  logic          queue_pop
);
  import lane_pkg::*;

  // ---------------------------------------------------------------- reset branch
  logic branch_rst_n;

  reset_branch u_reset_branch (.clk(clk), .arst_n(rst_n), .rst_n(branch_rst_n));

  // ---------------------------------------------------------------- pipeline enables
  // A hold from the dispatch stage stops the stages from the splitter on.
  // The tokenizer and the projection run ahead into a FIFO on their own
  // registered enable.
  logic advance, go;
  logic hold;

  assign advance = !hold;

  // ---------------------------------------------------------------- fetch
  logic         entry_ready, entry_take;
  fetch_entry_t entry, next_entry;

  lane_fetch #(.LANE(LANE)) u_fetch (
    .clk               (clk),
    .rst_n             (branch_rst_n),
    .rx_clk            (rx_clk),
    .win_write         (win_write),
    .cmd_valid         (cmd_valid),
    .cmd               (cmd),
    .cmd_ready         (cmd_ready),
    .tail_done         (tail_done),
    .tail_done_seq     (tail_done_seq),
    .window_done       (window_done),
    .window_done_index (window_done_index),
    .entry_ready       (entry_ready),
    .entry             (entry),
    .next_entry        (next_entry),
    .entry_take        (entry_take)
  );

  // ---------------------------------------------------------------- tokenizer
  logic         group_valid;
  token_group_t group;

  lane_tokenizer u_tokenizer (
    .clk         (clk),
    .rst_n       (branch_rst_n),
    .advance     (go),
    .entry_ready (entry_ready),
    .entry       (entry),
    .next_entry  (next_entry),
    .entry_take  (entry_take),
    .group_valid (group_valid),
    .group       (group)
  );

  // ---------------------------------------------------------------- compaction
  logic        event_valid;
  lane_event_t event_q;

  lane_compact u_compact (
    .clk           (clk),
    .rst_n         (branch_rst_n),
    .advance       (advance),
    .go            (go),
    .group_valid   (group_valid),
    .group         (group),
    .schema_write  (schema_write),
    .schema_slot   (schema_slot),
    .schema_column (schema_column),
    .schema_data   (schema_data),
    .slot_info     (slot_info),
    .event_valid   (event_valid),
    .event_q       (event_q)
  );

  // ---------------------------------------------------------------- casting and queue
  lane_queue u_queue (
    .clk         (clk),
    .rst_n       (branch_rst_n),
    .event_valid (event_valid),
    .event_q     (event_q),
    .hold        (hold),
    .queue_valid (queue_valid),
    .queue_data  (queue_data),
    .queue_pop   (queue_pop)
  );

endmodule
