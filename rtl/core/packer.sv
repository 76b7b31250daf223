// ============================================================================
// packer.sv : ordered release, row records and markers
// ============================================================================

module packer
  import csv_pkg::*;
(
  input  logic           clk,               // core_clk
  input  logic           rst_n,             // core reset root
  input  logic           count_rst_n,       // power-up and ctrl reset: counters

  input  logic           order_valid,
  input  order_t         order_data,
  output logic           order_ready,
  input  logic           next_abort_valid,  // the ABORT that the resolver loads at the next pop
  input  logic [3:0]     next_abort_reason,
  input  logic [15:0]    next_abort_seq,
  input  logic [15:0]    next_abort_file,

  input  logic [LANES-1:0] queue_valid,
  input  qword_t         queue_data [LANES],
  output logic [LANES-1:0] queue_pop,

  input  slot_info_t     slot_info [SLOTS],

  // stop before a core reset: send the finished records, then hold
  input  logic           stop_request,
  output logic           stopped,

  // transmit FIFO write side
  output logic           tx_write,
  output logic [127:0]   tx_data,           // word 0 in 63:0
  output logic           tx_two,            // both words valid
  output logic           tx_commit,         // words written so far form whole records
  input  logic [11:0]    tx_space,          // free words, after committed and pending ones

  // counters
  output logic [31:0]    rows_written,
  output logic [31:0]    files_ended,
  output logic [31:0]    files_lost,
  output logic [31:0]    nulls_written
);

  // ---------------------------------------------------------------- constants
  localparam int RING_LOG2    = 10;          // row ring, 64-bit words in four banks
  localparam int RING_WORDS   = 1 << RING_LOG2;
  localparam int BANK_LOG2    = RING_LOG2 - 2;
  localparam int DONE_LOG2    = 5;           // finished records waiting for the FIFO
  localparam int DONE_DEPTH   = 1 << DONE_LOG2;
  localparam int TX_MARGIN    = 10;
  localparam int JOIN_BEATS   = 8;           // beats without a commit before a lone word is forced
  localparam int STOP_LATE    = 896;         // stop cycles after which no record starts

  typedef enum logic [2:0] {
    A_IDLE,
    A_CHUNK,
    A_DONE,
    A_FILE_END,
    A_MARK,
    A_WAIT
  } assemble_state_t;

  // A finished record is its first word (marker or row header) and, for a
  // row, the words held in the ring
  typedef struct packed {
    logic        pop;       // pop the order when this record is committed
    logic        row;
    logic        pair;      // two header-only rows, the second built at the beat
    logic        second_extra;
    logic [8:0]  space;     // FIFO words needed to start it, margin included
    logic [7:0]  words;     // ring words after the first word
    logic [5:0]  nulls;     // null columns of a row
    logic [63:0] word;
  } record_t;

  typedef struct packed {
    logic        value;      // QW_SCALAR or QW_TEXT of a projected column
    logic        text;
    logic        text_2;
    logic        row_end;    // QW_ROW_END, or what is left of an _END word
    logic        row_pair;   // QW_ROW_END of two rows
    logic        second_extra;
    logic        ends_row;   // _END kind: the row ends after the word
    logic        chunk_end;
    logic        pair;       // QW_SCALAR with two results
    logic        null_value;
    logic        second_null;
    logic [5:0]  length;     // text length, at most 32
    logic [1:0]  text_count; // words of the column group
    qword_t      word;
  } input_entry_t;

  function automatic logic [63:0] keep_bytes(input logic [63:0] word, input logic [5:0] length,
                                             input int base);
    for (int i = 0; i < 8; i++)
      keep_bytes[8*i +: 8] = (6'(base + i) < length) ? word[8*i +: 8] : 8'h00;
  endfunction

  // ---------------------------------------------------------------- reset branches
  // The packer has more reset flops than one branch serves, so the row
  // assembly and the record output each take their own.
  logic assembly_rst_n, transmit_rst_n;

  reset_branch u_reset_branch_assembly (.clk(clk), .arst_n(rst_n), .rst_n(assembly_rst_n));
  reset_branch u_reset_branch_transmit (.clk(clk), .arst_n(rst_n), .rst_n(transmit_rst_n));

  // ---------------------------------------------------------------- run control
  // The stop request is registered before it reaches the assembly, because
  // it comes from crg across the die. The stop starts a cycle later.
  // active loads assembly_rst_n, which is high whenever the flop is out of
  // reset. With a constant the flop equals the run flags of csv_top and the
  // lanes, and synthesis merges them into one flop far from the packer.
  logic active;
  logic run;
  logic stop_held;

  always_ff @(posedge clk or negedge assembly_rst_n)
    if (!assembly_rst_n) begin
      active    <= 1'b0;
      run       <= 1'b0;
      stop_held <= 1'b0;
    end else begin
      active    <= assembly_rst_n;
      run       <= !stop_request;
      stop_held <= stop_request;
    end

  // ---------------------------------------------------------------- declarations
  assemble_state_t       a_state;
  order_t                current;
  slot_info_t            chunk_slot;
  logic [5:0]            chunk_columns;
  logic [5:0]            out_columns;
  logic                  no_columns;
  logic                  drop_header;
  logic [15:0]           file_rows;

  logic                  in_valid;
  input_entry_t          in_entry;
  qword_t                in_word;
  logic                  end_taken;
  logic                  consume;
  logic                  take_ready;
  logic                  take_word;

  logic [RING_LOG2:0]    write_pointer;
  logic [RING_LOG2:0]    row_start;
  logic [RING_LOG2:0]    read_pointer;
  logic                  ring_ok;
  logic                  keep_end;
  logic                  split_end;

  logic [5:0]            next_column;
  logic [5:0]            columns_left;
  logic [31:0]           nulls;
  logic [5:0]            null_count;
  logic [5:0]            text_length;
  logic                  text_more;

  logic                  done_push;
  record_t               done_new;
  logic [1:0]            done_emit;       // words of the finishing cycle, added at the write
  record_t               done_record;
  logic                  done_pop;
  logic                  done_ok;
  logic [DONE_LOG2:0]    done_write;
  logic [DONE_LOG2:0]    done_read;
  record_t               done_head;
  logic                  done_empty;

  logic                  early_pop;
  logic                  abort_pop;       // early_pop is that of an ABORT
  logic                  abort_taken;
  logic                  commit_pop;
  logic                  order_taken;
  logic                  order_seen;
  logic                  out_allowed;

  assign chunk_slot    = slot_info[order_data.slot];
  assign chunk_columns = (chunk_slot.out_columns > 6'd32) ? 6'd32 : chunk_slot.out_columns;

  // ---------------------------------------------------------------- lane queue input
  // Two entries let the lane be popped without waiting for the assembly
  // decision of the same cycle. Each word is decoded as it is taken, so
  // the decision sees only flags.
  input_entry_t input_entry [2];
  logic         input_write;
  logic         input_read;
  logic [1:0]   input_count;
  qword_t       lane_word;
  input_entry_t lane_entry;

  // The pop request is decoded from packer flops alone and each lane
  // qualifies it with its own queue_valid, so no lane's state reaches
  // another lane's pop.
  assign lane_word  = queue_data[current.lane];
  assign take_ready = run && a_state == A_CHUNK && !end_taken && input_count != 2'd2;
  assign take_word  = take_ready && queue_valid[current.lane];
  assign in_valid   = input_count != 2'd0;
  assign in_entry   = input_read ? input_entry[1] : input_entry[0];
  assign in_word    = in_entry.word;

  always_comb
    for (int l = 0; l < LANES; l++) queue_pop[l] = take_ready && current.lane == 2'(l);

  always_comb begin
    scalar_tag_t tag;
    logic        scalar;
    logic        text;
    logic        text_2;
    logic        ends;

    tag    = scalar_tag_t'(lane_word.length);
    scalar = lane_word.kind == QW_SCALAR || lane_word.kind == QW_SCALAR_END;
    text   = lane_word.kind == QW_TEXT || lane_word.kind == QW_TEXT_END;
    text_2 = lane_word.kind == QW_TEXT_2 || lane_word.kind == QW_TEXT_2_END;
    ends   = lane_word.kind == QW_SCALAR_END || lane_word.kind == QW_TEXT_END ||
             lane_word.kind == QW_TEXT_2_END;

    lane_entry             = '0;
    lane_entry.word         = lane_word;
    lane_entry.value        = (scalar || text) && {1'b0, lane_word.column} < out_columns;
    lane_entry.text         = text;
    lane_entry.text_2       = text_2;
    lane_entry.ends_row     = ends;
    lane_entry.row_end      = lane_word.kind == QW_ROW_END || (ends && !lane_entry.value && !text_2);
    lane_entry.row_pair     = lane_word.kind == QW_ROW_END && lane_word.length[1:0] == 2'd2;
    lane_entry.second_extra = lane_word.length[4];
    lane_entry.chunk_end    = lane_word.kind == QW_CHUNK_END;
    lane_entry.pair         = scalar && tag.count == 2'd2;
    lane_entry.null_value   = scalar && tag.first_null;
    lane_entry.second_null  = scalar && tag.count == 2'd2 && tag.second_null;
    lane_entry.length       = (lane_word.length > 6'd32) ? 6'd32 : lane_word.length;
    lane_entry.text_count   = 2'd1 + 2'(lane_word.length != 6'd0) + 2'(lane_word.length > 6'd8);
    if (scalar) lane_entry.text_count = 2'd1;
  end

  always_ff @(posedge clk or negedge assembly_rst_n)
    if (!assembly_rst_n) begin
      input_entry[0] <= '0;
      input_entry[1] <= '0;
      input_write <= 1'b0;
      input_read  <= 1'b0;
      input_count <= '0;
    end else begin
      if (take_word) begin
        input_entry[input_write] <= lane_entry;
        input_write              <= !input_write;
      end

      // An _END word whose row still owes columns stays as a row end. With
      // one entry held, take_word writes the other one.
      if (keep_end) begin
        input_entry[input_read].value   <= 1'b0;
        input_entry[input_read].text_2  <= 1'b0;
        input_entry[input_read].row_end <= 1'b1;
      end

      // Two row ends on a slot with projected columns are taken one at a
      // time. The word stays as the second row's end.
      if (split_end) begin
        input_entry[input_read].row_pair   <= 1'b0;
        input_entry[input_read].word.extra <= input_entry[input_read].second_extra;
      end

      if (consume) input_read <= !input_read;
      input_count <= input_count + 2'(take_word) - 2'(consume);
    end

  // ---------------------------------------------------------------- row assembly
  // The lane sends a row's projected columns in order. A column word whose
  // first column is not the next one is dropped whole, and the row end fills
  // every column not seen with MISSING, so a faulty queue cannot misframe
  // the stream. A row finishes in the cycle of its last words.
  logic [1:0]  fill_count;
  logic [31:0] fill_mask;
  logic [1:0]  emit_count;
  logic [2:0][63:0] emit_word;
  logic        emit_fill;
  logic        value_write;
  logic        value_match;
  logic        value_last;
  logic        finish;
  logic        two_rows;            // a pair of header-only rows finishes
  logic [7:0]  row_words;           // ring words of the open row, the last cycle's excluded
  logic [1:0]  row_pending;         // ring words of the open row from the last cycle
  logic [7:0]  row_words_now;
  logic [31:0] nulls_next;
  logic [31:0] column_bit;
  logic [5:0]  null_count_next;
  logic        row_drop;
  logic        assemble;
  logic        second_write;

  assign assemble    = run && a_state == A_CHUNK && in_valid && ring_ok && done_ok;
  assign fill_count  = (columns_left >= 6'd3) ? 2'd3 : columns_left[1:0];
  assign fill_mask   = 32'(3'b111 >> (2'd3 - fill_count)) << next_column[4:0];
  assign column_bit  = 32'd1 << next_column[4:0];
  assign value_match = {1'b0, in_word.column} == next_column;

  // The second result of a pair is written only if the row still owes its column.
  assign second_write = in_entry.pair && columns_left > 6'd1;

  // the word leaves no column owed
  assign value_last = value_match ? columns_left == 6'd1 || (columns_left == 6'd2 && in_entry.pair)
                                  : columns_left == 6'd0;

  always_comb begin
    consume     = 1'b0;
    emit_count  = '0;
    emit_fill   = 1'b0;
    value_write = 1'b0;
    finish      = 1'b0;
    two_rows    = 1'b0;
    keep_end    = 1'b0;
    split_end   = 1'b0;

    if (run && a_state == A_CHUNK && in_valid && in_entry.chunk_end) begin
      consume = 1'b1;
    end else if (assemble) begin
      if (in_entry.value) begin
        if (value_match) begin
          value_write = 1'b1;
          emit_count  = in_entry.text_count + 2'(second_write);
        end
        consume  = !in_entry.ends_row || value_last;
        finish   = in_entry.ends_row && value_last;
        keep_end = in_entry.ends_row && !value_last;
      end else if (in_entry.text_2) begin
        emit_count = text_more ? 2'd1 + 2'(text_length > 6'd24) : 2'd0;
        consume    = !in_entry.ends_row || columns_left == 6'd0;
        finish     = in_entry.ends_row && columns_left == 6'd0;
        keep_end   = in_entry.ends_row && columns_left != 6'd0;
      end else if (in_entry.row_end) begin
        if (columns_left != 6'd0) begin
          emit_fill  = 1'b1;
          emit_count = fill_count;
        end
        two_rows  = in_entry.row_pair && no_columns && columns_left == 6'd0;
        split_end = in_entry.row_pair && !two_rows && columns_left <= 6'd3;
        consume   = columns_left <= 6'd3 && !split_end;
        finish    = columns_left <= 6'd3;
      end else begin
        consume = 1'b1;
      end
    end
  end

  // Null bitmap including this cycle's words, for the registers and the
  // header. The column's bit is decoded from next_column alone, so the queue
  // word only gates it.
  always_comb begin
    nulls_next      = nulls;
    null_count_next = null_count;
    if (emit_fill) begin
      nulls_next      = nulls | fill_mask;
      null_count_next = null_count + 6'(fill_count);
    end else if (value_write) begin
      nulls_next      = nulls | (in_entry.null_value ? column_bit : '0) |
                        (second_write && in_entry.second_null ? column_bit << 1 : '0);
      null_count_next = null_count + 6'(in_entry.null_value) + 6'(second_write && in_entry.second_null);
    end
  end

  // Words of the cycle, chosen off the control path
  always_comb begin
    emit_word = '0;
    if (emit_fill)
      for (int k = 0; k < 3; k++) emit_word[k] = {56'd0, NR_MISSING};
    else if (in_entry.value && !in_entry.text) begin
      emit_word[0] = in_word.data[63:0];
      emit_word[1] = in_word.data[127:64];
    end else if (in_entry.text) begin
      emit_word[0] = {58'd0, in_entry.length};
      emit_word[1] = keep_bytes(in_word.data[63:0], in_entry.length, 0);
      emit_word[2] = keep_bytes(in_word.data[127:64], in_entry.length, 8);
    end else begin
      emit_word[0] = keep_bytes(in_word.data[63:0], text_length, 16);
      emit_word[1] = keep_bytes(in_word.data[127:64], text_length, 24);
    end
  end

  // ---------------------------------------------------------------- ring write stage
  // Ring writes and record pushes are registered and happen a cycle after
  // the decision. A record is therefore never read in the cycle its last
  // word is written. The write pointer is added up in this stage, from
  // registers, to keep the adder off the assembly path.
  logic [1:0]         w_count;
  logic [RING_LOG2:0] w_base;
  logic [2:0][63:0]   w_word;
  logic               row_follow;       // the open row starts at the write pointer
  logic [RING_LOG2:0] row_start_now;

  assign write_pointer = w_base + (RING_LOG2+1)'(w_count);
  assign row_start_now = row_follow ? write_pointer : row_start;

  always_ff @(posedge clk or negedge assembly_rst_n)
    if (!assembly_rst_n) begin
      w_count <= '0;
      w_base  <= '0;
      w_word  <= '0;
    end else begin
      w_count <= row_drop ? 2'd0 : emit_count;
      w_base  <= row_drop ? row_start_now : write_pointer;
      w_word  <= emit_word;
    end

  // ---------------------------------------------------------------- ring banks
  // Word a of the ring is in bank a mod 4, so the three words of a text
  // field and the two words of an output beat each touch separate banks.
  // Row headers are kept in the record list, not in the ring.
  logic [3:0]                 bank_write;
  logic [3:0][BANK_LOG2-1:0]  bank_write_address;
  logic [3:0][63:0]           bank_write_data;
  logic [3:0][BANK_LOG2-1:0]  bank_read_address;
  logic [3:0][63:0]           bank_read_data;

  always_comb
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset                = 2'(b) - w_base[1:0];
      bank_write[b]         = {1'b0, offset} < {1'b0, w_count};
      bank_write_address[b] = w_base[RING_LOG2-1:2] + BANK_LOG2'(2'(b) < w_base[1:0]);
      bank_write_data[b]    = (offset == 2'd3) ? '0 : w_word[offset];
      bank_read_address[b]  = read_pointer[RING_LOG2-1:2] + BANK_LOG2'(2'(b) < read_pointer[1:0]);
    end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [63:0] memory [1 << BANK_LOG2];
    logic [63:0] read_data;

    always_ff @(posedge clk)
      if (bank_write[b]) memory[bank_write_address[b]] <= bank_write_data[b];

    always_ff @(posedge clk)
      read_data <= memory[bank_read_address[b]];

    assign bank_read_data[b] = read_data;
  end

  // ---------------------------------------------------------------- assembly state
  logic    mark_push;
  record_t mark_new;

  always_comb begin
    mark_push = 1'b0;
    mark_new  = '0;
    early_pop = 1'b0;
    abort_pop = 1'b0;
    row_drop  = 1'b0;
    mark_new.space = 9'(1 + TX_MARGIN);

    case (a_state)
      // An ABORT is written and popped from the head itself, because the
      // registered pop leaves the next head a cycle late, and a pass
      // through A_MARK would then take three cycles an ABORT. In the cycle
      // of an ABORT's pop the ABORT that the resolver loads next is written
      // too, and popped a cycle later, so that a run of them takes one
      // cycle each and keeps up with a flood of refused chunks.
      A_IDLE:
        if (run && order_taken && abort_taken && next_abort_valid) begin
          mark_push     = done_ok;
          mark_new.word = {REC_ABORT, 4'd0, next_abort_reason, next_abort_seq, next_abort_file, 16'd0};
          early_pop     = done_ok;
          abort_pop     = done_ok;
        end else if (run && order_seen) begin
          if (order_data.kind == ORD_FILE_LOST || (order_data.kind == ORD_CHUNK && order_data.first))
            row_drop = 1'b1;
          if (order_data.kind == ORD_ABORT) begin
            mark_push     = done_ok;
            mark_new.word = {REC_ABORT, order_data.reason, order_data.seq, order_data.file, 16'd0};
            early_pop     = done_ok;
            abort_pop     = done_ok;
          end else if (order_data.kind != ORD_CHUNK && order_data.kind != ORD_FILE_LOST) begin
            early_pop = 1'b1;
          end
        end
      A_CHUNK:
        if (consume && in_entry.chunk_end && current.last)
          row_drop = 1'b1;
        else if (finish && drop_header && !two_rows)
          row_drop = 1'b1;
      A_DONE:
        if (run && done_ok) begin
          mark_push     = 1'b1;
          mark_new.word = {REC_CHUNK_DONE, 6'd0, current.last, current.first, current.seq,
                           current.file, 16'd0};
          early_pop     = !current.last;
        end
      A_FILE_END:
        if (run && done_ok) begin
          mark_push     = 1'b1;
          mark_new.pop  = 1'b1;
          mark_new.word = {REC_FILE_END, 8'd0, 16'd0, current.file, file_rows};
        end
      A_MARK:
        if (run && done_ok) begin
          mark_push     = 1'b1;
          mark_new.pop  = 1'b1;
          mark_new.word = {REC_FILE_LOST, current.reason, 16'd0, current.file, 16'd0};
        end
      default: ;
    endcase
  end

  // The row fields are registered every cycle and chosen by one registered
  // flag, so that finish does not select the whole record. A pair whose
  // first row is a dropped header row is pushed as its second row alone.
  logic    done_row;
  record_t row_new;
  logic    first_extra;

  assign first_extra = (two_rows && drop_header) ? in_entry.second_extra : in_word.extra;

  always_ff @(posedge clk or negedge assembly_rst_n)
    if (!assembly_rst_n) begin
      done_push <= 1'b0;
      done_row  <= 1'b0;
      done_new  <= '0;
      row_new   <= '0;
      done_emit <= '0;
    end else begin
      done_push            <= mark_push || (finish && (!drop_header || two_rows));
      done_row             <= finish;
      done_new             <= mark_new;
      row_new.pop          <= 1'b0;
      row_new.space        <= '0;
      row_new.row          <= 1'b1;
      row_new.pair         <= two_rows && !drop_header;
      row_new.second_extra <= in_entry.second_extra;
      row_new.words        <= row_words_now;
      row_new.nulls        <= null_count_next;
      row_new.word         <= {REC_ROW, 7'b0, first_extra, 16'd0, nulls_next};
      done_emit            <= emit_count;
    end

  // Row lengths are completed here, a cycle after the decision, to keep the
  // adders off the assembly path.
  always_comb begin
    done_record = done_new;
    if (done_row) begin
      done_record              = row_new;
      done_record.words        = row_new.words + 8'(done_emit);
      done_record.space        = 9'(done_record.words) + 9'(1 + TX_MARGIN) + 9'(row_new.pair);
      done_record.word[47:32]  = 16'(done_record.words) + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge assembly_rst_n)
    if (!assembly_rst_n) begin
      a_state     <= A_IDLE;
      current     <= '0;
      out_columns <= '0;
      no_columns  <= 1'b0;
      drop_header <= 1'b0;
      file_rows   <= '0;
      end_taken   <= 1'b0;
    end else begin
      if (take_word && lane_word.kind == QW_CHUNK_END) end_taken <= 1'b1;

      case (a_state)
        A_IDLE:
          if (run && order_seen) begin
            current <= order_data;
            case (order_data.kind)
              ORD_CHUNK: begin
                a_state     <= A_CHUNK;
                end_taken   <= 1'b0;
                out_columns <= chunk_columns;
                no_columns  <= chunk_columns == 6'd0;
                if (order_data.first) begin
                  file_rows   <= '0;
                  drop_header <= chunk_slot.header;
                end
              end
              ORD_FILE_LOST:
                a_state <= A_MARK;
              default: ;
            endcase
          end
        A_CHUNK:
          if (consume && in_entry.chunk_end) a_state <= A_DONE;
          else if (finish) begin
            drop_header <= 1'b0;
            file_rows   <= file_rows + 16'(2'(!drop_header) + 2'(two_rows));
          end
        A_DONE:
          if (mark_push) a_state <= assemble_state_t'(current.last ? A_FILE_END : A_IDLE);
        A_FILE_END:
          if (mark_push) a_state <= A_WAIT;
        A_MARK:
          if (mark_push) a_state <= A_WAIT;
        default:
          if (commit_pop) a_state <= A_IDLE;
      endcase
    end

  // Row pointers and the row being built
  assign row_words_now = row_words + 8'(row_pending);

  always_ff @(posedge clk or negedge assembly_rst_n)
    if (!assembly_rst_n) begin
      row_start     <= '0;
      row_follow    <= 1'b0;
      row_words     <= '0;
      row_pending   <= '0;
      next_column   <= '0;
      columns_left  <= '0;
      nulls         <= '0;
      null_count    <= '0;
      text_length   <= '0;
      text_more     <= 1'b0;
    end else begin
      // The next row starts after the last words of the finished one, which
      // the write pointer holds a cycle later.
      if (row_follow) row_start <= write_pointer;

      if (row_drop || finish) begin
        if (row_drop) begin
          row_follow <= 1'b0;
        end else begin
          row_follow <= 1'b1;
        end
        row_words   <= '0;
        row_pending <= '0;
        next_column <= '0;
        nulls       <= '0;
        null_count  <= '0;
        text_more   <= 1'b0;
      end else begin
        row_follow    <= 1'b0;
        row_words     <= row_words_now;
        row_pending   <= emit_count;
        nulls         <= nulls_next;
        null_count    <= null_count_next;
        if (emit_fill)
          next_column <= next_column + 6'(fill_count);
        if (value_write)
          next_column <= next_column + 6'd1 + 6'(second_write);
        if (assemble && (in_entry.value || in_entry.text_2)) begin
          text_more   <= value_write && in_entry.text && in_entry.length > 6'd16;
          text_length <= in_entry.length;
        end
      end

      // Columns still owed by the open row, kept beside next_column so the
      // row end needs no subtraction.
      if (a_state == A_IDLE && run && order_seen && order_data.kind == ORD_CHUNK)
        columns_left <= chunk_columns - (order_data.first ? 6'd0 : next_column);
      else if (row_drop || finish)
        columns_left <= out_columns;
      else if (emit_fill)
        columns_left <= columns_left - 6'(fill_count);
      else if (value_write)
        columns_left <= columns_left - 6'd1 - 6'(second_write);
    end

  // Space is checked a cycle early, so it keeps room for one more cycle of
  // writes and the header slot.
  always_ff @(posedge clk or negedge assembly_rst_n)
    if (!assembly_rst_n) ring_ok <= 1'b0;
    else                 ring_ok <= (write_pointer - read_pointer) <= (RING_LOG2+1)'(RING_WORDS - 8);

  // ---------------------------------------------------------------- finished records
  record_t done_memory [DONE_DEPTH];

  always_ff @(posedge clk)
    if (done_push) done_memory[done_write[DONE_LOG2-1:0]] <= done_record;

  assign done_head  = done_memory[done_read[DONE_LOG2-1:0]];
  assign done_empty = (done_write == done_read);

  // One push may still sit in the register stage, hence the margin of three.
  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      done_write <= '0;
      done_read  <= '0;
      done_ok    <= 1'b0;
    end else begin
      if (done_push) done_write <= done_write + 1'b1;
      if (done_pop)  done_read  <= done_read + 1'b1;
      done_ok <= (done_write - done_read) <= (DONE_LOG2+1)'(DONE_DEPTH - 3);
    end

  // ---------------------------------------------------------------- transmit
  // The FIFO is written in beats of two words, and a record may start in
  // the second word of a beat after the last word of the one before. A
  // record starts only when the FIFO has room for all of it. tx_space is
  // registered, and the margin covers the four cycles of words that it
  // does not yet show and the word beside the record in its beat.
  // A beat commits when it ends on a record boundary. With no record ready
  // to follow, or after JOIN_BEATS beats without a commit, a record's last
  // word goes alone so that the commit is not held back. A pair of
  // header-only rows takes a beat of its own.
  logic [7:0]  left;            // ring words of the open record still to send
  logic [3:0]  open_beats;
  logic [11:0] space_seen;
  record_t     front;           // next record to start, taken from the list
  logic        front_valid;
  logic        head_ok;
  logic        beat;
  logic        start;
  logic        head_second;
  logic        two;
  logic [1:0]  ring_count;
  logic [7:0]  left_next;
  logic        commit;

  logic        b_valid;
  logic        b_head;
  logic        b_head_second;
  logic [63:0] b_word;
  logic        b_two;
  logic        b_commit;
  logic [1:0]  b_shift;
  logic        b_pop;
  logic [1:0]  b_rows;
  logic        b_pair;
  logic        b_second_extra;
  logic        b_file_end;
  logic        b_file_lost;
  logic [5:0]  b_nulls;

  logic        stop_late;

  assign out_allowed = active && !stopped && !stop_late;
  assign head_ok     = out_allowed && front_valid && space_seen >= 12'(front.space);
  assign done_pop    = !done_empty && (!front_valid || start);
  assign commit      = beat && left_next == 8'd0;

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      front       <= '0;
      front_valid <= 1'b0;
      space_seen  <= '0;
    end else begin
      if (done_pop) front <= done_head;
      front_valid <= done_pop || (front_valid && !start);
      space_seen  <= tx_space;
    end

  always_comb begin
    beat        = 1'b0;
    start       = 1'b0;
    head_second = 1'b0;
    two         = 1'b0;
    ring_count  = '0;
    left_next   = left;

    if (left == 8'd0) begin
      if (head_ok) begin
        beat  = 1'b1;
        start = 1'b1;
        if (front.words != 8'd0) begin
          two        = 1'b1;
          ring_count = 2'd1;
          left_next  = front.words - 8'd1;
        end else if (front.pair) begin
          two        = 1'b1;
        end
      end
    end else if (left == 8'd1) begin
      beat       = 1'b1;
      ring_count = 2'd1;
      left_next  = '0;
      if (head_ok && open_beats != 4'(JOIN_BEATS) && !front.pair) begin
        two         = 1'b1;
        start       = 1'b1;
        head_second = 1'b1;
        left_next   = front.words;
      end
    end else begin
      beat       = 1'b1;
      two        = 1'b1;
      ring_count = 2'd2;
      left_next  = left - 8'd2;
    end
  end

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      left         <= '0;
      open_beats   <= '0;
      read_pointer <= '0;
    end else begin
      left         <= left_next;
      read_pointer <= read_pointer + (RING_LOG2+1)'(ring_count);
      if (commit)
        open_beats <= '0;
      else if (beat && open_beats != 4'(JOIN_BEATS))
        open_beats <= open_beats + 4'd1;
    end

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      b_valid        <= 1'b0;
      b_head         <= 1'b0;
      b_head_second  <= 1'b0;
      b_word         <= '0;
      b_two          <= 1'b0;
      b_commit       <= 1'b0;
      b_shift        <= '0;
      b_pop          <= 1'b0;
      b_rows         <= '0;
      b_pair         <= 1'b0;
      b_second_extra <= 1'b0;
      b_file_end     <= 1'b0;
      b_file_lost    <= 1'b0;
      b_nulls        <= '0;
    end else begin
      b_valid        <= beat;
      b_head         <= start;
      b_head_second  <= head_second;
      b_word         <= front.word;
      b_two          <= two;
      b_commit       <= commit;
      b_shift        <= read_pointer[1:0];
      b_pop          <= start && front.pop;
      b_rows         <= (start && front.row) ? 2'd1 + 2'(front.pair) : 2'd0;
      b_pair         <= start && front.pair;
      b_second_extra <= front.second_extra;
      b_file_end     <= start && !front.row && front.word[63:56] == REC_FILE_END;
      b_file_lost    <= start && !front.row && front.word[63:56] == REC_FILE_LOST;
      b_nulls        <= front.nulls;
    end

  // The ring banks have no output register, so their words are registered
  // before the beat is put together.
  logic             m_valid;
  logic             m_head;
  logic             m_head_second;
  logic [63:0]      m_word;
  logic             m_two;
  logic             m_commit;
  logic [1:0]       m_shift;
  logic             m_pop;
  logic             m_pair;
  logic             m_second_extra;
  logic [3:0][63:0] m_bank;

  always_ff @(posedge clk)
    m_bank <= bank_read_data;

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      m_valid        <= 1'b0;
      m_head         <= 1'b0;
      m_head_second  <= 1'b0;
      m_word         <= '0;
      m_two          <= 1'b0;
      m_commit       <= 1'b0;
      m_shift        <= '0;
      m_pop          <= 1'b0;
      m_pair         <= 1'b0;
      m_second_extra <= 1'b0;
    end else begin
      m_valid        <= b_valid;
      m_head         <= b_head;
      m_head_second  <= b_head_second;
      m_word         <= b_word;
      m_two          <= b_two;
      m_commit       <= b_commit;
      m_shift        <= b_shift;
      m_pop          <= b_pop;
      m_pair         <= b_pair;
      m_second_extra <= b_second_extra;
    end

  logic [63:0] word_first;
  logic [63:0] word_second;

  assign word_first  = m_bank[m_shift];
  assign word_second = m_bank[2'(m_shift + 2'd1)];

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      tx_write   <= 1'b0;
      tx_data    <= '0;
      tx_two     <= 1'b0;
      tx_commit  <= 1'b0;
      commit_pop <= 1'b0;
    end else begin
      tx_write   <= m_valid;
      tx_two     <= m_valid && m_two;
      tx_commit  <= m_valid && m_commit;
      commit_pop <= m_valid && m_pop;
      if (m_head_second)  tx_data <= {m_word, word_first};
      else if (m_pair)    tx_data <= {REC_ROW, 7'b0, m_second_extra, 16'd1, 32'd0, m_word};
      else if (m_head)    tx_data <= {m_two ? word_first : 64'd0, m_word};
      else                tx_data <= {m_two ? word_second : 64'd0, word_first};
    end

  // The order pop is registered, so the resolver's head load starts at a
  // flop. The head stays valid in the cycle of the pop, and the assembly
  // ignores it then.
  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      order_taken <= 1'b0;
      abort_taken <= 1'b0;
    end else begin
      order_taken <= active && (early_pop || commit_pop);
      abort_taken <= active && abort_pop;
    end

  assign order_seen  = order_valid && !order_taken;
  assign order_ready = order_taken;

  // ---------------------------------------------------------------- stop
  // Finished records, one still on its way into the list included, are
  // sent during a stop as the FIFO frees room for them. No record starts
  // after STOP_LATE cycles, so that the longest one (161 words) and the
  // pipeline behind it are through before crg's limit of 1024 cycles. The
  // records still waiting then are dropped.
  logic [9:0] stop_count;

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      stop_count <= '0;
      stop_late  <= 1'b0;
    end else if (!stop_held) begin
      stop_count <= '0;
      stop_late  <= 1'b0;
    end else begin
      stop_count <= stop_count + 10'd1;
      if (stop_count == 10'(STOP_LATE - 1)) stop_late <= 1'b1;
    end

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n)       stopped <= 1'b0;
    else if (!stop_held)       stopped <= 1'b0;
    else if (left == 8'd0 && !beat && !b_valid && !m_valid && !tx_write && !done_push &&
             ((!front_valid && done_empty) || stop_late))
                               stopped <= 1'b1;

  // ---------------------------------------------------------------- counters
  logic [1:0] c_rows;
  logic c_file_end;
  logic c_file_lost;
  logic [5:0] c_nulls;

  always_ff @(posedge clk or negedge transmit_rst_n)
    if (!transmit_rst_n) begin
      c_rows      <= '0;
      c_file_end  <= 1'b0;
      c_file_lost <= 1'b0;
      c_nulls     <= '0;
    end else begin
      c_rows      <= b_valid ? b_rows : 2'd0;
      c_file_end  <= b_valid && b_file_end;
      c_file_lost <= b_valid && b_file_lost;
      c_nulls     <= b_nulls;
    end

  always_ff @(posedge clk or negedge count_rst_n)
    if (!count_rst_n) begin
      rows_written  <= '0;
      files_ended   <= '0;
      files_lost    <= '0;
      nulls_written <= '0;
    end else begin
      if (c_rows != 2'd0) begin
        rows_written  <= rows_written + 32'(c_rows);
        nulls_written <= nulls_written + 32'(c_nulls);
      end
      if (c_file_end)  files_ended <= files_ended + 1'b1;
      if (c_file_lost) files_lost  <= files_lost + 1'b1;
    end

endmodule
