// ============================================================================
// tb_link.sv : bit-level LVDS serializer and deserializer models
// ============================================================================

`timescale 1ps / 1ps

// ---------------------------------------------------------------- serializer
// Every change of bit_edge starts a new bit. A word is taken at every fourth
// bit, pair p sending bits 4p to 4p+3, earliest first. The forwarded clock
// toggles once a bit. Pads follow their nominal values after their own delay,
// and the clock delay must stay below one bit time (2 ns) for its pad to follow.
// A zero delay is skipped, because Verilator resumes #0 at the next time step
// that holds any event.
//
// A pair with a nonzero eye_ps drives a random level for the first part of
// every bit, so only its last eye_ps picoseconds carry the bit.
module tb_link_ser (
  input  logic          bit_edge,
  input  logic          clock_enable,
  input  logic [63:0]   word,
  output logic          word_taken,
  input  int            clock_delay_ps,
  input  logic [191:0]  data_delay_ps,      // 12 bits a pair
  input  logic [191:0]  eye_ps,             // 12 bits a pair, 0 for an open eye
  output logic          clk_pad,
  output logic [15:0]   data_pad
);

  logic [63:0] current = '0;
  logic [1:0]  bit_index = 2'd0;
  logic        clock_nominal = 1'b0;
  logic [15:0] data_nominal = '0;
  logic [31:0] noise = 32'h2545_F491;
  int          bit_count = 0;
  logic        clock_hold;

  initial begin
    word_taken = 1'b0;
    clk_pad = 1'b0;
  end

  always @(bit_edge) begin
    if (bit_index == 2'd0) begin
      current = word;
      word_taken = ~word_taken;
    end
    if (clock_enable) begin
      for (int p = 0; p < 16; p++) data_nominal[p] = current[4*p + int'(bit_index)];
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      clock_nominal = ~clock_nominal;
      bit_count++;
    end
    bit_index = bit_index + 2'd1;
  end

  always @(clock_nominal) begin
    clock_hold = clock_nominal;
    if (clock_delay_ps > 0) #(clock_delay_ps);
    clk_pad = clock_hold;
  end

  // Pad levels wait in a small ring with the time they are due, because a
  // narrow eye puts two changes a bit on a pad and the delay can exceed the
  // gap between them.
  for (genvar p = 0; p < 16; p++) begin : pair
    logic   pad = 1'b0;
    logic   last_level = 1'b0;
    logic   ring_level [8];
    longint ring_time  [8];
    int     put = 0;
    int     take = 0;
    event   arrived;

    // a level equal to the last one is dropped, to keep events few
    task automatic push(logic level, longint due);
      if (level == last_level) return;
      ring_level[put % 8] = level;
      ring_time[put % 8] = due;
      put++;
      last_level = level;
      -> arrived;
    endtask

    // The noise starts 12 ps off the phase of the receiver's 25 ps sampling
    // grid, so that the eye holds a whole number of taps with no sample on
    // an edge.
    always @(bit_count) begin
      int delay, eye, shift;
      delay = int'(data_delay_ps[12*p +: 12]);
      eye = int'(eye_ps[12*p +: 12]);
      if (eye == 0 || eye >= 2000) begin
        push(data_nominal[p], $time + delay);
      end else begin
        shift = ((clock_delay_ps - delay - 12) % 25 + 25) % 25;
        push(noise[p], $time + delay + shift);
        push(data_nominal[p], $time + delay + shift + 2000 - eye);
      end
    end

    always begin
      if (take == put) @(arrived);
      if (take != put) begin
        if (ring_time[take % 8] > $time) #(ring_time[take % 8] - $time);
        pad = ring_level[take % 8];
        take++;
      end
    end

    assign data_pad[p] = pad;
  end

endmodule

// ---------------------------------------------------------------- deserializer
// Samples every pair sample_delay_ps after each clock edge. While search is
// high the word boundary follows the training sequence: when the last 16 bits
// of every pair hold the pattern or its complement, the next bit starts a word.
module tb_link_deser (
  input  logic        clk_pad,
  input  logic [15:0] data_pad,
  input  int          sample_delay_ps,
  input  logic        search,
  output logic [63:0] word,
  output logic        word_toggle,
  output longint      last_edge_ps
);

  import tb_pkg::*;

  logic [15:0] history [16];
  logic [63:0] assembly = '0;
  int          bit_index = 0;
  logic [15:0] sample;

  initial begin
    word = '0;
    word_toggle = 1'b0;
    last_edge_ps = 0;
    for (int p = 0; p < 16; p++) history[p] = '0;
  end

  always @(clk_pad) begin
    last_edge_ps = $time;
    if (sample_delay_ps > 0) #(sample_delay_ps);
    for (int p = 0; p < 16; p++) sample[p] = (data_pad[p] === 1'b1);
    take_bit();
  end

  task automatic take_bit();
    logic pattern, complement;
    pattern = 1'b1;
    complement = 1'b1;
    for (int p = 0; p < 16; p++) begin
      history[p] = {sample[p], history[p][15:1]};
      assembly[4*p + bit_index] = sample[p];
      if (history[p] != TRAIN_BITS)  pattern = 1'b0;
      if (history[p] != LOCKED_BITS) complement = 1'b0;
    end

    if (bit_index == 3) begin
      word = assembly;
      word_toggle = ~word_toggle;
      bit_index = 0;
    end else begin
      bit_index = bit_index + 1;
    end

    // re-phase on the pattern while searching
    if (search && (pattern || complement) && bit_index != 0) bit_index = 0;
  endtask

endmodule
