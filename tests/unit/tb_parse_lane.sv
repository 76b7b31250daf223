// ============================================================================
// tb_parse_lane.sv : parse lane against model queue words
// ============================================================================

module tb_parse_lane;
  import csv_pkg::*;

  localparam int LANE        = 1;
  localparam int MAX_REPORTS = 10;
  localparam int COMMIT_WAIT = 8;          // core cycles from the last window write to the command
  localparam int STALL_LIMIT = 50000;      // core cycles without progress

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.5 clk = ~clk;
  always #4 rx_clk = ~rx_clk;

  // ---------------------------------------------------------------- device
  win_write_t   win_write = '0;
  logic         cmd_valid = 1'b0;
  lane_cmd_t    cmd = '0;
  logic         cmd_ready;
  logic         tail_done;
  logic [15:0]  tail_done_seq;
  logic         window_done;
  logic [2:0]   window_done_index;
  logic         schema_write = 1'b0;
  logic [1:0]   schema_slot = '0;
  logic [7:0]   schema_column = '0;
  lane_column_t schema_data = '0;
  slot_info_t   slot_info [SLOTS];
  logic         queue_valid;
  qword_t       queue_data;
  logic         queue_pop = 1'b0;

  parse_lane #(.LANE(LANE)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rx_clk            (rx_clk),
    .win_write         (win_write),
    .cmd_valid         (cmd_valid),
    .cmd               (cmd),
    .cmd_ready         (cmd_ready),
    .tail_done         (tail_done),
    .tail_done_seq     (tail_done_seq),
    .window_done       (window_done),
    .window_done_index (window_done_index),
    .schema_write      (schema_write),
    .schema_slot       (schema_slot),
    .schema_column     (schema_column),
    .schema_data       (schema_data),
    .slot_info         (slot_info),
    .queue_valid       (queue_valid),
    .queue_data        (queue_data),
    .queue_pop         (queue_pop)
  );

  // ---------------------------------------------------------------- reporting
  string bench_name = "parse_lane";
  int    checks = 0;
  int    errors = 0;

  initial void'($value$plusargs("name=%s", bench_name));

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("FAIL %s", text);
  endtask

  function automatic string word_text(input qword_t word);
    return $sformatf("kind %0d column %0d length %0d extra %0d data %032h", word.kind, word.column,
                     word.length, word.extra, word.data);
  endfunction

  // ---------------------------------------------------------------- expected words
  logic [143:0] want_words [$];
  logic [143:0] want_masks [$];
  int           want_seqs [$];

  task automatic load_expected(input string path);
    int fd, count, seq;
    logic [143:0] word, mask;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h\n", word, mask, seq);
      if (count == 3) begin
        want_words.push_back(word);
        want_masks.push_back(mask);
        want_seqs.push_back(seq);
      end else if (count > 0 || !$feof(fd)) begin
        $display("FAIL unparsed line %0d in %s", want_words.size() + 1, path);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------- queue monitor
  // Pops follow a fixed pseudo-random pattern with long pauses, so the
  // queue fills and the lane stalls now and then. The pause at the start of
  // every 60,000 cycles is long enough to fill all 1024 words.
  int     popped = 0;
  int     chunk_ends = 0;
  int     word_in_chunk = 0;
  int     scalar_words [4] = '{0, 0, 0, 0};
  int     row_ends [3] = '{0, 0, 0};
  longint core_cycle = 0;
  longint progress_cycle = 0;
  logic [31:0] pattern = 32'h1234_5678;
  logic        pop_always = 1'b0;       // timed chunks: the queue never holds the lane back

  always @(negedge clk) begin
    pattern = pattern * 32'd1103515245 + 32'd12345;
    if (pop_always)                     queue_pop = 1'b1;
    else if (core_cycle % 60000 < 9000) queue_pop = 1'b0;
    else if (core_cycle % 6000 < 1500)  queue_pop = 1'b0;
    else                               queue_pop = pattern[20:18] != 3'd0;
  end

  // ---------------------------------------------------------------- timed chunks
  // A timed chunk runs from the pop of the QW_CHUNK_END before it to the pop
  // of its own. Timed groups pop the queue every cycle, so every pop lags
  // its dispatch by the same latency and the difference is the time between
  // dispatches, which the cycle rule claims. window_done is no reference
  // because it leads the dispatch by whatever backlog the fetch leaves in
  // the stages behind it. The bench checks that the latency from dispatch to
  // pop is the same for every chunk end of the timed groups. A chunk faster
  // than its claim by more than one cycle fails as well, because the rule
  // then no longer describes the lane.
  typedef struct {
    int command;
    int cycles;            // claimed by the cycle rule
    int fields;
    int bytes;
    int file_id;
  } timing_t;

  timing_t timing_due [$];
  longint  chunk_end_cycle = 0;
  longint  chunk_end_dispatches [$];
  longint  chunk_end_latency = -1;
  int      timed_chunks = 0;

  task automatic check_latency();
    longint latency;
    if (chunk_end_dispatches.size() == 0) begin
      fail("QW_CHUNK_END popped without its dispatch");
      return;
    end
    latency = core_cycle - chunk_end_dispatches.pop_front();
    if (!pop_always) return;
    checks++;
    if (chunk_end_latency < 0) chunk_end_latency = latency;
    else if (latency != chunk_end_latency)
      fail($sformatf("chunk end %0d popped %0d cycles after its dispatch, others %0d", chunk_ends, latency,
                     chunk_end_latency));
  endtask

  task automatic check_timing();
    timing_t due;
    longint  taken;
    due   = timing_due.pop_front();
    taken = core_cycle - chunk_end_cycle;
    checks++;
    timed_chunks++;
    if (!pop_always || chunk_ends == 0)
      fail($sformatf("timed chunk %0d of file %0h has no chunk end before it or a queue not popped every cycle",
                     due.command, due.file_id));
    $display("INFO timed chunk %0d of file %0h: %0d bytes, %0d projected fields, %0d cycles, claimed %0d, %.3f bytes a cycle",
             due.command, due.file_id, due.bytes, due.fields, taken, due.cycles, real'(due.bytes) / taken);
    if (taken > longint'(due.cycles) || taken < longint'(due.cycles) - 1)
      fail($sformatf("timed chunk %0d of file %0h took %0d cycles, claimed %0d (%.3f bytes a cycle, claimed %.3f)",
                     due.command, due.file_id, taken, due.cycles, real'(due.bytes) / taken,
                     real'(due.bytes) / due.cycles));
  endtask

  // The reservation must cover every word written, and return to zero once
  // every word has been popped. Words reserved and not yet written sit in
  // the cast delay and the result stage, at most CAST_LATENCY + 3 of them
  // by the specification. +unwritten_limit=0 only reports the most seen.
  int queue_most = 0;
  int queue_full_cycles = 0;
  int unwritten_most = 0;
  int unwritten_limit = CAST_LATENCY + 3;
  int words_popped = 0;

  initial void'($value$plusargs("unwritten_limit=%d", unwritten_limit));

  always @(posedge clk) begin
    int present, unwritten;
    present   = int'(11'(dut.u_queue.write_pointer - dut.u_queue.read_pointer));
    unwritten = int'(dut.u_queue.reserved) - int'(11'(dut.u_queue.write_pointer - 11'(words_popped)));
    if (present > queue_most) queue_most = present;
    if (unwritten > unwritten_most) unwritten_most = unwritten;
    if (rst_n && !dut.u_queue.credit) queue_full_cycles++;
    if (rst_n && dut.u_queue.stored_valid && present >= QUEUE_WORDS)
      fail($sformatf("queue word written with %0d words in the queue", present));
    if (rst_n && (unwritten < 0 || (unwritten_limit > 0 && unwritten > unwritten_limit)))
      fail($sformatf("cycle %0d: %0d words reserved and not written, at most %0d allowed", core_cycle,
                     unwritten, unwritten_limit));
    if (rst_n && queue_valid && queue_pop) words_popped++;
  end

  always @(posedge clk) begin
    core_cycle++;
    if (rst_n && dut.u_queue.issue && dut.u_queue.word.word.kind == QW_CHUNK_END)
      chunk_end_dispatches.push_back(core_cycle);
    if (rst_n && queue_valid && queue_pop) begin
      progress_cycle = core_cycle;
      if (popped >= want_words.size()) begin
        fail($sformatf("unexpected queue word %s", word_text(queue_data)));
      end else begin
        checks++;
        if (((queue_data ^ want_words[popped]) & want_masks[popped]) != 0)
          fail($sformatf("chunk seq %0h word %0d: got %s, want %s", want_seqs[popped], word_in_chunk,
                         word_text(queue_data), word_text(want_words[popped])));
      end
      if (queue_data.kind inside {QW_SCALAR, QW_SCALAR_END}) scalar_words[queue_data.length[1:0]]++;
      if (queue_data.kind inside {QW_SCALAR_END, QW_TEXT_END, QW_TEXT_2_END}) row_ends[1]++;
      if (queue_data.kind == QW_ROW_END && queue_data.length[1:0] == 2'd2) row_ends[2]++;
      else if (queue_data.kind == QW_ROW_END) row_ends[0]++;
      popped++;
      word_in_chunk++;
      if (queue_data.kind == QW_CHUNK_END) begin
        check_latency();
        if (timing_due.size() != 0 && timing_due[0].command == chunk_ends) check_timing();
        chunk_end_cycle = core_cycle;
        chunk_ends++;
        word_in_chunk = 0;
      end
    end
  end

  // ---------------------------------------------------------------- cast timing
  // Every cast result must leave its caster CAST_LATENCY cycles after its
  // issue, a date result through the timestamp caster's output register.
  // A result a cycle late would still be selected, but with the value the
  // register held before, so the word compare catches it only where the two
  // values differ. This check catches it on every field.
  typedef enum logic [1:0] {CAST_NONE, CAST_DECIMAL, CAST_DATE, CAST_TIMESTAMP} cast_kind_t;

  localparam int    TURN_RUN = 8;          // cast cycles in a row that the stimulus must reach
  localparam string DUE_NAMES [4] = '{"no result", "a decimal result", "a date result", "a timestamp result"};

  cast_kind_t  cast_due [CAST_LATENCY];
  cast_kind_t  cast_before = CAST_NONE;
  logic [63:0] word_before = '0;
  int cast_counts [4] = '{0, 0, 0, 0};
  int turns [4][4];                        // results in consecutive cycles, earlier kind first
  int distinct_turns [4][4];               // the same with two different result words
  int cast_run = 0;
  int longest_run = 0;
  int long_runs = 0;

  initial begin
    foreach (cast_due[k]) cast_due[k] = CAST_NONE;
    foreach (turns[a, b]) begin
      turns[a][b] = 0;
      distinct_turns[a][b] = 0;
    end
  end

  always @(posedge clk) begin
    cast_kind_t   issued, leaving;
    null_reason_t reason;
    logic [63:0]  value, result_word;
    logic         decimal_out, timestamp_out;

    issued = CAST_NONE;
    if (rst_n && dut.u_queue.issue && dut.u_queue.word.decimal) issued = CAST_DECIMAL;
    else if (rst_n && dut.u_queue.issue && dut.u_queue.word.date)
      issued = dut.u_queue.event_q.col_type == COL_TIMESTAMP ? CAST_TIMESTAMP : CAST_DATE;
    if (issued != CAST_NONE) cast_counts[issued]++;

    // results due now
    leaving       = cast_due[CAST_LATENCY-1];
    decimal_out   = |dut.u_queue.decimal_valid;
    timestamp_out = dut.u_queue.timestamp_valid;
    reason        = dut.u_queue.timestamp_reason;
    value         = dut.u_queue.timestamp_value;
    if (leaving == CAST_DECIMAL) begin
      reason = dut.u_queue.decimal_reason[0];
      value  = dut.u_queue.decimal_value[0];
    end
    result_word = reason == NR_VALID ? value : 64'(reason);
    if (rst_n && (leaving != CAST_NONE || decimal_out || timestamp_out)) begin
      checks++;
      if (decimal_out != (leaving == CAST_DECIMAL) ||
          timestamp_out != (leaving inside {CAST_DATE, CAST_TIMESTAMP}))
        fail($sformatf("cycle %0d: out_valid %0b at the decimal caster and %0b at the timestamp caster, %s due",
                       core_cycle, decimal_out, timestamp_out, DUE_NAMES[leaving]));
    end

    // consecutive results
    if (leaving != CAST_NONE) begin
      turns[cast_before][leaving]++;
      if (cast_before != CAST_NONE && result_word != word_before) distinct_turns[cast_before][leaving]++;
      cast_run++;
      if (cast_run > longest_run) longest_run = cast_run;
      if (cast_run == TURN_RUN) long_runs++;
    end else begin
      cast_run = 0;
    end
    cast_before = leaving;
    word_before = result_word;

    for (int k = CAST_LATENCY - 1; k > 0; k--) cast_due[k] = cast_due[k-1];
    cast_due[0] = issued;
  end

  // ---------------------------------------------------------------- release monitor
  int window_due [$];
  int tail_due [$];
  int windows_done = 0;
  int tails_done = 0;

  always @(posedge clk) begin
    if (rst_n && window_done) begin
      progress_cycle = core_cycle;
      checks++;
      if (window_due.size() == 0)
        fail($sformatf("window_done for window %0d without a command", window_done_index));
      else if (window_done_index != window_due.pop_front())
        fail($sformatf("command %0d: window_done names window %0d", windows_done, window_done_index));
      windows_done++;
    end
    if (rst_n && tail_done) begin
      checks++;
      if (tail_due.size() == 0)
        fail($sformatf("tail_done for seq %0h without a tail command", tail_done_seq));
      else if (tail_done_seq != 16'(tail_due.pop_front()))
        fail($sformatf("tail_done names seq %0h out of order", tail_done_seq));
      tails_done++;
    end
  end

  task automatic wait_for(input int done, input string reason);
    while (windows_done < done) begin
      @(posedge clk);
      if (core_cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("stalled %0d cycles waiting for %s: %0d of %0d windows done, %0d of %0d words",
                       STALL_LIMIT, reason, windows_done, done, popped, want_words.size()));
        $display("RESULT %s checks=%0d errors=%0d", bench_name, checks, errors);
        $finish;
      end
    end
  endtask

  // ---------------------------------------------------------------- script
  string folder;
  int    script;
  int    issued = 0;
  int    chunks = 0;

  task automatic write_chunk(input int seq, input int window, input int count);
    string line;
    logic [63:0] data;
    for (int word = 0; word < count; word++) begin
      if ($fgets(line, script) == 0 || $sscanf(line, "%h", data) != 1) begin
        $display("FAIL script ends inside chunk %0h", seq);
        $finish;
      end
      @(negedge rx_clk);
      win_write.en         = 1'b1;
      win_write.window     = 3'(window);
      win_write.word       = 11'(word);
      win_write.tail_entry = 4'(seq);
      win_write.data       = data;
    end
    @(negedge rx_clk);
    win_write = '0;
  endtask

  task automatic issue(input logic [107:0] packed_command, input int head);
    lane_cmd_t command;
    command = lane_cmd_t'(packed_command);
    repeat (COMMIT_WAIT) @(negedge clk);
    cmd_valid = 1'b1;
    cmd = command;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd = '0;
    window_due.push_back(command.window);
    if (head == HEAD_TAIL) tail_due.push_back(int'(command.seq - 16'd1));
    issued++;
  endtask

  task automatic run_script(input string path);
    string line, kind;
    int a, b, c, d, e;
    logic [107:0] packed_command;
    script = $fopen(path, "r");
    if (script == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, script) != 0) begin
      case (line.substr(0, 0))
        "W": begin
          wait_for(issued, "the queue to drain before a schema change");
          while (chunk_ends < issued) begin
            @(posedge clk);
            if (core_cycle - progress_cycle > STALL_LIMIT) begin
              fail($sformatf("stalled with %0d of %0d chunk ends popped", chunk_ends, issued));
              $display("RESULT %s checks=%0d errors=%0d", bench_name, checks, errors);
              $finish;
            end
          end
        end
        "S": begin
          if ($sscanf(line, "%s %h %h %h", kind, a, b, c) != 4) begin
            $display("FAIL unparsed script line: %s", line);
            $finish;
          end
          @(negedge clk);
          schema_write  = 1'b1;
          schema_slot   = 2'(a);
          schema_column = 8'(b);
          schema_data   = lane_column_t'(13'(c));
          @(negedge clk);
          schema_write  = 1'b0;
        end
        "I": begin
          if ($sscanf(line, "%s %h %h %h %h", kind, a, b, c, d) != 5) begin
            $display("FAIL unparsed script line: %s", line);
            $finish;
          end
          slot_info[a] = '{in_columns: 9'(b), out_columns: 6'(c), header: d[0]};
        end
        "C": begin
          if ($sscanf(line, "%s %h %h %h %h %h", kind, a, b, c, d, e) != 6) begin
            $display("FAIL unparsed script line: %s", line);
            $finish;
          end
          wait_for(d, "a window or tail entry");
          write_chunk(a, b, c);
          chunks++;
        end
        "K": begin
          if ($sscanf(line, "%s %h %h %h", kind, packed_command, a, b) != 4) begin
            $display("FAIL unparsed script line: %s", line);
            $finish;
          end
          issue(packed_command, b);
        end
        "P": begin
          if ($sscanf(line, "%s %h", kind, a) != 2) begin
            $display("FAIL unparsed script line: %s", line);
            $finish;
          end
          pop_always = a[0];
        end
        "T": begin
          if ($sscanf(line, "%s %h %h %h %h", kind, a, b, c, d) != 5) begin
            $display("FAIL unparsed script line: %s", line);
            $finish;
          end
          timing_due.push_back('{command: issued, cycles: a, fields: b, bytes: c, file_id: d});
        end
        default: begin
          $display("FAIL unparsed script line: %s", line);
          $finish;
        end
      endcase
    end
    $fclose(script);
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    foreach (slot_info[s]) slot_info[s] = '0;
    if ($bits(lane_cmd_t) != 108 || $bits(qword_t) != 144) begin
      $display("FAIL lane_cmd_t is %0d bits and qword_t %0d, the script assumes 108 and 144",
               $bits(lane_cmd_t), $bits(qword_t));
      $finish;
    end
    if (!$value$plusargs("data=%s", folder)) begin
      $display("FAIL no +data= argument");
      $finish;
    end
    load_expected({folder, "/expected.hex"});

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    progress_cycle = core_cycle;

    run_script({folder, "/script.txt"});
    wait_for(issued, "the last windows");
    while (popped < want_words.size()) begin
      @(posedge clk);
      if (core_cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("stalled with %0d of %0d queue words popped", popped, want_words.size()));
        break;
      end
    end
    repeat (200) @(posedge clk);

    if (tail_due.size() != 0) fail($sformatf("%0d tail_done pulses missing", tail_due.size()));
    if (timing_due.size() != 0) fail($sformatf("%0d timed chunks not measured", timing_due.size()));
    if (popped != want_words.size()) fail($sformatf("%0d queue words, want %0d", popped, want_words.size()));
    checks++;
    if (unwritten_limit > 0) checks++;
    if (dut.u_queue.reserved != '0)
      fail($sformatf("%0d queue words still reserved after the last pop", dut.u_queue.reserved));
    $display("INFO queue: at most %0d words held, %0d reserved and not written, %0d cycles without credit",
             queue_most, unwritten_most, queue_full_cycles);
    $display("INFO chunk ends of the timed groups pop %0d cycles after their dispatch", chunk_end_latency);
    $display("INFO %0d chunks written, %0d commands, %0d tails read, %0d core cycles",
             chunks, issued, tails_done, core_cycle);
    $display("INFO scalar words: %0d single, %0d paired, %0d with another count",
             scalar_words[1], scalar_words[2], scalar_words[0] + scalar_words[3]);
    $display("INFO row ends: %0d alone, %0d in pairs, %0d folded into a value word",
             row_ends[0], row_ends[2], row_ends[1]);
    $display("INFO casts issued: %0d decimal, %0d date, %0d timestamp", cast_counts[CAST_DECIMAL],
             cast_counts[CAST_DATE], cast_counts[CAST_TIMESTAMP]);
    $display("INFO results in consecutive cycles (with different words): date after timestamp %0d (%0d), timestamp after date %0d (%0d), timestamp after timestamp %0d (%0d), date after date %0d (%0d)",
             turns[CAST_TIMESTAMP][CAST_DATE], distinct_turns[CAST_TIMESTAMP][CAST_DATE],
             turns[CAST_DATE][CAST_TIMESTAMP], distinct_turns[CAST_DATE][CAST_TIMESTAMP],
             turns[CAST_TIMESTAMP][CAST_TIMESTAMP], distinct_turns[CAST_TIMESTAMP][CAST_TIMESTAMP],
             turns[CAST_DATE][CAST_DATE], distinct_turns[CAST_DATE][CAST_DATE]);
    $display("INFO cast every cycle: longest run %0d cycles, %0d runs of %0d or more", longest_run,
             long_runs, TURN_RUN);

    // stimulus coverage of the timestamp caster's shared output register
    checks++;
    if (distinct_turns[CAST_TIMESTAMP][CAST_DATE] == 0 || distinct_turns[CAST_DATE][CAST_TIMESTAMP] == 0 ||
        distinct_turns[CAST_TIMESTAMP][CAST_TIMESTAMP] == 0 || long_runs == 0)
      fail("the stimulus never puts date and timestamp results in consecutive cycles both ways, or never casts every cycle for a run");

    $display("RESULT %s checks=%0d errors=%0d", bench_name, checks, errors);
    $finish;
  end

endmodule
