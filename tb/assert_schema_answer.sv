// ============================================================================
// assert_schema_answer.sv : ctrl reset inside a schema write answer
// ============================================================================

`timescale 1ps / 1ps

// Bound into csv_top. While tb_top.schema_answer_armed is set, the core
// side's write of the kept schema starts a ctrl reset or a PLL A unlock
// +schema_answer_delay core cycles later (default 1). A QSPI command cannot
// come that soon after a write, so the ctrl reset is given as the one-cycle
// command pulse that the CONTROL write makes at crg. The run fails if the
// answer reached the register bank before the reset.
module tb_schema_answer (
  input logic core_clk,
  input logic ctrl_clk,
  input logic ctrl_rst_n
);

  string kind = "";
  int    delay = 1;
  logic  accepted = 1'b0;
  logic  pending_before = 1'b0;

  always @(posedge core_clk)
    if (tb_top.schema_answer_armed && u_schema_store.schema_accept) accepted = 1'b1;

  always @(posedge ctrl_clk)
    if (ctrl_rst_n) pending_before = u_regbank.schema_pending;

  initial begin
    void'($value$plusargs("schema_answer_reset=%s", kind));
    void'($value$plusargs("schema_answer_delay=%d", delay));
    if (kind != "") begin
      if (kind != "ctrl" && kind != "pll_a") tb_top.bridge.fail("+schema_answer_reset must be ctrl or pll_a");
      wait (accepted);
      repeat (delay) @(posedge core_clk);
      if (kind == "ctrl") begin
        @(posedge ctrl_clk);
        #1;
        force u_crg.ctrl_reset_command = 1'b1;
        @(posedge ctrl_clk);
        #1;
        release u_crg.ctrl_reset_command;
      end else begin
        tb_top.pll_a_force = 1'b1;
      end
      if (ctrl_rst_n) @(negedge ctrl_rst_n);
      $display("TB %s reset %0s the schema write answer (t=%0.3f us)", kind,
               pending_before ? "inside" : "after", $realtime / 1.0e6);
      if (!pending_before) tb_top.bridge.fail("the reset came after the schema write was answered");
      if (kind == "pll_a") begin
        #(64'd4_000_000);
        tb_top.pll_a_force = 1'b0;
      end
      tb_top.schema_answer_fired = 1'b1;
    end
  end

endmodule

bind csv_top tb_schema_answer u_schema_answer (.*);
