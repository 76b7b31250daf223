// ============================================================================
// tb_bridge.sv : host bridge model with return stream checker
// ============================================================================

`timescale 1ps / 1ps

module tb_bridge #(
  parameter int MAX_CHUNK_WORDS = 1 << 21,
  parameter int MAX_EXPECT_WORDS = 1 << 21,
  parameter int MAX_CHUNKS = 8192,
  parameter int MAX_FILES = 2048,
  parameter int MAX_POSITIONS = 1 << 17
) (
  output logic        rx_clk_pad,
  output logic [15:0] rx_data_pad,
  input  logic        tx_clk_pad,
  input  logic [15:0] tx_data_pad
);

  import tb_pkg::*;

  localparam logic [7:0] REASON_FRAME = 8'd8;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       vector_dir;
  logic [63:0] chunk_mem  [MAX_CHUNK_WORDS];
  logic [63:0] expect_mem [MAX_EXPECT_WORDS];
  int          chunk_words_total;
  int          expect_words;
  int          chunk_count;
  int          file_count;
  int          meta_chunks, meta_files, meta_rows;
  int          file_end_count = 0;

  // chunk tables
  int          chunk_base   [MAX_CHUNKS];      // line of the header word
  int          chunk_words  [MAX_CHUNKS];
  int          chunk_bytes  [MAX_CHUNKS];
  int          chunk_file   [MAX_CHUNKS];      // file index
  int          chunk_position [MAX_CHUNKS];    // latest send position

  // file tables
  int          file_first_chunk [MAX_FILES];
  int          file_chunks      [MAX_FILES];
  logic [15:0] file_id          [MAX_FILES];
  int          file_expect_start [MAX_FILES];  // word index in the expected stream
  int          file_record_start [MAX_FILES];
  logic        file_ended       [MAX_FILES];
  logic        file_lost_seen   [MAX_FILES];

  // send list: position p has sequence p mod 2^16
  int          send_chunk [MAX_POSITIONS];
  int          position_count;
  longint      sent_end_ps [MAX_POSITIONS];
  int          sent_epoch  [MAX_POSITIONS];

  logic failed = 1'b0;

  // Only the first failure is reported, because $finish lets the caller run on.
  task automatic fail(string message);
    if (failed) return;
    $display("TB FAIL %s (t=%0.3f us)", message, $realtime / 1.0e6);
    failed = 1'b1;
    $finish;
  endtask

  function automatic int read_meta(string path, string key);
    int fd, value, found, code;
    string line;
    fd = $fopen(path, "r");
    found = -1;
    if (fd == 0) return -1;
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code <= 0) break;
      for (int i = 1; i < line.len(); i++) begin
        if (line.substr(i, i) == "=" && line.substr(0, i - 1) == key)
          if ($sscanf(line.substr(i + 1, line.len() - 1), "%d", value) == 1) found = value;
      end
    end
    $fclose(fd);
    return found;
  endfunction

  task automatic load_vectors();
    int line, count;
    int expect_file, expect_record, type_code, length;
    string meta;
    logic [63:0] header, first_word;

    if (!$value$plusargs("vectors=%s", vector_dir)) fail("no +vectors=<folder>");
    meta = {vector_dir, "/meta.txt"};
    meta_chunks = read_meta(meta, "chunks");
    chunk_words_total = read_meta(meta, "chunk_words");
    expect_words = read_meta(meta, "expected_words");
    meta_files = read_meta(meta, "files");
    meta_rows = read_meta(meta, "rows");
    if (meta_chunks <= 0 || chunk_words_total <= 0 || expect_words < 0 || meta_files <= 0)
      fail($sformatf("meta.txt unreadable or incomplete in %s", vector_dir));
    if (chunk_words_total > MAX_CHUNK_WORDS || expect_words > MAX_EXPECT_WORDS || meta_chunks > MAX_CHUNKS)
      fail("vectors exceed the testbench memories");

    for (int i = 0; i < chunk_words_total; i++) chunk_mem[i] = 'x;
    $readmemh({vector_dir, "/chunks.memh"}, chunk_mem, 0, chunk_words_total - 1);
    if (expect_words > 0) begin
      for (int i = 0; i < expect_words; i++) expect_mem[i] = 'x;
      $readmemh({vector_dir, "/expected.memh"}, expect_mem, 0, expect_words - 1);
    end

    // chunk walk
    line = 0;
    chunk_count = 0;
    file_count = 0;
    while (line < chunk_words_total) begin
      header = chunk_mem[line];
      if ($isunknown(header) || header[63:56] != MARK_SOF)
        fail($sformatf("chunks.memh line %0d is not a chunk header", line + 1));
      if (int'(header[49:34]) != chunk_count)
        fail($sformatf("chunks.memh chunk %0d carries sequence %0d", chunk_count, header[49:34]));
      chunk_base[chunk_count] = line;
      chunk_bytes[chunk_count] = int'(header[29:16]) + 1;
      chunk_words[chunk_count] = (chunk_bytes[chunk_count] + 7) / 8;
      if (header[31]) begin
        file_first_chunk[file_count] = chunk_count;
        file_chunks[file_count] = 0;
        file_id[file_count] = header[15:0];
        file_count++;
      end else if (file_count == 0 || file_id[file_count - 1] != header[15:0]) begin
        fail($sformatf("chunk %0d continues a file that was not started", chunk_count));
      end
      chunk_file[chunk_count] = file_count - 1;
      file_chunks[file_count - 1]++;
      line += 1 + chunk_words[chunk_count];
      chunk_count++;
    end
    if (line != chunk_words_total || chunk_count != meta_chunks)
      fail($sformatf("chunks.memh holds %0d chunks in %0d lines, meta.txt says %0d in %0d",
                     chunk_count, line, meta_chunks, chunk_words_total));
    if (file_count != meta_files)
      fail($sformatf("chunks.memh starts %0d files, meta.txt says %0d", file_count, meta_files));

    // expected walk: file boundaries after FILE_END and FILE_LOST
    line = 0;
    expect_file = 0;
    expect_record = 0;
    file_expect_start[0] = 0;
    file_record_start[0] = 0;
    while (line < expect_words) begin
      first_word = expect_mem[line];
      if ($isunknown(first_word)) fail($sformatf("expected.memh line %0d unreadable", line + 1));
      type_code = int'(first_word[63:56]);
      length = (type_code == REC_ROW) ? row_words(first_word) : 1;
      if (type_code < 1 || type_code > 5 || type_code == REC_ABORT || length < 1 && type_code == REC_ROW)
        fail($sformatf("expected.memh line %0d holds no valid record", line + 1));
      line += length;
      expect_record++;
      if (type_code == REC_FILE_END) file_end_count++;
      if (type_code == REC_FILE_END || type_code == REC_FILE_LOST) begin
        expect_file++;
        if (expect_file < MAX_FILES) begin
          file_expect_start[expect_file] = line;
          file_record_start[expect_file] = expect_record;
        end
      end
    end
    if (line != expect_words) fail("expected.memh ends inside a record");
    if (expect_file != file_count)
      fail($sformatf("expected.memh closes %0d files, chunks.memh sends %0d", expect_file, file_count));

    // initial send order is the vector order
    for (int k = 0; k < chunk_count; k++) begin
      send_chunk[k] = k;
      chunk_position[k] = k;
    end
    position_count = chunk_count;
    for (int f = 0; f < file_count; f++) begin
      file_ended[f] = 1'b0;
      file_lost_seen[f] = 1'b0;
    end
    for (int p = 0; p < MAX_POSITIONS; p++) begin
      sent_end_ps[p] = -1;
      sent_epoch[p] = -1;
    end
    $display("TB vectors %s: %0d chunks, %0d files, %0d expected words, %0d rows",
             vector_dir, chunk_count, file_count, expect_words, meta_rows);
  endtask

  // ==========================================================================
  // Scenario knobs
  // ==========================================================================

  int     bridge_ppm = 80;
  int     drift_ppm = 40;                     // triangle drift amplitude
  int     drift_period_us = 200;
  int     clock_phase_ps = 1000;              // forwarded clock edge after the data edge
  logic [191:0] data_delay = '0;
  int     skew_ps [16];
  int     crc_error_chunk = -1;
  int     crc_error_frame = 0;
  int     drop_at_us = -1;
  int     drop_us = 0;
  int     corrupt_at_us = -1;
  int     stall_at_us = -1;
  int     stall_us = 0;
  int     gap_words = 0;
  int     timeout_us = 4000;
  int     allowed_crc_errors = 0;
  int     wrong_slot_chunk = -1;
  int     eye_taps = 0;                       // 0 leaves the eye open
  int     eye_pair = -1;                      // -1 narrows every pair
  logic   eye_first = 1'b0;                   // open the eye once the device refuses it
  logic [191:0] eye_width = '0;
  int     cut_chunk = -1;
  int     cut_frame = 0;
  int     cut_word = 0;                       // 0 cuts before the frame's header
  logic   cut_done = 1'b0;
  int     cut_position = -1;
  int     cut_aborts = 0;

  // forbidden cut: a frame left unfinished for another chunk, without training
  int     abandon_chunk = -1;
  int     abandon_frame = 0;
  int     abandon_word = 0;
  logic   abandon_on_abort = 1'b0;            // at the abort record that rewinds, if another chunk is on the pads
  logic   abandon_wanted = 1'b0;
  logic   abandon_done = 1'b0;
  int     abandon_position = -1;
  logic   abandon_record_seen = 1'b0;
  int     expect_retrains = -1;

  // abort audit
  string      expect_aborts = "";             // +expect_aborts=position:REASON,...
  logic       audit_aborts = 1'b0;
  int         drop_abort_record = 0;          // planted fault: the n-th ABORT record never reaches the checker
  int         abort_records_in = 0;
  int         abort_position [$];
  logic [7:0] abort_reason [$];
  logic [63:0] last_abort = '0;
  int          audit_plant = -1;
  logic [31:0] audit_plant_mask = '1;

  // core reset with a burst of short chunks
  int     burst_chunk = -1;
  int     burst_chunks = 6;
  int     burst_lead_ns = 0;
  int     burst_committed = 0;                // burst chunks the resolver must commit before the stop
  int     burst_drained = 1;                  // burst chunks whose descriptors the drain must take
  int     burst_start = -1;                   // positions of the burst
  int     burst_end = -1;
  int     burst_expected = -1;                // E once the reset is over
  int     burst_abort_base = 0;               // first ABORT record logged after the burst began
  string  burst_verdict = "";
  int     burst_order = 0;                    // ABORT and FILE_LOST order after the reset
  string  burst_order_fault = "";

  // two resend toggles close together, in words on the pads
  int     pair_lead = 1;                      // from the move of R to the first toggle
  int     pair_gap = 3;                       // from the first toggle to the second

  // refusal flood
  int         flood_chunks = 0;
  string      flood_kinds = "DUP";
  int         flood_dup_depth = 7;
  int         flood_off_slot = 2;
  string      flood_event = "";                // core, rx or clock
  int         flood_resume_us = 20;
  int         flood_quiet_us = 10;             // E and return stream still, +stale_ack
  int         retrain_within_us = 110;
  int         records_within_us = 100;         // flood records after the retrain
  int         flood_framing = 0;               // refusals after the rx reset, then a framing loss
  int         flood_breaks = 0;                // refusals after the rx reset, then clock breaks
  int         flood_break_ns [$];              // +flood_break_ns=2158,2372
  int         flood_break_r [$];               // R of the idle words after each break
  int         flood_break_gap_us = 150;        // from one restart to the next break
  int         flood_break_retrain_us = 500;
  int         garbage_left = 0;                // words that are neither training, idle nor a header
  logic [7:0] flood_kind [$];
  int         flood_base = -1;                 // E at the flood
  int         flood_left = 0;
  int         flood_index = 0;
  int         flood_file = 0;                  // file of the chunk below E
  int         flood_sent [17][16];             // by offset from flood_base + 8, and reason
  int         flood_got [17][16];
  int         flood_counter_before = 0;
  longint     flood_event_ps = -1;
  longint     flood_resume_ps = -1;
  longint     flood_trained_ps = -1;
  logic       flood_lost_seen = 1'b0;
  string      flood_order_fault = "";
  int         flood_event_expected = -1;       // E, N and ABORT records at the event
  int         flood_event_next = -1;
  int         flood_event_aborts = 0;
  string      flood_event_name = "";

  // watched chunk: every ABORT for it while armed must carry watch_reason
  int         watch_position = -1;
  logic [7:0] watch_reason = '0;
  logic       watch_armed = 1'b0;
  logic       watch_once = 1'b0;              // disarm at the first matching ABORT
  int         watch_count = 0;

  // forwarded clock break with the bit stream held
  int         break_ns = 0;
  int         break_idle_file = -1;           // break with the link idle before this file
  int         break_held_words = 0;           // break with this many words held beyond R
  int         break_chunk = -1;               // break inside this chunk
  int         break_frame = 0;
  int         break_word = 24;
  logic       break_r_low = 1'b0;             // idle words after it: R less its top set bit
  int         break_r_ahead = 0;              // idle words after it: R plus this
  int         break_r_value = -1;             // idle words after it: this R
  longint     break_r_window_ps = 1_000_000;  // idle words with the wrong R after the restart
  int         break_beat = -1;                // heartbeat divider phase at the start, 0 to 3
  int         break_core_ps = -1;             // restart this long after a core_clk edge
  logic       beat_probe_present = 1'b0;      // tb_heartbeat_probe
  int         beat_count = 0;
  longint     core_edge_ps = -1;
  int         break_count = 0;
  logic       corrupt_r_pending = 1'b0;
  longint     corrupt_until_ps = -1;
  logic [15:0] break_r_true = '0;
  logic [15:0] break_r_sent = '0;
  int         break_r_words = 0;
  logic       break_resend_check = 1'b0;      // the next frame must start at R

  task automatic read_knobs();
    string text;
    int code, value;
    void'($value$plusargs("bridge_ppm=%d", bridge_ppm));
    void'($value$plusargs("drift_ppm=%d", drift_ppm));
    void'($value$plusargs("drift_period_us=%d", drift_period_us));
    void'($value$plusargs("clock_phase_ps=%d", clock_phase_ps));
    void'($value$plusargs("crc_error_chunk=%d", crc_error_chunk));
    void'($value$plusargs("crc_error_frame=%d", crc_error_frame));
    void'($value$plusargs("drop_at_us=%d", drop_at_us));
    void'($value$plusargs("drop_us=%d", drop_us));
    void'($value$plusargs("corrupt_at_us=%d", corrupt_at_us));
    void'($value$plusargs("stall_at_us=%d", stall_at_us));
    void'($value$plusargs("stall_us=%d", stall_us));
    void'($value$plusargs("gap_words=%d", gap_words));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("wrong_slot_chunk=%d", wrong_slot_chunk));
    void'($value$plusargs("cut_chunk=%d", cut_chunk));
    void'($value$plusargs("cut_frame=%d", cut_frame));
    void'($value$plusargs("cut_word=%d", cut_word));
    void'($value$plusargs("abandon_chunk=%d", abandon_chunk));
    void'($value$plusargs("abandon_frame=%d", abandon_frame));
    void'($value$plusargs("abandon_word=%d", abandon_word));
    abandon_on_abort = $test$plusargs("abandon_on_abort");
    void'($value$plusargs("expect_retrains=%d", expect_retrains));
    void'($value$plusargs("expect_aborts=%s", expect_aborts));
    audit_aborts = $test$plusargs("audit_aborts");
    void'($value$plusargs("drop_abort_record=%d", drop_abort_record));
    void'($value$plusargs("audit_plant=%h", audit_plant));
    void'($value$plusargs("audit_plant_mask=%h", audit_plant_mask));
    void'($value$plusargs("burst_chunk=%d", burst_chunk));
    void'($value$plusargs("burst_chunks=%d", burst_chunks));
    void'($value$plusargs("burst_lead_ns=%d", burst_lead_ns));
    void'($value$plusargs("burst_committed=%d", burst_committed));
    void'($value$plusargs("burst_drained=%d", burst_drained));
    void'($value$plusargs("resend_pair_lead=%d", pair_lead));
    void'($value$plusargs("resend_pair_gap=%d", pair_gap));
    if (pair_lead < 1 || pair_gap < 1) fail("+resend_pair_lead and +resend_pair_gap must be at least 1");

    // narrow eye, 25 ps a DELAYF tap
    void'($value$plusargs("eye_taps=%d", eye_taps));
    void'($value$plusargs("eye_pair=%d", eye_pair));
    eye_first = $test$plusargs("eye_first");
    if (eye_taps < 0 || eye_taps > 79) fail("+eye_taps outside 0 to 79");
    if (eye_pair < -1 || eye_pair > 15) fail("+eye_pair outside 0 to 15");
    if (eye_first && eye_taps == 0) fail("+eye_first needs +eye_taps");
    for (int p = 0; p < 16; p++)
      if (eye_pair < 0 || eye_pair == p) eye_width[12*p +: 12] = 12'(eye_taps * 25);

    // default skews spread over +/-600 ps, or +skew_seed=n for another spread
    value = 7;
    void'($value$plusargs("skew_seed=%d", value));
    for (int p = 0; p < 16; p++) skew_ps[p] = ((p * 7 + value * 13) % 16) * 80 - 600;
    if ($value$plusargs("skew_ps=%s", text)) begin
      code = $sscanf(text, "%d", value);
      if (code != 1) fail("+skew_ps needs an integer");
      for (int p = 0; p < 16; p++) skew_ps[p] = (p % 2 == 0) ? value : -value;
    end
    for (int p = 0; p < 16; p++) begin
      if (skew_ps[p] < -600 || skew_ps[p] > 600) fail("skew outside +/-600 ps");
      data_delay[12*p +: 12] = 12'(600 + skew_ps[p]);
    end
    if (clock_phase_ps < 0 || clock_phase_ps > 1399) fail("+clock_phase_ps outside 0 to 1399");
    if (corrupt_at_us >= 0) allowed_crc_errors++;

    void'($value$plusargs("break_ns=%d", break_ns));
    void'($value$plusargs("break_idle_file=%d", break_idle_file));
    void'($value$plusargs("break_held_words=%d", break_held_words));
    void'($value$plusargs("break_chunk=%d", break_chunk));
    void'($value$plusargs("break_frame=%d", break_frame));
    void'($value$plusargs("break_word=%d", break_word));
    break_r_low = $test$plusargs("break_r_low");
    void'($value$plusargs("break_r_ahead=%d", break_r_ahead));
    if (break_ns != 0 && break_ns < 2100) fail("+break_ns below the 2,100 ns that the interface allows for a break");
    if (break_ns > 0 && int'(break_idle_file >= 0) + int'(break_held_words > 0) + int'(break_chunk >= 0) != 1)
      fail("+break_ns needs one of +break_idle_file, +break_held_words and +break_chunk");
    if (break_ns == 0 && (break_idle_file >= 0 || break_held_words > 0 || break_chunk >= 0))
      fail("a clock break needs +break_ns");
    if ((break_r_low || break_r_ahead > 0) && break_chunk >= 0) fail("a clock break inside a chunk has no idle word to corrupt");
  endtask

  // ==========================================================================
  // Forwarded clock and transmitter pads
  // ==========================================================================

  logic  bit_edge = 1'b0;
  logic  clock_enable = 1'b1;
  logic  word_taken;
  logic [63:0] next_word = '0;
  int    clock_delay;

  tb_link_ser transmitter (
    .bit_edge       (bit_edge),
    .clock_enable   (clock_enable),
    .word           (next_word),
    .word_taken     (word_taken),
    .clock_delay_ps (clock_delay),
    .data_delay_ps  (data_delay),
    .eye_ps         (eye_width),
    .clk_pad        (rx_clk_pad),
    .data_pad       (rx_data_pad)
  );

  real   edge_time_ps = 0.0;
  real   ppm_now = 0.0;
  int    edge_count = 0;
  longint break_ps = 0;                      // requested break, taken at the next word boundary

  function automatic real drift_at(real t_ps);
    real phase;
    if (drift_period_us <= 0) return 0.0;
    phase = t_ps / (real'(drift_period_us) * 1.0e6);
    phase = phase - $floor(phase);
    return (phase < 0.5) ? real'(drift_ppm) * (4.0 * phase - 1.0)
                         : real'(drift_ppm) * (3.0 - 4.0 * phase);
  endfunction

  initial begin
    clock_delay = 600 + 1000;
    #1;
    clock_delay = 600 + clock_phase_ps;
    edge_time_ps = real'($time);
    forever begin
      ppm_now = real'(bridge_ppm) + drift_at(edge_time_ps);
      edge_time_ps = edge_time_ps + 2000.0 / (1.0 + ppm_now * 1.0e-6);
      #(longint'(edge_time_ps) - $time);
      if (break_ps > 0 && edge_count % 4 == 0 && (break_beat < 0 || beat_count % 4 == break_beat)) hold_stream();
      bit_edge = ~bit_edge;
      edge_count++;
    end
  end

  // ==========================================================================
  // Receiver of the return link
  // ==========================================================================

  logic        search = 1'b1;
  logic [63:0] rx_word;
  logic        rx_toggle;
  longint      rx_last_edge;

  tb_link_deser receiver (
    .clk_pad         (tx_clk_pad),
    .data_pad        (tx_data_pad),
    .sample_delay_ps (1000),
    .search          (search),
    .word            (rx_word),
    .word_toggle     (rx_toggle),
    .last_edge_ps    (rx_last_edge)
  );

  // link state seen from the device
  logic        aligned = 1'b0;              // own receiver aligned
  logic        peer_seen = 1'b0;            // device sent TRAIN_LOCKED, idle or a frame
  logic        device_trained = 1'b0;
  logic        device_ready = 1'b0;
  logic [15:0] device_expected = '0;
  logic [15:0] device_limit = '0;
  int          position_expected = 0;       // E as an absolute position
  int          position_limit = 0;
  int          train_good = 0;
  int          train_index = 0;
  int          bad_words = 0;
  int          device_locked_sequences = 0;   // TRAIN_LOCKED sequences sent by the device

  // acknowledgement
  logic [15:0] ack_offset = '0;             // R
  logic        resend = 1'b0;
  logic        resend_waiting = 1'b0;
  longint      resend_time = 0;
  logic        stalled = 1'b0;
  int          stall_offered = 0;           // most words offered beyond R during a stall
  logic        stale_ack = 1'b0;            // link words carry stale_offset in place of R
  logic [15:0] stale_offset = '0;

  longint      quiet_since_ps = -1;         // idle at R since, for draining
  longint      device_frame_ps = -1;        // last header from the device

  // core power-up after a PLL B unlock
  logic        restart_allowed = 1'b0;
  logic        restart_first_frame = 1'b0;
  int          restarts = 0;
  int          aborts_at_restart = 0;
  int          lost_at_restart = 0;

  // frame under reception
  logic        in_frame = 1'b0;
  logic [63:0] frame_header;
  logic [63:0] frame_payload [FRAME_WORDS];
  int          frame_fill = 0;
  logic [31:0] frame_crc;
  logic        corrupt_pending = 1'b0;

  // statistics
  int          crc_errors = 0;
  int          frames_accepted = 0;
  int          frames_refused = 0;
  int          resend_toggles = 0;
  longint      words_accepted = 0;

  // training words after a tx reset, watched in and out of frames
  logic        train_watch = 1'b0;
  int          train_watch_run = 0;
  int          train_sequences = 0;
  longint      train_first_ps = -1;
  longint      full_header_ps = -1;         // last header of a 48-word frame
  int          full_frames_cut = 0;         // 48-word frames with a bad CRC while watched
  logic [15:0] full_cut_offset = '0;
  int          full_cut_word = -1;          // payload words before the reset's zero words
  int          zero_run = 0;

  // two resend toggles close together
  int          pair_word = -1;              // filled word of the pair, -1 outside it
  logic        pair_go = 1'b0;
  logic        pair_quiet = 1'b0;           // no toggle of the bridge's own
  logic [15:0] pair_frozen = '0;
  logic [15:0] pair_latest = '0;
  logic        pair_resend = 1'b0;
  longint      pair_back_ps = -1;
  int          pair_first_offset = -1;
  longint      pair_first_ps = -1;
  int          pair_refused = 0;            // frames below R after the pair
  string       pair_fault = "";

  function automatic logic may_toggle();
    return !stalled && !pair_quiet;
  endfunction

  task automatic toggle_resend(string why);
    resend = ~resend;
    resend_waiting = 1'b1;
    resend_time = $time;
    resend_toggles++;
    $display("TB resend toggle at R=%0d: %s (t=%0.3f us)", ack_offset, why, $realtime / 1.0e6);
  endtask

  task automatic take_link_fields(logic [63:0] w);
    int position;
    device_ready = w[49];
    device_trained = w[48];
    device_expected = w[31:16];
    device_limit = w[15:0];
    if (device_ready && seq_diff(device_expected, 16'(position_expected)) < 0) core_restart();
    position = seq_unwrap(device_expected, position_expected);
    if (position > position_expected) begin
      position_expected = position;
      expected_advanced();
    end
    position_limit = seq_unwrap(device_limit, position_expected);
  endtask

  function automatic int training_kind(logic [63:0] w);
    if (w == train_word(0) || w == train_word(1)) return 1;
    if (w == locked_word(0) || w == locked_word(1)) return 2;
    if (w == train_word(2) || w == train_word(3)) return 3;
    return 0;
  endfunction

  always @(rx_toggle) receive_word(rx_word);

  task automatic receive_word(logic [63:0] w);
    int kind;
    logic [31:0] crc;
    int count;

    if (train_watch) watch_training(w);

    // ---------------------------------------------------------------- alignment
    if (!aligned) begin
      if (w == train_word(train_index) || w == locked_word(train_index)) begin
        train_good++;
        train_index = (train_index + 1) % 4;
        if (train_good >= 16) begin
          aligned = 1'b1;
          search = 1'b0;
          bad_words = 0;
          $display("TB bridge receiver aligned (t=%0.3f us)", $realtime / 1.0e6);
        end
      end else begin
        train_good = (w == train_word(0) || w == locked_word(0)) ? 1 : 0;
        train_index = train_good;
      end
      return;
    end

    // ---------------------------------------------------------------- frame body
    if (in_frame) begin
      count = int'(frame_header[55:50]) + 1;
      if (frame_fill < count) begin
        if (corrupt_pending) begin
          w[0] = ~w[0];
          corrupt_pending = 1'b0;
          $display("TB corrupted an outbound payload word at offset %0d (t=%0.3f us)",
                   frame_header[47:32] + 16'(frame_fill), $realtime / 1.0e6);
        end
        frame_payload[frame_fill] = w;
        frame_fill++;
        zero_run = (w == '0) ? zero_run + 1 : 0;
        if (train_watch && count == FRAME_WORDS && zero_run == 8 && full_cut_word < 0)
          full_cut_word = frame_fill - 8;
        return;
      end
      in_frame = 1'b0;
      crc = crc_word(CRC_INIT, frame_header);
      for (int i = 0; i < count; i++) crc = crc_word(crc, frame_payload[i]);
      if (w[31:24] != MARK_EOF || w[63:32] != crc_final(crc) || w[23:0] != 24'd0) begin
        crc_errors++;
        if (crc_errors > allowed_crc_errors)
          fail($sformatf("CRC error in the return stream at offset %0d with no injected error",
                         frame_header[47:32]));
        if (train_watch && count == FRAME_WORDS) begin
          if (full_frames_cut == 0) full_cut_offset = frame_header[47:32];
          full_frames_cut++;
        end
        if (may_toggle() && !resend_waiting) toggle_resend("bad CRC");
        return;
      end
      take_link_fields(frame_header);
      peer_seen = 1'b1;
      accept_frame(count);
      return;
    end

    // ---------------------------------------------------------------- outside frames
    kind = training_kind(w);
    if (w[63:56] == MARK_SOF) begin
      bad_words = 0;
      quiet_since_ps = -1;
      device_frame_ps = $time;
      in_frame = 1'b1;
      frame_header = w;
      frame_fill = 0;
      if (w[55:50] == 6'(FRAME_WORDS - 1)) full_header_ps = $time;
      if (pair_back_ps >= 0 && pair_first_offset < 0) begin
        pair_first_offset = int'(w[47:32]);
        pair_first_ps = $time;
      end
    end else if (w[63:56] == MARK_IDLE && w[55:50] == 6'd0) begin
      bad_words = 0;
      peer_seen = 1'b1;
      take_link_fields(w);
      if (w[47:32] == ack_offset) begin
        resend_waiting = 1'b0;
        if (quiet_since_ps < 0) quiet_since_ps = $time;
      end else if (may_toggle()) begin
        if (!resend_waiting && seq_diff(w[47:32], ack_offset) > 0) toggle_resend("idle offset beyond R");
        else if (resend_waiting && $time - resend_time > 64'd20_000_000) toggle_resend("no resend after 20 us");
      end
    end else if (kind == 1) begin
      bad_words = 0;
      if (peer_seen) begin
        $display("TB device sends TRAIN: its receiver lost alignment (t=%0.3f us)", $realtime / 1.0e6);
        peer_lost();
      end
      peer_seen = 1'b0;
      device_trained = 1'b0;
    end else if (kind == 2) begin
      bad_words = 0;
      peer_seen = 1'b1;
      if (w == 64'hAAAA_AAAA_AAAA_AAAA) device_locked_sequences++;
    end else if (kind == 3) begin
      bad_words = 0;
    end else begin
      bad_words++;
      if (bad_words >= 4) begin
        $display("TB bridge receiver lost alignment (t=%0.3f us)", $realtime / 1.0e6);
        aligned = 1'b0;
        search = 1'b1;
        train_good = 0;
        train_index = 0;
        if (peer_seen) peer_lost();
        peer_seen = 1'b0;
        device_trained = 1'b0;
      end
    end
  endtask

  task automatic accept_frame(int count);
    int offset_gap;
    if (restart_first_frame) begin
      restart_first_frame = 1'b0;
      if (frame_header[47:32] != 16'd0)
        fail($sformatf("first frame after the core restart at offset %0d, the return stream starts again from 0",
                       frame_header[47:32]));
    end
    offset_gap = seq_diff(frame_header[47:32], ack_offset);
    if (break_resend_check) begin
      break_resend_check = 1'b0;
      if (offset_gap != 0)
        fail($sformatf("first frame of the resend after the clock break at offset %0d, R is %0d: the device freed words that the bridge never acknowledged",
                       frame_header[47:32], ack_offset));
    end
    if (stalled) begin
      frames_refused++;
      if (offset_gap + count > stall_offered) stall_offered = offset_gap + count;
      return;
    end
    if (offset_gap == 0) begin
      frames_accepted++;
      resend_waiting = 1'b0;
      for (int i = 0; i < count; i++) take_stream_word(frame_payload[i]);
      ack_offset = ack_offset + 16'(count);
      words_accepted += count;
    end else if (offset_gap > 0) begin
      frames_refused++;
      if (!may_toggle()) return;
      if (!resend_waiting) toggle_resend($sformatf("frame offset %0d above R", frame_header[47:32]));
      else if ($time - resend_time > 64'd20_000_000) toggle_resend("no resend after 20 us");
    end else begin
      frames_refused++;
      if (pair_back_ps >= 0) pair_refused++;
    end
  endtask

  // ==========================================================================
  // Return stream checker
  // ==========================================================================

  logic [63:0] record [$];
  int          record_length = 0;
  int          expect_pointer = 0;        // word index into expected.memh
  int          expect_record = 0;
  int          current_file = 0;
  int          row_in_file = 0;
  int          aborts_seen = 0;
  int          lost_seen = 0;
  int          rows_seen = 0;
  int          nulls_seen = 0;
  int          listed_lost_seen = 0;         // FILE_LOST records of the expected stream
  int          core_resets = 0;
  logic        core_reset_barred = 1'b0;     // from a PLL A unlock on
  logic        stream_done = 1'b0;

  task automatic take_stream_word(logic [63:0] w);
    int type_code;
    if (record.size() == 0) begin
      type_code = int'(w[63:56]);
      if (type_code == REC_ROW) begin
        record_length = row_words(w);
        if (record_length < 1) fail($sformatf("ROW record with length %0d", record_length));
      end else if (type_code >= 2 && type_code <= 5) begin
        record_length = 1;
      end else begin
        fail($sformatf("bad record type 0x%02h in word %016h after record %0d", w[63:56], w, expect_record));
      end
    end
    record.push_back(w);
    if (record.size() == record_length) begin
      check_record();
      record.delete();
    end
  endtask

  function automatic string words_text(int from, int count, logic is_expect);
    string text;
    text = "";
    for (int i = 0; i < count && i < 8; i++)
      text = {text, $sformatf(" %016h", is_expect ? expect_mem[from + i] : record[i])};
    if (count > 8) text = {text, " ..."};
    return text;
  endfunction

  task automatic check_record();
    logic [63:0] head, want;
    int want_length, lost_file;
    head = record[0];

    // ---------------------------------------------------------------- aborts
    if (head[63:56] == REC_ABORT) begin
      abort_records_in++;
      if (abort_records_in == drop_abort_record) begin
        $display("TB ABORT record %0d dropped ahead of the checker: %016h", abort_records_in, head);
        return;
      end
      aborts_seen++;
      if (reason_name(head[55:48]) == "UNKNOWN")
        fail($sformatf("ABORT record with unknown reason %0d: %016h", head[55:48], head));
      if (core_reset_barred && head[55:48] == REASON_CORE)
        fail($sformatf("ABORT with reason CORE for chunk %0d after the PLL A unlock, a core reset that no command started: %016h",
                       head[47:32], head));
      $display("TB ABORT seq %0d file %0d reason %s (t=%0.3f us)",
               head[47:32], head[31:16], reason_name(head[55:48]), $realtime / 1.0e6);
      abort_position.push_back(seq_unwrap(head[47:32], position_expected));
      if (burst_start >= 0 && burst_expected < 0 && burst_order == 1) burst_order = 2;
      abort_reason.push_back(head[55:48]);
      last_abort = head;
      if (flood_base >= 0) flood_record(head);
      if (watch_armed && seq_unwrap(head[47:32], position_expected) == watch_position) watched_abort(head);
      if (cut_done && seq_unwrap(head[47:32], position_expected) == cut_position) begin
        cut_abort(head);
        return;
      end
      // The abandoned copy is resent from its first frame after the retrain,
      // so its one record, which can arrive after that, starts no resend.
      if (abandon_done && !abandon_record_seen && seq_unwrap(head[47:32], position_expected) == abandon_position) begin
        abandon_record_seen = 1'b1;
        return;
      end
      abort_seen(head[47:32]);
      return;
    end

    // ---------------------------------------------------------------- files lost to a core reset
    if (head[63:56] == REC_FILE_LOST && head[55:48] == REASON_CORE) begin
      if (core_reset_barred)
        fail($sformatf("FILE_LOST with reason CORE for file %0d after the PLL A unlock, a core reset that no command started: %016h",
                       head[31:16], head));
      if (core_resets == 0) fail($sformatf("FILE_LOST with reason CORE without a core reset: %016h", head));
      lost_file = -1;
      for (int f = current_file; f < file_count; f++)
        if (lost_file < 0 && file_id[f] == head[31:16] && !file_ended[f]) lost_file = f;
      if (lost_file < 0) fail($sformatf("FILE_LOST for file %0d, which is not in flight", head[31:16]));
      lost_seen++;
      file_lost_seen[lost_file] = 1'b1;
      if (flood_event_ps >= 0) flood_lost_seen = 1'b1;
      if (burst_start >= 0 && burst_expected < 0) begin
        if (burst_order == 2 && burst_order_fault == "")
          burst_order_fault = $sformatf("FILE_LOST for file %0d after an ABORT that followed the reset's first FILE_LOST",
                                        head[31:16]);
        else if (burst_order == 0) burst_order = 1;
      end
      $display("TB FILE_LOST file %0d reason CORE after %0d of its rows (t=%0.3f us)",
               head[31:16], (lost_file == current_file) ? row_in_file : 0, $realtime / 1.0e6);
      if (lost_file == current_file) begin
        expect_pointer = file_expect_start[current_file];
        expect_record = file_record_start[current_file];
        row_in_file = 0;
      end
      return;
    end

    // ---------------------------------------------------------------- compare
    if (expect_pointer >= expect_words)
      fail($sformatf("record beyond the expected stream: %s", words_text(0, record.size(), 1'b0)));
    want = expect_mem[expect_pointer];
    want_length = (want[63:56] == REC_ROW) ? row_words(want) : 1;
    if (want[63:56] == REC_CHUNK_DONE) want[47:32] = 16'(chunk_position[int'(want[47:32])]);
    if (want_length != record.size() || want != head || !same_tail(want_length)) begin
      $display("TB expected:%s", words_text(expect_pointer, want_length, 1'b1));
      if (want[63:56] == REC_CHUNK_DONE)
        $display("TB   (CHUNK_DONE sequence adjusted to %0d)", want[47:32]);
      $display("TB received:%s", words_text(0, record.size(), 1'b0));
      fail($sformatf("mismatch at record %0d (file %0d, row %0d of the file, expected word %0d)",
                     expect_record, file_id[current_file], row_in_file, expect_pointer));
    end
    if (head[63:56] == REC_ROW) begin
      row_in_file++;
      rows_seen++;
      nulls_seen += $countones(head[31:0]);
    end
    if (head[63:56] == REC_FILE_LOST) listed_lost_seen++;
    expect_pointer += want_length;
    expect_record++;
    if (head[63:56] == REC_FILE_END || head[63:56] == REC_FILE_LOST) begin
      file_ended[current_file] = 1'b1;
      current_file++;
      row_in_file = 0;
    end
    if (expect_pointer == expect_words) stream_done = 1'b1;
  endtask

  function automatic logic same_tail(int length);
    for (int i = 1; i < length; i++)
      if (record[i] !== expect_mem[expect_pointer + i]) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Chunk sender
  // ==========================================================================

  logic        enable = 1'b0;               // schemas loaded, traffic may start
  logic        pause = 1'b0;                // no new chunk while set
  int          hold_position = -1;          // position that may not start while set
  logic        wrong_slot_sent = 1'b0;
  logic        sending_wrong_slot = 1'b0;
  int          device_retrains = 0;
  int          next_position = 0;           // N
  int          epoch = 0;
  logic        rewind_pending = 1'b0;
  int          sending_position = -1;
  int          sending_word = 0;
  int          sending_frame = 0;
  logic        traffic_started = 1'b0;
  longint      traffic_start_ps = 0;
  longint      last_commit_ps = 0;
  longint      bytes_committed = 0;
  int          chunks_sent = 0;
  int          rewinds = 0;
  logic        crc_error_done = 1'b0;
  logic        stall_throttled = 1'b0;      // L held the bridge while acknowledgements stalled

  // relock measurement
  longint      relock_from_ps = -1;
  longint      relock_ps = -1;

  localparam int OUT_LINK = 0, OUT_HEADER = 1, OUT_PAYLOAD = 2, OUT_TRAILER = 3;

  logic [63:0] out_words [$];
  logic        out_trailer [$];
  logic        out_last [$];
  int          out_position [$];
  int          out_kind [$];
  int          train_out = 0;

  // frame on the pads
  int          pad_frame_position = -1;
  int          pad_frame_index = 0;
  int          pad_frame_words = 0;

  task automatic push_word(logic [63:0] w, logic trailer, logic last, int position, int kind);
    out_words.push_back(w);
    out_trailer.push_back(trailer);
    out_last.push_back(last);
    out_position.push_back(position);
    out_kind.push_back(kind);
  endtask

  task automatic clear_words();
    out_words.delete();
    out_trailer.delete();
    out_last.delete();
    out_position.delete();
    out_kind.delete();
  endtask

  task automatic request_rewind(string why);
    if (!rewind_pending) $display("TB rewind to E=%0d requested: %s (t=%0.3f us)",
                                   position_expected, why, $realtime / 1.0e6);
    rewind_pending = 1'b1;
  endtask

  int last_counted = 0;

  task automatic expected_advanced();
    int chunk;
    while (last_counted < position_expected) begin
      if (last_counted < position_count) begin
        chunk = send_chunk[last_counted];
        bytes_committed += chunk_bytes[chunk];
      end
      last_counted++;
    end
    last_commit_ps = $time;
    if (relock_from_ps >= 0 && relock_ps < 0) begin
      relock_ps = $time - relock_from_ps;
      $display("TB MEASURE relock_us=%0.3f", real'(relock_ps) / 1.0e6);
    end
  endtask

  // The device keeps E at a refused chunk, so E seen here must still be its position.
  task automatic watched_abort(logic [63:0] head);
    if (head[55:48] != watch_reason)
      fail($sformatf("ABORT for chunk %0d has reason %s, %s expected: %016h", head[47:32],
                     reason_name(head[55:48]), reason_name(watch_reason), head));
    if (position_expected != watch_position)
      fail($sformatf("E is %0d at the %s ABORT of chunk %0d", position_expected, reason_name(watch_reason),
                     watch_position));
    watch_count++;
    if (watch_once) watch_armed = 1'b0;
  endtask

  // The copy sent after the cut is already on the link, so the one FRAME
  // abort of the cut copy needs no rewind. Any other abort of it fails.
  task automatic cut_abort(logic [63:0] head);
    cut_aborts++;
    if (head[55:48] != REASON_FRAME)
      fail($sformatf("ABORT for cut chunk %0d has reason %s, FRAME expected: %016h", cut_position,
                     reason_name(head[55:48]), head));
    if (cut_aborts > 1)
      fail($sformatf("ABORT number %0d for cut chunk %0d, one expected: %016h", cut_aborts, cut_position, head));
  endtask

  task automatic check_cut();
    if (!cut_done) fail($sformatf("chunk %0d was never cut", cut_chunk));
    if (cut_aborts != 1) fail($sformatf("cut chunk %0d got %0d ABORT records, one expected", cut_position, cut_aborts));
    if (device_retrains != 0) fail($sformatf("the device retrained %0d times in a run without link faults", device_retrains));
    if (rewinds != 0) fail($sformatf("the bridge rewound %0d times after the cut", rewinds));
  endtask

  task automatic open_eye();
    eye_width = '0;
    $display("TB eye opened on every pair (t=%0.3f us)", $realtime / 1.0e6);
  endtask

  task automatic abort_seen(logic [15:0] seq);
    int position;
    position = seq_unwrap(seq, position_expected);
    if (position >= position_expected && position < next_position && sent_epoch[position] == epoch) begin
      request_rewind($sformatf("ABORT for chunk %0d", seq));
      if (abandon_on_abort && !abandon_done) abandon_wanted = 1'b1;
    end
  endtask

  // Leaves the frame on the pads after its payload words so far and sends
  // chunk E from its first frame at once.
  task automatic abandon_for_expected();
    $display("TB chunk %0d abandoned in frame %0d after %0d payload words for chunk %0d, without training (t=%0.3f us)",
             pad_frame_position, pad_frame_index, pad_frame_words, position_expected, $realtime / 1.0e6);
    abandon_done = 1'b1;
    abandon_wanted = 1'b0;
    abandon_position = pad_frame_position;
    clear_words();
    sending_position = -1;
    sending_wrong_slot = 1'b0;
    rewind_pending = 1'b0;
    rewinds++;
    next_position = position_expected;
    epoch++;
  endtask

  task automatic peer_lost();
    device_retrains++;
    if (sending_position >= 0) begin
      $display("TB chunk %0d cut by the link", sending_position);
      clear_words();
      sending_position = -1;
      sending_wrong_slot = 1'b0;
    end
    request_rewind("device retrains");
  endtask

  function automatic logic [63:0] chunk_header(int position, int index);
    logic [63:0] h;
    h = chunk_mem[chunk_base[send_chunk[position]]];
    h[55:50] = 6'(index);
    h[49:34] = 16'(position);
    if (sending_wrong_slot) h[33:32] = h[33:32] ^ 2'b01;
    return h;
  endfunction

  task automatic queue_frame();
    int chunk, count;
    logic [63:0] h, w;
    logic [31:0] crc;
    chunk = send_chunk[sending_position];
    count = chunk_words[chunk] - sending_word;
    if (count > FRAME_WORDS) count = FRAME_WORDS;

    // forbidden cut: part of a frame, then the next chunk from its first frame
    if (chunk == abandon_chunk && !abandon_done && sending_frame == abandon_frame) begin
      push_word(chunk_header(sending_position, sending_frame), 1'b0, 1'b0, sending_position, OUT_HEADER);
      for (int i = 0; i < abandon_word; i++)
        push_word(chunk_mem[chunk_base[chunk] + 1 + sending_word + i], 1'b0, 1'b0, sending_position, OUT_PAYLOAD);
      if (!(next_position < position_count && next_position < position_limit))
        fail($sformatf("no chunk below L to abandon chunk %0d for", sending_position));
      $display("TB chunk %0d abandoned in frame %0d after %0d payload words for chunk %0d, without training (t=%0.3f us)",
               sending_position, sending_frame, abandon_word, next_position, $realtime / 1.0e6);
      abandon_done = 1'b1;
      abandon_position = sending_position;
      sending_wrong_slot = 1'b0;
      start_next();
      chunk = send_chunk[sending_position];
      count = (chunk_words[chunk] > FRAME_WORDS) ? FRAME_WORDS : chunk_words[chunk];
    end

    // planned cut: part of a frame or none, then the chunk from its first frame
    if (chunk == cut_chunk && !cut_done && sending_frame == cut_frame) begin
      if (cut_word > 0) begin
        push_word(chunk_header(sending_position, sending_frame), 1'b0, 1'b0, sending_position, OUT_HEADER);
        for (int i = 0; i < cut_word; i++)
          push_word(chunk_mem[chunk_base[chunk] + 1 + sending_word + i], 1'b0, 1'b0, sending_position, OUT_PAYLOAD);
      end
      $display("TB chunk %0d cut in frame %0d after %0d payload words, sent again from its first frame (t=%0.3f us)",
               sending_position, sending_frame, cut_word, $realtime / 1.0e6);
      cut_done = 1'b1;
      cut_position = sending_position;
      sending_word = 0;
      sending_frame = 0;
      count = (chunk_words[chunk] > FRAME_WORDS) ? FRAME_WORDS : chunk_words[chunk];
    end

    h = chunk_header(sending_position, sending_frame);
    crc = crc_word(CRC_INIT, h);
    push_word(h, 1'b0, 1'b0, sending_position, OUT_HEADER);
    for (int i = 0; i < count; i++) begin
      w = chunk_mem[chunk_base[chunk] + 1 + sending_word + i];
      crc = crc_word(crc, w);
      push_word(w, 1'b0, 1'b0, sending_position, OUT_PAYLOAD);
    end
    crc = crc_final(crc);
    if (chunk == crc_error_chunk && sending_frame == crc_error_frame && !crc_error_done) begin
      crc = crc ^ 32'h0000_0100;
      crc_error_done = 1'b1;
      $display("TB injected a CRC error in frame %0d of chunk %0d (t=%0.3f us)",
               sending_frame, chunk, $realtime / 1.0e6);
    end
    sending_word += count;
    sending_frame++;
    push_word({crc, MARK_EOF, 24'd0}, 1'b1, sending_word == chunk_words[chunk], sending_position, OUT_TRAILER);
    for (int i = 0; i < gap_words && sending_word == chunk_words[chunk]; i++)
      push_word(idle_word(), 1'b1, 1'b0, -1, OUT_LINK);
    if (sending_word == chunk_words[chunk]) begin
      sending_position = -1;
      sending_wrong_slot = 1'b0;
    end
  endtask

  function automatic logic [15:0] offered_offset();
    return stale_ack ? stale_offset : ack_offset;
  endfunction

  function automatic logic [63:0] idle_word();
    return {32'hBC00_0000, 8'h00, offered_offset(), aligned, resend, 6'd0};
  endfunction

  // Chooses the next words to send; called whenever the queue is empty.
  task automatic plan_words();
    logic can_start;
    if (!aligned || !peer_seen) begin
      for (int i = 0; i < 4; i++) push_word(aligned ? locked_word(i) : train_word(i), 1'b0, 1'b0, -1, OUT_LINK);
      return;
    end

    if (sending_position < 0 && rewind_pending) begin
      rewind_pending = 1'b0;
      if (next_position != position_expected) rewinds++;
      next_position = position_expected;
      epoch++;
    end

    // a stalled head chunk that E has not passed within 4 us is resent
    if (sending_position < 0 && position_expected < next_position && sent_epoch[position_expected] == epoch
        && sent_end_ps[position_expected] >= 0 && $time - sent_end_ps[position_expected] > 64'd4_000_000) begin
      request_rewind($sformatf("chunk %0d not committed 4 us after its last frame", position_expected));
      rewind_pending = 1'b0;
      rewinds++;
      next_position = position_expected;
      epoch++;
    end

    if (stalled && enable && next_position < position_count && next_position >= position_limit)
      stall_throttled = 1'b1;

    if (sending_position < 0 && garbage_left > 0) begin
      for (; garbage_left > 0; garbage_left--) push_word(64'h0123_4567_89AB_CDEF, 1'b0, 1'b0, -1, OUT_LINK);
      return;
    end

    if (sending_position < 0 && flood_left > 0) begin
      queue_flood_chunk();
      return;
    end

    can_start = enable && !pause && device_trained && device_ready && next_position < position_count
                && next_position < position_limit && next_position != hold_position;
    if (sending_position < 0 && can_start) start_next();

    if (sending_position >= 0) queue_frame();
    else push_word(idle_word(), 1'b1, 1'b0, -1, OUT_LINK);
  endtask

  task automatic start_next();
    if (next_position >= MAX_POSITIONS) fail("send positions exhausted");
    sending_position = next_position;
    sending_word = 0;
    sending_frame = 0;
    sending_wrong_slot = send_chunk[next_position] == wrong_slot_chunk && !wrong_slot_sent;
    if (sending_wrong_slot) begin
      wrong_slot_sent = 1'b1;
      $display("TB chunk %0d sent with slot %0d in place of %0d (t=%0.3f us)", next_position,
               chunk_mem[chunk_base[wrong_slot_chunk]][33:32] ^ 2'b01,
               chunk_mem[chunk_base[wrong_slot_chunk]][33:32], $realtime / 1.0e6);
    end
    sent_epoch[next_position] = epoch;
    sent_end_ps[next_position] = -1;
    next_position++;
    chunks_sent++;
    if (next_position == burst_end && burst_expected < 0) pause = 1'b1;
    if (!traffic_started) begin
      traffic_started = 1'b1;
      traffic_start_ps = $time;
      $display("TB traffic starts (t=%0.3f us)", $realtime / 1.0e6);
    end
  endtask

  always @(word_taken) begin
    logic [63:0] w;
    int position, kind;
    if (abandon_wanted && out_kind.size() > 0 && out_kind[0] == OUT_PAYLOAD && pad_frame_words > 0
        && pad_frame_position != position_expected)
      abandon_for_expected();
    if (out_words.size() == 0) plan_words();
    w = out_words.pop_front();
    position = out_position.pop_front();
    kind = out_kind.pop_front();
    if (out_trailer.pop_front()) begin
      w[23:0] = {offered_offset(), aligned, resend, 6'd0};
      if (pair_word >= 0) pair_fields(w, kind);
      if (corrupt_r_pending && w[63:56] == MARK_IDLE) corrupt_r(w);
    end
    if (out_last.pop_front() && position >= 0) sent_end_ps[position] = $time;
    if (kind == OUT_HEADER) begin
      pad_frame_position = position;
      pad_frame_index = int'(w[55:50]);
      pad_frame_words = 0;
    end else if (kind == OUT_PAYLOAD) begin
      pad_frame_words++;
    end else begin
      pad_frame_words = 0;
    end
    if (break_chunk >= 0 && break_count == 0 && break_ps == 0 && kind == OUT_PAYLOAD
        && position == chunk_position[break_chunk] && pad_frame_index == break_frame
        && pad_frame_words == break_word + 1) begin
      $display("TB clock break after %0d payload words of frame %0d of chunk %0d (t=%0.3f us)", break_word,
               break_frame, position, $realtime / 1.0e6);
      break_ps = longint'(break_ns) * 1000;
    end
    next_word = w;
  end

  // ==========================================================================
  // Training after a tx reset
  // ==========================================================================

  // A TRAIN sequence is counted only whole and in order. Words of a
  // misaligned TRAIN_LOCKED sequence never form it, because the pattern
  // differs from every rotation of itself and of its complement.
  task automatic watch_training(logic [63:0] w);
    if (w == train_word(train_watch_run)) train_watch_run++;
    else train_watch_run = (w == train_word(0)) ? 1 : 0;
    if (train_watch_run == 4) begin
      train_sequences++;
      if (train_first_ps < 0) train_first_ps = $time;
      $display("TB TRAIN sequence from the device (t=%0.3f us)", $realtime / 1.0e6);
      train_watch_run = 0;
    end
  endtask

  // ==========================================================================
  // Two resend toggles close together
  // ==========================================================================

  localparam int PAIR_SETTLE = 32;          // words of frozen R before the move

  // R and resend of every filled word while the pair runs: the frozen R
  // until pair_go and for PAIR_SETTLE words after it, then R_latest - 4,
  // after pair_lead words R_latest - 2 with resend toggled, and after
  // pair_gap more words R_latest with resend toggled back.
  task automatic pair_fields(inout logic [63:0] w, input int kind);
    int step;
    w[23:8] = pair_frozen;
    w[6] = pair_resend;
    if (!pair_go) return;
    if (kind != OUT_LINK && pair_fault == "") pair_fault = "a chunk frame went out between the resend toggles";
    step = pair_word - PAIR_SETTLE;
    pair_word++;
    if (step < 0) return;
    if (step < pair_lead) begin
      w[23:8] = pair_latest - 16'd4;
    end else if (step < pair_lead + pair_gap) begin
      w[23:8] = pair_latest - 16'd2;
      w[6] = ~pair_resend;
    end else begin
      w[23:8] = pair_latest;
      pair_back_ps = $time;
      pair_word = -1;
      stalled = 1'b0;
    end
    if (step == 0 || step == pair_lead || step == pair_lead + pair_gap)
      $display("TB idle word with R=%0d resend=%0b (t=%0.3f us)", w[23:8], w[6], $realtime / 1.0e6);
  endtask

  // The bridge shows a frozen R while it takes at least five more words,
  // then refuses every frame beyond its R, so that the device holds words
  // to resend. Once the device has been quiet for 2 us the pair goes out
  // in idle words, and the first frame within 4 us of the second toggle
  // must start at R_latest, with no frame below R after it.
  task automatic resend_pair(output string verdict);
    longint deadline, header_quiet_ps;
    int offered;
    verdict = "";
    pause = 1'b1;
    pair_quiet = 1'b1;
    pair_frozen = ack_offset;
    pair_resend = resend;
    pair_word = 0;
    deadline = $time + 50_000_000;
    while (seq_diff(ack_offset, pair_frozen) < 5 && $time < deadline) #(100_000);
    offered = stall_offered;
    stalled = 1'b1;
    pair_latest = ack_offset;
    if (seq_diff(pair_latest, pair_frozen) < 5) begin
      verdict = $sformatf("R moved only from %0d to %0d in 50 us before the resend toggles", pair_frozen, pair_latest);
      return;
    end
    $display("TB R shown at %0d, frames taken to %0d and refused beyond (t=%0.3f us)", pair_frozen, pair_latest,
             $realtime / 1.0e6);

    header_quiet_ps = $time;
    while ($time < deadline) begin
      if (in_frame) header_quiet_ps = $time;
      if (stall_offered > offered && sending_position < 0 && out_words.size() == 0
          && $time - header_quiet_ps > 64'd2_000_000) break;
      #(100_000);
    end
    if ($time >= deadline) begin
      verdict = $sformatf("the device sent no words beyond R %0d to resend, or did not go quiet, within 50 us",
                          pair_latest);
      return;
    end
    pair_go = 1'b1;
    deadline = $time + 10_000_000;
    while (pair_word >= 0 && $time < deadline) #(8_000);
    pair_go = 1'b0;
    if (pair_word >= 0) begin
      pair_word = -1;
      stalled = 1'b0;
      verdict = "the resend toggles never went out";
      return;
    end
    #(4_000_000);

    if (pair_fault != "")
      verdict = pair_fault;
    else if (pair_first_offset < 0)
      verdict = $sformatf("no frame within 4 us of resend toggles %0d ns apart (R %0d, then %0d with the toggle, then %0d with it back): no resend, one from R %0d expected",
                          pair_gap * 8, 16'(pair_latest - 16'd4), 16'(pair_latest - 16'd2), pair_latest, pair_latest);
    else if (pair_first_offset != int'(pair_latest))
      verdict = $sformatf("first frame after resend toggles %0d ns apart at offset %0d, one resend from R %0d expected",
                          pair_gap * 8, pair_first_offset, pair_latest);
    else if (pair_refused > 0)
      verdict = $sformatf("%0d frames below R after the resend from R %0d: more than one resend", pair_refused,
                          pair_latest);
    else
      $display("TB resend from R=%0d %0.3f us after the second toggle (t=%0.3f us)", pair_latest,
               real'(pair_first_ps - pair_back_ps) / 1.0e6, $realtime / 1.0e6);
  endtask

  task automatic resend_pair_end();
    pair_back_ps = -1;
    pair_quiet = 1'b0;
    pause = 1'b0;
  endtask

  // ==========================================================================
  // Faults, time-out and the run summary
  // ==========================================================================

  initial begin
    for (int p = 0; p < 16; p++) skew_ps[p] = 0;
    read_knobs();
    load_vectors();
    if (wrong_slot_chunk >= 0) begin
      if (wrong_slot_chunk >= chunk_count || chunk_mem[chunk_base[wrong_slot_chunk]][31])
        fail($sformatf("+wrong_slot_chunk=%0d names no chunk that continues a file", wrong_slot_chunk));
      watch_position = chunk_position[wrong_slot_chunk];
      watch_reason = REASON_SLOT;
      watch_once = 1'b1;
      watch_armed = 1'b1;
    end
    if (cut_chunk >= 0) begin
      if (cut_chunk >= chunk_count) fail($sformatf("+cut_chunk=%0d names no chunk", cut_chunk));
      if (cut_frame < 0 || cut_frame * FRAME_WORDS >= chunk_words[cut_chunk])
        fail($sformatf("+cut_frame=%0d is not a frame of chunk %0d", cut_frame, cut_chunk));
      if (cut_word < 0 || cut_word > FRAME_WORDS || cut_frame * FRAME_WORDS + cut_word > chunk_words[cut_chunk])
        fail($sformatf("+cut_word=%0d is not inside frame %0d of chunk %0d", cut_word, cut_frame, cut_chunk));
      if (cut_frame == 0 && cut_word == 0) fail("a cut before the first frame cuts nothing");
    end
    if (abandon_chunk >= 0) begin
      if (abandon_chunk + 1 >= chunk_count) fail($sformatf("+abandon_chunk=%0d has no chunk after it", abandon_chunk));
      if (abandon_frame < 0 || abandon_frame * FRAME_WORDS >= chunk_words[abandon_chunk])
        fail($sformatf("+abandon_frame=%0d is not a frame of chunk %0d", abandon_frame, abandon_chunk));
      if (abandon_word < 1 || abandon_frame * FRAME_WORDS + abandon_word >= chunk_words[abandon_chunk]
          || abandon_word >= FRAME_WORDS)
        fail($sformatf("+abandon_word=%0d does not leave frame %0d of chunk %0d unfinished", abandon_word,
                       abandon_frame, abandon_chunk));
    end
    parse_expected_aborts();
  end

  // forwarded clock loss
  initial begin
    #2;
    if (drop_at_us >= 0) begin
      wait (traffic_started);
      #(longint'(drop_at_us) * 1_000_000);
      $display("TB forwarded clock stops for %0d us (t=%0.3f us)", drop_us, $realtime / 1.0e6);
      clock_enable = 1'b0;
      #(longint'(drop_us) * 1_000_000);
      clock_enable = 1'b1;
      relock_from_ps = $time;
      $display("TB forwarded clock returns (t=%0.3f us)", $realtime / 1.0e6);
    end
  end

  // outbound corruption
  initial begin
    #2;
    if (corrupt_at_us >= 0) begin
      wait (traffic_started);
      #(longint'(corrupt_at_us) * 1_000_000);
      corrupt_pending = 1'b1;
    end
  end

  // acknowledgement stall
  initial begin
    #2;
    if (stall_at_us >= 0) begin
      wait (traffic_started);
      #(longint'(stall_at_us) * 1_000_000);
      $display("TB acknowledgements stall for %0d us at R=%0d (t=%0.3f us)", stall_us, ack_offset,
               $realtime / 1.0e6);
      stalled = 1'b1;
      #(longint'(stall_us) * 1_000_000);
      stalled = 1'b0;
      $display("TB acknowledgements resume (t=%0.3f us)", $realtime / 1.0e6);
      $display("TB MEASURE stall_throttled=%0d", stall_throttled);
      toggle_resend("stall ended");
    end
  end

  // ==========================================================================
  // Clock breaks with the bit stream held
  // ==========================================================================

  // A break stops the forwarded clock and the data at a word boundary, and
  // the bit stream goes on with the next word when the clock returns. With
  // +break_r_low or +break_r_ahead every idle word of the first 1 us after
  // the break carries a wrong R, as words decoded across the gearing
  // restart would, and the breaks of a refusal flood carry a fixed R for
  // 0.5 us. The receiver decodes such words only where the gearing
  // restart stops rx_clk before the receiver has answered its stop, and
  // keeps the word alignment, which depends on the phase of the heartbeat
  // divider and of core_clk at the restart. +break_beat and +break_core_ps
  // fix both.
  task automatic hold_stream();
    longint length;
    length = break_ps;
    $display("TB forwarded clock and data stop for %0d ns (t=%0.3f us)", length / 1000, $realtime / 1.0e6);
    #(length);
    if (break_core_ps >= 0) begin
      wait (core_edge_ps >= $time);
      #(break_core_ps);
    end
    edge_time_ps = real'($time);
    break_ps = 0;
    break_count++;
    if (break_r_low || break_r_ahead > 0 || break_r_value >= 0) begin
      corrupt_r_pending = 1'b1;
      corrupt_until_ps = $time + break_r_window_ps;
      break_r_words = 0;
      if (next_word[63:56] == MARK_IDLE) corrupt_r(next_word);
    end
    if (!all_committed()) relock_from_ps = $time;
    $display("TB forwarded clock and data resume where they stopped (t=%0.3f us)", $realtime / 1.0e6);
  endtask

  task automatic corrupt_r(inout logic [63:0] w);
    if ($time >= corrupt_until_ps) begin
      corrupt_r_pending = 1'b0;
      $display("TB %0d idle words after the clock break carried R=%0d in place of %0d", break_r_words, break_r_sent,
               break_r_true);
      return;
    end
    break_r_true = w[23:8];
    break_r_sent = w[23:8];
    if (break_r_value >= 0) begin
      break_r_sent = 16'(break_r_value);
    end else if (break_r_ahead > 0) begin
      break_r_sent = w[23:8] + 16'(break_r_ahead);
    end else begin
      for (int b = 15; b >= 0 && break_r_sent == break_r_true; b--)
        if (break_r_true[b]) break_r_sent[b] = 1'b0;
      if (break_r_sent == break_r_true) fail("premise: R is 0 at the clock break, so no bit of it can be cleared");
    end
    w[23:8] = break_r_sent;
    break_r_words++;
  endtask

  task automatic clock_break();
    break_ps = longint'(break_ns) * 1000;
    wait (break_ps == 0);
  endtask

  task automatic wait_trained_again(int retrains, string after);
    longint deadline;
    deadline = $time + 1_000_000_000;
    while (!(device_retrains > retrains && device_trained && peer_seen) && $time < deadline) #(100_000);
    if (!(device_retrains > retrains && device_trained && peer_seen))
      fail($sformatf("device receiver not trained again within 1 ms of %s", after));
    $display("TB device receiver trained again after %s (t=%0.3f us)", after, $realtime / 1.0e6);
  endtask

  // The file is held until the break is over, so that traffic resumes
  // after it.
  task automatic idle_break();
    logic [31:0] error;
    longint      deadline;
    int          retrains;
    wait (enable);
    tb_top.scenario_busy = 1'b1;
    deadline = $time + 1_000_000_000;
    while (!(position_expected == hold_position && next_position == hold_position && sending_position < 0
             && out_words.size() == 0 && current_file >= break_idle_file && !in_frame && quiet_since_ps >= 0
             && $time - quiet_since_ps > 64'd5_000_000) && $time < deadline)
      #(100_000);
    if ($time >= deadline)
      fail($sformatf("premise: records before file %0d not all acknowledged within 1 ms", file_id[break_idle_file]));
    tb_top.qspi_read(REG_ERROR, error);
    if (error[5]) fail($sformatf("premise: ERROR reads %08h before the clock break", error));
    $display("TB link idle at R=%0d with every record acknowledged (t=%0.3f us)", ack_offset, $realtime / 1.0e6);

    retrains = device_retrains;
    clock_break();
    wait_trained_again(retrains, $sformatf("a %0d ns clock break", break_ns));
    tb_top.qspi_read(REG_ERROR, error);
    if (error[5])
      fail($sformatf("ERROR reads %08h after a %0d ns clock break whose idle words of the first 1 us after it carried R=%0d in place of %0d: BAD_ACK set",
                     error, break_ns, break_r_sent, break_r_true));
    hold_position = -1;
    tb_top.scenario_busy = 1'b0;
  endtask

  // The bridge refuses every return frame from the start of the traffic,
  // so R stays where it was and the device holds the words beyond it. After
  // the break and the retraining it takes frames again and asks for a
  // resend, which must start at R.
  task automatic held_break();
    longint deadline;
    int     retrains;
    wait (enable);
    wait (traffic_started);
    tb_top.scenario_busy = 1'b1;
    stalled = 1'b1;
    $display("TB bridge refuses every return frame beyond R=%0d from now on (t=%0.3f us)", ack_offset,
             $realtime / 1.0e6);
    deadline = $time + 1_000_000_000;
    while (!(stall_offered >= break_held_words && sending_position < 0 && out_words.size() == 0 && !in_frame
             && $time - device_frame_ps > 64'd2_000_000) && $time < deadline)
      #(100_000);
    if ($time >= deadline)
      fail($sformatf("premise: %0d words offered beyond R=%0d within 1 ms, or the link not idle, %0d wanted",
                     stall_offered, ack_offset, break_held_words));
    if (break_r_ahead > 0 && break_r_ahead >= stall_offered)
      fail($sformatf("premise: R plus %0d lies beyond the %0d words held", break_r_ahead, stall_offered));
    $display("TB link idle with %0d words held beyond R=%0d (t=%0.3f us)", stall_offered, ack_offset,
             $realtime / 1.0e6);

    retrains = device_retrains;
    clock_break();
    wait_trained_again(retrains, $sformatf("a %0d ns clock break", break_ns));
    deadline = $time + 100_000_000;
    while ((in_frame || $time - device_frame_ps < 64'd2_000_000) && $time < deadline) #(100_000);
    stalled = 1'b0;
    break_resend_check = 1'b1;
    toggle_resend("acknowledgements resume after the clock break");
    tb_top.scenario_busy = 1'b0;
  endtask

  initial begin
    #3;
    void'($value$plusargs("break_beat=%d", break_beat));
    void'($value$plusargs("break_core_ps=%d", break_core_ps));
    if ((break_beat >= 0 || break_core_ps >= 0) && !beat_probe_present)
      fail("no heartbeat probe in this build for +break_beat or +break_core_ps");
    if (break_beat > 3) fail("+break_beat outside 0 to 3");
    if (break_idle_file >= 0) begin
      if (break_idle_file < 1 || break_idle_file >= file_count)
        fail($sformatf("+break_idle_file=%0d needs a file after the first", break_idle_file));
      hold_position = chunk_position[file_first_chunk[break_idle_file]];
      idle_break();
    end else if (break_held_words > 0) begin
      held_break();
    end else if (break_chunk >= 0) begin
      if (break_chunk >= chunk_count) fail($sformatf("+break_chunk=%0d names no chunk", break_chunk));
      if (break_frame < 0 || break_word < 0 || break_word >= FRAME_WORDS
          || (break_frame * FRAME_WORDS + break_word + 1 > chunk_words[break_chunk]))
        fail($sformatf("+break_frame=%0d +break_word=%0d leave no payload word of chunk %0d after the break",
                       break_frame, break_word, break_chunk));
    end
  end

  // ==========================================================================
  // Core reset support
  // ==========================================================================

  int committed_at_reset = 0;

  task automatic core_reset_begin();
    pause = 1'b1;
    core_resets++;
    committed_at_reset = position_expected;
    $display("TB core reset: chunks below %0d seen committed, %0d sent (t=%0.3f us)",
             committed_at_reset, next_position, $realtime / 1.0e6);
  endtask

  // Waits for the whole return stream, checks the FILE_LOST records and sends
  // every unfinished file again from its first chunk at the current E.
  task automatic core_reset_finish();
    int first_open, position, chunk;
    quiet_since_ps = -1;
    while (!(aligned && peer_seen && device_trained && device_ready && sending_position < 0
             && quiet_since_ps >= 0 && $time - quiet_since_ps > 64'd5_000_000))
      #(100_000);

    burst_expected = position_expected;
    first_open = -1;
    for (int f = 0; f < file_count; f++) begin
      if (!file_ended[f] && first_open < 0) first_open = f;
      if (!file_ended[f] && !file_lost_seen[f] && chunk_position[file_first_chunk[f]] < committed_at_reset)
        fail($sformatf("file %0d was in flight at the core reset but got no FILE_LOST", file_id[f]));
    end

    if (first_open >= 0) begin
      position = position_expected;
      for (int f = first_open; f < file_count; f++) begin
        for (int i = 0; i < file_chunks[f]; i++) begin
          chunk = file_first_chunk[f] + i;
          if (position >= MAX_POSITIONS) fail("send positions exhausted");
          send_chunk[position] = chunk;
          chunk_position[chunk] = position;
          sent_epoch[position] = -1;
          sent_end_ps[position] = -1;
          position++;
        end
        file_lost_seen[f] = 1'b0;
      end
      position_count = position;
      $display("TB resending from file %0d at sequence %0d (t=%0.3f us)", file_id[first_open],
               position_expected, $realtime / 1.0e6);
    end
    rewind_pending = 1'b0;
    next_position = position_expected;
    epoch++;
    pause = 1'b0;
  endtask

  // ==========================================================================
  // Core power-up after a PLL B unlock
  // ==========================================================================

  // In words with the ready bit set, E falls only when the core has powered
  // up again. Words sent while a tx reset holds the core to tx crossing
  // carry E = 0 with the ready bit clear. The return stream then
  // starts again from offset 0, and every file without an accepted FILE_END
  // is sent again from its first chunk at sequence 0, which is a position
  // past every earlier one with the same low 16 bits. The controller enables
  // the slots again before tb_top clears the pause.

  task automatic core_restart();
    int base, position, chunk;
    if (!restart_allowed)
      fail($sformatf("E fell from %0d to %0d without a PLL B unlock", 16'(position_expected), device_expected));
    restarts++;
    $display("TB E fell from %0d to %0d: the core powered up again, R set to 0 (t=%0.3f us)",
             16'(position_expected), device_expected, $realtime / 1.0e6);
    ack_offset = '0;
    resend_waiting = 1'b0;
    restart_first_frame = 1'b1;
    record.delete();
    aborts_at_restart = aborts_seen;
    lost_at_restart = lost_seen;
    expect_pointer = file_expect_start[current_file];
    expect_record = file_record_start[current_file];
    row_in_file = 0;

    base = (((position_count > next_position ? position_count : next_position) >> 16) + 1) << 16;
    position = base;
    for (int f = current_file; f < file_count; f++) begin
      for (int i = 0; i < file_chunks[f]; i++) begin
        chunk = file_first_chunk[f] + i;
        if (position >= MAX_POSITIONS) fail("send positions exhausted");
        send_chunk[position] = chunk;
        chunk_position[chunk] = position;
        sent_epoch[position] = -1;
        sent_end_ps[position] = -1;
        position++;
      end
      file_lost_seen[f] = 1'b0;
    end
    position_count = position;
    position_expected = base;
    position_limit = base;
    last_counted = base;
    next_position = base;
    clear_words();
    sending_position = -1;
    sending_wrong_slot = 1'b0;
    rewind_pending = 1'b0;
    epoch++;
    pause = 1'b1;
    if (current_file < file_count)
      $display("TB resending from file %0d at sequence 0 once the slots are enabled", file_id[current_file]);
  endtask

  // ==========================================================================
  // Core reset with a burst in the descriptor path
  // ==========================================================================

  // The bridge holds chunk burst_chunk, commands a core reset over QSPI and
  // releases burst_chunks short chunks back to back burst_lead_ns before the
  // command's last SCK edge, so that the receiver takes every one of them
  // before it stops and the drain takes some of their descriptors. It sends
  // nothing more until the reset is over.

  // probes (tb_desc_probe, tb_core_stop_probe)
  logic       probe_present = 1'b0;
  logic       stop_probe_present = 1'b0;
  longint     desc_seen_ps [MAX_POSITIONS];   // START or ABORT written, by position
  logic [7:0] desc_abort_reason [MAX_POSITIONS];
  longint     commit_taken_ps [MAX_POSITIONS];
  longint     stop_begin_ps = -1;
  longint     stop_end_ps = -1;
  int         drained [MAX_POSITIONS];        // descriptors taken during the stop, by position
  string      drain_list = "";
  longint     flush_ps = -1;
  int         flush_waiting = -1;
  string      flush_list = "";

  function automatic logic burst_position(int position);
    return burst_start >= 0 && position >= burst_start && position < burst_end;
  endfunction

  task automatic desc_written(logic [1:0] kind, logic [15:0] seq, logic [7:0] reason);
    int position;
    position = seq_unwrap(seq, position_expected);
    if (position < 0 || position >= MAX_POSITIONS) return;
    if (kind == 2'd0 || kind == 2'd2) desc_seen_ps[position] = $time;
    if (kind == 2'd2) desc_abort_reason[position] = reason;
  endtask

  task automatic desc_taken(logic [1:0] kind, logic [15:0] seq);
    int position;
    string name;
    position = seq_unwrap(seq, position_expected);
    if (!burst_position(position)) return;
    if (stop_begin_ps >= 0 && stop_end_ps < 0) begin
      case (kind)
        2'd0:    name = "START";
        2'd1:    name = "COMMIT";
        2'd2:    name = "ABORT";
        default: name = "MARK";
      endcase
      drained[position]++;
      drain_list = {drain_list, " ", name, $sformatf(" %0d", position)};
    end else if (kind == 2'd1 && stop_begin_ps < 0) begin
      commit_taken_ps[position] = $time;
    end
  endtask

  task automatic core_stop_changed(logic request);
    if (burst_start < 0 || burst_expected >= 0) return;
    if (request && stop_begin_ps < 0) stop_begin_ps = $time;
    if (!request && stop_begin_ps >= 0 && stop_end_ps < 0) stop_end_ps = $time;
    if (request) $display("TB core stop begins (t=%0.3f us)", $realtime / 1.0e6);
    else         $display("TB core stop ends, core reset asserted (t=%0.3f us)", $realtime / 1.0e6);
  endtask

  task automatic desc_flushed(int waiting, string list);
    if (waiting > 0 || burst_start >= 0)
      $display("TB descriptor FIFO reset with %0d descriptors waiting:%s (t=%0.3f us)", waiting, list,
               $realtime / 1.0e6);
    if (burst_start >= 0 && flush_ps < 0) begin
      flush_ps = $time;
      flush_waiting = waiting;
      flush_list = list;
    end
  endtask

  task automatic burst_core_reset();
    longint release_ps;
    int retrains, position, committed, taken, count;
    logic [7:0] reason;
    if (!probe_present) fail("no descriptor FIFO probe in this build for the core reset burst");
    if (!stop_probe_present) fail("no core stop probe in this build for the core reset burst");
    position = chunk_position[burst_chunk];
    while (!(enable && position_expected == position && next_position == position && sending_position < 0
             && position_limit - position >= burst_chunks))
      #(100_000);
    tb_top.scenario_busy = 1'b1;
    burst_start = position;
    burst_end = position + burst_chunks;
    burst_abort_base = abort_position.size();
    flush_ps = -1;
    flush_waiting = -1;
    retrains = device_retrains;
    core_resets++;
    $display("TB core reset commanded with a burst of %0d chunks from chunk %0d held (t=%0.3f us)", burst_chunks,
             position, $realtime / 1.0e6);

    // last SCK rising edge of the write: 13.5 nibble periods after CS_N falls
    release_ps = $time + 27 * tb_top.sck_half_ps - longint'(burst_lead_ns) * 1000;
    tb_top.core_reset_sent = 1'b1;
    fork
      tb_top.qspi_write(REG_CONTROL, 32'h0000_0004);
      begin
        #(release_ps - $time);
        hold_position = burst_end;
        $display("TB burst released (t=%0.3f us)", $realtime / 1.0e6);
      end
    join

    // premise: the receiver took the whole burst before it stopped, the
    // resolver committed burst_committed chunks of it before the stop and the
    // drain took descriptors of burst_drained chunks
    for (int i = 0; i < 200 && stop_end_ps < 0; i++) #(100_000);
    committed = 0;
    taken = 0;
    for (int p = burst_start; p < burst_end; p++) begin
      if (commit_taken_ps[p] >= 0) committed++;
      if (drained[p] > 0) taken++;
    end
    if (stop_end_ps < 0)
      burst_verdict = "no core stop ended within 20 us of the core reset command";
    else if (flush_ps < stop_begin_ps || flush_ps > stop_end_ps)
      burst_verdict = "the descriptor FIFO was not reset during the core stop";
    for (int p = burst_start; p < burst_end && burst_verdict == ""; p++)
      if (desc_seen_ps[p] < 0 || desc_seen_ps[p] > flush_ps)
        burst_verdict = $sformatf("burst chunk %0d did not reach the receiver before it stopped for the core reset", p);
    if (burst_verdict == "" && committed < burst_committed)
      burst_verdict = $sformatf("%0d burst chunks were committed before the core stop, at least %0d wanted",
                                committed, burst_committed);
    if (burst_verdict == "" && taken < burst_drained)
      burst_verdict = $sformatf("the drain took descriptors of %0d burst chunks, at least %0d wanted", taken,
                                burst_drained);
    if (drain_list == "") drain_list = " none";
    $display("TB burst: chunks %0d to %0d, %0d committed before the stop, taken by the drain:%s", burst_start,
             burst_end - 1, committed, drain_list);
    if (burst_verdict != "") fail(burst_verdict);

    while (device_retrains == retrains) #(100_000);
    committed_at_reset = position_expected;
    tb_top.access_after_reset("core", "core reset command");
    #(30_000_000);
    if (tb_top.timestamp_in_flight) tb_top.timestamp_reset_check();
    hold_position = -1;
    core_reset_finish();

    // outcome: the FIFO was empty at its reset, E stopped at the first chunk
    // not committed, and each later chunk of the burst has one ABORT
    if (burst_verdict == "" && flush_waiting != 0)
      burst_verdict = $sformatf("the descriptor FIFO reset discarded %0d descriptors:%s", flush_waiting, flush_list);
    if (burst_verdict == "" && burst_expected != burst_start + committed)
      burst_verdict = $sformatf("E is %0d after the core reset, %0d burst chunks were committed from %0d",
                                burst_expected, committed, burst_start);
    for (int p = burst_start; p < burst_end && burst_verdict == ""; p++) begin
      count = 0;
      reason = 8'd0;
      for (int i = burst_abort_base; i < abort_position.size(); i++)
        if (abort_position[i] == p) begin
          count++;
          reason = abort_reason[i];
        end
      if (p < burst_expected && count != 0)
        burst_verdict = $sformatf("committed chunk %0d got %0d ABORT records after the core reset", p, count);
      else if (p >= burst_expected && count != 1)
        burst_verdict = $sformatf("chunk %0d got %0d ABORT records after the core reset, one expected (E=%0d)", p,
                                  count, burst_expected);
      else if (p >= burst_expected && reason != REASON_CORE && !(desc_abort_reason[p] != 8'd0
               && desc_abort_reason[p] != REASON_RX_RESET && reason == desc_abort_reason[p]))
        burst_verdict = $sformatf("ABORT for chunk %0d has reason %s, CORE or the receiver's own reason expected", p,
                                  reason_name(reason));
    end
    if (burst_verdict == "" && burst_order_fault != "") burst_verdict = burst_order_fault;
    $display("TB burst: E=%0d after the core reset", burst_expected);
    if (burst_verdict != "") $display("TB burst: %s", burst_verdict);
    tb_top.scenario_busy = 1'b0;
  endtask

  initial begin
    #3;
    if (burst_chunk >= 0) begin
      if (burst_chunk + burst_chunks > chunk_count || burst_chunks < 1)
        fail($sformatf("+burst_chunk=%0d +burst_chunks=%0d name no run of chunks", burst_chunk, burst_chunks));
      for (int p = 0; p < MAX_POSITIONS; p++) begin
        desc_seen_ps[p] = -1;
        desc_abort_reason[p] = 8'd0;
        commit_taken_ps[p] = -1;
        drained[p] = 0;
      end
      hold_position = chunk_position[burst_chunk];
      wait (enable);
      burst_core_reset();
    end
  end

  // ==========================================================================
  // Refusal floods
  // ==========================================================================

  // Once E has settled, the bridge sends flood_chunks one-byte chunks back
  // to back, each refused for the reason of its kind, in turn from
  // +flood_kinds. DUP takes E-1 down to E-flood_dup_depth, GAP E+1 to E+5
  // as a whole file, SLOT_OFF a first chunk at E on flood_off_slot and
  // NOT_OPEN a later chunk at E. With +stale_ack the link words carry the R
  // of before the traffic while every frame is taken, so the transmit FIFO
  // fills and E stands still before the flood. The flood_event then follows
  // the flood, and the bridge sends its true R again flood_resume_us after
  // the event.

  function automatic int flood_sent_at(int offset);
    int count;
    count = 0;
    if (offset >= -8 && offset <= 8)
      for (int r = 0; r < 16; r++) count += flood_sent[offset + 8][r];
    return count;
  endfunction

  function automatic int flood_reason_total(logic [7:0] reason, logic received);
    int count;
    count = 0;
    for (int o = 0; o < 17; o++) count += received ? flood_got[o][reason[3:0]] : flood_sent[o][reason[3:0]];
    return count;
  endfunction

  function automatic int flood_dup_records();
    return flood_reason_total(REASON_DUP, 1'b1);
  endfunction

  task automatic queue_flood_chunk();
    logic [7:0]  reason;
    logic [63:0] header, payload;
    logic [31:0] crc;
    logic [15:0] file;
    logic [1:0]  slot;
    logic        first, last;
    int          offset, earlier;
    reason  = flood_kind[flood_index % flood_kind.size()];
    earlier = flood_index / flood_kind.size();
    file    = file_id[flood_file];
    slot    = chunk_mem[chunk_base[file_first_chunk[flood_file]]][33:32];
    first   = 1'b0;
    last    = 1'b0;
    offset  = 0;
    case (reason)
      REASON_DUP: offset = -1 - earlier % flood_dup_depth;
      REASON_GAP: begin
        offset = 1 + earlier % 5;
        first = 1'b1;
        last = 1'b1;
        file = file + 16'd1;
      end
      REASON_SLOT_OFF: begin
        first = 1'b1;
        slot = 2'(flood_off_slot);
        file = file + 16'd2;
      end
      default: ;
    endcase
    header  = {MARK_SOF, 6'd0, 16'(flood_base + offset), slot, first, last, 14'd0, file};
    payload = 64'h0000_0000_0000_0031;
    crc = crc_final(crc_word(crc_word(CRC_INIT, header), payload));
    push_word(header, 1'b0, 1'b0, -1, OUT_LINK);
    push_word(payload, 1'b0, 1'b0, -1, OUT_LINK);
    push_word({crc, MARK_EOF, 24'd0}, 1'b1, 1'b0, -1, OUT_LINK);
    flood_sent[offset + 8][reason[3:0]]++;
    flood_index++;
    flood_left--;
  endtask

  function automatic void flood_record(logic [63:0] head);
    int offset;
    offset = seq_diff(head[47:32], 16'(flood_base));
    if (flood_sent_at(offset) == 0) return;
    flood_got[offset + 8][head[51:48]]++;
    if (flood_event == "core" && flood_event_ps >= 0 && !flood_lost_seen && flood_order_fault == "")
      flood_order_fault = $sformatf("ABORT %s of sequence %0d arrived before the core reset's FILE_LOST",
                                    reason_name(head[55:48]), head[47:32]);
  endfunction

  task automatic flood_read_counter(output int value);
    logic [31:0] word;
    tb_top.qspi_write(REG_CONTROL, 32'h0000_0100);
    tb_top.qspi_read(REG_COUNTER + 16'h0001, word);
    value = int'(word);
  endtask

  task automatic refusal_flood();
    logic [31:0] status, link_state;
    longint      deadline;
    int          retrains, held, counter;

    wait (enable);
    if (tb_top.enable_mask[flood_off_slot])
      fail($sformatf("+flood_off_slot=%0d names a slot that the case enables", flood_off_slot));
    if (flood_kinds != "" && flood_kind.size() == 0) fail($sformatf("+flood_kinds=%s names no refusal", flood_kinds));
    if (flood_event != "" && flood_event != "core" && flood_event != "rx" && flood_event != "clock")
      fail($sformatf("+flood_event=%s is not core, rx or clock", flood_event));
    if ($test$plusargs("stale_ack")) begin
      stale_offset = ack_offset;
      stale_ack = 1'b1;
      $display("TB bridge takes every frame but sends R=%0d from now on (t=%0.3f us)", stale_offset,
               $realtime / 1.0e6);
    end

    // settled: E still under a stale R, else the whole stream acknowledged
    wait (traffic_started);
    if (stale_ack) begin
      while (!(sending_position < 0 && last_commit_ps > traffic_start_ps && quiet_since_ps >= 0
               && $time - last_commit_ps > longint'(flood_quiet_us) * 1_000_000
               && $time - quiet_since_ps > longint'(flood_quiet_us) * 1_000_000))
        #(100_000);
      held = int'(ack_offset - stale_offset);
      $display("TB E=%0d and the return stream still for %0d us, %0d words held beyond the stale R (t=%0.3f us)",
               position_expected, flood_quiet_us, held, $realtime / 1.0e6);
      if (file_ended[file_count - 1])
        fail("premise: the file ended before the transmit FIFO filled");
      if (held < 2000)
        fail($sformatf("premise: %0d words held beyond the stale R, the transmit FIFO holds 2048", held));
    end else begin
      while (!(stream_done && all_committed() && sending_position < 0 && quiet_since_ps >= 0
               && $time - quiet_since_ps > 64'd1_000_000))
        #(100_000);
    end
    if (position_expected < flood_dup_depth || position_expected == 0)
      fail($sformatf("premise: E=%0d leaves no %0d committed chunks for DUP", position_expected, flood_dup_depth));
    flood_read_counter(flood_counter_before);

    // flood
    flood_file = chunk_file[send_chunk[position_expected - 1]];
    flood_base = position_expected;
    $display("TB flood of %0d refused chunks (%s) at E=%0d, aborted chunks counter %0d (t=%0.3f us)", flood_chunks,
             flood_kinds, flood_base, flood_counter_before, $realtime / 1.0e6);
    flood_left = flood_chunks;
    while (!(flood_left == 0 && out_words.size() == 0)) #(8_000);

    // Wait 1 us after the last word, so that a clock loss cuts no refusal
    // still in the receiver's pipeline.
    #(1_000_000);
    $display("TB flood sent, %0d ABORT records so far (t=%0.3f us)", aborts_seen, $realtime / 1.0e6);

    if (flood_event == "") begin
      while (!(quiet_since_ps >= 0 && $time - quiet_since_ps > 64'd5_000_000)) #(100_000);
      tb_top.scenario_busy = 1'b0;
      return;
    end

    // event, then the true R again after flood_resume_us
    retrains = device_retrains;
    flood_event_expected = position_expected;
    flood_event_next = next_position;
    flood_event_aborts = abort_position.size();
    if (flood_event == "clock") flood_event_name = "clock loss";
    else flood_event_name = {flood_event, " reset"};
    $display("TB %s after the flood, %0d chunks in flight (t=%0.3f us)", flood_event_name,
             flood_event_next - flood_event_expected, $realtime / 1.0e6);
    flood_event_ps = $time;
    if (flood_event == "core") begin
      core_reset_begin();
      tb_top.core_reset_sent = 1'b1;
      tb_top.qspi_write(REG_CONTROL, 32'h0000_0004);
    end else if (flood_event == "rx") begin
      tb_top.qspi_write(REG_CONTROL, 32'h0000_0001);
      if (flood_framing > 0 || flood_breaks > 0) flood_second_loss(retrains);
    end else begin
      clock_enable = 1'b0;
      #(5_000_000);
      clock_enable = 1'b1;
      $display("TB forwarded clock returns (t=%0.3f us)", $realtime / 1.0e6);
    end
    deadline = $time + longint'(flood_resume_us + retrain_within_us) * 1_000_000;
    fork
      begin
        #(longint'(flood_resume_us) * 1_000_000);
        if ((flood_framing > 0 || flood_breaks > 0)
            && flood_reason_total(REASON_DUP, 1'b0) - flood_dup_records() <= 194)
          fail($sformatf("premise: %0d of %0d DUP records held in the device at the true R, the abort list holds 194 in an rx reset sequence",
                         flood_reason_total(REASON_DUP, 1'b0) - flood_dup_records(), flood_reason_total(REASON_DUP, 1'b0)));
        stale_ack = 1'b0;
        flood_resume_ps = $time;
        $display("TB bridge sends R=%0d again (t=%0.3f us)", ack_offset, $realtime / 1.0e6);
      end
      begin
        // the receiver aligns again while the second drain waits, so only
        // the training that follows its rx reset counts
        if (flood_framing > 0 || flood_breaks > 0) begin
          wait (flood_resume_ps >= 0);
          retrains = device_retrains;
        end
        while (!(device_retrains > retrains && device_trained && peer_seen) && $time < deadline) #(100_000);
        if (device_retrains > retrains && device_trained && peer_seen) flood_trained_ps = $time;
      end
    join
    if (flood_trained_ps < 0) begin
      tb_top.qspi_read(REG_STATUS, status);
      tb_top.qspi_read(REG_LINK_STATE, link_state);
      flood_read_counter(counter);
      fail({$sformatf("device receiver not trained again %0d us after the bridge sent R again ", retrain_within_us),
            $sformatf("(%0d TRAIN since the %s, STATUS %08h, LINK_STATE %08h, aborted chunks counter %0d, ",
                      device_retrains - retrains, flood_event_name, status, link_state, counter),
            $sformatf("%0d of %0d DUP records)", flood_dup_records(), flood_reason_total(REASON_DUP, 1'b0))});
      return;
    end
    $display("TB device receiver trained again %0.3f us after the bridge sent R again (t=%0.3f us)",
             real'(flood_trained_ps - flood_resume_ps) / 1.0e6, $realtime / 1.0e6);

    // the flood's records once the return link moves again
    deadline = $time + longint'(records_within_us) * 1_000_000;
    while (flood_dup_records() < flood_reason_total(REASON_DUP, 1'b0) && $time < deadline) #(100_000);
    if (flood_dup_records() < flood_reason_total(REASON_DUP, 1'b0)) begin
      tb_top.qspi_read(REG_STATUS, status);
      tb_top.qspi_read(REG_LINK_STATE, link_state);
      flood_read_counter(counter);
      fail({$sformatf("%0d of %0d DUP records %0d us after the device receiver trained again ", flood_dup_records(),
                      flood_reason_total(REASON_DUP, 1'b0), records_within_us),
            $sformatf("(R=%0d, %0d records of the file, STATUS %08h, LINK_STATE %08h, aborted chunks counter %0d)",
                      ack_offset, expect_record, status, link_state, counter)});
      return;
    end
    $display("TB %0d DUP records of the flood received (t=%0.3f us)", flood_dup_records(), $realtime / 1.0e6);
    if (flood_event == "core") core_reset_finish();
    tb_top.scenario_busy = 1'b0;
  endtask

  initial begin
    string text, item;
    int    number;
    #3;
    void'($value$plusargs("flood_chunks=%d", flood_chunks));
    void'($value$plusargs("flood_kinds=%s", flood_kinds));
    void'($value$plusargs("flood_dup_depth=%d", flood_dup_depth));
    void'($value$plusargs("flood_off_slot=%d", flood_off_slot));
    void'($value$plusargs("flood_event=%s", flood_event));
    void'($value$plusargs("flood_resume_us=%d", flood_resume_us));
    void'($value$plusargs("flood_quiet_us=%d", flood_quiet_us));
    void'($value$plusargs("retrain_within_us=%d", retrain_within_us));
    void'($value$plusargs("records_within_us=%d", records_within_us));
    void'($value$plusargs("flood_framing=%d", flood_framing));
    if (flood_framing > 0 && flood_event != "rx") fail("+flood_framing needs +flood_event=rx");

    // clock breaks in place of the framing loss
    void'($value$plusargs("flood_breaks=%d", flood_breaks));
    if ($value$plusargs("flood_break_ns=%s", text))
      for (int i = 0; i < list_length(text); i++) begin
        list_number(text, i, "+flood_break_ns", number);
        flood_break_ns.push_back(number);
      end
    if ($value$plusargs("flood_break_r=%s", text))
      for (int i = 0; i < list_length(text); i++) begin
        list_number(text, i, "+flood_break_r", number);
        flood_break_r.push_back(number);
      end
    void'($value$plusargs("flood_break_gap_us=%d", flood_break_gap_us));
    void'($value$plusargs("flood_break_retrain_us=%d", flood_break_retrain_us));
    if (flood_breaks > 0 && (flood_event != "rx" || !$test$plusargs("stale_ack")))
      fail("+flood_breaks needs +flood_event=rx and +stale_ack");
    if (flood_breaks > 0 && (flood_framing > 0 || break_ns > 0))
      fail("+flood_breaks excludes +flood_framing and +break_ns");
    if (flood_breaks > 0 && (flood_break_ns.size() == 0 || flood_break_r.size() != flood_break_ns.size()))
      fail("+flood_breaks needs +flood_break_ns and one +flood_break_r value for each break");
    foreach (flood_break_ns[i])
      if (flood_break_ns[i] < 2100) fail("+flood_break_ns below the 2,100 ns that the interface allows for a break");
    foreach (flood_break_r[i])
      if (flood_break_r[i] < 0 || flood_break_r[i] > 65535) fail("+flood_break_r outside 0 to 65535");
    for (int o = 0; o < 17; o++)
      for (int r = 0; r < 16; r++) begin
        flood_sent[o][r] = 0;
        flood_got[o][r] = 0;
      end
    if (flood_chunks > 0) begin
      text = {flood_kinds, ","};
      item = "";
      for (int i = 0; i < text.len(); i++)
        if (text[i] != ",") item = {item, text.substr(i, i)};
        else if (item != "") begin
          if (item != "DUP" && item != "GAP" && item != "SLOT_OFF" && item != "NOT_OPEN")
            fail($sformatf("+flood_kinds item %s is not DUP, GAP, SLOT_OFF or NOT_OPEN", item));
          flood_kind.push_back(reason_code(item));
          item = "";
        end
      if (flood_dup_depth < 1 || flood_dup_depth > 8) fail("+flood_dup_depth outside 1 to 8");
      if (flood_off_slot < 0 || flood_off_slot > 3) fail("+flood_off_slot outside 0 to 3");
      tb_top.scenario_busy = 1'b1;
      refusal_flood();
    end
  end

  // Icarus has no ref arguments, so a comma list is read one item at a time
  function automatic int list_length(string text);
    int count;
    count = (text.len() > 0) ? 1 : 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ",") count++;
    return count;
  endfunction

  task automatic list_number(input string text, input int index, input string name, output int value);
    string item;
    int    field;
    item  = "";
    field = 0;
    value = 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ",") field++;
      else if (field == index) item = {item, text.substr(i, i)};
    if (item == "" || $sscanf(item, "%d", value) != 1)
      fail($sformatf("%s item %0d (%s) is not a number", name, index + 1, item));
  endtask

  // With +flood_framing=n the receiver trains again under the stale R after
  // the rx reset, n more refusals follow, and then four words that are
  // neither training, idle nor a header, so that the receiver loses framing
  // and the drain of the second rx reset sequence finds the abort list full.
  // +flood_breaks=n sends the clock breaks of +flood_break_ns in place of
  // the four words.
  task automatic flood_second_loss(inout int retrains);
    wait_trained_again(retrains, "the rx reset under the stale R");
    flood_left = flood_framing + flood_breaks;
    while (!(flood_left == 0 && out_words.size() == 0)) #(8_000);
    #(1_000_000);
    retrains = device_retrains;
    if (flood_breaks > 0) begin
      flood_clock_breaks();
      return;
    end
    garbage_left = 4;
    while (!(garbage_left == 0 && out_words.size() == 0)) #(8_000);
    flood_event_name = "framing loss";
    $display("TB %0d more refused chunks and four words that are neither training, idle nor a header sent, %0d DUP records so far (t=%0.3f us)",
             flood_framing, flood_dup_records(), $realtime / 1.0e6);
  endtask

  // The first break starts an rx reset sequence whose drain waits for R,
  // and each later one falls inside that sequence, flood_break_gap_us after
  // the restart of the break before it. The idle words of the first 0.5 us
  // after a break carry the R of +flood_break_r. After every break the
  // device must send TRAIN and train again, and ERROR must show LINK_LOST
  // without BAD_ACK. LINK_LOST is cleared each time, so that every break
  // must set it again.
  task automatic flood_clock_breaks();
    logic [31:0] status, error, losses;
    longint      restart_ps, deadline;
    int          retrains, held;
    string       name;

    tb_top.qspi_read(REG_ERROR, error);
    if ((error & ~32'h0000_0001) != 0) fail($sformatf("premise: ERROR reads %08h before the first clock break", error));
    held = int'(ack_offset - stale_offset);
    restart_ps = -1;
    retrains = device_retrains;
    foreach (flood_break_ns[i]) begin
      name = $sformatf("clock break %0d of %0d ns", i + 1, flood_break_ns[i]);
      if (restart_ps >= 0) begin
        if ($time < restart_ps + longint'(flood_break_gap_us) * 1_000_000)
          #(restart_ps + longint'(flood_break_gap_us) * 1_000_000 - $time);
        if (device_retrains != retrains || !(device_trained && peer_seen) || flood_dup_records() > 0)
          fail($sformatf("premise: the device trained again or sent records between the breaks, the drain was to wait for R (%0d DUP records)",
                         flood_dup_records()));
      end
      if (seq_diff(16'(flood_break_r[i]), stale_offset) >= 0 && seq_diff(16'(flood_break_r[i]), stale_offset) <= held)
        fail($sformatf("premise: R=%0d lies inside the unacknowledged range %0d to %0d", flood_break_r[i], stale_offset,
                       16'(stale_offset + 16'(held))));

      // break, then TRAIN from the device
      retrains = device_retrains;
      break_r_value = flood_break_r[i];
      break_r_window_ps = 500_000;
      break_ps = longint'(flood_break_ns[i]) * 1000;
      wait (break_ps == 0);
      restart_ps = $time;
      deadline = restart_ps + longint'(flood_break_retrain_us) * 1_000_000;
      while (device_retrains == retrains && $time < deadline) #(100_000);
      if (device_retrains == retrains) begin
        tb_top.qspi_read(REG_STATUS, status);
        tb_top.qspi_read(REG_ERROR, error);
        tb_top.qspi_write(REG_CONTROL, 32'h0000_0100);
        tb_top.qspi_read(REG_COUNTER + 16'h0006, losses);
        fail($sformatf("device receiver not trained again within %0d us of %s: no TRAIN from the device (STATUS %08h, ERROR %08h, link losses counter %0d)",
                       flood_break_retrain_us, name, status, error, losses));
      end
      tb_top.qspi_read(REG_STATUS, status);
      if (status[3])
        fail($sformatf("STATUS reads %08h while the device sends TRAIN after %s: receiver aligned", status, name));

      // trained again, R and ERROR
      while (!(device_trained && peer_seen) && $time < deadline) #(100_000);
      tb_top.qspi_read(REG_STATUS, status);
      tb_top.qspi_read(REG_ERROR, error);
      if (!(device_trained && peer_seen && status[3]))
        fail($sformatf("device receiver not trained again within %0d us of %s (STATUS %08h, ERROR %08h)",
                       flood_break_retrain_us, name, status, error));
      $display("TB device receiver trained again %0.3f us after %s, STATUS bit 3 clear in between, ERROR %08h (t=%0.3f us)",
               real'($time - restart_ps) / 1.0e6, name, error, $realtime / 1.0e6);
      if (error[5])
        fail($sformatf("ERROR reads %08h after %s whose idle words of the first 0.5 us after it carried R=%0d in place of %0d: BAD_ACK set",
                       error, name, break_r_sent, break_r_true));
      if (!error[2]) fail($sformatf("ERROR reads %08h after %s: no LINK_LOST", error, name));
      if ((error & ~32'h0000_0005) != 0)
        fail($sformatf("ERROR reads %08h after %s, LINK_LOST and ABORT expected", error, name));
      tb_top.qspi_write(REG_ERROR, 32'h0000_0004);
      retrains = device_retrains;
    end
    flood_event_name = "clock breaks";
  endtask

  // Run from end_checks: one ABORT for every chunk of the flood, at its
  // sequence and with its reason (LIMIT in place of it at E), and the
  // reset's own records.
  task automatic flood_check();
    logic [31:0] value;
    int          sent, got, wrong, count;
    logic [7:0]  kind;
    string       text;

    if (flood_chunks == 0) return;
    if (flood_base < 0) begin
      fail("the refusal flood never started");
      return;
    end
    sent = 0;
    got = 0;
    wrong = 0;
    for (int o = 0; o < 17; o++)
      for (int r = 0; r < 16; r++) begin
        sent += flood_sent[o][r];
        got += flood_got[o][r];
        if (flood_got[o][r] > flood_sent[o][r] && !(r == int'(REASON_LIMIT) && o == 8)) wrong++;
      end
    for (int o = 0; o < 17; o++)
      if (flood_sent_at(o - 8) != 0) begin
        count = 0;
        for (int r = 0; r < 16; r++) count += flood_got[o][r];
        if (count != flood_sent_at(o - 8)) wrong++;
      end
    text = "";
    foreach (flood_kind[i]) begin
      count = 0;
      for (int k = 0; k < i; k++) if (flood_kind[k] == flood_kind[i]) count++;
      kind = flood_kind[i];
      if (count == 0)
        text = {text, $sformatf(" %s %0d of %0d,", reason_name(kind), flood_reason_total(kind, 1'b1),
                                flood_reason_total(kind, 1'b0))};
    end
    text = {text, $sformatf(" LIMIT %0d", flood_reason_total(REASON_LIMIT, 1'b1))};
    audit_read(REG_COUNTER + 16'h0001, value);
    $display("TB flood: %0d ABORT records for %0d refused chunks:%s, aborted chunks counter %0d then %0d", got, sent,
             text, flood_counter_before, value);
    if (wrong > 0 || got != sent)
      fail($sformatf("%0d ABORT records for a flood of %0d refused chunks (%s), aborted chunks counter rose by %0d",
                     got, sent, text.substr(1, text.len() - 1), int'(value) - flood_counter_before));
    if (flood_event == "" && int'(value) - flood_counter_before != flood_chunks)
      fail($sformatf("aborted chunks counter rose by %0d over a flood of %0d refused chunks",
                     int'(value) - flood_counter_before, flood_chunks));
    if (flood_order_fault != "") fail(flood_order_fault);

    // chunks in flight at the event
    for (int p = flood_event_expected; p < flood_event_next; p++) begin
      count = 0;
      for (int i = flood_event_aborts; i < abort_position.size(); i++)
        if (abort_position[i] == p) count++;
      if (flood_event == "core" && p >= burst_expected && count != 1)
        fail($sformatf("chunk %0d in flight at the core reset got %0d ABORT records, one expected", p, count));
      if (flood_event == "core" && p < burst_expected && count != 0)
        fail($sformatf("chunk %0d committed at the core reset got %0d ABORT records", p, count));
      if (flood_event != "core" && count > 1)
        fail($sformatf("chunk %0d in flight at the %s got %0d ABORT records", p, flood_event_name, count));
    end
  endtask

  // ==========================================================================
  // Abort audit
  // ==========================================================================

  int         expected_abort_position [$];
  logic [7:0] expected_abort_reason [$];

  function automatic logic [7:0] reason_code(string name);
    for (int code = 1; code <= 13; code++)
      if (reason_name(8'(code)) == name) return 8'(code);
    return 8'd0;
  endfunction

  task automatic parse_expected_aborts();
    string item, text;
    int position, colon;
    text = {expect_aborts, ","};
    item = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != ",") begin
        item = {item, text.substr(i, i)};
        continue;
      end
      if (item == "") continue;
      colon = -1;
      for (int k = 0; k < item.len(); k++) if (item[k] == ":") colon = k;
      if (colon < 1 || $sscanf(item.substr(0, colon - 1), "%d", position) != 1
          || reason_code(item.substr(colon + 1, item.len() - 1)) == 0)
        fail($sformatf("+expect_aborts item '%s' is not position:REASON", item));
      expected_abort_position.push_back(position);
      expected_abort_reason.push_back(reason_code(item.substr(colon + 1, item.len() - 1)));
      item = "";
    end
  endtask

  function automatic string abort_text(logic expected);
    string text;
    text = "";
    if (expected)
      foreach (expected_abort_position[i])
        text = {text, $sformatf(" %0d:%s", expected_abort_position[i], reason_name(expected_abort_reason[i]))};
    else
      foreach (abort_position[i])
        text = {text, $sformatf(" %0d:%s", abort_position[i], reason_name(abort_reason[i]))};
    if (text == "") text = " none";
    return text;
  endfunction

  function automatic int abort_count(logic expected, int position, logic [7:0] reason);
    int count;
    count = 0;
    if (expected) begin
      foreach (expected_abort_position[i])
        if (expected_abort_position[i] == position && expected_abort_reason[i] == reason) count++;
    end else begin
      foreach (abort_position[i])
        if (abort_position[i] == position && abort_reason[i] == reason) count++;
    end
    return count;
  endfunction

  // +audit_plant=<address> inverts the bits of +audit_plant_mask in that
  // register as read, to see the comparison fail.
  task automatic audit_read(logic [15:0] address, output logic [31:0] value);
    tb_top.qspi_read(address, value);
    if (int'(address) == audit_plant) value = value ^ audit_plant_mask;
  endtask

  // Run by tb_top after its final register report, with the counters snapshot taken.
  task automatic end_checks();
    logic [31:0] value, want;
    logic        same;

    if ((abandon_chunk >= 0 || abandon_on_abort) && !abandon_done) fail("no frame was abandoned for another chunk");
    if (expect_retrains >= 0 && device_retrains != expect_retrains)
      fail($sformatf("the device retrained %0d times, %0d expected", device_retrains, expect_retrains));
    if (burst_chunk >= 0 && burst_start < 0) fail("the burst and its core reset never ran");
    if (restarts > 0 && aborts_seen != aborts_at_restart)
      fail($sformatf("%0d ABORT records after the core power-up, none expected", aborts_seen - aborts_at_restart));
    if (restarts > 0 && lost_seen != lost_at_restart)
      fail($sformatf("%0d FILE_LOST records with CORE after the core power-up, none expected",
                     lost_seen - lost_at_restart));
    if (burst_verdict != "") fail(burst_verdict);
    if (break_ns > 0 && break_count == 0) fail("the clock break never came");
    if (break_ns > 0) begin
      audit_read(REG_ERROR, value);
      if (value[5]) fail($sformatf("ERROR reads %08h at the end of a run with a %0d ns clock break: BAD_ACK set", value,
                                   break_ns));
    end
    if (flood_breaks > 0) begin
      if (break_count != flood_break_ns.size())
        fail($sformatf("%0d of %0d clock breaks of the flood came", break_count, flood_break_ns.size()));
      audit_read(REG_ERROR, value);
      if (value[5]) fail($sformatf("ERROR reads %08h at the end of a run with %0d clock breaks: BAD_ACK set", value,
                                   flood_break_ns.size()));
    end
    flood_check();

    // the ABORT records are exactly the listed ones, in any order
    if (expect_aborts != "") begin
      same = abort_position.size() == expected_abort_position.size();
      foreach (abort_position[i])
        if (abort_count(1'b0, abort_position[i], abort_reason[i]) != abort_count(1'b1, abort_position[i], abort_reason[i]))
          same = 1'b0;
      if (!same) fail($sformatf("ABORT records%s, expected%s", abort_text(1'b0), abort_text(1'b1)));
    end

    // counters and registers agree with the return stream
    if (audit_aborts) begin
      audit_read(REG_COUNTER + 16'h0001, value);
      if (value != 32'(aborts_seen))
        fail($sformatf("aborted chunks counter %0d, the return stream holds %0d ABORT records", value, aborts_seen));
      audit_read(REG_LAST_ABORT, value);
      want = (aborts_seen == 0) ? 32'd0 : {last_abort[47:32], last_abort[55:48], 8'(aborts_seen)};
      if (value !== want)
        fail($sformatf("LAST_ABORT reads %08h, the last ABORT record gives %08h", value, want));
      audit_read(REG_ERROR, value);
      if (value[0] !== (aborts_seen > 0))
        fail($sformatf("ERROR reads %08h after %0d ABORT records", value, aborts_seen));
      if (expect_retrains >= 0 && value[2] !== (expect_retrains > 0))
        fail($sformatf("ERROR reads %08h after %0d framing losses", value, expect_retrains));
      if (expect_retrains >= 0) begin
        audit_read(REG_COUNTER + 16'h0006, value);
        if (value != 32'(expect_retrains))
          fail($sformatf("link losses counter %0d, %0d framing losses expected", value, expect_retrains));
      end
      audit_read(REG_STATUS, value);
      if (value[4:3] !== 2'b11) fail($sformatf("STATUS reads %08h at the end, link not aligned both ways", value));
      $display("TB abort audit: %0d ABORT records match the counter, LAST_ABORT and ERROR", aborts_seen);
    end
  endtask

  function automatic logic all_committed();
    return position_expected >= position_count;
  endfunction

  task automatic print_summary();
    real span_us;
    span_us = real'(last_commit_ps - traffic_start_ps) / 1.0e6;
    $display("TB MEASURE sim_time_us=%0.3f", $realtime / 1.0e6);
    if (span_us > 0.0)
      $display("TB MEASURE input_MBps=%0.1f bytes=%0d span_us=%0.3f", real'(bytes_committed) / span_us,
               bytes_committed, span_us);
    $display("TB MEASURE records=%0d rows=%0d aborts=%0d files_lost=%0d chunks_sent=%0d rewinds=%0d",
             expect_record, rows_seen, aborts_seen, lost_seen, chunks_sent, rewinds);
    $display("TB MEASURE frames_accepted=%0d frames_refused=%0d crc_errors=%0d resend_toggles=%0d words=%0d",
             frames_accepted, frames_refused, crc_errors, resend_toggles, words_accepted);
  endtask

endmodule

// ============================================================================
// Descriptor FIFO probe, bound into cdc_fifo
// ============================================================================

// Only the descriptor FIFO is wider than 64 bits. The gate netlist is flat,
// so there the bind finds no cdc_fifo and the burst scenario fails for want
// of the probe. Fields are taken from the top of the descriptor: kind,
// chunk header (sequence first), window and abort reason.
`ifndef TB_LOOPBACK
`ifdef VERILATOR
module tb_desc_probe #(
  parameter int WIDTH = 64
) (
  input logic             wr_clk,
  input logic             wr_rst_n,
  input logic             wr_en,
  input logic             wr_full,
  input logic [WIDTH-1:0] wr_data,
  input logic             rd_clk,
  input logic             rd_rst_n,
  input logic             rd_en,
  input logic             rd_empty
);

  localparam int KIND   = WIDTH - 1;
  localparam int SEQ    = WIDTH - 3;
  localparam int REASON = WIDTH - 56;

  logic [WIDTH-1:0] waiting [$];
  logic             flushed = 1'b0;

  initial if (WIDTH > 64) tb_top.bridge.probe_present = 1'b1;

  always @(posedge wr_clk)
    if (WIDTH > 64 && wr_rst_n && rd_rst_n && wr_en && !wr_full) begin
      waiting.push_back(wr_data);
      tb_top.bridge.desc_written(wr_data[KIND -: 2], wr_data[SEQ -: 16], wr_data[REASON -: 8]);
    end

  always @(posedge rd_clk)
    if (WIDTH > 64 && rd_rst_n && wr_rst_n && rd_en && !rd_empty && waiting.size() > 0) begin
      tb_top.bridge.desc_taken(waiting[0][KIND -: 2], waiting[0][SEQ -: 16]);
      void'(waiting.pop_front());
    end

  always @(negedge wr_rst_n or negedge rd_rst_n)
    if (WIDTH > 64 && !flushed) begin
      string list;
      list = "";
      foreach (waiting[i])
        case (waiting[i][KIND -: 2])
          2'd0:    list = {list, $sformatf(" START %0d", waiting[i][SEQ -: 16])};
          2'd1:    list = {list, $sformatf(" COMMIT %0d", waiting[i][SEQ -: 16])};
          2'd2:    list = {list, $sformatf(" ABORT %0d %s", waiting[i][SEQ -: 16],
                                           tb_pkg::reason_name(waiting[i][REASON -: 8]))};
          default: list = {list, " MARK"};
        endcase
      flushed = 1'b1;
      tb_top.bridge.desc_flushed(waiting.size(), list);
      waiting.delete();
    end

  always @(posedge wr_rst_n or posedge rd_rst_n)
    if (wr_rst_n && rd_rst_n) flushed = 1'b0;

endmodule

bind cdc_fifo tb_desc_probe #(.WIDTH(WIDTH)) u_desc_probe (.*);

// ============================================================================
// Core stop probe, bound into crg
// ============================================================================

module tb_core_stop_probe (
  input logic core_stop_request,
  input logic core_rst_n
);

  initial tb_top.bridge.stop_probe_present = 1'b1;

  always @(core_stop_request) begin
    tb_top.bridge.core_stop_changed(core_stop_request);
    if (core_stop_request) begin
      tb_top.core_stops++;
      tb_top.core_stop_begin_ps = $time;
    end
  end

  always @(posedge core_rst_n) tb_top.core_reset_end_ps = $time;

endmodule

bind crg tb_core_stop_probe u_core_stop_probe (.*);

// ============================================================================
// Heartbeat probe, bound into crg
// ============================================================================

// Counts the receive PHY's clk_seen toggles, which crg's heartbeat divider
// also counts, and marks every core_clk edge, so that a clock break can
// start and end at a chosen phase of both.
module tb_heartbeat_probe (
  input logic core_clk,
  input logic rx_clk_seen
);

  initial tb_top.bridge.beat_probe_present = 1'b1;

  always @(rx_clk_seen) tb_top.bridge.beat_count++;
  always @(posedge core_clk) tb_top.bridge.core_edge_ps = $time;

endmodule

bind crg tb_heartbeat_probe u_heartbeat_probe (.*);
`endif
`endif
