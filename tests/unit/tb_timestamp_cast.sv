// ============================================================================
// tb_timestamp_cast.sv : timestamp caster against model vectors
// ============================================================================

module tb_timestamp_cast;
  import csv_pkg::*;

  localparam int MAX_REPORTS = 10;

  localparam int FIELD   = 0;
  localparam int FORWARD = 1;
  localparam int RESET   = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- device
  logic         in_valid = 1'b0;
  logic [255:0] in_bytes = '0;
  logic [5:0]   in_length = '0;
  logic [4:0]   in_scale = '0;
  logic         forward_valid = 1'b0;
  logic [63:0]  forward_value = '0;
  null_reason_t forward_reason = NR_VALID;
  logic         out_valid;
  logic [63:0]  out_value;
  null_reason_t out_reason;

  timestamp_cast dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_bytes       (in_bytes),
    .in_length      (in_length),
    .in_scale       (in_scale),
    .forward_valid  (forward_valid),
    .forward_value  (forward_value),
    .forward_reason (forward_reason),
    .out_valid      (out_valid),
    .out_value      (out_value),
    .out_reason     (out_reason)
  );

  // ---------------------------------------------------------------- vectors
  int           kinds [$];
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
    int kind, gap, length, scale, reason;
    logic [255:0] field;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h\n", kind, gap, length, scale, field, reason, value);
      if (count != 7 || kind > RESET) begin
        if (!$feof(fd) || count > 0) begin
          $display("FAIL unparsed vector line %0d in %s", kinds.size() + 1, path);
          $finish;
        end
      end else begin
        kinds.push_back(kind);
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
  // Results are keyed by the edge at which out_valid must be seen: a field
  // sampled at edge k at k + CAST_LATENCY, a forward sampled at edge k at k + 1.
  longint cycle = 0;
  int     owed [longint];
  int     promised = 0;
  int     lost = 0;

  task automatic expect_at(input longint at, input int index);
    if (owed.exists(at))
      fail($sformatf("bench owes vectors %0d and %0d at cycle %0d", owed[at], index, at));
    owed[at] = index;
    promised++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (out_valid) fail($sformatf("out_valid at cycle %0d in reset", cycle));
    end else if (owed.exists(cycle)) begin
      int index;
      index = owed[cycle];
      owed.delete(cycle);
      if (!out_valid) begin
        fail($sformatf("vector %0d: no output at cycle %0d", index, cycle));
      end else if (kinds[index] == FORWARD) begin
        checks++;
        if (out_reason != reasons[index] || out_value != values[index])
          fail($sformatf("vector %0d: forward: got reason %0d value %016h, want reason %0d value %016h",
                         index, out_reason, out_value, reasons[index], values[index]));
      end else begin
        checks++;
        if (out_reason != reasons[index] || (reasons[index] == NR_VALID && out_value != values[index]))
          fail($sformatf("vector %0d: length %0d scale %0d text [%s]: got reason %0d value %0d, want reason %0d value %0d",
                         index, lengths[index], scales[index], text_of(fields[index], lengths[index]), out_reason,
                         $signed(out_value), reasons[index], $signed(values[index])));
      end
    end else if (out_valid) begin
      fail($sformatf("output at cycle %0d without a field %0d cycles or a forward 1 cycle before",
                     cycle, CAST_LATENCY));
    end
  end

  // ---------------------------------------------------------------- driver
  // A date slot of the lane becomes a forward CAST_LATENCY - 1 cycles later,
  // so it never meets a result of this caster.
  int forward_at [longint];

  task automatic drive_idle();
    in_valid  = 1'b0;
    in_bytes  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_length = 6'($urandom);
    in_scale  = 5'($urandom);
  endtask

  task automatic drive_forward();
    longint at;
    at = cycle + 1;
    if (forward_at.exists(at)) begin
      forward_valid  = 1'b1;
      forward_value  = values[forward_at[at]];
      forward_reason = null_reason_t'(reasons[forward_at[at]]);
      expect_at(at + 1, forward_at[at]);
      forward_at.delete(at);
    end else begin
      forward_valid  = 1'b0;
      forward_value  = {$urandom, $urandom};
      forward_reason = null_reason_t'($urandom_range(0, 7));
    end
  endtask

  // Reset is asserted between edges and released on a falling edge. Results
  // in flight are lost with it, as are forwards of the lane's date caster.
  task automatic reset_device(input int hold);
    #2;
    rst_n = 1'b0;
    in_valid = 1'b0;
    forward_valid = 1'b0;
    lost += owed.size();
    owed.delete();
    forward_at.delete();
    #1;
    if (out_valid) fail($sformatf("out_valid stays asserted after reset at cycle %0d", cycle));
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  string path;

  initial begin
    if (!$value$plusargs("data=%s", path)) begin
      $display("FAIL no +data= argument");
      $finish;
    end
    path = {path, "/vectors.hex"};
    load(path);
    if (kinds.size() == 0) begin
      $display("FAIL no vectors in %s", path);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < kinds.size(); i++) begin
      if (kinds[i] == RESET) begin
        reset_device(gaps[i]);
        continue;
      end

      repeat (gaps[i]) begin
        drive_idle();
        drive_forward();
        @(negedge clk);
      end

      if (kinds[i] == FIELD) begin
        in_valid  = 1'b1;
        in_bytes  = fields[i];
        in_length = lengths[i];
        in_scale  = scales[i];
        expect_at(cycle + 1 + CAST_LATENCY, i);
      end else begin
        drive_idle();
        forward_at[cycle + CAST_LATENCY] = i;
      end
      drive_forward();
      @(negedge clk);
    end

    repeat (CAST_LATENCY + 4) begin
      drive_idle();
      drive_forward();
      @(negedge clk);
    end
    if (owed.size() != 0) fail($sformatf("%0d outputs never arrived", owed.size()));
    if (checks != promised - lost)
      fail($sformatf("%0d of %0d results checked", checks, promised - lost));
    $display("RESULT timestamp_cast checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
