// ============================================================================
// date_cast.sv : ISO date to days since 1970-01-01
// ============================================================================

module date_cast
  import csv_pkg::*;
#(
  parameter int LATENCY = CAST_LATENCY
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           in_valid,          // one field a cycle
  input  logic [255:0]   in_bytes,
  input  logic [5:0]     in_length,

  output logic           out_valid,         // LATENCY cycles after in_valid
  output logic [63:0]    out_value,         // sign-extended days, defined only with NR_VALID
  output null_reason_t   out_reason         // NR_VALID, NR_SYNTAX or NR_DATE
);

  // The input register and five compute stages, then a delay in LUT RAM.
  localparam int COMPUTE_STAGES = 6;
  localparam int DELAY_STAGES   = LATENCY - COMPUTE_STAGES;
  localparam int DELAY_DEPTH    = 16;

  if (DELAY_STAGES < 1 || DELAY_STAGES > DELAY_DEPTH) begin : g_latency_check
    $error("date_cast needs a LATENCY of 7 to 22");
  end

  // The century is carried less 20, which keeps the day count of 1970 out
  // of the adders (see stage 3).
  localparam logic signed [7:0] CENTURY [10] = '{-20, -10, 0, 10, 20, 30, 40, 50, 60, 70};

  // ---------------------------------------------------------------- valid pipeline
  logic [LATENCY:1] valid_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_pipe <= '0;
    else        valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};

  // ---------------------------------------------------------------- stage 1: input register
  logic [79:0] raw_bytes;
  logic [5:0]  raw_length;

  always_ff @(posedge clk)
    if (in_valid) begin
      raw_bytes  <= in_bytes[79:0];
      raw_length <= in_length;
    end

  // ---------------------------------------------------------------- stage 2: syntax and digit pairs
  function automatic logic [6:0] pair_value(input logic [3:0] tens, input logic [3:0] ones);
    return {tens, 3'b000} + {2'b00, tens, 1'b0} + 7'(ones);
  endfunction

  logic [7:0] character [10];
  logic       syntax_error;

  always_comb begin
    for (int i = 0; i < 10; i++) character[i] = raw_bytes[8*i +: 8];
    syntax_error = raw_length != 10 || character[4] != "-" || character[7] != "-";
    for (int i = 0; i < 10; i++)
      if (i != 4 && i != 7 && (character[i] < "0" || character[i] > "9")) syntax_error = 1'b1;
  end

  logic signed [7:0] s2_century;      // century less 20
  logic [6:0] s2_rest, s2_month, s2_day;
  logic       s2_syntax;

  always_ff @(posedge clk)
    if (valid_pipe[1]) begin
      s2_century <= CENTURY[character[0][3:0]] + 8'(character[1][3:0]);
      s2_rest    <= pair_value(character[2][3:0], character[3][3:0]);
      s2_month   <= pair_value(character[5][3:0], character[6][3:0]);
      s2_day     <= pair_value(character[8][3:0], character[9][3:0]);
      s2_syntax  <= syntax_error;
    end

  // ---------------------------------------------------------------- stage 3: calendar checks
  // With year = 100 * century + rest, the leap days before the year are
  // 25 * century + ceil(rest / 4) - ceil(year / 100) + ceil(year / 400),
  // which reduces to the terms below. 36524 = 365 * 100 + 25 - 1. Carrying
  // the century less 20 leaves 36524 * 20 + 20 / 4 - 1 - 719528 = 10956
  // days, which the month table adds along with the days before the month.
  logic        leap_year;
  logic [4:0]  rest_quarter;
  logic [4:0]  month_length;
  logic [13:0] month_days;
  logic        date_error;

  always_comb begin
    leap_year    = (s2_rest != 0) ? s2_rest[1:0] == 2'd0 : s2_century[1:0] == 2'd0;
    rest_quarter = 5'((s2_rest + 7'd3) >> 2);

    unique case (s2_month)
      7'd1:    begin month_length = 5'd31; month_days = 14'd10956; end
      7'd2:    begin month_length = leap_year ? 5'd29 : 5'd28; month_days = 14'd10987; end
      7'd3:    begin month_length = 5'd31; month_days = 14'd11015; end
      7'd4:    begin month_length = 5'd30; month_days = 14'd11046; end
      7'd5:    begin month_length = 5'd31; month_days = 14'd11076; end
      7'd6:    begin month_length = 5'd30; month_days = 14'd11107; end
      7'd7:    begin month_length = 5'd31; month_days = 14'd11137; end
      7'd8:    begin month_length = 5'd31; month_days = 14'd11168; end
      7'd9:    begin month_length = 5'd30; month_days = 14'd11199; end
      7'd10:   begin month_length = 5'd31; month_days = 14'd11229; end
      7'd11:   begin month_length = 5'd30; month_days = 14'd11260; end
      7'd12:   begin month_length = 5'd31; month_days = 14'd11290; end
      default: begin month_length = 5'd0;  month_days = 14'd0; end
    endcase

    // A day of 32 or more cannot pass the five-bit compare.
    date_error = month_length == 0 || s2_day == 0 || s2_day > 7'(month_length);
  end

  logic [13:0] s3_small_days;
  logic        s3_syntax, s3_date;

  always_ff @(posedge clk)
    if (valid_pipe[2]) begin
      s3_small_days <= 14'(s2_century >>> 2) + 14'(rest_quarter)
                     + 14'(s2_rest == 0 && s2_century[1:0] != 0)
                     + month_days + 14'(leap_year && s2_month > 2) + 14'(s2_day);
      s3_syntax     <= s2_syntax;
      s3_date       <= date_error;
    end

  // ---------------------------------------------------------------- stages 3 and 4: multipliers
  // The century and the rest of the year load the multipliers' input
  // registers in stage 3, and the products leave them in stage 4.
  logic [35:0] century_days, year_days;

  cast_multiply #(.SIGNED(1'b1)) u_century_days (.clk, .a(18'(s2_century)), .b(18'd36524), .product(century_days));
  cast_multiply                  u_year_days    (.clk, .a(18'(s2_rest)),    .b(18'd365),   .product(year_days));

  // ---------------------------------------------------------------- stages 4 to 6: sum
  logic [13:0]        s4_small_days, s5_small_days;
  logic signed [23:0] s5_large_days;
  logic signed [23:0] s6_days;
  logic               s4_syntax, s4_date, s5_syntax, s5_date, s6_syntax, s6_date;

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      s4_small_days <= s3_small_days;
      s4_syntax     <= s3_syntax;
      s4_date       <= s3_date;
    end
    if (valid_pipe[4]) begin
      s5_large_days <= 24'(century_days) + 24'(year_days[15:0]);
      s5_small_days <= s4_small_days;
      s5_syntax     <= s4_syntax;
      s5_date       <= s4_date;
    end
    if (valid_pipe[5]) begin
      s6_days   <= s5_large_days + 24'(s5_small_days);
      s6_syntax <= s5_syntax;
      s6_date   <= s5_date;
    end
  end

  // ---------------------------------------------------------------- delay to LATENCY
  // The result waits in a LUT RAM rather than in flip-flops, because the
  // caster already has more flip-flops than LUTs. Every cycle writes an
  // entry, so a result is read DELAY_STAGES cycles after its write without
  // any bookkeeping. The entries have no reset: an entry is read only with
  // its bit of valid_pipe.
  logic [25:0] result;             // days in 23:0, syntax in 24, date in 25

  assign result = {s6_date, s6_syntax, s6_days};

  logic [25:0] delay_ram [DELAY_DEPTH];
  logic [3:0]  delay_write;
  logic [25:0] delayed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) delay_write <= '0;
    else        delay_write <= delay_write + 4'd1;

  always_ff @(posedge clk)
    delay_ram[delay_write] <= result;

  assign delayed = delay_ram[delay_write - 4'(DELAY_STAGES)];

  assign out_valid  = valid_pipe[LATENCY];
  assign out_value  = 64'(signed'(delayed[23:0]));
  assign out_reason = delayed[24] ? NR_SYNTAX : delayed[25] ? NR_DATE : NR_VALID;

endmodule
