// ============================================================================
// decimal_cast.sv : decimal text to scaled 64-bit integer
// ============================================================================

module decimal_cast
  import csv_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           in_valid,          // one field a cycle
  input  logic [255:0]   in_bytes,          // byte 0 in 7:0
  input  logic [5:0]     in_length,         // 1 to 32
  input  logic [4:0]     in_scale,          // 0 to 18

  output logic           out_valid,         // CAST_LATENCY cycles after in_valid
  output logic [63:0]    out_value,
  output null_reason_t   out_reason         // NR_VALID, NR_SYNTAX or NR_OVERFLOW
);

  // The stages below are counted by hand: one input register and ten
  // stages, then a plain delay up to CAST_LATENCY.
  localparam int COMPUTE_STAGES = 11;
  localparam int DELAY_STAGES   = CAST_LATENCY - COMPUTE_STAGES;

  if (DELAY_STAGES < 0) begin : g_latency_check
    $error("decimal_cast needs CAST_LATENCY of at least 11");
  end

  // Units 10^0 to 10^18 of the scaled value fit in 64 bits.
  localparam int DIGITS = 19;

  // ---------------------------------------------------------------- valid pipeline
  logic [CAST_LATENCY:1] valid_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_pipe <= '0;
    else        valid_pipe <= {valid_pipe[CAST_LATENCY-1:1], in_valid};

  // ---------------------------------------------------------------- stage 1: input register
  logic [255:0] raw_bytes;
  logic [5:0]   raw_length;
  logic [4:0]   raw_scale;

  always_ff @(posedge clk)
    if (in_valid) begin
      raw_bytes  <= in_bytes;
      raw_length <= in_length;
      raw_scale  <= in_scale;
    end

  // ---------------------------------------------------------------- stage 2: classify bytes
  logic [31:0]  byte_in_field, byte_digit, byte_point, byte_stray;
  logic [127:0] digit_nibbles;
  logic         sign_present;

  always_comb begin
    byte_in_field = raw_length[5] ? '1 : ~({32{1'b1}} << raw_length[4:0]);
    for (int i = 0; i < 32; i++) begin
      logic [7:0] character;
      character     = raw_bytes[8*i +: 8];
      byte_digit[i] = character >= "0" && character <= "9";
      byte_point[i] = character == ".";
      digit_nibbles[4*i +: 4] = (byte_in_field[i] && byte_digit[i]) ? character[3:0] : 4'd0;
    end
    sign_present  = raw_bytes[7:0] == "+" || raw_bytes[7:0] == "-";
    byte_stray    = byte_in_field & ~byte_digit & ~byte_point;
    byte_stray[0] = byte_stray[0] && !sign_present;
  end

  logic [127:0] s2_nibbles;
  logic [31:0]  s2_points;
  logic [5:0]   s2_length;
  logic [4:0]   s2_scale;
  logic         s2_negative, s2_syntax;

  always_ff @(posedge clk)
    if (valid_pipe[1]) begin
      s2_nibbles  <= digit_nibbles;
      s2_points   <= byte_point & byte_in_field;
      s2_length   <= raw_length;
      s2_scale    <= raw_scale;
      s2_negative <= raw_bytes[7:0] == "-";
      s2_syntax   <= raw_length == 0 || raw_length > 32 || |byte_stray || !(|(byte_digit & byte_in_field));
    end

  // ---------------------------------------------------------------- stage 3: find the point
  logic [4:0] point_index;
  logic       point_present, points_repeated;
  logic [5:0] units_mark;

  always_comb begin
    point_index = '0;
    for (int i = 0; i < 32; i++)
      if (s2_points[i]) point_index |= 5'(i);
    point_present = |s2_points;

    // More than one point is caught by clearing the lowest set bit.
    points_repeated = |(s2_points & (s2_points - 32'd1));

    // Both sums are formed before the select to keep the adder off the encoder path.
    units_mark = point_present ? 6'(point_index) + 6'(s2_scale) : s2_length + 6'(s2_scale);
  end

  logic [127:0] s3_nibbles;
  logic [5:0]   s3_mark;          // point position plus scale
  logic [4:0]   s3_scale;
  logic         s3_negative, s3_syntax;

  always_ff @(posedge clk)
    if (valid_pipe[2]) begin
      s3_nibbles  <= s2_nibbles;
      s3_mark     <= units_mark;
      s3_scale    <= s2_scale;
      s3_negative <= s2_negative;
      s3_syntax   <= s2_syntax || points_repeated;
    end

  // ---------------------------------------------------------------- stage 4: align on the units digit
  // Window nibble m holds byte s3_mark + m - 19, so nibble 19 - k is the
  // byte k places before the mark (k = -1 to 19).
  logic [51*4-1:0] padded;
  logic [21*4-1:0] window;
  logic [31:0]     nonzero, above_mask, kept_mask, sticky_mask;
  logic            above_range, kept_nonzero, sticky_tail;

  always_comb begin
    // Nibble shifter, largest step first so that later steps can be narrower.
    padded = {s3_nibbles, 76'd0};
    for (int b = 5; b >= 0; b--)
      if (s3_mark[b]) padded = padded >> (4 << b);
    window = padded[21*4-1:0];

    // Byte ranges are decoded from the mark as masks, to keep a subtraction
    // and an indexed prefix OR out of this stage.
    // Digits at 10^19 and up stand at bytes up to the mark minus 20, always before the point.
    for (int i = 0; i < 32; i++) begin
      nonzero[i]     = |s3_nibbles[4*i +: 4];
      above_mask[i]  = 6'(i + 20) <= s3_mark;
      kept_mask[i]   = 6'(i) <= s3_mark;
      sticky_mask[i] = 6'(i) >= s3_mark + 6'd2;
    end
    above_range  = |(nonzero & above_mask);
    kept_nonzero = |(nonzero & kept_mask);
    sticky_tail  = |(nonzero & sticky_mask);
  end

  logic [21*4-1:0]   s4_window;
  logic [DIGITS-1:0] s4_integer;      // weight 10^e comes from the integer part
  logic              s4_negative, s4_syntax, s4_above, s4_kept_nonzero, s4_sticky;

  always_ff @(posedge clk)
    if (valid_pipe[3]) begin
      s4_window       <= window;
      for (int e = 0; e < DIGITS; e++) s4_integer[e] <= 5'(e) >= s3_scale;
      s4_negative     <= s3_negative;
      s4_syntax       <= s3_syntax;
      s4_above        <= above_range;
      s4_kept_nonzero <= kept_nonzero;
      s4_sticky       <= sticky_tail;
    end

  // ---------------------------------------------------------------- stage 5: drop the point, four-digit groups
  // An integer digit sits one byte further from the mark than a fraction
  // digit of the same weight, because the point lies between them.
  // Digit products are table lookups so that no multiplier is spent on them.
  localparam logic [13:0] THOUSANDS [10] = '{0, 1000, 2000, 3000, 4000, 5000, 6000, 7000, 8000, 9000};
  localparam logic [9:0]  HUNDREDS  [10] = '{0, 100, 200, 300, 400, 500, 600, 700, 800, 900};
  localparam logic [6:0]  TENS      [10] = '{0, 10, 20, 30, 40, 50, 60, 70, 80, 90};

  logic [3:0]  units_digit [20];
  logic [3:0]  round_digit;
  logic [13:0] digit_quads [5];
  logic        round_up;

  always_comb begin
    for (int e = 0; e < DIGITS; e++)
      units_digit[e] = s4_integer[e] ? s4_window[4*(18-e) +: 4] : s4_window[4*(19-e) +: 4];
    units_digit[19] = 4'd0;
    round_digit = s4_window[4*20 +: 4];

    for (int j = 0; j < 5; j++)
      digit_quads[j] = (THOUSANDS[units_digit[4*j+3]] + 14'(HUNDREDS[units_digit[4*j+2]]))
                     + 14'(TENS[units_digit[4*j+1]] + 7'(units_digit[4*j]));

    round_up = round_digit > 5 || (round_digit == 5 && (s4_sticky || units_digit[0][0]));
  end

  logic [13:0] s5_quads [5];
  logic        s5_negative, s5_syntax, s5_above, s5_zero, s5_round_up;

  always_ff @(posedge clk)
    if (valid_pipe[4]) begin
      s5_quads    <= digit_quads;
      s5_negative <= s4_negative;
      s5_syntax   <= s4_syntax;
      s5_above    <= s4_above;
      s5_zero     <= !s4_kept_nonzero && !round_up;
      s5_round_up <= round_up;
    end

  // ---------------------------------------------------------------- stages 6 and 7: multipliers
  // Group j is worth 10^(4j) = 5^(4j) * 2^(4j). Each power of five is cut
  // into pieces of at most 18 bits, one MULT18X18D each. The top bit of 5^8
  // and the top two bits of 5^16 become shifts. The groups load the
  // multipliers' input registers in stage 6 and the products leave their
  // output registers in stage 7.
  localparam logic [17:0] POW5_4      = 18'h00271;
  localparam logic [17:0] POW5_8_LOW  = 18'h1F5E1;
  localparam logic [17:0] POW5_12_LOW = 18'h14A51;
  localparam logic [17:0] POW5_12_TOP = 18'h003A3;
  localparam logic [17:0] POW5_16_LOW = 18'h26FC1;
  localparam logic [17:0] POW5_16_MID = 18'h0E1BC;

  logic [35:0] product_1, product_2, product_3a, product_3b, product_4a, product_4b;

  cast_multiply u_product_1  (.clk, .a(18'(s5_quads[1])), .b(POW5_4),      .product(product_1));
  cast_multiply u_product_2  (.clk, .a(18'(s5_quads[2])), .b(POW5_8_LOW),  .product(product_2));
  cast_multiply u_product_3a (.clk, .a(18'(s5_quads[3])), .b(POW5_12_LOW), .product(product_3a));
  cast_multiply u_product_3b (.clk, .a(18'(s5_quads[3])), .b(POW5_12_TOP), .product(product_3b));
  cast_multiply u_product_4a (.clk, .a(18'(s5_quads[4])), .b(POW5_16_LOW), .product(product_4a));
  cast_multiply u_product_4b (.clk, .a(18'(s5_quads[4])), .b(POW5_16_MID), .product(product_4b));

  logic [13:0] s6_quad_0, s6_quad_2, s7_quad_0, s7_quad_2;
  logic [9:0]  s6_quad_4, s7_quad_4;
  logic [4:0]  s6_flags, s7_flags;     // negative, syntax, above, zero, round up

  always_ff @(posedge clk) begin
    if (valid_pipe[5]) begin
      s6_quad_0 <= s5_quads[0];
      s6_quad_2 <= s5_quads[2];
      s6_quad_4 <= 10'(s5_quads[4]);
      s6_flags  <= {s5_negative, s5_syntax, s5_above, s5_zero, s5_round_up};
    end
    if (valid_pipe[6]) begin
      s7_quad_0 <= s6_quad_0;
      s7_quad_2 <= s6_quad_2;
      s7_quad_4 <= s6_quad_4;
      s7_flags  <= s6_flags;
    end
  end

  // ---------------------------------------------------------------- stages 8 to 10: adder tree
  // Each add covers only the bits where both operands can be nonzero; bits
  // below pass straight through. Weights: quad 0 at bit 0, product 1 at 4,
  // product 2 at 8, quad 2 at 26, product 3a at 12, 3b at 30, 4a at 16,
  // 4b at 34 and quad 4 at 53. Products 1, 2, 3a, 3b, 4a and 4b are 23,
  // 31, 30, 24, 28 and 26 bits wide.
  logic [27:0] s8_low;             // quad 0 + product 1
  logic [40:8] s8_middle;          // product 2 + quad 2
  logic [44:12] s8_upper;          // product 3a + product 4a
  logic [60:30] s8_top;            // product 3b + product 4b
  logic [9:0]  s8_quad_4;
  logic [41:0] s9_low;
  logic [61:12] s9_high;
  logic [9:0]  s9_quad_4;
  logic [63:0] s10_magnitude;
  logic [4:0]  s8_flags, s9_flags, s10_flags;

  always_ff @(posedge clk) begin
    if (valid_pipe[7]) begin
      s8_low    <= {24'(product_1[22:0]) + 24'(s7_quad_0[13:4]), s7_quad_0[3:0]};
      s8_middle <= {15'(product_2[30:18]) + 15'(s7_quad_2), product_2[17:0]};
      s8_upper  <= {29'(product_3a[29:4]) + 29'(product_4a[27:0]), product_3a[3:0]};
      s8_top    <= {27'(product_3b[23:4]) + 27'(product_4b[25:0]), product_3b[3:0]};
      s8_quad_4 <= s7_quad_4;
      s8_flags  <= s7_flags;
    end
    if (valid_pipe[8]) begin
      s9_low    <= {34'(s8_low[27:8]) + 34'(s8_middle), s8_low[7:0]};
      s9_high   <= {32'(s8_upper[44:30]) + 32'(s8_top), s8_upper[29:12]};
      s9_quad_4 <= s8_quad_4;
      s9_flags  <= s8_flags;
    end
    if (valid_pipe[9]) begin
      s10_magnitude <= {52'({s9_quad_4, 11'd0, s9_low[41:12]}) + 52'(s9_high), s9_low[11:0]};
      s10_flags     <= s9_flags;
    end
  end

  // ---------------------------------------------------------------- stage 11: round, sign, range
  // A negative result is formed as the complement of (magnitude - 1), so the
  // increment and the negation share one adder. Bit 63 of that sum then marks
  // overflow for both signs, which lets -2^63 through.
  logic        final_negative, final_syntax, final_above, final_zero, final_round_up;
  logic [63:0] adjust, adjusted;
  logic        out_of_range;

  always_comb begin
    {final_negative, final_syntax, final_above, final_zero, final_round_up} = s10_flags;
    adjust       = final_negative ? (final_round_up ? 64'd0 : '1) : 64'(final_round_up);
    adjusted     = s10_magnitude + adjust;
    out_of_range = final_above || (adjusted[63] && !final_zero);
  end

  logic [63:0]  result_value;
  null_reason_t result_reason;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      result_value  <= '0;
      result_reason <= NR_VALID;
    end else if (valid_pipe[10]) begin
      if (final_syntax) begin
        result_value  <= '0;
        result_reason <= NR_SYNTAX;
      end else if (out_of_range) begin
        result_value  <= '0;
        result_reason <= NR_OVERFLOW;
      end else begin
        result_value  <= final_zero ? 64'd0 : final_negative ? ~adjusted : adjusted;
        result_reason <= NR_VALID;
      end
    end

  // ---------------------------------------------------------------- delay to CAST_LATENCY
  if (DELAY_STAGES == 0) begin : g_direct
    assign out_value  = result_value;
    assign out_reason = result_reason;
  end else begin : g_delay
    logic [71:0] delay_line [DELAY_STAGES];       // reason in 71:64, value in 63:0

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        for (int i = 0; i < DELAY_STAGES; i++) delay_line[i] <= '0;
      end else begin
        if (valid_pipe[COMPUTE_STAGES]) delay_line[0] <= {result_reason, result_value};
        for (int i = 1; i < DELAY_STAGES; i++)
          if (valid_pipe[COMPUTE_STAGES + i]) delay_line[i] <= delay_line[i-1];
      end

    assign out_value  = delay_line[DELAY_STAGES-1][63:0];
    assign out_reason = null_reason_t'(delay_line[DELAY_STAGES-1][71:64]);
  end

  assign out_valid = valid_pipe[CAST_LATENCY];

endmodule
