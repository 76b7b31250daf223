// ============================================================================
// assert_pll_b_unlock.sv : PLL B unlock and the first core cycle after it
// ============================================================================

`timescale 1ps / 1ps

// Bound into csv_top. Once tb_top sets pll_b_start, it holds the lock output
// of PLL B low for +pll_b_unlock_us, stops core_clk for 1 us in the middle,
// and releases the lock at a core edge chosen so that a ctrl_clk edge falls
// in the first core cycle after the reset. After an odd number of core reset
// commands before, a register write of the core reset command is given to
// the register bank in the ctrl cycle that samples that core cycle, as the
// QSPI slave would give it, and must be refused. From the unlock until the
// core reset has ended, STATUS bit 8 must be set in every core and every
// ctrl cycle, and no core reset may follow the relock.
module tb_pll_b_unlock (
  input logic       core_clk,
  input logic       ctrl_clk,
  input logic       core_rst_n,
  input logic       core_stop_request,
  input logic       core_resetting_core,
  input logic [9:0] status_ctrl
);

  localparam int RELEASE_EDGES = 4;         // two cdc_reset stages for core_por_n, two for core_rst_n

  string  plant = "";
  longint core_edge_ps = -1;
  longint core_period_ps = 11_111;
  longint ctrl_edge_ps = -1;
  longint ctrl_period_ps = 20_000;
  logic   watch_core = 1'b0;
  logic   watch_ctrl = 1'b0;
  int     core_cycle = -1;                  // core cycles since the first release after the relock

  task automatic fail(string message);
    tb_top.bridge.fail(message);
  endtask

  initial tb_top.pll_b_probe_present = 1'b1;

  // ---------------------------------------------------------------- edge grids
  always @(posedge core_clk) begin
    if (core_edge_ps >= 0 && $time - core_edge_ps < 64'd20_000) core_period_ps = $time - core_edge_ps;
    core_edge_ps = $time;
    if (core_cycle >= 0) core_cycle++;
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_edge_ps >= 0 && $time - ctrl_edge_ps < 64'd30_000) ctrl_period_ps = $time - ctrl_edge_ps;
    ctrl_edge_ps = $time;
  end

  // The watch ends when core_rst_n is released after the relock.
  logic odd = 1'b0;

  always @(posedge core_rst_n)
    if (tb_top.pll_b_release_ps >= 0) begin
      watch_core = 1'b0;
      watch_ctrl = 1'b0;
    end

  // first core stop after the relock's release
  longint stop_ps = -1;
  int     stop_cycle = -1;

  always @(posedge core_stop_request)
    if (core_cycle >= 0 && stop_ps < 0) begin
      stop_ps = $time;
      stop_cycle = core_cycle;
    end

  // ---------------------------------------------------------------- bit 8 in both domains
  // Sampled before each edge, as the next register sees it.
  always @(posedge core_clk)
    if (watch_core && core_resetting_core !== 1'b1)
      fail($sformatf("core reset flag (STATUS bit 8) clear before core edge %0d after the relock's release",
                     core_cycle));

  always @(posedge ctrl_clk)
    if (watch_ctrl && status_ctrl[9] !== 1'b1)
      fail($sformatf("STATUS bit 8 reads clear at the register bank, core edge %0d after the relock's release",
                     core_cycle));

  // ---------------------------------------------------------------- release planning
  // The lock is released just after core edge n. core_rst_n then rises at
  // edge n + 4 and a command seen in its first cycle starts the stop at
  // edge n + 5, so a ctrl edge is wanted inside (n + 5, n + 6).
  function automatic longint release_time(longint earliest_ps);
    longint edge_n, window_start, ctrl_next;
    edge_n = core_edge_ps;
    while (edge_n < earliest_ps) edge_n += core_period_ps;
    for (int tries = 0; tries < 64; tries++) begin
      window_start = edge_n + longint'(RELEASE_EDGES + 1) * core_period_ps;
      ctrl_next = ctrl_edge_ps;
      while (ctrl_next <= window_start + 1_000) ctrl_next += ctrl_period_ps;
      if (ctrl_next < window_start + core_period_ps - 1_000) return edge_n + core_period_ps / 2;
      edge_n += core_period_ps;
    end
    return -1;
  endfunction

  // Register write of CONTROL with the core reset bit, for one ctrl cycle.
  task automatic command_write(longint at_ps);
    #(at_ps - ctrl_period_ps / 2 - $time);
    force u_regbank.reg_write = 1'b1;
    force u_regbank.reg_address = 16'h0002;
    force u_regbank.reg_wdata = 32'h0000_0004;
    #(ctrl_period_ps);
    release u_regbank.reg_write;
    release u_regbank.reg_address;
    release u_regbank.reg_wdata;
    tb_top.pll_b_write_ps = at_ps;
  endtask

  // ---------------------------------------------------------------- unlock
  initial begin
    longint unlock_ps, planned_ps, first_ps, sample_ps, relock_ps;
    void'($value$plusargs("pll_b_plant=%s", plant));
    wait (tb_top.pll_b_start);
    odd = tb_top.pll_b_commands % 2 == 1;
    unlock_ps = $time;
    force u_crg.pll_b_locked = 1'b0;
    watch_core = 1'b1;
    repeat (3) @(posedge ctrl_clk);
    watch_ctrl = 1'b1;

    // core_clk stopped for 1 us from the middle of the unlock
    #(unlock_ps + longint'(tb_top.pll_b_unlock_us) * 500_000 - $time);
    @(negedge core_clk);
    force u_crg.u_pll_b.CLKOP = 1'b0;
    $display("TB core_clk stopped for 1 us (t=%0.3f us)", $realtime / 1.0e6);
    #(1_000_000);
    release u_crg.u_pll_b.CLKOP;
    repeat (4) @(posedge core_clk);

    relock_ps = unlock_ps + longint'(tb_top.pll_b_unlock_us) * 1_000_000;
    #(relock_ps - 200_000 - $time);
    planned_ps = release_time(relock_ps);
    if (planned_ps < 0) fail("no core edge found for the PLL B relock");
    #(planned_ps - $time);
    release u_crg.pll_b_locked;
    tb_top.pll_b_release_ps = $time;
    $display("TB PLL B lock released (t=%0.3f us)", $realtime / 1.0e6);
    if (plant == "flag") begin
      @(posedge core_clk);
      #(1);
      force core_resetting_core = 1'b0;
      $display("TB planted: core reset flag forced clear for one core cycle before the release");
      @(posedge core_clk);
      #(1);
      release core_resetting_core;
    end

    @(posedge core_rst_n);
    first_ps = $time;
    core_cycle = 0;
    @(posedge core_clk);
    sample_ps = ctrl_edge_ps + ctrl_period_ps;
    $display("TB core_rst_n released %0d core edges after the lock, first core cycle from %0.3f ns (t=%0.3f us)",
             int'((first_ps - tb_top.pll_b_release_ps) / core_period_ps) + 1, real'(first_ps) / 1.0e3,
             $realtime / 1.0e6);

    if (odd) begin
      // the ctrl edge inside this core cycle samples the flag, and the
      // register bank decides on that sample two ctrl edges later
      if (sample_ps >= $time + core_period_ps)
        fail($sformatf("no ctrl edge in core cycle 1 after the release (%0.3f to %0.3f ns)", real'($time) / 1.0e3,
                       real'($time + core_period_ps) / 1.0e3));
      if (plant != "write_late") begin
        command_write(sample_ps + 2 * ctrl_period_ps);
        $display("TB core reset command given to the register bank at %0.3f ns on the sample of %0.3f ns",
                 real'(tb_top.pll_b_write_ps) / 1.0e3, real'(sample_ps) / 1.0e3);
      end
    end

    // The unlock clears both halves of the command crossing, so no command
    // is left to start a core reset after the relock.
    #(first_ps + 20_000_000 - $time);
    if (stop_ps >= 0) fail($sformatf("core stop %0d core edges after the relock after %0d core reset commands",
                                     stop_cycle, tb_top.pll_b_commands));
    if (watch_core) fail("core reset after the relock not ended within 20 us");
    core_cycle = -1;
    if (plant == "write_late") begin
      #(1_000_000);
      command_write(ctrl_edge_ps + 2 * ctrl_period_ps);
      $display("TB planted: core reset command given 1 us after the core reset");
    end
    tb_top.pll_b_done = 1'b1;
  end

endmodule

// The core reset is watched at its root in crg, whose release the plan
// below counts. The tree's branches release a fixed two edges later.
bind csv_top tb_pll_b_unlock u_pll_b_unlock (.core_rst_n(u_crg.core_rst_n), .*);
