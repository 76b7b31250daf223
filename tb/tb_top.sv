// ============================================================================
// tb_top.sv : self-checking device testbench with bridge and QSPI master
// ============================================================================

`timescale 1ps / 1ps

module tb_top;

  import tb_pkg::*;

  localparam logic [15:0] REG_RX_EYE   = 16'h000A;
  localparam logic [7:0]  REASON_FRAME = 8'd8;
  localparam int          MIN_EYE_TAPS = 14;

  // ==========================================================================
  // Oscillator and board reset
  // ==========================================================================

  int   osc_ppm = -30;
  logic osc_25m = 1'b0;
  logic reset_n = 1'b0;
  real  osc_edge_ps = 0.0;

  initial begin
    void'($value$plusargs("osc_ppm=%d", osc_ppm));
    forever begin
      osc_edge_ps = osc_edge_ps + 20000.0 / (1.0 + real'(osc_ppm) * 1.0e-6);
      #(longint'(osc_edge_ps) - $time);
      osc_25m = ~osc_25m;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  wire         rx_clk_pad;
  wire  [15:0] rx_data_pad;
  wire         tx_clk_pad;
  wire  [15:0] tx_data_pad;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;
  wire         irq_n;
  wire  [3:0]  status_led;

  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;
  logic        qspi_read_data = 1'b0;       // the device drives qspi_io
  assign qspi_io = host_oe ? host_io : 4'bz;

`ifdef TB_LOOPBACK
  tb_loopback dut (
`elsif TB_CORE_75MHZ
  csv_top #(.CORE_75MHZ(1'b1)) dut (
`else
  csv_top dut (
`endif
    .osc_25m     (osc_25m),
    .reset_n     (reset_n),
    .rx_clk_pad  (rx_clk_pad),
    .rx_data_pad (rx_data_pad),
    .tx_clk_pad  (tx_clk_pad),
    .tx_data_pad (tx_data_pad),
    .qspi_sck    (qspi_sck),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io     (qspi_io),
    .irq_n       (irq_n),
    .status_led  (status_led)
  );

  tb_bridge bridge (
    .rx_clk_pad  (rx_clk_pad),
    .rx_data_pad (rx_data_pad),
    .tx_clk_pad  (tx_clk_pad),
    .tx_data_pad (tx_data_pad)
  );

  // ==========================================================================
  // QSPI master
  // ==========================================================================

  longint sck_half_ps = 80_000;             // 6.25 MHz
  string  qspi_owner = "";                  // transaction on the bus
  longint sck_rise_ps = -1;                 // last rising SCK edge of a write

  task automatic qspi_nibble(logic [3:0] value);
    host_io = value;
    #(sck_half_ps) qspi_sck = 1'b1;
    sck_rise_ps = $time;
    #(sck_half_ps) qspi_sck = 1'b0;
  endtask

  // Scenario threads share the bus, so a transaction that starts inside
  // another fails the run instead of waiting, which would hide the overlap.
  task automatic qspi_start(logic [7:0] command, logic [15:0] address);
    string name;
    name = "read";
    if (command == 8'h02) name = "write";
    name = $sformatf("%s of 0x%04h", name, address);
    if (qspi_owner != "") fail($sformatf("QSPI %s started during the %s", name, qspi_owner));
    qspi_owner = name;
    qspi_cs_n = 1'b0;
    host_oe = 1'b1;
    qspi_nibble(command[7:4]);
    qspi_nibble(command[3:0]);
    for (int i = 3; i >= 0; i--) qspi_nibble(address[4*i +: 4]);
  endtask

  task automatic qspi_end();
    #(sck_half_ps);
    qspi_cs_n = 1'b1;
    host_oe = 1'b0;
    #(4 * sck_half_ps);
    qspi_owner = "";
  endtask

  task automatic qspi_write(logic [15:0] address, logic [31:0] data);
    qspi_start(8'h02, address);
    for (int i = 7; i >= 0; i--) qspi_nibble(data[4*i +: 4]);
    qspi_end();
  endtask

  // Data is sampled at the falling edge after each data rising edge.
  task automatic qspi_read(logic [15:0] address, output logic [31:0] data);
    qspi_start(8'h0B, address);
    host_oe = 1'b0;
    for (int i = 0; i < 4; i++) begin
      #(sck_half_ps) qspi_sck = 1'b1;
      #(sck_half_ps) qspi_sck = 1'b0;
    end
    for (int i = 7; i >= 0; i--) begin
      #(sck_half_ps) qspi_sck = 1'b1;
      qspi_read_data = 1'b1;
      #(sck_half_ps);
      data[4*i +: 4] = qspi_io;
      qspi_sck = 1'b0;
    end
    qspi_read_data = 1'b0;
    qspi_end();
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  string       vector_dir;
  string       reset_kind = "";
  int          reset_at_us = -1;
  int          schema_busy_at_us = -1;
  int          schema_busy_slot = 0;
  int          disabled_slot_file = -1;
  int          pll_a_unlock_at_us = -1;
  int          pll_a_unlock_us = 4;
  logic        pll_a_force = 1'b0;
  int          pll_a_commands = 0;           // core reset commands before the unlock
  logic        pll_a_watch = 1'b0;           // read by tb_pll_a_unlock
  logic        pll_a_probe_present = 1'b0;
  longint      pll_a_unlock_ps = -1;
  longint      pll_a_flag_core_ps = -1;      // first core edge with the core reset flag set
  longint      pll_a_flag_ctrl_ps = -1;      // first ctrl edge with STATUS bit 8 set
  int          pll_a_stops = 0;
  int          pll_b_unlock_at_us = -1;
  int          pll_b_unlock_us = 8;
  int          pll_b_commands = 1;           // core reset commands before the traffic
  logic        pll_b_start = 1'b0;           // read by tb_pll_b_unlock
  logic        pll_b_probe_present = 1'b0;
  longint      pll_b_release_ps = -1;
  longint      pll_b_write_ps = -1;
  logic        pll_b_done = 1'b0;
  int          timeout_us = 4000;
  logic        xcheck = 1'b0;
  int          register_count = 0;
  logic [47:0] register_list [4096];
  logic [3:0]  enable_mask = '0;
  logic        scenario_busy = 1'b0;
  logic        reset_finished = 1'b0;
  string       expect_counters = "";         // all eleven, comma-separated
  int          counter_expected [11];
  int          sck_half_ns = 80;
  logic        first_access = 1'b0;
  logic        schema_scale = 1'b0;
  longint      first_access_start_ps = -1;   // set by tb_first_access
  logic        first_access_done = 1'b0;
  string       schema_answer_reset = "";     // ctrl or pll_a
  logic        schema_answer_armed = 1'b0;
  logic        schema_answer_fired = 1'b0;   // set by tb_schema_answer
  string       schema_answer_error = "";     // reported once the rows have been checked
  logic        core_reset_again = 1'b0;
  int          reset_offered = -1;
  int          core_stops = 0;               // set by tb_core_stop_probe
  longint      core_stop_begin_ps = -1;
  longint      core_reset_end_ps = -1;
  logic        tx_reset_in_frame = 1'b0;
  int          snapshot_commands = 0;        // before a tx reset, for +snapshot_tx_reset
  int          resend_pair_at_us = -1;
  string       enable_walk = "";              // cases a, b and c of the enable walk test

  task automatic fail(string message);
    bridge.fail(message);
  endtask

  task automatic load_registers();
    logic [31:0] value;
    register_count = bridge.read_meta({vector_dir, "/meta.txt"}, "regs");
    if (register_count <= 0 || register_count > 4096) fail("meta.txt gives no register count");
    for (int i = 0; i < register_count; i++) register_list[i] = 'x;
    $readmemh({vector_dir, "/regs.memh"}, register_list, 0, register_count - 1);
    for (int i = 0; i < register_count; i++) begin
      if ($isunknown(register_list[i])) fail($sformatf("regs.memh line %0d unreadable", i + 1));
      qspi_write(register_list[i][47:32], register_list[i][31:0]);
      if (register_list[i][47:32] == REG_SLOT_ENABLE) enable_mask = register_list[i][3:0];
    end

    // schema read-back
    for (int i = 0; i < register_count; i++) begin
      if (register_list[i][47:32] >= 16'h0100) begin
        qspi_read(register_list[i][47:32], value);
        if (value !== register_list[i][31:0])
          fail($sformatf("register 0x%04h reads %08h after writing %08h", register_list[i][47:32], value,
                         register_list[i][31:0]));
      end
    end
    qspi_read(REG_SLOT_ENABLE, value);
    if (value[3:0] !== enable_mask) fail($sformatf("SLOT_ENABLE reads %08h, %01h was written", value, enable_mask));
    qspi_read(REG_ERROR, value);
    if (value[4:3] !== 2'b00) fail($sformatf("ERROR reads %08h after the schema load", value));
    $display("TB %0d register writes done (t=%0.3f us)", register_count, $realtime / 1.0e6);
  endtask

  task automatic wait_for_id();
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      qspi_read(REG_ID, value);
      if (value === ID_VALUE) begin
        $display("TB ID %08h read (t=%0.3f us)", value, $realtime / 1.0e6);
        return;
      end
      #(5_000_000);
    end
    fail($sformatf("ID never read as %08h, last %08h", ID_VALUE, value));
  endtask

  // Reads ID back to back after a reset until it answers; the first transfer
  // overlaps the end of a ctrl reset to within two SCK periods.
  task automatic access_after_reset(string kind, string event_name);
    logic [31:0] value;
    longint start;
    start = $time;
`ifdef TB_CTRL_RESET_NET
    if (kind == "ctrl") begin
      wait (`TB_CTRL_RESET_NET === 1'b0);
      wait (`TB_CTRL_RESET_NET === 1'b1);
      @(posedge `TB_CTRL_CLOCK_NET);
    end
`endif
    for (int attempt = 0; attempt < 200; attempt++) begin
      qspi_read(REG_ID, value);
      if (value === ID_VALUE) begin
        $display("TB QSPI answers %0.3f us after the %s (attempt %0d)",
                 real'($time - start) / 1.0e6, event_name, attempt + 1);
        return;
      end
    end
    fail($sformatf("QSPI gives no ID after the %s", event_name));
  endtask

  // The ctrl reset command ends without the usual gap after CS_N, so that
  // the next write can start while the reset is still asserted, timed by
  // tb_first_access to put its first SCK edge in the first ctrl_clk cycle.
  task automatic ctrl_first_access();
    logic [31:0] value;
    qspi_start(8'h02, REG_CONTROL);
    for (int i = 7; i >= 0; i--) qspi_nibble(4'(32'h0000_0008 >> (4 * i)));
    #(sck_half_ps);
    qspi_cs_n = 1'b1;
    host_oe = 1'b0;
    qspi_owner = "";
    wait (first_access_start_ps >= 0);
    if (first_access_start_ps > $time) #(first_access_start_ps - $time);
    qspi_write(REG_IRQ_ENABLE, 32'h0000_0015);
    qspi_read(REG_IRQ_ENABLE, value);
    if (value === 32'h0)
      fail("IRQ_ENABLE write in the first cycle after the ctrl reset lost, reads 0");
    else if (value !== 32'h0000_0015)
      fail($sformatf("IRQ_ENABLE write in the first cycle after the ctrl reset half taken, reads %08h", value));
    else
      $display("TB IRQ_ENABLE write in the first cycle after the ctrl reset taken (t=%0.3f us)", $realtime / 1.0e6);
    qspi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // A second core reset command, written back to back with the first, must
  // land inside the first one's stop or hold and be refused with CORE_BUSY.
  task automatic core_reset_repeat();
    logic [31:0] status, value;
    longint taken_ps;
    if (!bridge.stop_probe_present) fail("no core stop probe in this build for +core_reset_again");
    qspi_write(REG_CONTROL, 32'h0000_0004);
    taken_ps = sck_rise_ps;
    if (core_stop_begin_ps < 0 || core_stop_begin_ps > taken_ps
        || (core_reset_end_ps > core_stop_begin_ps && core_reset_end_ps < taken_ps))
      fail($sformatf("second core reset command at %0.3f us outside the stop from %0.3f us and the reset ending %0.3f us",
                     real'(taken_ps) / 1.0e6, real'(core_stop_begin_ps) / 1.0e6, real'(core_reset_end_ps) / 1.0e6));
    qspi_read(REG_STATUS, status);
    qspi_read(REG_ERROR, value);
    $display("TB second core reset command %0.3f us into the stop, STATUS %08h ERROR %08h (t=%0.3f us)",
             real'(taken_ps - core_stop_begin_ps) / 1.0e6, status, value, $realtime / 1.0e6);
    if (value[7] !== 1'b1) fail($sformatf("core reset command during a core reset not refused, ERROR %08h", value));
    qspi_write(REG_ERROR, 32'h0000_0080);
    qspi_read(REG_ERROR, value);
    if (value[7] !== 1'b0) fail($sformatf("ERROR.CORE_BUSY not cleared by writing one, ERROR %08h", value));
  endtask

  // ---------------------------------------------------------------- timestamp fields at a core reset
  logic timestamp_in_flight = 1'b0;
  logic core_reset_sent = 1'b0;
  int   timestamp_probes = 0;                // counted by tb_timestamp_probe
  int   timestamp_resets = 0;
  int   timestamp_busy = 0;
  int   timestamp_fields = 0;

  function automatic void timestamp_caster_reset(int fields);
    if (!core_reset_sent) return;
    timestamp_resets++;
    if (fields > 0) timestamp_busy++;
    timestamp_fields += fields;
  endfunction

  task automatic timestamp_reset_check();
    if (timestamp_probes == 0) fail("no timestamp caster probe in this build for +timestamp_in_flight");
    if (timestamp_resets < timestamp_probes)
      fail($sformatf("the core reset reached %0d of %0d timestamp casters within 30 us", timestamp_resets,
                     timestamp_probes));
    if (timestamp_fields == 0)
      fail($sformatf("no timestamp field in the %0d casters when the core reset arrived", timestamp_probes));
    $display("TB core reset cleared %0d timestamp fields in %0d of %0d casters", timestamp_fields, timestamp_busy,
             timestamp_probes);
  endtask

  task automatic commanded_reset();
    logic [31:0] value;
    int bit_number, stops;
    if (reset_kind == "rx") bit_number = 0;
    else if (reset_kind == "tx") bit_number = 1;
    else if (reset_kind == "core") bit_number = 2;
    else if (reset_kind == "ctrl") bit_number = 3;
    else fail($sformatf("+reset=%s is not rx, tx, core or ctrl", reset_kind));

    wait (bridge.traffic_started);
    #(longint'(reset_at_us) * 1_000_000);
    if (reset_offered >= 0) begin
      wait (bridge.stall_offered >= reset_offered);
      $display("TB %0d words offered beyond R during the stall (t=%0.3f us)", bridge.stall_offered,
               $realtime / 1.0e6);
    end
    scenario_busy = 1'b1;
    stops = core_stops;
    if (bit_number == 1) bridge.allowed_crc_errors += 2;
    if (bit_number == 2 && !first_access) bridge.core_reset_begin();
    $display("TB %s reset commanded (t=%0.3f us)", reset_kind, $realtime / 1.0e6);
    if (bit_number == 3 && first_access) begin
      ctrl_first_access();
    end else begin
      if (bit_number == 2) core_reset_sent = 1'b1;
      qspi_write(REG_CONTROL, 32'd1 << bit_number);
      if (core_reset_again) core_reset_repeat();
      access_after_reset(reset_kind, {reset_kind, " reset command"});
    end

    if (bit_number == 3) begin
      qspi_write(REG_IRQ_ENABLE, 32'h0000_003F);
      qspi_read(REG_IRQ_ENABLE, value);
      if (value !== 32'h0000_003F) fail($sformatf("IRQ_ENABLE reads %08h after a write following the ctrl reset", value));
      qspi_write(REG_IRQ_ENABLE, 32'h0);
      qspi_read(REG_SLOT_ENABLE, value);
      if (value[3:0] !== enable_mask) fail($sformatf("slot enables %01h lost in the ctrl reset", value[3:0]));
    end
    if (bit_number == 2) begin
      #(30_000_000);
      if (timestamp_in_flight) timestamp_reset_check();
      bridge.core_reset_finish();
    end
    if (core_reset_again) begin
      $display("TB core stop and hold took %0.3f us", real'(core_reset_end_ps - core_stop_begin_ps) / 1.0e6);
      qspi_read(REG_STATUS, value);
      if (value[8] !== 1'b0) fail($sformatf("STATUS %08h shows a core reset under way after the reset", value));
      if (core_stops != stops + 1) fail($sformatf("%0d core stops for two core reset commands", core_stops - stops));
    end
    scenario_busy = 1'b0;
    reset_finished = 1'b1;
  endtask

  // Rewrites a projected decimal column while tb_schema_answer lands a ctrl
  // reset or PLL A unlock in the answer to the write, then reads the whole
  // schema back. The rows that follow prove which schema is in use.
  task automatic schema_answer_test();
    logic [31:0] value, correct, wrong;
    logic [15:0] address, offset;
    logic [1:0]  slot;
    int          pick;
    pick = -1;
    for (int i = 0; i < register_count; i++) begin
      offset = register_list[i][47:32] - 16'h0100;
      if (pick < 0 && offset[15:11] == '0 && offset[8] && register_list[i][7:5] == 3'b101
          && enable_mask[offset[10:9]]) pick = i;
    end
    if (pick < 0) fail("the case has no projected decimal column for +schema_answer_reset");
    address = register_list[pick][47:32];
    offset  = address - 16'h0100;
    slot    = offset[10:9];
    correct = register_list[pick][31:0];
    wrong   = (correct[4:0] == 5'd18) ? correct - 32'h1 : correct + 32'h1;

    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask & ~(4'd1 << slot)});
    qspi_write(address, wrong);
    qspi_read(address, value);
    if (value !== wrong) fail($sformatf("register 0x%04h reads %08h after writing %08h", address, value, wrong));
    schema_answer_armed = 1'b1;
    $display("TB column 0x%04h rewritten from %08h to %08h with a %s reset in the answer (t=%0.3f us)", address,
             wrong, correct, schema_answer_reset, $realtime / 1.0e6);
    qspi_write(address, correct);
    wait (schema_answer_fired);
    schema_answer_armed = 1'b0;
    #(10_000_000);
    wait_for_id();

    for (int i = 0; i < register_count; i++)
      if (register_list[i][47:32] >= 16'h0100) begin
        qspi_read(register_list[i][47:32], value);
        if (value !== register_list[i][31:0] && schema_answer_error == "")
          schema_answer_error = $sformatf("schema register 0x%04h reads %08h after the %s reset in a write answer, rows show %08h in use",
                                          register_list[i][47:32], value, schema_answer_reset, register_list[i][31:0]);
      end
    // the enable walks the slot's columns first
    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask});
    for (int attempt = 0; attempt < 20; attempt++) begin
      qspi_read(REG_SLOT_ENABLE, value);
      if (value[3:0] === enable_mask) break;
    end
    if (value[3:0] !== enable_mask) fail($sformatf("SLOT_ENABLE reads %08h after the schema rewrite", value));
    if (schema_answer_error == "")
      $display("TB schema reads back as written after the %s reset (t=%0.3f us)", schema_answer_reset,
               $realtime / 1.0e6);
  endtask

  // ---------------------------------------------------------------- timestamp scale refusal
  logic [1:0]  scale_slot;
  logic [15:0] scale_slot_address;

  task automatic scale_column(int column, logic [7:0] entry);
    logic [31:0] value;
    qspi_write(scale_slot_address + 16'h0100 + 16'(column), {24'd0, entry});
    qspi_read(scale_slot_address + 16'h0100 + 16'(column), value);
    if (value !== {24'd0, entry})
      fail($sformatf("COLUMN_%0d_%0d reads %08h after writing %02h", scale_slot, column, value, entry));
  endtask

  // The enable walks the slot's 256 columns twice before it answers, which
  // is longer than one QSPI read, so ERROR and SLOT_ENABLE are polled.
  task automatic scale_enable(string schema, logic refused);
    logic [31:0] error, enables;
    logic [3:0]  enabled;
    enabled = enable_mask | (4'd1 << scale_slot);
    qspi_write(REG_SLOT_ENABLE, {28'd0, enabled});
    for (int attempt = 0; attempt < 20; attempt++) begin
      qspi_read(REG_ERROR, error);
      qspi_read(REG_SLOT_ENABLE, enables);
      if (error[4] || enables[scale_slot]) break;
    end

    if (refused) begin
      if (!error[4]) fail($sformatf("enable of slot %0d with %s not refused, ERROR %08h", scale_slot, schema, error));
      if (enables[3:0] !== enable_mask)
        fail($sformatf("SLOT_ENABLE reads %08h after refusing slot %0d with %s, %01h expected", enables, scale_slot,
                       schema, enable_mask));
      qspi_write(REG_ERROR, 32'h0000_0010);
      qspi_read(REG_ERROR, error);
      if (error[4]) fail("ERROR.SCHEMA_BAD not cleared by writing one");
      $display("TB slot %0d with %s refused with SCHEMA_BAD (t=%0.3f us)", scale_slot, schema, $realtime / 1.0e6);
      return;
    end

    if (error[4]) fail($sformatf("enable of slot %0d with %s refused, ERROR %08h", scale_slot, schema, error));
    if (enables[3:0] !== enabled)
      fail($sformatf("SLOT_ENABLE reads %08h after enabling slot %0d with %s, %01h expected", enables, scale_slot,
                     schema, enabled));
    $display("TB slot %0d with %s enabled (t=%0.3f us)", scale_slot, schema, $realtime / 1.0e6);

    // disable again for the next schema write
    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask});
    qspi_read(REG_SLOT_ENABLE, enables);
    if (enables[3:0] !== enable_mask)
      fail($sformatf("SLOT_ENABLE reads %08h after disabling slot %0d", enables, scale_slot));
  endtask

  // Reads VERSION, then enables a slot that the case leaves free under
  // timestamp columns of several scales. Only a projected column below the
  // input column count is checked.
  task automatic schema_scale_test();
    logic [31:0] value;
    int          free_slot;
    qspi_read(REG_VERSION, value);
    if (value !== VERSION_VALUE) fail($sformatf("VERSION reads %08h, %08h expected", value, VERSION_VALUE));
    $display("TB VERSION %08h read (t=%0.3f us)", value, $realtime / 1.0e6);

    free_slot = -1;
    for (int k = 0; k < 4; k++)
      if (!enable_mask[k]) free_slot = k;
    if (free_slot < 0) fail("the case enables every slot, +schema_scale needs a free one");
    scale_slot = 2'(free_slot);
    scale_slot_address = 16'h0100 + 16'(scale_slot) * 16'h0200;

    // four input columns, decimal then timestamp
    qspi_write(scale_slot_address, 32'd4);
    scale_column(0, 8'hA2);
    scale_column(1, 8'hEA);
    scale_enable("a projected timestamp of scale 10", 1'b1);
    scale_column(1, 8'hFF);
    scale_enable("a projected timestamp of scale 31", 1'b1);
    scale_column(1, 8'hE9);
    scale_enable("a projected timestamp of scale 9", 1'b0);
    scale_column(1, 8'h6A);
    scale_enable("an unprojected timestamp of scale 10", 1'b0);

    // beyond the input column count, then inside it
    scale_column(1, 8'hE9);
    scale_column(4, 8'hEA);
    scale_column(255, 8'hFF);
    scale_enable("projected timestamps of scales 10 and 31 in columns 4 and 255 of 4", 1'b0);
    qspi_write(scale_slot_address, 32'd5);
    scale_enable("a projected timestamp of scale 10 in column 4 of 5", 1'b1);

    qspi_read(REG_ERROR, value);
    if (value[4:3] !== 2'b00) fail($sformatf("ERROR reads %08h after the scale checks", value));
  endtask

  // ---------------------------------------------------------------- writes during an enable's column walk
  // tb_enable_probe records every value of the register bank's view of the
  // enables, so that a value held for less than a QSPI read is seen too.
  logic        enable_probe_present = 1'b0;
  logic [3:0]  enable_view [$];
  longint      enable_view_ps [$];
  localparam longint WALK_PS = 7_200_000;   // one slot's enable walk at most

  function automatic void enable_view_changed(logic [3:0] value);
    enable_view.push_back(value);
    enable_view_ps.push_back($time);
  endfunction

  // First time from start_ps on at which the view held value, or -1.
  function automatic longint enable_shown(logic [3:0] value, longint start_ps);
    logic [3:0] current;
    current = 4'hx;
    foreach (enable_view[i])
      if (enable_view_ps[i] <= start_ps) current = enable_view[i];
    if (current === value) return start_ps;
    foreach (enable_view[i])
      if (enable_view_ps[i] > start_ps && enable_view[i] === value) return enable_view_ps[i];
    return -1;
  endfunction

  function automatic string enable_history(longint start_ps);
    string text;
    text = "";
    foreach (enable_view[i])
      if (enable_view_ps[i] >= start_ps)
        text = {text, $sformatf(" %01h at +%0.3f us", enable_view[i], real'(enable_view_ps[i] - start_ps) / 1.0e6)};
    if (text == "") text = " no change";
    return text;
  endfunction

  task automatic walk_enables(logic [3:0] mask);
    logic [31:0] value;
    qspi_write(REG_SLOT_ENABLE, {28'd0, mask});
    for (int attempt = 0; attempt < 20; attempt++) begin
      qspi_read(REG_SLOT_ENABLE, value);
      if (value[3:0] === mask) break;
    end
    if (value[3:0] !== mask) fail($sformatf("SLOT_ENABLE reads %08h after writing %01h alone", value, mask));
  endtask

  task automatic walk_no_errors(string after);
    logic [31:0] value;
    qspi_read(REG_ERROR, value);
    if (value !== 32'd0) fail($sformatf("ERROR reads %08h after %s", value, after));
  endtask

  // Slots 0 to 2 get two projected input columns (text, then decimal of
  // scale 2). Each case sets up its own enables, then writes in back to
  // back transfers, which leave qspi_cs_n high for two SCK periods.
  task automatic enable_walk_test();
    logic [31:0] value, error;
    longint      written_ps, shown_ps, later_ps;
    if (!enable_probe_present) fail("no SLOT_ENABLE probe in this build for +enable_walk");
    walk_enables(4'h0);
    for (int k = 0; k < 3; k++) begin
      qspi_write(16'h0100 + 16'(k) * 16'h0200, 32'd2);
      qspi_write(16'h0200 + 16'(k) * 16'h0200, 32'h0000_0080);
      qspi_write(16'h0201 + 16'(k) * 16'h0200, 32'h0000_00A2);
    end
    qspi_write(REG_ERROR, 32'h0000_00FF);
    walk_no_errors("the walk test's schema load");

    for (int i = 0; i < enable_walk.len(); i++) begin
      case (enable_walk[i])
        "a": begin
          walk_enables(4'h0);
          qspi_write(REG_SLOT_ENABLE, 32'h0000_0001);
          qspi_write(16'h0401, 32'h0000_00A4);
          #(WALK_PS);
          qspi_read(16'h0401, value);
          qspi_read(REG_ERROR, error);
          if (value !== 32'h0000_00A4)
            fail($sformatf("COLUMN_1_1 reads %08h after writing A4 in the transfer after SLOT_ENABLE = 1, ERROR %08h",
                           value, error));
          qspi_read(REG_SLOT_ENABLE, value);
          if (value[3:0] !== 4'h1) fail($sformatf("SLOT_ENABLE reads %08h after SLOT_ENABLE = 1 and a column write", value));
          walk_no_errors("SLOT_ENABLE = 1 and COLUMN_1_1 = A4 in the next transfer");
          $display("TB COLUMN_1_1 written in the transfer after SLOT_ENABLE = 1 (t=%0.3f us)", $realtime / 1.0e6);
        end
        "b": begin
          walk_enables(4'h1);
          qspi_write(REG_SLOT_ENABLE, 32'h0000_0003);
          qspi_write(REG_SLOT_ENABLE, 32'h0000_0007);
          written_ps = sck_rise_ps;
          #(written_ps + 3 * WALK_PS - $time);
          shown_ps = enable_shown(4'h7, written_ps);
          qspi_read(REG_SLOT_ENABLE, value);
          qspi_read(REG_ERROR, error);
          if (shown_ps < 0 || shown_ps > written_ps + 3 * WALK_PS)
            fail($sformatf("SLOT_ENABLE shows no 7 within 21.6 us of writing 7 in the transfer after 3 (view from the write:%s), ERROR %08h",
                           enable_history(written_ps), error));
          if (value[3:0] !== 4'h7)
            fail($sformatf("SLOT_ENABLE reads %08h after 3 and 7 in back to back transfers, ERROR %08h", value, error));
          walk_no_errors("SLOT_ENABLE = 3 and 7 in back to back transfers");
          $display("TB SLOT_ENABLE 7 shown %0.3f us after its write in the transfer after 3 (t=%0.3f us)",
                   real'(shown_ps - written_ps) / 1.0e6, $realtime / 1.0e6);
        end
        "c": begin
          walk_enables(4'h7);
          qspi_write(REG_SLOT_ENABLE, 32'h0000_0003);
          #(2_000_000);
          qspi_write(REG_SLOT_ENABLE, 32'h0000_0007);
          written_ps = sck_rise_ps;
          qspi_write(REG_SLOT_ENABLE, 32'h0000_0005);
          #(written_ps + 3 * WALK_PS - $time);
          shown_ps = enable_shown(4'h7, written_ps);
          qspi_read(REG_SLOT_ENABLE, value);
          qspi_read(REG_ERROR, error);
          if (shown_ps < 0 || shown_ps > written_ps + 3 * WALK_PS)
            fail($sformatf("SLOT_ENABLE shows no 7 within 21.6 us of writing 7 between 3 and 5 (view from the write:%s), ERROR %08h",
                           enable_history(written_ps), error));
          later_ps = enable_shown(4'h5, shown_ps);
          if (later_ps < 0 || value[3:0] !== 4'h5)
            fail($sformatf("SLOT_ENABLE reads %08h after 3, 7 and 5, 5 expected after 7 (view from the write of 7:%s), ERROR %08h",
                           value, enable_history(written_ps), error));
          walk_no_errors("SLOT_ENABLE = 3, then 7 and 5 in back to back transfers");
          $display("TB SLOT_ENABLE 7 shown %0.3f us and 5 %0.3f us after the write of 7 (t=%0.3f us)",
                   real'(shown_ps - written_ps) / 1.0e6, real'(later_ps - written_ps) / 1.0e6, $realtime / 1.0e6);
        end
        default: fail($sformatf("+enable_walk=%s holds a case other than a, b and c", enable_walk));
      endcase
    end

    // the lock of an enabled slot is unchanged
    qspi_write(16'h0201, 32'h0000_00A6);
    qspi_read(REG_ERROR, value);
    if (!value[3]) fail($sformatf("COLUMN_0_1 write to enabled slot 0 not refused, ERROR %08h", value));
    qspi_read(16'h0201, value);
    if (value !== 32'h0000_00A2) fail($sformatf("refused COLUMN_0_1 write changed it to %08h", value));
    qspi_write(REG_ERROR, 32'h0000_0008);
    walk_no_errors("the refused COLUMN_0_1 write");
    walk_enables(4'h0);
    $display("TB enable walk test done, COLUMN_0_1 of enabled slot 0 refused with SCHEMA_LOCKED (t=%0.3f us)",
             $realtime / 1.0e6);
  endtask

  // Disables a slot in use, writes its schema, expects the write refused.
  task automatic schema_busy_test();
    logic [31:0] value, column;
    logic [15:0] column_address;
    wait (bridge.traffic_started);
    #(longint'(schema_busy_at_us) * 1_000_000);
    scenario_busy = 1'b1;
    column_address = 16'h0200 + 16'(schema_busy_slot) * 16'h0200;
    qspi_read(column_address, column);
    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask & ~(4'd1 << schema_busy_slot)});
    qspi_read(REG_SLOT_ENABLE, value);
    $display("TB slot %0d disabled, SLOT_ENABLE %08h (t=%0.3f us)", schema_busy_slot, value, $realtime / 1.0e6);
    if (!value[8 + schema_busy_slot]) fail($sformatf("slot %0d not busy at the schema test", schema_busy_slot));
    qspi_write(column_address, column ^ 32'h0000_0080);
    qspi_read(REG_ERROR, value);
    if (!value[3]) fail($sformatf("schema write to a busy slot not refused, ERROR %08h", value));
    qspi_read(column_address, value);
    if (value !== column) fail($sformatf("refused schema write changed COLUMN to %08h", value));
    qspi_write(REG_ERROR, 32'h0000_0008);
    qspi_read(REG_ERROR, value);
    if (value[3]) fail("ERROR.SCHEMA_LOCKED not cleared by writing one");
    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask});
    $display("TB schema write refused with SCHEMA_LOCKED, slot re-enabled (t=%0.3f us)", $realtime / 1.0e6);
    scenario_busy = 1'b0;
  endtask

  // Disables the slot of a held first chunk, enables it again after a SLOT_OFF.
  task automatic disabled_slot_test();
    logic [31:0] value;
    logic [1:0]  slot;
    int          chunk, position;
    longint      deadline;
    scenario_busy = 1'b1;
    chunk = bridge.file_first_chunk[disabled_slot_file];
    slot = bridge.chunk_mem[bridge.chunk_base[chunk]][33:32];
    position = bridge.chunk_position[chunk];
    if (!enable_mask[slot]) fail($sformatf("slot %0d of file %0d is not enabled by the case", slot, disabled_slot_file));

    // previous file ended, next first chunk held
    while (!(bridge.current_file >= disabled_slot_file && bridge.position_expected == position
             && bridge.next_position == position && bridge.sending_position < 0))
      #(100_000);
    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask & ~(4'd1 << slot)});
    $display("TB slot %0d disabled ahead of chunk %0d, file %0d (t=%0.3f us)", slot, position,
             bridge.file_id[disabled_slot_file], $realtime / 1.0e6);
    bridge.watch_position = position;
    bridge.watch_reason = REASON_SLOT_OFF;
    bridge.watch_armed = 1'b1;
    bridge.hold_position = -1;
    qspi_read(REG_SLOT_ENABLE, value);
    if (value[slot]) fail($sformatf("slot %0d still enabled after the disable, SLOT_ENABLE %08h", slot, value));

    deadline = $time + 200_000_000;
    while (bridge.watch_count == 0 && $time < deadline) #(100_000);
    if (bridge.watch_count == 0) fail($sformatf("no SLOT_OFF ABORT for chunk %0d within 200 us", position));
    qspi_read(REG_LINK_STATE, value);
    if (value[31:16] != 16'(position))
      fail($sformatf("LINK_STATE reads E=%0d after the SLOT_OFF refusal of chunk %0d", value[31:16], position));

    // re-enable, resend must be taken
    bridge.watch_armed = 1'b0;
    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask});
    $display("TB slot %0d enabled again after %0d SLOT_OFF ABORT records (t=%0.3f us)", slot, bridge.watch_count,
             $realtime / 1.0e6);
    deadline = $time + 200_000_000;
    while (bridge.position_expected <= position && $time < deadline) #(100_000);
    if (bridge.position_expected <= position)
      fail($sformatf("chunk %0d not accepted within 200 us of enabling slot %0d", position, slot));
    scenario_busy = 1'b0;
  endtask

  // Holds the PLL A lock low, which must reset tx and ctrl, not core.
  task automatic pll_a_unlock_test();
    logic [31:0] value;
    int retrains, locked_sequences, file;
    longint deadline;
    scenario_busy = 1'b1;
    qspi_write(REG_IRQ_ENABLE, 32'h0000_0020);
    wait (bridge.traffic_started);
    #(longint'(pll_a_unlock_at_us) * 1_000_000);

    // core reset commands first, then the unlock with a file in flight
    if (pll_a_commands > 0) begin
      if (!pll_a_probe_present || !bridge.stop_probe_present)
        fail("no PLL A probe or core stop probe in this build for +pll_a_commands");
      for (int i = 1; i <= pll_a_commands; i++) core_command_in_flight(i);
      wait_file_in_flight("the PLL A unlock");
      file = bridge.current_file;
      pll_a_stops = core_stops;
      pll_a_unlock_ps = $time;
      pll_a_watch = 1'b1;
      bridge.core_reset_barred = 1'b1;
    end

    bridge.allowed_crc_errors += 2;
    retrains = bridge.device_retrains;
    locked_sequences = bridge.device_locked_sequences;
    $display("TB PLL A lock forced low for %0d us (t=%0.3f us)", pll_a_unlock_us, $realtime / 1.0e6);
    pll_a_force = 1'b1;
    #(longint'(pll_a_unlock_us) * 1_000_000);
    pll_a_force = 1'b0;
    $display("TB PLL A lock released (t=%0.3f us)", $realtime / 1.0e6);
    access_after_reset("pll_a", "PLL A lock returned");

    qspi_read(REG_IRQ_ENABLE, value);
    if (value !== 32'h0) fail($sformatf("IRQ_ENABLE reads %08h after the PLL A unlock, no ctrl reset", value));
    qspi_write(REG_IRQ_ENABLE, 32'h0000_003F);
    qspi_read(REG_IRQ_ENABLE, value);
    if (value !== 32'h0000_003F) fail($sformatf("IRQ_ENABLE reads %08h after a write following the PLL A unlock", value));
    qspi_write(REG_IRQ_ENABLE, 32'h0);
    qspi_read(REG_SLOT_ENABLE, value);
    if (value[3:0] !== enable_mask) fail($sformatf("slot enables %01h lost in the PLL A unlock", value[3:0]));
    bridge.audit_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS reads %08h after the PLL A lock returned", value));
    if (pll_a_commands > 0 && value[8] !== 1'b0)
      fail($sformatf("STATUS reads %08h after the PLL A lock returned, bit 8 shows a core reset that no command started",
                     value));
    // The receiver stays aligned, so the transmitter trains again with
    // TRAIN_LOCKED, unless the bridge lost the words during the unlock.
    if (bridge.device_retrains == retrains && bridge.device_locked_sequences == locked_sequences)
      fail("the device transmitter did not retrain after the PLL A unlock");
    if ($isunknown({irq_n, status_led, tx_clk_pad, tx_data_pad}))
      fail($sformatf("control output unknown after the PLL A unlock: irq_n %b status_led %b", irq_n, status_led));

    // The bridge fails at once on a record of a core reset, which comes
    // once the receiver has trained again. The probes are read when the
    // file has ended, or after 200 us if the stream has stopped.
    if (pll_a_commands > 0) begin
      deadline = $time + 200_000_000;
      while (bridge.current_file == file && $time < deadline) #(1_000_000);
      pll_a_core_quiet();
    end
    scenario_busy = 1'b0;
  endtask

  // Waits until E has passed the first chunk of the file under check but
  // not its last chunk, so that the core holds the file open.
  task automatic wait_file_in_flight(string purpose);
    int file, first, last;
    longint deadline;
    deadline = $time + 200_000_000;
    forever begin
      file = bridge.current_file;
      if (file < bridge.file_count) begin
        first = bridge.chunk_position[bridge.file_first_chunk[file]];
        last = bridge.chunk_position[bridge.file_first_chunk[file] + bridge.file_chunks[file] - 1];
        if (bridge.position_expected > first && bridge.position_expected < last) break;
      end
      if ($time > deadline) fail($sformatf("no file in flight within 200 us for %s", purpose));
      #(100_000);
    end
    $display("TB file %0d in flight at E=%0d for %s (t=%0.3f us)", bridge.file_id[file], bridge.position_expected,
             purpose, $realtime / 1.0e6);
  endtask

  // A core reset command with a file in flight, and the file sent again
  // once the reset is over.
  task automatic core_command_in_flight(int number);
    logic [31:0] value;
    int stops;
    wait_file_in_flight($sformatf("core reset command %0d", number));
    stops = core_stops;
    bridge.core_reset_begin();
    core_reset_sent = 1'b1;
    qspi_write(REG_CONTROL, 32'h0000_0004);
    value = 32'h0000_0100;
    for (int attempt = 0; attempt < 50 && value[8] !== 1'b0; attempt++) qspi_read(REG_STATUS, value);
    if (value[8] !== 1'b0) fail($sformatf("core reset command %0d not over, STATUS %08h", number, value));
    if (core_stops != stops + 1) fail($sformatf("%0d core stops for core reset command %0d", core_stops - stops, number));
    bridge.core_reset_finish();
  endtask

  // Every sign of a core reset since the PLL A unlock fails the run.
  task automatic pll_a_core_quiet();
    string unwanted;
    unwanted = "core reset after the PLL A unlock that no command started";
    if (core_stops != pll_a_stops)
      fail($sformatf("%s: core stop %0.3f us after the unlock", unwanted,
                     real'(core_stop_begin_ps - pll_a_unlock_ps) / 1.0e6));
    if (pll_a_flag_core_ps >= 0)
      fail($sformatf("%s: core reset flag (STATUS bit 8) set in core_clk %0.3f us after the unlock", unwanted,
                     real'(pll_a_flag_core_ps - pll_a_unlock_ps) / 1.0e6));
    if (pll_a_flag_ctrl_ps >= 0)
      fail($sformatf("%s: STATUS bit 8 set at the register bank %0.3f us after the unlock", unwanted,
                     real'(pll_a_flag_ctrl_ps - pll_a_unlock_ps) / 1.0e6));
  endtask

  // Core reset commands before the traffic, each one once the last is over.
  task automatic pll_b_commands_first();
    logic [31:0] value;
    for (int i = 0; i < pll_b_commands; i++) begin
      qspi_write(REG_CONTROL, 32'h0000_0004);
      value = 32'h0000_0100;
      for (int attempt = 0; attempt < 50 && value[8] !== 1'b0; attempt++) qspi_read(REG_STATUS, value);
      if (value[8] !== 1'b0) fail($sformatf("core reset command %0d before the traffic not over, STATUS %08h", i + 1, value));
    end
    $display("TB %0d core reset commands before the traffic (t=%0.3f us)", pll_b_commands, $realtime / 1.0e6);
  endtask

  // Holds the PLL B lock low in mid-traffic (tb_pll_b_unlock). The core
  // powers up again: E, R, the transmit FIFO, the files in flight and the
  // slot enables are cleared, the schemas kept, and no record reports what
  // was lost. The bridge sees E fall and sends every unfinished file again
  // from sequence 0 once the slots are enabled again.
  task automatic pll_b_unlock_test();
    logic [31:0] value;
    int stops, restarts;
    longint deadline;
    if (!pll_b_probe_present) fail("no PLL B probe in this build for +pll_b_unlock_at_us");
    scenario_busy = 1'b1;
    wait (bridge.traffic_started);
    #(longint'(pll_b_unlock_at_us) * 1_000_000);
    stops = core_stops;
    restarts = bridge.restarts;
    bridge.allowed_crc_errors += 2;
    if (!$test$plusargs("pll_b_unannounced")) bridge.restart_allowed = 1'b1;
    $display("TB PLL B lock forced low for %0d us after %0d core reset commands (t=%0.3f us)", pll_b_unlock_us,
             pll_b_commands, $realtime / 1.0e6);
    pll_b_start = 1'b1;

    // status while unlocked
    #(500_000);
    bridge.audit_read(REG_STATUS, value);
    if (value[1] !== 1'b0 || value[8] !== 1'b1)
      fail($sformatf("STATUS reads %08h with PLL B unlocked, bit 1 clear and bit 8 set expected", value));
    $display("TB STATUS %08h with PLL B unlocked (t=%0.3f us)", value, $realtime / 1.0e6);

    wait (pll_b_done);
    deadline = $time + 100_000_000;
    value = '0;
    while ((value[8] !== 1'b0 || value[5] !== 1'b1) && $time < deadline) qspi_read(REG_STATUS, value);
    if (value[1] !== 1'b1 || value[5] !== 1'b1 || value[8] !== 1'b0)
      fail($sformatf("STATUS reads %08h after the PLL B relock, core ready and no core reset expected", value));

    // what the power-up cleared and kept
    bridge.audit_read(REG_ERROR, value);
    $display("TB ERROR %08h after the PLL B relock (t=%0.3f us)", value, $realtime / 1.0e6);
    if (pll_b_write_ps >= 0 && value[7] !== 1'b1)
      fail($sformatf("core reset command in the first core cycle after the PLL B relock not refused, ERROR %08h", value));
    if (core_stops != stops)
      fail($sformatf("%0d core stops after the PLL B relock after %0d core reset commands", core_stops - stops,
                     pll_b_commands));
    if ((value & 32'h0000_005F) !== 32'd0 || (pll_b_write_ps < 0 && value[7] !== 1'b0))
      fail($sformatf("ERROR reads %08h after the PLL B relock, BAD_ACK and a refused command alone expected", value));
    qspi_write(REG_ERROR, value);
    bridge.audit_read(REG_LINK_STATE, value);
    if (value[31:16] !== 16'd0) fail($sformatf("LINK_STATE reads %08h after the PLL B relock, E = 0 expected", value));
    bridge.audit_read(REG_SLOT_ENABLE, value);
    if (value[3:0] !== 4'd0)
      fail($sformatf("SLOT_ENABLE reads %08h after the PLL B relock, the core power-up clears the enables", value));
    for (int i = 0; i < register_count; i++)
      if (register_list[i][47:32] >= 16'h0100) begin
        qspi_read(register_list[i][47:32], value);
        if (value !== register_list[i][31:0])
          fail($sformatf("schema register 0x%04h reads %08h after the PLL B relock, %08h was written",
                         register_list[i][47:32], value, register_list[i][31:0]));
      end

    // the controller enables the slots again, then the bridge resends
    qspi_write(REG_SLOT_ENABLE, {28'd0, enable_mask});
    for (int attempt = 0; attempt < 20; attempt++) begin
      qspi_read(REG_SLOT_ENABLE, value);
      if (value[3:0] === enable_mask) break;
    end
    if (value[3:0] !== enable_mask) fail($sformatf("SLOT_ENABLE reads %08h after enabling the slots again", value));
    deadline = $time + 600_000_000;
    while (bridge.restarts == restarts && $time < deadline) #(1_000_000);
    if (bridge.restarts == restarts) fail("E never fell in the link words after the PLL B unlock");
    $display("TB slots enabled again after the PLL B relock, traffic resumes (t=%0.3f us)", $realtime / 1.0e6);
    bridge.pause = 1'b0;
    scenario_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------- tx reset inside a full frame
  // The acknowledgements stall (+stall_at_us), so that the resend at the
  // end of the stall sends the waiting return stream in full frames back
  // to back. The command is timed from the header of one of them so that
  // the reset reaches the pads half a frame after a later header. The
  // receiver stays aligned, so the device may send TRAIN_LOCKED or idle
  // words after the reset, never TRAIN. The latency below was measured at
  // 128 ns, and an error of up to 200 ns still lands inside the frame.
  localparam longint FRAME_PS         = 400_000;   // 50 words
  localparam longint RESET_LATENCY_PS = 130_000;   // last SCK edge to the first reset word at the bridge

  logic [31:0] status_before_reset = 'x;
  logic [31:0] status_after_reset = 'x;
  longint      reset_edge_ps = -1;

  task automatic train_check();
    if (bridge.train_sequences > 0)
      fail($sformatf("TRAIN sequence from the device %0.3f us after the last SCK edge of the tx reset command, its receiver aligned (STATUS %08h before the reset, %08h after); TRAIN_LOCKED or idle words expected",
                     real'(bridge.train_first_ps - reset_edge_ps) / 1.0e6, status_before_reset,
                     status_after_reset));
  endtask

  task automatic tx_reset_frame_test();
    logic [31:0] value;
    longint header_ps, land_ps, lead_ps, deadline;
    scenario_busy = 1'b1;
    if (bridge.stall_at_us < 0) fail("+tx_reset_in_frame needs +stall_at_us");
    wait (bridge.stalled);
    qspi_read(REG_STATUS, status_before_reset);
    if (status_before_reset[4:3] !== 2'b11)
      fail($sformatf("STATUS reads %08h before the tx reset, link not aligned both ways", status_before_reset));

    // timed from a full frame of the resend
    wait (!bridge.stalled);
    header_ps = bridge.full_header_ps;
    deadline = $time + 10_000_000;
    while (bridge.full_header_ps == header_ps && $time < deadline) #(8_000);
    if (bridge.full_header_ps == header_ps) fail("no 48-word frame within 10 us of the end of the stall");
    header_ps = bridge.full_header_ps;
    lead_ps = 27 * sck_half_ps + RESET_LATENCY_PS;
    land_ps = header_ps + FRAME_PS / 2;
    while (land_ps - lead_ps < $time) land_ps += FRAME_PS;
    #(land_ps - lead_ps - $time);

    bridge.allowed_crc_errors += 2;
    bridge.train_watch = 1'b1;
    $display("TB tx reset commanded to land %0d frames after a 48-word header (t=%0.3f us)",
             (land_ps - header_ps) / FRAME_PS, $realtime / 1.0e6);
    qspi_write(REG_CONTROL, 32'h0000_0002);
    reset_edge_ps = sck_rise_ps;
    access_after_reset("tx", "tx reset command");

    // link up again, receiver aligned in every read
    deadline = $time + 100_000_000;
    value = '0;
    while (!(value[4:3] === 2'b11 && bridge.peer_seen && bridge.device_trained) && $time < deadline) begin
      qspi_read(REG_STATUS, value);
      if (value[3] !== 1'b1) fail($sformatf("STATUS reads %08h after the tx reset, receiver not aligned", value));
    end
    status_after_reset = value;
    if (value[4:3] !== 2'b11 || !bridge.peer_seen)
      fail($sformatf("link not up 100 us after the tx reset, STATUS %08h", value));
    else if (bridge.full_frames_cut == 0)
      fail("the tx reset cut no 48-word frame, so the run does not show a reset inside a full frame");
    else begin
      $display("TB link up after the tx reset, STATUS %08h; the reset cut the 48-word frame at offset %0d after %0d payload words (t=%0.3f us)",
               value, bridge.full_cut_offset, bridge.full_cut_word, $realtime / 1.0e6);
      train_check();
    end
    scenario_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------- counter snapshot through a tx reset
  // The first file is returned, snapshot_commands snapshots are taken and
  // read, and the second file moves the live counts. Reads after a tx reset,
  // with no snapshot between, must still give the snapshot.
  logic [31:0] snapshot_read [11];
  logic [31:0] counter_read [11];

  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < 11; i++) begin
      qspi_read(REG_COUNTER + 16'(i), value);
      counter_read[i] = value;
    end
  endtask

  function automatic string plural(int count);
    string ending;
    ending = (count == 1) ? "" : "s";
    return ending;
  endfunction

  function automatic string counter_changes();
    string text;
    text = "";
    for (int i = 0; i < 11; i++)
      if (counter_read[i] !== snapshot_read[i])
        text = {text, $sformatf(", 0x%04h reads %0d where the snapshot read %0d", REG_COUNTER + 16'(i),
                                counter_read[i], snapshot_read[i])};
    return text;
  endfunction

  task automatic snapshot_tx_reset_test();
    logic [31:0] value;
    string changes, text;
    int position;
    longint deadline;
    scenario_busy = 1'b1;
    position = bridge.hold_position;
    while (!(bridge.current_file >= 1 && bridge.position_expected == position && bridge.sending_position < 0))
      #(100_000);
    #(5_000_000);

    for (int i = 0; i < snapshot_commands; i++) qspi_write(REG_CONTROL, 32'h0000_0100);
    read_counters();
    for (int i = 0; i < 11; i++) snapshot_read[i] = counter_read[i];
    text = "";
    for (int i = 0; i < 11; i++) text = {text, $sformatf(" %0d", snapshot_read[i])};
    $display("TB counters after %0d snapshot command%s:%s (t=%0.3f us)", snapshot_commands,
             plural(snapshot_commands), text, $realtime / 1.0e6);

    // second file
    bridge.hold_position = -1;
    deadline = $time + 200_000_000;
    while (!(bridge.stream_done && bridge.all_committed() && bridge.quiet_since_ps >= 0
             && $time - bridge.quiet_since_ps > 64'd2_000_000) && $time < deadline)
      #(100_000);
    if (!bridge.stream_done) fail("second file not returned within 200 us of its release");
    read_counters();
    changes = counter_changes();
    if (changes != "") fail($sformatf("counters before the tx reset:%s", changes.substr(1, changes.len() - 1)));

    bridge.allowed_crc_errors += 2;
    $display("TB tx reset commanded (t=%0.3f us)", $realtime / 1.0e6);
    qspi_write(REG_CONTROL, 32'h0000_0002);
    access_after_reset("tx", "tx reset command");
    deadline = $time + 100_000_000;
    value = '0;
    while (!(value[4:3] === 2'b11 && bridge.peer_seen && bridge.device_trained) && $time < deadline)
      qspi_read(REG_STATUS, value);
    if (value[4:3] !== 2'b11 || !bridge.peer_seen)
      fail($sformatf("link not up 100 us after the tx reset, STATUS %08h", value));

    read_counters();
    changes = counter_changes();
    if (changes != "")
      fail($sformatf("counters after a tx reset, %0d snapshot command%s since the ctrl reset:%s", snapshot_commands,
                     plural(snapshot_commands), changes.substr(1, changes.len() - 1)));

    // words sent moved on after the snapshot
    qspi_write(REG_CONTROL, 32'h0000_0100);
    qspi_read(REG_COUNTER + 16'h0009, value);
    if (value == snapshot_read[9])
      fail($sformatf("words-sent counter still %0d after the second file, the check shows nothing", value));
    else
      $display("TB counters read as the snapshot after the tx reset, words sent %0d then and %0d now (t=%0.3f us)",
               snapshot_read[9], value, $realtime / 1.0e6);
    scenario_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------- two resend toggles close together
  // The bridge sends two resend toggles 24 ns apart in idle words, the
  // first one word after R moved, and R again with the second. The device
  // must resend once, from the latest R, and count one resend.
  task automatic resend_pair_test();
    logic [31:0] first, last;
    string verdict;
    int toggles;
    scenario_busy = 1'b1;
    wait (bridge.traffic_started);
    #(longint'(resend_pair_at_us) * 1_000_000);
    qspi_write(REG_CONTROL, 32'h0000_0100);
    qspi_read(REG_COUNTER + 16'h0007, first);
    toggles = bridge.resend_toggles;
    bridge.resend_pair(verdict);
    qspi_write(REG_CONTROL, 32'h0000_0100);
    qspi_read(REG_COUNTER + 16'h0007, last);
    bridge.resend_pair_end();
    if (bridge.resend_toggles != toggles)
      fail($sformatf("the bridge toggled resend %0d times of its own around the pair", bridge.resend_toggles - toggles));
    else if (verdict != "")
      fail($sformatf("%s; resend counter 0x0017 moved by %0d", verdict, last - first));
    else if (last - first != 32'd1)
      fail($sformatf("resend counter 0x0017 moved by %0d for two resend toggles %0d ns apart, one resend expected",
                     last - first, bridge.pair_gap * 8));
    else
      $display("TB one resend counted for two toggles (t=%0.3f us)", $realtime / 1.0e6);
    scenario_busy = 1'b0;
  endtask

  // Waits for the refusal of the narrow first eye, then opens the eye.
  task automatic eye_first_training();
    logic [31:0] value;
    longint deadline;
    deadline = $time + 600_000_000;
    value = '0;
    while (value[6] !== 1'b1 && $time < deadline) qspi_read(REG_ERROR, value);
    if (value[6] !== 1'b1) fail($sformatf("no EYE_NARROW within 600 us of a %0d-tap eye, ERROR %08h", bridge.eye_taps, value));
    qspi_read(REG_RX_EYE, value);
    $display("TB EYE_NARROW seen, RX_EYE %08h (t=%0.3f us)", value, $realtime / 1.0e6);
    if (value[6:0] != 7'(bridge.eye_taps))
      fail($sformatf("RX_EYE reads %0d taps after refusing a %0d-tap eye", value[6:0], bridge.eye_taps));
    bridge.open_eye();
    qspi_write(REG_ERROR, 32'h0000_0040);
  endtask

  // A steady eye that the device refuses never trains, so the refusal is
  // reported here rather than by the run's time-out.
  task automatic eye_wait_trained();
    logic [31:0] value;
    longint deadline;
    deadline = $time + 400_000_000;
    while (!bridge.device_trained && $time < deadline) #(1_000_000);
    qspi_read(REG_ERROR, value);
    if (value[6] !== 1'b0) fail($sformatf("EYE_NARROW set for a %0d-tap eye, ERROR %08h", bridge.eye_taps, value));
    if (!bridge.device_trained) fail($sformatf("device receiver not trained 400 us into a %0d-tap eye", bridge.eye_taps));
  endtask

  task automatic eye_report();
    logic [31:0] value;
    qspi_read(REG_ERROR, value);
    if (value[6] !== 1'b0) fail($sformatf("EYE_NARROW set at the end of the run, ERROR %08h", value));
    qspi_read(REG_RX_EYE, value);
    if (!bridge.eye_first && value[6:0] != 7'(bridge.eye_taps))
      fail($sformatf("RX_EYE reads %0d taps, the eye is %0d", value[6:0], bridge.eye_taps));
    if (bridge.eye_first && value[6:0] < 7'(MIN_EYE_TAPS))
      fail($sformatf("RX_EYE reads %0d taps after the eye was opened", value[6:0]));
  endtask

  task automatic final_report();
    logic [31:0] value;
    logic [31:0] counter [11];
    string text;
    qspi_write(REG_CONTROL, 32'h0000_0100);
    qspi_read(REG_STATUS, value);
    text = $sformatf("STATUS=%08h", value);
    qspi_read(REG_ERROR, value);
    text = {text, $sformatf(" ERROR=%08h", value)};
    qspi_read(REG_LINK_STATE, value);
    text = {text, $sformatf(" LINK_STATE=%08h", value)};
    $display("TB registers %s", text);
    text = "";
    for (int i = 0; i < 11; i++) begin
      qspi_read(REG_COUNTER + 16'(i), counter[i]);
      text = {text, $sformatf(" %0d", counter[i])};
    end
    $display("TB counters%s", text);
    if (expect_counters != "")
      for (int i = 0; i < 11; i++)
        if (counter[i] !== 32'(counter_expected[i]))
          fail($sformatf("counter 0x%04h reads %0d, +expect_counters gives %0d", REG_COUNTER + 16'(i), counter[i],
                         counter_expected[i]));
    if (bridge.eye_taps > 0) eye_report();
    if (bridge.cut_chunk >= 0) begin
      qspi_read(REG_LAST_ABORT, value);
      if (value !== {16'(bridge.cut_position), REASON_FRAME, 8'd1})
        fail($sformatf("LAST_ABORT reads %08h after one FRAME abort of chunk %0d", value, bridge.cut_position));
      qspi_read(REG_COUNTER + 16'h0001, value);
      if (value != 32'd1) fail($sformatf("aborted chunks counter %0d after one cut", value));
    end
    // a ctrl reset clears the counters, and the counters are not specified
    // across a PLL B unlock
    if (reset_kind == "ctrl" || pll_a_unlock_at_us >= 0 || schema_answer_reset != "" || pll_b_unlock_at_us >= 0) return;
    qspi_read(REG_COUNTER + 16'h0000, value);
    if (value != 32'(bridge.position_expected))
      fail($sformatf("chunks committed counter %0d, bridge saw E=%0d", value, bridge.position_expected));
    qspi_read(REG_COUNTER + 16'h0003, value);
    if (value != 32'(bridge.file_end_count))
      fail($sformatf("files ended counter %0d, expected stream ends %0d files", value, bridge.file_end_count));

    // records of a core reset are counted once
    if (bridge.core_resets == 0) return;
    qspi_read(REG_COUNTER + 16'h0002, value);
    if (value != 32'(bridge.rows_seen))
      fail($sformatf("rows written counter %0d after a core reset, the return stream holds %0d rows", value,
                     bridge.rows_seen));
    qspi_read(REG_COUNTER + 16'h0004, value);
    if (value != 32'(bridge.lost_seen + bridge.listed_lost_seen))
      fail($sformatf("files lost counter %0d after a core reset, the return stream holds %0d FILE_LOST records", value,
                     bridge.lost_seen + bridge.listed_lost_seen));
    qspi_read(REG_COUNTER + 16'h000A, value);
    if (value != 32'(bridge.nulls_seen))
      fail($sformatf("null fields counter %0d after a core reset, the return stream holds %0d nulls", value,
                     bridge.nulls_seen));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "";
    if ($test$plusargs("first_access")) first_access = 1'b1;
    if ($test$plusargs("schema_scale")) schema_scale = 1'b1;
    if ($test$plusargs("timestamp_in_flight")) timestamp_in_flight = 1'b1;
    void'($value$plusargs("enable_walk=%s", enable_walk));
    void'($value$plusargs("schema_answer_reset=%s", schema_answer_reset));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("reset_at_us=%d", reset_at_us));
    void'($value$plusargs("schema_busy_at_us=%d", schema_busy_at_us));
    void'($value$plusargs("schema_busy_slot=%d", schema_busy_slot));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("disabled_slot_file=%d", disabled_slot_file));
    void'($value$plusargs("pll_a_unlock_at_us=%d", pll_a_unlock_at_us));
    void'($value$plusargs("pll_a_unlock_us=%d", pll_a_unlock_us));
    void'($value$plusargs("pll_a_commands=%d", pll_a_commands));
    if (pll_a_commands > 0 && pll_a_unlock_at_us < 0) fail("+pll_a_commands needs +pll_a_unlock_at_us");
    void'($value$plusargs("pll_b_unlock_at_us=%d", pll_b_unlock_at_us));
    void'($value$plusargs("pll_b_unlock_us=%d", pll_b_unlock_us));
    void'($value$plusargs("pll_b_commands=%d", pll_b_commands));
    if ($test$plusargs("xcheck")) xcheck = 1'b1;
    if ($test$plusargs("core_reset_again")) core_reset_again = 1'b1;
    if ($test$plusargs("tx_reset_in_frame")) tx_reset_in_frame = 1'b1;
    void'($value$plusargs("snapshot_tx_reset=%d", snapshot_commands));
    void'($value$plusargs("resend_pair_at_us=%d", resend_pair_at_us));
    void'($value$plusargs("reset_offered=%d", reset_offered));
    if ($value$plusargs("expect_counters=%s", expect_counters)
        && $sscanf(expect_counters, "%d,%d,%d,%d,%d,%d,%d,%d,%d,%d,%d", counter_expected[0], counter_expected[1],
                   counter_expected[2], counter_expected[3], counter_expected[4], counter_expected[5],
                   counter_expected[6], counter_expected[7], counter_expected[8], counter_expected[9],
                   counter_expected[10]) != 11)
      fail($sformatf("+expect_counters=%s does not give eleven counters", expect_counters));
    if ($value$plusargs("sck_half_ns=%d", sck_half_ns)) sck_half_ps = longint'(sck_half_ns) * 1000;
    if (sck_half_ps < 80_000) fail("SCK above 6.25 MHz");

`ifdef TB_CORE_75MHZ
    $display("TB core clock 75 MHz (CORE_75MHZ set)");
`endif
    reset_n = 1'b0;
    #(2_000_000);
    reset_n = 1'b1;
`ifdef TB_LOOPBACK
    if (bridge.eye_taps > 0) fail("+eye_taps needs the device");
`endif
    #(20_000_000);

    // +skip_registers sends traffic with no schema, for link bring-up only
    if (!$test$plusargs("skip_registers")) begin
      wait_for_id();
      if (bridge.eye_first) eye_first_training();
      if (enable_walk != "") enable_walk_test();
      load_registers();
      if (bridge.eye_taps > 0 && !bridge.eye_first) eye_wait_trained();
      if (schema_answer_reset != "") schema_answer_test();
      if (schema_scale) schema_scale_test();
    end
    if (disabled_slot_file >= 0) begin
      if (disabled_slot_file == 0 || disabled_slot_file >= bridge.file_count)
        fail($sformatf("+disabled_slot_file=%0d needs a file after the first", disabled_slot_file));
      bridge.hold_position = bridge.chunk_position[bridge.file_first_chunk[disabled_slot_file]];
    end
`ifdef TB_LOOPBACK
    if (pll_a_unlock_at_us >= 0) fail("+pll_a_unlock_at_us needs the device");
`endif
    if (pll_b_unlock_at_us >= 0) pll_b_commands_first();
    if (snapshot_commands > 0) begin
      if (bridge.file_count < 2) fail("+snapshot_tx_reset needs a case of two files");
      bridge.hold_position = bridge.chunk_position[bridge.file_first_chunk[1]];
    end
    bridge.enable = 1'b1;

    fork
      if (reset_kind != "") commanded_reset();
      if (schema_busy_at_us >= 0) schema_busy_test();
      if (disabled_slot_file >= 0) disabled_slot_test();
      if (pll_a_unlock_at_us >= 0) pll_a_unlock_test();
      if (pll_b_unlock_at_us >= 0) pll_b_unlock_test();
      if (tx_reset_in_frame) tx_reset_frame_test();
      if (snapshot_commands > 0) snapshot_tx_reset_test();
      if (resend_pair_at_us >= 0) resend_pair_test();
    join_none

    // A reset commanded after the last commit has not yet raised
    // scenario_busy when the stream ends, so its own end is awaited too.
    #(1_000_000);
    while (!(bridge.stream_done && bridge.all_committed() && !scenario_busy
             && (reset_kind == "" || reset_finished))) #(1_000_000);
    $display("TB stream complete (t=%0.3f us)", $realtime / 1.0e6);
    if (bridge.relock_from_ps >= 0 && bridge.relock_ps < 0) fail("no chunk accepted after the clock returned");
    if (tx_reset_in_frame) train_check();
    if (bridge.cut_chunk >= 0) bridge.check_cut();
    if (bridge.wrong_slot_chunk >= 0 && bridge.watch_count == 0)
      fail($sformatf("no SLOT ABORT for chunk %0d sent with a wrong slot", bridge.wrong_slot_chunk));
    if (schema_answer_error != "") fail(schema_answer_error);
    if (first_access && !first_access_done) fail($sformatf("no first-cycle access after the %s reset", reset_kind));
    if (bridge.relock_ps >= longint'(1_000_000_000))
      fail($sformatf("relock took %0.3f us", real'(bridge.relock_ps) / 1.0e6));
    #(5_000_000);
    if (pll_a_watch) pll_a_core_quiet();
    final_report();
    bridge.end_checks();
    reset_tree_report();
    bridge.print_summary();
    $display("TB PASS");
    $finish;
  end

  initial begin
    #1;
    #(longint'(timeout_us) * 1_000_000);
    $display("TB progress: record %0d of the expected stream, E=%0d of %0d chunks, %0d sent",
             bridge.expect_record, bridge.position_expected, bridge.position_count, bridge.chunks_sent);
    if (bridge.flood_chunks > 0)
      $display("TB progress: %0d of %0d flood chunks sent, %0d DUP records", bridge.flood_index, bridge.flood_chunks,
               bridge.flood_dup_records());
    bridge.print_summary();
    fail($sformatf("time-out after %0d us", timeout_us));
  end

  // ==========================================================================
  // Reset tree branches
  // ==========================================================================

  // run.py gives +reset_branches once the RTL instantiates reset_branch, so
  // a build in which the checker of tb/tb_reset_tree.sv is not placed in the
  // branches fails instead of checking nothing.
  logic reset_branches = 1'b0;

  initial begin
    reset_branches = $test$plusargs("reset_branches");
    #(1_000);
    if (reset_branches && tb_reset_tree_pkg::branches == 0)
      fail("no reset_branch seen by the reset tree checker");
  end

  task automatic reset_tree_report();
    if (reset_branches && tb_reset_tree_pkg::releases == 0) fail("no reset_branch released in the run");
    if (tb_reset_tree_pkg::branches > 0) $display("TB reset tree: %s", tb_reset_tree_pkg::summary());
  endtask

  // ==========================================================================
  // PLL A lock
  // ==========================================================================

  // Icarus runs the netlist that Yosys flattened, so the lock net has an
  // escaped name there. Verilator forces it from the bound module below.
`ifndef TB_LOOPBACK
`ifdef __ICARUS__
  always @(pll_a_force)
    if (pll_a_force) force dut.\u_crg.pll_a_locked = 1'b0;
    else release dut.\u_crg.pll_a_locked ;
`endif
`endif

  // ==========================================================================
  // Unknown outputs (four-state simulators)
  // ==========================================================================

  // Every output bit must be 0 or 1 from the release of reset_n to the end
  // of the run. The QSPI data pins may float only while neither side drives
  // them, and the device must drive them through the data phase of a read.
  // +xcheck_stop_us=n ends the run after n us of known outputs, without the
  // data check.
  logic xcheck_on = 1'b0;

  task automatic xcheck_fail(string name, string value);
    fail($sformatf("%s unknown after reset: %s", name, value));
  endtask

  initial begin
    int settle_us, stop_us;
    longint checked_until;
    settle_us = 0;
    stop_us = 0;
    void'($value$plusargs("xcheck_after_us=%d", settle_us));
    void'($value$plusargs("xcheck_stop_us=%d", stop_us));
    #1;
    if (xcheck) begin
      wait (reset_n === 1'b1);
      #(longint'(settle_us) * 1_000_000);
      xcheck_on = 1'b1;
      $display("TB checking every output for X and Z from t=%0.3f us", $realtime / 1.0e6);
      checked_until = $time + longint'(stop_us) * 1_000_000;
      forever begin
        if (stop_us > 0 && $time >= checked_until) begin
          reset_tree_report();
          $display("TB PASS outputs known for %0d us; data not checked in this run", stop_us);
          $finish;
        end
        if ($isunknown(tx_clk_pad))  xcheck_fail("tx_clk_pad", $sformatf("%b", tx_clk_pad));
        if ($isunknown(tx_data_pad)) xcheck_fail("tx_data_pad", $sformatf("%b", tx_data_pad));
        if ($isunknown(status_led))  xcheck_fail("status_led", $sformatf("%b", status_led));
`ifdef TB_LOOPBACK
        // the stand-in device drives irq_n open-drain
        if (irq_n === 1'bx) xcheck_fail("irq_n", "x");
`else
        if ($isunknown(irq_n)) xcheck_fail("irq_n", $sformatf("%b", irq_n));
`endif
        for (int i = 0; i < 4; i++)
          if (qspi_read_data && $isunknown(qspi_io[i]))
            xcheck_fail($sformatf("qspi_io[%0d]", i), $sformatf("%b in a read data phase", qspi_io[i]));
          else if (qspi_io[i] === 1'bx)
            xcheck_fail($sformatf("qspi_io[%0d]", i), "x outside a read data phase");
        #(50_000);
      end
    end
  end

  // Each transmit bit is also sampled in its middle, 1 ns after the clock
  // edge that starts it.
  always @(tx_clk_pad) begin
    #(1_000);
    if (xcheck_on && $isunknown(tx_data_pad)) xcheck_fail("tx_data_pad", $sformatf("%b mid-bit", tx_data_pad));
  end

endmodule

// ============================================================================
// PLL A lock override, bound into crg
// ============================================================================

// A bind to a missing module is ignored, so the flattened gate netlist
// builds without this override and the unlock scenario then fails its checks.
`ifndef TB_LOOPBACK
`ifdef VERILATOR
module tb_pll_a_override;
  always @(tb_top.pll_a_force)
    if (tb_top.pll_a_force) force u_crg.pll_a_locked = 1'b0;
    else release u_crg.pll_a_locked;
endmodule

bind crg tb_pll_a_override u_pll_a_override ();
`endif
`endif

// ============================================================================
// SLOT_ENABLE probe, bound into schema_store
// ============================================================================

`ifndef TB_LOOPBACK
`ifdef VERILATOR
module tb_enable_probe (
  input logic       ctrl_clk,
  input logic [3:0] slot_enable_ctrl
);

  logic [3:0] last = 4'hx;

  initial tb_top.enable_probe_present = 1'b1;

  always @(posedge ctrl_clk)
    if (slot_enable_ctrl !== last) begin
      tb_top.enable_view_changed(slot_enable_ctrl);
      last = slot_enable_ctrl;
    end

endmodule

bind schema_store tb_enable_probe u_enable_probe (.*);
`endif
`endif

// ============================================================================
// Timestamp caster probe
// ============================================================================

// Counts the fields that a caster holds and reports the count when the
// core reset asserts. A forwarded date result leaves out_valid one cycle
// after forward_valid and is not counted. Builds without timestamp_cast
// have no probe, and the check then fails.
`ifndef TB_LOOPBACK
`ifdef VERILATOR
module tb_timestamp_probe (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic forward_valid,
  input logic out_valid
);

  int   fields = 0;
  logic forwarded = 1'b0;

  initial tb_top.timestamp_probes++;

  always @(posedge clk) begin
    if (rst_n) begin
      fields = fields + int'(in_valid) - int'(out_valid && !forwarded);
      if (fields < 0) tb_top.fail("a timestamp caster gave a result with no field in it");
    end
    forwarded = rst_n && forward_valid;
  end

  always @(negedge rst_n) begin
    tb_top.timestamp_caster_reset(fields);
    fields = 0;
  end

endmodule

bind timestamp_cast tb_timestamp_probe u_timestamp_probe (.*);
`endif
`endif
