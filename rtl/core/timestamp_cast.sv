// ============================================================================
// timestamp_cast.sv : ISO timestamp to scaled seconds since 1970
// ============================================================================

module timestamp_cast
  import csv_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           in_valid,          // one field a cycle
  input  logic [255:0]   in_bytes,          // byte 0 in 7:0
  input  logic [5:0]     in_length,         // 1 to 32
  input  logic [4:0]     in_scale,          // 0 to 9

  input  logic           forward_valid,     // never in the cycle before out_valid of a cast
  input  logic [63:0]    forward_value,
  input  null_reason_t   forward_reason,

  output logic           out_valid,         // CAST_LATENCY cycles after in_valid, 1 after forward_valid
  output logic [63:0]    out_value,
  output null_reason_t   out_reason         // NR_VALID, NR_SYNTAX, NR_DATE or NR_OVERFLOW
);

  // The stages below are counted by hand: one input register, fourteen stages.
  if (CAST_LATENCY != 15) begin : g_latency_check
    $error("timestamp_cast is built for CAST_LATENCY = 15");
  end

  // Digit products are table lookups, so that no multiplier is spent on them.
  // The century is carried less 20, which keeps the day count of 1970 out
  // of the adders (see stage 3).
  localparam logic [9:0]        HUNDREDS [10] = '{0, 100, 200, 300, 400, 500, 600, 700, 800, 900};
  localparam logic [6:0]        TENS     [10] = '{0, 10, 20, 30, 40, 50, 60, 70, 80, 90};
  localparam logic signed [7:0] CENTURY  [10] = '{-20, -10, 0, 10, 20, 30, 40, 50, 60, 70};

  // Ten times the tens digit is even, so bit 0 of a pair is that of the ones digit.
  function automatic logic [6:0] digit_pair(input logic [3:0] tens, input logic [3:0] ones);
    return {TENS[tens][6:1] + 6'(ones[3:1]), ones[0]};
  endfunction

  // Compares of a digit with a constant are written as table lookups, which
  // keeps them out of carry chains.
  function automatic logic digit_above(input logic [3:0] value, input int limit);
    logic [15:0] above;
    above = 16'hFFFE << limit;
    return above[value];
  endfunction

  // ---------------------------------------------------------------- valid pipeline
  logic [CAST_LATENCY:1] valid_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_pipe <= '0;
    else        valid_pipe <= {valid_pipe[CAST_LATENCY-1:1], in_valid};

  // ---------------------------------------------------------------- stage 1: input register
  logic [255:0] raw_bytes;
  logic [5:0]   raw_length;
  logic [3:0]   raw_scale;

  always_ff @(posedge clk)
    if (in_valid) begin
      raw_bytes  <= in_bytes;
      raw_length <= in_length;
      raw_scale  <= in_scale[3:0];
    end

  // ---------------------------------------------------------------- stage 2: classify bytes
  // Bytes 0 to 18 have fixed roles. From byte 19 on the text holds an
  // optional fraction and an optional zone, and each byte is classified
  // for the grammar of stage 3.
  logic [7:0]   character [32];
  logic [31:0]  digit, byte_in_field;
  logic [9:0]   date_marks;
  logic [8:0]   time_marks;
  logic [3:0]   time_limits;
  logic         date_only, timed;
  logic [31:19] last, sign, zulu, colon;
  logic [3:0]   month_tens, month_ones, month;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      character[i] = raw_bytes[8*i +: 8];
      digit[i]     = character[i][7:4] == 4'h3 && !(character[i][3] && character[i][2:1] != 2'b00);
    end
    byte_in_field = raw_length[5] ? '1 : ~({32{1'b1}} << raw_length[4:0]);

    // Each mark is one byte in its place. The marks are combined in stage 3.
    date_marks = {digit[9:8], digit[6:5], digit[3:0], character[4] == "-", character[7] == "-"};
    time_marks = {digit[18:17], digit[15:14], digit[12:11], character[13] == ":", character[16] == ":",
                  character[10] == "T" || character[10] == "t" || character[10] == " "};
    date_only  = raw_length == 6'd10;
    timed      = byte_in_field[18] && (!raw_length[5] || raw_length[4:0] == 5'd0);

    // Hours 00 to 23, minutes and seconds 00 to 59, on valid digits.
    time_limits = {digit_above(character[11][3:0], 2),
                   character[11][3:0] == 4'd2 && digit_above(character[12][3:0], 3),
                   digit_above(character[14][3:0], 5), digit_above(character[17][3:0], 5)};

    // A zone character past the field end only marks bytes past the end,
    // so only the sign, which selects the zone hours, is masked.
    last = byte_in_field[31:19] & ~{1'b0, byte_in_field[31:20]};
    for (int i = 19; i < 32; i++) begin
      sign[i]  = byte_in_field[i] && (character[i] == "+" || character[i] == "-");
      zulu[i]  = character[i] == "Z" || character[i] == "z";
      colon[i] = character[i] == ":";
    end

    // Month 0 marks a month outside 01 to 12.
    month_tens = character[5][3:0];
    month_ones = character[6][3:0];
    if (month_tens == 4'd0)                                     month = month_ones;
    else if (month_tens == 4'd1 && !digit_above(month_ones, 2)) month = 4'(month_ones + 4'd10);
    else                                                        month = 4'd0;
  end

  logic signed [7:0] s2_century;      // century less 20
  logic [6:0]   s2_rest;
  logic [3:0]   s2_month;
  logic [4:0]   s2_hour;
  logic [5:0]   s2_day, s2_minute, s2_second;
  logic [31:19] s2_in_field, s2_last, s2_sign, s2_zulu, s2_colon, s2_digit;
  logic [51:0]  s2_tail;              // low nibbles of bytes 19 to 31
  logic [3:0]   s2_shift, s2_scale;
  logic [7:0]   s2_sticky_mask;
  logic [9:0]   s2_date_marks;
  logic [8:0]   s2_time_marks;
  logic [3:0]   s2_time_limits;
  logic         s2_point, s2_date_only, s2_timed, s2_day_tens;

  always_ff @(posedge clk)
    if (valid_pipe[1]) begin
      s2_century     <= CENTURY[character[0][3:0]] + 8'(character[1][3:0]);
      s2_rest        <= digit_pair(character[2][3:0], character[3][3:0]);
      s2_month       <= month;
      s2_day         <= 6'(digit_pair({2'b00, character[8][1:0]}, character[9][3:0]));
      s2_hour        <= 5'(digit_pair({2'b00, character[11][1:0]}, character[12][3:0]));
      s2_minute      <= 6'(digit_pair({1'b0, character[14][2:0]}, character[15][3:0]));
      s2_second      <= 6'(digit_pair({1'b0, character[17][2:0]}, character[18][3:0]));
      s2_in_field    <= byte_in_field[31:19];
      s2_last        <= last;
      s2_sign        <= sign;
      s2_zulu        <= zulu;
      s2_colon       <= colon;
      s2_digit       <= digit[31:19];
      for (int i = 19; i < 32; i++) s2_tail[4*(i-19) +: 4] <= character[i][3:0];
      s2_shift       <= 4'd9 - raw_scale;
      s2_sticky_mask <= 8'hFF >> raw_scale;
      s2_scale       <= raw_scale;
      s2_point       <= character[19] == ".";
      s2_date_marks  <= date_marks;
      s2_time_marks  <= time_marks;
      s2_time_limits <= time_limits;
      s2_date_only   <= date_only;
      s2_timed       <= timed;
      s2_day_tens    <= character[8][3:2] != 2'd0;
    end

  // ---------------------------------------------------------------- stage 3: tail grammar, calendar
  // The tail is a point and 1 to 9 digits while no zone character has been
  // seen, then at most one zone. Each zone form is recognized by where its
  // zone character stands from the end of the field.
  logic [31:19] seen, fraction_on, after, colon_place;
  logic         zone_found, end_zulu, end_hours, end_minutes, end_colon, colon_at_end;
  logic         zone_plus, zone_form_bad;
  logic [10:0]  fraction_bad;
  logic [31:19] zone_bad;
  logic [3:0]   zone_hour_tens, zone_hour_ones, zone_minute_tens, zone_minute_ones;
  logic [35:0]  fraction;

  function automatic logic [3:0] tail_nibble(input logic [51:0] tail, input int position);
    return tail[4*(position-19) +: 4];
  endfunction

  always_comb begin
    zone_found = 1'b0;
    for (int i = 19; i < 32; i++) begin
      zone_found |= s2_zulu[i] || s2_sign[i];
      seen[i]     = zone_found;
    end
    fraction_on = s2_in_field & ~seen;
    after       = s2_in_field & {seen[30:19], 1'b0};

    end_zulu     = |(s2_zulu & s2_last);
    end_hours    = |(s2_sign[29:19] & s2_last[31:21]);
    end_minutes  = |(s2_sign[27:19] & s2_last[31:23]);
    end_colon    = |(s2_sign[26:19] & s2_last[31:24]);
    colon_at_end = |(s2_colon[29:19] & s2_last[31:21]);
    colon_place  = {2'b00, s2_last[31:21]} & {13{end_colon}};

    // Each set bit is a fault, and stage 4 combines them.
    fraction_bad  = {fraction_on[19] && (!s2_point || !fraction_on[20]), fraction_on[29],
                     fraction_on[28:20] & ~s2_digit[28:20]};
    zone_bad      = after & ~s2_digit & ~(s2_colon & colon_place);
    zone_form_bad = |(s2_last & seen) && !(end_zulu || end_hours || end_minutes || (end_colon && colon_at_end));

    // Zone hours follow the sign and zone minutes end the field. Bit 1 of
    // the sign's low nibble is set for '+' and clear for '-'.
    zone_plus        = 1'b0;
    zone_hour_tens   = '0;
    zone_hour_ones   = '0;
    zone_minute_tens = '0;
    zone_minute_ones = '0;
    for (int i = 19; i < 30; i++)
      if (s2_sign[i] && i != 20) begin
        zone_plus      |= s2_tail[4*(i-19) + 1];
        zone_hour_tens |= tail_nibble(s2_tail, i + 1);
        zone_hour_ones |= tail_nibble(s2_tail, i + 2);
      end
    for (int i = 23; i < 32; i++)
      if (s2_last[i]) begin
        zone_minute_tens |= tail_nibble(s2_tail, i - 1);
        zone_minute_ones |= tail_nibble(s2_tail, i);
      end

    // Fraction digit k (1 to 9) goes to nibble 9 - k, and digits past the
    // fraction are cleared.
    for (int k = 1; k <= 9; k++)
      fraction[4*(9-k) +: 4] = fraction_on[19+k] ? tail_nibble(s2_tail, 19 + k) : 4'd0;
  end

  // Days since 1970 follow the date caster's method. With year = 100 *
  // century + rest, the leap days before the year are 24 * century +
  // century / 4 + ceil(rest / 4), plus one when rest is 0 and the century is
  // not a multiple of four. Carrying the century less 20 leaves 36524 * 20 +
  // 20 / 4 - 1 - 719528 = 10956 days, which the month table adds along with
  // the days before the month and the leap day.
  logic        leap_year, leap_day, quarter_carry;
  logic [4:0]  month_length;
  logic [13:0] month_days;
  logic        date_error;

  always_comb begin
    leap_year     = (s2_rest != 0) ? s2_rest[1:0] == 2'd0 : s2_century[1:0] == 2'd0;
    quarter_carry = s2_rest[1:0] != 2'd0 || (s2_rest == 0 && s2_century[1:0] != 2'd0);

    unique case (s2_month)
      4'd1:    begin month_length = 5'd31; month_days = 14'd10956; end
      4'd2:    begin month_length = leap_year ? 5'd29 : 5'd28; month_days = 14'd10987; end
      4'd3:    begin month_length = 5'd31; month_days = 14'd11015; end
      4'd4:    begin month_length = 5'd30; month_days = 14'd11046; end
      4'd5:    begin month_length = 5'd31; month_days = 14'd11076; end
      4'd6:    begin month_length = 5'd30; month_days = 14'd11107; end
      4'd7:    begin month_length = 5'd31; month_days = 14'd11137; end
      4'd8:    begin month_length = 5'd31; month_days = 14'd11168; end
      4'd9:    begin month_length = 5'd30; month_days = 14'd11199; end
      4'd10:   begin month_length = 5'd31; month_days = 14'd11229; end
      4'd11:   begin month_length = 5'd30; month_days = 14'd11260; end
      4'd12:   begin month_length = 5'd31; month_days = 14'd11290; end
      default: begin month_length = 5'd0;  month_days = 14'd0; end
    endcase
    leap_day = leap_year && s2_month != 4'd1 && s2_month != 4'd2;

    date_error = month_length == 0 || s2_day == 0 || s2_day > 6'(month_length);
  end

  logic [13:0] s3_month_days;
  logic [6:0]  s3_century_quarter;
  logic [8:0]  s3_clock;            // local minutes of the day over 4
  logic [5:0]  s3_minute, s3_second;
  logic [3:0]  s3_zone_hour_tens, s3_zone_hour_ones, s3_zone_minute_tens, s3_zone_minute_ones;
  logic [35:0] s3_fraction;
  logic [7:0]  s3_sticky_mask;
  logic [3:0]  s3_shift, s3_scale;
  logic [10:0] s3_fraction_bad;
  logic [31:19] s3_zone_bad;
  logic        s3_zone_form_bad, s3_zone_minutes, s3_plus, s3_timed, s3_syntax, s3_date;

  always_ff @(posedge clk)
    if (valid_pipe[2]) begin
      s3_month_days       <= month_days + 14'(s2_day) + 14'(leap_day);
      s3_century_quarter  <= 7'(s2_century >>> 2) + 7'(s2_rest[6:2]) + 7'(quarter_carry);
      s3_clock            <= 9'({s2_hour, 4'd0} - {4'd0, s2_hour}) + 9'(s2_minute[5:2]);
      s3_minute           <= s2_minute;
      s3_second           <= s2_second;
      s3_zone_hour_tens   <= zone_hour_tens;
      s3_zone_hour_ones   <= zone_hour_ones;
      s3_zone_minute_tens <= zone_minute_tens;
      s3_zone_minute_ones <= zone_minute_ones;
      s3_fraction         <= fraction;
      s3_sticky_mask      <= s2_sticky_mask;
      s3_shift            <= s2_shift;
      s3_scale            <= s2_scale;
      s3_fraction_bad     <= fraction_bad;
      s3_zone_bad         <= zone_bad;
      s3_zone_form_bad    <= zone_form_bad;
      s3_zone_minutes     <= end_minutes || end_colon;
      s3_plus             <= zone_plus;
      s3_timed            <= s2_timed;
      s3_syntax           <= !(&s2_date_marks) || !(s2_date_only || s2_timed) || (s2_timed && !(&s2_time_marks));
      s3_date             <= s2_day_tens || (s2_timed && |s2_time_limits) || date_error;
    end

  // ---------------------------------------------------------------- stages 3 and 4: century and year days
  // The century and the rest of the year load the multipliers' input
  // registers in stage 3, and the products leave them in stage 4.
  logic [35:0] century_days, year_days;

  cast_multiply #(.SIGNED(1'b1)) u_century_days (.clk, .a(18'(s2_century)), .b(18'd36524), .product(century_days));
  cast_multiply                  u_year_days    (.clk, .a(18'(s2_rest)),    .b(18'd365),   .product(year_days));

  // ---------------------------------------------------------------- stage 4: zone, fraction alignment
  // Window nibble i holds fraction digit scale + 1 - i, so nibble 0 is the
  // first dropped digit and nibbles 1 to 9 are the kept digits, units first.
  logic [39:0] window;
  logic        sticky;

  always_comb begin
    window = {s3_fraction, 4'd0};
    for (int b = 3; b >= 0; b--)
      if (s3_shift[b]) window = window >> (4 << b);

    // Digits after the first dropped one are those below nibble s3_shift.
    sticky = 1'b0;
    for (int m = 1; m < 9; m++)
      sticky |= s3_sticky_mask[m-1] && |s3_fraction[4*(m-1) +: 4];
  end

  logic [13:0] s4_small_days;
  logic [4:0]  s4_zone_hour;
  logic [5:0]  s4_zone_minute;
  logic [10:0] s4_clock;            // local minutes of the day
  logic [5:0]  s4_second;
  logic [39:0] s4_window;
  logic [3:0]  s4_scale;
  logic        s4_sticky, s4_plus, s4_syntax, s4_date;

  always_ff @(posedge clk)
    if (valid_pipe[3]) begin
      s4_small_days  <= s3_month_days + 14'(signed'(s3_century_quarter));
      s4_zone_hour   <= 5'(digit_pair({2'b00, s3_zone_hour_tens[1:0]}, s3_zone_hour_ones));
      s4_zone_minute <= s3_zone_minutes ? 6'(digit_pair({1'b0, s3_zone_minute_tens[2:0]}, s3_zone_minute_ones)) : 6'd0;
      s4_clock       <= s3_timed ? {s3_clock, s3_minute[1:0]} : 11'd0;
      s4_second      <= s3_timed ? s3_second : 6'd0;
      s4_window      <= window;
      s4_sticky      <= sticky;
      s4_scale       <= s3_scale;
      s4_plus        <= s3_plus;
      s4_syntax      <= s3_syntax || (s3_timed && |{s3_fraction_bad, s3_zone_bad, s3_zone_form_bad});
      s4_date        <= s3_date || digit_above(s3_zone_hour_tens, 2)
                     || (s3_zone_hour_tens == 4'd2 && digit_above(s3_zone_hour_ones, 3))
                     || (s3_zone_minutes && digit_above(s3_zone_minute_tens, 5));
    end

  // ---------------------------------------------------------------- stage 5: day sums, zone minutes, fraction groups
  // A tie rounds to the even result. From scale 1 that is the parity of the
  // last kept digit. At scale 0 it is the parity of the whole seconds, which
  // is that of SS because 86400, 3600 and 60 are even. The increment is
  // added in stage 13 as a carry.
  logic [3:0] kept [10];
  logic [6:0] pairs [3];
  logic [9:0] triples [3];
  logic       parity, round_up;

  always_comb begin
    for (int i = 0; i < 10; i++) kept[i] = s4_window[4*i +: 4];
    parity   = kept[1][0] || (s4_scale == 4'd0 && s4_second[0]);
    round_up = digit_above(kept[0], 5) || (kept[0] == 4'd5 && (s4_sticky || parity));

    for (int j = 0; j < 3; j++) begin
      pairs[j]   = digit_pair(kept[3*j+2], kept[3*j+1]);
      triples[j] = {HUNDREDS[kept[3*j+3]][9:2] + 8'(pairs[j][6:2]), pairs[j][1:0]};
    end
  end

  logic signed [23:0] s5_large_days;
  logic [13:0] s5_small_days;
  logic [8:0]  s5_zone_clock;       // zone offset in minutes over 4
  logic [5:0]  s5_zone_minute;
  logic [10:0] s5_clock;
  logic [5:0]  s5_second;
  logic [9:0]  s5_triples [3];
  logic [3:0]  s5_scale;
  logic        s5_plus, s5_round_up, s5_syntax, s5_date;

  always_ff @(posedge clk)
    if (valid_pipe[4]) begin
      s5_large_days  <= 24'(century_days) + 24'(year_days[15:0]);
      s5_small_days  <= s4_small_days;
      s5_zone_clock  <= 9'({s4_zone_hour, 4'd0} - {4'd0, s4_zone_hour}) + 9'(s4_zone_minute[5:2]);
      s5_zone_minute <= s4_zone_minute;
      s5_clock       <= s4_clock;
      s5_second      <= s4_second;
      s5_triples     <= triples;
      s5_scale       <= s4_scale;
      s5_plus        <= s4_plus;
      s5_round_up    <= round_up;
      s5_syntax      <= s4_syntax;
      s5_date        <= s4_date;
    end

  // ---------------------------------------------------------------- stage 6: days, UTC minutes
  // A '+' zone is subtracted as the complement plus one in the carry.
  logic        [10:0] zone_clock;
  logic signed [23:0] s6_days;
  logic signed [12:0] s6_clock;
  logic [5:0]  s6_second;
  logic [9:0]  s6_triples [3];
  logic [3:0]  s6_scale;
  logic        s6_round_up, s6_syntax, s6_date;

  assign zone_clock = {s5_zone_clock, s5_zone_minute[1:0]};

  always_ff @(posedge clk)
    if (valid_pipe[5]) begin
      s6_days     <= s5_large_days + 24'(s5_small_days);
      s6_clock    <= 13'(s5_clock) + (13'(zone_clock) ^ {13{s5_plus}}) + 13'(s5_plus);
      s6_second   <= s5_second;
      s6_triples  <= s5_triples;
      s6_scale    <= s5_scale;
      s6_round_up <= s5_round_up;
      s6_syntax   <= s5_syntax;
      s6_date     <= s5_date;
    end

  // ---------------------------------------------------------------- stages 7 and 8: multipliers, seconds of the day
  // Days times 675 on two multipliers, the low 17 bits and the signed rest.
  // The fraction groups are worth 1, 10^3 = 125 * 2^3 and 10^6 = 15625 * 2^6.
  // The operands load the input registers in stage 7 and the products
  // leave the output registers in stage 8, while the seconds of the local
  // day are formed beside them.
  logic [35:0] day_low, day_high, thousands, millions;

  cast_multiply                  u_day_low   (.clk, .a(18'(s6_days[16:0])),          .b(18'd675),   .product(day_low));
  cast_multiply #(.SIGNED(1'b1)) u_day_high  (.clk, .a(18'(signed'(s6_days[23:17]))), .b(18'd675),   .product(day_high));
  cast_multiply                  u_thousands (.clk, .a(18'(s6_triples[1])),          .b(18'd125),   .product(thousands));
  cast_multiply                  u_millions  (.clk, .a(18'(s6_triples[2])),          .b(18'd15625), .product(millions));

  logic signed [16:0] quarter_minutes;   // 15 * minutes

  assign quarter_minutes = 17'({s6_clock, 4'd0}) - 17'(s6_clock);

  logic signed [18:0] s7_time, s8_time;  // UTC seconds of the local day
  logic [9:0]  s7_units, s8_units;
  logic [3:0]  s7_scale, s8_scale;
  logic        s7_round_up, s7_syntax, s7_date, s8_round_up, s8_syntax, s8_date;

  always_ff @(posedge clk) begin
    if (valid_pipe[6]) begin
      s7_time     <= {quarter_minutes + 17'(s6_second[5:2]), s6_second[1:0]};
      s7_units    <= s6_triples[0];
      s7_scale    <= s6_scale;
      s7_round_up <= s6_round_up;
      s7_syntax   <= s6_syntax;
      s7_date     <= s6_date;
    end
    if (valid_pipe[7]) begin
      s8_time     <= s7_time;
      s8_units    <= s7_units;
      s8_scale    <= s7_scale;
      s8_round_up <= s7_round_up;
      s8_syntax   <= s7_syntax;
      s8_date     <= s7_date;
    end
  end

  // ---------------------------------------------------------------- stage 9: days times 675, low part of the fraction
  logic signed [31:0] s9_day_seconds;    // days * 675, the seconds over 2^7
  logic signed [18:0] s9_time;
  logic [19:0] s9_fraction_low;
  logic [23:0] s9_millions;
  logic [3:0]  s9_scale;
  logic        s9_round_up, s9_syntax, s9_date;

  always_ff @(posedge clk)
    if (valid_pipe[8]) begin
      s9_day_seconds  <= {15'(day_low[26:17]) + 15'(day_high[16:0]), day_low[16:0]};
      s9_time         <= s8_time;
      s9_fraction_low <= {17'(thousands[16:0]) + 17'(s8_units[9:3]), s8_units[2:0]};
      s9_millions     <= millions[23:0];
      s9_scale        <= s8_scale;
      s9_round_up     <= s8_round_up;
      s9_syntax       <= s8_syntax;
      s9_date         <= s8_date;
    end

  // ---------------------------------------------------------------- stage 10: whole seconds, fraction, power of ten
  // A table rather than a case, so that the powers stay constants and do
  // not become a ROM.
  localparam logic [29:0] POWERS [16] = '{30'd1, 30'd10, 30'd100, 30'd1000, 30'd10000, 30'd100000,
                                          30'd1000000, 30'd10000000, 30'd100000000, 30'd1000000000,
                                          30'd0, 30'd0, 30'd0, 30'd0, 30'd0, 30'd0};
  logic [29:0] power;

  assign power = POWERS[s9_scale];

  logic signed [38:0] s10_seconds;
  logic [29:0] s10_fraction;
  logic [29:0] s10_power;
  logic        s10_round_up, s10_syntax, s10_date;

  always_ff @(posedge clk)
    if (valid_pipe[9]) begin
      s10_seconds  <= {s9_day_seconds + 32'(signed'(s9_time[18:7])), s9_time[6:0]};
      s10_fraction <= {24'(s9_millions) + 24'(s9_fraction_low[19:6]), s9_fraction_low[5:0]};
      s10_power    <= power;
      s10_round_up <= s9_round_up;
      s10_syntax   <= s9_syntax;
      s10_date     <= s9_date;
    end

  // ---------------------------------------------------------------- stages 11 and 12: multipliers
  // The seconds are cut into 18, 18 and 3 signed bits, the power of ten
  // into 17 and 13 bits, one MULT18X18D for each of the six products. The
  // operands load the input registers in stage 11 and the products leave
  // the output registers in stage 12.
  logic        [17:0] seconds_low, seconds_middle;
  logic signed [2:0]  seconds_top;
  logic        [16:0] power_low;
  logic        [12:0] power_high;

  assign seconds_low    = s10_seconds[17:0];
  assign seconds_middle = s10_seconds[35:18];
  assign seconds_top    = s10_seconds[38:36];
  assign power_low      = s10_power[16:0];
  assign power_high     = s10_power[29:17];

  logic [35:0] low_low, low_high, middle_low, middle_high, top_low, top_high;

  cast_multiply                  u_low_low     (.clk, .a(seconds_low),        .b(18'(power_low)),  .product(low_low));
  cast_multiply                  u_low_high    (.clk, .a(seconds_low),        .b(18'(power_high)), .product(low_high));
  cast_multiply                  u_middle_low  (.clk, .a(seconds_middle),     .b(18'(power_low)),  .product(middle_low));
  cast_multiply                  u_middle_high (.clk, .a(seconds_middle),     .b(18'(power_high)), .product(middle_high));
  cast_multiply #(.SIGNED(1'b1)) u_top_low     (.clk, .a(18'(seconds_top)),   .b(18'(power_low)),  .product(top_low));
  cast_multiply #(.SIGNED(1'b1)) u_top_high    (.clk, .a(18'(seconds_top)),   .b(18'(power_high)), .product(top_high));

  logic [29:0] s11_fraction, s12_fraction;
  logic        s11_round_up, s11_syntax, s11_date, s12_round_up, s12_syntax, s12_date;

  always_ff @(posedge clk) begin
    if (valid_pipe[10]) begin
      s11_fraction <= s10_fraction;
      s11_round_up <= s10_round_up;
      s11_syntax   <= s10_syntax;
      s11_date     <= s10_date;
    end
    if (valid_pipe[11]) begin
      s12_fraction <= s11_fraction;
      s12_round_up <= s11_round_up;
      s12_syntax   <= s11_syntax;
      s12_date     <= s11_date;
    end
  end

  // ---------------------------------------------------------------- stages 13 and 14: adder tree
  // Each add covers only the bits where both operands can be nonzero; bits
  // below pass straight through. The fraction joins the lowest product with
  // the rounding increment as its carry, so a carry into the next second
  // needs no adder of its own. The products are 35, 31, 35 and 31 bits
  // wide, and 20 and 16 signed bits from the top of the seconds.
  logic        [35:0] s13_low;           // weight 2^0
  logic        [36:0] s13_middle;        // weight 2^17
  logic signed [32:0] s13_high;          // weight 2^35
  logic signed [15:0] s13_top_high;      // weight 2^53
  logic        [54:0] s14_low;           // weight 2^0
  logic signed [34:0] s14_high;          // weight 2^35
  logic        s13_syntax, s13_date, s14_syntax, s14_date;

  always_ff @(posedge clk) begin
    if (valid_pipe[12]) begin
      s13_low      <= 36'(low_low[34:0]) + 36'(s12_fraction) + 36'(s12_round_up);
      s13_middle   <= {36'(low_high[30:1]) + 36'(middle_low[34:0]), low_high[0]};
      s13_high     <= {32'(middle_high[30:1]) + 32'(signed'(top_low[19:0])), middle_high[0]};
      s13_top_high <= top_high[15:0];
      s13_syntax   <= s12_syntax;
      s13_date     <= s12_date;
    end
    if (valid_pipe[13]) begin
      s14_low    <= {38'(s13_low[35:17]) + 38'(s13_middle), s13_low[16:0]};
      s14_high   <= {17'(signed'(s13_high[32:18])) + 17'(s13_top_high), s13_high[17:0]};
      s14_syntax <= s13_syntax;
      s14_date   <= s13_date;
    end
  end

  // ---------------------------------------------------------------- stage 15: sum, range, output
  // The value fits in 64 bits when bits 70 to 63 of the sum agree.
  // A null result keeps whatever value the adders hold, so that the output
  // select stays one LUT a bit. The lane reads the value only with NR_VALID.
  logic signed [35:0] upper;             // weight 2^35
  logic               out_of_range;

  always_comb begin
    upper        = 36'(s14_low[54:35]) + 36'(s14_high);
    out_of_range = !(upper[35:28] == 8'h00 || upper[35:28] == 8'hFF);
  end

  logic forwarded;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forwarded  <= 1'b0;
      out_value  <= '0;
      out_reason <= NR_VALID;
    end else begin
      forwarded <= forward_valid;
      if (valid_pipe[14]) begin
        out_value <= {upper[28:0], s14_low[34:0]};
        if (s14_syntax)        out_reason <= NR_SYNTAX;
        else if (s14_date)     out_reason <= NR_DATE;
        else if (out_of_range) out_reason <= NR_OVERFLOW;
        else                   out_reason <= NR_VALID;
      end else if (forward_valid) begin
        out_value  <= forward_value;
        out_reason <= forward_reason;
      end
    end

  assign out_valid = valid_pipe[CAST_LATENCY] || forwarded;

endmodule
