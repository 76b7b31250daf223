// ============================================================================
// tb_date_cast.sv : date caster against model vectors
// ============================================================================

module tb_date_cast;
  import csv_pkg::*;

  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- device
  logic         in_valid = 1'b0;
  logic [255:0] in_bytes = '0;
  logic [5:0]   in_length = '0;
  logic         out_valid;
  logic [63:0]  out_value;
  null_reason_t out_reason;

  date_cast dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_bytes   (in_bytes),
    .in_length  (in_length),
    .out_valid  (out_valid),
    .out_value  (out_value),
    .out_reason (out_reason)
  );

  // ---------------------------------------------------------------- vectors
  int           gaps [$];
  logic [5:0]   lengths [$];
  logic [4:0]   scales [$];
  logic [255:0] fields [$];
  logic [7:0]   reasons [$];
  logic [63:0]  values [$];

  int checks = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("FAIL %s", text);
  endtask

  function automatic string text_of(input logic [255:0] field, input int length);
    string text = "";
    for (int i = 0; i < length; i++) begin
      logic [7:0] character;
      character = field[8*i +: 8];
      text = {text, (character >= 8'h20 && character < 8'h7F) ? string'(character) : $sformatf("\\x%02h", character)};
    end
    return text;
  endfunction

  task automatic load(input string path);
    int fd, count;
    int gap, length, scale, reason;
    logic [255:0] field;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h\n", gap, length, scale, field, reason, value);
      if (count != 6) begin
        if (!$feof(fd) || count > 0) begin
          $display("FAIL unparsed vector line %0d in %s", gaps.size() + 1, path);
          $finish;
        end
      end else begin
        gaps.push_back(gap);
        lengths.push_back(6'(length));
        scales.push_back(5'(scale));
        fields.push_back(field);
        reasons.push_back(8'(reason));
        values.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------- monitor
  // Every input sampled at edge k is owed an output at edge k + CAST_LATENCY.
  longint cycle = 0;
  longint due [$];
  int     owed [$];
  longint last_issue = -100;
  int     issued_index = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && in_valid) begin
      if (cycle - last_issue < DATE_INTERVAL)
        fail($sformatf("bench issued inputs %0d cycles apart", cycle - last_issue));
      last_issue = cycle;
      due.push_back(cycle + CAST_LATENCY);
      owed.push_back(issued_index);
    end

    if (due.size() != 0 && due[0] < cycle) begin
      fail($sformatf("vector %0d: no output at cycle %0d", owed[0], due[0]));
      void'(due.pop_front());
      void'(owed.pop_front());
    end

    if (out_valid) begin
      if (due.size() == 0 || due[0] != cycle) begin
        fail($sformatf("output at cycle %0d without an input %0d cycles before", cycle, CAST_LATENCY));
      end else begin
        int index;
        index = owed.pop_front();
        void'(due.pop_front());
        checks++;
        if (out_reason != reasons[index] || (reasons[index] == NR_VALID && out_value != values[index]))
          fail($sformatf("vector %0d: length %0d text [%s]: got reason %0d value %0d, want reason %0d value %0d",
                         index, lengths[index], text_of(fields[index], lengths[index]), out_reason,
                         $signed(out_value), reasons[index], $signed(values[index])));
      end
    end
  end

  // ---------------------------------------------------------------- driver
  string path;

  initial begin
    if (!$value$plusargs("data=%s", path)) begin
      $display("FAIL no +data= argument");
      $finish;
    end
    path = {path, "/vectors.hex"};
    load(path);
    if (fields.size() == 0) begin
      $display("FAIL no vectors in %s", path);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < fields.size(); i++) begin
      repeat (gaps[i]) @(negedge clk);
      issued_index = i;
      in_valid  = 1'b1;
      in_bytes  = fields[i];
      in_length = lengths[i];
      @(negedge clk);
      in_valid  = 1'b0;
      in_bytes  = {8{32'hDEAD_BEEF}};
      repeat (DATE_INTERVAL - 1) @(negedge clk);
    end

    repeat (CAST_LATENCY + 4) @(negedge clk);
    if (due.size() != 0) fail($sformatf("%0d outputs never arrived", due.size()));
    if (checks != fields.size()) fail($sformatf("%0d of %0d vectors checked", checks, fields.size()));
    $display("RESULT date_cast checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
