// ============================================================================
// packer.sv : ordered release, row records and markers
// ============================================================================

module packer
  import csv_pkg::*;
(
  input  logic           clk,               // core_clk
  input  logic           rst_n,
  input  logic           count_rst_n,       // power-up and ctrl reset: counters

  input  logic           order_valid,
  input  order_t         order_data,
  output logic           order_ready,

  input  logic [LANES-1:0] queue_valid,
  input  qword_t         queue_data [LANES],
  output logic [LANES-1:0] queue_pop,

  input  slot_info_t     slot_info [SLOTS],

  // stop before a core reset: finish or drop the row in progress, then hold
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
  localparam int TX_MARGIN    = 8;

  typedef enum logic [2:0] {
    A_IDLE,
    A_CHUNK,
    A_DONE,
    A_FILE_END,
    A_MARK,
    A_WAIT
  } assemble_state_t;

  // A finished record is either a marker word or a row held in the ring
  typedef struct packed {
    logic        pop;       // pop the order when this record is committed
    logic        row;
    logic [8:0]  space;     // FIFO words needed to start it, margin included
    logic [63:0] word;      // marker word, or null count in 13:8 and length in 7:0
  } record_t;

  typedef struct packed {
    logic        value;      // QW_SCALAR or QW_TEXT of a projected column
    logic        text;
    logic        text_2;
    logic        row_end;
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

  // ---------------------------------------------------------------- run control
  logic active;
  logic run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) active <= 1'b0;
    else        active <= 1'b1;

  assign run = active && !stop_request && !stopped;

  // ---------------------------------------------------------------- declarations
  assemble_state_t       a_state;
  order_t                current;
  slot_info_t            chunk_slot;
  logic [5:0]            chunk_columns;
  logic [5:0]            out_columns;
  logic                  drop_header;
  logic [15:0]           file_rows;

  logic                  in_valid;
  input_entry_t          in_entry;
  qword_t                in_word;
  logic                  end_taken;
  logic                  consume;
  logic                  take_word;

  logic [RING_LOG2:0]    write_pointer;
  logic [RING_LOG2:0]    row_start;
  logic [RING_LOG2:0]    read_pointer;
  logic                  ring_ok;

  logic [5:0]            next_column;
  logic [5:0]            columns_left;
  logic [31:0]           nulls;
  logic [5:0]            null_count;
  logic [5:0]            text_length;
  logic                  text_more;

  logic                  done_push;
  record_t               done_new;
  logic                  done_pop;
  logic                  done_ok;
  logic [DONE_LOG2:0]    done_write;
  logic [DONE_LOG2:0]    done_read;
  record_t               done_head;
  logic                  done_empty;

  logic                  early_pop;
  logic                  commit_pop;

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

  assign lane_word = queue_data[current.lane];
  assign take_word = run && a_state == A_CHUNK && !end_taken && queue_valid[current.lane] &&
                     input_count != 2'd2;
  assign in_valid  = input_count != 2'd0;
  assign in_entry  = input_read ? input_entry[1] : input_entry[0];
  assign in_word   = in_entry.word;

  always_comb begin
    queue_pop = '0;
    queue_pop[current.lane] = take_word;
  end

  always_comb begin
    scalar_tag_t tag;
    logic        scalar;

    tag    = scalar_tag_t'(lane_word.length);
    scalar = lane_word.kind == QW_SCALAR;

    lane_entry             = '0;
    lane_entry.word        = lane_word;
    lane_entry.value       = (scalar || lane_word.kind == QW_TEXT) &&
                             {1'b0, lane_word.column} < out_columns;
    lane_entry.text        = lane_word.kind == QW_TEXT;
    lane_entry.text_2      = lane_word.kind == QW_TEXT_2;
    lane_entry.row_end     = lane_word.kind == QW_ROW_END;
    lane_entry.chunk_end   = lane_word.kind == QW_CHUNK_END;
    lane_entry.pair        = scalar && tag.count == 2'd2;
    lane_entry.null_value  = scalar && tag.first_null;
    lane_entry.second_null = scalar && tag.count == 2'd2 && tag.second_null;
    lane_entry.length      = (lane_word.length > 6'd32) ? 6'd32 : lane_word.length;
    lane_entry.text_count  = 2'd1 + 2'(lane_word.length != 6'd0) + 2'(lane_word.length > 6'd8);
    if (scalar) lane_entry.text_count = 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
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
      if (consume) input_read <= !input_read;
      input_count <= input_count + 2'(take_word) - 2'(consume);
    end

  // ---------------------------------------------------------------- row assembly
  // The lane sends a row's projected columns in order. A column word whose
  // first column is not the next one is dropped whole, and the row end fills
  // every column not seen with MISSING, so a faulty queue cannot misframe
  // the stream.
  logic [1:0]  fill_count;
  logic [31:0] fill_mask;
  logic [1:0]  emit_count;
  logic [2:0][63:0] emit_word;
  logic        emit_fill;
  logic        value_write;
  logic        header_cycle;
  logic [RING_LOG2:0] row_length;
  logic        row_drop;
  logic        assemble;
  logic        second_write;

  assign assemble   = run && a_state == A_CHUNK && in_valid && ring_ok && done_ok;
  assign fill_count = (columns_left >= 6'd3) ? 2'd3 : columns_left[1:0];
  assign fill_mask  = 32'(3'b111 >> (2'd3 - fill_count)) << next_column[4:0];
  assign row_length = write_pointer - row_start;

  // The second result of a pair is written only if the row still owes its column.
  assign second_write = in_entry.pair && columns_left > 6'd1;

  always_comb begin
    consume      = 1'b0;
    emit_count   = '0;
    emit_fill    = 1'b0;
    value_write  = 1'b0;
    header_cycle = 1'b0;

    if (run && a_state == A_CHUNK && in_valid && in_entry.chunk_end) begin
      consume = 1'b1;
    end else if (assemble) begin
      if (in_entry.value) begin
        consume = 1'b1;
        if ({1'b0, in_word.column} == next_column) begin
          value_write = 1'b1;
          emit_count  = in_entry.text_count + 2'(second_write);
        end
      end else if (in_entry.text_2) begin
        consume    = 1'b1;
        emit_count = text_more ? 2'd1 + 2'(text_length > 6'd24) : 2'd0;
      end else if (in_entry.row_end) begin
        if (columns_left != 6'd0) begin
          emit_fill  = 1'b1;
          emit_count = fill_count;
        end else begin
          consume      = 1'b1;
          header_cycle = 1'b1;
        end
      end else begin
        consume = 1'b1;
      end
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
  // word is written.
  logic               w_header;
  logic [1:0]         w_count;
  logic [RING_LOG2:0] w_base;
  logic [2:0][63:0]   w_word;
  logic [63:0]        w_header_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      w_header      <= 1'b0;
      w_count       <= '0;
      w_base        <= '0;
      w_word        <= '0;
      w_header_word <= '0;
    end else begin
      w_header      <= header_cycle && !drop_header;
      w_count       <= emit_count;
      w_base        <= header_cycle ? row_start : write_pointer;
      w_word        <= emit_word;
      w_header_word <= {REC_ROW, 7'b0, in_word.extra, 16'(row_length), nulls};
    end

  // ---------------------------------------------------------------- ring banks
  // Word a of the ring is in bank a mod 4, so the three words of a text
  // field and the two words of an output beat each touch separate banks.
  logic [3:0]                 bank_write;
  logic [3:0][BANK_LOG2-1:0]  bank_write_address;
  logic [3:0][63:0]           bank_write_data;
  logic [3:0][BANK_LOG2-1:0]  bank_read_address;
  logic [3:0][63:0]           bank_read_data;

  always_comb
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset                = 2'(b) - w_base[1:0];
      bank_write[b]         = w_header ? (offset == 2'd0) : ({1'b0, offset} < {1'b0, w_count});
      bank_write_address[b] = w_base[RING_LOG2-1:2] + BANK_LOG2'(2'(b) < w_base[1:0]);
      bank_write_data[b]    = w_header ? w_header_word : (offset == 2'd3) ? '0 : w_word[offset];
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
    row_drop  = 1'b0;
    mark_new.space = 9'(1 + TX_MARGIN);

    case (a_state)
      A_IDLE:
        if (run && order_valid) begin
          if (order_data.kind == ORD_FILE_LOST || (order_data.kind == ORD_CHUNK && order_data.first))
            row_drop = 1'b1;
          if (order_data.kind != ORD_CHUNK && order_data.kind != ORD_ABORT &&
              order_data.kind != ORD_FILE_LOST)
            early_pop = 1'b1;
        end
      A_CHUNK:
        if (consume && in_entry.chunk_end && current.last)
          row_drop = 1'b1;
        else if (header_cycle && drop_header)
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
          mark_push = 1'b1;
          if (current.kind == ORD_ABORT) begin
            mark_new.word = {REC_ABORT, current.reason, current.seq, current.file, 16'd0};
            early_pop     = 1'b1;
          end else begin
            mark_new.pop  = 1'b1;
            mark_new.word = {REC_FILE_LOST, current.reason, 16'd0, current.file, 16'd0};
          end
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_push <= 1'b0;
      done_new  <= '0;
    end else begin
      done_push <= mark_push || (header_cycle && !drop_header);
      done_new  <= mark_new;
      if (header_cycle) begin
        done_new.row   <= 1'b1;
        done_new.space <= 9'(row_length) + 9'(TX_MARGIN);
        done_new.word  <= {50'd0, null_count, 8'(row_length)};
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_state     <= A_IDLE;
      current     <= '0;
      out_columns <= '0;
      drop_header <= 1'b0;
      file_rows   <= '0;
      end_taken   <= 1'b0;
    end else begin
      if (take_word && lane_word.kind == QW_CHUNK_END) end_taken <= 1'b1;

      case (a_state)
        A_IDLE:
          if (run && order_valid) begin
            current <= order_data;
            case (order_data.kind)
              ORD_CHUNK: begin
                a_state     <= A_CHUNK;
                end_taken   <= 1'b0;
                out_columns <= chunk_columns;
                if (order_data.first) begin
                  file_rows   <= '0;
                  drop_header <= chunk_slot.header;
                end
              end
              ORD_ABORT, ORD_FILE_LOST:
                a_state <= A_MARK;
              default: ;
            endcase
          end
        A_CHUNK:
          if (consume && in_entry.chunk_end) a_state <= A_DONE;
          else if (header_cycle) begin
            if (drop_header) drop_header <= 1'b0;
            else             file_rows   <= file_rows + 16'd1;
          end
        A_DONE:
          if (mark_push) a_state <= assemble_state_t'(current.last ? A_FILE_END : A_IDLE);
        A_FILE_END:
          if (mark_push) a_state <= A_WAIT;
        A_MARK:
          if (mark_push) a_state <= assemble_state_t'((current.kind == ORD_ABORT) ? A_IDLE : A_WAIT);
        default:
          if (commit_pop) a_state <= A_IDLE;
      endcase
    end

  // Row pointers and the row being built. The open row's header slot is
  // always reserved at row_start, so a finished row only fills it in.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_start     <= '0;
      write_pointer <= (RING_LOG2+1)'(1);
      next_column   <= '0;
      columns_left  <= '0;
      nulls         <= '0;
      null_count    <= '0;
      text_length   <= '0;
      text_more     <= 1'b0;
    end else begin
      if (row_drop || header_cycle) begin
        if (row_drop) begin
          write_pointer <= row_start + 1'b1;
        end else begin
          row_start     <= write_pointer;
          write_pointer <= write_pointer + 1'b1;
        end
        next_column <= '0;
        nulls       <= '0;
        null_count  <= '0;
        text_more   <= 1'b0;
      end else begin
        write_pointer <= write_pointer + (RING_LOG2+1)'(emit_count);
        if (emit_fill) begin
          next_column <= next_column + 6'(fill_count);
          nulls       <= nulls | fill_mask;
          null_count  <= null_count + 6'(fill_count);
        end
        if (value_write) begin
          next_column <= next_column + 6'd1 + 6'(second_write);
          nulls       <= nulls | 32'({second_write && in_entry.second_null, in_entry.null_value})
                                   << next_column[4:0];
          null_count  <= null_count + 6'(in_entry.null_value) + 6'(second_write && in_entry.second_null);
        end
        if (consume && (in_entry.value || in_entry.text_2)) begin
          text_more   <= value_write && in_entry.text && in_entry.length > 6'd16;
          text_length <= in_entry.length;
        end
      end

      // Columns still owed by the open row, kept beside next_column so the
      // row end needs no subtraction.
      if (a_state == A_IDLE && run && order_valid && order_data.kind == ORD_CHUNK)
        columns_left <= chunk_columns - (order_data.first ? 6'd0 : next_column);
      else if (row_drop || header_cycle)
        columns_left <= out_columns;
      else if (emit_fill)
        columns_left <= columns_left - 6'(fill_count);
      else if (value_write)
        columns_left <= columns_left - 6'd1 - 6'(second_write);
    end

  // Space is checked a cycle early, so it keeps room for one more cycle of
  // writes and the header slot.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ring_ok <= 1'b0;
    else        ring_ok <= (write_pointer - read_pointer) <= (RING_LOG2+1)'(RING_WORDS - 8);

  // ---------------------------------------------------------------- finished records
  record_t done_memory [DONE_DEPTH];

  always_ff @(posedge clk)
    if (done_push) done_memory[done_write[DONE_LOG2-1:0]] <= done_new;

  assign done_head  = done_memory[done_read[DONE_LOG2-1:0]];
  assign done_empty = (done_write == done_read);

  // One push may still sit in the register stage, hence the margin of three.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_write <= '0;
      done_read  <= '0;
      done_ok    <= 1'b0;
    end else begin
      if (done_push) done_write <= done_write + 1'b1;
      if (done_pop)  done_read  <= done_read + 1'b1;
      done_ok <= (done_write - done_read) <= (DONE_LOG2+1)'(DONE_DEPTH - 3);
    end

  // ---------------------------------------------------------------- transmit
  // A record starts only when the FIFO has room for all of it. The margin
  // covers the words still in the two output stages and one cycle of lag
  // in tx_space.
  logic        out_busy;
  logic [7:0]  out_left;
  logic [7:0]  need;
  logic        out_allowed;
  logic        out_start;
  logic        issue;
  logic        issue_two;
  logic        issue_last;
  logic [5:0]  record_nulls;

  logic        b_valid;
  logic        b_marker;
  logic [63:0] b_word;
  logic        b_two;
  logic        b_last;
  logic [1:0]  b_shift;
  logic        b_pop;
  logic        b_row;
  logic        b_file_end;
  logic        b_file_lost;
  logic [5:0]  b_nulls;

  assign need        = done_head.row ? done_head.word[7:0] : 8'd1;
  assign out_allowed = active && !stopped;
  assign out_start   = !out_busy && out_allowed && !done_empty && tx_space >= 12'(done_head.space);
  assign done_pop    = out_start;
  assign issue       = out_busy || (out_start && done_head.row);
  assign issue_two   = out_busy ? (out_left >= 8'd2) : (need >= 8'd2);
  assign issue_last  = out_busy ? (out_left <= 8'd2) : (need <= 8'd2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_busy     <= 1'b0;
      out_left     <= '0;
      read_pointer <= '0;
      record_nulls <= '0;
    end else begin
      if (issue) read_pointer <= read_pointer + (issue_two ? (RING_LOG2+1)'(2) : (RING_LOG2+1)'(1));
      if (out_busy) begin
        out_left <= out_left - 8'd2;
        if (issue_last) out_busy <= 1'b0;
      end else if (out_start && done_head.row && !issue_last) begin
        out_busy     <= 1'b1;
        out_left     <= need - 8'd2;
        record_nulls <= done_head.word[13:8];
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_valid     <= 1'b0;
      b_marker    <= 1'b0;
      b_word      <= '0;
      b_two       <= 1'b0;
      b_last      <= 1'b0;
      b_shift     <= '0;
      b_pop       <= 1'b0;
      b_row       <= 1'b0;
      b_file_end  <= 1'b0;
      b_file_lost <= 1'b0;
      b_nulls     <= '0;
    end else begin
      b_valid     <= issue || out_start;
      b_marker    <= out_start && !done_head.row;
      b_word      <= done_head.word;
      b_two       <= issue && issue_two;
      b_last      <= (out_start && !done_head.row) || (issue && issue_last);
      b_shift     <= read_pointer[1:0];
      b_pop       <= out_start && done_head.pop;
      b_row       <= issue && issue_last;
      b_file_end  <= out_start && !done_head.row && done_head.word[63:56] == REC_FILE_END;
      b_file_lost <= out_start && !done_head.row && done_head.word[63:56] == REC_FILE_LOST;
      b_nulls     <= out_busy ? record_nulls : done_head.word[13:8];
    end

  logic [63:0] word_first;
  logic [63:0] word_second;

  assign word_first  = bank_read_data[b_shift];
  assign word_second = bank_read_data[2'(b_shift + 2'd1)];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_write   <= 1'b0;
      tx_data    <= '0;
      tx_two     <= 1'b0;
      tx_commit  <= 1'b0;
      commit_pop <= 1'b0;
    end else begin
      tx_write   <= b_valid;
      tx_data    <= b_marker ? {64'd0, b_word} : {b_two ? word_second : 64'd0, word_first};
      tx_two     <= b_valid && b_two;
      tx_commit  <= b_valid && b_last;
      commit_pop <= b_valid && b_pop;
    end

  assign order_ready = active && (early_pop || commit_pop);

  // ---------------------------------------------------------------- stop
  // Finished records that fit are still sent during a stop. The ring and the
  // record list hold at most 1024 words and 32 records, so this takes under
  // 600 cycles, inside the 1024 allowed for the stop.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                stopped <= 1'b0;
    else if (!stop_request)    stopped <= 1'b0;
    else if (!out_busy && !out_start && !b_valid && !tx_write)
                               stopped <= 1'b1;

  // ---------------------------------------------------------------- counters
  logic c_row;
  logic c_file_end;
  logic c_file_lost;
  logic [5:0] c_nulls;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      c_row       <= 1'b0;
      c_file_end  <= 1'b0;
      c_file_lost <= 1'b0;
      c_nulls     <= '0;
    end else begin
      c_row       <= b_valid && b_row;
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
      if (c_row) begin
        rows_written  <= rows_written + 1'b1;
        nulls_written <= nulls_written + 32'(c_nulls);
      end
      if (c_file_end)  files_ended <= files_ended + 1'b1;
      if (c_file_lost) files_lost  <= files_lost + 1'b1;
    end

endmodule
