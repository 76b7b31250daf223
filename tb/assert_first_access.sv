// ============================================================================
// assert_first_access.sv : transfers in the first cycle after each reset
// ============================================================================

`timescale 1ps / 1ps

// Bound into csv_top. With +first_access and +reset=<domain>, it times a
// transfer at that domain's ports to the first cycle after its reset ends,
// from probes of the internal resets, and checks that the transfer is taken
// or held whole. tb_top starts the QSPI command of the ctrl case at
// first_access_start_ps.
module tb_first_access
  import tb_pkg::*;
(
  input logic                rx_clk,
  input logic                tx_clk,
  input logic                core_clk,
  input logic                ctrl_clk,
  input logic                rx_rst_n,
  input logic                tx_rst_n,
  input logic                core_rst_n,
  input logic                ctrl_rst_n,
  input logic                rx_reset_core_n,
  input logic                desc_valid_rx,
  input logic                desc_full_rx,
  input csv_pkg::rx_desc_t   desc_rx,
  input logic                desc_empty_core,
  input logic                desc_pop_core,
  input logic                grant_pop_rx,
  input logic                grant_empty_rx,
  input csv_pkg::win_write_t win_write,
  input logic [15:0]         reload_expected,
  input logic [15:0]         limit_rx,
  input logic                fifo_read,
  input logic                qspi_sck
);

  localparam int VERIFY_START = 192;        // verify count at which the start is planned
  localparam int RING         = 64;
  localparam int RX_RELEASE   = 4;          // rx_clk edges from rx_run to rx_rst_n: root and branch

  logic  enabled = 1'b0;
  string kind;

  task automatic fail(string message);
    tb_top.bridge.fail(message);
  endtask

  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  // ==========================================================================
  // Bridge word slots
  // ==========================================================================

  // slot counts the words the bridge serializer has taken. Words planted in
  // inject replace the bridge's own choice for their slot.
  int          slot = 0;
  longint      slot_ps = 0;
  logic [63:0] sent [RING];
  logic [63:0] inject [int];
  logic        inject_trailer [int];

  always @(tb_top.bridge.word_taken) begin
    slot++;
    slot_ps = $time;
    #50;
    if (inject.exists(slot + 1)) begin
      tb_top.bridge.next_word = inject[slot + 1];
      if (inject_trailer[slot + 1])
        tb_top.bridge.next_word[23:0] = {tb_top.bridge.ack_offset, tb_top.bridge.aligned,
                                         tb_top.bridge.resend, 6'd0};
      inject.delete(slot + 1);
      inject_trailer.delete(slot + 1);
    end
    #50;
    sent[(slot + 1) % RING] = tb_top.bridge.next_word;
  end

  // ==========================================================================
  // rx: deframer view
  // ==========================================================================

  // lag is the number of slots from a word's serializer slot to the rx_clk
  // edge at which the deframer first sees it (is_header and word_s).
  int     lag = -1;
  longint rx_edge_ps = 0;
  longint rx_period_ps = 8000;
  logic   valid_last = 1'b0;
  logic   first_valid_seen = 1'b0;
  logic   first_valid_header = 1'b0;
  logic [63:0] first_valid_word;
  logic   watch_rx_start = 1'b0;

  always @(posedge rx_clk) begin
    if ($time - rx_edge_ps < 64'd9000) rx_period_ps = $time - rx_edge_ps;
    rx_edge_ps = $time;
    if (u_link_rx.valid_a && u_link_rx.is_header && lag < 0 && slot > RING)
      for (int k = 0; k < RING / 2; k++)
        if (lag < 0 && sent[(slot - k) % RING] === u_link_rx.word_s) lag = k;
    if (watch_rx_start && u_link_rx.valid_a && !valid_last) begin
      first_valid_seen   = 1'b1;
      first_valid_header = u_link_rx.is_header;
      first_valid_word   = u_link_rx.word_s;
    end
    valid_last = u_link_rx.valid_a;
  end

  // Frames of the chunk at position, planted from slot first on.
  task automatic plant_chunk(int position, int first);
    int chunk, base, total, done, count, n;
    logic [63:0] header, word;
    logic [31:0] crc;
    chunk = tb_top.bridge.send_chunk[position];
    base  = tb_top.bridge.chunk_base[chunk];
    total = tb_top.bridge.chunk_words[chunk];
    done  = 0;
    n     = 0;
    while (done < total) begin
      count = (total - done > FRAME_WORDS) ? FRAME_WORDS : total - done;
      header = tb_top.bridge.chunk_mem[base];
      header[55:50] = 6'(done / FRAME_WORDS);
      header[49:34] = 16'(position);
      crc = crc_word(CRC_INIT, header);
      inject[first + n] = header;
      inject_trailer[first + n] = 1'b0;
      n++;
      for (int i = 0; i < count; i++) begin
        word = tb_top.bridge.chunk_mem[base + 1 + done + i];
        crc = crc_word(crc, word);
        inject[first + n] = word;
        inject_trailer[first + n] = 1'b0;
        n++;
      end
      inject[first + n] = {crc_final(crc), MARK_EOF, 24'd0};
      inject_trailer[first + n] = 1'b1;
      n++;
      done += count;
    end
  endtask

  // Next descriptor written for seq, START, COMMIT or ABORT.
  task automatic next_descriptor(logic [15:0] seq, output csv_pkg::rx_desc_t found, input longint limit_ps);
    longint deadline;
    deadline = $time + limit_ps;
    found = '0;
    found.kind = csv_pkg::DESC_MARK;
    while ($time < deadline) begin
      @(posedge rx_clk);
      if (desc_valid_rx && !desc_full_rx && desc_rx.kind != csv_pkg::DESC_MARK && desc_rx.header.seq == seq) begin
        found = desc_rx;
        return;
      end
    end
  endtask

  task automatic rx_access();
    int position, target, verify_index, shift, chunk;
    logic [15:0] seq;
    logic [63:0] header, expected_word;
    logic [8:0]  count_last;
    longint release_ps, header_ps;
    csv_pkg::rx_desc_t found;

    wait (tb_top.bridge.traffic_started);
    wait (lag >= 0);
    $display("TB first access: deframer lag %0d words before the rx reset", lag);
    wait (tb_top.scenario_busy);
    @(negedge rx_rst_n);

    // header at the reset release, which the untrained receiver must ignore
    @(posedge u_crg.rx_run);
    release_ps = rx_edge_ps + RX_RELEASE * rx_period_ps;
    while (release_ps <= $time) release_ps += rx_period_ps;
    position = seq_unwrap(reload_expected, tb_top.bridge.position_expected);
    chunk = tb_top.bridge.send_chunk[position];
    header = tb_top.bridge.chunk_mem[tb_top.bridge.chunk_base[chunk]];
    header[55:50] = 6'd0;
    header[49:34] = 16'(position);

    // the slot whose pad time covers the middle of the first cycle; the
    // next slot's word is already chosen, so it is replaced directly
    shift = 1;
    while (slot_ps + longint'(shift) * rx_period_ps + 600 < release_ps - rx_period_ps / 2) shift++;
    if (shift == 1) begin
      tb_top.bridge.next_word = header;
    end else begin
      inject[slot + shift] = header;
      inject_trailer[slot + shift] = 1'b0;
    end
    header_ps = slot_ps + longint'(shift) * rx_period_ps;
    @(posedge rx_rst_n);
    $display("TB first access: rx reset released, header on the pads from %0.1f to %0.1f ns after it",
             ns(header_ps + 600 - $time), ns(header_ps + 600 + rx_period_ps - $time));
    if (header_ps + 600 > $time + rx_period_ps / 2 || header_ps + 600 + rx_period_ps < $time + rx_period_ps / 2)
      fail("header at the rx reset release missed the first rx_clk cycle");

    // The receiver retrains, so the first header it can take is planned for
    // the first cycle in which training has completed. Verification counts
    // one training word a cycle up to 256.
    count_last = '0;
    forever begin
      @(posedge rx_clk);
      if (!rx_rst_n) fail("rx reset asserted again during the first access");
      if (desc_valid_rx && !desc_full_rx && desc_rx.kind == csv_pkg::DESC_START)
        fail("chunk accepted while the receiver was still training");
      if (win_write.en || (grant_pop_rx && !grant_empty_rx))
        fail("window write or grant taken while the receiver was still training");
      if (u_link_rx.verify_count == 9'(VERIFY_START) && count_last == 9'(VERIFY_START - 1)) break;
      count_last = u_link_rx.verify_count;
    end

    // Training words repeat every four slots, so the lag is checked against
    // the word that verification expects now.
    verify_index = int'(u_link_rx.verify_index);
    expected_word = tb_top.bridge.aligned ? locked_word(verify_index) : train_word(verify_index);
    shift = 4;
    for (int d = 0; d < 4; d++)
      if (shift == 4 && sent[(slot - lag - d) % RING] === expected_word) shift = (d == 3) ? -1 : d;
    if (shift == 4) fail("training words at the deframer do not follow the bridge's");
    if (shift != 0) $display("TB first access: deframer lag moved by %0d words after retraining", shift);
    lag += shift;

    position = seq_unwrap(reload_expected, tb_top.bridge.position_expected);
    seq = 16'(position);
    if (position >= tb_top.bridge.position_count) fail("no chunk left to send after the rx reset");
    if (seq_diff(seq, limit_rx) >= 0) fail($sformatf("chunk %0d is not below L=%0d after the rx reset", seq, limit_rx));
    tb_top.bridge.pause = 1'b1;
    target = slot + (256 - VERIFY_START) - lag;
    plant_chunk(position, target);
    watch_rx_start = 1'b1;

    wait (first_valid_seen);
    watch_rx_start = 1'b0;
    if (!first_valid_header || first_valid_word[63:56] != MARK_SOF || first_valid_word[49:34] != seq)
      fail($sformatf("first word after training is %016h, not the header of chunk %0d", first_valid_word, seq));
    $display("TB first access: header of chunk %0d reached the deframer in the first cycle after training (t=%0.3f us)",
             seq, $realtime / 1.0e6);

    next_descriptor(seq, found, 64'd2_000_000);
    if (found.kind != csv_pkg::DESC_START)
      fail($sformatf("chunk %0d presented in the first cycle after training not taken (descriptor kind %0d, reason %0d)",
                     seq, found.kind, found.reason));
    next_descriptor(seq, found, 64'd10_000_000);
    if (found.kind != csv_pkg::DESC_COMMIT)
      fail($sformatf("chunk %0d started in the first cycle after training not committed (kind %0d, reason %0d)",
                     seq, found.kind, found.reason));
    $display("TB first access: chunk %0d taken and committed after the rx reset", seq);
    tb_top.bridge.pause = 1'b0;
    tb_top.first_access_done = 1'b1;
  endtask

  // ==========================================================================
  // tx: return words waiting at the release
  // ==========================================================================

  task automatic tx_access();
    logic [15:0] waiting, commit, start;
    longint deadline;
    wait (tb_top.scenario_busy);
    @(negedge tx_rst_n);
    @(posedge tx_rst_n);
    commit  = u_tx_fifo.commit_ptr;
    start   = u_tx_fifo.ack_ptr;
    waiting = commit - start;
    $display("TB first access: tx reset released with %0d committed words from R=%0d in the transmit FIFO",
             waiting, start);
    if (waiting == 0) fail("no return words waiting in the transmit FIFO when the tx reset ended");
    @(posedge tx_clk);
    if (fifo_read) fail("transmit FIFO read in the first tx_clk cycle after the reset, before training");
    deadline = $time + 64'd1_000_000_000;
    while (seq_diff(tb_top.bridge.ack_offset, commit) < 0 && $time < deadline) #(100_000);
    if (seq_diff(tb_top.bridge.ack_offset, commit) < 0)
      fail($sformatf("return words up to %0d waiting at the tx reset release never acknowledged (R=%0d)",
                     commit, tb_top.bridge.ack_offset));
    $display("TB first access: the %0d waiting words were sent and acknowledged (t=%0.3f us)", waiting,
             $realtime / 1.0e6);
    tb_top.first_access_done = 1'b1;
  endtask

  // ==========================================================================
  // core: descriptors taken during the stop, and the chunk sent again
  // ==========================================================================

  localparam int CORE_ABORTS = 64;

  logic        core_watch = 1'b0;
  logic        core_after = 1'b0;
  int          core_popped = 0;
  int          core_commits = 0;
  int          core_aborted = 0;
  logic        core_waiting = 1'b0;
  logic        core_rx_reset = 1'b0;
  logic        core_drained = 1'b0;
  logic [15:0] core_abort_seq [CORE_ABORTS];
  int          core_recommits [CORE_ABORTS];

  // Sampled before the edge, the last time with the core out of reset. A
  // receiver commit taken in the stop must become ABORT with CORE, and a
  // receiver abort keeps its reason except RX_RESET, which the stop caused.
  always @(posedge core_clk)
    if (core_watch && core_rst_n) begin
      if (desc_pop_core) core_popped++;
      if (u_resolver.commit_take) core_commits++;
      if (u_resolver.abort_push) begin
        logic [3:0]  want;
        logic [15:0] seq;
        string       source;
        if (u_resolver.rx_abort_push) begin
          want = 4'(csv_pkg::AB_CORE);
          seq  = u_resolver.started_seq;
        end else begin
          want = (u_resolver.d.kind == csv_pkg::DESC_COMMIT || u_resolver.d.reason == csv_pkg::AB_RX_RESET)
                 ? 4'(csv_pkg::AB_CORE) : 4'(u_resolver.d.reason);
          seq  = u_resolver.d.header.seq;
          if (u_resolver.d.kind != csv_pkg::DESC_COMMIT && u_resolver.d.kind != csv_pkg::DESC_ABORT)
            fail($sformatf("ABORT entered for descriptor kind %0d of chunk %0d in the core stop",
                           u_resolver.d.kind, seq));
        end
        if (u_resolver.abort_new.reason != want || u_resolver.abort_new.seq != seq)
          fail($sformatf("core stop entered ABORT %s for chunk %0d, %s for chunk %0d expected",
                         reason_name(8'(u_resolver.abort_new.reason)), u_resolver.abort_new.seq,
                         reason_name(8'(want)), seq));
        source = u_resolver.rx_abort_push ? "started, not ended" :
                 u_resolver.d.kind == csv_pkg::DESC_COMMIT ? "DESC_COMMIT" : "DESC_ABORT";
        $display("TB first access: chunk %0d taken in the core stop as ABORT %s (%s)", seq,
                 reason_name(8'(want)), source);
        if (want == 4'(csv_pkg::AB_CORE) && core_aborted < CORE_ABORTS) begin
          core_abort_seq[core_aborted] = seq;
          core_recommits[core_aborted] = 0;
          core_aborted++;
        end
      end
      core_waiting  = !desc_empty_core;
      core_rx_reset = u_resolver.rx_reset;
      core_drained  = u_crg.core_stopped;
    end

  always @(posedge core_clk)
    if (core_after && core_rst_n && u_resolver.commit_take)
      for (int i = 0; i < core_aborted; i++)
        if (u_resolver.h.seq == core_abort_seq[i]) core_recommits[i]++;

  task automatic core_access();
    logic [15:0] expected_at_stop, seq;
    int position, found;
    longint deadline;

    @(posedge u_crg.core_stop_request);
    tb_top.bridge.core_reset_begin();
    expected_at_stop = u_resolver.expected_count;
    core_watch = 1'b1;
    if (core_rst_n) @(negedge core_rst_n);
    core_watch = 1'b0;
    $display("TB first access: %0d descriptors taken and %0d chunks aborted with CORE in the core stop",
             core_popped, core_aborted);
    if (core_commits != 0) fail($sformatf("%0d chunks committed during the core stop", core_commits));
    if (u_resolver.expected_count != expected_at_stop)
      fail($sformatf("E moved from %0d to %0d during the core stop", expected_at_stop, u_resolver.expected_count));
    if (core_aborted == 0) fail("no chunk aborted with CORE during the core stop");
    if (core_waiting) fail("descriptor still waiting when the core reset was asserted");
    if (!core_rx_reset) fail("core reset asserted before the drain requested the rx reset");
    if (!core_drained) fail("core stop ended by its time-out, not by core_stopped");

    @(posedge core_rst_n);
    core_after = 1'b1;
    @(posedge core_clk);
    $display("TB first access: core reset ended with the descriptor FIFO read half %s",
             rx_reset_core_n ? "running" : "held in the rx reset");
    if (rx_reset_core_n && !desc_empty_core) fail("descriptor waiting at the core reset release was kept");

    // Each aborted chunk is sent again from E, so it must reach the host as
    // ABORT with CORE and then be committed exactly once.
    for (int i = 0; i < core_aborted; i++) begin
      seq = core_abort_seq[i];
      wait (seq_diff(16'(tb_top.bridge.position_expected), seq) > 0);
      position = seq_unwrap(seq, tb_top.bridge.position_expected);
      deadline = $time + 64'd200_000_000;
      found = 0;
      while (found == 0 && $time < deadline) begin
        foreach (tb_top.bridge.abort_position[k])
          if (tb_top.bridge.abort_position[k] == position && tb_top.bridge.abort_reason[k] == 8'(csv_pkg::AB_CORE))
            found = 1;
        if (found == 0) #(1_000_000);
      end
      if (found == 0) fail($sformatf("no ABORT record with CORE reached the host for chunk %0d", seq));
      if (core_recommits[i] != 1)
        fail($sformatf("chunk %0d committed %0d times after the core reset", seq, core_recommits[i]));
      $display("TB first access: chunk %0d reported ABORT CORE and committed once after the core reset (t=%0.3f us)",
               seq, $realtime / 1.0e6);
    end
    tb_top.first_access_done = 1'b1;
  endtask

  // ==========================================================================
  // ctrl: first SCK edge in the first ctrl_clk cycle
  // ==========================================================================

  longint ctrl_edge_ps = 0;
  longint ctrl_period_ps = 20000;

  always @(posedge ctrl_clk) begin
    if ($time - ctrl_edge_ps < 64'd25000) ctrl_period_ps = $time - ctrl_edge_ps;
    ctrl_edge_ps = $time;
  end

  task automatic ctrl_access();
    int hold;
    longint release_ps, sck_ps;
    forever begin
      @(posedge ctrl_clk);
      if (u_crg.ctrl_held && u_crg.ctrl_hold != '0) break;
    end

    // ctrl_held falls at the edge that sees ctrl_hold at 1, and the
    // synchronizer releases ctrl_rst_n two edges later
    hold = int'(u_crg.ctrl_hold);
    release_ps = $time + longint'(hold + 1) * ctrl_period_ps;
    tb_top.first_access_start_ps = release_ps + ctrl_period_ps / 2 - tb_top.sck_half_ps;
    @(posedge ctrl_rst_n);
    if ($time < release_ps - 100 || $time > release_ps + 100)
      fail($sformatf("ctrl reset released at %0.1f ns, %0.1f ns was planned", ns($time), ns(release_ps)));
    @(posedge qspi_sck);
    sck_ps = $time;
    $display("TB first access: first SCK edge %0.1f ns after the ctrl reset release", ns(sck_ps - release_ps));
    if (sck_ps <= release_ps || sck_ps >= release_ps + ctrl_period_ps)
      fail("first SCK edge outside the first ctrl_clk cycle after the ctrl reset");
    tb_top.first_access_done = 1'b1;
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    #1;
    if ($test$plusargs("first_access")) begin
      kind = tb_top.reset_kind;
      if (kind == "rx")        rx_access();
      else if (kind == "tx")   tx_access();
      else if (kind == "core") core_access();
      else if (kind == "ctrl") ctrl_access();
      else                     fail("+first_access needs +reset=rx, tx, core or ctrl");
    end
  end

endmodule

bind csv_top tb_first_access u_first_access (.*);
