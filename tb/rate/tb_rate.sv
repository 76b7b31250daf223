// ============================================================================
// tb_rate.sv : word-level full-length rate bench of csv_top
// ============================================================================

`timescale 1ps / 1ps

`ifndef RATE_CORE_75MHZ
  `define RATE_CORE_75MHZ 0
`endif

module tb_rate;

  localparam int MAX_WORDS  = 1 << 22;
  localparam int MAX_CHUNKS = 1 << 14;
  localparam int FRAME      = 48;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic osc_25m = 1'b0;
  logic link_clk = 1'b0;
  logic reset_n = 1'b0;
  int   link_ppm = 0;
  int   osc_ppm = 0;
  real  link_edge_ps = 0.0;
  real  osc_edge_ps = 0.0;

  // Edges are kept as real times and rounded, so an offset of a few ppm
  // builds up instead of vanishing in the 1 ps resolution.
  initial begin
    void'($value$plusargs("osc_ppm=%d", osc_ppm));
    forever begin
      osc_edge_ps = osc_edge_ps + 20000.0 / (1.0 + real'(osc_ppm) * 1.0e-6);
      #(longint'(osc_edge_ps) - $time);
      osc_25m = ~osc_25m;
    end
  end

  initial begin
    void'($value$plusargs("link_ppm=%d", link_ppm));
    forever begin
      link_edge_ps = link_edge_ps + 4000.0 / (1.0 + real'(link_ppm) * 1.0e-6);
      #(longint'(link_edge_ps) - $time);
      link_clk = ~link_clk;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic [63:0] inbound_word = '0;
  wire         tx_clk_pad;
  wire  [15:0] tx_data_pad;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;
  wire         irq_n;
  wire  [3:0]  status_led;
  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;

  assign qspi_io = host_oe ? host_io : 4'bz;

  csv_top #(
    .CORE_75MHZ  (`RATE_CORE_75MHZ)
  ) dut (
    .osc_25m     (osc_25m),
    .reset_n     (reset_n),
    .rx_clk_pad  (link_clk),
    .rx_data_pad (16'h0000),
    .tx_clk_pad  (tx_clk_pad),
    .tx_data_pad (tx_data_pad),
    .qspi_sck    (qspi_sck),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io     (qspi_io),
    .irq_n       (irq_n),
    .status_led  (status_led)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  logic finished = 1'b0;

  task automatic fail(string message);
    if (finished) return;
    finished = 1'b1;
    $display("RATE FAIL %s (t=%0.3f us)", message, $realtime / 1.0e6);
    $finish;
  endtask

  function automatic logic [31:0] crc_word(logic [31:0] state, logic [63:0] word);
    logic [31:0] c;
    c = state;
    for (int i = 0; i < 64; i++) c = (c[0] ^ word[i]) ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    return c;
  endfunction

  function automatic logic [63:0] train_word(int i, logic locked);
    logic [63:0] w;
    case (i % 4)
      0:       w = 64'h5555_5555_5555_5555;
      1:       w = 64'h3333_3333_3333_3333;
      2:       w = 64'hFFFF_FFFF_FFFF_FFFF;
      default: w = 64'h0000_0000_0000_0000;
    endcase
    return locked ? ~w : w;
  endfunction

  function automatic int read_meta(string path, string key);
    int fd, value, found;
    string line;
    fd = $fopen(path, "r");
    found = -1;
    if (fd == 0) return -1;
    while ($fgets(line, fd) > 0)
      for (int i = 1; i < line.len(); i++)
        if (line.substr(i, i) == "=" && line.substr(0, i - 1) == key)
          if ($sscanf(line.substr(i + 1, line.len() - 1), "%d", value) == 1) found = value;
    $fclose(fd);
    return found;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       vector_dir;
  logic [63:0] chunk_mem  [MAX_WORDS];
  logic [63:0] expect_mem [MAX_WORDS];
  logic [47:0] register_list [4096];
  int          chunk_base  [MAX_CHUNKS];
  int          chunk_words [MAX_CHUNKS];
  int          chunk_bytes [MAX_CHUNKS];
  int          chunk_count, chunk_lines, expect_words, register_count;

  task automatic load_vectors();
    string meta;
    int line;
    if (!$value$plusargs("vectors=%s", vector_dir)) fail("no +vectors=<folder>");
    meta = {vector_dir, "/meta.txt"};
    chunk_count    = read_meta(meta, "chunks");
    chunk_lines    = read_meta(meta, "chunk_words");
    expect_words   = read_meta(meta, "expected_words");
    register_count = read_meta(meta, "regs");
    if (chunk_count <= 0 || chunk_lines <= 0 || expect_words <= 0 || register_count <= 0)
      fail($sformatf("%s unreadable or incomplete", meta));
    if (chunk_lines > MAX_WORDS || expect_words > MAX_WORDS || chunk_count > MAX_CHUNKS || register_count > 4096)
      fail("vectors exceed the bench memories");
    $readmemh({vector_dir, "/chunks.memh"}, chunk_mem, 0, chunk_lines - 1);
    $readmemh({vector_dir, "/expected.memh"}, expect_mem, 0, expect_words - 1);
    $readmemh({vector_dir, "/regs.memh"}, register_list, 0, register_count - 1);

    line = 0;
    for (int c = 0; c < chunk_count; c++) begin
      if (line >= chunk_lines || chunk_mem[line][63:56] != 8'h5C || int'(chunk_mem[line][49:34]) != c % 65536)
        fail($sformatf("chunks.memh line %0d is not the header of chunk %0d", line + 1, c));
      chunk_base[c]  = line;
      chunk_bytes[c] = int'(chunk_mem[line][29:16]) + 1;
      chunk_words[c] = (chunk_bytes[c] + 7) / 8;
      line += 1 + chunk_words[c];
    end
    if (line != chunk_lines) fail("chunks.memh holds more lines than its chunks");
    $display("RATE vectors %s: %0d chunks, %0d expected words", vector_dir, chunk_count, expect_words);
  endtask

  // ==========================================================================
  // Return link receiver
  // ==========================================================================

  logic        aligned = 1'b0;
  logic        peer_seen = 1'b0;
  int          train_good = 0;
  logic        device_ready = 1'b0;
  logic        device_trained = 1'b0;
  int          expected_position = 0;        // E as an absolute chunk count
  int          limit_position = 0;           // L, absolute
  logic [15:0] ack_offset = '0;              // next offset the bridge accepts
  logic [15:0] returned_r = '0;              // R as sent to the device
  int          turnaround_ns = 0;
  longint      ack_due_ps [$];
  logic [15:0] ack_due_offset [$];
  int          unacked_words = 0;
  int          expect_pointer = 0;
  logic        in_frame = 1'b0;
  logic [63:0] frame_header;
  logic [63:0] frame_words [FRAME];
  int          frame_fill = 0;
  logic [31:0] frame_crc;
  longint      committed_bytes = 0;
  longint      last_commit_ps = 0;
  longint      steady_from_ps = -1;
  longint      steady_from_bytes = 0;
  longint      steady_to_ps = -1;
  longint      steady_to_bytes = 0;
  longint      steady_from_words = 0;
  longint      steady_to_words = 0;
  longint      words_received = 0;
  longint      first_output_ps = -1;
  longint      last_output_ps = 0;

  function automatic int unwrap(logic [15:0] value, int reference);
    logic signed [15:0] d;
    d = value - reference[15:0];
    return reference + int'(d);
  endfunction

  task automatic take_status(logic [63:0] w);
    int position;
    device_ready   = w[49];
    device_trained = w[48];
    position = unwrap(w[31:16], expected_position);
    while (expected_position < position) begin
      if (expected_position < chunk_count) committed_bytes += chunk_bytes[expected_position];
      expected_position++;
      last_commit_ps = $time;
      // the middle half of the file, clear of the start and of the buffered end
      if (expected_position == chunk_count / 4) begin
        steady_from_ps = $time;
        steady_from_bytes = committed_bytes;
        steady_from_words = words_received;
      end
      if (expected_position == 3 * chunk_count / 4) begin
        steady_to_ps = $time;
        steady_to_bytes = committed_bytes;
        steady_to_words = words_received;
      end
    end
    limit_position = unwrap(w[15:0], expected_position);
  endtask

  task automatic take_payload(logic [63:0] w);
    if (expect_pointer >= expect_words)
      fail($sformatf("return word %016h beyond the expected stream", w));
    if (w !== expect_mem[expect_pointer])
      fail($sformatf("return word %0d is %016h, expected %016h", expect_pointer, w, expect_mem[expect_pointer]));
    expect_pointer++;
    words_received++;
    if (first_output_ps < 0) first_output_ps = $time;
    last_output_ps = $time;
  endtask

  always @(posedge tx_clk_pad) begin
    logic [63:0] w;
    int count;
    w = dut.u_link_tx_phy.word_q;
    if (!aligned) begin
      if (w == train_word(train_good, 1'b0) || w == train_word(train_good, 1'b1)) train_good++;
      else train_good = (w == train_word(0, 1'b0) || w == train_word(0, 1'b1)) ? 1 : 0;
      if (train_good >= 16) begin
        aligned = 1'b1;
        $display("RATE bridge receiver aligned (t=%0.3f us)", $realtime / 1.0e6);
      end
    end else if (in_frame) begin
      count = int'(frame_header[55:50]) + 1;
      if (frame_fill < count) begin
        frame_words[frame_fill] = w;
        frame_crc = crc_word(frame_crc, w);
        frame_fill++;
      end else begin
        in_frame = 1'b0;
        if (w[31:24] != 8'hFD || w[63:32] != ~frame_crc)
          fail($sformatf("bad outbound trailer %016h", w));
        if (frame_header[47:32] != ack_offset)
          fail($sformatf("outbound frame at offset %0d, the bridge expects %0d", frame_header[47:32], ack_offset));
        for (int i = 0; i < count; i++) take_payload(frame_words[i]);
        ack_offset = ack_offset + 16'(count);
        ack_due_ps.push_back($time + longint'(turnaround_ns) * 1000);
        ack_due_offset.push_back(ack_offset);
        if (int'(16'(ack_offset - returned_r)) > unacked_words) unacked_words = int'(16'(ack_offset - returned_r));
      end
    end else if (w[63:56] == 8'hBC) begin
      peer_seen = 1'b1;
      take_status(w);
    end else if (w[63:56] == 8'h5C) begin
      peer_seen = 1'b1;
      take_status(w);
      frame_header = w;
      frame_fill = 0;
      frame_crc = crc_word(32'hFFFF_FFFF, w);
      in_frame = 1'b1;
    end else if (w == train_word(0, 1'b1) || w == train_word(1, 1'b1)) begin
      peer_seen = 1'b1;
    end else if (w != train_word(0, 1'b0) && w != train_word(1, 1'b0) && w != train_word(2, 1'b0)
                 && w != train_word(3, 1'b0)) begin
      fail($sformatf("outbound word %016h is neither training, idle nor a frame", w));
    end
  end

  // ==========================================================================
  // Chunk sender
  // ==========================================================================

  logic   enable = 1'b0;
  int     sending = -1;                     // chunk being sent
  int     next_chunk = 0;
  int     sent_words = 0;
  int     frame_left = 0;
  logic   header_due = 1'b0;
  logic [31:0] send_crc;
  int     train_index = 0;
  longint first_send_ps = -1;
  longint throttled_cycles = 0;

  always @(posedge link_clk) begin
    logic [63:0] w;
    logic [63:0] h;
    int count;
    // bridge turnaround
    while (ack_due_ps.size() > 0 && ack_due_ps[0] <= $time) begin
      returned_r = ack_due_offset[0];
      void'(ack_due_ps.pop_front());
      void'(ack_due_offset.pop_front());
    end

    if (!aligned || !peer_seen) begin
      w = train_word(train_index, aligned);
      train_index = (train_index + 1) % 4;
    end else begin
      // a chunk held back by L alone
      if (sending < 0 && enable && device_ready && device_trained && next_chunk < chunk_count
          && next_chunk >= limit_position)
        throttled_cycles++;

      if (sending < 0 && enable && device_ready && device_trained && next_chunk < chunk_count
          && next_chunk < limit_position) begin
        sending = next_chunk;
        next_chunk++;
        sent_words = 0;
        header_due = 1'b1;
        if (first_send_ps < 0) begin
          first_send_ps = $time;
          $display("RATE traffic starts (t=%0.3f us)", $realtime / 1.0e6);
        end
      end
      if (sending < 0) begin
        w = {32'hBC00_0000, 8'h00, returned_r, 1'b1, 1'b0, 6'd0};
      end else if (header_due) begin
        count = chunk_words[sending] - sent_words;
        if (count > FRAME) count = FRAME;
        h = chunk_mem[chunk_base[sending]];
        h[55:50] = 6'(sent_words / FRAME);
        w = h;
        send_crc = crc_word(32'hFFFF_FFFF, w);
        frame_left = count;
        header_due = 1'b0;
      end else if (frame_left > 0) begin
        w = chunk_mem[chunk_base[sending] + 1 + sent_words];
        send_crc = crc_word(send_crc, w);
        sent_words++;
        frame_left--;
      end else begin
        w = {~send_crc, 8'hFD, returned_r, 1'b1, 1'b0, 6'd0};
        if (sent_words == chunk_words[sending]) sending = -1;
        else header_due = 1'b1;
      end
    end
    inbound_word <= w;
  end

  // ==========================================================================
  // QSPI master
  // ==========================================================================

  localparam longint SCK_HALF_PS = 80_000;

  task automatic qspi_nibble(logic [3:0] value);
    host_io = value;
    #(SCK_HALF_PS) qspi_sck = 1'b1;
    #(SCK_HALF_PS) qspi_sck = 1'b0;
  endtask

  task automatic qspi_start(logic [7:0] command, logic [15:0] address);
    qspi_cs_n = 1'b0;
    host_oe = 1'b1;
    qspi_nibble(command[7:4]);
    qspi_nibble(command[3:0]);
    for (int i = 3; i >= 0; i--) qspi_nibble(address[4*i +: 4]);
  endtask

  task automatic qspi_end();
    #(SCK_HALF_PS);
    qspi_cs_n = 1'b1;
    host_oe = 1'b0;
    #(4 * SCK_HALF_PS);
  endtask

  task automatic qspi_write(logic [15:0] address, logic [31:0] data);
    qspi_start(8'h02, address);
    for (int i = 7; i >= 0; i--) qspi_nibble(data[4*i +: 4]);
    qspi_end();
  endtask

  task automatic qspi_read(logic [15:0] address, output logic [31:0] data);
    qspi_start(8'h0B, address);
    host_oe = 1'b0;
    for (int i = 0; i < 4; i++) begin
      #(SCK_HALF_PS) qspi_sck = 1'b1;
      #(SCK_HALF_PS) qspi_sck = 1'b0;
    end
    for (int i = 7; i >= 0; i--) begin
      #(SCK_HALF_PS) qspi_sck = 1'b1;
      #(SCK_HALF_PS);
      data[4*i +: 4] = qspi_io;
      qspi_sck = 1'b0;
    end
    qspi_end();
  endtask

  // ==========================================================================
  // Core clock measurement
  // ==========================================================================

  longint core_edges = 0;
  longint core_first_ps = -1;
  longint core_last_ps = 0;
  longint link_edges = 0;
  longint link_first_ps = -1;
  longint link_last_ps = 0;
  longint tx_edges = 0;
  longint tx_first_ps = -1;
  longint tx_last_ps = 0;

  always @(posedge dut.core_clk) begin
    if (core_first_ps < 0) core_first_ps = $time;
    core_last_ps = $time;
    core_edges++;
  end

  always @(posedge link_clk) begin
    if (link_first_ps < 0) link_first_ps = $time;
    link_last_ps = $time;
    link_edges++;
  end

  // counted from alignment, after the PLL has locked
  always @(posedge tx_clk_pad) begin
    if (aligned) begin
      if (tx_first_ps < 0) tx_first_ps = $time;
      tx_last_ps = $time;
      tx_edges++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int timeout_us = 40000;

  task automatic report();
    real span_us, steady_us, out_us, core_mhz, link_mhz, tx_mhz;
    span_us  = real'(last_commit_ps - first_send_ps) / 1.0e6;
    steady_us = real'(steady_to_ps - steady_from_ps) / 1.0e6;
    out_us   = real'(last_output_ps - first_output_ps) / 1.0e6;
    core_mhz = real'(core_edges - 1) * 1.0e6 / real'(core_last_ps - core_first_ps);
    link_mhz = real'(link_edges - 1) * 1.0e6 / real'(link_last_ps - link_first_ps);
    tx_mhz   = real'(tx_edges - 1) * 1.0e6 / real'(tx_last_ps - tx_first_ps);
    $display("RATE MEASURE core_MHz=%0.3f", core_mhz);
    $display("RATE MEASURE link_MHz=%0.5f tx_MHz=%0.5f turnaround_ns=%0d unacked_words=%0d", link_mhz, tx_mhz,
             turnaround_ns, unacked_words);
    $display("RATE MEASURE input_bytes=%0d span_us=%0.3f input_MBps=%0.1f", committed_bytes, span_us,
             real'(committed_bytes) / span_us);
    if (steady_from_ps >= 0 && steady_to_ps > steady_from_ps)
      $display("RATE MEASURE steady_MBps=%0.1f steady_output_MBps=%0.1f",
               real'(steady_to_bytes - steady_from_bytes) / steady_us,
               real'(steady_to_words - steady_from_words) * 8.0 / steady_us);
    $display("RATE MEASURE output_words=%0d output_MBps=%0.1f", words_received,
             real'(words_received) * 8.0 / out_us);
    $display("RATE MEASURE throttled_us=%0.3f", real'(throttled_cycles) * 8.0e-3);
  endtask

  initial begin
    logic [31:0] value;
    logic [3:0]  enable_mask;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("turnaround_ns=%d", turnaround_ns));
    load_vectors();
    reset_n = 1'b0;
    #(2_000_000);
    reset_n = 1'b1;
    #(20_000_000);

    // +skip_registers leaves the schemas to a stand-in, for bring-up only
    if ($test$plusargs("skip_registers")) begin
      #(40_000_000);
    end else begin
      value = '0;
      for (int attempt = 0; attempt < 50 && value !== 32'h4353_5631; attempt++) begin
        qspi_read(16'h0000, value);
        if (value !== 32'h4353_5631) #(5_000_000);
      end
      if (value !== 32'h4353_5631) fail($sformatf("ID reads %08h", value));
      enable_mask = '0;
      for (int i = 0; i < register_count; i++) begin
        qspi_write(register_list[i][47:32], register_list[i][31:0]);
        if (register_list[i][47:32] == 16'h0006) enable_mask = register_list[i][3:0];
      end
      // an enable takes effect once the slot's columns are copied to the lanes
      qspi_read(16'h0006, value);
      for (int attempt = 0; attempt < 20 && value[3:0] !== enable_mask; attempt++) qspi_read(16'h0006, value);
      $display("RATE %0d register writes, SLOT_ENABLE %08h (t=%0.3f us)", register_count, value,
               $realtime / 1.0e6);
      if (value[3:0] !== enable_mask) fail($sformatf("SLOT_ENABLE reads %08h, %01h was written", value, enable_mask));
    end
    enable = 1'b1;

    wait (expected_position >= chunk_count && expect_pointer >= expect_words);
    $display("RATE stream complete (t=%0.3f us)", $realtime / 1.0e6);
    report();
    $display("RATE PASS");
    finished = 1'b1;
    $finish;
  end

  initial begin
    #1;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(longint'(timeout_us) * 1_000_000);
    $display("RATE progress: E=%0d of %0d chunks, %0d of %0d words, L=%0d, aligned=%0d peer=%0d ready=%0d trained=%0d",
             expected_position, chunk_count, expect_pointer, expect_words, limit_position, aligned, peer_seen,
             device_ready, device_trained);
    report();
    fail($sformatf("time-out after %0d us", timeout_us));
  end

endmodule
