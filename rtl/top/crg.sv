// ============================================================================
// crg.sv : PLLs, reset synchronizers, heartbeat and gearing start-up
// ============================================================================

module crg #(
  parameter bit CORE_75MHZ = 1'b0
) (
  input  logic osc_25m,
  input  logic reset_n,

  output logic tx_eclk,                     // 250 MHz, PLL A
  output logic ctrl_clk,                    // 50 MHz, PLL A
  output logic core_clk,                    // 90 or 75 MHz, PLL B
  input  logic tx_clk,                      // from link_tx_phy
  input  logic rx_clk,                      // from link_rx_phy
  input  logic rx_clk_seen,                 // heartbeat toggle in rx_clk

  output logic pll_a_locked,
  output logic pll_b_locked,

  // gearing control
  output logic rx_eclk_stop,
  output logic rx_div_reset,
  output logic tx_eclk_stop,
  output logic tx_div_reset,

  // commands, ctrl_clk pulses
  input  logic tx_reset_command,
  input  logic core_reset_command,
  input  logic ctrl_reset_command,

  // core reset command crossing, reset by either PLL's unlock
  input  logic command_ctrl_n,              // ctrl_clk
  input  logic command_core_n,              // core_clk

  // core reset sequence
  output logic core_stop_request,           // core_clk: freeze before the core reset
  input  logic core_stopped,

  // resets
  output logic core_por_n,                  // core_clk, power-up and PLL B lock only
  output logic core_rst_n,                  // core_clk, root of the core tree
  output logic ctrl_rst_n,                  // ctrl_clk
  output logic tx_rst_n,                    // tx_clk, root of the tx tree
  output logic tx_por_n,                    // tx_clk, power-up and PLL A lock only
  input  logic rx_reset,                    // core_clk, from the resolver's sequence
  output logic rx_rst_n,                    // rx_clk, root of the rx tree
  output logic rx_reset_core_n,             // core_clk view of the rx reset, for crossing halves

  // link watch, core_clk
  output logic rx_clock_present,            // clock seen for 10 us
  output logic link_lost                    // pulse: heartbeat missing for 2 us
);

  // --------------------------------------------------------------------------
  // Timing constants
  // --------------------------------------------------------------------------

  localparam int CORE_MHZ        = CORE_75MHZ ? 75 : 90;
  localparam int LOSS_CYCLES     = 2 * CORE_MHZ;
  localparam int PRESENT_CYCLES  = 10 * CORE_MHZ;
  localparam int STOP_CYCLES     = 1024;
  localparam int HOLD_CYCLES     = 16;
  localparam int GEAR_STEP       = 8;

  // --------------------------------------------------------------------------
  // PLL A: tx_eclk and ctrl_clk
  // --------------------------------------------------------------------------

  // The loop filter attributes are the values the vendor flow sets for every
  // ECP5 PLL. Without them the bitstream leaves the charge pump at zero.
  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (10),
    .CLKOP_DIV     (3),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (15),
    .CLKOS_CPHASE  (14),
    .CLKOS_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_a (
    .CLKI          (osc_25m),
    .CLKFB         (tx_eclk),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b0),
    .PHASESTEP     (1'b0),
    .PHASELOADREG  (1'b0),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (1'b0),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (tx_eclk),
    .CLKOS         (ctrl_clk),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (pll_a_locked),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

  // --------------------------------------------------------------------------
  // PLL B: core_clk
  // --------------------------------------------------------------------------

  localparam int B_CLKI_DIV  = CORE_75MHZ ? 1 : 5;
  localparam int B_CLKFB_DIV = CORE_75MHZ ? 3 : 18;
  localparam int B_CLKOP_DIV = 8;

  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (B_CLKI_DIV),
    .CLKFB_DIV     (B_CLKFB_DIV),
    .CLKOP_DIV     (B_CLKOP_DIV),
    .CLKOP_CPHASE  (B_CLKOP_DIV - 1),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_b (
    .CLKI          (osc_25m),
    .CLKFB         (core_clk),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b0),
    .PHASESTEP     (1'b0),
    .PHASELOADREG  (1'b0),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (1'b0),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (core_clk),
    .CLKOS         (),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (pll_b_locked),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

  // --------------------------------------------------------------------------
  // ctrl domain
  // --------------------------------------------------------------------------

  logic       ctrl_por_n;
  logic [4:0] ctrl_hold;
  logic       ctrl_held;

  cdc_reset u_ctrl_por (.clk(ctrl_clk), .arst_n(reset_n & pll_a_locked), .rst_n(ctrl_por_n));

  // The command comes from logic that this reset clears, so the stretch
  // counter runs on the power-up reset alone. A flop, not the count
  // compare, drives the reset tree to keep it free of glitches.
  always_ff @(posedge ctrl_clk or negedge ctrl_por_n)
    if (!ctrl_por_n) begin
      ctrl_hold <= '0;
      ctrl_held <= 1'b0;
    end else if (ctrl_reset_command) begin
      ctrl_hold <= 5'(HOLD_CYCLES);
      ctrl_held <= 1'b1;
    end else if (ctrl_hold != '0) begin
      ctrl_hold <= ctrl_hold - 1'b1;
      ctrl_held <= (ctrl_hold != 5'd1);
    end

  cdc_reset u_ctrl_rst (
    .clk    (ctrl_clk),
    .arst_n (reset_n & pll_a_locked & !ctrl_held),
    .rst_n  (ctrl_rst_n)
  );

  // --------------------------------------------------------------------------
  // tx gearing start-up, ctrl_clk
  // --------------------------------------------------------------------------

  logic [5:0] tx_gear_count;
  logic       tx_gear_ready;

  always_ff @(posedge ctrl_clk or negedge ctrl_por_n)
    if (!ctrl_por_n) begin
      tx_gear_count <= '0;
      tx_eclk_stop  <= 1'b1;
      tx_div_reset  <= 1'b1;
      tx_gear_ready <= 1'b0;
    end else if (!tx_gear_ready) begin
      tx_gear_count <= tx_gear_count + 1'b1;
      if (tx_gear_count == 6'(2 * GEAR_STEP)) tx_div_reset <= 1'b0;
      if (tx_gear_count == 6'(3 * GEAR_STEP)) tx_eclk_stop <= 1'b0;
      if (tx_gear_count == 6'(4 * GEAR_STEP)) tx_gear_ready <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // tx domain
  // --------------------------------------------------------------------------

  logic       tx_command;
  logic [4:0] tx_hold;
  logic       tx_held;

  cdc_reset u_tx_por (.clk(tx_clk), .arst_n(reset_n & pll_a_locked & tx_gear_ready), .rst_n(tx_por_n));

  cdc_pulse u_tx_command (
    .src_clk   (ctrl_clk),
    .src_rst_n (ctrl_por_n),
    .src_pulse (tx_reset_command),
    .dst_clk   (tx_clk),
    .dst_rst_n (tx_por_n),
    .dst_pulse (tx_command)
  );

  always_ff @(posedge tx_clk or negedge tx_por_n)
    if (!tx_por_n) begin
      tx_hold <= '0;
      tx_held <= 1'b0;
    end else if (tx_command) begin
      tx_hold <= 5'(HOLD_CYCLES);
      tx_held <= 1'b1;
    end else if (tx_hold != '0) begin
      tx_hold <= tx_hold - 1'b1;
      tx_held <= (tx_hold != 5'd1);
    end

  // Root of the tx reset tree. Its branches sit in the units they reset.
  cdc_reset u_tx_rst (
    .clk    (tx_clk),
    .arst_n (tx_por_n & !tx_held),
    .rst_n  (tx_rst_n)
  );

  // --------------------------------------------------------------------------
  // core domain
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_RUN,
    CORE_STOP,
    CORE_RESET
  } core_state_t;

  core_state_t core_state;
  logic        core_command;
  logic [9:0]  core_count;
  logic        core_hold;

  cdc_reset u_core_por (.clk(core_clk), .arst_n(reset_n & pll_b_locked), .rst_n(core_por_n));

  cdc_pulse u_core_command (
    .src_clk   (ctrl_clk),
    .src_rst_n (command_ctrl_n),
    .src_pulse (core_reset_command),
    .dst_clk   (core_clk),
    .dst_rst_n (command_core_n),
    .dst_pulse (core_command)
  );

  // Stop, then reset
  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      core_state        <= CORE_RUN;
      core_count        <= '0;
      core_stop_request <= 1'b0;
      core_hold         <= 1'b0;
    end else begin
      core_count <= core_count + 1'b1;
      case (core_state)
        CORE_RUN:
          if (core_command) begin
            core_state        <= CORE_STOP;
            core_count        <= '0;
            core_stop_request <= 1'b1;
          end
        CORE_STOP:
          if (core_stopped || core_count == 10'(STOP_CYCLES - 1)) begin
            core_state        <= CORE_RESET;
            core_count        <= '0;
            core_stop_request <= 1'b0;
            core_hold         <= 1'b1;
          end
        default:
          if (core_count == 10'(HOLD_CYCLES - 1)) begin
            core_state <= CORE_RUN;
            core_hold  <= 1'b0;
          end
      endcase
    end

  // Root of the core reset tree, as for tx
  cdc_reset u_core_rst (
    .clk    (core_clk),
    .arst_n (core_por_n & !core_hold),
    .rst_n  (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // rx domain
  // --------------------------------------------------------------------------

  // The resolver's request is registered so that only a flop drives the
  // asynchronous reset tree. A core reset forces the rx reset. rx_run takes
  // the core root rather than a branch, because only its assertion matters.
  // rx_reset stays high from the resolver's own reset until its rx reset
  // sequence ends.
  logic rx_run = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) rx_run <= 1'b0;
    else             rx_run <= !rx_reset;

  cdc_reset u_rx_rst      (.clk(rx_clk),   .arst_n(rx_run), .rst_n(rx_rst_n));
  cdc_reset u_rx_rst_core (.clk(core_clk), .arst_n(rx_run), .rst_n(rx_reset_core_n));

  // --------------------------------------------------------------------------
  // Heartbeat watch, core_clk
  // --------------------------------------------------------------------------

  logic        seen_sync;
  logic        seen_last;
  logic        seen_toggle;
  logic [7:0]  silence;
  logic        armed;
  logic [9:0]  present_count;
  logic        rx_gear_ready;

  // The PHY may toggle once per rx_clk cycle, faster than core_clk can
  // sample, so the toggle is divided by 8 in rx_clk first. Only the board
  // reset clears the divider, because it must run while rx is in reset.
  logic       seen_rst_n;
  logic       seen_rx;
  logic [2:0] seen_count;
  logic       seen_slow;

  cdc_reset u_seen_rst (.clk(rx_clk), .arst_n(reset_n), .rst_n(seen_rst_n));

  always_ff @(posedge rx_clk or negedge seen_rst_n)
    if (!seen_rst_n) begin
      seen_rx    <= 1'b0;
      seen_count <= '0;
      seen_slow  <= 1'b0;
    end else begin
      seen_rx <= rx_clk_seen;
      if (seen_rx != rx_clk_seen) seen_count <= seen_count + 1'b1;
      seen_slow <= seen_count[2];
    end

  cdc_sync u_seen (.clk(core_clk), .rst_n(core_por_n), .d(seen_slow), .q(seen_sync));

  assign seen_toggle = seen_sync ^ seen_last;

  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      seen_last <= 1'b0;
      silence   <= '0;
      armed     <= 1'b0;
      link_lost <= 1'b0;
    end else begin
      seen_last <= seen_sync;
      link_lost <= 1'b0;
      if (seen_toggle) begin
        silence <= '0;
        armed   <= 1'b1;
      end else if (silence != 8'(LOSS_CYCLES)) begin
        silence <= silence + 1'b1;
      end else if (armed) begin
        armed     <= 1'b0;
        link_lost <= 1'b1;
      end
    end

  // The presence count starts over after every loss and while the gearing
  // restarts, so presence always follows a clean gearing start.
  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      present_count    <= '0;
      rx_clock_present <= 1'b0;
    end else if (!armed || silence == 8'(LOSS_CYCLES) || !rx_gear_ready) begin
      present_count    <= '0;
      rx_clock_present <= 1'b0;
    end else if (present_count != 10'(PRESENT_CYCLES)) begin
      present_count    <= present_count + 1'b1;
    end else begin
      rx_clock_present <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // rx gearing start-up, core_clk
  // --------------------------------------------------------------------------

  // The gearing is left running after a loss, because rx_clk itself carries
  // the heartbeat that reports the clock back. The start-up is redone at the
  // first heartbeat toggle after power-up and after every loss, so that it
  // always runs on a live receive clock.
  logic [5:0] rx_gear_count;
  logic       rx_restart_pending;

  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      rx_gear_count      <= '0;
      rx_eclk_stop       <= 1'b1;
      rx_div_reset       <= 1'b1;
      rx_gear_ready      <= 1'b0;
      rx_restart_pending <= 1'b1;
    end else begin
      if (link_lost) rx_restart_pending <= 1'b1;

      if (!rx_gear_ready) begin
        rx_gear_count <= rx_gear_count + 1'b1;
        if (rx_gear_count == 6'(1 * GEAR_STEP)) rx_div_reset  <= 1'b1;
        if (rx_gear_count == 6'(2 * GEAR_STEP)) rx_div_reset  <= 1'b0;
        if (rx_gear_count == 6'(3 * GEAR_STEP)) rx_eclk_stop  <= 1'b0;
        if (rx_gear_count == 6'(4 * GEAR_STEP)) rx_gear_ready <= 1'b1;
      end else if (rx_restart_pending && seen_toggle) begin
        rx_restart_pending <= 1'b0;
        rx_gear_ready      <= 1'b0;
        rx_gear_count      <= '0;
        rx_eclk_stop       <= 1'b1;
      end
    end

endmodule
