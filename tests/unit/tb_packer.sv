// ============================================================================
// tb_packer.sv : packer against records from the specification
// ============================================================================

module tb_packer;
  import csv_pkg::*;

  localparam int MAX_REPORTS  = 10;
  localparam int STALL_LIMIT  = 20000;     // core cycles without a write or an order taken
  localparam int STOP_LIMIT   = 1024;      // core cycles from stop_request to stopped
  localparam int RESET_CYCLES = 16;
  localparam int JOIN_BEATS   = 8;

  localparam int RECORD_END = 1;
  localparam int PAIR_FIRST = 2;
  localparam int ONE_WORD   = 4;

  localparam int NEED_FORCED     = 1;
  localparam int NEED_JOINED     = 2;
  localparam int NEED_PAIRS      = 4;
  localparam int NEED_ABORT_RUNS = 8;
  localparam int NEED_ABORT_HELD = 16;

  localparam int DRAIN_FAST  = 0;
  localparam int DRAIN_MIXED = 1;
  localparam int DRAIN_SLOW  = 2;
  localparam int DRAIN_FULL  = 3;
  localparam int PACE_EAGER  = 0;
  localparam int PACE_RUNS   = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic count_rst_n = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- device
  logic             order_valid = 1'b0;
  order_t           order_data = '0;
  logic             order_ready;
  logic             next_abort_valid = 1'b0;
  logic [3:0]       next_abort_reason = '0;
  logic [15:0]      next_abort_seq = '0;
  logic [15:0]      next_abort_file = '0;
  logic [LANES-1:0] queue_valid = '0;
  qword_t           queue_data [LANES];
  logic [LANES-1:0] queue_pop;
  slot_info_t       slot_info [SLOTS];
  logic             stop_request = 1'b0;
  logic             stopped;
  logic             tx_write;
  logic [127:0]     tx_data;
  logic             tx_two;
  logic             tx_commit;
  logic [11:0]      tx_space = 12'd0;
  logic [31:0]      rows_written;
  logic [31:0]      files_ended;
  logic [31:0]      files_lost;
  logic [31:0]      nulls_written;

  packer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .count_rst_n       (count_rst_n),
    .order_valid       (order_valid),
    .order_data        (order_data),
    .order_ready       (order_ready),
    .next_abort_valid  (next_abort_valid),
    .next_abort_reason (next_abort_reason),
    .next_abort_seq    (next_abort_seq),
    .next_abort_file   (next_abort_file),
    .queue_valid       (queue_valid),
    .queue_data        (queue_data),
    .queue_pop         (queue_pop),
    .slot_info         (slot_info),
    .stop_request      (stop_request),
    .stopped           (stopped),
    .tx_write          (tx_write),
    .tx_data           (tx_data),
    .tx_two            (tx_two),
    .tx_commit         (tx_commit),
    .tx_space          (tx_space),
    .rows_written      (rows_written),
    .files_ended       (files_ended),
    .files_lost        (files_lost),
    .nulls_written     (nulls_written)
  );

  // ---------------------------------------------------------------- reporting
  string bench_name = "packer";
  string group_name = "";
  int    checks = 0;
  int    errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("FAIL %s: %s", group_name, text);
  endtask

  // ---------------------------------------------------------------- pseudo-random source
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (range == 0) ? 0 : (random_state >> 8) % range;
  endfunction

  // Fields of next_abort_* while it is low come from a source of their own,
  // so that they leave the other draws as they are.
  logic [31:0] junk_state = 32'h6C07_8965;

  function automatic logic [35:0] junk();
    junk_state = junk_state * 32'd22695477 + 32'd1;
    return {junk_state[31:28], junk_state[27:12], junk_state[15:0]};
  endfunction

  // ---------------------------------------------------------------- segment stimulus
  order_t       orders [$];
  logic [143:0] lane_words [LANES][$];
  int           lane_read [LANES];
  int           lane_visible [LANES];
  int           order_index = 0;
  int           order_delay = 0;
  int           next_delay = 0;        // delay of the entry after the head, from its pop
  logic         order_shown = 1'b0;
  logic         feeding = 1'b0;        // stimulus of a segment is being applied
  int           pace = 0;

  // files in flight, as the resolver keeps them
  int           in_flight [$];
  bit           final_taken [int];     // FILE_END or FILE_LOST order taken
  int           aborts_taken = 0;
  logic [63:0]  abort_words [$];       // ABORT record of each ABORT taken, in order
  bit           abort_popped = 1'b0;   // the last cycle popped an ABORT
  bit           abort_offered = 1'b0;  // with next_abort_valid high
  int           abort_pairs = 0;       // ABORTs popped in the cycle after another
  int           abort_breaks = 0;      // offered ABORTs not popped in the cycle after

  // ---------------------------------------------------------------- expected stream
  logic [63:0]  expected [$];
  logic [2:0]   expected_flags [$];
  logic [63:0]  received [$];
  int           write_position = 0;
  int           commit_position = 0;
  int           drain_position = 0;
  int           capacity = TXF_WORDS;
  int           drain = 0;

  // committed records seen
  bit           final_committed [int];
  int           rows_committed = 0;
  int           nulls_committed = 0;
  int           files_ended_committed = 0;
  int           files_lost_committed = 0;
  int           aborts_committed = 0;

  // beat coverage of a group
  int           beats = 0;
  int           beats_open = 0;         // beats since the last commit
  int           joined = 0;
  int           forced = 0;
  int           pairs = 0;
  int           marker_second = 0;
  longint       cycle = 0;
  longint       progress = 0;

  // ---------------------------------------------------------------- timed windows
  // Cycles from the write of one row header to the write of another
  int           rate_from [$];
  int           rate_to [$];
  int           rate_limit [$];
  longint       rate_start = 0;

  task automatic check_rate();
    longint taken;
    taken = cycle - rate_start;
    checks++;
    $display("INFO %s: words %0d to %0d written in %0d cycles, claimed at most %0d",
             group_name, rate_from[0], rate_to[0], taken, rate_limit[0]);
    if (taken > longint'(rate_limit[0]))
      fail($sformatf("words %0d to %0d took %0d cycles, claimed at most %0d", rate_from[0],
                     rate_to[0], taken, rate_limit[0]));
    void'(rate_from.pop_front());
    void'(rate_to.pop_front());
    void'(rate_limit.pop_front());
  endtask

  function automatic bit record_start(input int position);
    return position == 0 || (expected_flags[position - 1] & RECORD_END) != 0;
  endfunction

  function automatic bit record_end(input int position);
    return position < expected_flags.size() && (expected_flags[position] & RECORD_END) != 0;
  endfunction

  // Committed records are decoded from the words received, with the record
  // bounds of the expected stream, which every commit has been checked against.
  task automatic count_committed(input int from, input int to);
    for (int position = from; position < to; position++) begin
      logic [63:0] word;
      if (!record_start(position)) continue;
      word = received[position];
      case (word[63:56])
        REC_ROW: begin
          rows_committed++;
          nulls_committed += $countones(word[31:0]);
        end
        REC_FILE_END: begin
          files_ended_committed++;
          final_committed[int'(word[31:16])] = 1'b1;
        end
        REC_FILE_LOST: begin
          files_lost_committed++;
          final_committed[int'(word[31:16])] = 1'b1;
        end
        REC_ABORT: begin
          aborts_committed++;
          checks++;
          if (aborts_committed > abort_words.size())
            fail($sformatf("ABORT record %016h at word %0d committed before its entry was popped",
                           word, position));
          else if (word != abort_words[aborts_committed - 1])
            fail($sformatf("ABORT record %0d at word %0d: got %016h, popped %016h", aborts_committed,
                           position, word, abort_words[aborts_committed - 1]));
        end
        default: ;
      endcase
    end
  endtask

  // ---------------------------------------------------------------- transmit monitor
  always @(posedge clk) begin
    cycle++;
    if (rst_n && tx_write) begin
      int count;
      int finish;
      progress = cycle;
      count = tx_two ? 2 : 1;
      finish = write_position + count;
      beats++;

      if (stopped) fail("write while stopped");

      for (int i = 0; i < count; i++) begin
        int position;
        logic [63:0] word;
        position = write_position + i;
        word = tx_data[64*i +: 64];
        received.push_back(word);
        if (rate_from.size() != 0 && position == rate_from[0]) rate_start = cycle;
        if (rate_to.size() != 0 && position == rate_to[0]) check_rate();
        checks++;
        if (position >= expected.size())
          fail($sformatf("word %0d %016h beyond the %0d expected", position, word, expected.size()));
        else if (word != expected[position])
          fail($sformatf("word %0d: got %016h, want %016h", position, word, expected[position]));
      end

      // beat structure
      if (finish <= expected.size()) begin
        checks++;
        if (!tx_two && !record_end(write_position))
          fail($sformatf("word %0d is written alone inside a record", write_position));
        if (tx_two && record_end(write_position)) begin
          if ((expected_flags[write_position] & ONE_WORD) != 0 &&
              (expected_flags[write_position] & PAIR_FIRST) == 0)
            fail($sformatf("one-word record at word %0d shares its beat with the next record",
                           write_position));
          else if ((expected_flags[write_position] & ONE_WORD) == 0) begin
            joined++;
            if (beats_open >= JOIN_BEATS)
              fail($sformatf("record joined at word %0d after %0d beats without a commit",
                             write_position + 1, beats_open));
          end
          if ((expected_flags[write_position + 1] & ONE_WORD) != 0) marker_second++;
        end
        if (!tx_two && (expected_flags[write_position] & ONE_WORD) == 0 && beats_open >= JOIN_BEATS)
          forced++;
        for (int i = 0; i < count; i++)
          if ((expected_flags[write_position + i] & PAIR_FIRST) != 0) begin
            if (i != 0 || !tx_two)
              fail($sformatf("the two rows of one row end word at word %0d are not in one beat",
                             write_position + i));
            else
              pairs++;
          end

        // commits fall exactly on record ends, and every beat that ends a record commits
        checks++;
        if (tx_commit && !record_end(finish - 1))
          fail($sformatf("commit at word %0d inside a record", finish));
        if (!tx_commit && record_end(finish - 1))
          fail($sformatf("beat ending record at word %0d has no commit", finish));
      end else if (tx_commit) begin
        fail($sformatf("commit at word %0d beyond the expected stream", finish));
      end

      write_position = finish;
      if (tx_commit) begin
        if (finish <= expected.size()) count_committed(commit_position, finish);
        commit_position = finish;
        beats_open = 0;
      end else begin
        beats_open++;
      end

      if (write_position - drain_position > capacity)
        fail($sformatf("FIFO of %0d words overflows to %0d", capacity,
                       write_position - drain_position));
    end else if (rst_n && tx_commit) begin
      fail("tx_commit without tx_write");
    end

    // lane pops and orders taken
    if (rst_n) begin
      // A pop request counts only where the lane shows a word
      for (int lane = 0; lane < LANES; lane++)
        if (queue_pop[lane] && queue_valid[lane]) lane_read[lane]++;

      // ABORT runs: pops in consecutive cycles, and offers not taken
      if (abort_offered && !order_ready) abort_breaks++;
      if (abort_popped && order_ready && order_valid && order_data.kind == ORD_ABORT) abort_pairs++;
      abort_popped  = order_ready && order_valid && order_data.kind == ORD_ABORT;
      abort_offered = abort_popped && next_abort_valid;

      if (order_ready) begin
        if (!order_valid) begin
          fail("order_ready without an order");
        end else begin
          order_t taken;
          taken = order_data;
          progress = cycle;
          if (stopped) fail("order taken while stopped");
          if (taken.kind == ORD_ABORT) begin
            aborts_taken++;
            abort_words.push_back({REC_ABORT, taken.reason, taken.seq, taken.file, 16'd0});
          end
          if ((taken.kind == ORD_CHUNK && taken.last) || taken.kind == ORD_FILE_LOST) begin
            final_taken[int'(taken.file)] = 1'b1;
            foreach (in_flight[i])
              if (in_flight[i] == int'(taken.file)) begin
                in_flight.delete(i);
                break;
              end
          end
          order_index++;
          order_shown = 1'b0;
          order_delay = next_delay;
          case (pace)
            PACE_EAGER: next_delay = 0;
            PACE_RUNS:  next_delay = (draw(4) == 0) ? draw(4) : 0;
            default:    next_delay = (draw(8) == 0) ? draw(40) : draw(3);
          endcase
        end
      end
    end

    // transmit FIFO reader
    begin
      int take;
      case (drain)
        0:       take = 0;
        1:       take = int'(draw(4) == 0);
        2:       take = int'(draw(3));
        default: take = 2;
      endcase
      if (drain_position + take > commit_position) take = commit_position - drain_position;
      drain_position += take;
    end
  end

  // ---------------------------------------------------------------- drivers
  int drain_profile = DRAIN_MIXED;
  bit drain_hold = 1'b0;
  int drain_left = 0;
  int lane_rate [LANES];
  int lane_phase [LANES];

  always @(negedge clk) begin
    // transmit FIFO drain phases
    if (drain_left == 0) begin
      int pick;
      pick = draw(10);
      case (drain_profile)
        DRAIN_FAST: begin
          drain = (pick == 0) ? 0 : 3;
          drain_left = (pick == 0) ? 1 + draw(50) : 50 + draw(400);
        end
        DRAIN_SLOW: begin
          drain = (pick < 4) ? 0 : 1;
          drain_left = 100 + draw(1900);
        end
        DRAIN_FULL: begin
          drain = 3;
          drain_left = 1000;
        end
        default: begin
          drain = (pick < 3) ? 0 : (pick < 5) ? 1 : (pick < 7) ? 2 : 3;
          drain_left = 50 + draw(2950);
        end
      endcase
    end
    drain_left--;
    if (drain_hold) drain = 3;
    tx_space = 12'(capacity - (write_position - drain_position));

    // lane words arrive one a cycle at a rate that changes in phases
    for (int lane = 0; lane < LANES; lane++) begin
      if (!feeding) begin
        queue_valid[lane] = 1'b0;
        continue;
      end
      if (pace == PACE_EAGER) begin
        lane_visible[lane] = lane_words[lane].size();
      end else begin
        if (lane_phase[lane] == 0) begin
          lane_rate[lane] = (draw(4) == 0) ? 0 : 2 + draw(7);
          lane_phase[lane] = 1 + draw(400);
        end
        lane_phase[lane]--;
        if (lane_rate[lane] != 0 && draw(8) < lane_rate[lane]) lane_visible[lane]++;
        if (lane_visible[lane] > lane_words[lane].size()) lane_visible[lane] = lane_words[lane].size();
      end
      // A lane without a word shows its next one anyway, so that a word
      // taken without queue_valid is read twice and caught.
      queue_valid[lane] = lane_read[lane] < lane_visible[lane];
      queue_data[lane]  = (lane_read[lane] < lane_words[lane].size())
                            ? qword_t'(lane_words[lane][lane_read[lane]]) : qword_t'({144{1'b1}});
    end

    // orders, held until taken
    if (feeding && !order_shown && order_index < orders.size()) begin
      if (order_delay > 0) begin
        order_delay--;
      end else begin
        order_shown = 1'b1;
        if (orders[order_index].kind == ORD_CHUNK && orders[order_index].first)
          in_flight.push_back(int'(orders[order_index].file));
      end
    end
    order_valid = order_shown;
    order_data  = order_shown ? orders[order_index] : '0;

    // The entry after the head is loaded at the head's pop if its delay is
    // over, and an empty head loads its entry once the delay runs out. The
    // ABORT that such a load takes is offered on next_abort_*.
    begin
      int next;
      bit waiting;
      next    = order_shown ? order_index + 1 : order_index;
      waiting = feeding && (order_shown ? next_delay == 0 : order_delay == 0);
      next_abort_valid = waiting && next < orders.size() && orders[next].kind == ORD_ABORT;
      if (next_abort_valid)
        {next_abort_reason, next_abort_seq, next_abort_file} =
          {orders[next].reason[3:0], orders[next].seq, orders[next].file};
      else
        {next_abort_reason, next_abort_seq, next_abort_file} = junk();
    end
  end

  // ---------------------------------------------------------------- script
  int    script;
  string line;
  int    code = 0;
  logic [143:0] field_a, field_b, field_c, field_d, field_e, field_f, field_g;

  // Each line kind has its own field count, and a line of another count fails.
  task automatic next_line();
    int count, fields;
    code = 0;
    if ($fgets(line, script) == 0) return;
    if ($sscanf(line, "%h", code) != 1) code = -1;
    case (code)
      1:       fields = 8;
      2:       fields = 5;
      3, 4:    fields = 2;
      5, 6:    fields = 3;
      7:       fields = 1;
      8:       fields = 4;
      default: fields = 0;
    endcase
    count = $sscanf(line, "%h %h %h %h %h %h %h %h", code, field_a, field_b, field_c, field_d,
                    field_e, field_f, field_g);
    if (fields == 8 && count != 8 || fields < 8 && count != -1 && count != fields || fields == 0) begin
      $display("FAIL unparsed script line: %s", line);
      code = -1;
      $finish;
    end
    if (fields < 8 && count == -1) begin
      count = 0;
      case (fields)
        1: count = $sscanf(line, "%h", code);
        2: count = $sscanf(line, "%h %h", code, field_a);
        3: count = $sscanf(line, "%h %h %h", code, field_a, field_b);
        4: count = $sscanf(line, "%h %h %h %h", code, field_a, field_b, field_c);
        5: count = $sscanf(line, "%h %h %h %h %h", code, field_a, field_b, field_c, field_d);
        default: ;
      endcase
      if (count != fields) begin
        $display("FAIL unparsed script line: %s", line);
        code = -1;
        $finish;
      end
    end
  endtask

  // ---------------------------------------------------------------- segment runs
  task automatic reset_packer();
    @(negedge clk);
    rst_n = 1'b0;
    stop_request = 1'b0;
    feeding = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic clear_stimulus();
    orders.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane].delete();
      lane_read[lane] = 0;
      lane_visible[lane] = 0;
      lane_phase[lane] = 0;
    end
    order_index = 0;
    order_delay = 0;
    next_delay = 0;
    order_shown = 1'b0;
  endtask

  // Runs the orders loaded, until every expected word is committed, or
  // until the stop cycle when stop_at is above zero.
  task automatic run_orders(input int stop_at, output bit stalled);
    longint start;
    start = cycle;
    progress = cycle;
    stalled = 1'b0;
    feeding = 1'b1;
    forever begin
      @(posedge clk);
      if (stop_at > 0 && cycle - start >= stop_at) break;
      if (order_index == orders.size() && commit_position == expected.size() &&
          write_position == commit_position) break;
      if (cycle - progress > STALL_LIMIT) begin
        fail($sformatf("stalled: %0d of %0d orders taken, %0d of %0d words committed",
                       order_index, orders.size(), commit_position, expected.size()));
        stalled = 1'b1;
        break;
      end
    end
  endtask

  int stops = 0;
  int stops_writing = 0;
  int records_dropped = 0;
  int aborts_kept = 0;

  task automatic drop_uncommitted();
    for (int position = commit_position; position < expected.size(); position++)
      if (record_end(position)) records_dropped++;
    while (expected.size() > commit_position) begin
      void'(expected.pop_back());
      void'(expected_flags.pop_back());
    end
    while (received.size() > commit_position) void'(received.pop_back());
    write_position = commit_position;
  endtask

  // Stop before a core reset, then the reset, then FILE_LOST for each file in flight
  task automatic stop_and_reset();
    longint asked;
    int lost [$];
    order_t kept [$];
    bit stalled;
    int beats_before;

    @(negedge clk);
    stop_request = 1'b1;
    asked = cycle;
    beats_before = beats;
    do @(posedge clk); while (!stopped && cycle - asked <= STOP_LIMIT);
    checks++;
    if (!stopped) fail($sformatf("stopped not raised %0d cycles after stop_request", STOP_LIMIT));
    stops++;
    if (beats != beats_before) stops_writing++;

    // whole records only, every word of them committed
    checks++;
    if (write_position != commit_position)
      fail($sformatf("%0d words written and not committed at stopped",
                     write_position - commit_position));
    if (commit_position > 0 && !record_end(commit_position - 1))
      fail($sformatf("committed stream ends inside a record at word %0d", commit_position));

    // Hold the stop a while, with the FIFO drained at full rate half the
    // time, so that room appears while stopped. Nothing may move.
    drain_hold = draw(2) == 0;
    repeat (4 + draw(200)) begin
      @(posedge clk);
      if (!stopped) fail("stopped fell while stop_request held");
    end
    drain_hold = 1'b0;

    // orders taken must match records committed
    foreach (final_taken[file]) begin
      checks++;
      if (!final_committed.exists(file))
        fail($sformatf("file %04h: final order taken, its FILE_END or FILE_LOST not committed", file));
    end
    foreach (in_flight[i]) begin
      checks++;
      if (final_committed.exists(in_flight[i]))
        fail($sformatf("file %04h: record committed, its order not taken", in_flight[i]));
    end
    checks++;
    if (aborts_committed != aborts_taken)
      fail($sformatf("%0d ABORT orders taken, %0d ABORT records committed", aborts_taken,
                     aborts_committed));

    // The FIFO freeze drops uncommitted words, and the lanes and the
    // resolver's order queue are reset with the core. Its abort list is
    // kept, so the ABORT entries at the head that were not popped come again
    // after the FILE_LOST entries.
    drop_uncommitted();
    lost = in_flight;
    for (int index = order_index; index < orders.size() && orders[index].kind == ORD_ABORT; index++)
      kept.push_back(orders[index]);
    reset_packer();
    clear_stimulus();
    in_flight.delete();

    foreach (lost[i]) begin
      order_t order;
      order = '0;
      order.kind = ORD_FILE_LOST;
      order.reason = AB_CORE;
      order.file = 16'(lost[i]);
      orders.push_back(order);
      in_flight.push_back(lost[i]);
      expected.push_back({REC_FILE_LOST, 8'(AB_CORE), 16'd0, 16'(lost[i]), 16'd0});
      expected_flags.push_back(3'(RECORD_END | ONE_WORD));
    end
    foreach (kept[i]) begin
      orders.push_back(kept[i]);
      expected.push_back({REC_ABORT, kept[i].reason, kept[i].seq, kept[i].file, 16'd0});
      expected_flags.push_back(3'(RECORD_END | ONE_WORD));
    end
    aborts_kept += kept.size();
    run_orders(0, stalled);
    clear_stimulus();
  endtask

  // ---------------------------------------------------------------- group runs
  task automatic check_counters();
    repeat (8) @(negedge clk);
    checks += 4;
    if (rows_written != 32'(rows_committed))
      fail($sformatf("rows_written %0d, %0d rows committed", rows_written, rows_committed));
    if (files_ended != 32'(files_ended_committed))
      fail($sformatf("files_ended %0d, %0d FILE_END committed", files_ended, files_ended_committed));
    if (files_lost != 32'(files_lost_committed))
      fail($sformatf("files_lost %0d, %0d FILE_LOST committed", files_lost, files_lost_committed));
    if (nulls_written != 32'(nulls_committed))
      fail($sformatf("nulls_written %0d, %0d null columns committed", nulls_written, nulls_committed));
  endtask

  task automatic start_group();
    expected.delete();
    expected_flags.delete();
    received.delete();
    write_position = 0;
    commit_position = 0;
    drain_position = 0;
    in_flight.delete();
    final_taken.delete();
    final_committed.delete();
    aborts_taken = 0;
    aborts_committed = 0;
    abort_words.delete();
    abort_popped = 1'b0;
    abort_offered = 1'b0;
    abort_pairs = 0;
    abort_breaks = 0;
    aborts_kept = 0;
    beats = 0;
    beats_open = 0;
    joined = 0;
    forced = 0;
    pairs = 0;
    marker_second = 0;
    stops = 0;
    stops_writing = 0;
    records_dropped = 0;
    rate_from.delete();
    rate_to.delete();
    rate_limit.delete();
    clear_stimulus();
  endtask

  task automatic run_script(input string path, input int option);
    int    group_option, needs, stop_at;
    bit    selected, stalled;
    string names [int];
    int    names_file, number;
    string name_line, name;

    names_file = $fopen({path, "/groups.txt"}, "r");
    if (names_file == 0) begin
      $display("FAIL cannot open %s/groups.txt", path);
      $finish;
    end
    while ($fgets(name_line, names_file) != 0)
      if ($sscanf(name_line, "%d %s", number, name) == 2) names[number] = name;
    $fclose(names_file);

    script = $fopen({path, "/script.hex"}, "r");
    if (script == 0) begin
      $display("FAIL cannot open %s/script.hex", path);
      $finish;
    end
    next_line();
    while (code == 1) begin
      group_name   = names.exists(int'(field_a)) ? names[int'(field_a)] : $sformatf("group %0d", field_a);
      group_option = int'(field_b);
      selected     = group_option == option;
      start_group();
      capacity      = int'(field_c);
      drain_profile = int'(field_d);
      drain_left    = 0;                 // the group's own drain from its first cycle
      pace          = int'(field_e);
      needs         = int'(field_f);
      random_state  = 32'(field_g);
      next_line();
      while (code == 2) begin
        slot_info[int'(field_a)] = '{in_columns: 9'(field_b), out_columns: 6'(field_c),
                                     header: field_d[0]};
        next_line();
      end
      if (selected) reset_packer();

      while (code == 3) begin
        stop_at = int'(field_a);
        next_line();
        while (code >= 4 && code <= 6 || code == 8) begin
          if (selected)
            case (code)
              4: orders.push_back(order_t'(field_a[63:0]));
              5: lane_words[int'(field_a)].push_back(field_b);
              8: begin
                rate_from.push_back(int'(field_a));
                rate_to.push_back(int'(field_b));
                rate_limit.push_back(int'(field_c));
              end
              default: begin
                expected.push_back(field_b[63:0]);
                expected_flags.push_back(field_a[2:0]);
              end
            endcase
          next_line();
        end
        if (selected) begin
          run_orders(stop_at, stalled);
          if (stalled) begin
            drop_uncommitted();
            reset_packer();
            clear_stimulus();
            in_flight.delete();
          end else if (stop_at > 0) begin
            stop_and_reset();
          end else begin
            clear_stimulus();
          end
        end
      end

      if (code != 7) begin
        $display("FAIL unparsed script line: %s", line);
        $finish;
      end
      if (selected) begin
        // drain the FIFO model before the counters are compared
        feeding = 1'b0;
        while (drain_position != commit_position) @(posedge clk);
        check_counters();
        $display("INFO %s: %0d words in %0d beats, %0d joined, %0d forced commits, %0d row pairs, %0d markers as second word, %0d stops (%0d while writing), %0d records dropped",
                 group_name, commit_position, beats, joined, forced, pairs, marker_second, stops,
                 stops_writing, records_dropped);
        $display("INFO %s: %0d ABORT records, %0d popped in the cycle after another, %0d offered and not popped then, %0d kept through a reset",
                 group_name, aborts_committed, abort_pairs, abort_breaks, aborts_kept);
        checks += 2;
        if (aborts_committed != aborts_taken)
          fail($sformatf("%0d ABORT entries popped, %0d ABORT records committed", aborts_taken,
                         aborts_committed));
        if ((needs & NEED_FORCED) && forced == 0) fail("no commit was forced after eight beats");
        if ((needs & NEED_JOINED) && joined == 0) fail("no record started in the second word of a beat");
        if ((needs & NEED_PAIRS) && pairs == 0) fail("no two rows of one row end word were seen");
        if ((needs & NEED_ABORT_RUNS) && abort_pairs == 0)
          fail("no ABORT was popped in the cycle after another");
        if ((needs & NEED_ABORT_HELD) && abort_breaks == 0)
          fail("no ABORT offered on next_abort_valid was held back");
        if (rate_from.size() != 0) fail($sformatf("%0d timed windows not reached", rate_from.size()));
        if (commit_position != expected.size())
          fail($sformatf("%0d of %0d expected words committed", commit_position, expected.size()));
      end
      next_line();
    end
    if (code != 0) begin
      $display("FAIL unparsed script line: %s", line);
      $finish;
    end
    $fclose(script);
  endtask

  // ---------------------------------------------------------------- main
  string folder;
  int    option = 0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) slot_info[slot] = '0;
    for (int lane = 0; lane < LANES; lane++) queue_data[lane] = '0;
    if (!$value$plusargs("data=%s", folder)) begin
      $display("FAIL no +data= argument");
      $finish;
    end
    void'($value$plusargs("name=%s", bench_name));
    void'($value$plusargs("option=%d", option));

    repeat (4) @(negedge clk);
    count_rst_n = 1'b1;
    run_script(folder, option);
    if (checks == 0) fail("no group ran");
    $display("RESULT %s checks=%0d errors=%0d", bench_name, checks, errors);
    $finish;
  end

endmodule
