// ============================================================================
// regbank.sv : registers, counter snapshots and interrupt
// ============================================================================

module regbank
  import csv_pkg::*;
(
  input  logic        clk,                  // ctrl_clk
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // commands, ctrl_clk pulses
  output logic        rx_reset_command,
  output logic        tx_reset_command,
  output logic        core_reset_command,
  output logic        ctrl_reset_command,

  // schema access, handed to schema_store
  output logic        schema_write,
  output logic [15:0] schema_address,
  output logic [31:0] schema_wdata,
  input  logic        schema_write_done,
  input  logic        schema_write_refused,
  input  logic [31:0] schema_rdata,         // SLOT_k or COLUMN_k_i, a cycle after reg_read
  output logic [3:0]  slot_enable_request,
  output logic        slot_enable_write,
  input  logic        slot_enable_refused,
  input  logic [3:0]  slot_enable,
  input  logic [3:0]  slot_busy,

  // status and events, already in ctrl_clk
  input  logic [7:0]  status,
  input  logic        core_resetting,       // core stop or reset hold under way
  input  logic        abort_event,
  input  logic [31:0] last_abort,
  input  logic        lost_event,
  input  logic [31:0] last_lost,
  input  logic        link_lost_event,
  input  logic        bad_ack_event,
  input  logic        eye_narrow,
  input  logic [6:0]  eye_taps,
  input  logic [31:0] link_state,

  // counters: snapshot request toggle out, stable snapshot in
  output logic        snapshot_request,
  input  logic        snapshot_done,
  input  logic [31:0] counters [16],

  output logic        irq
);

  // ---------------------------------------------------------------- register map
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION     = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL     = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0003;
  localparam logic [15:0] ADDRESS_ERROR       = 16'h0004;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE  = 16'h0005;
  localparam logic [15:0] ADDRESS_SLOT_ENABLE = 16'h0006;
  localparam logic [15:0] ADDRESS_LAST_ABORT  = 16'h0007;
  localparam logic [15:0] ADDRESS_LAST_LOST   = 16'h0008;
  localparam logic [15:0] ADDRESS_LINK_STATE  = 16'h0009;
  localparam logic [15:0] ADDRESS_RX_EYE      = 16'h000A;

  localparam logic [31:0] VALUE_ID      = 32'h4353_5631;
  localparam logic [31:0] VALUE_VERSION = 32'h0001_0001;

  localparam int ERROR_ABORT         = 0;
  localparam int ERROR_FILE_LOST     = 1;
  localparam int ERROR_LINK_LOST     = 2;
  localparam int ERROR_SCHEMA_LOCKED = 3;
  localparam int ERROR_SCHEMA_BAD    = 4;
  localparam int ERROR_BAD_ACK       = 5;
  localparam int ERROR_EYE_NARROW    = 6;
  localparam int ERROR_CORE_BUSY     = 7;
  localparam int ERROR_BITS          = 8;

  // ---------------------------------------------------------------- schema address decode
  // SLOT_k sits at 0x0100 + 0x200k and COLUMN_k_i at 0x0200 + 0x200k + i, so
  // after taking 0x0100 off, bits 10:9 give the slot, bit 8 marks a column
  // and bits 7:0 give its index.
  typedef struct packed {
    logic       slot_register;
    logic       column;
    logic [1:0] slot;
    logic [7:0] index;
  } schema_place_t;

  function automatic schema_place_t decode_schema(input logic [15:0] address);
    logic [15:0] offset;
    schema_place_t place;
    offset              = address - 16'h0100;
    place.slot          = offset[10:9];
    place.index         = offset[7:0];
    place.slot_register = (offset[15:11] == '0) && (offset[8:0] == '0);
    place.column        = (offset[15:11] == '0) && offset[8];
    return place;
  endfunction

  schema_place_t write_place;

  assign write_place = decode_schema(reg_address);

  // ---------------------------------------------------------------- writes and commands
  logic [ERROR_BITS-1:0] error;
  logic [ERROR_BITS-1:0] irq_enable;
  logic [ERROR_BITS-1:0] error_set;
  logic                  snapshot_pending;
  logic                  schema_pending;
  logic                  schema_collision;
  logic                  core_refused;

  assign schema_collision = reg_write && (write_place.slot_register || write_place.column) && schema_pending;

  // crg takes a core reset command only while the core runs, so one that
  // comes during a stop or hold is refused here and flagged. The stop shows
  // in core_resetting within 0.2 us of the command, and two QSPI writes are
  // at least 2.56 us apart.
  assign core_refused = reg_write && reg_address == ADDRESS_CONTROL && reg_wdata[2] && core_resetting;

  always_comb begin
    error_set                      = '0;
    error_set[ERROR_ABORT]         = abort_event;
    error_set[ERROR_FILE_LOST]     = lost_event;
    error_set[ERROR_LINK_LOST]     = link_lost_event;
    error_set[ERROR_SCHEMA_LOCKED] = schema_write_refused || schema_collision;
    error_set[ERROR_SCHEMA_BAD]    = slot_enable_refused;
    error_set[ERROR_BAD_ACK]       = bad_ack_event;
    error_set[ERROR_EYE_NARROW]    = eye_narrow;
    error_set[ERROR_CORE_BUSY]     = core_refused;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_reset_command    <= 1'b0;
      tx_reset_command    <= 1'b0;
      core_reset_command  <= 1'b0;
      ctrl_reset_command  <= 1'b0;
      slot_enable_write   <= 1'b0;
      slot_enable_request <= '0;
      schema_write        <= 1'b0;
      schema_pending      <= 1'b0;
      schema_address      <= '0;
      schema_wdata        <= '0;
      irq_enable          <= '0;
      error               <= '0;
      irq                 <= 1'b0;
    end else begin
      rx_reset_command   <= 1'b0;
      tx_reset_command   <= 1'b0;
      core_reset_command <= 1'b0;
      ctrl_reset_command <= 1'b0;
      slot_enable_write  <= 1'b0;
      schema_write       <= 1'b0;

      if (schema_write_done || schema_write_refused) schema_pending <= 1'b0;

      // An event in the cycle of a write-one-to-clear stays set.
      if (reg_write && reg_address == ADDRESS_ERROR) error <= (error & ~reg_wdata[ERROR_BITS-1:0]) | error_set;
      else                                           error <= error | error_set;

      if (reg_write)
        case (reg_address)
          ADDRESS_CONTROL: begin
            rx_reset_command   <= reg_wdata[0];
            tx_reset_command   <= reg_wdata[1];
            core_reset_command <= reg_wdata[2] && !core_resetting;
            ctrl_reset_command <= reg_wdata[3];
          end
          ADDRESS_IRQ_ENABLE:
            irq_enable <= reg_wdata[ERROR_BITS-1:0];
          ADDRESS_SLOT_ENABLE: begin
            slot_enable_request <= reg_wdata[3:0];
            slot_enable_write   <= 1'b1;
          end
          default:
            if ((write_place.slot_register || write_place.column) && !schema_pending) begin
              schema_write   <= 1'b1;
              schema_pending <= 1'b1;
              schema_address <= reg_address;
              schema_wdata   <= reg_wdata;
            end
        endcase

      irq <= |(error & irq_enable);
    end

  // ---------------------------------------------------------------- counter snapshot
  // A command that arrives while a snapshot is still answered waits for it,
  // because a second toggle before the answer would cancel the first.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else if (snapshot_pending && snapshot_done) begin
      snapshot_request <= !snapshot_request;
      snapshot_pending <= 1'b0;
    end else if (reg_write && reg_address == ADDRESS_CONTROL && reg_wdata[8])
      snapshot_pending <= 1'b1;

  // ---------------------------------------------------------------- reads
  // Stage one selects the register while the schema store reads its own
  // copy, stage two merges them, so reg_rdata is ready two cycles after
  // reg_read.
  schema_place_t read_place;
  logic [31:0]   register_value;
  logic          read_schema;

  assign read_place = decode_schema(reg_address);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      register_value <= '0;
      read_schema    <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      if (reg_read) begin
        read_schema    <= read_place.slot_register || read_place.column;
        register_value <= '0;
        case (reg_address)
          ADDRESS_ID:          register_value <= VALUE_ID;
          ADDRESS_VERSION:     register_value <= VALUE_VERSION;
          ADDRESS_STATUS:      register_value <= {23'd0, core_resetting, status};
          ADDRESS_ERROR:       register_value <= 32'(error);
          ADDRESS_IRQ_ENABLE:  register_value <= 32'(irq_enable);
          ADDRESS_SLOT_ENABLE: register_value <= {20'd0, slot_busy, 4'd0, slot_enable};
          ADDRESS_LAST_ABORT:  register_value <= last_abort;
          ADDRESS_LAST_LOST:   register_value <= last_lost;
          ADDRESS_LINK_STATE:  register_value <= link_state;
          ADDRESS_RX_EYE:      register_value <= 32'(eye_taps);
          default:
            if (reg_address[15:4] == 12'h001)
              register_value <= counters[reg_address[3:0]];
        endcase
      end
      reg_rdata <= read_schema ? schema_rdata : register_value;
    end

endmodule
