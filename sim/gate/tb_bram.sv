// ============================================================================
// tb_bram.sv : DP16KD model against the inferred memories
// ============================================================================

`timescale 1ns/1ps

// The RTL memories and their mapped netlist (module bram_gate) get the same
// random traffic on a few addresses, so reads often meet writes. A read of
// a word that the RTL has never written is not compared.

module tb_bram;

  logic        clk_a = 1'b0, clk_b = 1'b0;
  logic [3:0]  write = '0;
  logic [1:0]  enable18;
  logic [3:0]  enable36;
  logic [11:0] write4, read4;
  logic [10:0] write9, read9;
  logic [9:0]  write18, read18;
  logic [8:0]  write36, read36;
  logic [35:0] data;

  logic [3:0]  q4_rtl, q4_gate;
  logic [8:0]  q9_rtl, q9_gate;
  logic [17:0] q18_rtl, q18_gate, old_rtl, old_gate;
  logic [35:0] q36_rtl, q36_gate;

  always #5 clk_a = ~clk_a;
  always #7 clk_b = ~clk_b;

  bram_cases u_rtl (
    .clk_a, .clk_b, .write, .enable18, .enable36, .write4, .read4, .write9, .read9,
    .write18, .read18, .write36, .read36, .data,
    .q4(q4_rtl), .q9(q9_rtl), .q18(q18_rtl), .q18_old(old_rtl), .q36(q36_rtl)
  );

  bram_gate u_gate (
    .clk_a, .clk_b, .write, .enable18, .enable36, .write4, .read4, .write9, .read9,
    .write18, .read18, .write36, .read36, .data,
    .q4(q4_gate), .q9(q9_gate), .q18(q18_gate), .q18_old(old_gate), .q36(q36_gate)
  );

  int compared = 0, mismatches = 0;

  task automatic check(input string name, input logic [35:0] rtl, input logic [35:0] gate);
    if (!$isunknown(rtl)) begin
      compared++;
      if (rtl !== gate) begin
        mismatches++;
        if (mismatches <= 5) $display("BRAM mismatch %s at %0t: rtl %h gate %h", name, $time, rtl, gate);
      end
    end
  endtask

  always @(negedge clk_b) begin
    check("q4", 36'(q4_rtl), 36'(q4_gate));
    check("q9", 36'(q9_rtl), 36'(q9_gate));
    check("q18", 36'(q18_rtl), 36'(q18_gate));
    check("q36", q36_rtl, q36_gate);
  end

  always @(negedge clk_a) check("q18_old", 36'(old_rtl), 36'(old_gate));

  // traffic on 64 addresses of each memory
  initial begin
    repeat (20000) begin
      @(posedge clk_a);
      #1;
      write    = 4'($urandom);
      enable18 = 2'($urandom);
      enable36 = 4'($urandom);
      data     = {4'($urandom), 32'($urandom)};
      write4   = 12'($urandom % 64);
      read4    = 12'($urandom % 64);
      write9   = 11'($urandom % 64);
      read9    = 11'($urandom % 64);
      write18  = 10'($urandom % 64);
      read18   = 10'($urandom % 64);
      write36  = 9'($urandom % 64);
      read36   = 9'($urandom % 64);
    end
    if (compared > 10000 && mismatches == 0) $display("BRAM PASS %0d reads compared", compared);
    else $display("BRAM FAIL %0d reads compared, %0d mismatches", compared, mismatches);
    $finish;
  end

endmodule
