// ============================================================================
// lane_compact.sv : projection, group splitting and field slots
// ============================================================================

module lane_compact
  import csv_pkg::*, lane_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          advance,            // every stage from the splitter on
  output logic          go,                 // tokenizer and projection stages advance

  input  logic          group_valid,
  input  token_group_t  group,

  input  logic          schema_write,
  input  logic [1:0]    schema_slot,
  input  logic [7:0]    schema_column,
  input  lane_column_t  schema_data,
  input  slot_info_t    slot_info [SLOTS],

  output logic          event_valid,
  output lane_event_t   event_q
);

  // ================================================================ schema copy
  // Projected flags sit in LUT RAM, four slots to a word, because every field
  // end of a group is looked up in the same cycle. Type, scale and rank are
  // needed once per item and sit in block RAM, with a second copy of type
  // and rank for the partner field of an item.
  // The copy is kept through a core reset like the schema store itself, so
  // its write register has a power-up value instead of a reset.
  // verilator lint_off PROCASSINIT
  logic         write_q = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [1:0]   write_slot;
  logic [7:0]   write_column;
  lane_column_t write_data;

  // Every lane registers the same schema write. Kept apart, so that synthesis
  // does not merge the four lanes' registers into one copy that reaches
  // across the device.
  (* keep *)
  always_ff @(posedge clk) begin
    write_q      <= schema_write;
    write_slot   <= schema_slot;
    write_column <= schema_column;
    write_data   <= schema_data;
  end

  logic [3:0]  projected_map [256];
  logic [11:0] column_ram [SLOTS*256];
  logic [6:0]  partner_ram [SLOTS*256];

  always_ff @(posedge clk)
    if (write_q) begin
      logic [3:0] bits;
      bits = projected_map[write_column];
      bits[write_slot] = write_data.projected;
      projected_map[write_column] <= bits;
    end

  always_ff @(posedge clk)
    if (write_q)
      column_ram[{write_slot, write_column}] <= {write_data.col_type, write_data.scale, write_data.rank};

  always_ff @(posedge clk)
    if (write_q)
      partner_ram[{write_slot, write_column}] <= {write_data.col_type, write_data.rank};

  // ================================================================ projection
  // Items later only select byte runs, so the compaction of runs is done
  // here, ahead of the stall.
  function automatic logic [31:0] compact_bytes(input logic [31:0] bytes, input logic [3:0] mask);
    logic [31:0] result;
    logic [2:0]  below;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      below = '0;
      for (int j = 0; j < i; j++)
        below = below + 3'(mask[j]);
      for (int k = 0; k < 4; k++)
        if (mask[i] && below == 3'(k))
          result[8*k +: 8] = result[8*k +: 8] | bytes[8*i +: 8];
    end
    return result;
  endfunction

  function automatic logic [2:0] count_bits(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  localparam int STAGED_DEPTH = 4;

  staged_group_t   staged;
  logic            staged_valid;
  staged_group_t   projection;
  logic [8:0]      in_columns;

  assign in_columns = slot_info[group.slot].in_columns;

  always_comb begin
    logic [3:0]      lead_mask, rest_mask;
    logic [3:0][3:0] run_mask;

    projection = '0;
    for (int k = 0; k < 5; k++) begin
      logic [3:0] bits;
      bits                    = projected_map[group.column[k][7:0]];
      projection.extra[k]     = group.column[k] >= in_columns;
      projection.projected[k] = group.ends[k] && !projection.extra[k] && bits[group.slot];
      projection.events[k]    = projection.projected[k] || group.row_end[k];
      projection.column[k]    = group.column[k][7:0];
    end
    projection.events[5] = group.marker;
    projection.bare      = slot_info[group.slot].out_columns == '0;

    // byte runs
    for (int i = 0; i < 4; i++) begin
      logic below, above;
      below = 1'b0;
      above = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j < i && group.ends[j])  below = 1'b1;
        if (j >= i && group.ends[j]) above = 1'b1;
      end
      lead_mask[i]              = group.keep[i] && !below;
      rest_mask[i]              = group.keep[i] && below && !above;
      projection.first_delim[i] = group.ends[i] && !below;
    end
    for (int d = 0; d < 4; d++)
      for (int i = 0; i < 4; i++) begin
        logic between;
        between = 1'b0;
        for (int j = 0; j < 4; j++)
          if (j >= i && j < d && group.ends[j]) between = 1'b1;
        run_mask[d][i] = i < d && group.keep[i] && !between;
      end

    projection.lead       = compact_bytes(group.bytes, lead_mask);
    projection.lead_count = count_bits(lead_mask);
    projection.rest       = compact_bytes(group.bytes, rest_mask);
    projection.rest_count = count_bits(rest_mask);
    for (int d = 0; d < 4; d++) begin
      logic [31:0] run;
      run                     = compact_bytes(group.bytes, run_mask[d]);
      projection.run[d]       = run[15:0];
      projection.run_count[d] = 2'(count_bits(run_mask[d]));
    end

    projection.ends       = group.ends;
    projection.row_end    = group.row_end;
    projection.malformed  = group.malformed;
    projection.closed     = group.closed;
    projection.long_field = group.long_field;
    projection.slot       = group.slot;
    projection.first      = group.first;
    projection.last       = group.last;
    projection.seq        = group.seq;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)  staged_valid <= 1'b0;
    else if (go) staged_valid <= group_valid;

  always_ff @(posedge clk)
    if (go) staged <= projection;

  // ---------------------------------------------------------------- staged FIFO
  // The stages in front move on a registered room flag, so no stall from the
  // splitter or the dispatch reaches their logic.
  staged_group_t staged_fifo [STAGED_DEPTH];
  logic [1:0]    staged_write, staged_read;
  logic [2:0]    staged_count, staged_count_next;
  logic          staged_push, staged_pop;

  logic            take_group, split_more;
  staged_group_t   held;
  logic            held_valid;
  logic [5:0]      remaining;
  logic [5:0]      low_event, second_event;
  logic            first_item;

  assign take_group        = advance && !split_more;
  assign staged_push       = go && staged_valid;
  assign staged_pop        = take_group && staged_count != '0;
  assign staged_count_next = staged_count + 3'(staged_push) - 3'(staged_pop);

  // The row end of an unprojected last field joins the projected field that
  // ends before it in the same group, so the row end costs no item.
  staged_group_t absorbed;

  always_comb begin
    logic [4:0] taken;
    logic [3:0] events;
    logic [3:0] partnered;
    absorbed = staged;
    taken    = '0;
    for (int k = 1; k < 5; k++) begin
      logic found;
      found = 1'b0;
      for (int j = k - 1; j >= 0; j--)
        if (!found && staged.events[j]) begin
          found = 1'b1;
          if (staged.row_end[k] && !staged.projected[k] && staged.projected[j] && !staged.row_end[j]) begin
            taken[k]            = 1'b1;
            absorbed.row_end[j] = 1'b1;
            absorbed.extra[j]   = staged.extra[k];
          end
        end
    end

    // Partners are paired from the first byte on. In a slot without
    // projected columns a row end is the partner of the row end before it,
    // because the two share one QW_ROW_END.
    events    = staged.events[3:0] & ~taken[3:0];
    partnered = '0;
    absorbed.partner = '0;
    for (int k = 1; k < 4; k++) begin
      logic found;
      found = 1'b0;
      for (int j = k - 1; j >= 0; j--)
        if (!found && events[j]) begin
          found = 1'b1;
          if (events[k] && !partnered[j] &&
              (staged.projected[k] && staged.run_count[k] == '0 && staged.projected[j] ||
               staged.bare && staged.row_end[k] && staged.row_end[j])) begin
            partnered[k]        = 1'b1;
            absorbed.partner[j] = 4'b0001 << k;
          end
        end
    end
    absorbed.events[4:0] = staged.events[4:0] & ~taken & ~{1'b0, partnered};
  end

  always_ff @(posedge clk)
    if (staged_push) staged_fifo[staged_write] <= absorbed;

  // column addresses of each staged group's first item and its partner
  logic [9:0] first_address, first_partner;
  logic [9:0] first_address_fifo [STAGED_DEPTH];
  logic [9:0] first_partner_fifo [STAGED_DEPTH];

  always_comb begin
    logic [3:0] partner;
    first_address = {staged.slot, staged.column[4]};
    partner       = '0;
    for (int k = 4; k >= 0; k--)
      if (staged.events[k]) begin
        first_address = {staged.slot, staged.column[k]};
        partner       = k < 3 ? absorbed.partner[k] : 4'b0000;
      end
    first_partner = {staged.slot, staged.column[3]};
    for (int k = 0; k < 4; k++)
      if (partner[k]) first_partner = {staged.slot, staged.column[k]};
  end

  always_ff @(posedge clk)
    if (staged_push) begin
      first_address_fifo[staged_write] <= first_address;
      first_partner_fifo[staged_write] <= first_partner;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      staged_write <= '0;
      staged_read  <= '0;
      staged_count <= '0;
      go           <= 1'b0;
    end else begin
      if (staged_push) staged_write <= staged_write + 2'd1;
      if (staged_pop)  staged_read  <= staged_read + 2'd1;
      staged_count <= staged_count_next;
      go           <= staged_count_next < 3'(STAGED_DEPTH);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid <= 1'b0;
      remaining  <= '0;
      first_item <= 1'b1;
    end else if (take_group) begin
      held_valid <= staged_count != '0;
      remaining  <= staged_count != '0 ? staged_fifo[staged_read].events : 6'b0;
      first_item <= 1'b1;
    end else if (advance) begin
      remaining  <= remaining & ~low_event;
      first_item <= 1'b0;
    end

  always_ff @(posedge clk)
    if (take_group) held <= staged_fifo[staged_read];

  // ================================================================ splitting
  // A group leaves in items that end just before its second remaining event,
  // so every item carries one event at most, with its partner. Every later
  // item starts at its own event delimiter.
  always_comb begin
    low_event    = '0;
    second_event = '0;
    for (int k = 5; k >= 0; k--)
      if (remaining[k]) begin
        second_event = low_event;
        low_event    = '0;
        low_event[k] = 1'b1;
      end
  end

  assign split_more = held_valid && second_event != '0;

  item_t      item;

  always_comb begin
    logic final_item;
    final_item = second_event == '0;

    item = '0;
    if (first_item) begin
      item.lead       = held.lead;
      item.lead_count = held.lead_count;
      item.has_delim  = held.ends[3:0] != '0;
      item.from_open  = low_event[3:0] == held.first_delim;
    end else begin
      item.has_delim  = low_event[3:0] != '0;
      item.from_open  = 1'b1;
    end

    for (int d = 0; d < 4; d++)
      if (low_event[d]) begin
        item.inner       = 32'(held.run[d]);
        item.inner_count = 3'(held.run_count[d]);
      end

    if (final_item) begin
      item.rest       = held.rest;
      item.rest_count = held.rest_count;
    end else begin
      for (int d = 0; d < 4; d++)
        if (second_event[d]) begin
          item.rest       = 32'(held.run[d]);
          item.rest_count = 3'(held.run_count[d]);
        end
    end

    for (int k = 0; k < 5; k++)
      if (low_event[k]) begin
        item.field      = held.projected[k];
        item.row_end    = held.row_end[k];
        item.malformed  = held.malformed[k];
        item.closed     = held.closed[k];
        item.long_field = held.long_field[k];
        item.extra      = held.extra[k];
      end

    for (int k = 0; k < 3; k++)
      for (int d = 0; d < 4; d++)
        if (low_event[k] && held.partner[k][d]) begin
          item.second           = 1'b1;
          item.second_row_end   = held.row_end[d];
          item.second_malformed = held.malformed[d];
          item.second_closed    = held.closed[d];
          item.second_extra     = held.extra[d];
        end
    item.bare      = held.bare;
    item.chunk_end = low_event[5];
    item.first     = held.first;
    item.last      = held.last;
    item.seq       = held.seq;
  end

  // ================================================================ field slot
  item_t        work;
  logic         work_valid;
  logic [11:0]  column_info;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) work_valid <= 1'b0;
    else if (advance) work_valid <= held_valid;

  always_ff @(posedge clk)
    if (advance) work <= item;

  // The column RAM is read a cycle ahead, at the address of the item the
  // splitter shows next, and its output is registered once more, so the
  // slow RAM output reaches only a register. Both registers load on
  // advance, which keeps them in step with work through a stall.
  logic [9:0]  next_address, next_partner;
  logic [11:0] column_early;
  logic [6:0]  partner_early, partner_info;

  always_comb begin
    next_address = first_address_fifo[staged_read];
    next_partner = first_partner_fifo[staged_read];
    if (split_more) begin
      next_address = {held.slot, held.column[4]};
      next_partner = {held.slot, held.column[3]};
      for (int k = 0; k < 5; k++)
        if (second_event[k]) next_address = {held.slot, held.column[k]};
      for (int k = 0; k < 3; k++)
        for (int d = 0; d < 4; d++)
          if (second_event[k] && held.partner[k][d]) next_partner = {held.slot, held.column[d]};
    end
  end

  always_ff @(posedge clk)
    if (advance) begin
      column_early  <= column_ram[next_address];
      partner_early <= partner_ram[next_partner];
    end

  always_ff @(posedge clk)
    if (advance) begin
      column_info  <= column_early;
      partner_info <= partner_early;
    end

  // The fill level is kept both binary and one-hot. Level 33 marks a field
  // that has outgrown its slot and has no one-hot bit.
  logic [31:0][7:0] slot_bytes;
  logic [5:0]       fill;
  logic [32:0]      fill_hot;

  logic [31:0][7:0] merged;
  logic [5:0]       open_length;
  logic [5:0]       lead_fill;

  always_comb begin
    merged = slot_bytes;
    for (int j = 0; j < 32; j++)
      for (int k = 0; k < 4; k++)
        if (j >= k && fill_hot[j-k] && work.lead_count > 3'(k))
          merged[j] = work.lead[8*k +: 8];
    open_length = fill + 6'(work.lead_count);
    lead_fill   = open_length > 6'd33 ? 6'd33 : open_length;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_bytes <= '0;
      fill       <= '0;
      fill_hot   <= 33'd1;
    end else if (advance && work_valid) begin
      if (work.chunk_end) begin
        slot_bytes <= '0;
        fill       <= '0;
        fill_hot   <= 33'd1;
      end else if (work.has_delim) begin
        slot_bytes <= 256'(work.rest);
        fill       <= 6'(work.rest_count);
        fill_hot   <= 33'd1 << work.rest_count;
      end else begin
        slot_bytes <= merged;
        fill       <= lead_fill;
        fill_hot   <= fill_hot << work.lead_count;
      end
    end

  // ================================================================ event
  // The queue word that the result stage will hold is followed here in
  // event order, so the dispatch takes its pairing decisions from registers.
  lane_event_t  finished;
  logic         word_single;        // scalar word of count 1, can take a second
  logic         word_value;         // value word, can take a row end
  logic         word_bare;          // QW_ROW_END of count 1 of a slot without projected columns
  logic [5:0]   word_successor;     // column after the single
  logic         last_single, last_value, last_bare;
  logic [5:0]   last_successor;

  // Length tests of the open field come from the one-hot fill, away from
  // the adder, because they feed the null reason and the word count.
  always_comb begin
    logic [5:0]   length;
    logic         long_field, length_zero, over_half;
    logic         open_long, open_over_half;
    null_reason_t text_reason, cast_reason;
    logic [1:0]   text_words, cast_words;
    logic         text_word, scalar, joins, merge, split;
    logic         first_single, first_value, first_bare;
    logic [5:0]   successor;

    open_long      = fill_hot == '0;
    open_over_half = fill_hot[32:17] != '0 || fill_hot == '0;
    for (int j = 29; j <= 32; j++)
      if (fill_hot[j] && work.lead_count > 3'(32 - j)) open_long = 1'b1;
    for (int j = 13; j <= 16; j++)
      if (fill_hot[j] && work.lead_count > 3'(16 - j)) open_over_half = 1'b1;

    length      = work.from_open ? open_length : 6'(work.inner_count);
    length_zero = work.from_open ? fill_hot[0] && work.lead_count == '0 : work.inner_count == '0;
    over_half   = work.from_open && open_over_half;
    long_field  = work.long_field || (work.from_open && open_long);

    finished           = '0;
    finished.bytes     = work.from_open ? merged : 256'(work.inner);
    finished.length    = length;
    finished.col_type  = col_type_t'(column_info[11:10]);
    finished.scale     = column_info[9:5];
    finished.rank      = column_info[4:0];
    finished.field     = work.field;
    finished.row_end   = work.row_end;
    finished.chunk_end = work.chunk_end;
    finished.extra     = work.extra;
    finished.first     = work.first;
    finished.last      = work.last;
    finished.seq       = work.seq;

    // null precedence, resolved for a text and for a cast column before the
    // late column type picks one
    if (long_field)
      cast_reason = NR_LONG;
    else if (work.malformed)
      cast_reason = NR_QUOTE;
    else if (length_zero)
      cast_reason = NR_EMPTY;
    else
      cast_reason = NR_VALID;
    text_reason = cast_reason == NR_EMPTY && work.closed ? NR_VALID : cast_reason;

    // A row end leaves with the field's last word, so only a second text
    // word adds a dispatch cycle.
    text_words = work.field && text_reason == NR_VALID && over_half ? 2'd1 : 2'd0;
    cast_words = 2'd0;

    finished.reason = finished.col_type == COL_TEXT ? text_reason : cast_reason;

    // partner result
    finished.second         = work.second;
    finished.second_rank    = partner_info[4:0];
    finished.second_row_end = work.second_row_end;
    finished.second_extra   = work.second_extra;
    if (work.second_malformed)
      finished.second_reason = NR_QUOTE;
    else if (col_type_t'(partner_info[6:5]) == COL_TEXT && work.second_closed)
      finished.second_reason = NR_VALID;
    else
      finished.second_reason = NR_EMPTY;

    // pairing of the first result
    text_word = work.field && finished.col_type == COL_TEXT && text_reason == NR_VALID && !length_zero;
    scalar    = work.field && !text_word;
    successor = {1'b0, finished.rank} + 6'd1;
    if (scalar)
      joins = word_single && word_successor == {1'b0, finished.rank};
    else
      joins = !work.field && work.row_end && (word_value || word_bare);

    first_single = scalar && !joins && !work.row_end;
    first_value  = work.field && !work.row_end;
    first_bare   = !work.field && work.row_end && !joins && work.bare;

    // pairing of the partner, which needs a cycle of its own only when
    // both results open a queue word
    if (work.field)
      merge = work.second && first_single && {1'b0, finished.second_rank} == successor;
    else
      merge = work.second && !joins;
    split = work.second && !merge && !joins;

    if (work.second) begin
      last_single    = !merge && !work.second_row_end;
      last_value     = !work.second_row_end;
      last_bare      = !work.field && joins;
      last_successor = {1'b0, finished.second_rank} + 6'd1;
    end else begin
      last_single    = first_single;
      last_value     = first_value;
      last_bare      = first_bare;
      last_successor = successor;
    end

    finished.joins       = joins;
    finished.merge      = merge;
    finished.split      = split;
    finished.open_first = first_single || first_value || first_bare;
    finished.open_last  = last_single || last_value || last_bare;
    finished.words_m1   = (finished.col_type == COL_TEXT ? text_words : cast_words) + 2'(split);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) event_valid <= 1'b0;
    else if (advance) event_valid <= work_valid && (work.field || work.row_end || work.chunk_end);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_single    <= 1'b0;
      word_value     <= 1'b0;
      word_bare      <= 1'b0;
      word_successor <= '0;
    end else if (advance && work_valid && (work.field || work.row_end || work.chunk_end)) begin
      word_single    <= last_single;
      word_value     <= last_value;
      word_bare      <= last_bare;
      word_successor <= last_successor;
    end

  always_ff @(posedge clk)
    if (advance) event_q <= finished;

endmodule
