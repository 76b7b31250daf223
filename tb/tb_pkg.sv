// ============================================================================
// tb_pkg.sv : link words, CRC and record helpers
// ============================================================================

`timescale 1ps / 1ps

package tb_pkg;

  // ---------------------------------------------------------------- link words
  localparam logic [7:0]  MARK_IDLE = 8'hBC;
  localparam logic [7:0]  MARK_SOF  = 8'h5C;
  localparam logic [7:0]  MARK_EOF  = 8'hFD;
  localparam logic [15:0] TRAIN_BITS  = 16'h0F35;
  localparam logic [15:0] LOCKED_BITS = 16'hF0CA;
  localparam int          FRAME_WORDS = 48;

  // training sequence word i, TRAIN or TRAIN_LOCKED
  function automatic logic [63:0] train_word(int i);
    case (i % 4)
      0: return 64'h5555_5555_5555_5555;
      1: return 64'h3333_3333_3333_3333;
      2: return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return 64'h0000_0000_0000_0000;
    endcase
  endfunction

  function automatic logic [63:0] locked_word(int i);
    return ~train_word(i);
  endfunction

  // ---------------------------------------------------------------- record types
  localparam logic [7:0] REC_ROW        = 8'h01;
  localparam logic [7:0] REC_CHUNK_DONE = 8'h02;
  localparam logic [7:0] REC_FILE_END   = 8'h03;
  localparam logic [7:0] REC_ABORT      = 8'h04;
  localparam logic [7:0] REC_FILE_LOST  = 8'h05;

  localparam logic [7:0] REASON_CRC      = 8'd1;
  localparam logic [7:0] REASON_GAP      = 8'd2;
  localparam logic [7:0] REASON_DUP      = 8'd3;
  localparam logic [7:0] REASON_LIMIT    = 8'd4;
  localparam logic [7:0] REASON_SLOT_OFF = 8'd5;
  localparam logic [7:0] REASON_NOT_OPEN = 8'd6;
  localparam logic [7:0] REASON_SLOT     = 8'd7;
  localparam logic [7:0] REASON_LINK     = 8'd10;
  localparam logic [7:0] REASON_RX_RESET = 8'd11;
  localparam logic [7:0] REASON_CORE     = 8'd12;
  localparam logic [7:0] REASON_NEW_FILE = 8'd13;

  // ---------------------------------------------------------------- registers
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_VERSION     = 16'h0001;
  localparam logic [15:0] REG_CONTROL     = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0003;
  localparam logic [15:0] REG_ERROR       = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0005;
  localparam logic [15:0] REG_SLOT_ENABLE = 16'h0006;
  localparam logic [15:0] REG_LAST_ABORT  = 16'h0007;
  localparam logic [15:0] REG_LAST_LOST   = 16'h0008;
  localparam logic [15:0] REG_LINK_STATE  = 16'h0009;
  localparam logic [15:0] REG_COUNTER     = 16'h0010;
  localparam logic [31:0] ID_VALUE        = 32'h4353_5631;
  localparam logic [31:0] VERSION_VALUE   = 32'h0001_0001;

  // ---------------------------------------------------------------- CRC-32
  // IEEE 802.3, reflected, as zlib crc32; state is kept uninverted between words.
  function automatic logic [31:0] crc_word(logic [31:0] state, logic [63:0] word);
    logic [31:0] c;
    c = state;
    for (int i = 0; i < 64; i++) begin
      if (c[0] ^ word[i]) c = (c >> 1) ^ 32'hEDB8_8320;
      else                c = c >> 1;
    end
    return c;
  endfunction

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc_final(logic [31:0] state);
    return ~state;
  endfunction

  // ---------------------------------------------------------------- sequence arithmetic
  function automatic int seq_diff(logic [15:0] a, logic [15:0] b);
    logic signed [15:0] d;
    d = a - b;
    return int'(d);
  endfunction

  // Absolute position nearest to reference whose low 16 bits are value.
  function automatic int seq_unwrap(logic [15:0] value, int reference);
    logic [15:0] low;
    low = reference[15:0];
    return reference + seq_diff(value, low);
  endfunction

  function automatic int row_words(logic [63:0] first_word);
    return int'(first_word[47:32]);
  endfunction

  function automatic string reason_name(logic [7:0] code);
    case (code)
      8'd1:  return "CRC";
      8'd2:  return "GAP";
      8'd3:  return "DUP";
      8'd4:  return "LIMIT";
      8'd5:  return "SLOT_OFF";
      8'd6:  return "NOT_OPEN";
      8'd7:  return "SLOT";
      8'd8:  return "FRAME";
      8'd9:  return "LENGTH";
      8'd10: return "LINK";
      8'd11: return "RX_RESET";
      8'd12: return "CORE";
      8'd13: return "NEW_FILE";
      default: return "UNKNOWN";
    endcase
  endfunction

endpackage
