// ============================================================================
// tb_chunk_scanner.sv : chunk scanner against computed summaries
// ============================================================================

module tb_chunk_scanner;
  import csv_pkg::*;

  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------- device
  logic           in_valid = 1'b0;
  logic           in_first = 1'b0;
  logic           in_last = 1'b0;
  logic [3:0]     in_bytes = '0;
  logic [63:0]    in_data = '0;
  logic           out_valid;
  chunk_summary_t out_summary;

  chunk_scanner dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_bytes    (in_bytes),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_summary (out_summary)
  );

  // ---------------------------------------------------------------- vectors
  typedef struct {
    int          gap;
    logic        first;
    logic        last;
    logic [3:0]  count;
    logic [63:0] data;
  } word_t;

  typedef struct {
    logic           parity;
    entry_summary_t entry [2];
    int             length;
  } expected_t;

  word_t     words [$];
  expected_t summaries [$];

  int checks = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("FAIL %s", text);
  endtask

  task automatic load_words(input string path);
    int fd, count;
    int gap, first, last, valid;
    logic [63:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h\n", gap, first, last, valid, data);
      if (count == 5) words.push_back('{gap, first[0], last[0], 4'(valid), data});
      else if (count > 0 || !$feof(fd)) begin
        $display("FAIL unparsed word line %0d in %s", words.size() + 1, path);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_summaries(input string path);
    int fd, count;
    int parity, length;
    int saw_lf [2], commas [2], has_delim [2], last_delim [2];
    expected_t item;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h\n", parity,
                      saw_lf[0], commas[0], has_delim[0], last_delim[0],
                      saw_lf[1], commas[1], has_delim[1], last_delim[1], length);
      if (count == 10) begin
        item.parity = parity[0];
        for (int q = 0; q < 2; q++)
          item.entry[q] = '{saw_lf[q][0], 9'(commas[q]), has_delim[q][0], 14'(last_delim[q])};
        item.length = length;
        summaries.push_back(item);
      end else if (count > 0 || !$feof(fd)) begin
        $display("FAIL unparsed summary line %0d in %s", summaries.size() + 1, path);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------- monitor
  // The latency of the first summary is taken as the fixed latency.
  longint cycle = 0;
  longint ends [$];
  int     latency = -1;
  int     chunk = 0;

  function automatic string entry_text(input entry_summary_t value);
    return $sformatf("lf %0d commas %0d delim %0d last %0d", value.saw_lf, value.commas,
                     value.has_delim, value.last_delim);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n && in_valid && in_last) ends.push_back(cycle);

    if (out_valid) begin
      if (ends.size() == 0 || chunk >= summaries.size()) begin
        fail($sformatf("summary at cycle %0d without a chunk", cycle));
      end else begin
        longint finished;
        expected_t want;
        finished = ends.pop_front();
        want = summaries[chunk];
        if (latency < 0) latency = int'(cycle - finished);
        if (cycle - finished != latency)
          fail($sformatf("chunk %0d: summary %0d cycles after its last word, first chunk took %0d",
                         chunk, cycle - finished, latency));
        checks++;
        if (out_summary.parity != want.parity)
          fail($sformatf("chunk %0d (%0d bytes): parity %0d, want %0d", chunk, want.length,
                         out_summary.parity, want.parity));
        for (int q = 0; q < 2; q++) begin
          entry_summary_t got;
          got = q ? out_summary.q1 : out_summary.q0;
          checks++;

          // last_delim means nothing without a delimiter
          if (got.saw_lf != want.entry[q].saw_lf || got.commas != want.entry[q].commas ||
              got.has_delim != want.entry[q].has_delim ||
              (want.entry[q].has_delim && got.last_delim != want.entry[q].last_delim))
            fail($sformatf("chunk %0d (%0d bytes) entry %0d: %s, want %s", chunk, want.length, q,
                           entry_text(got), entry_text(want.entry[q])));
        end
      end
      chunk++;
    end

    if (ends.size() != 0 && latency >= 0 && cycle - ends[0] > latency) begin
      fail($sformatf("chunk %0d: no summary %0d cycles after its last word", chunk, latency));
      void'(ends.pop_front());
      chunk++;
    end
  end

  // ---------------------------------------------------------------- driver
  string folder;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $display("FAIL no +data= argument");
      $finish;
    end
    load_words({folder, "/words.hex"});
    load_summaries({folder, "/summaries.hex"});
    if (words.size() == 0 || summaries.size() == 0) begin
      $display("FAIL empty vector files in %s", folder);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    foreach (words[i]) begin
      if (words[i].gap != 0) begin
        in_valid = 1'b0;
        in_data  = {8{8'h22}};
        repeat (words[i].gap) @(negedge clk);
      end
      in_valid = 1'b1;
      in_first = words[i].first;
      in_last  = words[i].last;
      in_bytes = words[i].count;
      in_data  = words[i].data;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last  = 1'b0;

    repeat (64) @(negedge clk);
    if (chunk != summaries.size())
      fail($sformatf("%0d summaries seen for %0d chunks", chunk, summaries.size()));
    $display("INFO summary latency %0d cycles after the last word", latency);
    $display("RESULT chunk_scanner checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
