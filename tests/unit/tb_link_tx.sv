// ============================================================================
// tb_link_tx.sv : transmit FIFO and framer against a bridge model
// ============================================================================

module tb_link_tx;
  import csv_pkg::*;

  localparam int MAX_REPORTS  = 10;
  localparam int TOGGLE_DELAY = 6;         // tx cycles from a bridge decision to resend_toggle
  localparam int FLOOR_DELAY  = 64;        // tx cycles for R to reach the read side
  localparam int TOLERANCE    = 16;        // tx cycles for a link state input to show
  localparam int RETOGGLE     = 3000;      // tx cycles before a lost resend request is repeated
  localparam int OUTPUT_DEPTH = 3;         // words between the FIFO read and the output register
  localparam int COUNT_RESET  = 5;         // tx cycles of the counter reset
  localparam int RESET_DELAY  = 4;         // tx cycles after the reset with the word still at zero
  localparam int HOLD_CYCLES  = 24;        // least resend hold, derived at 75 MHz
  localparam int HOLD_EDGES   = 3;         // toggle register, hold load, rewind register
  localparam longint LIMIT_CYCLES = 600000;

  localparam logic [63:0] TRAIN_WORDS  [4] = '{64'h5555_5555_5555_5555, 64'h3333_3333_3333_3333,
                                               64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000};
  localparam logic [63:0] LOCKED_WORDS [4] = '{64'hAAAA_AAAA_AAAA_AAAA, 64'hCCCC_CCCC_CCCC_CCCC,
                                               64'h0000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF};

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #6.667 wr_clk = ~wr_clk;   // 75 MHz, the slower core clock
  always #4 rd_clk = ~rd_clk;
  always #3.95 rx_clk = ~rx_clk;

  // ---------------------------------------------------------------- devices
  logic         wr_por_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         count_rst_n = 1'b0;
  logic         wr_freeze = 1'b0;
  logic         wr_en = 1'b0;
  logic [127:0] wr_data = '0;
  logic         wr_two = 1'b0;
  logic         wr_commit = 1'b0;
  logic [11:0]  wr_space;
  logic         ack_update;
  logic [15:0]  ack_offset;
  logic         bad_ack;
  logic         empty;

  logic         rx_aligned = 1'b0;
  logic         peer_aligned = 1'b0;
  logic         core_ready = 1'b0;
  logic [15:0]  expected = 16'h0000;
  logic [15:0]  limit = 16'h0000;
  logic         resend_toggle;
  logic [63:0]  word;
  logic [31:0]  resends, words_sent;

  logic         fifo_rewind, fifo_valid, fifo_read;
  logic [63:0]  fifo_data;
  logic [15:0]  fifo_offset;
  logic [11:0]  fifo_count;

  // The top level releases the read side through its own branch of the tx
  // reset tree, in the same cycle as the transmitter.
  logic fifo_rst_n;

  reset_branch u_reset_branch (.clk(rd_clk), .arst_n(tx_rst_n), .rst_n(fifo_rst_n));

  tx_fifo u_fifo (
    .wr_clk     (wr_clk),
    .wr_por_n   (wr_por_n),
    .wr_freeze  (wr_freeze),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_two     (wr_two),
    .wr_commit  (wr_commit),
    .wr_space   (wr_space),
    .ack_update (ack_update),
    .ack_offset (ack_offset),
    .bad_ack    (bad_ack),
    .rd_clk     (rd_clk),
    .rd_rst_n   (fifo_rst_n),
    .rd_rewind  (fifo_rewind),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_data),
    .rd_offset  (fifo_offset),
    .rd_count   (fifo_count),
    .rd_en      (fifo_read),
    .empty      (empty)
  );

  link_tx u_link (
    .clk           (rd_clk),
    .rst_n         (tx_rst_n),
    .count_rst_n   (count_rst_n),
    .rx_aligned    (rx_aligned),
    .peer_aligned  (peer_aligned),
    .core_ready    (core_ready),
    .expected      (expected),
    .limit         (limit),
    .resend_toggle (resend_toggle),
    .fifo_rewind   (fifo_rewind),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_offset   (fifo_offset),
    .fifo_count    (fifo_count),
    .fifo_read     (fifo_read),
    .word          (word),
    .resends       (resends),
    .words_sent    (words_sent)
  );

  // ---------------------------------------------------------------- inbound acknowledgements
  // R and the resend toggle are driven straight into both clocks, or, while
  // linked is set, taken from one rx_clk register through the crossings of
  // the top level, so that a toggle and its R leave the receiver together.
  logic         linked = 1'b0;
  logic         drive_update = 1'b0;
  logic [15:0]  drive_offset = '0;
  logic         drive_toggle = 1'b0;
  logic [15:0]  rx_offset = '0;
  logic [16:0]  ack_rx = '0;
  logic         link_update, link_toggle, link_unused;
  logic [15:0]  link_offset;

  always @(posedge rx_clk) ack_rx <= {rx_offset, drive_toggle};

  cdc_value #(.WIDTH(17)) u_ack_core (
    .src_clk    (rx_clk),
    .src_rst_n  (wr_por_n),
    .src_value  (ack_rx),
    .src_busy   (),
    .dst_clk    (wr_clk),
    .dst_rst_n  (wr_por_n),
    .dst_value  ({link_offset, link_unused}),
    .dst_update (link_update)
  );

  // the toggle's Gray count crossing of the top level
  logic       resend_last;
  logic [1:0] toggle_count_rx, toggle_count_tx, toggle_count_seen;

  always @(posedge rx_clk) resend_last <= ack_rx[0];

  always @(posedge rx_clk or negedge wr_por_n)
    if (!wr_por_n)                  toggle_count_rx <= '0;
    else if (ack_rx[0] != resend_last) toggle_count_rx <= {toggle_count_rx[0], !toggle_count_rx[1]};

  cdc_sync #(.WIDTH(2)) u_toggle_tx (.clk(rd_clk), .rst_n(wr_por_n), .d(toggle_count_rx), .q(toggle_count_tx));

  always @(posedge rd_clk or negedge wr_por_n)
    if (!wr_por_n) begin
      toggle_count_seen <= '0;
      link_toggle       <= 1'b0;
    end else begin
      toggle_count_seen <= toggle_count_tx;
      if (toggle_count_tx != toggle_count_seen) link_toggle <= !link_toggle;
    end

  assign ack_update    = linked ? link_update : drive_update;
  assign ack_offset    = linked ? link_offset : drive_offset;
  assign resend_toggle = linked ? link_toggle : drive_toggle;

  // ---------------------------------------------------------------- reporting
  int checks = 0;
  int errors = 0;
  int frame_log;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("FAIL %s", text);
  endtask

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] data);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[bit_index]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  // ---------------------------------------------------------------- shared state
  logic [63:0] stream [$];          // committed words by unwrapped offset
  logic [63:0] reference [$];       // the expected return stream
  longint written = 0;              // writer pointer, uncommitted words included
  longint committed = 0;
  longint device_r = 0;             // last R the FIFO accepted
  longint bridge_r = 0;
  bit     ack_hold = 1'b0;
  bit     withhold = 1'b0;
  bit     accept_all = 1'b0;       // no frame taken as bad
  bit     writer_done = 1'b0;
  bit     writer_hold = 1'b0;
  bit     force_toggle = 1'b0;
  longint exact_offset = -1;        // next frame after a settled rewind starts here
  bit     exact_after_rewind = 1'b0;
  int     exact_checked = 0;

  longint tx_cycle = 0;
  longint last_rx_low = 0, last_peer_low = 0, last_reset = 0, last_state_change = 0;
  longint rx_fall = 0, peer_fall = 0;       // last cycle the input was still high
  logic [15:0] old_expected, old_limit;
  logic        old_ready;

  longint floor_history [FLOOR_DELAY];
  longint r_floor;

  // ---------------------------------------------------------------- bridge
  bit          in_frame = 1'b0;
  int          frame_length;
  longint      frame_offset;
  logic [63:0] frame_words [$];
  logic [31:0] frame_crc;
  longint      frame_cycle;
  longint      last_header_cycle = 0;
  int          train_phase = 0;
  bit          train_locked;
  bit          resend_outstanding = 1'b0;
  longint      toggle_cycle = 0;
  int          toggles_since_count = 0;   // counted from the last counter reset
  longint      payload_since_count = 0;
  int          resets_since_count = 0;
  logic        last_tx_rst_n = 1'b0;
  longint      toggle_due [$];
  int          accepted_frames = 0, cut_frames = 0, resent_frames = 0, training_words = 0;
  longint      rewind_cycle = -100;
  logic        toggle_last = 1'b0;
  longint      toggle_arrival = -1;
  int          toggle_training = 0;
  int          hold_checked = 0;
  longint      hold_least = -1;
  logic [31:0] pattern = 32'h0BAD_F00D;

  function automatic longint unwrap(input logic [15:0] offset);
    return bridge_r + longint'($signed(16'(offset - 16'(bridge_r))));
  endfunction

  task automatic request_resend();
    toggle_due.push_back(tx_cycle + TOGGLE_DELAY);
    resend_outstanding = 1'b1;
    toggle_cycle = tx_cycle;
  endtask

  task automatic check_status(input logic [63:0] value, input string what);
    bit fresh;
    fresh = tx_cycle - last_state_change > TOLERANCE;
    checks++;
    if (value[49] != core_ready && (fresh || value[49] != old_ready))
      fail($sformatf("%s ready %0d, input %0d", what, value[49], core_ready));
    if (value[48] != rx_aligned && tx_cycle - last_rx_low > TOLERANCE)
      fail($sformatf("%s trained %0d, receiver aligned %0d", what, value[48], rx_aligned));
    if (value[31:16] != expected && (fresh || value[31:16] != old_expected))
      fail($sformatf("%s E %04h, input %04h", what, value[31:16], expected));
    if (value[15:0] != limit && (fresh || value[15:0] != old_limit))
      fail($sformatf("%s L %04h, input %04h", what, value[15:0], limit));
  endtask

  // A frame in progress may finish after an input falls.
  task automatic check_running(input string what);
    checks++;
    if (!rx_aligned && tx_cycle - rx_fall > 2 * FRAME_WORDS + TOLERANCE)
      fail($sformatf("%s sent while the receiver is not aligned", what));
    if (!peer_aligned && tx_cycle - peer_fall > 2 * FRAME_WORDS + TOLERANCE)
      fail($sformatf("%s sent while the far side is not aligned", what));
  endtask

  task automatic check_payload(input longint offset, input string what);
    for (int i = 0; i < frame_words.size(); i++) begin
      checks++;
      if (offset + i < 0 || offset + i >= stream.size() || offset + i >= reference.size())
        fail($sformatf("%s: word at offset %0d was never committed", what, offset + i));
      else if (frame_words[i] != reference[offset + i]) begin
        fail($sformatf("%s: word at offset %0d is %016h, want %016h", what, offset + i,
                       frame_words[i], reference[offset + i]));
        break;
      end
    end
  endtask

  task automatic log_frame(input string kind, input logic [63:0] header, input logic [63:0] trailer);
    $fwrite(frame_log, "%s %0h %0h %016h", kind, frame_offset, frame_words.size(), header);
    foreach (frame_words[i]) $fwrite(frame_log, " %016h", frame_words[i]);
    $fwrite(frame_log, " %016h\n", trailer);
  endtask

  logic [63:0] frame_header;
  int          opening_losses = 0;

  task automatic end_frame(input logic [63:0] trailer, input bit cut);
    in_frame = 1'b0;
    if (cut) begin
      cut_frames++;
      log_frame("X", frame_header, trailer);
      return;
    end
    checks++;
    if (trailer[31:0] != 32'hFD00_0000 || trailer[63:32] != ~frame_crc) begin
      fail($sformatf("frame at offset %0d with %0d words: trailer %016h, want CRC %08h",
                     frame_offset, frame_words.size(), trailer, ~frame_crc));
      if (!resend_outstanding) request_resend();
      log_frame("B", frame_header, trailer);
      return;
    end

    // words below R may already be replaced, so a stale resend is only CRC checked
    if (frame_offset >= bridge_r) begin
      check_payload(frame_offset, $sformatf("frame at offset %0d", frame_offset));
      log_frame("F", frame_header, trailer);
    end else begin
      log_frame("D", frame_header, trailer);
    end

    pattern = pattern * 32'd1103515245 + 32'd12345;
    if (withhold || (!accept_all && pattern[23:19] == 5'd0)) begin
      // taken as a bad CRC on the wire
      if (!resend_outstanding) request_resend();
    end else if (frame_offset == bridge_r) begin
      bridge_r += frame_words.size();
      resend_outstanding = 1'b0;
      accepted_frames++;
    end else if (frame_offset < bridge_r) begin
      resent_frames++;
    end else if (!resend_outstanding) begin
      request_resend();
    end
  endtask

  always @(posedge rd_clk) begin
    tx_cycle++;
    if (rx_aligned) rx_fall = tx_cycle;
    if (peer_aligned) peer_fall = tx_cycle;
    if (!rx_aligned) last_rx_low = tx_cycle;
    if (!peer_aligned) last_peer_low = tx_cycle;
    r_floor = floor_history[tx_cycle % FLOOR_DELAY];
    floor_history[tx_cycle % FLOOR_DELAY] = device_r;
    if (fifo_rewind) rewind_cycle = tx_cycle;

    // The race between a toggle and its R is rarely at its worst here, so
    // every rewind for a resend must also come at least the derived hold
    // after the last toggle reached the transmitter. A rewind after
    // training follows no hold and is not timed.
    if (tx_rst_n && resend_toggle !== toggle_last) begin
      toggle_arrival  = tx_cycle;
      toggle_training = training_words;
    end
    toggle_last = resend_toggle;
    if (fifo_rewind && toggle_arrival >= 0) begin
      if (training_words == toggle_training) begin
        checks++;
        hold_checked++;
        if (hold_least < 0 || tx_cycle - toggle_arrival < hold_least) hold_least = tx_cycle - toggle_arrival;
        if (tx_cycle - toggle_arrival < HOLD_CYCLES + HOLD_EDGES)
          fail($sformatf("rewind %0d tx cycles after the resend toggle, a hold of %0d needs %0d",
                         tx_cycle - toggle_arrival, HOLD_CYCLES, HOLD_CYCLES + HOLD_EDGES));
      end
      toggle_arrival = -1;
    end

    // resend requests reach the device after a delay
    if (toggle_due.size() != 0 && toggle_due[0] <= tx_cycle) begin
      void'(toggle_due.pop_front());
      drive_toggle <= ~drive_toggle;
      toggles_since_count++;
    end
    if (force_toggle) begin
      force_toggle = 1'b0;
      request_resend();
    end
    if (resend_outstanding && tx_cycle - toggle_cycle > RETOGGLE) request_resend();

    if (!tx_rst_n && last_tx_rst_n) resets_since_count++;
    last_tx_rst_n = tx_rst_n;
    if (!tx_rst_n) begin
      last_reset = tx_cycle;
      in_frame = 1'b0;
      train_phase = 0;
    end else if (tx_cycle - last_reset <= RESET_DELAY || (tx_cycle - last_reset == RESET_DELAY + 1 && word == '0)) begin
      // the output register still holds its reset value, and the stage
      // register's zero follows while the first sequence is chosen
    end else if (in_frame) begin
      // ------------------------------------------------ inside a frame
      if (frame_words.size() == frame_length) begin
        end_frame(word, 1'b0);
      end else if (rewind_cycle >= frame_cycle - 2 && frame_words.size() != 0 && word[31:0] == 32'hFD00_0000 &&
                   word[63:32] == ~frame_crc) begin
        end_frame(word, 1'b1);
      end else begin
        frame_words.push_back(word);
        frame_crc = crc_word(frame_crc, word);
        payload_since_count++;
      end
    end else begin
      // ------------------------------------------------ outside a frame
      int phase;
      bit locked;
      phase = -1;
      for (int i = 0; i < 4; i++) begin
        if (word == TRAIN_WORDS[i] && phase < 0) begin
          phase = i;
          locked = 1'b0;
        end
        if (word == LOCKED_WORDS[i] && phase < 0) begin
          phase = i;
          locked = 1'b1;
        end
      end
      // the all-zero and all-one words occur in both sequences
      if (phase >= 0 && train_phase != 0 && (word == '0 || word == '1)) begin
        phase = train_phase;
        locked = train_locked;
      end

      if (phase >= 0) begin
        checks++;
        training_words++;
        if (phase != train_phase || (train_phase != 0 && locked != train_locked))
          fail($sformatf("training word %016h out of sequence at phase %0d", word, train_phase));
        if (phase == 0) begin
          train_locked = locked;
          // The first sequence after a reset is TRAIN_LOCKED whenever the
          // receiver is aligned, also when the far side is.
          if (!locked && tx_cycle - last_rx_low > TOLERANCE)
            fail("TRAIN sent while the receiver is aligned");
          if (locked && ((tx_cycle - last_peer_low > TOLERANCE && tx_cycle - last_reset > TOLERANCE)
                         || tx_cycle - last_rx_low < 2))
            fail("TRAIN_LOCKED sent while the far side is aligned or the receiver is not");
        end
        train_phase = (phase + 1) % 4;
      end else if (train_phase != 0) begin
        fail($sformatf("training sequence cut at phase %0d by %016h", train_phase, word));
        train_phase = 0;
      end else if (word[63:56] == MARK_IDLE) begin
        check_status(word, "idle");
        checks++;
        if (word[55:50] != 0) fail($sformatf("idle word %016h with a count", word));
        check_running("idle word");
      end else if (word[63:56] == MARK_SOF) begin
        check_status(word, "header");
        check_running("frame");
        frame_header    = word;
        frame_length    = int'(word[55:50]) + 1;
        frame_offset    = unwrap(word[47:32]);
        frame_words     = {};
        frame_crc       = crc_word(32'hFFFF_FFFF, word);
        frame_cycle     = tx_cycle;
        in_frame        = 1'b1;
        checks++;
        if (frame_length > FRAME_WORDS)
          fail($sformatf("frame of %0d words", frame_length));
        if (frame_offset + frame_length > committed)
          fail($sformatf("frame at offset %0d with %0d words passes the commit point %0d",
                         frame_offset, frame_length, committed));
        // only the first frame after a rewind starts at the read side's R
        if (rewind_cycle > last_header_cycle) begin
          checks++;
          if (frame_offset < r_floor)
            fail($sformatf("first frame after a rewind at offset %0d, below R %0d", frame_offset, r_floor));
        end
        last_header_cycle = tx_cycle;
        if (exact_offset >= 0 &&
            (!exact_after_rewind || (rewind_cycle >= toggle_cycle && tx_cycle - rewind_cycle >= 3))) begin
          checks++;
          exact_checked++;
          if (frame_offset != exact_offset)
            fail($sformatf("first frame after a rewind at offset %0d, want R %0d", frame_offset,
                           exact_offset));
          exact_offset = -1;
        end
      end else begin
        fail($sformatf("word %016h outside a frame", word));
      end
    end
  end

  // ---------------------------------------------------------------- writer
  int records;

  task automatic write_records(input string path);
    string line, kind;
    int length, abandoned, pause;
    logic [63:0] words [$];
    logic [63:0] value;
    records = $fopen(path, "r");
    if (records == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, records) != 0) begin
      if ($sscanf(line, "%s %h %h %h", kind, length, abandoned, pause) != 4 || kind != "R") begin
        $display("FAIL unparsed record line: %s", line);
        $finish;
      end
      words = {};
      while (writer_hold) @(negedge wr_clk);
      for (int i = 0; i < length; i++) begin
        if ($fgets(line, records) == 0 || $sscanf(line, "%h", value) != 1) begin
          $display("FAIL record file ends inside a record");
          $finish;
        end
        words.push_back(value);
      end

      // whole records only: wait for room
      do @(negedge wr_clk); while (wr_space < 12'(length));
      for (int i = 0; i < length; ) begin
        bit two;
        pattern = pattern * 32'd1103515245 + 32'd12345;
        two = (length - i >= 2) && pattern[17];
        if (pause != 0 && i == length / 2 && i != 0) begin
          wr_en = 1'b0;
          wr_commit = 1'b0;
          repeat (pause) @(negedge wr_clk);
        end
        wr_en     = 1'b1;
        wr_two    = two;
        wr_data   = {two ? words[i + 1] : 64'h0, words[i]};
        wr_commit = !abandoned && (i + (two ? 2 : 1) == length);
        @(negedge wr_clk);
        written += two ? 2 : 1;
        i += two ? 2 : 1;
        if (wr_commit) begin
          foreach (words[j]) stream.push_back(words[j]);
          committed = written;
        end
        if (pattern[29:27] == 3'd0) begin
          wr_en = 1'b0;
          wr_commit = 1'b0;
          repeat (int'(pattern[26:25]) + 1) @(negedge wr_clk);
        end
      end
      wr_en = 1'b0;
      wr_commit = 1'b0;
      if (abandoned) begin
        wr_freeze = 1'b1;
        @(negedge wr_clk);
        written = committed;
        repeat (2) @(negedge wr_clk);
        wr_freeze = 1'b0;
      end
      pattern = pattern * 32'd1103515245 + 32'd12345;
      if (pattern[31:29] == 3'd0) repeat (int'(pattern[28:24])) @(negedge wr_clk);
    end
    $fclose(records);
    writer_done = 1'b1;
  endtask

  // ---------------------------------------------------------------- acknowledgements
  bit bad_expected = 1'b0;
  logic [15:0] last_ack_offset;
  int bad_sent = 0;
  int min_space = TXF_WORDS;

  always @(posedge wr_clk) begin
    if (wr_por_n) begin
      checks++;
      if (bad_ack != bad_expected) fail($sformatf("bad_ack is %0d, want %0d for R %04h", bad_ack, bad_expected, last_ack_offset));
      last_ack_offset = ack_offset;
      bad_expected = 1'b0;
      if (ack_update && 16'(ack_offset - 16'(device_r)) > 16'(committed - device_r))
        bad_expected = 1'b1;
      else if (ack_update)
        device_r = device_r + longint'(16'(ack_offset - 16'(device_r)));

      // space never counts a word above R as free
      if (longint'(wr_space) > TXF_WORDS - (written - device_r))
        fail($sformatf("wr_space %0d with %0d words written above R", wr_space, written - device_r));
      if (int'(wr_space) < min_space) min_space = int'(wr_space);
    end
  end

  initial begin : acknowledge
    logic [31:0] draw = 32'hACED_0001;
    wait (wr_por_n);
    forever begin
      draw = draw * 32'd1103515245 + 32'd12345;
      repeat (8 + int'(draw[20:16])) @(negedge wr_clk);
      if (!ack_hold) begin
        drive_update = 1'b1;
        if (draw[27:24] == 4'd0 && committed - device_r < 60000) begin
          // The writer may commit two more words at this edge before the
          // count here follows, so an R meant to lie above the committed
          // words starts three above the written ones.
          drive_offset = draw[28] ? 16'(device_r - 1 - longint'(draw[7:0]))
                                : 16'(written + 3 + longint'(draw[7:0]));
          bad_sent++;
        end else begin
          drive_offset = 16'(bridge_r);
        end
        @(negedge wr_clk);
        drive_update = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- link state inputs
  task automatic change_state(input logic [15:0] new_expected, input logic [15:0] new_limit,
                              input logic new_ready);
    @(negedge rd_clk);
    old_expected = expected;
    old_limit = limit;
    old_ready = core_ready;
    expected = new_expected;
    limit = new_limit;
    core_ready = new_ready;
    last_state_change = tx_cycle;
  endtask

  task automatic settle(input int cycles);
    ack_hold = 1'b1;
    repeat (cycles) @(negedge rd_clk);
  endtask

  // ---------------------------------------------------------------- linked resend
  // A toggle that comes with a new R, on an idle link. The FIFO must rewind
  // to that R and not to the older one, which reaches the read side first,
  // so the resend hold must outlast the longer path of R. R first moves one
  // word, lead rx cycles ahead, so that its crossings are still busy with
  // that move while the toggle's crossing may already be free again.
  task automatic wait_idle();
    for (int cycles = 0; bridge_r != committed || written != committed; cycles++) begin
      if (cycles == 20000) begin
        fail("link never went idle before a linked resend");
        break;
      end
      @(negedge rd_clk);
    end
  endtask

  task automatic linked_resend(input int lead);
    repeat (4000) @(negedge rd_clk);
    writer_hold = 1'b1;
    wait_idle();
    // The bridge takes every frame while R is held back, because a resend
    // from an R that lags the bridge's own is not aligned to its frames.
    settle(100);
    accept_all = 1'b1;
    writer_hold = 1'b0;
    repeat (300) @(negedge rd_clk);
    writer_hold = 1'b1;
    wait_idle();
    repeat (100) @(negedge rd_clk);
    rx_offset = 16'(device_r);
    repeat (20) @(negedge rd_clk);
    linked = 1'b1;
    checks++;
    if (bridge_r <= device_r + 1) fail("R never moved ahead of the FIFO's before a linked resend");

    @(negedge rx_clk);
    rx_offset = 16'(device_r + 1);
    repeat (lead) @(negedge rx_clk);
    rx_offset = 16'(bridge_r);
    drive_toggle = ~drive_toggle;
    toggles_since_count++;
    exact_offset = bridge_r;
    exact_after_rewind = 1'b1;
    toggle_cycle = tx_cycle;
    writer_hold = 1'b0;

    repeat (400) @(negedge rd_clk);
    wait (link_toggle == drive_toggle);
    @(negedge rd_clk);
    linked = 1'b0;
    ack_hold = 1'b0;
    accept_all = 1'b0;
  endtask

  // ---------------------------------------------------------------- timeline
  string folder;

  task automatic load_stream(input string path, output logic [63:0] reference [$]);
    int fd, count;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    reference = {};
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h\n", value);
      if (count == 1) reference.push_back(value);
      else if (count > 0 || !$feof(fd)) begin
        $display("FAIL unparsed line %0d in %s", reference.size() + 1, path);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $display("FAIL no +data= argument");
      $finish;
    end
    load_stream({folder, "/stream.hex"}, reference);
    frame_log = $fopen({folder, "/frames.log"}, "w");
    foreach (floor_history[i]) floor_history[i] = 0;

    // power-up, then training in both states
    repeat (8) @(negedge rd_clk);
    wr_por_n = 1'b1;
    repeat (8) @(negedge rd_clk);
    tx_rst_n = 1'b1;
    count_rst_n = 1'b1;
    repeat (200) @(negedge rd_clk);
    rx_aligned = 1'b1;
    repeat (200) @(negedge rd_clk);
    peer_aligned = 1'b1;
    change_state(16'h0010, 16'h0018, 1'b1);

    fork
      write_records({folder, "/records.txt"});
      begin
        // bridge refuses every frame, so the FIFO fills
        repeat (20000) @(negedge rd_clk);
        withhold = 1'b1;
        min_space = TXF_WORDS;
        repeat (8000) @(negedge rd_clk);
        withhold = 1'b0;
        $display("INFO least space while the bridge refused frames: %0d words", min_space);
        checks++;
        if (min_space > 200) fail($sformatf("FIFO never filled, least space %0d", min_space));
        change_state(16'h0123, 16'h0129, 1'b1);

        // counter reset in mid-traffic, ahead of the tx resets below
        repeat (2000) @(negedge rd_clk);
        count_rst_n = 1'b0;
        toggles_since_count = 0;
        payload_since_count = 0;
        resets_since_count = 0;
        repeat (COUNT_RESET) @(negedge rd_clk);
        count_rst_n = 1'b1;

        // settled resend: R is known on both sides
        repeat (8000) @(negedge rd_clk);
        settle(400);
        exact_offset = device_r;
        exact_after_rewind = 1'b1;
        force_toggle = 1'b1;
        repeat (400) @(negedge rd_clk);
        ack_hold = 1'b0;

        // toggle and R in one inbound word, R busy in its crossings
        for (int lead = 1; lead <= 14; lead++) linked_resend(lead);

        // settled tx reset
        repeat (8000) @(negedge rd_clk);
        settle(400);
        tx_rst_n = 1'b0;
        repeat (30) @(negedge rd_clk);
        exact_offset = device_r;
        exact_after_rewind = 1'b0;
        tx_rst_n = 1'b1;
        repeat (400) @(negedge rd_clk);
        ack_hold = 1'b0;
        change_state(16'hFFF0, 16'h0004, 1'b0);

        // tx reset inside a frame
        repeat (8000) @(negedge rd_clk);
        wait (in_frame && frame_words.size() > 4);
        @(negedge rd_clk);
        tx_rst_n = 1'b0;
        repeat (10) @(negedge rd_clk);
        tx_rst_n = 1'b1;
        change_state(16'hFFF1, 16'h0005, 1'b1);

        // settled retraining after the far side loses alignment
        repeat (8000) @(negedge rd_clk);
        settle(400);
        peer_aligned = 1'b0;
        repeat (300) @(negedge rd_clk);
        exact_offset = device_r;
        exact_after_rewind = 1'b0;
        peer_aligned = 1'b1;
        repeat (400) @(negedge rd_clk);
        ack_hold = 1'b0;

        // the receiver loses alignment
        repeat (8000) @(negedge rd_clk);
        rx_aligned = 1'b0;
        repeat (300) @(negedge rd_clk);
        rx_aligned = 1'b1;

        // the receiver, then the far side, loses alignment in the cycle in
        // which a frame opens: the header goes out, so the frame follows
        // it whole before the training
        repeat (8000) @(negedge rd_clk);
        do @(negedge rd_clk); while (!u_link.open);
        rx_aligned = 1'b0;
        opening_losses++;
        repeat (300) @(negedge rd_clk);
        rx_aligned = 1'b1;
        repeat (8000) @(negedge rd_clk);
        do @(negedge rd_clk); while (!u_link.open);
        peer_aligned = 1'b0;
        opening_losses++;
        repeat (300) @(negedge rd_clk);
        peer_aligned = 1'b1;
        repeat (400) @(negedge rd_clk);
        ack_hold = 1'b0;
      end
    join
    if (opening_losses != 2) fail($sformatf("%0d alignment losses in an opening cycle, want 2", opening_losses));

    // drain: every committed word acknowledged
    while (bridge_r < committed && tx_cycle < LIMIT_CYCLES) @(negedge rd_clk);
    repeat (600) @(negedge rd_clk);
    checks++;
    if (device_r != committed)
      fail($sformatf("R %0d reached the FIFO, %0d committed", device_r, committed));
    if (bridge_r != committed)
      fail($sformatf("stream stalled at R %0d of %0d committed words", bridge_r, committed));
    if (committed != reference.size())
      fail($sformatf("%0d words committed, the stream file holds %0d", committed, reference.size()));
    foreach (reference[i]) begin
      if (i < stream.size() && reference[i] != stream[i]) begin
        fail($sformatf("word %0d of the stream file is %016h, written %016h", i, reference[i], stream[i]));
        break;
      end
    end
    checks++;
    if (!empty) fail("FIFO not empty with every word acknowledged");
    if (wr_space != 12'(TXF_WORDS)) fail($sformatf("wr_space %0d with every word acknowledged", wr_space));
    // The counters keep counting through a tx reset. Words taken from the
    // FIFO in the last cycles before a tx reset never reach the bridge, and
    // words taken just before or during the counter reset reach it after.
    checks++;
    if (longint'(words_sent) < payload_since_count - OUTPUT_DEPTH - COUNT_RESET ||
        longint'(words_sent) > payload_since_count + OUTPUT_DEPTH * resets_since_count)
      fail($sformatf("words_sent %0d, bridge saw %0d payload words since the counter reset, %0d tx resets",
                     words_sent, payload_since_count, resets_since_count));
    if (resets_since_count == 0) fail("no tx reset after the counter reset");
    if (toggles_since_count > 1 && (resends == 0 || resends > toggles_since_count + 1))
      fail($sformatf("resends %0d for %0d toggles since the counter reset", resends, toggles_since_count));
    if (exact_checked != 17) fail($sformatf("%0d of 17 settled rewinds checked", exact_checked));
    if (bad_sent == 0) fail("no bad R was sent");
    if (hold_checked == 0) fail("no rewind for a resend was timed");
    $fclose(frame_log);
    $display("INFO %0d resends for %0d toggles, %0d words sent for %0d seen, since the counter reset",
             resends, toggles_since_count, words_sent, payload_since_count);
    $display("INFO %0d frames accepted, %0d resent frames discarded, %0d cut, %0d training words, %0d bad R",
             accepted_frames, resent_frames, cut_frames, training_words, bad_sent);
    $display("INFO %0d rewinds for a resend timed, the earliest %0d tx cycles after its toggle", hold_checked,
             hold_least);
    $display("RESULT link_tx checks=%0d errors=%0d", checks, errors);
    $finish;
  end

  initial begin
    #(LIMIT_CYCLES * 8 * 1ns);
    $display("FAIL time limit of %0d tx cycles reached", LIMIT_CYCLES);
    $display("RESULT link_tx checks=%0d errors=%0d", checks, errors + 1);
    $finish;
  end

endmodule
