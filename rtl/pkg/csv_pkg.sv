// ============================================================================
// csv_pkg.sv : shared sizes, codes and record formats
// ============================================================================

package csv_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES          = 4;
  localparam int WINDOWS        = 2 * LANES;
  localparam int WIN_WORDS      = 2048;            // 16 KiB of 64-bit words
  localparam int TAIL_ENTRIES   = 16;
  localparam int TAIL_WORDS     = 32;              // last 256 bytes kept
  localparam int TAIL_REACH     = 128;             // bytes usable by the next lane
  localparam int SLOTS          = 4;
  localparam int IN_COLUMNS     = 256;
  localparam int OUT_COLUMNS    = 32;
  localparam int TEXT_BYTES     = 32;
  localparam int FRAME_WORDS    = 48;
  localparam int DEC_CASTERS    = 1;               // per lane, one field a cycle
  localparam int DATE_CASTERS   = 1;               // per lane, one field a cycle
  localparam int TXF_WORDS      = 2048;            // transmit FIFO, 64-bit words
  localparam int QUEUE_WORDS    = 1024;            // lane result queue, 144-bit words
  localparam int CAST_LATENCY   = 15;              // decimal, date and timestamp casters, cycles
  localparam int DEC_INTERVAL   = 1;               // cycles between inputs of one decimal caster
  localparam int DATE_INTERVAL  = 1;               // cycles between inputs of one date caster
  localparam int DESC_DEPTH_LOG2 = 5;              // rx to core descriptor FIFO

  // ---------------------------------------------------------------- link markers
  localparam logic [7:0] MARK_IDLE = 8'hBC;
  localparam logic [7:0] MARK_SOF  = 8'h5C;
  localparam logic [7:0] MARK_EOF  = 8'hFD;
  localparam logic [15:0] TRAIN_PATTERN = 16'h0F35;

  // ---------------------------------------------------------------- abort reasons
  typedef enum logic [7:0] {
    AB_NONE     = 8'd0,
    AB_CRC      = 8'd1,
    AB_GAP      = 8'd2,
    AB_DUP      = 8'd3,
    AB_LIMIT    = 8'd4,
    AB_SLOT_OFF = 8'd5,
    AB_NOT_OPEN = 8'd6,
    AB_SLOT     = 8'd7,
    AB_FRAME    = 8'd8,
    AB_LENGTH   = 8'd9,
    AB_LINK     = 8'd10,
    AB_RX_RESET = 8'd11,
    AB_CORE     = 8'd12,
    AB_NEW_FILE = 8'd13
  } abort_reason_t;

  // ---------------------------------------------------------------- null reasons
  typedef enum logic [7:0] {
    NR_VALID    = 8'd0,
    NR_EMPTY    = 8'd1,
    NR_QUOTE    = 8'd2,
    NR_SYNTAX   = 8'd3,
    NR_OVERFLOW = 8'd4,
    NR_DATE     = 8'd5,
    NR_LONG     = 8'd6,
    NR_MISSING  = 8'd7
  } null_reason_t;

  // ---------------------------------------------------------------- column types
  typedef enum logic [1:0] {
    COL_TEXT      = 2'd0,
    COL_DECIMAL   = 2'd1,
    COL_DATE      = 2'd2,
    COL_TIMESTAMP = 2'd3
  } col_type_t;

  // ---------------------------------------------------------------- record types
  localparam logic [7:0] REC_ROW        = 8'h01;
  localparam logic [7:0] REC_CHUNK_DONE = 8'h02;
  localparam logic [7:0] REC_FILE_END   = 8'h03;
  localparam logic [7:0] REC_ABORT      = 8'h04;
  localparam logic [7:0] REC_FILE_LOST  = 8'h05;

  // ---------------------------------------------------------------- inbound chunk header
  // Fields of the inbound frame header other than marker and index.
  typedef struct packed {
    logic [15:0] seq;
    logic [1:0]  slot;
    logic        first;
    logic        last;
    logic [13:0] length_m1;
    logic [15:0] file;
  } chunk_header_t;

  // ---------------------------------------------------------------- scanner summary
  // Summary of a whole chunk for one entry quote state.
  typedef struct packed {
    logic        saw_lf;       // a structural line feed occurred
    logic [8:0]  commas;       // structural commas after the last one (or in all), saturating at 511
    logic        has_delim;    // a structural comma or line feed occurred
    logic [13:0] last_delim;   // byte offset of the last structural delimiter
  } entry_summary_t;

  typedef struct packed {
    logic           parity;    // quote count of the chunk, modulo 2
    entry_summary_t q0;        // entry state outside quotes
    entry_summary_t q1;        // entry state inside quotes
  } chunk_summary_t;

  // ---------------------------------------------------------------- rx to core descriptors
  typedef enum logic [1:0] {
    DESC_START    = 2'd0,      // an accepted chunk began; window taken from the grants
    DESC_COMMIT   = 2'd1,      // the chunk is complete in its window and tail entry
    DESC_ABORT    = 2'd2,      // a chunk was discarded or aborted
    DESC_MARK     = 2'd3       // the rx side applied a new control value (mask, reload)
  } desc_kind_t;

  typedef struct packed {
    desc_kind_t     kind;
    chunk_header_t  header;
    logic [2:0]     window;
    abort_reason_t  reason;
    logic [3:0]     mark;      // DESC_MARK: slot enable mask now in force
    chunk_summary_t summary;   // DESC_COMMIT only
  } rx_desc_t;

  // ---------------------------------------------------------------- window write bus
  // Every payload word of an accepted chunk goes to its window and to tail
  // entry seq mod 16 at word address word mod 32.
  typedef struct packed {
    logic        en;
    logic [2:0]  window;
    logic [10:0] word;
    logic [3:0]  tail_entry;
    logic [63:0] data;
  } win_write_t;

  // ---------------------------------------------------------------- lane command
  typedef enum logic [1:0] {
    HEAD_NONE = 2'd0,          // parsing starts at window byte 0 at a field start
    HEAD_TAIL = 2'd1,          // parsing starts in the previous chunk's tail at head_offset
    HEAD_SKIP = 2'd2           // the open field is too long: skip to its delimiter, emit LONG
  } head_mode_t;

  typedef struct packed {
    logic [15:0] seq;
    logic [2:0]  window;       // window index 0..7, lane = window / 2
    logic [13:0] length_m1;
    logic        first;
    logic        last;
    logic [15:0] file;
    logic [1:0]  slot;
    head_mode_t  head;
    logic [13:0] head_offset;  // byte offset in the previous chunk (HEAD_TAIL)
    logic [13:0] prev_length_m1;
    logic        q_start;      // quote state at window byte 0 (HEAD_SKIP)
    logic [8:0]  column;       // column index of the field parsing starts in
    logic [14:0] end_offset;   // bytes [0, end_offset) of the window are parsed
  } lane_cmd_t;

  // ---------------------------------------------------------------- lane result queue word
  // Bit 3 set on a value kind means that its row ends after the word.
  typedef enum logic [3:0] {
    QW_SCALAR     = 4'd1,      // decimals, dates, nulls and empty text: one or two results
    QW_TEXT       = 4'd2,      // text length and bytes 0..15
    QW_TEXT_2     = 4'd3,      // text bytes 16..31
    QW_ROW_END    = 4'd4,
    QW_CHUNK_END  = 4'd5,
    QW_SCALAR_END = 4'd9,
    QW_TEXT_END   = 4'd10,
    QW_TEXT_2_END = 4'd11
  } qword_kind_t;

  // A QW_SCALAR word carries one or two results of consecutive columns of
  // one row, each as its output word (value, or reason in bits 7:0). Its
  // tag sits in the length bits.
  typedef struct packed {
    logic [1:0]  zero;
    logic        second_null;
    logic        first_null;
    logic [1:0]  count;        // results, 1 or 2
  } scalar_tag_t;

  typedef struct packed {
    qword_kind_t kind;
    logic [4:0]  column;       // projected column index (rank), of the first result
    logic [5:0]  length;       // QW_TEXT: kept bytes, QW_SCALAR: scalar_tag_t,
                               // QW_ROW_END: row ends (1 or 2, 0 read as 1) in 1:0, second extra in 4
    logic        extra;        // QW_ROW_END and the _END kinds: the (first) row had extra fields
    logic [127:0] data;        // QW_SCALAR: first result in 63:0, second in 127:64
  } qword_t;                   // 144 bits

  // ---------------------------------------------------------------- release order
  typedef enum logic [3:0] {
    ORD_CHUNK     = 4'd1,      // drain the lane's queue up to its QW_CHUNK_END
    ORD_ABORT     = 4'd2,      // write an ABORT record
    ORD_FILE_LOST = 4'd3       // drop the open row, write FILE_LOST
  } order_kind_t;

  typedef struct packed {
    order_kind_t kind;         // 63:60
    logic [1:0]  lane;         // 59:58
    logic [1:0]  slot;         // 57:56
    logic        first;        // 55
    logic        last;         // 54
    logic [5:0]  spare;        // 53:48
    logic [7:0]  reason;       // 47:40
    logic [15:0] seq;          // 39:24
    logic [15:0] file;         // 23:8
    logic [7:0]  zero;         // 7:0
  } order_t;

  // ---------------------------------------------------------------- schema entries
  typedef struct packed {
    logic       projected;
    col_type_t  col_type;
    logic [4:0] scale;
  } column_entry_t;

  // Lane copy of a column: the projected column index is filled in when the slot is enabled.
  typedef struct packed {
    logic       projected;
    col_type_t  col_type;
    logic [4:0] scale;
    logic [4:0] rank;
  } lane_column_t;

  typedef struct packed {
    logic [8:0] in_columns;    // 1 to 256
    logic [5:0] out_columns;   // 0 to 32, derived at enable
    logic       header;
  } slot_info_t;

endpackage
