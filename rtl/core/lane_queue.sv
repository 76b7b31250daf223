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

  // cast result to be filled in, and by which caster
  typedef struct packed {
    logic       decimal;
    logic       date;
    logic [1:0] caster;
    qword_t     word;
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

  always_comb begin
    logic       text_valid;
    logic [1:0] field_words;

    text_valid  = event_q.reason == NR_VALID && event_q.col_type == COL_TEXT;
    field_words = !event_q.field ? 2'd0 : text_valid && event_q.length > 6'd16 ? 2'd2 : 2'd1;

    word        = '0;
    if (step < field_words) begin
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
    end else if (event_q.row_end) begin
      word.word.kind  = QW_ROW_END;
      word.word.extra = event_q.extra;
    end else begin
      word.word.kind        = QW_CHUNK_END;
      word.word.data[15:0]  = event_q.seq;
      word.word.data[16]    = event_q.first;
      word.word.data[17]    = event_q.last;
    end

    // a row end leaves with the field's last word
    if (event_q.field && event_q.row_end && last_word) begin
      word.word.kind  = qword_kind_t'({1'b1, word.word.kind[2:0]});
      word.word.extra = event_q.extra;
    end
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
  logic [DEC_CASTERS-1:0]   decimal_valid;
  logic [63:0]              decimal_value  [DEC_CASTERS];
  null_reason_t             decimal_reason [DEC_CASTERS];
  logic [DATE_CASTERS-1:0]  date_valid;
  logic [63:0]              date_value     [DATE_CASTERS];
  null_reason_t             date_reason    [DATE_CASTERS];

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
    date_cast u_cast (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (issue && word.date && word.caster == 2'(k)),
      .in_bytes   (event_q.bytes),
      .in_length  (event_q.length),
      .out_valid  (date_valid[k]),
      .out_value  (date_value[k]),
      .out_reason (date_reason[k])
    );
  end

  // ================================================================ cast delay
  // Every issued word waits CAST_LATENCY cycles, so cast results and the
  // words around them reach the queue in field order. The delay line is
  // read a cycle early into a register, to keep the LUT RAM read off the
  // result path.
  delayed_t                delay_ram [DELAY_DEPTH];
  logic [3:0]              delay_write;
  logic [CAST_LATENCY-1:0] delay_valid;
  delayed_t                delayed;

  always_ff @(posedge clk)
    delay_ram[delay_write] <= word;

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

  qword_t result;
  logic   result_valid;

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
    for (int k = 0; k < DATE_CASTERS; k++)
      if (delayed.date && delayed.caster == 2'(k)) begin
        value       = date_value[k];
        cast_reason = date_reason[k];
      end

    result <= delayed.word;
    if (delayed.decimal || delayed.date) begin
      result.length     <= scalar_tag_t'{count: 2'd1, first_null: cast_reason != NR_VALID, default: '0};
      result.data[63:0] <= cast_reason == NR_VALID ? value : 64'(cast_reason);
    end
  end

  // ================================================================ pairing
  // A value word waits in the hold register for the next result. A scalar
  // result of the next column joins a held single scalar, and a row end
  // folds into any held value word as its _END kind. Either way the second
  // word's reservation is returned. A field that ends its row arrives as its
  // _END kind already, and the word it forms leaves on the next cycle. Any
  // other result pushes the held word out, so at most one word is written a
  // cycle. A row or chunk end always follows the last value word of a row,
  // so no word waits for long.
  qword_t      held;
  logic        held_valid;
  logic        held_value;           // scalar or text word, can take a row end
  logic        held_single;          // scalar word of count 1, can take a second
  logic [5:0]  held_successor;       // column after the held one
  logic        result_value;
  logic        result_scalar;
  logic        pair;
  logic        fold;
  logic        saved_q;
  logic        release_held;
  qword_t      paired;
  qword_t      ended;
  scalar_tag_t held_tag, result_tag;
  qword_t      stored;
  logic        stored_valid;

  assign held_tag      = scalar_tag_t'(held.length);
  assign result_tag    = scalar_tag_t'(result.length);
  assign result_value  = result.kind == QW_SCALAR || result.kind == QW_TEXT || result.kind == QW_TEXT_2;
  assign result_scalar = result.kind == QW_SCALAR || result.kind == QW_SCALAR_END;
  assign pair          = held_valid && result_valid && held_single && result_scalar &&
                         held_successor == {1'b0, result.column};
  assign fold          = held_valid && result_valid && held_value && result.kind == QW_ROW_END;
  assign release_held  = held_valid && !pair && (result_valid || !held_value);

  always_comb begin
    paired              = held;
    paired.kind         = result.kind;
    paired.extra        = result.extra;
    paired.length       = scalar_tag_t'{count: 2'd2, first_null: held_tag.first_null,
                                        second_null: result_tag.first_null, default: '0};
    paired.data[127:64] = result.data[63:0];

    ended       = held;
    ended.kind  = qword_kind_t'({1'b1, held.kind[2:0]});
    ended.extra = result.extra;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid   <= 1'b0;
      stored_valid <= 1'b0;
      saved_q      <= 1'b0;
    end else begin
      held_valid   <= pair || (result_valid && !fold) || (held_valid && !release_held);
      stored_valid <= release_held;
      saved_q      <= pair || fold;
    end

  always_ff @(posedge clk) begin
    if (pair) begin
      held        <= paired;
      held_value  <= result_value;
      held_single <= 1'b0;
    end else if (result_valid && !fold) begin
      held           <= result;
      held_value     <= result_value;
      held_single    <= result.kind == QW_SCALAR;
      held_successor <= {1'b0, result.column} + 6'd1;
    end
    stored <= fold ? ended : held;
  end

  // ================================================================ result queue
  qword_t      queue_ram [QUEUE_WORDS];
  logic [10:0] write_pointer, read_pointer;
  logic [10:0] reserved;
  logic        popped;
  logic [10:0] reserved_next;

  assign popped        = queue_pop && queue_valid;
  assign reserved_next = reserved + 11'(issue) - 11'(popped) - 11'(saved_q);

  always_ff @(posedge clk)
    if (stored_valid) queue_ram[write_pointer[9:0]] <= stored;

  // Words are reserved at dispatch, so the cast delay never meets a full
  // queue. The reservation that a pair or a folded row end saves is
  // returned a cycle late, which keeps the compare out of the credit path.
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
  logic [1:0] out_write, out_read;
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
      out_read       <= '0;
      out_count      <= '0;
    end else begin
      read_in_flight <= read_issue;
      if (read_issue)     read_pointer <= read_pointer + 11'd1;
      if (read_in_flight) out_write    <= out_write + 2'd1;
      if (popped)         out_read     <= out_read + 2'd1;
      out_count <= out_count + 3'(read_in_flight) - 3'(popped);
    end

  assign queue_valid = out_count != '0;
  assign queue_data  = out_buffer[out_read];

endmodule
