// ============================================================================
// lane_tokenizer.sv : quote parity, delimiters and field states
// ============================================================================

module lane_tokenizer
  import csv_pkg::*, lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         entry_ready,
  input  fetch_entry_t entry,
  input  fetch_entry_t next_entry,
  output logic         entry_take,

  output logic         group_valid,
  output token_group_t group
);

  function automatic logic [8:0] column_add(input logic [8:0] column, input logic [2:0] count);
    logic [9:0] sum;
    sum = {1'b0, column} + 10'(count);
    return sum[9] ? 9'h1FF : sum[8:0];
  endfunction

  // ================================================================ classify
  logic         parity;
  logic         parity_in;
  logic [3:0]   is_quote, is_comma, is_lf, is_cr, in_quotes, drop;
  logic         look_lf, look_eof;
  class_group_t classified;
  logic         class_valid;
  class_group_t class_q;

  assign entry_take = advance;
  assign parity_in  = entry.start ? (entry.head == HEAD_SKIP && entry.q_start) : parity;

  always_comb begin
    is_quote = entry.is_quote;
    is_comma = entry.is_comma;
    is_lf    = entry.is_lf;
    is_cr    = entry.is_cr;

    // first byte of the next entry
    casez (next_entry.valid)
      4'b???1: look_lf = next_entry.is_lf[0];
      4'b??10: look_lf = next_entry.is_lf[1];
      4'b?100: look_lf = next_entry.is_lf[2];
      default: look_lf = next_entry.is_lf[3];
    endcase
    look_eof = next_entry.marker && next_entry.last;

    for (int i = 0; i < 4; i++) begin
      logic running;
      running = parity_in;
      for (int j = 0; j < i; j++)
        running = running ^ is_quote[j];
      in_quotes[i] = running;
    end

    // a CR is dropped before a structural LF and at the end of a file
    for (int i = 0; i < 4; i++) begin
      logic followed;
      logic next_lf, next_eof;
      followed = i < 3 && entry.valid[(i+1) % 4];
      next_lf  = followed ? is_lf[(i+1) % 4] : look_lf;
      next_eof = !followed && look_eof;
      drop[i]  = is_cr[i] && ((!in_quotes[i] && next_lf) || next_eof);
    end

    classified.bytes  = entry.bytes;
    classified.quote  = is_quote;
    classified.comma  = is_comma & ~in_quotes;
    classified.lf     = is_lf & ~in_quotes;
    classified.other  = entry.valid & ~is_quote & ~(is_comma & ~in_quotes) & ~(is_lf & ~in_quotes) & ~drop;
    classified.parity = parity_in;
    classified.start  = entry.start;
    classified.marker = entry.marker;
    classified.slot   = entry.slot;
    classified.head   = entry.head;
    classified.column = entry.column;
    classified.first  = entry.first;
    classified.last   = entry.last;
    classified.seq    = entry.seq;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parity      <= 1'b0;
      class_valid <= 1'b0;
    end else if (advance) begin
      class_valid <= entry_ready;
      if (entry_ready)
        parity <= parity_in ^ (^is_quote);
    end

  always_ff @(posedge clk)
    if (advance) class_q <= classified;

  // ================================================================ speculative walks
  // The field state machine is walked over the group once for every state it
  // may enter with, and the next stage only selects a walk. This keeps the
  // state loop to a multiplexer at four bytes a cycle. Walks differ only up
  // to the first delimiter, where skipping and the entry malformed flag are
  // applied.
  typedef struct packed {
    logic [3:0]   keep;
    logic [3:0]   malformed;
    logic [3:0]   closed;
    field_state_t state;
    logic         malformed_out;
  } walk_t;

  class_group_t     walk_class;
  logic             walk_valid;
  walk_t [3:0]      walks;
  walk_t [3:0]      walks_q;
  logic [3:0]       head_q;                 // byte lies before the first delimiter
  logic [3:0][2:0]  commas_q;               // commas before the byte since a LF
  logic [3:0]       line_before_q;          // a LF before the byte
  logic [2:0]       commas_out_q;
  logic             line_seen_q;
  logic             bytes_after_line_q;     // a byte after the last LF
  logic             bytes_any_q;

  always_comb begin
    for (int start = 0; start < 4; start++) begin
      field_state_t walk;
      logic         bad;
      walk  = field_state_t'(start);
      bad   = 1'b0;
      walks[start] = '0;
      for (int i = 0; i < 4; i++) begin
        if (class_q.comma[i] || class_q.lf[i]) begin
          walks[start].malformed[i] = bad;
          walks[start].closed[i]    = walk == FS_CLOSED;
          walk = FS_START;
          bad  = 1'b0;
        end else if (class_q.quote[i]) begin
          case (walk)
            FS_START:  walk = FS_QUOTED;
            FS_PLAIN:  begin walks[start].keep[i] = 1'b1; bad = 1'b1; end
            FS_QUOTED: walk = FS_CLOSED;
            FS_CLOSED: begin walks[start].keep[i] = 1'b1; walk = FS_QUOTED; end
          endcase
        end else if (class_q.other[i]) begin
          walks[start].keep[i] = 1'b1;
          case (walk)
            FS_START:  walk = FS_PLAIN;
            FS_CLOSED: begin walk = FS_PLAIN; bad = 1'b1; end
            default:   ;
          endcase
        end
      end
      walks[start].state         = walk;
      walks[start].malformed_out = bad;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       walk_valid <= 1'b0;
    else if (advance) walk_valid <= class_valid;

  always_ff @(posedge clk)
    if (advance) begin
      logic       delim_seen, line_seen, after_line, any;
      logic [2:0] commas;
      walk_class <= class_q;
      walks_q    <= walks;
      delim_seen = 1'b0;
      line_seen  = 1'b0;
      after_line = 1'b0;
      any        = 1'b0;
      commas     = '0;
      for (int i = 0; i < 4; i++) begin
        logic delim;
        delim            = class_q.comma[i] || class_q.lf[i];
        head_q[i]        <= !delim_seen && !delim;
        commas_q[i]      <= commas;
        line_before_q[i] <= line_seen;
        if (delim) delim_seen = 1'b1;
        if (class_q.lf[i]) begin
          line_seen  = 1'b1;
          after_line = 1'b0;
          commas     = '0;
        end else begin
          if (class_q.comma[i]) commas = commas + 3'd1;
          if (class_q.comma[i] || class_q.quote[i] || class_q.other[i]) begin
            after_line = 1'b1;
            any        = 1'b1;
          end
        end
      end
      commas_out_q       <= commas;
      line_seen_q        <= line_seen;
      bytes_after_line_q <= after_line;
      bytes_any_q        <= any;
    end

  // ================================================================ field states
  field_state_t state;
  logic         malformed;
  logic         skipping;
  logic [8:0]   column;
  logic         row_bytes;

  field_state_t state_in;
  logic         malformed_in, skipping_in, row_bytes_in;
  logic [8:0]   column_in;
  token_group_t tokens;
  field_state_t state_out;
  logic         malformed_out, skipping_out, row_bytes_out;
  logic [8:0]   column_out;

  always_comb begin
    walk_t walk;
    logic  has_delim;

    state_in     = walk_class.start ? FS_START : state;
    malformed_in = walk_class.start ? 1'b0 : malformed;
    skipping_in  = walk_class.start ? walk_class.head == HEAD_SKIP : skipping;
    column_in    = walk_class.start ? walk_class.column : column;
    row_bytes_in = walk_class.start ? (walk_class.column != '0 || walk_class.head != HEAD_NONE) : row_bytes;

    walk      = walks_q[state_in];
    has_delim = (walk_class.comma | walk_class.lf) != '0;

    tokens         = '0;
    tokens.bytes   = walk_class.bytes;
    tokens.marker  = walk_class.marker;
    tokens.slot    = walk_class.slot;
    tokens.first   = walk_class.first;
    tokens.last    = walk_class.last;
    tokens.seq     = walk_class.seq;

    for (int i = 0; i < 4; i++) begin
      logic at_first;
      at_first             = i == 0 ? 1'b1 : head_q[i-1];
      tokens.keep[i]       = walk.keep[i] && !(head_q[i] && skipping_in);
      tokens.ends[i]       = walk_class.comma[i] || walk_class.lf[i];
      tokens.row_end[i]    = walk_class.lf[i];
      tokens.malformed[i]  = walk.malformed[i] || (at_first && malformed_in);
      tokens.closed[i]     = walk.closed[i];
      tokens.long_field[i] = at_first && skipping_in;
      tokens.column[i]     = line_before_q[i] ? 9'(commas_q[i]) : column_add(column_in, commas_q[i]);
    end

    state_out     = walk.state;
    malformed_out = walk.malformed_out || (!has_delim && malformed_in);
    skipping_out  = !has_delim && skipping_in;
    column_out    = line_seen_q ? 9'(commas_out_q) : column_add(column_in, commas_out_q);
    row_bytes_out = line_seen_q ? bytes_after_line_q : row_bytes_in || bytes_any_q;

    // end of file field, only in the marker of a last chunk
    tokens.ends[4]       = walk_class.marker && walk_class.last && row_bytes_in;
    tokens.row_end[4]    = tokens.ends[4];
    tokens.column[4]     = column_in;
    tokens.malformed[4]  = malformed_in || state_in == FS_QUOTED || walk_class.parity;
    tokens.closed[4]     = state_in == FS_CLOSED;
    tokens.long_field[4] = skipping_in;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= FS_START;
      malformed   <= 1'b0;
      skipping    <= 1'b0;
      column      <= '0;
      row_bytes   <= 1'b0;
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= walk_valid;
      if (walk_valid) begin
        state     <= state_out;
        malformed <= malformed_out;
        skipping  <= skipping_out;
        column    <= column_out;
        row_bytes <= row_bytes_out;
      end
    end

  always_ff @(posedge clk)
    if (advance) group <= tokens;

endmodule
