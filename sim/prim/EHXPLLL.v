// ============================================================================
// EHXPLLL.v : behavioural model of the ECP5 PLL
// ============================================================================

`timescale 1ps/1ps

/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED",

  // Model only: stable reference cycles before LOCK rises. The real lock
  // time is far longer and would only slow simulation down.
  parameter integer SIM_LOCK_CYCLES  = 256
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // --------------------------------------------------------------------------
  // Static configuration
  // --------------------------------------------------------------------------

  localparam integer FB_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  localparam integer FB_CPHASE =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE - (CLKOS_DIV - 1)   :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE - (CLKOS2_DIV - 1) :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE - (CLKOS3_DIV - 1) :
                                                            CLKOP_CPHASE - (CLKOP_DIV - 1);

  localparam integer FB_FPHASE =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_FPHASE  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_FPHASE :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_FPHASE : CLKOP_FPHASE;

  // VCO cycles in one phase detector cycle
  localparam integer VCO_PER_PFD = CLKFB_DIV * FB_DIV;

  // Output phase in VCO cycles, relative to the feedback output that the
  // loop aligns with the reference
  localparam real FB_PHASE     = FB_CPHASE + FB_FPHASE / 8.0;
  localparam real OP_PHASE     = CLKOP_CPHASE  - (CLKOP_DIV  - 1) + CLKOP_FPHASE  / 8.0 - FB_PHASE;
  localparam real OS_PHASE     = CLKOS_CPHASE  - (CLKOS_DIV  - 1) + CLKOS_FPHASE  / 8.0 - FB_PHASE;
  localparam real OS2_PHASE    = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0 - FB_PHASE;
  localparam real OS3_PHASE    = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0 - FB_PHASE;

  // Drift that the loop follows without losing lock
  localparam real LOCK_TOLERANCE = 0.01;

  // --------------------------------------------------------------------------
  // Reference measurement
  // --------------------------------------------------------------------------

  wire held_reset = (PLLRST_ENA == "ENABLED" && RST) || (STDBY_ENABLE == "ENABLED" && STDBY);

  real    ref_period;
  real    ref_last;
  real    vco_period;
  real    anchor_time;
  real    anchor_count;
  integer ref_edges;
  integer stable_count;
  integer pfd_phase;
  reg     running;
  reg     locked;
  reg     fb_seen;
  reg     fb_seen_pfd;
  reg     checked;

  task clear_loop;
    begin
      ref_period   = 0.0;
      ref_last     = 0.0;
      vco_period   = 0.0;
      anchor_time  = 0.0;
      anchor_count = 0.0;
      ref_edges    = 0;
      stable_count = 0;
      pfd_phase    = 0;
      running      = 1'b0;
      locked       = 1'b0;
      fb_seen      = 1'b0;
      fb_seen_pfd  = 1'b0;
    end
  endtask

  task check_ranges;
    real pfd_mhz;
    real vco_mhz;
    begin
      pfd_mhz = 1.0e6 / (ref_period * CLKI_DIV);
      vco_mhz = 1.0e6 / vco_period;
      if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
        $fatal(1, "%m: PFD %0.3f MHz outside 3.125 to 400 MHz", pfd_mhz);
      if (vco_mhz < 400.0 || vco_mhz > 800.0)
        $fatal(1, "%m: VCO %0.3f MHz outside 400 to 800 MHz", vco_mhz);
      if (vco_mhz / CLKOP_DIV > 400.0)
        $fatal(1, "%m: CLKOP %0.3f MHz above 400 MHz", vco_mhz / CLKOP_DIV);
      checked = 1'b1;
    end
  endtask

  initial begin
    CLKOP   = 1'b0;
    CLKOS   = 1'b0;
    CLKOS2  = 1'b0;
    CLKOS3  = 1'b0;
    checked = 1'b0;
    clear_loop;
  end

  always @(posedge held_reset) clear_loop;

  always @(posedge CLKFB) fb_seen = 1'b1;

  // Every CLKI_DIV reference edges is one phase detector edge. There the
  // VCO period is taken from the last measured reference period and the
  // time base is re-anchored, which is how the loop follows drift.
  always @(posedge CLKI) begin
    if (!held_reset) begin
      if (ref_edges > 0) begin
        if (ref_period > 0.0 &&
            ($realtime - ref_last > ref_period * (1.0 + LOCK_TOLERANCE) ||
             $realtime - ref_last < ref_period * (1.0 - LOCK_TOLERANCE))) begin
          stable_count = 0;
          locked       = 1'b0;
        end else if (stable_count < SIM_LOCK_CYCLES) begin
          stable_count = stable_count + 1;
        end
        ref_period = $realtime - ref_last;
      end
      ref_last  = $realtime;
      ref_edges = ref_edges + 1;

      if (ref_period > 0.0) begin
        pfd_phase = pfd_phase + 1;
        if (pfd_phase >= CLKI_DIV) begin
          pfd_phase  = 0;
          vco_period = ref_period * CLKI_DIV / VCO_PER_PFD;
          if (!checked) check_ranges;
          if (running) anchor_count = anchor_count + VCO_PER_PFD;
          else         anchor_count = 0.0;
          anchor_time = $realtime;
          running     = (stable_count >= 4);
          fb_seen_pfd = fb_seen;
          fb_seen     = 1'b0;
          if (stable_count >= SIM_LOCK_CYCLES && fb_seen_pfd) locked = 1'b1;
        end
      end
    end
  end

  // Reference watchdog: a stopped reference stops the outputs and drops LOCK
  always begin
    if (ref_period > 0.0) begin
      #(2.0 * ref_period);
      if (ref_period > 0.0 && $realtime - ref_last > 1.5 * ref_period) begin
        stable_count = 0;
        ref_edges    = 0;
        ref_period   = 0.0;
        running      = 1'b0;
        locked       = 1'b0;
      end
    end else begin
      #1000000;
    end
  end

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FEEDBK_PATH == "INT_OS")  ? CLKOS  :
                    (FEEDBK_PATH == "INT_OS2") ? CLKOS2 :
                    (FEEDBK_PATH == "INT_OS3") ? CLKOS3 : CLKOP;

  // --------------------------------------------------------------------------
  // Output dividers
  // --------------------------------------------------------------------------

  // Time until the next rising edge of an output whose rising edges sit at
  // VCO counts phase + k * divide, measured on the current time base.
  function real next_rise(input real phase, input integer divide);
    real now_count;
    real k;
    real edge_count;
    begin
      now_count  = anchor_count + ($realtime - anchor_time) / vco_period;
      k          = $floor((now_count - phase) / divide) + 1.0;
      edge_count = phase + k * divide;
      next_rise  = anchor_time + (edge_count - anchor_count) * vco_period - $realtime;
      if (next_rise < 1.0) next_rise = next_rise + divide * vco_period;
    end
  endfunction

  always begin
    if (running && (CLKOP_ENABLE == "ENABLED" || ENCLKOP)) begin
      #(next_rise(OP_PHASE, CLKOP_DIV));
      CLKOP = running;
      #(vco_period * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
    end else begin
      CLKOP = 1'b0;
      #100;
    end
  end

  always begin
    if (running && (CLKOS_ENABLE == "ENABLED" || ENCLKOS)) begin
      #(next_rise(OS_PHASE, CLKOS_DIV));
      CLKOS = running;
      #(vco_period * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
    end else begin
      CLKOS = 1'b0;
      #100;
    end
  end

  always begin
    if (running && (CLKOS2_ENABLE == "ENABLED" || ENCLKOS2)) begin
      #(next_rise(OS2_PHASE, CLKOS2_DIV));
      CLKOS2 = running;
      #(vco_period * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
    end else begin
      CLKOS2 = 1'b0;
      #100;
    end
  end

  always begin
    if (running && (CLKOS3_ENABLE == "ENABLED" || ENCLKOS3)) begin
      #(next_rise(OS3_PHASE, CLKOS3_DIV));
      CLKOS3 = running;
      #(vco_period * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
    end else begin
      CLKOS3 = 1'b0;
      #100;
    end
  end

endmodule
