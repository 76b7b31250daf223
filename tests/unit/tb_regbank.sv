// ============================================================================
// tb_regbank.sv : register bank through a bit-level QSPI master
// ============================================================================

module tb_regbank;
  import csv_pkg::*;

  localparam int  MAX_REPORTS = 10;
  localparam time HALF_BIT    = 80ns;      // SCK at 6.25 MHz
  localparam time GAP         = 400ns;     // CS_N high between transfers

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #10 clk = ~clk;
  always #5.556 core_clk = ~core_clk;

  // ---------------------------------------------------------------- QSPI pins
  logic       sck = 1'b0;
  logic       cs_n = 1'b1;
  logic [3:0] master_io = '0;
  logic       master_oe = 1'b0;
  logic [3:0] io_in, io_out;
  logic       io_oe;

  // pull-ups hold the lines when nobody drives them
  assign io_in = master_oe ? master_io : io_oe ? io_out : 4'hF;

  // ---------------------------------------------------------------- devices
  logic        reg_write, reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;

  qspi_slave u_qspi (
    .clk         (clk),
    .rst_n       (rst_n),
    .sck         (sck),
    .cs_n        (cs_n),
    .io_in       (io_in),
    .io_out      (io_out),
    .io_oe       (io_oe),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  logic        rx_reset_command, tx_reset_command, core_reset_command, ctrl_reset_command;
  logic        schema_write;
  logic [15:0] schema_address;
  logic [31:0] schema_wdata;
  logic        schema_write_done, schema_write_refused;
  logic [31:0] schema_rdata;
  logic [3:0]  slot_enable_request;
  logic        slot_enable_write;
  logic        slot_enable_refused;
  logic [3:0]  slot_enable, slot_busy;
  logic [7:0]  status = '0;
  logic        core_resetting = 1'b0;
  logic        abort_event = 1'b0, lost_event = 1'b0, link_lost_event = 1'b0, bad_ack_event = 1'b0;
  logic        eye_narrow = 1'b0;
  logic [6:0]  eye_taps = '0;
  logic [31:0] last_abort = '0, last_lost = '0, link_state = '0;
  logic        snapshot_request;
  logic        snapshot_done = 1'b1;
  logic [31:0] counters [16];
  logic        irq;

  regbank u_regbank (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .rx_reset_command     (rx_reset_command),
    .tx_reset_command     (tx_reset_command),
    .core_reset_command   (core_reset_command),
    .ctrl_reset_command   (ctrl_reset_command),
    .schema_write         (schema_write),
    .schema_address       (schema_address),
    .schema_wdata         (schema_wdata),
    .schema_write_done    (schema_write_done),
    .schema_write_refused (schema_write_refused),
    .schema_rdata         (schema_rdata),
    .slot_enable_request  (slot_enable_request),
    .slot_enable_write    (slot_enable_write),
    .slot_enable_refused  (slot_enable_refused),
    .slot_enable          (slot_enable),
    .slot_busy            (slot_busy),
    .status               (status),
    .core_resetting       (core_resetting),
    .abort_event          (abort_event),
    .last_abort           (last_abort),
    .lost_event           (lost_event),
    .last_lost            (last_lost),
    .link_lost_event      (link_lost_event),
    .bad_ack_event        (bad_ack_event),
    .eye_narrow           (eye_narrow),
    .eye_taps             (eye_taps),
    .link_state           (link_state),
    .snapshot_request     (snapshot_request),
    .snapshot_done        (snapshot_done),
    .counters             (counters),
    .irq                  (irq)
  );

  // The real schema store answers, so a ctrl reset can fall between its
  // write and its answer.
  logic [3:0]   core_slot_busy = '0;
  logic [3:0]   core_slot_enable;
  logic         lane_write;
  logic [1:0]   lane_slot;
  logic [7:0]   lane_column;
  lane_column_t lane_data;
  slot_info_t   slot_info [SLOTS];

  schema_store u_store (
    .ctrl_clk             (clk),
    .ctrl_rst_n           (rst_n),
    .schema_write         (schema_write),
    .schema_address       (schema_address),
    .schema_wdata         (schema_wdata),
    .schema_write_done    (schema_write_done),
    .schema_write_refused (schema_write_refused),
    .slot_enable_request  (slot_enable_request),
    .slot_enable_write    (slot_enable_write),
    .slot_enable_refused  (slot_enable_refused),
    .slot_enable_ctrl     (slot_enable),
    .slot_busy_ctrl       (slot_busy),
    .schema_read          (reg_read),
    .schema_read_address  (reg_address),
    .schema_rdata         (schema_rdata),
    .core_clk             (core_clk),
    .core_por_n           (core_rst_n),
    .core_rst_n           (core_rst_n),
    .slot_busy            (core_slot_busy),
    .slot_enable          (core_slot_enable),
    .lane_write           (lane_write),
    .lane_slot            (lane_slot),
    .lane_column          (lane_column),
    .lane_data            (lane_data),
    .slot_info            (slot_info)
  );

  // what the store keeps, seen from outside
  function automatic logic [31:0] kept_value(input logic [15:0] address);
    logic [15:0] offset;
    offset = address - 16'h0100;
    if (offset[15:11] != '0) return '0;
    if (offset[8:0] == '0)
      return {15'd0, u_store.slot_header[offset[10:9]], 7'd0, u_store.slot_in_columns[offset[10:9]]};
    if (offset[8])
      return {24'd0, 8'(u_store.columns[{offset[10:9], offset[7:0]}])};
    return '0;
  endfunction

  // ---------------------------------------------------------------- reporting
  int checks = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("FAIL %s", text);
  endtask

  // ---------------------------------------------------------------- pulse counters
  int rx_pulses = 0, tx_pulses = 0, core_pulses = 0, ctrl_pulses = 0;
  int schema_pulses = 0, slot_pulses = 0, snap_toggles = 0, write_pulses = 0;
  int complete_writes = 0;
  bit answer_seen = 1'b0;
  logic last_snapshot = 1'b0;
  logic [15:0] schema_seen_address;
  logic [31:0] schema_seen_data;

  always @(posedge clk) begin
    if (rst_n) begin
      rx_pulses     += int'(rx_reset_command);
      tx_pulses     += int'(tx_reset_command);
      core_pulses   += int'(core_reset_command);
      ctrl_pulses   += int'(ctrl_reset_command);
      slot_pulses   += int'(slot_enable_write);
      write_pulses  += int'(reg_write);
      if (schema_write) begin
        schema_pulses++;
        schema_seen_address = schema_address;
        schema_seen_data    = schema_wdata;
      end
      if (schema_write_done || schema_write_refused) answer_seen = 1'b1;
      if (snapshot_request !== last_snapshot) snap_toggles++;
      last_snapshot = snapshot_request;

      // the master and the device never drive IO at once
      if (master_oe && io_oe) fail("IO driven by the master and the device at once");
    end
  end

  // ---------------------------------------------------------------- snapshot model
  logic [31:0] live [16];

  logic snapshot_answer = 1'b0;

  always @(posedge clk) begin
    if (rst_n && snapshot_request !== snapshot_answer) begin
      snapshot_done <= 1'b0;
      repeat (6) @(posedge clk);
      counters = live;
      snapshot_answer = snapshot_request;
      snapshot_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- ctrl reset timed from a schema write
  bit arm_reset = 1'b0;
  int reset_delay_ns;

  always @(posedge clk)
    if (arm_reset && rst_n && schema_write) begin
      answer_seen = 1'b0;
      #(reset_delay_ns * 1ns);
      rst_n = 1'b0;
      arm_reset = 1'b0;
    end

  // ---------------------------------------------------------------- QSPI master
  task automatic clock_nibble(input logic [3:0] value, input bit drive);
    master_io = value;
    master_oe = drive;
    #(HALF_BIT);
    sck = 1'b1;
    #(HALF_BIT);
    sck = 1'b0;
  endtask

  // Sequence: command, address, then data or turnaround; nibbles counts how many are sent.
  task automatic transfer_write(input logic [15:0] address, input logic [31:0] data, input int nibbles,
                                input bit reset_after);
    logic [55:0] bits;
    bits = {8'h02, address, data};
    cs_n = 1'b0;
    #(HALF_BIT);
    for (int i = 0; i < 14; i++) begin
      if (i == nibbles && reset_after) rst_n = 1'b0;
      if (i == nibbles && !reset_after) break;
      clock_nibble(bits[55 - 4*i -: 4], 1'b1);
    end
    master_oe = 1'b0;
    #(HALF_BIT);
    cs_n = 1'b1;
    if (nibbles >= 14) complete_writes++;
    #(GAP);
  endtask

  task automatic transfer_read(input logic [15:0] address, input int nibbles, output logic [31:0] data);
    logic [23:0] bits;
    bits = {8'h0B, address};
    data = '0;
    cs_n = 1'b0;
    #(HALF_BIT);
    for (int i = 0; i < 6 && i < nibbles; i++) clock_nibble(bits[23 - 4*i -: 4], 1'b1);
    master_oe = 1'b0;
    for (int i = 6; i < 10 && i < nibbles; i++) clock_nibble(4'h0, 1'b0);

    // read data is taken at the falling edge after each rising edge
    for (int i = 10; i < 18 && i < nibbles; i++) begin
      #(HALF_BIT);
      sck = 1'b1;
      #(HALF_BIT);
      data = {data[27:0], io_in};
      sck = 1'b0;
    end
    #(HALF_BIT);
    cs_n = 1'b1;
    #(GAP);
  endtask

  // ---------------------------------------------------------------- script
  string folder;
  int    script;

  task automatic load_levels(input string path);
    int fd;
    logic [31:0] values [$];
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(fd, "%h\n", value) == 1) values.push_back(value);
    $fclose(fd);
    if (values.size() != 22) begin
      $display("FAIL %s holds %0d values, want 22", path, values.size());
      $finish;
    end
    status         = values[0][7:0];
    last_abort     = values[1];
    last_lost      = values[2];
    link_state     = values[3];
    core_slot_busy = values[4][3:0];
    eye_taps       = values[5][6:0];
    for (int i = 0; i < 16; i++) begin
      live[i] = values[6 + i];
      counters[i] = '0;
    end
  endtask

  function automatic int pulse_count(input string name);
    case (name)
      "rx":     return rx_pulses;
      "tx":     return tx_pulses;
      "core":   return core_pulses;
      "ctrl":   return ctrl_pulses;
      "schema": return schema_pulses;
      "slot":   return slot_pulses;
      "snap":   return snap_toggles;
      "writes": return write_pulses - complete_writes;
      default:  return -1;
    endcase
  endfunction

  task automatic pulse_event(input string name);
    @(negedge clk);
    case (name)
      "abort":     abort_event = 1'b1;
      "lost":      lost_event = 1'b1;
      "link_lost": link_lost_event = 1'b1;
      "bad_ack":   bad_ack_event = 1'b1;
      "eye":       eye_narrow = 1'b1;
      default:     fail($sformatf("unknown event %s", name));
    endcase
    @(negedge clk);
    {abort_event, lost_event, link_lost_event, bad_ack_event, eye_narrow} = '0;
    repeat (4) @(negedge clk);
  endtask

  int raced = 0;

  task automatic run_script(input string path);
    string line, kind, name;
    int address, value, count;
    logic [31:0] data, kept;
    script = $fopen(path, "r");
    if (script == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, script) != 0) begin
      kind = line.substr(0, 0);
      checks++;
      case (kind)
        "W": begin
          void'($sscanf(line, "%s %h %h", kind, address, value));
          transfer_write(16'(address), value, 14, 1'b0);
        end
        "R": begin
          void'($sscanf(line, "%s %h %h", kind, address, value));
          transfer_read(16'(address), 18, data);
          if (data !== value)
            fail($sformatf("read of %04h gave %08h, want %08h", address, data, value));
        end
        "C": begin
          void'($sscanf(line, "%s %h %h %d", kind, address, value, count));
          transfer_write(16'(address), value, count, 1'b0);
        end
        "D": begin
          void'($sscanf(line, "%s %h %d", kind, address, count));
          transfer_read(16'(address), count, data);
        end
        // CS_N falls during a ctrl reset and the first SCK edge comes in
        // the first cycle after it.
        "F": begin
          void'($sscanf(line, "%s %h %h", kind, address, value));
          @(negedge clk);
          rst_n = 1'b0;
          cs_n = 1'b0;
          master_io = 4'h0;
          master_oe = 1'b1;
          repeat (10) @(negedge clk);
          @(posedge clk);
          #1ns rst_n = 1'b1;
          #9ns sck = 1'b1;
          #(HALF_BIT);
          sck = 1'b0;
          clock_nibble(4'h2, 1'b1);
          for (int i = 0; i < 4; i++) clock_nibble(4'(address >> (12 - 4*i)), 1'b1);
          for (int i = 0; i < 8; i++) clock_nibble(4'(value >> (28 - 4*i)), 1'b1);
          master_oe = 1'b0;
          #(HALF_BIT);
          cs_n = 1'b1;
          complete_writes++;
          #(GAP);
        end
        "Z": begin
          void'($sscanf(line, "%s %h %h %d", kind, address, value, count));
          transfer_write(16'(address), value, count, 1'b1);
          repeat (10) @(negedge clk);
          rst_n = 1'b1;
        end
        "P": begin
          void'($sscanf(line, "%s %s %d", kind, name, count));
          repeat (8) @(negedge clk);
          if (pulse_count(name) != count)
            fail($sformatf("%s pulses %0d, want %0d", name, pulse_count(name), count));
        end
        "E": begin
          void'($sscanf(line, "%s %s", kind, name));
          pulse_event(name);
        end
        "B": begin
          void'($sscanf(line, "%s %d", kind, count));
          @(negedge clk);
          core_resetting = count[0];
        end
        "I": begin
          void'($sscanf(line, "%s %d", kind, count));
          repeat (8) @(negedge clk);
          if (irq !== count[0]) fail($sformatf("irq is %b, want %0d", irq, count));
        end
        "Q": begin
          void'($sscanf(line, "%s %h %h", kind, address, value));
          if (schema_seen_address !== 16'(address) || schema_seen_data !== value)
            fail($sformatf("schema write of %08h to %04h, want %08h to %04h", schema_seen_data,
                           schema_seen_address, value, address));
        end
        "K": begin
          void'($sscanf(line, "%s %h %h", kind, address, value));
          if (kept_value(16'(address)) !== value)
            fail($sformatf("store keeps %08h at %04h, want %08h", kept_value(16'(address)), address, value));
        end
        "T": begin
          void'($sscanf(line, "%s %d", kind, count));
          #(count * 1us);
        end
        // A ctrl reset falls count ns after the schema write pulse. The
        // read-back after it must equal what the store keeps.
        "Y": begin
          void'($sscanf(line, "%s %h %h %d", kind, address, value, count));
          reset_delay_ns = count;
          arm_reset = 1'b1;
          transfer_write(16'(address), value, 14, 1'b0);
          wait (!arm_reset);
          repeat (10) @(negedge clk);
          rst_n = 1'b1;
          repeat (4) @(negedge clk);
          transfer_read(16'(address), 18, data);
          kept = kept_value(16'(address));
          if (data !== kept)
            fail($sformatf("read-back of %04h after a ctrl reset %0d ns into the write gave %08h, the store keeps %08h",
                           address, count, data, kept));
          if (kept === value && !answer_seen) raced++;
        end
        "H": begin
          void'($sscanf(line, "%s %d", kind, count));
          $display("INFO %0d swept writes were kept by the store with their answer cut by the reset", raced);
          if (raced < count)
            fail($sformatf("%0d writes kept by the store lost their answer to a ctrl reset, want at least %0d",
                           raced, count));
        end
        default: begin
          $display("FAIL unparsed script line: %s", line);
          $finish;
        end
      endcase
    end
    $fclose(script);
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $display("FAIL no +data= argument");
      $finish;
    end
    load_levels({folder, "/levels.hex"});
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    run_script({folder, "/script.txt"});
    $display("RESULT regbank checks=%0d errors=%0d", checks, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time limit reached");
    $display("RESULT regbank checks=%0d errors=%0d", checks, errors + 1);
    $finish;
  end

endmodule
