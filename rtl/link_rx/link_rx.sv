// ============================================================================
// link_rx.sv : inbound alignment, framing, acceptance and window writes
// ============================================================================

module link_rx
  import csv_pkg::*;
(
  input  logic           clk,               // rx_clk, 125 MHz
  input  logic           rst_n,             // rx reset root, released in rx_clk

  // gearing
  input  logic [63:0]    raw,               // IDDRX2F outputs, pair p in 4p+3:4p, bit 4p earliest
  output logic [15:0]    delay_move,        // DELAYF controls
  output logic [15:0]    delay_direction,
  output logic [15:0]    delay_load,

  // link state
  output logic           aligned,
  output logic           peer_aligned,      // far side sent TRAIN_LOCKED, idle or a frame
  output logic [15:0]    ack_offset,        // R from the last good trailer or idle word
  output logic           ack_locked,
  output logic           ack_resend,        // resend toggle as received
  output logic           framing_lost,      // pulse: alignment lost
  output logic           eye_narrow,        // pulse: training refused a pair's eye
  output logic [6:0]     eye_taps,          // narrowest eye of the last scan, in taps

  // values loaded while in reset and updated while running
  input  logic [15:0]    reload_expected,   // E, taken while rst_n is low
  input  logic           reload_file_open,
  input  logic [15:0]    reload_file,
  input  logic [1:0]     reload_slot,
  input  logic [15:0]    limit,             // L
  input  logic [3:0]     slot_enable,
  input  logic           slot_enable_update,// pulse: slot_enable changed, answer with DESC_MARK
  input  logic           core_ready,

  // stop before a commanded reset
  input  logic           stop_request,
  input  logic           restart,           // link lost: train again before taking R
  output logic           stopped,

  // window grants from the core
  input  logic           grant_valid,
  input  logic [2:0]     grant_window,
  output logic           grant_pop,

  // chunk data
  output win_write_t     win_write,

  // descriptors to the core
  output logic           desc_valid,
  output rx_desc_t       desc,
  input  logic           desc_full,

  // counters
  output logic [31:0]    crc_errors
);

  localparam int PAIRS        = 16;
  localparam int TAPS         = 128;
  localparam int CHUNK_FRAMES = 43;       // frames of a 16 KiB chunk, indices 0 to 42

  localparam logic [63:0] TRAIN_WORD  [4] = '{64'h5555_5555_5555_5555, 64'h3333_3333_3333_3333,
                                              64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000};
  localparam logic [63:0] LOCKED_WORD [4] = '{64'hAAAA_AAAA_AAAA_AAAA, 64'hCCCC_CCCC_CCCC_CCCC,
                                              64'h0000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF};

  // ==========================================================================
  // CRC-32 matrices
  // ==========================================================================

  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [63:0] data);
    logic feedback;
    for (int i = 0; i < 64; i++) begin
      feedback = state[0] ^ data[i];
      state    = state >> 1;
      if (feedback) state = state ^ 32'hEDB8_8320;
    end
    return state;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int b = 0; b < 32; b++) begin
      column = crc_advance(32'(1) << b, 64'd0);
      for (int o = 0; o < 32; o++) masks[o][b] = column[o];
    end
    return masks;
  endfunction

  function automatic logic [31:0][63:0] data_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    for (int b = 0; b < 64; b++) begin
      column = crc_advance(32'd0, 64'(1) << b);
      for (int o = 0; o < 32; o++) masks[o][b] = column[o];
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] STATE_MASK = state_masks();
  localparam logic [31:0][63:0] DATA_MASK  = data_masks();
  localparam logic [31:0]       CRC_START  = crc_advance(32'hFFFF_FFFF, 64'd0);

  // ==========================================================================
  // Reset branches
  // ==========================================================================

  // The receiver has more reset flops than one branch serves, so each
  // stage of the pipeline below takes its own.
  logic slip_rst_n, training_rst_n, framing_rst_n, chunk_rst_n;

  reset_branch u_reset_branch_slip     (.clk(clk), .arst_n(rst_n), .rst_n(slip_rst_n));
  reset_branch u_reset_branch_training (.clk(clk), .arst_n(rst_n), .rst_n(training_rst_n));
  reset_branch u_reset_branch_framing  (.clk(clk), .arst_n(rst_n), .rst_n(framing_rst_n));
  reset_branch u_reset_branch_chunk    (.clk(clk), .arst_n(rst_n), .rst_n(chunk_rst_n));

  // ==========================================================================
  // Bit and word slip
  // ==========================================================================

  // history[p][19:16] is the newest nibble and bit i of it is older than
  // bit i+1. A pair is delayed by 4 * slip_words + slip_bits bit times.
  logic [63:0] raw_q;
  logic [19:0] history    [PAIRS];
  logic [3:0]  nibble     [PAIRS][3];
  logic [1:0]  slip_bits  [PAIRS];
  logic [1:0]  slip_words [PAIRS];      // 0 to 2
  logic [63:0] word_a;
  logic [63:0] word_class_a;            // copy of word_a for the word classes
  logic        valid_a;
  logic [3:0]  selected   [PAIRS];

  // Every training word repeats one nibble on all pairs, so each pair's
  // nibble is matched here and the 64-bit compares become 16-input ANDs.
  logic [PAIRS-1:0] train_nibble  [4];    // pair shows its nibble of TRAIN word k
  logic [PAIRS-1:0] locked_nibble [4];    // the same for TRAIN_LOCKED
  logic [PAIRS-1:0] word_start;           // word 0 of the sequence starts in nibble[p][1:0]

  always_comb
    for (int p = 0; p < PAIRS; p++)
      selected[p] = slip_words[p][1] ? nibble[p][2] : nibble[p][{1'b0, slip_words[p][0]}];

  always_ff @(posedge clk or negedge slip_rst_n)
    if (!slip_rst_n) begin
      raw_q         <= '0;
      train_nibble  <= '{default: '0};
      locked_nibble <= '{default: '0};
      word_start    <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        history[p] <= '0;
        nibble[p]  <= '{default: '0};
      end
    end else begin
      raw_q <= raw;
      for (int p = 0; p < PAIRS; p++) begin
        logic [3:0] shifted [4];
        for (int b = 0; b < 4; b++)
          shifted[b] = history[p][16 - b +: 4];
        history[p]   <= {raw_q[4*p +: 4], history[p][19:4]};
        nibble[p][0] <= shifted[slip_bits[p]];
        for (int k = 1; k < 3; k++)
          nibble[p][k] <= nibble[p][k-1];
        for (int k = 0; k < 4; k++) begin
          train_nibble[k][p]  <= selected[p] == TRAIN_WORD[k][3:0];
          locked_nibble[k][p] <= selected[p] == LOCKED_WORD[k][3:0];
        end
        word_start[p] <= {shifted[slip_bits[p]], nibble[p][0]} inside {
                           {TRAIN_PATTERN[7:4], TRAIN_PATTERN[3:0]},
                           {~TRAIN_PATTERN[7:4], ~TRAIN_PATTERN[3:0]}};
      end
    end

  // The CRC trees load every bit of word_a, so the word classes get their
  // own copy. Both blocks are kept, because yosys otherwise merges the two
  // registers into one.
  (* keep *)
  always_ff @(posedge clk or negedge slip_rst_n)
    if (!slip_rst_n)
      word_a <= '0;
    else
      for (int p = 0; p < PAIRS; p++)
        word_a[4*p +: 4] <= selected[p];

  (* keep *)
  always_ff @(posedge clk or negedge slip_rst_n)
    if (!slip_rst_n)
      word_class_a <= '0;
    else
      for (int p = 0; p < PAIRS; p++)
        word_class_a[4*p +: 4] <= selected[p];

  // ==========================================================================
  // Training
  // ==========================================================================

  // One-hot sequencer. A transition clears the state bit and names its
  // target in go, so each transition spends one cycle with no state bit set
  // and no state action running. A state bit then depends on go and its own
  // exit only, which keeps the bits apart from the transition logic.
  localparam int TR_LOAD         = 0;
  localparam int TR_SCAN         = 1;
  localparam int TR_PICK         = 2;
  localparam int TR_CENTRE_LOAD  = 3;
  localparam int TR_CENTRE_MOVE  = 4;
  localparam int TR_PHASE        = 5;
  localparam int TR_MAX          = 6;
  localparam int TR_SLIP         = 7;
  localparam int TR_SYNC         = 8;
  localparam int TR_VERIFY       = 9;
  localparam int TR_ALIGNED      = 10;
  localparam int TR_STATES       = 11;

  localparam logic [TR_STATES-1:0] COUNTING = (1 << TR_PICK) | (1 << TR_CENTRE_LOAD) | (1 << TR_PHASE)
                                              | (1 << TR_MAX) | (1 << TR_SLIP) | (1 << TR_SYNC);

  localparam int TAP_CYCLES    = 96;      // per tap: settle, 64 words, runs, move
  localparam int MEASURE_START = 8;
  localparam int MEASURE_END   = 72;
  localparam int MIN_EYE       = 14;      // taps, 350 ps at the nominal 25 ps step

  // Eye runs of every pair, updated one pair a cycle by rotating the ring
  // past a single update unit. Entry p is back at position p after 16 steps.
  typedef struct packed {
    logic [7:0] run_length;
    logic [7:0] best_length;
    logic [6:0] best_tap;                 // end of the widest run, then its centre
  } eye_t;

  // compares of an entry, taken a cycle before its update
  typedef struct packed {
    logic run_nonzero;
    logic best_zero;
    logic run_not_below;                  // run_length >= best_length
  } eye_ahead_t;

  logic [TR_STATES-1:0] state;
  logic [TR_STATES-1:0] go = '0;          // state entered after the transit cycle
  logic [6:0]   tick;
  logic [6:0]   tap;
  logic [6:0]   moves;                    // MOVE pulses sent, plus one
  logic         tick_last, tick_move;
  logic         slip_write;
  logic [PAIRS-1:0] slip_select;          // pair whose slip is written next
  logic         in_phase;                 // state is TR_PHASE
  logic         step_at_7, step_at_15, step_at_17, step_at_20, step_at_31;
  logic         tap_last, all_centred, all_found, verify_done;
  logic signed [5:0] slip_delay;
  logic [4:0]   step;
  logic [3:0]   arrival_q;
  logic signed [4:0] lag_q;
  logic signed [5:0] target;
  logic [8:0]   verify_count;
  logic [1:0]   verify_index;
  logic signed [4:0] max_lag;
  logic         too_far;
  logic [6:0]   narrowest;                // narrowest eye so far in the pick
  logic         framing_event;
  logic [3:0]   train_match;              // word k of either training sequence
  logic         ack_hold;                 // no R until trained again after a loss

  // pair controls, decoded a cycle ahead of the cycle they act in
  logic         eye_clear, eye_ring, eye_pick;
  logic         scan_start, scan_measure, scan_end;
  logic         phase_watch;
  logic [3:0]   phase_arrival;

  logic [PAIRS-1:0] nibble_bad, tap_error, tap_good, tap_same, phase_found, centred, at_centre;
  logic [PAIRS-1:0] at_zero;              // eye centre at tap 0
  logic         all_at_zero;
  logic [7:0]   window_sig     [PAIRS];
  logic [7:0]   signature      [PAIRS];
  logic [7:0]   last_signature [PAIRS];
  logic [3:0]   arrival        [PAIRS];    // bit time of training word 0, modulo 16
  eye_t         eye            [PAIRS];
  eye_ahead_t   eye_ahead;                // compares of the entry at eye[0] in the next cycle

  // An 8-bit window tells all 16 rotations of the pattern apart once it is
  // complemented to start with 0, which also hides a TRAIN to TRAIN_LOCKED
  // change. Between two training periods a bit repeats or flips with that
  // change, and a flip may start part way through a nibble, so only a
  // change pattern with more than one edge counts as an error.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_check
    logic [7:0] window;
    logic [3:0] change;
    assign window        = history[p][11:4];
    assign window_sig[p] = window[0] ? ~window : window;
    assign change        = history[p][19:16] ^ history[p][3:0];
    assign nibble_bad[p] = !(change inside {4'b0000, 4'b1111, 4'b0001, 4'b0011,
                                             4'b0111, 4'b1000, 4'b1100, 4'b1110});
  end

  function automatic logic signed [4:0] lag_of(input logic [3:0] arrival_p, input logic [3:0] arrival_0);
    logic [3:0] difference;
    difference = arrival_p - arrival_0;
    return 5'(signed'(difference));
  endfunction

  function automatic eye_ahead_t eye_compare(input eye_t entry);
    eye_ahead_t flags;
    flags.run_nonzero   = entry.run_length != 0;
    flags.best_zero     = entry.best_length == 0;
    flags.run_not_below = entry.run_length >= entry.best_length;
    return flags;
  endfunction

  function automatic eye_t eye_update(input eye_t current, input eye_ahead_t flags, input logic good,
                                      input logic same, input logic [6:0] tap_now);
    eye_t       next;
    logic       extend, better;
    logic [7:0] length;
    // compared with the old length to keep a single carry chain
    extend = flags.run_nonzero && same;
    length = extend ? current.run_length + 8'd1 : 8'd1;
    better = extend ? flags.run_not_below : flags.best_zero;
    next   = current;
    next.run_length = good ? length : 8'd0;
    if (good && better) begin
      next.best_length = length;
      next.best_tap    = tap_now;
    end
    return next;
  endfunction

  // ---------------------------------------------------------------- sequencer
  always_ff @(posedge clk or negedge training_rst_n)
    if (!training_rst_n) begin
      state         <= TR_STATES'(1) << TR_LOAD;
      go            <= '0;
      tick          <= '0;
      tick_last     <= 1'b0;
      tick_move     <= 1'b0;
      eye_clear     <= 1'b0;
      eye_ring      <= 1'b0;
      eye_pick      <= 1'b0;
      scan_start    <= 1'b0;
      scan_measure  <= 1'b0;
      scan_end      <= 1'b0;
      phase_watch   <= 1'b0;
      phase_arrival <= '0;
      tap           <= '0;
      moves         <= '0;
      slip_write    <= 1'b0;
      slip_select   <= '0;
      in_phase      <= 1'b0;
      step_at_7     <= 1'b0;
      step_at_15    <= 1'b0;
      step_at_17    <= 1'b0;
      step_at_20    <= 1'b0;
      step_at_31    <= 1'b0;
      tap_last      <= 1'b0;
      all_centred   <= 1'b0;
      all_found     <= 1'b0;
      verify_done   <= 1'b0;
      slip_delay    <= '0;
      step          <= '0;
      arrival_q     <= '0;
      lag_q         <= '0;
      target        <= '0;
      verify_count  <= '0;
      verify_index  <= '0;
      max_lag       <= '0;
      too_far       <= 1'b0;
      narrowest     <= '1;
      eye_narrow    <= 1'b0;
      aligned       <= 1'b0;
      delay_load    <= '1;
      delay_move    <= '0;
      phase_found   <= '0;
      centred       <= '0;
      at_centre     <= '0;
      at_zero       <= '0;
      all_at_zero   <= 1'b0;
      for (int p = 0; p < PAIRS; p++) arrival[p] <= '0;
    end else begin
      tick      <= tick_last ? 7'd0 : tick + 7'd1;
      tick_last <= tick == 7'(TAP_CYCLES - 2);
      tick_move <= tick == 7'd91 || tick == 7'd92;

      // Pair controls. The scan phases are far from both ends of a tap, so
      // the state bit of this cycle is the state bit of the next.
      scan_start    <= state[TR_SCAN] && tick == 7'(MEASURE_START - 1);
      scan_measure  <= state[TR_SCAN] && tick >= 7'(MEASURE_START) && tick <= 7'(MEASURE_END - 2);
      scan_end      <= state[TR_SCAN] && tick == 7'(MEASURE_END - 1);
      eye_ring      <= state[TR_SCAN] && tick >= 7'(MEASURE_END) && tick <= 7'(MEASURE_END + PAIRS - 1);
      eye_clear     <= go[TR_LOAD] || (state[TR_LOAD] && !tick_last);
      eye_pick      <= go[TR_PICK] || (state[TR_PICK] && !step_at_15);
      phase_watch   <= state[TR_PHASE] && step[2:0] inside {3'd3, 3'd4, 3'd5, 3'd6};
      phase_arrival <= {tick[1:0] + 2'd1, 2'b00} - 4'((step + 5'd1) >> 3);

      // Slip of one pair, written a cycle after its delay is known so that
      // the subtraction and the range check do not share a cycle.
      slip_write  <= 1'b0;
      slip_select <= '0;
      // slip_delay > 11 as plain logic, because yosys maps the compare to a
      // carry chain that does not fit the cycle with the too_far update
      if (slip_write && !slip_delay[5] && (slip_delay[4] || (slip_delay[3] && slip_delay[2])))
        too_far <= 1'b1;

      // Transition conditions registered a cycle ahead, so that the state
      // bits see flops and not compares. Every state that tests a step
      // value counts up by one a cycle, and no state is entered at a step
      // one below a value it tests, so the early compare is exact.
      begin
        logic counting;
        counting   = |(state & COUNTING);
        step_at_7  <= counting && step == 5'd6;
        step_at_15 <= counting && step == 5'(PAIRS - 2);
        step_at_17 <= counting && step == 5'(PAIRS);
        step_at_20 <= counting && step == 5'd19;
        step_at_31 <= counting && step == 5'd30;
      end
      tap_last    <= tap == 7'(TAPS - 1);
      verify_done <= (state[TR_VERIFY] || go[TR_VERIFY]) && verify_count == 9'd254;
      all_found   <= &(phase_found | (state[TR_PHASE] && step[2] ? word_start : '0));
      for (int p = 0; p < PAIRS; p++)
        at_centre[p] <= eye[p].best_tap == moves;

      // The ring stands still from the end of the pick, eight cycles before
      // TR_CENTRE_LOAD reads these, so two register stages are exact.
      for (int p = 0; p < PAIRS; p++)
        at_zero[p] <= eye[p].best_tap == 7'd0;
      all_at_zero <= &at_zero;

      // lag of pair step[3:0], ready two cycles later
      arrival_q <= arrival[step[3:0]];
      lag_q     <= lag_of(arrival_q, arrival[0]);

      if (eye_pick) begin
        if (eye[0].best_length < 8'(MIN_EYE))   too_far   <= 1'b1;
        if (eye[0].best_length < 8'(narrowest)) narrowest <= 7'(eye[0].best_length);
      end

      // too_far here comes from the eye check alone, because the slip check
      // runs only after this state
      eye_narrow <= state[TR_CENTRE_LOAD] && too_far;

      for (int p = 0; p < PAIRS; p++) begin
        if (phase_watch && word_start[p] && !phase_found[p]) begin
          phase_found[p] <= 1'b1;
          arrival[p]     <= phase_arrival;
        end
      end

      go    <= '0;
      state <= state | go;

      unique0 case (1'b1)
        // taps to zero
        state[TR_LOAD]: begin
          aligned    <= 1'b0;
          delay_load <= '1;
          delay_move <= '0;
          if (tick_last) begin
            delay_load      <= '0;
            tap             <= '0;
            state[TR_LOAD]  <= 1'b0;
            go[TR_SCAN]     <= 1'b1;
          end
        end

        // eye scan, all pairs measured together
        state[TR_SCAN]: begin
          // MOVE falls as tick 95 starts, nine cycles before the next measurement
          delay_move <= tick_move && !tap_last ? '1 : '0;
          if (tick_last) begin
            if (tap_last) begin
              step           <= '0;
              too_far        <= 1'b0;
              narrowest      <= '1;
              state[TR_SCAN] <= 1'b0;
              go[TR_PICK]    <= 1'b1;
            end else begin
              tap <= tap + 7'd1;
            end
          end
        end

        // eye centres, then taps back to zero
        state[TR_PICK]: begin
          step <= step + 5'd1;
          if (step_at_15) begin
            step                <= '0;
            state[TR_PICK]      <= 1'b0;
            go[TR_CENTRE_LOAD]  <= 1'b1;
          end
        end

        state[TR_CENTRE_LOAD]: begin
          delay_load <= too_far ? '0 : '1;
          step       <= step + 5'd1;
          if (too_far) begin
            state[TR_CENTRE_LOAD] <= 1'b0;
            go[TR_LOAD]           <= 1'b1;
          end else if (step_at_7) begin
            delay_load            <= '0;
            step                  <= '0;
            moves                 <= 7'd1;
            centred               <= at_zero;
            all_centred           <= all_at_zero;
            state[TR_CENTRE_LOAD] <= 1'b0;
            go[TR_CENTRE_MOVE]    <= 1'b1;
          end
        end

        // one MOVE pulse every four cycles until each pair reaches its centre
        state[TR_CENTRE_MOVE]: begin
          logic [PAIRS-1:0] reached;
          step <= {3'd0, step[1:0] + 2'd1};
          for (int p = 0; p < PAIRS; p++) begin
            delay_move[p] <= step[1:0] < 2'd2 && !centred[p];
            reached[p]    = step[1:0] == 2'd3 && at_centre[p];
            if (reached[p]) centred[p] <= 1'b1;
          end
          all_centred <= &(centred | reached);
          if (step[1:0] == 2'd3) moves <= moves + 7'd1;
          if (all_centred) begin
            delay_move            <= '0;
            step                  <= '0;
            phase_found           <= '0;
            in_phase              <= 1'b1;
            state[TR_CENTRE_MOVE] <= 1'b0;
            go[TR_PHASE]          <= 1'b1;
          end
        end

        // Word 0 of the training sequence, tried at each bit slip for eight
        // cycles. The tick phase where it shows gives the pair's arrival.
        state[TR_PHASE]: begin
          step <= step + 5'd1;
          if (step_at_31) begin
            max_lag         <= -5'sd8;
            in_phase        <= 1'b0;
            state[TR_PHASE] <= 1'b0;
            go[TR_MAX]      <= 1'b1;
          end
        end

        // latest pair relative to pair 0, two cycles behind the pair count
        state[TR_MAX]: begin
          step <= step + 5'd1;
          if (step >= 5'd2 && lag_q > max_lag) max_lag <= lag_q;
          if (!all_found) begin
            state[TR_MAX] <= 1'b0;
            go[TR_LOAD]   <= 1'b1;
          end else if (step_at_17) begin
            step          <= '0;
            state[TR_MAX] <= 1'b0;
            go[TR_SLIP]   <= 1'b1;
          end
        end

        // every pair delayed to the word boundary of the latest one
        state[TR_SLIP]: begin
          logic signed [5:0] delay;
          step   <= step + 5'd1;
          target <= 6'(max_lag) + 6'({4'd0, 2'(-arrival[0] - 4'(max_lag))});
          delay  = target - 6'(lag_q);
          slip_write <= step >= 5'd2;
          for (int p = 0; p < PAIRS; p++) slip_select[p] <= step == 5'(p + 2);
          slip_delay <= delay;
          if (step_at_17) begin
            step           <= '0;
            state[TR_SLIP] <= 1'b0;
            go[TR_SYNC]    <= 1'b1;
          end
        end

        // 256 training words on every pair
        state[TR_SYNC]: begin
          step <= step + 5'd1;
          if (too_far) begin
            state[TR_SYNC] <= 1'b0;
            go[TR_LOAD]    <= 1'b1;
          end else if (step >= 5'd6 && train_match[0]) begin
            verify_index   <= 2'd1;
            verify_count   <= '0;
            state[TR_SYNC] <= 1'b0;
            go[TR_VERIFY]  <= 1'b1;
          end else if (step_at_20) begin
            state[TR_SYNC] <= 1'b0;
            go[TR_LOAD]    <= 1'b1;
          end
        end

        state[TR_ALIGNED]: begin
          if (framing_event) begin
            aligned           <= 1'b0;
            state[TR_ALIGNED] <= 1'b0;
            go[TR_LOAD]       <= 1'b1;
          end
        end

        default: ;
      endcase

      // The word check also runs in the transit cycle into TR_VERIFY, so
      // that the words follow word 0 without a gap.
      if (state[TR_VERIFY] || go[TR_VERIFY]) begin
        if (train_match[verify_index]) begin
          verify_index <= verify_index + 2'd1;
          verify_count <= verify_count + 9'd1;
          if (verify_done) begin
            aligned           <= 1'b1;
            state[TR_VERIFY]  <= 1'b0;
            go[TR_ALIGNED]    <= 1'b1;
          end
        end else begin
          state[TR_VERIFY] <= 1'b0;
          go[TR_LOAD]      <= 1'b1;
        end
      end

      // A link loss restarts training from any state, because the words
      // around a break of the clock can look like training or idle words.
      if (restart) begin
        state    <= TR_STATES'(1) << TR_LOAD;
        go       <= '0;
        in_phase <= 1'b0;
        aligned  <= 1'b0;
      end
    end

  // ---------------------------------------------------------------- R hold after a loss
  always_ff @(posedge clk or negedge training_rst_n)
    if (!training_rst_n)               ack_hold <= 1'b0;
    else if (restart || framing_event) ack_hold <= 1'b1;
    else if (go[TR_ALIGNED])           ack_hold <= 1'b0;

  // ---------------------------------------------------------------- eye ring and tap measurement
  always_ff @(posedge clk or negedge training_rst_n)
    if (!training_rst_n) begin
      eye_ahead <= '0;
      tap_error <= '0;
      tap_good  <= '0;
      tap_same  <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        signature[p]      <= '0;
        last_signature[p] <= '0;
        eye[p]            <= '0;
      end
    end else begin
      // when the ring moves in this cycle, eye[1] is the next entry
      eye_ahead <= eye_compare(eye_ring ? eye[1] : eye[0]);

      if (scan_start) begin
        tap_error <= '0;
        for (int p = 0; p < PAIRS; p++) signature[p] <= window_sig[p];
      end else if (scan_measure) begin
        tap_error <= tap_error | nibble_bad;
      end else if (scan_end) begin
        for (int p = 0; p < PAIRS; p++) begin
          tap_good[p]       <= !tap_error[p] && !nibble_bad[p] && window_sig[p] == signature[p];
          tap_same[p]       <= signature[p] == last_signature[p];
          last_signature[p] <= signature[p];
        end
      end else if (eye_ring) begin
        tap_good <= {tap_good[0], tap_good[PAIRS-1:1]};
        tap_same <= {tap_same[0], tap_same[PAIRS-1:1]};
      end

      if (eye_clear) begin
        for (int p = 0; p < PAIRS; p++) eye[p] <= '0;
      end else if (eye_ring) begin
        for (int p = 0; p < PAIRS - 1; p++) eye[p] <= eye[p+1];
        eye[PAIRS-1] <= eye_update(eye[0], eye_ahead, tap_good[0], tap_same[0], tap);
      end else if (eye_pick) begin
        eye_t entry;
        entry = eye[0];
        entry.best_tap = entry.best_tap - 7'((entry.best_length - 8'd1) >> 1);
        for (int p = 0; p < PAIRS - 1; p++) eye[p] <= eye[p+1];
        eye[PAIRS-1] <= entry;
      end
    end

  // ---------------------------------------------------------------- eye width
  // Kept through the rx reset, so the register shows the last scan while
  // the receiver trains again.
  initial eye_taps = '0;

  always_ff @(posedge clk)
    if (go[TR_CENTRE_LOAD]) eye_taps <= narrowest;

  // ---------------------------------------------------------------- slips
  // Kept apart from the sequencer so that their enables are one state bit
  // and one select bit, not the whole state decode. They take the branch of
  // the slip stage that they steer.
  always_ff @(posedge clk or negedge slip_rst_n)
    if (!slip_rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        slip_bits[p]  <= '0;
        slip_words[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++)
        if (in_phase) begin
          slip_bits[p] <= step[4:3];
        end else if (slip_select[p]) begin
          slip_bits[p]  <= slip_delay[1:0];
          slip_words[p] <= slip_delay[3:2];
        end
    end

  assign delay_direction = '0;
  assign valid_a         = aligned;

  // ==========================================================================
  // Word kinds and frame boundaries
  // ==========================================================================

  typedef enum logic [2:0] {
    K_NONE, K_OUTSIDE, K_HEADER, K_PAYLOAD, K_TRAILER
  } word_kind_t;

  typedef enum logic [1:0] {F_OUTSIDE, F_PAYLOAD, F_TRAILER} frame_state_t;

  // ---------------------------------------------------------------- word classes
  // Registered before the frame logic because the 64-bit compares and
  // their routing take most of a cycle on their own.
  logic        is_header, is_idle, is_train, is_locked, is_training;
  logic        is_resend;                // index 0 with the fields of the frame in progress
  logic [49:0] frame_fields;
  logic [63:0] word_s;
  logic [7:0]  index3_s;                 // three times the header index
  logic [7:0]  top_less3_s;              // top seven length bits minus three
  logic [3:0]  crc_part_s [32];          // data CRC of each 16-bit quarter of word_s

  always_ff @(posedge clk or negedge framing_rst_n)
    if (!framing_rst_n) begin
      word_s      <= '0;
      crc_part_s  <= '{default: '0};
      is_header   <= 1'b0;
      is_resend   <= 1'b0;
      index3_s    <= '0;
      top_less3_s <= '0;
      is_idle     <= 1'b0;
      is_train    <= 1'b0;
      is_locked   <= 1'b0;
      is_training <= 1'b0;
      train_match <= '0;
    end else begin
      word_s      <= word_a;
      for (int o = 0; o < 32; o++)
        for (int g = 0; g < 4; g++)
          crc_part_s[o][g] <= ^(word_a[16*g +: 16] & DATA_MASK[o][16*g +: 16]);
      is_header   <= word_class_a[63:56] == MARK_SOF && word_class_a[55:50] < 6'(CHUNK_FRAMES);
      is_resend   <= word_class_a[63:56] == MARK_SOF && word_class_a[55:50] == '0
                     && word_class_a[49:0] == frame_fields;
      index3_s    <= 8'(word_class_a[55:50]) + 8'({word_class_a[55:50], 1'b0});
      top_less3_s <= 8'(word_class_a[29:23]) - 8'd3;
      is_idle     <= word_class_a[63:24] == {MARK_IDLE, 32'd0} && word_class_a[5:0] == '0;
      is_train    <= &train_nibble[0] || &train_nibble[1];
      is_locked   <= &locked_nibble[0] || &locked_nibble[1];
      is_training <= &train_nibble[0] || &train_nibble[1] || &locked_nibble[0] || &locked_nibble[1]
                     || &train_nibble[2] || &train_nibble[3];
      for (int k = 0; k < 4; k++)
        train_match[k] <= &train_nibble[k] || &locked_nibble[k];
    end

  frame_state_t frame_state;
  logic [5:0]   frame_left;
  logic [1:0]   bad_words;
  word_kind_t   kind_b;
  logic [63:0]  word_b;
  logic         idle_b, lost_b, eof_b;
  logic         frame_last_b, frame_past_b;  // header of its chunk's last frame, or of none
  logic [31:0]  crc_data_b;

  always_ff @(posedge clk or negedge framing_rst_n)
    if (!framing_rst_n) begin
      frame_state   <= F_OUTSIDE;
      frame_left    <= '0;
      frame_fields  <= '0;
      bad_words     <= '0;
      framing_event <= 1'b0;
      peer_aligned  <= 1'b0;
      kind_b        <= K_NONE;
      word_b        <= '0;
      idle_b        <= 1'b0;
      lost_b        <= 1'b0;
      eof_b         <= 1'b0;
      frame_last_b  <= 1'b0;
      frame_past_b  <= 1'b0;
      crc_data_b    <= '0;
    end else begin
      word_kind_t        kind;
      logic              lost;
      logic              past, short;    // (w - 1 - 48 index) / 16 below 0, below 3
      logic [5:0]        payload_m1;

      // Frame k of a chunk of w words carries min(48, w - 48k) of them.
      // With 48k = 3k * 16 only the top seven bits t of w - 1 matter. The
      // difference t - 3k is tested against 0 and 3 by two compares side by
      // side, with 3k and t - 3 formed a stage earlier, and only its low two
      // bits are formed.
      past       = 8'(word_s[29:23]) < index3_s;
      short      = top_less3_s[7] || 8'(top_less3_s[6:0]) < index3_s;
      payload_m1 = past ? 6'd0 : short ? {word_s[24:23] - index3_s[1:0], word_s[22:19]} : 6'(FRAME_WORDS - 1);

      kind = K_NONE;
      lost = 1'b0;
      if (!valid_a) begin
        frame_state  <= F_OUTSIDE;
        bad_words    <= '0;
        peer_aligned <= 1'b0;
      end else begin
        case (frame_state)
          F_OUTSIDE: begin
            kind = K_OUTSIDE;
            if (is_header) begin
              kind         = K_HEADER;
              frame_left   <= payload_m1;
              frame_fields <= word_s[49:0];
              frame_state  <= F_PAYLOAD;
            end
            if (is_header || is_idle || is_training) begin
              bad_words <= '0;
            end else begin
              bad_words <= bad_words + 2'd1;
              if (bad_words == 2'd3) lost = 1'b1;
            end
            if (is_locked || is_idle || is_header) peer_aligned <= 1'b1;
            else if (is_train)                     peer_aligned <= 1'b0;
          end
          F_PAYLOAD: begin
            kind = K_PAYLOAD;
            frame_left <= frame_left - 6'd1;
            if (frame_left == 0) frame_state <= F_TRAILER;
          end
          default: begin
            kind = K_TRAILER;
            frame_state <= F_OUTSIDE;
          end
        endcase

        // A bridge that cuts a frame resends the chunk from its first
        // frame, so index 0 with the fields of the frame in progress starts
        // a new frame. Any other header there is taken as data, because
        // payload bytes are free and may look like one.
        if (frame_state != F_OUTSIDE && is_resend) begin
          kind        = K_HEADER;
          frame_left  <= payload_m1;
          frame_state <= F_PAYLOAD;
        end
      end

      framing_event <= lost;
      kind_b        <= kind;
      word_b        <= word_s;
      idle_b        <= is_idle;
      lost_b        <= lost;
      eof_b         <= word_s[31:24] == MARK_EOF;
      frame_last_b  <= !past && short;
      frame_past_b  <= past;
      for (int o = 0; o < 32; o++)
        crc_data_b[o] <= ^crc_part_s[o];
    end

  assign framing_lost = framing_event;

  // ==========================================================================
  // CRC
  // ==========================================================================

  // Only the state half of the CRC is in the loop. The data half was taken
  // a cycle earlier.
  logic [31:0] crc_state;
  word_kind_t  kind_c;
  logic [63:0] word_c;
  logic        crc_good_c, eof_c;
  logic        frame_last_c, frame_past_c;

  always_ff @(posedge clk or negedge framing_rst_n)
    if (!framing_rst_n) begin
      crc_state  <= '1;
      kind_c     <= K_NONE;
      word_c     <= '0;
      crc_good_c <= 1'b0;
      eof_c      <= 1'b0;
      frame_last_c <= 1'b0;
      frame_past_c <= 1'b0;
    end else begin
      logic [31:0] advanced;
      for (int o = 0; o < 32; o++)
        advanced[o] = ^(crc_state & STATE_MASK[o]);
      if (kind_b == K_HEADER)       crc_state <= CRC_START ^ crc_data_b;
      else if (kind_b == K_PAYLOAD) crc_state <= advanced ^ crc_data_b;

      kind_c     <= kind_b;
      word_c     <= word_b;
      crc_good_c <= ~crc_state == word_b[63:32] && eof_b;
      eof_c      <= eof_b;
      frame_last_c <= frame_last_b;
      frame_past_c <= frame_past_b;
    end

  // ==========================================================================
  // Chunk acceptance
  // ==========================================================================

  typedef enum logic {M_NONE, M_ACCEPT} chunk_mode_t;

  localparam int QUEUE_DEPTH = 16;
  localparam int EVENT_STAGES = 4;        // with the capture stage, the scanner latency

  chunk_mode_t   mode;
  chunk_header_t chunk;
  logic [2:0]    chunk_window;
  logic [5:0]    expect_index;            // next frame of the open chunk
  logic [11:0]   write_index;
  logic [11:0]   write_left;               // chunk words not yet written
  logic          index_ok, index_last;     // write_left above 0, equal to 1
  logic          pair_q;                  // two events taken in the previous cycle
  logic          frame_write, frame_completes;
  logic          held_valid;
  logic [2:0]    held_window;
  logic          stopping, mark_pending;
  logic [4:0]    occupancy;               // events generated and not yet in the FIFO
  logic [15:0]   limit_q;

  logic [15:0]   expected;
  logic [15:0]   expected_next;           // expected plus one
  logic          file_open;
  logic [15:0]   open_file;
  logic [1:0]    open_slot;
  logic [3:0]    slot_mask;

  logic          deferred_valid;
  rx_desc_t      deferred;

  // ---------------------------------------------------------------- header checks
  // Taken a cycle ahead from the word behind the chunk stage. A commit in
  // the cycle between changes E and the open file, so both outcomes are
  // kept and the chunk stage picks one. The other inputs cannot change in
  // that cycle, or only towards a safe answer (L never decreases).
  chunk_header_t header_b, header_c;
  logic [11:0]   header_words_b, header_words_c;
  logic          same_fields_c, index_next_c, index_zero_c;
  logic [1:0]    duplicate_c, gap_c, not_open_c, other_slot_c;
  logic          over_limit_c, slot_off_c, core_off_c;
  logic          committed;               // a commit in the previous cycle
  logic          room_accept, room_event;
  logic          same_chunk;

  assign header_b       = word_b[49:0];
  assign header_c       = word_c[49:0];
  assign header_words_b = 12'(header_b.length_m1[13:3]) + 12'd1;

  always_ff @(posedge clk or negedge chunk_rst_n)
    if (!chunk_rst_n) begin
      header_words_c   <= '0;
      same_fields_c    <= 1'b0;
      index_next_c     <= 1'b0;
      index_zero_c     <= 1'b0;
      duplicate_c      <= '0;
      gap_c            <= '0;
      not_open_c       <= '0;
      other_slot_c     <= '0;
      over_limit_c     <= 1'b0;
      slot_off_c       <= 1'b0;
      core_off_c       <= 1'b0;
      room_accept      <= 1'b0;
      room_event       <= 1'b0;
    end else begin
      logic signed [15:0] to_expected, to_next, to_limit;
      logic [15:0]        next_file;
      logic [1:0]         next_slot;

      to_expected = signed'(header_b.seq - expected);
      to_next     = signed'(header_b.seq - expected_next);
      to_limit    = signed'(header_b.seq - limit_q);
      next_file   = chunk.first ? chunk.file : open_file;
      next_slot   = chunk.first ? chunk.slot : open_slot;

      header_words_c   <= header_words_b;
      same_fields_c    <= header_b == chunk;
      // expect_index moves only at a header, at least two words before the next
      index_next_c     <= word_b[55:50] == expect_index;
      index_zero_c     <= word_b[55:50] == '0;
      duplicate_c      <= {to_next < 0, to_expected < 0};
      // above zero as not below and not equal, so no zero test follows the
      // subtraction
      gap_c            <= {to_next >= 0 && header_b.seq != expected_next,
                           to_expected >= 0 && header_b.seq != expected};
      over_limit_c     <= to_limit >= 0;
      slot_off_c       <= header_b.first && !slot_mask[header_b.slot];
      not_open_c       <= {!header_b.first && (chunk.last || header_b.file != next_file),
                           !header_b.first && (!file_open || header_b.file != open_file)};
      other_slot_c     <= {!header_b.first && header_b.slot != next_slot,
                           !header_b.first && header_b.slot != open_slot};
      core_off_c       <= !core_ready;

      // The occupancy seen here lags the events by two cycles and grows by
      // at most two a cycle, so the margins keep the queue from overflowing.
      room_accept <= occupancy <= 5'(QUEUE_DEPTH - 8);
      room_event  <= occupancy <= 5'(QUEUE_DEPTH - 6);
    end

  assign same_chunk = mode == M_ACCEPT && same_fields_c && index_next_c;

  // decisions
  logic          take_header, take_payload, take_trailer;  // registered
  logic          take_ack;                                 // registered
  // Power-up value as well as the reset, because the kept CRC count loads
  // on it from the first edge.
  logic          take_crc_error = 1'b0;
  logic          old_ends, opens, accept;
  abort_reason_t new_reason, trailer_reason;
  logic          trailer_commit, trailer_abort;
  logic          take_link, take_stop;     // registered, decided from the frame stage
  logic          take_mark;
  logic          held_usable;
  logic [2:0]    accept_window;
  logic          write_now;
  rx_desc_t      event_first, event_second;
  logic          event_first_valid, event_second_valid;

  function automatic rx_desc_t make_desc(input desc_kind_t kind, input chunk_header_t header,
                                         input logic [2:0] window, input abort_reason_t reason,
                                         input logic [3:0] mark);
    rx_desc_t d;
    d         = '0;
    d.kind    = kind;
    d.header  = header;
    d.window  = window;
    d.reason  = reason;
    d.mark    = mark;
    return d;
  endfunction

  // ---------------------------------------------------------------- word decisions
  // Taken a cycle ahead from the frame stage with the stop folded in, so
  // that the stop register drives these flops and not the enables of every
  // counter. The CRC error counter and the acknowledgements get their own
  // decision for the same reason.
  // The CRC error count takes the registered comparison of the frame
  // stage (crc_good_c) a cycle later, so that the 32-bit compare and the
  // decision are not one path into the counter's enable.
  logic          crc_check = 1'b0;

  always_ff @(posedge clk or negedge chunk_rst_n)
    if (!chunk_rst_n) begin
      take_header    <= 1'b0;
      take_payload   <= 1'b0;
      take_trailer   <= 1'b0;
      take_ack       <= 1'b0;
      crc_check      <= 1'b0;
      take_crc_error <= 1'b0;
    end else begin
      logic live, ack_live, crc_match;
      live      = !stopping && !take_stop;
      // A stopped receiver still takes R, so that the return stream can
      // drain while the core waits for room in its abort list. It stops
      // when the stop request falls, before the rx reset. After a link loss
      // it takes R again only once it has trained again.
      ack_live  = (!stopping || stop_request) && !ack_hold && !restart;
      crc_match = ~crc_state == word_b[63:32];

      take_header    <= live && kind_b == K_HEADER;
      take_payload   <= live && kind_b == K_PAYLOAD;
      take_trailer   <= live && kind_b == K_TRAILER;
      take_ack       <= ack_live && ((kind_b == K_OUTSIDE && idle_b) || (kind_b == K_TRAILER && eof_b && crc_match));
      crc_check      <= live && kind_b == K_TRAILER && eof_b;
      take_crc_error <= crc_check && !crc_good_c;
    end

  always_comb begin
    logic header_fail, resources_ok;

    // Index 0 opens a chunk and ends the one still open. Any other header
    // that does not continue the open chunk only ends it.
    old_ends    = take_header && !same_chunk && mode == M_ACCEPT;
    opens       = take_header && index_zero_c;

    // acceptance table order, then resources
    held_usable = held_valid || old_ends;
    if (duplicate_c[committed])                      new_reason = AB_DUP;
    else if (gap_c[committed])                       new_reason = AB_GAP;
    else if (over_limit_c)                           new_reason = AB_LIMIT;
    else if (slot_off_c)                             new_reason = AB_SLOT_OFF;
    else if (not_open_c[committed])                  new_reason = AB_NOT_OPEN;
    else if (other_slot_c[committed])                new_reason = AB_SLOT;
    else if (core_off_c)                             new_reason = AB_CORE;
    else if (!held_usable && !grant_valid)           new_reason = AB_LIMIT;
    else if (desc_full || !room_accept)              new_reason = AB_LIMIT;
    else                                             new_reason = AB_NONE;

    // The same outcome without the reason code, which only the descriptor
    // needs. A refused chunk is reported whenever there is room for an event.
    header_fail  = duplicate_c[committed] || gap_c[committed] || over_limit_c || slot_off_c
                   || not_open_c[committed] || other_slot_c[committed] || core_off_c;
    resources_ok = (held_usable || grant_valid) && !desc_full && room_accept;

    accept           = opens && !header_fail && resources_ok;
    accept_window    = held_usable ? (held_valid ? held_window : chunk_window) : grant_window;
    grant_pop        = accept && !held_usable;

    // trailer of a frame of the accepted chunk
    trailer_reason = !eof_c ? AB_FRAME : AB_CRC;
    trailer_abort  = take_trailer && frame_write && !crc_good_c;
    trailer_commit = take_trailer && frame_write && crc_good_c && frame_completes;

    // events that wait for a quiet cycle
    take_mark = mark_pending && !stopping && !take_link && !take_stop && !pair_q
                && mode != M_ACCEPT && !take_header && !take_trailer
                && kind_b != K_HEADER && room_event;

    // A payload word in the cycle of a stop is still written. It lands in
    // the window granted to the chunk that the stop aborts and in that
    // chunk's tail entry, which passed the limit check as free, so no
    // reader sees it and the stop stays off the write enable.
    write_now = take_payload && frame_write && index_ok;
  end

  // ---------------------------------------------------------------- event capture
  // Each decision is registered with the fields its descriptor needs, and
  // the descriptor is built a cycle later, off the decision path.
  logic          capture_old_ends, capture_open, capture_accept, capture_trailer_abort;
  logic          capture_trailer_commit, capture_cut, capture_link, capture_core_ready, capture_mark;
  logic          capture_past;            // the open chunk ends on a frame past its last
  chunk_header_t capture_chunk, capture_header;
  logic [2:0]    capture_chunk_window, capture_accept_window;
  abort_reason_t capture_new_reason, capture_trailer_reason;
  logic [3:0]    capture_mask;
  logic [1:0]    capture_count;           // events captured, for the occupancy

  always_ff @(posedge clk or negedge chunk_rst_n)
    if (!chunk_rst_n) begin
      pair_q                 <= 1'b0;
      capture_old_ends       <= 1'b0;
      capture_open           <= 1'b0;
      capture_accept         <= 1'b0;
      capture_trailer_abort  <= 1'b0;
      capture_trailer_commit <= 1'b0;
      capture_cut            <= 1'b0;
      capture_link           <= 1'b0;
      capture_core_ready     <= 1'b0;
      capture_mark           <= 1'b0;
      capture_past           <= 1'b0;
      capture_chunk          <= '0;
      capture_header         <= '0;
      capture_chunk_window   <= '0;
      capture_accept_window  <= '0;
      capture_new_reason     <= AB_NONE;
      capture_trailer_reason <= AB_NONE;
      capture_mask           <= '0;
      capture_count          <= '0;
    end else begin
      // An accepted chunk also had room for an event, so a new header
      // always opens an event when there is room for one.
      pair_q                 <= old_ends && opens && room_event;
      capture_old_ends       <= old_ends;
      capture_open           <= opens && room_event;
      capture_accept         <= accept;
      capture_trailer_abort  <= trailer_abort;
      capture_trailer_commit <= trailer_commit;
      capture_cut            <= (take_link || take_stop) && mode == M_ACCEPT;
      capture_link           <= take_link;
      capture_core_ready     <= core_ready;
      capture_mark           <= take_mark;
      capture_past           <= same_fields_c && frame_past_c;
      capture_chunk          <= chunk;
      capture_header         <= header_c;
      capture_chunk_window   <= chunk_window;
      capture_accept_window  <= accept_window;
      capture_new_reason     <= new_reason;
      capture_trailer_reason <= trailer_reason;
      capture_mask           <= slot_enable;
      capture_count          <= old_ends && opens && room_event ? 2'd2
                                : 2'(old_ends || (opens && room_event) || trailer_abort
                                     || trailer_commit || ((take_link || take_stop) && mode == M_ACCEPT)
                                     || take_mark);
    end

  // at most two events, the second waits a cycle
  always_comb begin
    rx_desc_t opened;

    event_first        = '0;
    event_second       = '0;
    event_first_valid  = 1'b0;
    event_second_valid = 1'b0;
    if (capture_old_ends) begin
      event_first       = make_desc(DESC_ABORT, capture_chunk, capture_chunk_window,
                                    capture_past ? AB_LENGTH : AB_FRAME, '0);
      event_first_valid = 1'b1;
    end
    opened = '0;
    if (capture_open) begin
      opened = capture_accept ? make_desc(DESC_START, capture_header, capture_accept_window, AB_NONE, '0)
                              : make_desc(DESC_ABORT, capture_header, '0, capture_new_reason, '0);
      if (capture_old_ends) begin
        event_second       = opened;
        event_second_valid = 1'b1;
      end else begin
        event_first       = opened;
        event_first_valid = 1'b1;
      end
    end
    if (capture_trailer_abort) begin
      event_first       = make_desc(DESC_ABORT, capture_chunk, capture_chunk_window,
                                    capture_trailer_reason, '0);
      event_first_valid = 1'b1;
    end
    if (capture_trailer_commit) begin
      event_first       = make_desc(DESC_COMMIT, capture_chunk, capture_chunk_window, AB_NONE, '0);
      event_first_valid = 1'b1;
    end
    if (capture_cut) begin
      event_first       = make_desc(DESC_ABORT, capture_chunk, capture_chunk_window,
                                    capture_link ? AB_LINK : (capture_core_ready ? AB_RX_RESET : AB_CORE), '0);
      event_first_valid = 1'b1;
    end
    if (capture_mark) begin
      event_first       = make_desc(DESC_MARK, '0, '0, AB_NONE, capture_mask);
      event_first_valid = 1'b1;
    end
  end

  // ---------------------------------------------------------------- chunk state
  always_ff @(posedge clk or negedge chunk_rst_n)
    if (!chunk_rst_n) begin
      mode             <= M_NONE;
      chunk            <= '0;
      chunk_window     <= '0;
      expect_index     <= '0;
      write_index      <= '0;
      frame_write      <= 1'b0;
      frame_completes  <= 1'b0;
      held_valid       <= 1'b0;
      held_window      <= '0;
      stopping         <= 1'b0;
      mark_pending     <= 1'b0;
      limit_q          <= '0;
      committed        <= 1'b0;
      take_link        <= 1'b0;
      take_stop        <= 1'b0;
      write_left       <= '0;
      index_ok         <= 1'b0;
      index_last       <= 1'b0;
    end else begin
      limit_q <= limit;
      // Link loss and stop are decided a cycle ahead from the frame stage.
      // A lost word is the fourth bad word outside a frame, so no header
      // precedes it. A stop waits for a cycle with no header or trailer in
      // the chunk stage and none in the cycle before, which covers the
      // second event of a header pair.
      take_link <= kind_b == K_OUTSIDE && lost_b && !stopping && !take_stop;
      take_stop <= stop_request && !stopping && !take_stop && !(kind_b == K_OUTSIDE && lost_b)
                   && !(kind_b inside {K_HEADER, K_TRAILER}) && kind_c != K_HEADER;

      if (slot_enable_update) mark_pending <= 1'b1;
      if (take_mark)          mark_pending <= 1'b0;

      committed <= trailer_commit;

      // A refused chunk leaves no chunk open, so its later frames and the
      // frames after an abort are dropped until the next index 0.
      if (take_header) begin
        if (same_chunk) begin
          expect_index    <= expect_index + 6'd1;
          frame_write     <= 1'b1;
          frame_completes <= frame_last_c;
        end else begin
          frame_write <= accept;
          mode        <= accept ? M_ACCEPT : M_NONE;
          if (old_ends) begin
            held_valid  <= 1'b1;
            held_window <= chunk_window;
          end
        end
        if (opens) begin
          chunk           <= header_c;
          expect_index    <= 6'd1;
          write_index     <= '0;
          write_left      <= header_words_c;
          index_ok        <= 1'b1;
          index_last      <= header_words_c == 12'd1;
          frame_completes <= frame_last_c;
          if (accept) begin
            chunk_window <= accept_window;
            held_valid   <= 1'b0;
          end
        end
      end

      if (write_now) begin
        write_index <= write_index + 12'd1;
        write_left  <= write_left - 12'd1;
        index_ok    <= write_left != 12'd1;
        index_last  <= write_left == 12'd2;
      end

      if (take_trailer) begin
        frame_write <= 1'b0;
        if (trailer_abort) begin
          held_valid  <= 1'b1;
          held_window <= chunk_window;
          mode        <= M_NONE;
        end else if (trailer_commit) begin
          mode <= M_NONE;
        end
      end

      if ((take_link || take_stop) && mode == M_ACCEPT) begin
        held_valid  <= 1'b1;
        held_window <= chunk_window;
        mode        <= M_NONE;
        frame_write <= 1'b0;
      end
      if (take_link) begin
        mode        <= M_NONE;
        frame_write <= 1'b0;
      end
      if (take_stop) begin
        stopping    <= 1'b1;
        mode        <= M_NONE;
        frame_write <= 1'b0;
      end
    end

  // ---------------------------------------------------------------- values kept over the reset
  // Loaded on every clock while the reset is held, so the receiver starts
  // with the core's view of E, the open file and the slot enables.
  always_ff @(posedge clk)
    if (!chunk_rst_n) begin
      expected      <= reload_expected;
      expected_next <= reload_expected + 16'd1;
      file_open <= reload_file_open;
      open_file <= reload_file;
      open_slot <= reload_slot;
      slot_mask <= slot_enable;
    end else begin
      if (trailer_commit) begin
        expected      <= expected + 16'd1;
        expected_next <= expected_next + 16'd1;
        if (chunk.first) begin
          open_file <= chunk.file;
          open_slot <= chunk.slot;
        end
        file_open <= !chunk.last;
      end
      if (take_mark) slot_mask <= slot_enable;
    end

  // ---------------------------------------------------------------- window writes
  always_ff @(posedge clk or negedge chunk_rst_n)
    if (!chunk_rst_n) begin
      win_write <= '0;
    end else begin
      win_write.en         <= write_now;
      win_write.window     <= chunk_window;
      win_write.word       <= write_index[10:0];
      win_write.tail_entry <= chunk.seq[3:0];
      win_write.data       <= word_c;
    end

  // ---------------------------------------------------------------- scanner
  logic           summary_valid;
  chunk_summary_t summary, summary_q;

  chunk_scanner u_scanner (
    .clk         (clk),
    .rst_n       (chunk_rst_n),
    .in_valid    (write_now),
    .in_first    (write_index == 0),
    .in_last     (index_last),
    .in_bytes    (index_last ? 4'(chunk.length_m1[2:0]) + 4'd1 : 4'd8),
    .in_data     (word_c),
    .out_valid   (summary_valid),
    .out_summary (summary)
  );

  always_ff @(posedge clk or negedge chunk_rst_n)
    if (!chunk_rst_n)       summary_q <= '0;
    else if (summary_valid) summary_q <= summary;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // Events wait here for the scanner, so a commit leaves with its summary
  // and every descriptor keeps its order.
  logic     event_valid [EVENT_STAGES];
  rx_desc_t event_pipe  [EVENT_STAGES];

  rx_desc_t   queue [QUEUE_DEPTH];
  logic [4:0] queue_write, queue_read;
  logic       queue_pop;
  logic [4:0] queue_entries;
  logic       queue_valid;

  assign desc_valid = queue_valid;
  assign desc       = queue[queue_read[3:0]];
  assign queue_pop  = desc_valid && !desc_full;

  always_ff @(posedge clk)
    if (event_valid[EVENT_STAGES-1]) begin
      rx_desc_t leaving;
      leaving = event_pipe[EVENT_STAGES-1];
      if (leaving.kind == DESC_COMMIT) leaving.summary = summary_q;
      queue[queue_write[3:0]] <= leaving;
    end

  always_ff @(posedge clk or negedge chunk_rst_n)
    if (!chunk_rst_n) begin
      deferred_valid <= 1'b0;
      deferred       <= '0;
      queue_write    <= '0;
      queue_entries  <= '0;
      queue_valid    <= 1'b0;
      queue_read     <= '0;
      occupancy      <= '0;
      stopped        <= 1'b0;
      for (int s = 0; s < EVENT_STAGES; s++) begin
        event_valid[s] <= 1'b0;
        event_pipe[s]  <= '0;
      end
    end else begin
      if (deferred_valid) begin
        event_valid[0] <= 1'b1;
        event_pipe[0]  <= deferred;
      end else begin
        event_valid[0] <= event_first_valid;
        event_pipe[0]  <= event_first;
      end
      deferred_valid <= event_second_valid || (deferred_valid && event_first_valid);
      if (event_second_valid)                     deferred <= event_second;
      else if (deferred_valid && event_first_valid) deferred <= event_first;

      for (int s = 1; s < EVENT_STAGES; s++) begin
        event_valid[s] <= event_valid[s-1];
        event_pipe[s]  <= event_pipe[s-1];
      end

      if (event_valid[EVENT_STAGES-1]) queue_write <= queue_write + 5'd1;
      if (queue_pop)                   queue_read  <= queue_read + 5'd1;

      // entry count and its empty flag, formed ahead of the pop
      begin
        logic [4:0] kept, popped;
        kept          = queue_entries + 5'(event_valid[EVENT_STAGES-1]);
        popped        = kept - 5'd1;
        queue_entries <= queue_pop ? popped : kept;
        queue_valid   <= queue_pop ? popped != 0 : kept != 0;
      end
      // Counted from the capture stage, a cycle after the decision. The
      // room margins allow for it. Both results are formed ahead of the pop.
      occupancy    <= queue_pop ? occupancy + 5'(capture_count) - 5'd1 : occupancy + 5'(capture_count);
      stopped      <= stopping && !(capture_old_ends || capture_open || capture_trailer_abort
                                    || capture_trailer_commit || capture_cut || capture_mark)
                      && !deferred_valid && !event_valid[0] && !event_valid[1]
                      && !event_valid[2] && !event_valid[3] && !desc_valid;
    end

  // ---------------------------------------------------------------- acknowledgements
  // Kept through the rx reset: cleared values would cross as a false R and a
  // false resend toggle before the first idle word after retraining.
  initial begin
    ack_offset = '0;
    ack_locked = 1'b0;
    ack_resend = 1'b0;
  end

  always_ff @(posedge clk)
    if (chunk_rst_n && take_ack) begin
      ack_offset <= word_c[23:8];
      ack_locked <= word_c[7];
      ack_resend <= word_c[6];
    end

  // ---------------------------------------------------------------- CRC error counter
  // Not cleared by the rx reset, so the count survives link losses. The
  // stop before every commanded reset keeps it still while the reset lands.
  // It is held while the reset is asserted, because the trailer decode is
  // unknown before the first rx_clk edge in a four-state simulation and
  // would leave the count unknown for good.
  logic [31:0] crc_count = '0;

  always_ff @(posedge clk)
    if (take_crc_error) crc_count <= crc_count + 32'd1;

  assign crc_errors = crc_count;

endmodule
