// ============================================================================
// link_tx.sv : outbound training, framing, CRC and resend
// ============================================================================

module link_tx
  import csv_pkg::*;
(
  input  logic           clk,               // tx_clk, 125 MHz
  input  logic           rst_n,             // tx reset root
  input  logic           count_rst_n,       // power-up and ctrl reset only

  // link state, already in tx_clk
  input  logic           rx_aligned,
  input  logic           peer_aligned,
  input  logic           core_ready,
  input  logic [15:0]    expected,
  input  logic [15:0]    limit,
  input  logic           resend_toggle,     // as received from the bridge

  // return stream
  output logic           fifo_rewind,
  input  logic           fifo_valid,
  input  logic [63:0]    fifo_data,
  input  logic [15:0]    fifo_offset,
  input  logic [11:0]    fifo_count,        // committed words from fifo_offset on
  output logic           fifo_read,

  output logic [63:0]    word,              // to the gearing, pair p in 4p+3:4p

  output logic [31:0]    resends,
  output logic [31:0]    words_sent
);

  localparam logic [5:0] RESEND_HOLD = 6'd63;

  typedef enum logic [1:0] {
    MODE_TRAIN,
    MODE_LOCKED,
    MODE_RUN
  } mode_t;

  typedef enum logic [1:0] {
    KIND_OTHER,
    KIND_HEADER,
    KIND_PAYLOAD,
    KIND_TRAILER
  } kind_t;

  // ---------------------------------------------------------------- CRC-32
  // Reflected CRC of one word, byte 0 first, as zlib computes it. The
  // matrix is worked out once, so every CRC bit is a balanced XOR of the
  // bits that its mask selects from {crc, data}.
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  // Row i of the matrix is bits 96 i + 95 to 96 i.
  typedef logic [32*96-1:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    logic [95:0] state [32];
    logic [95:0] feedback;
    crc_matrix_t matrix;
    for (int i = 0; i < 32; i++) state[i] = 96'(1) << (64 + i);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      feedback = state[0] ^ (96'(1) << bit_index);
      for (int i = 0; i < 31; i++) state[i] = state[i+1];
      state[31] = '0;
      for (int i = 0; i < 32; i++)
        if (CRC_POLY[i]) state[i] = state[i] ^ feedback;
    end
    for (int i = 0; i < 32; i++) matrix[96*i +: 96] = state[i];
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  function automatic logic [31:0] crc_of_low(input logic [31:0] data);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) value[i] = ^(data & CRC_MATRIX[96*i +: 32]);
    return value;
  endfunction

  function automatic logic [31:0] crc_of_high(input logic [31:0] data);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) value[i] = ^(data & CRC_MATRIX[96*i + 32 +: 32]);
    return value;
  endfunction

  function automatic logic [31:0] crc_of_state(input logic [31:0] crc);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) value[i] = ^(crc & CRC_MATRIX[96*i + 64 +: 32]);
    return value;
  endfunction

  function automatic logic [63:0] training_word(input mode_t mode, input logic [1:0] phase);
    logic [63:0] value;
    case (phase)
      2'd0:    value = {16{4'h5}};
      2'd1:    value = {16{4'h3}};
      2'd2:    value = {16{4'hF}};
      default: value = {16{4'h0}};
    endcase
    return (mode == MODE_LOCKED) ? ~value : value;
  endfunction

  // ---------------------------------------------------------------- reset branch
  logic branch_rst_n;

  reset_branch u_reset_branch (.clk(clk), .arst_n(rst_n), .rst_n(branch_rst_n));

  // ---------------------------------------------------------------- state
  mode_t       mode;
  logic [1:0]  phase;
  logic        in_frame;
  logic [5:0]  left;
  logic        payload;            // in a frame with payload words left
  logic        starting;
  logic        first_sequence;
  logic        resend_held;
  logic        resend_pending;
  logic        retrain_pending;
  logic [5:0]  hold;
  logic        resend_due;
  logic        rewinding;

  logic [63:0] stage_word;
  kind_t       stage_kind;
  logic        stage_spoiled;
  logic [31:0] crc;

  // ---------------------------------------------------------------- next word
  mode_t       wanted;
  logic        toggle_seen;
  logic        toggle_rewind;
  logic        resend_wanted;
  logic        starved;
  logic        rewind_request;
  logic        open;
  logic [5:0]  frame_words;
  logic [5:0]  frame_count;
  logic        frame_ready;
  logic        open_allowed;
  logic [63:0] status_word;

  always_comb
    if (!rx_aligned)        wanted = MODE_TRAIN;
    else if (!peer_aligned) wanted = MODE_LOCKED;
    else                    wanted = MODE_RUN;

  assign resend_wanted = resend_pending || toggle_seen;

  // A resend waits for the end of the frame, because a frame cut short
  // would no longer match its count and the bridge would lose the framing.
  // It then waits out the hold time, so that the R sent with the toggle has
  // come through the core before the FIFO rewinds to it. The rewind itself
  // is a registered pulse, and an idle word is staged while it is applied.
  assign starved        = payload && !fifo_valid;
  assign rewind_request = !in_frame && mode == MODE_RUN && !rewinding
                       && ((resend_due && !toggle_rewind) || retrain_pending);
  assign open           = !in_frame && open_allowed && frame_ready && fifo_valid;

  // Whether a frame may open is settled a cycle ahead. A late toggle or
  // loss of alignment only lets one more frame through, which the resend
  // or the training then follows.
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) open_allowed <= 1'b0;
    else               open_allowed <= mode == MODE_RUN && wanted == MODE_RUN && !rewinding
                                    && !rewind_request && !resend_wanted && !retrain_pending;

  // The frame length is taken from the previous cycle's count. That cycle
  // never pops a word or rewinds, because a header only follows a trailer,
  // an idle or a training word, so the value is exact or, by a commit that
  // came in since, short.
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      frame_words <= '0;
      frame_count <= '0;
      frame_ready <= 1'b0;
    end else if (fifo_count >= 12'(FRAME_WORDS)) begin
      frame_words <= 6'(FRAME_WORDS);
      frame_count <= 6'(FRAME_WORDS - 1);
      frame_ready <= 1'b1;
    end else begin
      frame_words <= fifo_count[5:0];
      frame_count <= fifo_count[5:0] - 6'd1;
      frame_ready <= fifo_count != 0;
    end

  // Header and idle words share every field but the marker and the count.
  assign status_word = {open ? MARK_SOF : MARK_IDLE,
                        open ? frame_count : 6'd0,
                        core_ready, rx_aligned, fifo_offset, expected, limit};

  assign fifo_read   = payload && fifo_valid;
  assign fifo_rewind = rewinding;

  // ---------------------------------------------------------------- resend toggle
  // The toggle is registered on arrival because it fans out to the whole
  // framer. Its edge is registered too, because it reaches every framing
  // register through rewind_request. starting keeps the first registered
  // value from being taken for a toggle.
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      resend_held <= 1'b0;
      starting    <= 1'b0;
    end else begin
      resend_held <= resend_toggle;
      starting    <= 1'b1;
    end

  // The rewind decision takes its own copy of the edge, so that the copy
  // sits beside that logic and not at the centre of the framer's fan-out.
  // Both blocks are kept, because yosys otherwise merges the two registers.
  (* keep *)
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) toggle_seen <= 1'b0;
    else               toggle_seen <= starting && (resend_toggle != resend_held);

  (* keep *)
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) toggle_rewind <= 1'b0;
    else               toggle_rewind <= starting && (resend_toggle != resend_held);

  // ---------------------------------------------------------------- framing
  // Every stage resets to zero, which is itself a training word and must
  // not be followed by anything but word 0. The first staged word after a
  // reset is word 0 of TRAIN or TRAIN_LOCKED, as the receiver's alignment
  // asks, and starts a whole sequence.
  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      mode            <= MODE_TRAIN;
      phase           <= 2'd1;
      first_sequence  <= 1'b1;
      in_frame        <= 1'b0;
      left            <= '0;
      payload         <= 1'b0;
      resend_pending  <= 1'b0;
      retrain_pending <= 1'b1;
      hold            <= '0;
      resend_due      <= 1'b0;
      rewinding       <= 1'b0;
      stage_word      <= '0;
      stage_kind      <= KIND_OTHER;
      stage_spoiled   <= 1'b0;
    end else begin
      if (toggle_seen) resend_pending <= 1'b1;

      if (toggle_seen)    hold <= RESEND_HOLD;
      else if (hold != 0) hold <= hold - 6'd1;

      resend_due <= resend_pending && !toggle_seen && !rewind_request && hold <= 6'd1;
      rewinding  <= rewind_request;

      if (in_frame) begin
        // A FIFO that runs dry inside a frame can only follow a write side
        // power-up. The frame is padded to its count and its CRC spoiled,
        // so the bridge drops it and keeps its framing.
        if (payload) begin
          stage_word    <= starved ? 64'h0 : fifo_data;
          stage_kind    <= KIND_PAYLOAD;
          stage_spoiled <= stage_spoiled || starved;
          left          <= left - 6'd1;
          payload       <= left != 6'd1;
        end else begin
          stage_word <= '0;
          stage_kind <= KIND_TRAILER;
          in_frame   <= 1'b0;
        end

      end else if (first_sequence) begin
        stage_word     <= training_word(rx_aligned ? MODE_LOCKED : MODE_TRAIN, 2'd0);
        mode           <= rx_aligned ? MODE_LOCKED : MODE_TRAIN;
        first_sequence <= 1'b0;
      end else if (mode != MODE_RUN) begin
        // training sequences are always sent whole
        stage_word      <= training_word(mode, phase);
        stage_kind      <= KIND_OTHER;
        phase           <= phase + 2'd1;
        retrain_pending <= 1'b1;
        if (phase == 2'd3) mode <= wanted;

      end else if (wanted != MODE_RUN && !rewind_request && !rewinding && !open) begin
        // A loss of alignment in the cycle in which a frame opens leaves
        // the opening to the branch below, because the status word already
        // carries the frame's header; the training follows the frame.
        stage_word <= status_word;
        stage_kind <= KIND_OTHER;
        mode       <= wanted;
        phase      <= '0;

      end else begin
        stage_word    <= status_word;
        stage_kind    <= KIND_OTHER;
        stage_spoiled <= 1'b0;
        if (open) begin
          stage_kind <= KIND_HEADER;
          in_frame   <= 1'b1;
          left       <= frame_words;
          payload    <= 1'b1;
        end
      end

      if (rewind_request) begin
        resend_pending  <= toggle_seen;
        retrain_pending <= 1'b0;
      end
    end

  // ---------------------------------------------------------------- CRC and output
  // The CRC is split in two stages. The data terms of the two halves of
  // each staged word are registered first, and the next cycle folds them
  // into the running CRC, so no XOR tree spans more than 34 inputs. The trailer is
  // filled in on its way to the output register from the finished CRC.
  // Between frames the CRC rests at its initial value, which a header then
  // starts from.
  logic [63:0] middle_word;
  kind_t       middle_kind;
  logic        middle_spoiled;
  logic        word_payload;
  logic [31:0] low_term;
  logic [31:0] high_term;

  always_ff @(posedge clk or negedge branch_rst_n)
    if (!branch_rst_n) begin
      middle_word    <= '0;
      middle_kind    <= KIND_OTHER;
      middle_spoiled <= 1'b0;
      low_term       <= '0;
      high_term      <= '0;
      crc            <= '1;
      word           <= '0;
      word_payload   <= 1'b0;
    end else begin
      middle_word    <= stage_word;
      middle_kind    <= stage_kind;
      middle_spoiled <= stage_spoiled;
      low_term       <= crc_of_low(stage_word[31:0]);
      high_term      <= crc_of_high(stage_word[63:32]);

      if (middle_kind == KIND_HEADER || middle_kind == KIND_PAYLOAD) crc <= crc_of_state(crc) ^ low_term ^ high_term;
      else                                                          crc <= '1;

      if (middle_kind == KIND_TRAILER) word <= {middle_spoiled ? crc : ~crc, MARK_EOF, 24'h0};
      else                             word <= middle_word;
      word_payload <= middle_kind == KIND_PAYLOAD;
    end

  // ---------------------------------------------------------------- counters
  // The counters live through a tx reset, which can clear their count
  // enables in the middle of a cycle. Each enable is therefore registered
  // alone first, so a reset can cost one count at most and never leaves a
  // counter with a mix of old and new bits. A word is counted as it leaves
  // the output register for the pad register, which the tx reset does not
  // clear, so words still in the framer at a reset are not counted.
  logic resend_event;
  logic read_event;

  always_ff @(posedge clk or negedge count_rst_n)
    if (!count_rst_n) begin
      resend_event <= 1'b0;
      read_event   <= 1'b0;
      resends      <= '0;
      words_sent   <= '0;
    end else begin
      resend_event <= rewind_request && resend_pending;
      read_event   <= word_payload;
      resends      <= resends + 32'(resend_event);
      words_sent   <= words_sent + 32'(read_event);
    end

endmodule
