// ============================================================================
// lane_fetch.sv : chunk windows, tail copy and byte fetch
// ============================================================================

module lane_fetch
  import csv_pkg::*, lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          rx_clk,
  input  win_write_t    win_write,

  input  logic          cmd_valid,
  input  lane_cmd_t     cmd,
  output logic          cmd_ready,

  output logic          tail_done,
  output logic [15:0]   tail_done_seq,
  output logic          window_done,
  output logic [2:0]    window_done_index,

  // entries to the tokenizer
  output logic          entry_ready,        // head entry may be taken
  output fetch_entry_t  entry,
  output fetch_entry_t  next_entry,         // lookahead, valid whenever a data head is ready
  input  logic          entry_take
);

  localparam int FIFO_DEPTH = 8;

  // ---------------------------------------------------------------- write side
  // The broadcast write bus is registered once in rx_clk. Its enable powers
  // up low because the lane sees no rx reset.
  logic [63:0] window_ram [2*WIN_WORDS];
  logic [63:0] tail_ram   [TAIL_ENTRIES*TAIL_WORDS];

  // verilator lint_off PROCASSINIT
  logic        write_en = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [2:0]  write_window;
  logic [10:0] write_word;
  logic [3:0]  write_entry;
  logic [63:0] write_data;

  always_ff @(posedge rx_clk) begin
    write_en     <= win_write.en;
    write_window <= win_write.window;
    write_word   <= win_write.word;
    write_entry  <= win_write.tail_entry;
    write_data   <= win_write.data;
  end

  always_ff @(posedge rx_clk)
    if (write_en && write_window[2:1] == 2'(LANE))
      window_ram[{write_window[0], write_word}] <= write_data;

  always_ff @(posedge rx_clk)
    if (write_en)
      tail_ram[{write_entry, write_word[4:0]}] <= write_data;

  // ---------------------------------------------------------------- commands held
  lane_cmd_t  held [2];
  logic [1:0] held_valid;
  logic       accepting;
  logic       cmd_push, cmd_pop;

  assign cmd_ready = accepting && !held_valid[1];
  assign cmd_push  = cmd_valid && cmd_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accepting  <= 1'b0;
      held_valid <= '0;
    end else begin
      accepting <= 1'b1;
      if (cmd_pop) begin
        held_valid <= {1'b0, held_valid[1] | cmd_push};
      end else if (cmd_push) begin
        held_valid <= {held_valid[0], 1'b1};
      end
    end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      held[0] <= held_valid[1] ? held[1] : cmd;
    end else if (cmd_push && !held_valid[0]) begin
      held[0] <= cmd;
    end
    if (cmd_push && (held_valid[0] && !cmd_pop || held_valid[1]))
      held[1] <= cmd;
  end

  // ---------------------------------------------------------------- fetch sequence
  typedef enum logic [1:0] {
    FETCH_IDLE   = 2'd0,
    FETCH_TAIL   = 2'd1,
    FETCH_WINDOW = 2'd2,
    FETCH_MARKER = 2'd3
  } fetch_state_t;

  fetch_state_t state;
  lane_cmd_t    current;
  logic [11:0]  group;                      // byte offset / 4
  logic [11:0]  last_group;
  logic [1:0]   first_byte;
  logic [1:0]   last_byte;
  logic         first_group;
  logic         start_pending;
  logic [3:0]   fifo_count;
  logic [1:0]   in_flight;
  logic         issue;
  logic [14:0]  window_end_m1;
  logic [14:0]  held_end_m1;

  assign window_end_m1 = current.end_offset - 15'd1;
  assign held_end_m1   = held[0].end_offset - 15'd1;
  assign issue  = (state != FETCH_IDLE) && (fifo_count + 4'(in_flight) < 4'(FIFO_DEPTH));
  assign cmd_pop = issue && state == FETCH_MARKER;

  // one read at a time
  logic         read_tail, read_window;
  logic [8:0]   tail_address;
  logic [11:0]  window_address;
  logic [3:0]   mask;

  assign read_tail      = issue && state == FETCH_TAIL;
  assign read_window    = issue && state == FETCH_WINDOW;
  assign tail_address   = {current.seq[3:0] - 4'd1, group[5:1]};
  assign window_address = {current.window[0], group[11:1]};

  always_comb
    for (int i = 0; i < 4; i++)
      mask[i] = (!first_group || i >= first_byte) && (group != last_group || i <= last_byte);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= FETCH_IDLE;
      group         <= '0;
      last_group    <= '0;
      first_byte    <= '0;
      last_byte     <= '0;
      first_group   <= 1'b0;
      start_pending <= 1'b0;
      tail_done     <= 1'b0;
      window_done   <= 1'b0;
    end else begin
      tail_done   <= 1'b0;
      window_done <= 1'b0;
      case (state)
        FETCH_IDLE:
          if (held_valid[0]) begin
            start_pending <= 1'b1;
            first_group   <= 1'b1;
            if (held[0].head == HEAD_TAIL) begin
              state      <= FETCH_TAIL;
              group      <= held[0].head_offset[13:2];
              first_byte <= held[0].head_offset[1:0];
              last_group <= held[0].prev_length_m1[13:2];
              last_byte  <= held[0].prev_length_m1[1:0];
            end else begin
              state      <= held[0].end_offset != '0 ? FETCH_WINDOW : FETCH_MARKER;
              group      <= '0;
              first_byte <= '0;
              last_group <= held_end_m1[13:2];
              last_byte  <= held_end_m1[1:0];
            end
          end
        FETCH_TAIL:
          if (issue) begin
            start_pending <= 1'b0;
            first_group   <= 1'b0;
            group         <= group + 12'd1;
            if (group == last_group) begin
              tail_done  <= 1'b1;
              group      <= '0;
              first_byte <= '0;
              first_group <= 1'b1;
              last_group <= window_end_m1[13:2];
              last_byte  <= window_end_m1[1:0];
              state      <= current.end_offset != '0 ? FETCH_WINDOW : FETCH_MARKER;
            end
          end
        FETCH_WINDOW:
          if (issue) begin
            start_pending <= 1'b0;
            first_group   <= 1'b0;
            group         <= group + 12'd1;
            if (group == last_group)
              state <= FETCH_MARKER;
          end
        FETCH_MARKER:
          if (issue) begin
            start_pending <= 1'b0;
            window_done   <= 1'b1;
            state         <= FETCH_IDLE;
          end
      endcase
    end

  assign current = held[0];

  always_ff @(posedge clk) begin
    tail_done_seq     <= current.seq - 16'd1;
    window_done_index <= current.window;
  end

  // ---------------------------------------------------------------- block RAM reads
  logic [63:0]  tail_word, window_word;
  fetch_entry_t pending;
  logic         pending_tail;
  logic         pending_half;

  always_ff @(posedge clk)
    if (read_tail) tail_word <= tail_ram[tail_address];

  always_ff @(posedge clk)
    if (read_window) window_word <= window_ram[window_address];

  logic read_valid, arrived;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      arrived    <= 1'b0;
    end else begin
      read_valid <= issue;
      arrived    <= read_valid;
    end

  assign in_flight = 2'(read_valid) + 2'(arrived);

  always_ff @(posedge clk) begin
    pending_tail    <= state == FETCH_TAIL;
    pending_half    <= group[0];
    pending         <= '0;
    pending.valid   <= state == FETCH_MARKER ? 4'b0000 : mask;
    pending.start   <= start_pending;
    pending.marker  <= state == FETCH_MARKER;
    pending.slot    <= current.slot;
    pending.head    <= current.head;
    pending.q_start <= current.q_start;
    pending.column  <= current.column;
    pending.first   <= current.first;
    pending.last    <= current.last;
    pending.seq     <= current.seq;
  end

  // The block RAM output is registered before the bytes are classified.
  fetch_entry_t arriving, arrived_entry, classified;
  logic [63:0]  arriving_word;

  always_comb begin
    arriving_word  = pending_tail ? tail_word : window_word;
    arriving       = pending;
    arriving.bytes = pending_half ? arriving_word[63:32] : arriving_word[31:0];
  end

  always_ff @(posedge clk)
    arrived_entry <= arriving;

  always_comb begin
    classified = arrived_entry;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] byte_value;
      byte_value             = arrived_entry.bytes[8*i +: 8];
      classified.is_quote[i] = arrived_entry.valid[i] && byte_value == 8'h22;
      classified.is_comma[i] = arrived_entry.valid[i] && byte_value == 8'h2C;
      classified.is_lf[i]    = arrived_entry.valid[i] && byte_value == 8'h0A;
      classified.is_cr[i]    = arrived_entry.valid[i] && byte_value == 8'h0D;
    end
  end

  // ---------------------------------------------------------------- entry FIFO
  fetch_entry_t fifo [FIFO_DEPTH];
  logic [2:0]   write_pointer, read_pointer;
  logic         take;

  assign take = entry_take && entry_ready;

  always_ff @(posedge clk)
    if (arrived) fifo[write_pointer] <= classified;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (arrived) write_pointer <= write_pointer + 3'd1;
      if (take)    read_pointer  <= read_pointer + 3'd1;
      fifo_count <= fifo_count + 4'(arrived) - 4'(take);
    end

  assign entry       = fifo[read_pointer];
  assign next_entry  = fifo[read_pointer + 3'd1];
  assign entry_ready = fifo_count >= 4'd2 || (fifo_count != '0 && entry.marker);

endmodule
