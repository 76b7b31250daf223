// ============================================================================
// lane_queue.sv : cast dispatch, result order and result queue
// ============================================================================

module lane_queue
  import csv_pkg::*, lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        event_valid,
  input  lane_event_t event_q,
  output logic        hold,                 // the event stays for another cycle

  output logic        queue_valid,
  output qword_t      queue_data,
  input  logic        queue_pop
);

  localparam int DELAY_DEPTH = 16;
  localparam int OUT_DEPTH   = 4;

  // cast result to be filled in, and by which caster, with the pairing
  // decisions for the held word and a partner result that opens a word of
  // its own
  typedef struct packed {
    logic         decimal;
    logic         date;          // date or timestamp result
    logic [1:0]   caster;
    logic         joins;
    logic         open;
    logic         single;
    logic [4:0]   single_rank;
    logic [1:0]   single_reason;
    logic         single_end;
    logic         single_extra;
    qword_t       word;
  } delayed_t;

  // ================================================================ dispatch
  logic       credit;
  logic [1:0] step;
  logic       issue;
  logic       last_word;

  assign issue     = event_valid && credit;
  assign last_word = step == event_q.words_m1;
  assign hold      = event_valid && !(credit && last_word);

  logic [1:0] decimal_turn, date_turn;
  delayed_t   word;
  logic       opens;

  always_comb begin
    logic [1:0] field_extra;
    logic       field_word, field_last;

    // The field's own words are the event's words less a split partner,
    // which keeps the text length and reason compares off this select.
    field_extra = event_q.words_m1 - 2'(event_q.split);
    field_word  = event_q.field && step <= field_extra;
    field_last  = event_q.field && step == field_extra;

    word        = '0;
    if (field_word) begin
      word.word.column = event_q.rank;
      if (event_q.reason != NR_VALID) begin
        word.word.kind        = QW_SCALAR;
        word.word.length      = scalar_tag_t'{count: 2'd1, first_null: 1'b1, default: '0};
        word.word.data[7:0]   = event_q.reason;
      end else if (event_q.col_type == COL_TEXT && event_q.length == 6'd0) begin
        // An empty text column leaves as a scalar result of value 0, which is
        // exactly its length word, so that it pairs like a decimal.
        word.word.kind   = QW_SCALAR;
        word.word.length = scalar_tag_t'{count: 2'd1, default: '0};
      end else if (event_q.col_type == COL_TEXT) begin
        word.word.kind   = step == 2'd0 ? QW_TEXT : QW_TEXT_2;
        word.word.length = event_q.length;
        word.word.data   = step == 2'd0 ? event_q.bytes[127:0] : event_q.bytes[255:128];
      end else if (event_q.col_type == COL_DECIMAL) begin
        word.word.kind   = QW_SCALAR;
        word.word.length = scalar_tag_t'{count: 2'd1, default: '0};
        word.decimal     = 1'b1;
        word.caster      = decimal_turn;
      end else begin
        word.word.kind   = QW_SCALAR;
        word.word.length = scalar_tag_t'{count: 2'd1, default: '0};
        word.date        = 1'b1;
        word.caster      = date_turn;
      end
    end else if (event_q.field) begin
      word.word.kind        = event_q.second_row_end ? QW_SCALAR_END : QW_SCALAR;
      word.word.column      = event_q.second_rank;
      word.word.length      = scalar_tag_t'{count: 2'd1, first_null: event_q.second_reason != NR_VALID,
                                            default: '0};
      word.word.extra       = event_q.second_extra;
      word.word.data[7:0]   = event_q.second_reason;
    end else if (event_q.row_end) begin
      word.word.kind   = QW_ROW_END;
      word.word.length = 6'd1;
      word.word.extra  = event_q.extra;
      if (event_q.merge) begin
        word.word.length[1:0] = 2'd2;
        word.word.length[4]   = event_q.second_extra;
      end
    end else begin
      word.word.kind        = QW_CHUNK_END;
      word.word.data[15:0]  = event_q.seq;
      word.word.data[16]    = event_q.first;
      word.word.data[17]    = event_q.last;
    end

    // a row end leaves with the field's last word
    if (field_last && event_q.row_end) begin
      word.word.kind  = qword_kind_t'({1'b1, word.word.kind[2:0]});
      word.word.extra = event_q.extra;
    end

    // The partner closes the first result's pair, or follows it in the
    // same cycle when the first result joins the held word.
    if (field_last && event_q.merge) begin
      word.word.kind         = event_q.second_row_end ? QW_SCALAR_END : QW_SCALAR;
      word.word.length[1:0]  = 2'd2;
      word.word.length[3]    = event_q.second_reason != NR_VALID;
      word.word.extra        = event_q.second_extra;
      word.word.data[71:64]  = event_q.second_reason;
    end
    word.single        = (field_last || !event_q.field) && event_q.second && !event_q.merge && !event_q.split;
    word.single_rank   = event_q.second_rank;
    word.single_reason = 2'(event_q.second_reason);
    word.single_end    = event_q.second_row_end;
    word.single_extra  = event_q.second_extra;

    word.joins = step == 2'd0 && event_q.joins;
    word.open  = last_word ? event_q.open_last : field_last && event_q.open_first;
    opens      = !word.joins || word.single;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step         <= '0;
      decimal_turn <= '0;
      date_turn    <= '0;
    end else if (issue) begin
      step <= last_word ? 2'd0 : step + 2'd1;
      if (word.decimal)
        decimal_turn <= decimal_turn == 2'(DEC_CASTERS - 1) ? 2'd0 : decimal_turn + 2'd1;
      if (word.date)
        date_turn <= date_turn == 2'(DATE_CASTERS - 1) ? 2'd0 : date_turn + 2'd1;
    end

  // ================================================================ casters
  // The date caster's result passes through the timestamp caster, which
  // keeps the result select at two sources.
  if (DATE_CASTERS != 1) begin : g_caster_check
    $error("lane_queue forwards exactly one date caster through the timestamp caster");
  end

  logic [DEC_CASTERS-1:0]   decimal_valid;
  logic [63:0]              decimal_value  [DEC_CASTERS];
  null_reason_t             decimal_reason [DEC_CASTERS];
  logic [DATE_CASTERS-1:0]  date_valid;
  logic [63:0]              date_value     [DATE_CASTERS];
  null_reason_t             date_reason    [DATE_CASTERS];
  logic                     timestamp_valid;
  logic [63:0]              timestamp_value;
  null_reason_t             timestamp_reason;

  for (genvar k = 0; k < DEC_CASTERS; k++) begin : g_decimal
    decimal_cast u_cast (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (issue && word.decimal && word.caster == 2'(k)),
      .in_bytes   (event_q.bytes),
      .in_length  (event_q.length),
      .in_scale   (event_q.scale),
      .out_valid  (decimal_valid[k]),
      .out_value  (decimal_value[k]),
      .out_reason (decimal_reason[k])
    );
  end

  for (genvar k = 0; k < DATE_CASTERS; k++) begin : g_date
    date_cast #(.LATENCY(CAST_LATENCY - 1)) u_cast (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (issue && word.date && !event_q.col_type[0] && word.caster == 2'(k)),
      .in_bytes   (event_q.bytes),
      .in_length  (event_q.length),
      .out_valid  (date_valid[k]),
      .out_value  (date_value[k]),
      .out_reason (date_reason[k])
    );
  end

  timestamp_cast u_timestamp_cast (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (issue && word.date && event_q.col_type == COL_TIMESTAMP),
    .in_bytes       (event_q.bytes),
    .in_length      (event_q.length),
    .in_scale       (event_q.scale),
    .forward_valid  (date_valid[0]),
    .forward_value  (date_value[0]),
    .forward_reason (date_reason[0]),
    .out_valid      (timestamp_valid),
    .out_value      (timestamp_value),
    .out_reason     (timestamp_reason)
  );

  // ================================================================ cast delay
  // Every issued word waits CAST_LATENCY cycles, so cast results and the
  // words around them reach the queue in field order. The word and its
  // address are registered before the LUT RAM write, which keeps the
  // dispatch select off the write port, and the line is read a cycle early
  // into a register, to keep the LUT RAM read off the result path.
  //
  // A word issued in cycle t is written at edge t + 2 and read at edge
  // t + CAST_LATENCY from the entry as it stands in the cycle before. The
  // issue of cycle t + DELAY_DEPTH writes the same entry at edge
  // t + 2 + DELAY_DEPTH, so a longer latency reads the later word without
  // any error, and elaboration stops instead.
  if (CAST_LATENCY < 3 || CAST_LATENCY > DELAY_DEPTH + 2) begin : g_delay_check
    $error("lane_queue: CAST_LATENCY %0d is outside the cast delay line's 3 to %0d", CAST_LATENCY,
           DELAY_DEPTH + 2);
  end

  delayed_t                delay_ram [DELAY_DEPTH];
  logic [3:0]              delay_write;
  logic [CAST_LATENCY-1:0] delay_valid;
  delayed_t                delayed;
  delayed_t                delay_word;
  logic [3:0]              delay_address;

  always_ff @(posedge clk) begin
    delay_word    <= word;
    delay_address <= delay_write;
  end

  always_ff @(posedge clk)
    delay_ram[delay_address] <= delay_word;

  always_ff @(posedge clk)
    delayed <= delay_ram[delay_write - 4'(CAST_LATENCY - 1)];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delay_write <= '0;
      delay_valid <= '0;
    end else begin
      delay_write <= delay_write + 4'd1;
      delay_valid <= {delay_valid[CAST_LATENCY-2:0], issue};
    end

  delayed_t result;
  logic     result_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) result_valid <= 1'b0;
    else        result_valid <= delay_valid[CAST_LATENCY-1];

  always_ff @(posedge clk) begin
    logic [63:0]  value;
    null_reason_t cast_reason;

    value       = '0;
    cast_reason = NR_VALID;
    for (int k = 0; k < DEC_CASTERS; k++)
      if (delayed.decimal && delayed.caster == 2'(k)) begin
        value       = decimal_value[k];
        cast_reason = decimal_reason[k];
      end
    if (delayed.date) begin
      value       = timestamp_value;
      cast_reason = timestamp_reason;
    end

    result <= delayed;
    if (delayed.decimal || delayed.date) begin
      result.word.length[2]  <= cast_reason != NR_VALID;
      result.word.data[63:0] <= cast_reason == NR_VALID ? value : 64'(cast_reason);
    end
  end

  // ================================================================ pairing
  // The word last opened waits in the hold register while the dispatch
  // marked it open. A result marked to joins completes it: a scalar result
  // as the second of a pair, a row end as its _END kind, or a second row
  // end of a slot without projected columns as a count of 2. Any other
  // result pushes the held word out. A partner result that follows a
  // joining result opens the next word in the same cycle, so at most one
  // word is written a cycle.
  qword_t held;
  logic   held_valid;
  logic   held_open;
  logic   join_now;
  logic   release_held;
  qword_t joined;
  qword_t single;
  qword_t stored;
  logic   stored_valid;

  assign join_now     = result_valid && result.joins;
  assign release_held = held_valid && (result_valid ? !result.joins || result.single : !held_open);

  always_comb begin
    joined = held;
    if (held.kind == QW_ROW_END) begin
      joined.length[1:0] = 2'd2;
      joined.length[4]   = result.word.extra;
    end else if (result.word.kind == QW_ROW_END) begin
      joined.kind  = qword_kind_t'({1'b1, held.kind[2:0]});
      joined.extra = result.word.extra;
    end else begin
      joined.kind         = result.word.kind;
      joined.extra        = result.word.extra;
      joined.length[1:0]  = 2'd2;
      joined.length[3]    = result.word.length[2];
      joined.data[127:64] = result.word.data[63:0];
    end

    single           = '0;
    single.kind      = result.single_end ? QW_SCALAR_END : QW_SCALAR;
    single.column    = result.single_rank;
    single.length    = scalar_tag_t'{count: 2'd1, first_null: result.single_reason != '0, default: '0};
    single.extra     = result.single_extra;
    single.data[1:0] = result.single_reason;
    if (result.word.kind == QW_ROW_END) begin
      single        = '0;
      single.kind   = QW_ROW_END;
      single.length = 6'd1;
      single.extra  = result.single_extra;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid   <= 1'b0;
      stored_valid <= 1'b0;
    end else begin
      held_valid   <= result_valid || (held_valid && !release_held);
      stored_valid <= release_held;
    end

  always_ff @(posedge clk) begin
    if (join_now && result.single)
      held <= single;
    else if (join_now)
      held <= joined;
    else if (result_valid)
      held <= result.word;
    if (result_valid)
      held_open <= result.open;
    stored <= join_now ? joined : held;
  end

  // ================================================================ result queue
  qword_t      queue_ram [QUEUE_WORDS];
  logic [10:0] write_pointer, read_pointer;
  logic [10:0] reserved;
  logic        popped;
  logic [10:0] reserved_next;

  assign reserved_next = reserved + 11'(issue && opens) - 11'(popped);

  always_ff @(posedge clk)
    if (stored_valid) queue_ram[write_pointer[9:0]] <= stored;

  // A word is reserved at dispatch by the result that opens it, so the
  // cast delay never meets a full queue.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      reserved      <= '0;
      credit        <= 1'b0;
    end else begin
      reserved      <= reserved_next;
      credit        <= reserved_next < 11'(QUEUE_WORDS);
      if (stored_valid) write_pointer <= write_pointer + 11'd1;
    end

  // ---------------------------------------------------------------- first-word-fall-through view
  qword_t     read_word;
  logic       read_issue, read_in_flight;
  qword_t     out_buffer [OUT_DEPTH];
  logic [1:0] out_write, view_read;
  logic [2:0] out_count;

  assign read_issue = read_pointer != write_pointer && {1'b0, out_count} + 4'(read_in_flight) < 4'(OUT_DEPTH);

  always_ff @(posedge clk)
    if (read_issue) read_word <= queue_ram[read_pointer[9:0]];

  always_ff @(posedge clk)
    if (read_in_flight) out_buffer[out_write] <= read_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pointer   <= '0;
      read_in_flight <= 1'b0;
      out_write      <= '0;
      out_count      <= '0;
    end else begin
      read_in_flight <= read_issue;
      if (read_issue)     read_pointer <= read_pointer + 11'd1;
      if (read_in_flight) out_write    <= out_write + 2'd1;
      out_count <= out_count + 3'(read_in_flight) - 3'(popped);
    end

  // A pop moves the read position at once, so the view is read from a
  // flop. The count and the reservation take the pop a cycle later from
  // popped, so the packer's decision ends at three flops in the lane.
  logic taken;

  assign taken = queue_pop && queue_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      popped    <= 1'b0;
      view_read <= '0;
    end else begin
      popped <= taken;
      if (taken) view_read <= view_read + 2'd1;
    end

  assign queue_valid = out_count > 3'(popped);
  assign queue_data  = out_buffer[view_read];

endmodule
