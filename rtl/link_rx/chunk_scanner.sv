// ============================================================================
// chunk_scanner.sv : quote parity and delimiter summary of a chunk
// ============================================================================

module chunk_scanner
  import csv_pkg::*;
(
  input  logic            clk,              // rx_clk
  input  logic            rst_n,

  input  logic            in_valid,
  input  logic            in_first,         // first word of a chunk
  input  logic            in_last,          // last word of a chunk
  input  logic [3:0]      in_bytes,         // valid bytes in this word, 1 to 8
  input  logic [63:0]     in_data,

  output logic            out_valid,        // one pulse a fixed number of cycles after in_last
  output chunk_summary_t  out_summary
);

  localparam logic [7:0] QUOTE = 8'h22;
  localparam logic [7:0] COMMA = 8'h2C;
  localparam logic [7:0] LF    = 8'h0A;

  typedef struct packed {
    logic       saw_lf;
    logic [3:0] commas;
    logic       has_delim;
    logic [2:0] last_pos;
  } word_summary_t;

  // ---------------------------------------------------------------- byte classes
  logic        valid_0, first_0, last_0;
  logic [7:0]  quote_0, comma_0, lf_0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_0 <= 1'b0;
      first_0 <= 1'b0;
      last_0  <= 1'b0;
      quote_0 <= '0;
      comma_0 <= '0;
      lf_0    <= '0;
    end else begin
      valid_0 <= in_valid;
      first_0 <= in_first;
      last_0  <= in_last;
      for (int b = 0; b < 8; b++) begin
        quote_0[b] <= (b < in_bytes) && in_data[8*b +: 8] == QUOTE;
        comma_0[b] <= (b < in_bytes) && in_data[8*b +: 8] == COMMA;
        lf_0[b]    <= (b < in_bytes) && in_data[8*b +: 8] == LF;
      end
    end

  // ---------------------------------------------------------------- structural bytes
  // Index s is the quote state at the start of the word. A byte is
  // structural when the quotes ahead of it in the word leave state 0.
  logic        valid_1, first_1, last_1, parity_1;
  logic [10:0] word_1, word_count;
  logic [7:0]  lfs_1 [2];
  logic [7:0]  commas_1 [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_1    <= 1'b0;
      first_1    <= 1'b0;
      last_1     <= 1'b0;
      parity_1   <= 1'b0;
      word_1     <= '0;
      word_count <= '0;
      lfs_1      <= '{default: '0};
      commas_1   <= '{default: '0};
    end else begin
      logic [7:0] prefix;
      logic [7:0] structural;

      valid_1  <= valid_0;
      first_1  <= first_0;
      last_1   <= last_0;
      parity_1 <= ^quote_0;
      if (valid_0) begin
        word_1     <= first_0 ? 11'd0 : word_count;
        word_count <= (first_0 ? 11'd0 : word_count) + 11'd1;
      end

      prefix[0] = 1'b0;
      for (int b = 1; b < 8; b++)
        prefix[b] = prefix[b-1] ^ quote_0[b-1];

      for (int s = 0; s < 2; s++) begin
        structural  = ~(prefix ^ {8{s[0]}});
        lfs_1[s]    <= lf_0 & structural;
        commas_1[s] <= comma_0 & structural;
      end
    end

  // ---------------------------------------------------------------- delimiters after the last line feed
  logic        valid_2, first_2, last_2, parity_2;
  logic [10:0] word_2;
  logic [1:0]  saw_lf_2;
  logic [7:0]  tail_commas_2 [2];
  logic [7:0]  delims_2 [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_2  <= 1'b0;
      first_2  <= 1'b0;
      last_2   <= 1'b0;
      parity_2 <= 1'b0;
      word_2   <= '0;
      saw_lf_2 <= '0;
      for (int s = 0; s < 2; s++) begin
        tail_commas_2[s] <= '0;
        delims_2[s]      <= '0;
      end
    end else begin
      logic [7:0] after_lf;

      valid_2  <= valid_1;
      first_2  <= first_1;
      last_2   <= last_1;
      word_2   <= word_1;
      parity_2 <= parity_1;

      for (int s = 0; s < 2; s++) begin
        after_lf[7] = 1'b1;
        for (int b = 6; b >= 0; b--)
          after_lf[b] = after_lf[b+1] & ~lfs_1[s][b+1];
        saw_lf_2[s]      <= |lfs_1[s];
        tail_commas_2[s] <= commas_1[s] & after_lf;
        delims_2[s]      <= lfs_1[s] | commas_1[s];
      end
    end

  // ---------------------------------------------------------------- word summaries
  logic          valid_3, first_3, last_3, parity_3;
  logic [10:0]   word_3;
  word_summary_t word_sum_3 [2];
  logic [1:0]    restart_3;               // comma count starts afresh

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_3    <= 1'b0;
      first_3    <= 1'b0;
      last_3     <= 1'b0;
      parity_3   <= 1'b0;
      word_3     <= '0;
      word_sum_3 <= '{default: '0};
      restart_3  <= '0;
    end else begin
      valid_3  <= valid_2;
      first_3  <= first_2;
      last_3   <= last_2;
      parity_3 <= parity_2;
      word_3   <= word_2;
      for (int s = 0; s < 2; s++) begin
        logic [3:0] count;
        logic [2:0] position;
        count = '0;
        position = '0;
        for (int b = 0; b < 8; b++) begin
          count = count + 4'(tail_commas_2[s][b]);
          if (delims_2[s][b]) position = 3'(b);
        end
        word_sum_3[s].saw_lf    <= saw_lf_2[s];
        restart_3[s]            <= saw_lf_2[s] || first_2;
        word_sum_3[s].commas    <= count;
        word_sum_3[s].has_delim <= |delims_2[s];
        word_sum_3[s].last_pos  <= position;
      end
    end

  // ---------------------------------------------------------------- chunk accumulation
  // The running quote parity selects which word summary applies to each
  // chunk entry state. It and the comma counters are the only loops.
  logic           parity;
  entry_summary_t chunk_sum [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parity    <= 1'b0;
      chunk_sum <= '{default: '0};
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3 && last_3;
      if (valid_3) begin
        logic          carried;
        entry_summary_t previous;
        word_summary_t  word_sum;
        logic [9:0]     sum [2];
        logic [8:0]     commas [2];

        carried = first_3 ? 1'b0 : parity;
        parity <= carried ^ parity_3;

        for (int e = 0; e < 2; e++) begin
          previous = first_3 ? '0 : chunk_sum[e];
          word_sum = word_sum_3[e[0] ^ carried];

          chunk_sum[e].saw_lf    <= previous.saw_lf | word_sum.saw_lf;
          chunk_sum[e].has_delim <= previous.has_delim | word_sum.has_delim;

          // Both counts are formed and the parity picks one after the carry
          // chains, which keeps the parity loop short. A carry out of nine
          // bits saturates the count, and a line feed or a first word starts
          // it afresh.
          for (int s = 0; s < 2; s++) begin
            sum[s]    = {1'b0, chunk_sum[e].commas} + 10'(word_sum_3[s].commas);
            commas[s] = restart_3[s] ? 9'(word_sum_3[s].commas) : sum[s][9] ? 9'd511 : sum[s][8:0];
          end
          chunk_sum[e].commas <= commas[e[0] ^ carried];
          if (word_sum.has_delim)
            chunk_sum[e].last_delim <= {word_3, word_sum.last_pos};
          else
            chunk_sum[e].last_delim <= previous.last_delim;
        end
      end
    end

  assign out_summary.parity = parity;
  assign out_summary.q0     = chunk_sum[0];
  assign out_summary.q1     = chunk_sum[1];

endmodule
