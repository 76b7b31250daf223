// ============================================================================
// tb_loopback.sv : behavioural stand-in device for testbench self-test
// ============================================================================

`timescale 1ps / 1ps

// Replays expected.memh per committed chunk instead of parsing CSV, so the
// testbench can be proven without the design. It follows the link, chunk
// and register rules of the interface closely enough to exercise every
// bridge path: training, credits, CRC, resends, link loss and resets.
module tb_loopback #(
  parameter int MAX_EXPECT_WORDS = 1 << 21,
  parameter int MAX_CHUNKS = 8192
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

  import tb_pkg::*;

  // ==========================================================================
  // Replay table
  // ==========================================================================

  logic [63:0] expect_mem [MAX_EXPECT_WORDS];
  int          expect_words = 0;
  int          segment_start [MAX_CHUNKS];    // by original chunk index
  int          segment_end   [MAX_CHUNKS];
  int          file_base_chunk [65536];       // first chunk index by file id

  initial begin
    string dir;
    int fd, code, value, start, line, length, chunk;
    string text;
    for (int i = 0; i < 65536; i++) file_base_chunk[i] = -1;
    // A planted fault in the expected stream must not reach the replay.
    if ($value$plusargs("loop_vectors=%s", dir) || $value$plusargs("vectors=%s", dir)) begin
      fd = $fopen({dir, "/meta.txt"}, "r");
      while (fd != 0 && !$feof(fd)) begin
        code = $fgets(text, fd);
        if (code > 0 && $sscanf(text, "expected_words=%d", value) == 1) expect_words = value;
      end
      if (fd != 0) $fclose(fd);
      if (expect_words > 0) $readmemh({dir, "/expected.memh"}, expect_mem, 0, expect_words - 1);
    end
    start = 0;
    line = 0;
    while (line < expect_words) begin
      length = (expect_mem[line][63:56] == REC_ROW) ? int'(expect_mem[line][47:32]) : 1;
      if (expect_mem[line][63:56] == REC_CHUNK_DONE) begin
        chunk = int'(expect_mem[line][47:32]);
        segment_start[chunk] = start;
        if (expect_mem[line][48] && file_base_chunk[expect_mem[line][31:16]] < 0)
          file_base_chunk[expect_mem[line][31:16]] = chunk;
        if (line + 1 < expect_words && expect_mem[line + 1][63:56] == REC_FILE_END) line++;
        segment_end[chunk] = line + 1;
        start = line + 1;
      end
      line += length;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   bit_edge = 1'b0;
  longint osc_last = 0;
  longint osc_period = 40000;

  // 20 bits an oscillator period, the first on the oscillator edge
  always @(posedge osc_25m) begin
    if (osc_last > 0) osc_period = $time - osc_last;
    osc_last = $time;
    bit_edge = ~bit_edge;
    for (int i = 1; i < 20; i++) begin
      #(osc_period / 20);
      bit_edge = ~bit_edge;
    end
  end

  // ==========================================================================
  // Link pads
  // ==========================================================================

  logic [63:0] tx_next = '0;
  logic        tx_taken;
  logic        rx_search = 1'b1;
  logic [63:0] rx_word;
  logic        rx_toggle;
  longint      rx_last_edge;

  tb_link_ser transmitter (
    .bit_edge       (bit_edge),
    .clock_enable   (1'b1),
    .word           (tx_next),
    .word_taken     (tx_taken),
    .clock_delay_ps (0),
    .data_delay_ps  ('0),
    .eye_ps         ('0),
    .clk_pad        (tx_clk_pad),
    .data_pad       (tx_data_pad)
  );

  tb_link_deser receiver (
    .clk_pad         (rx_clk_pad),
    .data_pad        (rx_data_pad),
    .sample_delay_ps (0),
    .search          (rx_search),
    .word            (rx_word),
    .word_toggle     (rx_toggle),
    .last_edge_ps    (rx_last_edge)
  );

  // ==========================================================================
  // Device state
  // ==========================================================================

  logic        rx_aligned = 1'b0;
  logic        peer_seen = 1'b0;
  logic        bridge_locked = 1'b0;
  logic [15:0] bridge_ack = '0;
  logic        bridge_resend = 1'b0;
  logic        resend_seen = 1'b0;
  int          train_good = 0;
  int          train_index = 0;
  int          bad_words = 0;

  logic        chunk_active = 1'b0;
  logic [63:0] chunk_header = '0;
  logic [15:0] expected = '0;
  logic [15:0] limit = 16'd4;
  logic [3:0]  slot_enable = '0;
  logic        core_ready = 1'b1;
  logic        file_open = 1'b0;
  logic [15:0] open_file = '0;
  logic [1:0]  open_slot = '0;
  int          open_ordinal = 0;

  // return stream
  logic [63:0] stream [$];
  logic [15:0] stream_base = '0;              // offset of stream[0], the oldest word above R
  logic [15:0] send_offset = '0;

  // chunks committed and waiting for their "parse" delay
  int          pending_chunk [$];
  logic [15:0] pending_seq [$];
  longint      pending_ready [$];
  logic [15:0] flight_files [$];               // first chunk committed, FILE_END not yet written

  // registers
  logic [31:0] error_bits = '0;
  logic [31:0] irq_enable = '0;
  logic [31:0] last_abort = '0;
  logic [31:0] schema [4][257];                // SLOT_k, then COLUMN_k_i
  int          committed_count = 0;
  int          aborted_count = 0;
  int          rows_count = 0;
  int          files_ended = 0;
  int          files_lost = 0;
  int          crc_count = 0;
  int          link_losses = 0;

  initial for (int k = 0; k < 4; k++) for (int i = 0; i < 257; i++) schema[k][i] = '0;

  // ---------------------------------------------------------------- planted faults
  // Each one breaks a rule that a testbench check must catch.
  logic bad_type_fault, bad_crc_fault, no_lost_fault, accept_schema_fault, x_irq_fault;
  int   relock_delay_us = 0;
  int   records_pushed = 0;
  int   frames_sent = 0;
  int   segments_pushed = 0;
  logic x_irq = 1'b0;
  logic relock_blind = 1'b0;

  initial begin
    bad_type_fault = $test$plusargs("loop_bad_type");
    bad_crc_fault = $test$plusargs("loop_bad_crc");
    no_lost_fault = $test$plusargs("loop_no_file_lost");
    accept_schema_fault = $test$plusargs("loop_accept_schema");
    x_irq_fault = $test$plusargs("loop_x_irq");
    void'($value$plusargs("loop_relock_delay_us=%d", relock_delay_us));
    if (x_irq_fault) begin
      #(60_000_000);
      x_irq = 1'b1;
    end
  end

  function automatic logic slot_busy(int k);
    if (file_open && open_slot == 2'(k)) return 1'b1;
    if (chunk_active && chunk_header[33:32] == 2'(k)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic push_record(logic [63:0] w);
    records_pushed++;
    stream.push_back(w);
  endtask

  task automatic abort_chunk(logic [63:0] header, logic [7:0] reason);
    push_record({REC_ABORT, reason, header[49:34], header[15:0], 16'd0});
    last_abort = {header[49:34], reason, 8'(aborted_count + 1)};
    aborted_count++;
    error_bits[0] = 1'b1;
  endtask

  // ==========================================================================
  // Inbound link
  // ==========================================================================

  logic        in_frame = 1'b0;
  logic [63:0] frame_header;
  logic [63:0] frame_payload [FRAME_WORDS];
  int          frame_fill = 0;
  int          frame_count = 0;
  logic        frame_taken = 1'b0;          // the frame belongs to the open chunk

  int          chunk_got = 0;
  int          chunk_index = 0;             // next frame the open chunk expects

  function automatic int chunk_words_of(logic [63:0] h);
    return (int'(h[29:16]) + 8) / 8;
  endfunction

  function automatic int last_index(logic [63:0] h);
    return (chunk_words_of(h) - 1) / FRAME_WORDS;
  endfunction

  always @(rx_toggle) if (reset_n && !relock_blind) inbound_word(rx_word);

  // link watch: no forwarded clock edge for 200 ns
  always begin
    #(100_000);
    if (rx_aligned && $time - rx_last_edge > 200_000) begin
      $display("TB loopback: receive clock lost (t=%0.3f us)", $realtime / 1.0e6);
      lose_alignment(REASON_LINK);
    end
  end

  task automatic lose_alignment(logic [7:0] reason);
    if (chunk_active) abort_chunk(chunk_header, reason);
    chunk_active = 1'b0;
    in_frame = 1'b0;
    rx_aligned = 1'b0;
    rx_search = 1'b1;
    peer_seen = 1'b0;
    train_good = 0;
    train_index = 0;
    if (reason == REASON_LINK) begin
      error_bits[2] = 1'b1;
      link_losses++;
    end
    if (reason == REASON_LINK && relock_delay_us > 0) begin
      relock_blind = 1'b1;
      fork
        begin
          #(longint'(relock_delay_us) * 1_000_000);
          relock_blind = 1'b0;
        end
      join_none
    end
  endtask

  task automatic inbound_word(logic [63:0] w);
    logic [31:0] crc;
    if (!rx_aligned) begin
      if (w == train_word(train_index) || w == locked_word(train_index)) begin
        train_good++;
        train_index = (train_index + 1) % 4;
        if (train_good >= 64) begin
          rx_aligned = 1'b1;
          rx_search = 1'b0;
          bad_words = 0;
        end
      end else begin
        train_good = (w == train_word(0) || w == locked_word(0)) ? 1 : 0;
        train_index = train_good;
      end
      return;
    end

    if (in_frame) begin
      // a cut frame: the first frame of the same chunk starts again
      if (w[63:56] == MARK_SOF && w[55:50] == 6'd0 && w[49:0] == frame_header[49:0]) begin
        inbound_header(w);
        return;
      end
      if (frame_fill < frame_count) begin
        frame_payload[frame_fill] = w;
        frame_fill++;
        return;
      end
      in_frame = 1'b0;
      crc = crc_word(CRC_INIT, frame_header);
      for (int i = 0; i < frame_count; i++) crc = crc_word(crc, frame_payload[i]);
      if (w[31:24] != MARK_EOF || w[63:32] != crc_final(crc)) begin
        crc_count++;
        if (frame_taken) begin
          abort_chunk(chunk_header, w[31:24] != MARK_EOF ? 8'd8 : REASON_CRC);
          chunk_active = 1'b0;
        end
        return;
      end
      take_ack(w);
      if (frame_taken) inbound_frame();
      return;
    end

    if (w[63:56] == MARK_SOF && w[55:50] <= 6'd42) begin
      bad_words = 0;
      peer_seen = 1'b1;
      inbound_header(w);
    end else if (w[63:32] == 32'hBC00_0000) begin
      bad_words = 0;
      peer_seen = 1'b1;
      take_ack(w);
    end else if (w == locked_word(0) || w == locked_word(1)) begin
      bad_words = 0;
      peer_seen = 1'b1;
    end else if (w == train_word(0) || w == train_word(1)) begin
      bad_words = 0;
      peer_seen = 1'b0;
    end else if (w == train_word(2) || w == train_word(3)) begin
      bad_words = 0;
    end else begin
      bad_words++;
      if (bad_words >= 4) lose_alignment(REASON_LINK);
    end
  endtask

  task automatic take_ack(logic [63:0] w);
    logic [15:0] acked;
    bridge_locked = w[7];
    if (w[6] != bridge_resend) begin
      bridge_resend = w[6];
      resend_seen = 1'b1;
    end
    acked = w[23:8];
    if (seq_diff(acked, stream_base) >= 0 && seq_diff(acked, stream_base) <= stream.size()) begin
      while (stream_base != acked) begin
        void'(stream.pop_front());
        stream_base++;
      end
      bridge_ack = acked;
    end else begin
      error_bits[5] = 1'b1;
    end
  endtask

  // Frame lengths follow from the chunk length and the frame index. A
  // header past the chunk's last frame has no length, so its frame is
  // skipped as a full one.
  task automatic inbound_header(logic [63:0] h);
    int          index;
    logic [7:0]  reason;
    index = int'(h[55:50]);
    in_frame = 1'b1;
    frame_header = h;
    frame_fill = 0;
    frame_count = chunk_words_of(h) - FRAME_WORDS * index;
    if (frame_count <= 0 || frame_count > FRAME_WORDS) frame_count = FRAME_WORDS;
    frame_taken = 1'b0;

    // open chunk: next frame, or aborted
    if (chunk_active) begin
      if (index == chunk_index && index != 0 && h[49:0] == chunk_header[49:0]) begin
        frame_taken = 1'b1;
        return;
      end
      abort_chunk(chunk_header, index > last_index(chunk_header) && h[49:0] == chunk_header[49:0] ? 8'd9 : 8'd8);
      chunk_active = 1'b0;
    end

    // only a first frame opens a chunk, other frames are dropped unreported
    if (index != 0) return;
    reason = 8'd0;
    if (seq_diff(h[49:34], expected) < 0) reason = REASON_DUP;
    else if (seq_diff(h[49:34], expected) > 0) reason = REASON_GAP;
    else if (seq_diff(h[49:34], limit) >= 0) reason = REASON_LIMIT;
    else if (h[31] && !slot_enable[h[33:32]]) reason = REASON_SLOT_OFF;
    else if (!h[31] && (!file_open || open_file != h[15:0])) reason = REASON_NOT_OPEN;
    else if (!h[31] && open_slot != h[33:32]) reason = REASON_SLOT;
    if (reason != 8'd0) begin
      abort_chunk(h, reason);
      return;
    end
    chunk_active = 1'b1;
    chunk_header = h;
    chunk_got = 0;
    chunk_index = 0;
    frame_taken = 1'b1;
  endtask

  task automatic inbound_frame();
    chunk_got += frame_count;
    chunk_index++;
    if (chunk_got == chunk_words_of(chunk_header)) commit_chunk();
  endtask

  task automatic commit_chunk();
    int chunk;
    chunk_active = 1'b0;
    if (chunk_header[31]) begin
      file_open = 1'b1;
      open_file = chunk_header[15:0];
      open_slot = chunk_header[33:32];
      open_ordinal = 0;
      flight_files.push_back(open_file);
    end else begin
      open_ordinal++;
    end
    if (chunk_header[30]) file_open = 1'b0;
    chunk = file_base_chunk[chunk_header[15:0]] + open_ordinal;
    pending_chunk.push_back(chunk);
    pending_seq.push_back(chunk_header[49:34]);
    pending_ready.push_back($time + 64'd20_000_000);
    expected++;
    committed_count++;
  endtask

  // ==========================================================================
  // Core: release replayed records after a fixed delay, throttle by L
  // ==========================================================================

  logic [31:0] core_hold = '0;

  always @(posedge bit_edge) begin
    logic [63:0] w;
    int chunk, length, index;
    if (core_hold == 0 && pending_chunk.size() > 0 && pending_ready[0] <= $time && stream.size() < 3000) begin
      chunk = pending_chunk.pop_front();
      segments_pushed++;
      index = segment_start[chunk];
      while (index < segment_end[chunk]) begin
        w = expect_mem[index];
        length = (w[63:56] == REC_ROW) ? int'(w[47:32]) : 1;
        if (bad_type_fault && segments_pushed == 3 && index == segment_start[chunk]) w[63:56] = 8'h7F;
        if (w[63:56] == REC_CHUNK_DONE) w[47:32] = pending_seq[0];
        if (w[63:56] == REC_ROW) rows_count++;
        if (w[63:56] == REC_FILE_END) begin
          files_ended++;
          void'(flight_files.pop_front());
        end
        if (w[63:56] == REC_FILE_LOST) void'(flight_files.pop_front());
        push_record(w);
        for (int i = 1; i < length; i++) push_record(expect_mem[index + i]);
        index += length;
      end
      void'(pending_seq.pop_front());
      void'(pending_ready.pop_front());
    end
    if (core_hold > 0) core_hold--;
    if (stream.size() < 3000 && pending_chunk.size() < 6 && seq_diff(expected + 16'd4, limit) > 0)
      limit = expected + 16'd4;
  end

  task automatic core_reset();
    $display("TB loopback: core reset, %0d chunks pending, %0d files in flight (t=%0.3f us)",
             pending_chunk.size(), flight_files.size(), $realtime / 1.0e6);
    core_hold = 32'd1000;
    if (chunk_active) abort_chunk(chunk_header, REASON_CORE);
    chunk_active = 1'b0;
    pending_chunk.delete();
    pending_seq.delete();
    pending_ready.delete();
    file_open = 1'b0;
    fork
      begin
        #(5_000_000);
        while (flight_files.size() > 0 && !no_lost_fault) begin
          push_record({REC_FILE_LOST, REASON_CORE, 16'd0, flight_files.pop_front(), 16'd0});
          files_lost++;
          error_bits[1] = 1'b1;
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Outbound link
  // ==========================================================================

  logic [63:0] out_words [$];
  int          tx_train_hold = 0;
  logic        tx_trailer [$];

  function automatic logic [63:0] status_word(logic [7:0] marker, int count, logic [15:0] offset);
    return {marker, 6'(count), core_ready, rx_aligned, offset, expected, limit};
  endfunction

  always @(tx_taken) begin
    logic [63:0] w, h;
    logic [31:0] crc;
    int available, count;
    if (!reset_n) begin
      tx_next = train_word(0);
    end else begin
      if (resend_seen && out_words.size() == 0) begin
        resend_seen = 1'b0;
        send_offset = stream_base;
      end
      if (out_words.size() == 0) begin
        available = seq_diff(stream_base + 16'(stream.size()), send_offset);
        if (tx_train_hold > 0 || !rx_aligned) begin
          for (int i = 0; i < 4; i++) out_words.push_back(train_word(i));
          if (tx_train_hold > 0) tx_train_hold--;
        end else if (!peer_seen) begin
          for (int i = 0; i < 4; i++) out_words.push_back(locked_word(i));
        end else if (available > 0) begin
          count = (available > FRAME_WORDS) ? FRAME_WORDS : available;
          h = status_word(MARK_SOF, count - 1, send_offset);
          crc = crc_word(CRC_INIT, h);
          out_words.push_back(h);
          for (int i = 0; i < count; i++) begin
            w = stream[seq_diff(send_offset, stream_base) + i];
            crc = crc_word(crc, w);
            out_words.push_back(w);
          end
          frames_sent++;
          if (bad_crc_fault && frames_sent == 3) crc = ~crc;
          out_words.push_back({crc_final(crc), MARK_EOF, 24'd0});
          send_offset = send_offset + 16'(count);
        end else begin
          out_words.push_back(status_word(MARK_IDLE, 0, send_offset));
        end
      end
      tx_next = out_words.pop_front();
    end
  end

  // ==========================================================================
  // QSPI slave and registers
  // ==========================================================================

  logic [3:0] io_out = '0;
  logic       io_oe = 1'b0;
  assign qspi_io = io_oe ? io_out : 4'bz;
  assign irq_n = x_irq ? 1'bx : ((error_bits & irq_enable) != 0) ? 1'b0 : 1'bz;
  assign status_led = {error_bits != 0, bridge_locked, rx_aligned, rx_aligned};

  logic [31:0] read_value;

  always @(negedge qspi_cs_n) if (reset_n) qspi_transfer();
  always @(posedge qspi_cs_n) io_oe = 1'b0;

  // Every wait also ends on chip select rising, which cuts the transfer.
  task automatic qspi_transfer();
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < 14; i++) begin
      @(posedge qspi_sck or posedge qspi_cs_n);
      if (qspi_cs_n) return;
      if (i < 2) command = {command[3:0], qspi_io};
      else if (i < 6) address = {address[11:0], qspi_io};
      else if (command == 8'h02) data = {data[27:0], qspi_io};
      if (i == 9 && command == 8'h0B) begin
        read_value = register_read(address);
        for (int n = 0; n < 8; n++) begin
          @(negedge qspi_sck or posedge qspi_cs_n);
          if (qspi_cs_n) return;
          #(60_000);
          io_oe = 1'b1;
          io_out = read_value[31 - 4*n -: 4];
        end
        return;
      end
      if (command != 8'h02 && command != 8'h0B && i >= 1) return;
    end
    #(40_000);
    if (!qspi_cs_n) register_write(address, data);
  endtask

  function automatic logic [31:0] register_read(logic [15:0] address);
    logic [31:0] busy;
    busy = '0;
    for (int k = 0; k < 4; k++) busy[8 + k] = slot_busy(k);
    case (address)
      REG_ID:          return ID_VALUE;
      REG_VERSION:     return 32'h0001_0001;
      REG_STATUS:      return {24'd0, stream.size() == 0, file_open, core_ready, peer_seen, rx_aligned, 3'b111};
      REG_ERROR:       return error_bits;
      REG_IRQ_ENABLE:  return irq_enable;
      REG_SLOT_ENABLE: return busy | {28'd0, slot_enable};
      REG_LAST_ABORT:  return last_abort;
      REG_LINK_STATE:  return {expected, limit};
      16'h0010:        return committed_count;
      16'h0011:        return aborted_count;
      16'h0012:        return rows_count;
      16'h0013:        return files_ended;
      16'h0014:        return files_lost;
      16'h0015:        return crc_count;
      16'h0016:        return link_losses;
      default: begin
        for (int k = 0; k < 4; k++) begin
          if (address == 16'h0100 + 16'(k) * 16'h0200) return schema[k][0];
          if (address >= 16'h0200 + 16'(k) * 16'h0200 && address < 16'h0300 + 16'(k) * 16'h0200)
            return schema[k][1 + int'(address - 16'h0200 - 16'(k) * 16'h0200)];
        end
        return '0;
      end
    endcase
  endfunction

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    int k, index;
    case (address)
      REG_CONTROL: begin
        if (data[0]) lose_alignment(REASON_RX_RESET);
        if (data[1]) begin
          out_words.delete();
          tx_train_hold = 64;
          resend_seen = 1'b1;
        end
        if (data[2]) core_reset();
        if (data[3]) begin
          error_bits = '0;
          irq_enable = '0;
        end
      end
      REG_ERROR:       error_bits = error_bits & ~data;
      REG_IRQ_ENABLE:  irq_enable = data;
      REG_SLOT_ENABLE: slot_enable = data[3:0];
      default: begin
        k = -1;
        for (int s = 0; s < 4; s++) begin
          if (address == 16'h0100 + 16'(s) * 16'h0200) begin
            k = s;
            index = 0;
          end
          if (address >= 16'h0200 + 16'(s) * 16'h0200 && address < 16'h0300 + 16'(s) * 16'h0200) begin
            k = s;
            index = 1 + int'(address - 16'h0200 - 16'(s) * 16'h0200);
          end
        end
        if (k >= 0) begin
          if ((slot_enable[k] || slot_busy(k)) && !accept_schema_fault) error_bits[3] = 1'b1;
          else schema[k][index] = data;
        end
      end
    endcase
  endtask

endmodule
