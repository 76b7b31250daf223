// ============================================================================
// resolver.sv : window list, file state, quote carry and chunk dispatch
// ============================================================================

module resolver
  import csv_pkg::*;
#(
  parameter int CORE_MHZ = 90
) (
  input  logic           clk,               // core_clk
  input  logic           rst_n,             // core reset root (logic that a core reset clears)
  input  logic           por_n,             // power-up only, for state kept through a core reset
  input  logic           count_rst_n,       // power-up or ctrl reset, for the counters
  input  logic           stop_request,      // core stop: drain the descriptor path, then hold
  output logic           stopped,           // drained, kept state held until the core reset

  // descriptors from rx
  input  logic           desc_valid,
  input  rx_desc_t       desc,
  output logic           desc_pop,

  // window grants to rx
  output logic           grant_valid,
  output logic [2:0]     grant_window,
  input  logic           grant_full,

  // lanes
  output logic [LANES-1:0] cmd_valid,
  output lane_cmd_t      cmd,               // shared, qualified by cmd_valid
  input  logic [LANES-1:0] cmd_ready,
  input  logic [LANES-1:0] tail_done,
  input  logic [15:0]    tail_done_seq [LANES],
  input  logic [LANES-1:0] window_done,
  input  logic [2:0]     window_done_index [LANES],

  // release order to the packer
  output logic           order_valid,
  output order_t         order_data,
  input  logic           order_ready,
  output logic           next_abort_valid,  // the ABORT that the next head load takes
  output logic [3:0]     next_abort_reason,
  output logic [15:0]    next_abort_seq,
  output logic [15:0]    next_abort_file,

  // link state
  output logic [15:0]    expected,          // E, committed chunks
  output logic [15:0]    limit,             // L
  output logic           file_open,
  output logic [15:0]    open_file,
  output logic [1:0]     open_slot,

  // slots
  input  logic [3:0]     slot_enable,
  output logic [3:0]     slot_busy,

  // rx reset sequence
  input  logic           rx_reset_command,  // pulse from ctrl
  input  logic           link_lost,         // pulse from the heartbeat monitor
  input  logic           rx_clock_present,
  output logic           rx_stop_request,
  output logic           rx_realign,        // toggles at each link loss
  input  logic           rx_stopped,
  output logic           rx_reset,          // asserts the rx reset and the core halves of rx crossings

  // counters
  output logic [31:0]    chunks_committed,
  output logic [31:0]    chunks_aborted,
  output logic [31:0]    bytes_committed,
  output logic [31:0]    link_losses
);

  // ---------------------------------------------------------------- constants
  localparam int ORDER_LOG2    = 6;
  localparam int ORDER_DEPTH   = 1 << ORDER_LOG2;
  localparam int LIST_LOG2     = 7;
  localparam int LIST_DEPTH    = 1 << LIST_LOG2;
  localparam int ABORT_LOG2    = 8;
  localparam int ABORT_DEPTH   = 1 << ABORT_LOG2;
  localparam int ABORT_RUN     = 127;            // intake limits, see the abort list flags
  localparam int ABORT_RX      = 191;
  localparam int ABORT_STOP    = 251;
  localparam int STOP_TIMEOUT  = CORE_MHZ;       // 1 us
  localparam int DRAIN_QUIET   = 8;
  localparam int FREEZE_CYCLES = 8;
  localparam int HOLD_CYCLES   = 64;
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    WIN_FREE,
    WIN_GRANTED,
    WIN_BUSY
  } window_state_t;

  // Where the field still open at the last committed chunk's end starts
  typedef enum logic [1:0] {
    FIELD_NEXT,                 // byte 0 of the next chunk
    FIELD_LAST,                 // in the last committed chunk, at field_offset
    FIELD_OLDER                 // in an earlier chunk
  } field_start_t;

  typedef enum logic [2:0] {
    RX_RUN,
    RX_STOP,
    RX_DRAIN,
    RX_FREEZE,
    RX_ABORT,
    RX_HOLD,
    RX_SETTLE
  } rx_state_t;

  typedef enum logic [1:0] {
    WALK_START,
    WALK_FETCH,
    WALK_PUSH,
    WALK_DONE
  } walk_state_t;

  // Order queue entry, the fields of order_t that carry information. A
  // FILE_LOST entry has no sequence number, so it carries its reason there.
  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  lane;
    logic [1:0]  slot;
    logic        first;
    logic        last;
    logic [15:0] seq;
    logic [15:0] file;
  } order_entry_t;

  typedef struct packed {
    logic [3:0]  reason;
    logic [15:0] seq;
    logic [15:0] file;
  } abort_entry_t;

  typedef struct packed {
    logic [1:0]  slot;
    logic [15:0] file;
  } list_entry_t;

  // ---------------------------------------------------------------- reset branch
  logic branch_rst_n;

  reset_branch u_reset_branch (.clk(clk), .arst_n(rst_n), .rst_n(branch_rst_n));

  // ---------------------------------------------------------------- run control
  // Kept registers are written only while running, and during a core stop
  // only until the drain has finished and stopped is raised. The core reset
  // follows stopped, so it never meets a kept register in the middle of a write.
  logic running;

  // por_n is high whenever the branch is released, so this loads 1 exactly
  // as a constant would. A constant would make the flop identical to other
  // units' run flags, and synthesis would merge them into one flop across
  // the die.
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) running <= 1'b0;
    else               running <= por_n;

  // The stop request is registered here first: it comes from crg across the
  // die, and the core reset follows it only after the packer's answer.
  logic stop_held;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) stop_held <= 1'b0;
    else        stop_held <= stop_request;

  wire kept_write  = running && !stop_held;
  wire draining    = running && stop_held && !stopped;
  wire state_write = kept_write || draining;

  // ---------------------------------------------------------------- state declarations
  rx_state_t          rx_state;
  logic [9:0]         rx_timer;
  abort_reason_t      rx_cause;
  logic               rx_pending;
  abort_reason_t      rx_pending_cause;
  walk_state_t        walk_state;
  logic [LIST_LOG2:0] walk_pointer;
  list_entry_t        walk_entry;

  window_state_t      window_state [WINDOWS];
  logic [TAIL_ENTRIES-1:0] tail_busy;
  logic [1:0]         grant_lane;

  logic               field_quote;
  logic [8:0]         field_column;
  field_start_t       field_start;
  logic [13:0]        field_offset;
  logic [13:0]        last_length_m1;

  logic [15:0]        expected_count;
  logic [15:0]        limit_value;
  logic               started_valid;
  logic [15:0]        started_seq;
  logic [15:0]        started_file;
  logic [1:0]         started_slot;
  logic [3:0]         mark_mask;

  logic               order_push;
  order_entry_t       order_new;
  logic               order_room;
  wire                order_pop  = order_valid && order_ready;

  logic               abort_push;
  abort_entry_t       abort_new;
  logic               abort_allow;
  logic               abort_writing;
  logic [ABORT_LOG2:0] abort_write;
  logic [ABORT_LOG2:0] abort_read;

  logic [LIST_LOG2:0] list_head;
  logic [LIST_LOG2:0] list_tail;
  logic [LIST_LOG2:0] slot_files [SLOTS];
  logic               list_room;
  wire                walk_active = (walk_state != WALK_DONE);

  // ---------------------------------------------------------------- descriptor stage
  logic       d_valid;
  rx_desc_t   d;
  logic       d_take;
  logic       process_open;
  logic       process_enable;
  logic       commit_take;

  // A commit is decided in one cycle and carried out in the next from the
  // registered commit_take, which also frees the stage for the next
  // descriptor. No other descriptor is decided in that cycle.
  assign process_open   = state_write && (draining || !walk_active) &&
                          (rx_state == RX_RUN || rx_state == RX_STOP || rx_state == RX_DRAIN);
  assign process_enable = process_open && !commit_take;

  assign desc_pop = process_open && desc_valid && (!d_valid || d_take);

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) d_valid <= 1'b0;
    else if (desc_pop) d_valid <= 1'b1;
    else if (d_take)   d_valid <= 1'b0;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) d <= '0;
    else if (desc_pop) d <= desc;

  // ---------------------------------------------------------------- lane command
  chunk_header_t  h;
  entry_summary_t s;
  logic           q_in;
  logic [8:0]     column_in;
  field_start_t   start_in;
  head_mode_t     head;
  logic [9:0]     column_sum;
  logic [8:0]     column_out;
  logic [14:0]    end_offset;
  logic [1:0]     lane;
  logic           cmd_free;
  logic           is_start, is_commit, is_abort, is_mark;
  logic           lose_open;
  logic           commit_ready;
  logic           abort_take;
  abort_reason_t  desc_reason;

  assign h         = d.header;
  assign is_start  = d_valid && d.kind == DESC_START;
  assign is_commit = d_valid && d.kind == DESC_COMMIT;
  assign is_abort  = d_valid && d.kind == DESC_ABORT;
  assign is_mark   = d_valid && d.kind == DESC_MARK;
  assign lane      = d.window[2:1];

  assign q_in      = h.first ? 1'b0 : field_quote;
  assign column_in = h.first ? 9'd0 : field_column;
  assign start_in  = field_start_t'(h.first ? FIELD_NEXT : field_start);
  assign s         = q_in ? d.summary.q1 : d.summary.q0;

  // A field that starts in the last committed chunk can be rebuilt from
  // its tail entry only within TAIL_REACH bytes of that chunk's end.
  always_comb begin
    case (start_in)
      FIELD_NEXT: head = HEAD_NONE;
      FIELD_LAST: head = head_mode_t'(({1'b0, field_offset} + 15'(TAIL_REACH) > {1'b0, last_length_m1})
                                      ? HEAD_TAIL : HEAD_SKIP);
      default:    head = HEAD_SKIP;
    endcase
  end

  assign column_sum = {1'b0, column_in} + {1'b0, s.commas};
  assign column_out = s.saw_lf ? s.commas : (column_sum[9] ? 9'd511 : column_sum[8:0]);

  always_comb begin
    if (h.last)            end_offset = {1'b0, h.length_m1} + 15'd1;
    else if (s.has_delim)  end_offset = {1'b0, s.last_delim} + 15'd1;
    else                   end_offset = '0;
  end

  // While draining for a core reset, a committed chunk is aborted instead,
  // because the reset discards its window. The chunk that a stop cut is
  // reported by the receiver as an rx reset and takes the cause of the
  // sequence.
  assign cmd_free    = ~|(cmd_valid & ~cmd_ready);
  assign lose_open   = is_commit && h.first && file_open && !draining;
  assign commit_ready = process_enable && !draining && is_commit && !lose_open && cmd_free &&
                        order_room && (!h.first || list_room);
  assign abort_take  = process_enable && (is_abort || (draining && is_commit)) && abort_allow;
  assign desc_reason = is_commit ? AB_CORE : d.reason == AB_RX_RESET ? rx_cause : d.reason;
  assign d_take      = commit_take || abort_take || (process_enable && (is_start || is_mark));

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) commit_take <= 1'b0;
    else               commit_take <= commit_ready;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      cmd_valid <= '0;
      cmd       <= '0;
    end else begin
      cmd_valid <= cmd_valid & ~cmd_ready;
      if (commit_take) begin
        cmd_valid            <= '0;
        cmd_valid[lane]      <= 1'b1;
        cmd.seq              <= h.seq;
        cmd.window           <= d.window;
        cmd.length_m1        <= h.length_m1;
        cmd.first            <= h.first;
        cmd.last             <= h.last;
        cmd.file             <= h.file;
        cmd.slot             <= h.slot;
        cmd.head             <= head;
        cmd.head_offset      <= h.first ? 14'd0 : field_offset;
        cmd.prev_length_m1   <= h.first ? 14'd0 : last_length_m1;
        cmd.q_start          <= q_in;
        cmd.column           <= column_in;
        cmd.end_offset       <= end_offset;
      end
    end

  // ---------------------------------------------------------------- committed file state
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      file_open      <= 1'b0;
      open_file      <= '0;
      open_slot      <= '0;
      field_quote    <= 1'b0;
      field_column   <= '0;
      field_start    <= FIELD_NEXT;
      field_offset   <= '0;
      last_length_m1 <= '0;
    end else if (process_enable && lose_open && order_room) begin
      file_open <= 1'b0;
    end else if (commit_take) begin
      file_open      <= !h.last;
      open_file      <= h.file;
      open_slot      <= h.slot;
      field_quote    <= q_in ^ d.summary.parity;
      field_column   <= column_out;
      last_length_m1 <= h.length_m1;
      if (s.has_delim) begin
        field_start  <= field_start_t'((s.last_delim == h.length_m1) ? FIELD_NEXT : FIELD_LAST);
        field_offset <= s.last_delim + 14'd1;
      end else begin
        field_start  <= field_start_t'((start_in == FIELD_NEXT) ? FIELD_LAST : FIELD_OLDER);
        field_offset <= '0;
      end
    end

  // ---------------------------------------------------------------- windows and grants
  logic [LANES-1:0] lane_has_free;
  logic [2:0]       free_window [LANES];
  logic             grant_found;
  logic [1:0]       grant_pick;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_has_free[l] = window_state[2*l] == WIN_FREE || window_state[2*l+1] == WIN_FREE;
      free_window[l]   = (window_state[2*l] == WIN_FREE) ? 3'(2*l) : 3'(2*l+1);
    end
    grant_found = 1'b0;
    grant_pick  = grant_lane;
    for (int k = LANES - 1; k >= 0; k--)
      if (lane_has_free[2'(grant_lane + 2'(k))]) begin
        grant_found = 1'b1;
        grant_pick  = 2'(grant_lane + 2'(k));
      end
  end

  assign grant_valid  = kept_write && rx_state == RX_RUN && grant_found && !grant_full;
  assign grant_window = free_window[grant_pick];

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) grant_lane <= '0;
    else if (grant_valid) grant_lane <= grant_pick + 2'd1;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      for (int w = 0; w < WINDOWS; w++) window_state[w] <= WIN_FREE;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (rx_state == RX_ABORT && window_state[w] == WIN_GRANTED)
          window_state[w] <= WIN_FREE;
        if (grant_valid && grant_window == 3'(w))
          window_state[w] <= WIN_GRANTED;
        if (commit_take && d.window == 3'(w))
          window_state[w] <= WIN_BUSY;
        for (int l = 0; l < LANES; l++)
          if (window_done[l] && window_done_index[l] == 3'(w))
            window_state[w] <= WIN_FREE;
      end
    end

  // ---------------------------------------------------------------- tail entries
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) tail_busy <= '0;
    else begin
      for (int l = 0; l < LANES; l++)
        if (tail_done[l]) tail_busy[tail_done_seq[l][3:0]] <= 1'b0;
      if (commit_take && head != HEAD_TAIL)
        tail_busy[4'(h.seq[3:0] - 4'd1)] <= 1'b0;
      if (commit_take && !h.last)
        tail_busy[h.seq[3:0]] <= 1'b1;
    end

  // ---------------------------------------------------------------- send limit
  // W, T and E are sampled together and L is formed a cycle later, so L
  // always belongs to one consistent state and can lag but never lead.
  logic [3:0]  count_windows;
  logic [3:0]  count_tails;
  logic [7:0]  tail_ahead;
  logic [3:0]  snap_windows;
  logic [3:0]  snap_tails;
  logic [15:0] snap_expected;
  logic        snap_valid;

  always_comb begin
    count_windows = '0;
    for (int w = 0; w < WINDOWS; w++)
      if (window_state[w] != WIN_BUSY) count_windows = count_windows + 4'd1;

    tail_ahead  = 8'({tail_busy, tail_busy} >> expected_count[3:0]);
    count_tails = 4'd8;
    for (int i = 7; i >= 0; i--)
      if (tail_ahead[i]) count_tails = 4'(i);
  end

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      snap_windows  <= '0;
      snap_tails    <= '0;
      snap_expected <= '0;
      snap_valid    <= 1'b0;
    end else begin
      snap_windows  <= count_windows;
      snap_tails    <= count_tails;
      snap_expected <= expected_count;
      snap_valid    <= running;
    end

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) limit_value <= '0;
    else if (kept_write && snap_valid)
      limit_value <= snap_expected + 16'((snap_windows < snap_tails) ? snap_windows : snap_tails);

  // ---------------------------------------------------------------- kept chunk state
  always_ff @(posedge clk or negedge por_n)
    if (!por_n) expected_count <= '0;
    else if (commit_take) expected_count <= expected_count + 16'd1;

  // A started chunk is remembered through a core reset so that the reset
  // can report it with ABORT.
  logic rx_abort_push;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      started_valid <= 1'b0;
      started_seq   <= '0;
      started_file  <= '0;
      started_slot  <= '0;
    end else if (state_write) begin
      if (process_enable && is_start) begin
        started_valid <= 1'b1;
        started_seq   <= h.seq;
        started_file  <= h.file;
        started_slot  <= h.slot;
      end else if (commit_take || abort_take || rx_abort_push) begin
        started_valid <= 1'b0;
      end
    end

  assign expected = expected_count;
  assign limit    = limit_value;

  // ---------------------------------------------------------------- files in flight
  // Files leave in the order they enter, because FILE_END and FILE_LOST are
  // written in file order, so the list is a queue. Its head moves only on an
  // order pop, which a stopped packer never gives.
  // A removal takes effect a cycle after its pop, because order_ready comes
  // from the packer late in the cycle. Slot use then clears a cycle later,
  // which only keeps a slot busy for one more cycle.
  wire         list_insert = commit_take && h.first;
  logic        list_remove;
  logic [1:0]  remove_slot;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      list_remove <= 1'b0;
      remove_slot <= '0;
    end else begin
      list_remove <= order_pop && (order_data.kind == ORD_FILE_LOST ||
                                   (order_data.kind == ORD_CHUNK && order_data.last));
      remove_slot <= order_data.slot;
    end

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      list_head <= '0;
      list_tail <= '0;
      for (int k = 0; k < SLOTS; k++) slot_files[k] <= '0;
    end else begin
      if (list_remove) list_head <= list_head + 1'b1;
      if (list_insert) list_tail <= list_tail + 1'b1;
      for (int k = 0; k < SLOTS; k++) begin
        case ({list_insert && h.slot == 2'(k), list_remove && remove_slot == 2'(k)})
          2'b10:   slot_files[k] <= slot_files[k] + 1'b1;
          2'b01:   slot_files[k] <= slot_files[k] - 1'b1;
          default: ;
        endcase
      end
    end

  // Report every file in flight as lost after a core reset
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      walk_state   <= WALK_START;
      walk_pointer <= '0;
    end else begin
      case (walk_state)
        WALK_START:
          if (running) begin
            walk_pointer <= list_head;
            walk_state   <= WALK_FETCH;
          end
        WALK_FETCH:
          walk_state <= walk_state_t'((walk_pointer == list_tail) ? WALK_DONE : WALK_PUSH);
        WALK_PUSH:
          if (order_room) begin
            walk_pointer <= walk_pointer + 1'b1;
            walk_state   <= WALK_FETCH;
          end
        default: ;
      endcase
    end

  // ---------------------------------------------------------------- rx reset sequence
  assign rx_abort_push = rx_state == RX_ABORT && started_valid && abort_allow &&
                         (draining || (kept_write && !walk_active));

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      rx_state         <= RX_ABORT;
      rx_timer         <= '0;
      rx_cause         <= AB_CORE;
      rx_reset         <= 1'b1;
      rx_stop_request  <= 1'b0;
      rx_pending       <= 1'b0;
      rx_pending_cause <= AB_LINK;
    end else begin
      case (rx_state)
        RX_RUN:
          if (draining || (kept_write && (link_lost || rx_reset_command || rx_pending))) begin
            rx_state        <= RX_STOP;
            rx_timer        <= '0;
            rx_cause        <= abort_reason_t'(draining ? AB_CORE : link_lost ? AB_LINK :
                                               rx_reset_command ? AB_RX_RESET : rx_pending_cause);
            rx_stop_request <= 1'b1;
            rx_pending      <= 1'b0;
          end
        RX_STOP: begin
          rx_timer <= rx_timer + 1'b1;
          if (rx_stopped || rx_timer == 10'(STOP_TIMEOUT - 1)) begin
            rx_state <= RX_DRAIN;
            rx_timer <= '0;
          end
        end
        // The stopped flag and the descriptor write pointer cross on separate
        // synchronizers, so the FIFO counts as drained only after it has been
        // seen empty for a few cycles.
        RX_DRAIN:
          if (desc_valid || d_valid) rx_timer <= '0;
          else if (rx_timer != 10'(DRAIN_QUIET - 1)) rx_timer <= rx_timer + 1'b1;
          else begin
            rx_state        <= RX_FREEZE;
            rx_timer        <= '0;
            rx_stop_request <= 1'b0;
          end
        // The stopped receiver takes R until its stop request falls, so that
        // the transmit FIFO can free room while the drain waits. The reset
        // follows once the fall has crossed and the last R has been taken.
        RX_FREEZE: begin
          rx_timer <= rx_timer + 1'b1;
          if (rx_timer == 10'(FREEZE_CYCLES - 1)) begin
            rx_state <= RX_ABORT;
            rx_reset <= 1'b1;
          end
        end
        RX_ABORT:
          if (kept_write && !walk_active && (!started_valid || rx_abort_push)) begin
            rx_state <= RX_HOLD;
            rx_timer <= '0;
          end
        // The reload values must settle through their crossing before the
        // release, so the hold restarts whenever the slot enables move.
        RX_HOLD:
          if (slot_enable != mark_mask) rx_timer <= '0;
          else if (rx_timer != 10'(HOLD_CYCLES)) rx_timer <= rx_timer + 1'b1;
          else if (rx_clock_present && kept_write) begin
            rx_state <= RX_SETTLE;
            rx_timer <= '0;
            rx_reset <= 1'b0;
          end
        // A loss or command after the release starts a new sequence, because
        // the receiver is already running again.
        default: begin
          rx_timer <= rx_timer + 1'b1;
          if (rx_timer == 10'(SETTLE_CYCLES - 1)) rx_state <= RX_RUN;
          if (link_lost || rx_reset_command) begin
            rx_pending       <= 1'b1;
            rx_pending_cause <= abort_reason_t'(link_lost ? AB_LINK : AB_RX_RESET);
          end
        end
      endcase
    end

  // Words that arrive after a loss of the receive clock can be corrupted, so
  // the receiver trains again before it takes R, also while it is stopped.
  // Every loss toggles the request, because a drain that waits for R can
  // meet any number of losses within one rx reset sequence.
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n)  rx_realign <= 1'b0;
    else if (link_lost) rx_realign <= !rx_realign;

  // ---------------------------------------------------------------- slot use
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) mark_mask <= '1;
    else if (rx_state == RX_ABORT || rx_state == RX_HOLD) mark_mask <= slot_enable;
    else if (process_enable && is_mark) mark_mask <= d.mark;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) slot_busy <= '1;
    else
      for (int k = 0; k < SLOTS; k++)
        slot_busy[k] <= mark_mask[k] || slot_files[k] != '0 ||
                        (file_open && open_slot == 2'(k)) ||
                        (started_valid && started_slot == 2'(k));

  // ---------------------------------------------------------------- order queue
  always_comb begin
    order_push = 1'b0;
    order_new  = '0;
    if (walk_state == WALK_PUSH && order_room) begin
      order_push       = 1'b1;
      order_new.kind   = 2'(ORD_FILE_LOST);
      order_new.slot   = walk_entry.slot;
      order_new.seq    = 16'(AB_CORE);
      order_new.file   = walk_entry.file;
    end else if (process_enable && lose_open && order_room) begin
      order_push       = 1'b1;
      order_new.kind   = 2'(ORD_FILE_LOST);
      order_new.slot   = open_slot;
      order_new.seq    = 16'(AB_NEW_FILE);
      order_new.file   = open_file;
    end else if (commit_take) begin
      order_push       = 1'b1;
      order_new.kind   = 2'(ORD_CHUNK);
      order_new.lane   = lane;
      order_new.slot   = h.slot;
      order_new.first  = h.first;
      order_new.last   = h.last;
      order_new.seq    = h.seq;
      order_new.file   = h.file;
    end
  end

  // New entries are registered before the queue write, and the room flags
  // are registered too, so they keep a margin for the entries in flight.
  order_entry_t        order_memory [ORDER_DEPTH];
  logic [ORDER_LOG2:0] order_write;
  logic [ORDER_LOG2:0] order_read;
  order_entry_t        order_head;
  logic                order_pending;
  order_entry_t        order_staged;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      order_pending <= 1'b0;
      order_staged  <= '0;
    end else begin
      order_pending <= order_push;
      order_staged  <= order_new;
    end

  always_ff @(posedge clk)
    if (order_pending) order_memory[order_write[ORDER_LOG2-1:0]] <= order_staged;

  logic order_stored;

  assign order_stored = (order_write != order_read);

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      order_write <= '0;
      order_room  <= 1'b0;
      list_room   <= 1'b0;
    end else begin
      if (order_pending) order_write <= order_write + 1'b1;
      order_room <= (order_write - order_read) <= (ORDER_LOG2+1)'(ORDER_DEPTH - 4);
      list_room  <= (list_tail - list_head) <= (LIST_LOG2+1)'(LIST_DEPTH - 2);
    end

  // ---------------------------------------------------------------- kept list memory
  // One block RAM of 36-bit words holds the files in flight (words 0 to 127)
  // and the abort list (words 256 to 511, one word an entry). Both survive
  // a core reset. Every entry is staged for a cycle before its write, so
  // that the abort write pointer moves from a register, and the fetch
  // follows a copy of the pointer that moves with the write.
  logic [35:0]    kept_memory [512];
  logic           memory_write;
  logic [8:0]     memory_address;
  logic [35:0]    memory_data;
  logic [8:0]     read_address;
  logic [35:0]    kept_read;
  logic           read_enable;
  logic           list_writing;
  logic [LIST_LOG2-1:0] list_staged;
  logic [35:0]    entry_staged;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      abort_writing  <= 1'b0;
      list_writing   <= 1'b0;
      list_staged    <= '0;
      entry_staged   <= '0;
      memory_write   <= 1'b0;
      memory_address <= '0;
      memory_data    <= '0;
    end else begin
      abort_writing  <= abort_push;
      list_writing   <= list_insert;
      list_staged    <= list_tail[LIST_LOG2-1:0];
      entry_staged   <= {abort_new.reason, abort_new.seq[15:2],
                         abort_push ? abort_new.seq[1:0] : h.slot, abort_new.file};
      memory_write   <= list_writing || abort_writing;
      memory_address <= abort_writing ? {1'b1, abort_write[ABORT_LOG2-1:0]} : {2'b00, list_staged};
      memory_data    <= entry_staged;
    end

  always_ff @(posedge clk)
    if (memory_write) kept_memory[memory_address] <= memory_data;

  // The read register is the first stage of the abort fetch and is not
  // enabled while its entry waits for the head register.
  always_ff @(posedge clk)
    if (read_enable) kept_read <= kept_memory[read_address];

  assign walk_entry = list_entry_t'(kept_read[17:0]);

  // ---------------------------------------------------------------- abort list
  // ABORT records may stand anywhere between records, so they bypass the
  // order queue. Their list is kept through a core reset. An entry leaves it
  // only when the packer pops it, and the fetch restarts from there after
  // the reset. The fetch reads one entry a cycle through the read register
  // into abort_head, so the head can take an ABORT in every cycle.
  always_comb
    if (rx_abort_push) abort_new = {4'(rx_cause), started_seq, started_file};
    else               abort_new = {4'(desc_reason), h.seq, h.file};

  assign abort_push = abort_take || rx_abort_push;

  logic [ABORT_LOG2:0] abort_fetch;
  logic [ABORT_LOG2:0] abort_written;
  logic                read_valid;
  logic                abort_head_valid;
  abort_entry_t        abort_head;
  logic                fetch_more;
  logic                head_fill;

  logic head_abort;
  logic abort_load;
  logic order_load;
  logic order_out_valid;
  logic lost_first;

  assign fetch_more   = running && !walk_active && abort_fetch != abort_written;
  assign head_fill    = read_valid && (!abort_head_valid || abort_load);
  assign read_enable  = walk_active || !read_valid || head_fill;
  assign read_address = walk_active ? {2'b00, walk_pointer[LIST_LOG2-1:0]}
                                    : {1'b1, abort_fetch[ABORT_LOG2-1:0]};

  // The intake limits leave room for the three entries that the registered
  // flag does not yet count. An rx reset sequence may fill the list further
  // than normal operation, and a core stop further still, so the drain of
  // a core stop that follows any number of them always finds room.
  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      abort_write   <= '0;
      abort_written <= '0;
      abort_read    <= '0;
      abort_allow   <= 1'b0;
    end else begin
      if (abort_writing)            abort_write <= abort_write + 1'b1;
      abort_written <= abort_write;
      if (order_pop && head_abort)  abort_read  <= abort_read + 1'b1;
      abort_allow   <= (abort_write - abort_read) <=
                       (ABORT_LOG2+1)'((draining || rx_state == RX_ABORT) ? ABORT_STOP :
                                       (rx_state == RX_STOP || rx_state == RX_DRAIN) ? ABORT_RX : ABORT_RUN);
    end

  always_ff @(posedge clk or negedge por_n)
    if (!por_n)        abort_fetch <= '0;
    else if (!running) abort_fetch <= abort_read;
    else if (read_enable && fetch_more) abort_fetch <= abort_fetch + 1'b1;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      read_valid       <= 1'b0;
      abort_head_valid <= 1'b0;
      abort_head       <= '0;
    end else begin
      if (walk_active)      read_valid <= 1'b0;
      else if (read_enable) read_valid <= fetch_more;
      if (head_fill) begin
        abort_head       <= abort_entry_t'(kept_read);
        abort_head_valid <= 1'b1;
      end else if (abort_load) begin
        abort_head_valid <= 1'b0;
      end
    end

  // ---------------------------------------------------------------- release order
  // The head entry is read into a register ahead of its pop, so the packer
  // sees a flop and not the LUT RAM read of the queue. An ABORT goes first
  // whenever one is waiting, except after a core reset, where the files in
  // flight are reported lost before any ABORT.
  wire head_free  = !order_out_valid || order_pop;
  wire take_abort = abort_head_valid && !lost_first;

  assign abort_load = head_free && take_abort;
  assign order_load = head_free && !take_abort && order_stored;

  assign next_abort_valid  = take_abort;
  assign next_abort_reason = abort_head.reason;
  assign next_abort_seq    = abort_head.seq;
  assign next_abort_file   = abort_head.file;

  logic [3:0]   head_reason;
  order_entry_t order_next;

  assign order_next = order_memory[order_read[ORDER_LOG2-1:0]];

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) order_read <= '0;
    else if (order_load) order_read <= order_read + 1'b1;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      order_out_valid <= 1'b0;
      order_head      <= '0;
      head_reason     <= '0;
      head_abort      <= 1'b0;
    end else if (abort_load) begin
      order_out_valid <= 1'b1;
      order_head      <= '0;
      order_head.kind <= 2'(ORD_ABORT);
      order_head.seq  <= abort_head.seq;
      order_head.file <= abort_head.file;
      head_reason     <= abort_head.reason;
      head_abort      <= 1'b1;
    end else if (order_load) begin
      order_out_valid <= 1'b1;
      order_head      <= order_next;
      head_reason     <= (order_next.kind == 2'(ORD_FILE_LOST)) ? order_next.seq[3:0] : 4'd0;
      head_abort      <= 1'b0;
    end else if (order_pop) begin
      order_out_valid <= 1'b0;
    end

  // The walk's FILE_LOST entries are the first in the queue after a reset,
  // so the hold ends once the head is anything else.
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) lost_first <= 1'b1;
    else if (walk_state == WALK_DONE && !order_pending &&
             (order_out_valid ? !(order_head.kind == 2'(ORD_FILE_LOST) && head_reason == 4'(AB_CORE))
                              : !order_stored))
      lost_first <= 1'b0;

  assign order_valid = order_out_valid;

  always_comb begin
    order_data        = '0;
    order_data.kind   = order_kind_t'({2'b00, order_head.kind});
    order_data.lane   = order_head.lane;
    order_data.slot   = order_head.slot;
    order_data.first  = order_head.first;
    order_data.last   = order_head.last;
    order_data.reason = {4'b0, head_reason};
    order_data.seq    = order_head.seq;
    order_data.file   = order_head.file;
  end

  // ---------------------------------------------------------------- drain done
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) stopped <= 1'b0;
    else               stopped <= running && stop_held && (rx_state == RX_ABORT || rx_state == RX_HOLD) &&
                                  !started_valid && !abort_push && !abort_writing;

  // ---------------------------------------------------------------- counters
  // Increments are registered first and counted a cycle later, so the
  // decisions that raise them do not reach the 32-bit adders in one cycle.
  logic        count_commit;
  logic        count_abort;
  logic        count_loss;
  logic [13:0] count_length;

  always_ff @(posedge clk or negedge count_rst_n)
    if (!count_rst_n) begin
      count_commit <= 1'b0;
      count_abort  <= 1'b0;
      count_loss   <= 1'b0;
      count_length <= '0;
    end else begin
      count_commit <= commit_take;
      count_abort  <= abort_push;
      count_loss   <= link_lost;
      count_length <= h.length_m1;
    end

  // The counters are kept through a core reset and cleared together with
  // the registers that read them. Their increments are gated by the core
  // stop or come from the link watch, which the core reset leaves alone.
  always_ff @(posedge clk or negedge count_rst_n)
    if (!count_rst_n) begin
      chunks_committed <= '0;
      chunks_aborted   <= '0;
      bytes_committed  <= '0;
      link_losses      <= '0;
    end else begin
      if (count_commit) begin
        chunks_committed <= chunks_committed + 1'b1;
        bytes_committed  <= bytes_committed + 32'(count_length) + 32'd1;
      end
      if (count_abort)
        chunks_aborted <= chunks_aborted + 1'b1;
      if (count_loss)
        link_losses <= link_losses + 1'b1;
    end

endmodule
