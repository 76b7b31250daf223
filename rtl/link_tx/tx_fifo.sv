// ============================================================================
// tx_fifo.sv : return stream buffer with acknowledged release
// ============================================================================

// Pointers are 16-bit stream offsets. Word x is kept in bank x[0] at address
// x[10:1], so a two-word write always touches each bank once.

module tx_fifo
  import csv_pkg::*;
(
  // write side, core_clk
  input  logic           wr_clk,
  input  logic           wr_por_n,          // power-up only: pointers survive a core reset
  input  logic           wr_freeze,         // hold the write pointer during a reset sequence
  input  logic           wr_en,
  input  logic [127:0]   wr_data,
  input  logic           wr_two,
  input  logic           wr_commit,
  output logic [11:0]    wr_space,

  // acknowledgement, core_clk
  input  logic           ack_update,        // pulse: new R
  input  logic [15:0]    ack_offset,
  output logic           bad_ack,           // pulse: R outside the unacknowledged range

  // read side, tx_clk
  input  logic           rd_clk,
  input  logic           rd_rst_n,          // tx reset
  input  logic           rd_rewind,         // pulse: resend from R
  output logic           rd_valid,
  output logic [63:0]    rd_data,
  output logic [15:0]    rd_offset,         // stream offset of rd_data
  output logic [11:0]    rd_count,          // committed words from rd_offset on
  input  logic           rd_en,

  output logic           empty              // core_clk: every word acknowledged
);

  localparam int BANK_WORDS = TXF_WORDS / 2;
  localparam int QUEUE      = 8;

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [15:0] wr_ptr;
  logic [15:0] commit_ptr;
  logic [15:0] ack_ptr;
  logic [15:0] free_ptr;
  logic [15:0] wr_ptr_next;
  logic        accept;

  assign accept      = wr_en && !wr_freeze;
  assign wr_ptr_next = wr_ptr + (accept ? (wr_two ? 16'd2 : 16'd1) : 16'd0);

  always_ff @(posedge wr_clk or negedge wr_por_n)
    if (!wr_por_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
    end else if (wr_freeze) begin
      wr_ptr     <= commit_ptr;
    end else begin
      wr_ptr <= wr_ptr_next;
      if (wr_commit) commit_ptr <= wr_ptr_next;
    end

  // ---------------------------------------------------------------- banks
  logic [63:0] even_bank [BANK_WORDS];
  logic [63:0] odd_bank  [BANK_WORDS];
  logic        even_write, odd_write;
  logic [9:0]  even_address, odd_address;
  logic [63:0] even_data, odd_data;

  assign even_write   = accept && (!wr_ptr[0] || wr_two);
  assign odd_write    = accept && ( wr_ptr[0] || wr_two);
  assign even_address = wr_ptr[10:1] + 10'(wr_ptr[0]);
  assign odd_address  = wr_ptr[10:1];
  assign even_data    = wr_ptr[0] ? wr_data[127:64] : wr_data[63:0];
  assign odd_data     = wr_ptr[0] ? wr_data[63:0]   : wr_data[127:64];

  always_ff @(posedge wr_clk) begin
    if (even_write) even_bank[even_address] <= even_data;
    if (odd_write)  odd_bank[odd_address]   <= odd_data;
  end

  // ---------------------------------------------------------------- acknowledgement
  // A new R must lie in [R, committed]. Anything else is dropped and flagged.
  logic [15:0] ack_step;
  logic [15:0] ack_range;

  assign ack_step  = ack_offset - ack_ptr;
  assign ack_range = commit_ptr - ack_ptr;

  always_ff @(posedge wr_clk or negedge wr_por_n)
    if (!wr_por_n) begin
      ack_ptr <= '0;
      bad_ack <= 1'b0;
    end else begin
      bad_ack <= 1'b0;
      if (ack_update) begin
        if (ack_step <= ack_range) ack_ptr <= ack_offset;
        else                       bad_ack <= 1'b1;
      end
    end

  // ---------------------------------------------------------------- R to the read side
  // Words are freed only below an R that the read side already holds, so a
  // rewind never lands on a word that the writer may have replaced.
  logic [15:0] ack_at_rd;
  logic        ack_busy;
  logic [15:0] ack_sent;
  logic        rd_por_n;

  cdc_reset u_rd_por (.clk(rd_clk), .arst_n(wr_por_n), .rst_n(rd_por_n));

  cdc_value #(.WIDTH(16)) u_ack (
    .src_clk    (wr_clk),
    .src_rst_n  (wr_por_n),
    .src_value  (ack_ptr),
    .src_busy   (ack_busy),
    .dst_clk    (rd_clk),
    .dst_rst_n  (rd_por_n),
    .dst_value  (ack_at_rd),
    .dst_update ()
  );

  // ack_sent mirrors the cell's holding register, which loads on the same
  // condition, and becomes free_ptr once the acknowledge returns.
  always_ff @(posedge wr_clk or negedge wr_por_n)
    if (!wr_por_n) begin
      ack_sent <= '0;
      free_ptr <= '0;
    end else if (!ack_busy) begin
      free_ptr <= ack_sent;
      ack_sent <= ack_ptr;
    end

  logic [11:0] used;

  assign used     = 12'(wr_ptr - free_ptr);
  assign wr_space = 12'(TXF_WORDS) - used;

  always_ff @(posedge wr_clk or negedge wr_por_n)
    if (!wr_por_n) empty <= 1'b1;
    else           empty <= (ack_ptr == wr_ptr);

  // ---------------------------------------------------------------- commit publication
  // A commit can move the pointer by a whole record, which a gray code cannot
  // carry. The published pointer therefore walks up to the commit pointer at
  // most two words a cycle, as one count of even and one of odd offsets, and
  // each count changes by at most one a cycle.
  logic [15:0] publish_ptr;
  logic [15:0] even_count, odd_count;
  logic [15:0] even_gray, odd_gray;
  logic [15:0] publish_gap;
  logic        even_step, odd_step;

  assign publish_gap = commit_ptr - publish_ptr;
  assign even_step   = (publish_gap[15:1] != 0) || (publish_gap[0] && !publish_ptr[0]);
  assign odd_step    = (publish_gap[15:1] != 0) || (publish_gap[0] &&  publish_ptr[0]);

  always_ff @(posedge wr_clk or negedge wr_por_n)
    if (!wr_por_n) begin
      publish_ptr <= '0;
      even_count  <= '0;
      odd_count   <= '0;
      even_gray   <= '0;
      odd_gray    <= '0;
    end else begin
      publish_ptr <= publish_ptr + 16'(even_step) + 16'(odd_step);
      even_count  <= even_count + 16'(even_step);
      odd_count   <= odd_count + 16'(odd_step);
      even_gray   <= to_gray(even_count);
      odd_gray    <= to_gray(odd_count);
    end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [15:0] even_sync, odd_sync;
  logic [15:0] even_seen, odd_seen;
  logic [15:0] commit_at_rd;
  logic [15:0] count_gap;

  cdc_sync #(.WIDTH(16)) u_even (.clk(rd_clk), .rst_n(rd_por_n), .d(even_gray), .q(even_sync));
  cdc_sync #(.WIDTH(16)) u_odd  (.clk(rd_clk), .rst_n(rd_por_n), .d(odd_gray),  .q(odd_sync));

  // Both counts lag on their own, so the committed prefix is the shorter of
  // the two that they describe. The comparison gets a cycle of its own.
  logic [15:0] even_held, odd_held;
  logic        even_ahead;

  assign count_gap = even_seen - odd_seen;

  always_ff @(posedge rd_clk or negedge rd_por_n)
    if (!rd_por_n) begin
      even_seen    <= '0;
      odd_seen     <= '0;
      even_held    <= '0;
      odd_held     <= '0;
      even_ahead   <= 1'b0;
      commit_at_rd <= '0;
    end else begin
      even_seen    <= from_gray(even_sync);
      odd_seen     <= from_gray(odd_sync);
      even_held    <= even_seen;
      odd_held     <= odd_seen;
      even_ahead   <= $signed(count_gap) > 0;
      commit_at_rd <= even_ahead ? {odd_held[14:0], 1'b1} : {even_held[14:0], 1'b0};
    end

  // ---------------------------------------------------------------- read reset
  // The read side also restarts with the write side's power-up, which
  // returns every pointer to zero.
  logic read_rst_n;

  cdc_reset u_read_rst (.clk(rd_clk), .arst_n(rd_rst_n && wr_por_n), .rst_n(read_rst_n));

  // ---------------------------------------------------------------- fetch
  // A word takes three cycles from issue to the queue: the bank read, a
  // plain register on the bank output and the queue write. The bank
  // clock-to-output leaves no room for logic before that register. Eight
  // queue entries cover the words in flight, so a frame streams without a
  // gap once its first word is in the queue.
  logic [15:0] rd_ptr;
  logic [15:0] rd_ptr_plus;
  logic [15:0] fetch_ptr;
  logic [3:0]  held;
  logic [1:0]  flight;
  logic [1:0]  flight_odd;
  logic        restart;
  logic        rewind;
  logic        issue;
  logic        push;
  logic        pop;
  logic [63:0] even_q, odd_q;
  logic [63:0] even_r, odd_r;
  logic [63:0] queue [QUEUE];
  logic [2:0]  head, tail;

  // fetch_ready says whether a committed word lies at fetch_ptr. It is
  // registered and, like the count below, picked from candidates formed
  // side by side, so the bank address path holds no subtractor. The rewind
  // candidates come from a registered copy of R, which is then also the
  // rewind target, so both always agree. Each test is the sign of
  // committed - pointer - 1, one carry chain with no zero detect.
  logic [15:0] fetch_plus;
  logic        fetch_ready;
  logic [15:0] rewind_target;
  logic        ready_stay, ready_step, ready_rewind;
  logic [15:0] short_stay, short_step, short_rewind;
  logic [15:0] count_rewind;

  assign short_stay = commit_at_rd + ~fetch_ptr;
  assign short_step = commit_at_rd + ~fetch_plus;
  assign ready_stay = !short_stay[15];
  assign ready_step = !short_step[15];

  always_ff @(posedge rd_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      rewind_target <= '0;
      ready_rewind  <= 1'b0;
      count_rewind  <= '0;
    end else begin
      rewind_target <= ack_at_rd;
      ready_rewind  <= !short_rewind[15];
      count_rewind  <= commit_at_rd - ack_at_rd;
    end

  assign short_rewind = commit_at_rd + ~ack_at_rd;

  // A rewind overrides every pointer update below, so issue, push and pop
  // need not look at it.
  assign rewind    = rd_rewind || restart;
  assign issue     = fetch_ready && (held + 4'(flight[0]) + 4'(flight[1])) < 4'(QUEUE);
  assign push      = flight[1];
  assign pop       = rd_en && rd_valid;

  // The banks are read every cycle and flight marks the issued reads.
  always_ff @(posedge rd_clk) begin
    even_q <= even_bank[fetch_ptr[10:1]];
    odd_q  <= odd_bank[fetch_ptr[10:1]];
  end

  always_ff @(posedge rd_clk) begin
    even_r <= even_q;
    odd_r  <= odd_q;
    if (push) queue[tail] <= flight_odd[1] ? odd_r : even_r;
  end

  always_ff @(posedge rd_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      restart     <= 1'b1;
      rd_ptr      <= '0;
      rd_ptr_plus <= 16'd1;
      fetch_ptr   <= '0;
      fetch_plus  <= 16'd1;
      fetch_ready <= 1'b0;
      held        <= '0;
      rd_valid    <= 1'b0;
      flight      <= '0;
      flight_odd  <= '0;
      head        <= '0;
      tail        <= '0;
    end else if (rewind) begin
      restart     <= 1'b0;
      rd_ptr      <= rewind_target;
      rd_ptr_plus <= rewind_target + 16'd1;
      fetch_ptr   <= rewind_target;
      fetch_plus  <= rewind_target + 16'd1;
      fetch_ready <= ready_rewind;
      held        <= '0;
      rd_valid    <= 1'b0;
      flight      <= '0;
      head        <= '0;
      tail        <= '0;
    end else begin
      flight     <= {flight[0], issue};
      flight_odd <= {flight_odd[0], fetch_ptr[0]};
      if (issue) fetch_ptr   <= fetch_plus;
      if (issue) fetch_plus  <= fetch_plus + 16'd1;
      fetch_ready <= issue ? ready_step : ready_stay;
      if (push)  tail        <= tail + 3'd1;
      if (pop)   head        <= head + 3'd1;
      if (pop)   rd_ptr      <= rd_ptr_plus;
      if (pop)   rd_ptr_plus <= rd_ptr_plus + 16'd1;
      if (push && !pop)      held <= held + 4'd1;
      else if (pop && !push) held <= held - 4'd1;
      rd_valid <= push || held > 4'd1 || (held == 4'd1 && !pop);
    end

  assign rd_data   = queue[head];
  assign rd_offset = rewind ? rewind_target : rd_ptr;

  // ---------------------------------------------------------------- committed count
  // Exact for rd_offset in the cycle it is seen. It trails new commits by a
  // cycle, which only understates it. The three candidates are formed side
  // by side so that rd_en and rd_rewind only drive the final select. The
  // read pointer never trails the committed pointer by 4096 words, so the
  // count needs no upper clamp.
  logic [15:0] count_stay, count_pop;

  assign count_stay = commit_at_rd - rd_ptr;
  assign count_pop  = commit_at_rd - rd_ptr_plus;

  always_ff @(posedge rd_clk or negedge read_rst_n)
    if (!read_rst_n) rd_count <= '0;
    else if (rewind) rd_count <= count_rewind[15] ? '0 : count_rewind[11:0];
    else if (pop)    rd_count <= count_pop[15]    ? '0 : count_pop[11:0];
    else             rd_count <= count_stay[15]   ? '0 : count_stay[11:0];

endmodule
