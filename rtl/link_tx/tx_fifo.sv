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

  localparam int QUEUE      = 8;

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // Gray to binary in two steps: each byte is decoded alone, then the low
  // byte is flipped by the parity of the high byte.
  function automatic logic [15:0] from_gray_bytes(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i]     = ^(value[7:0] >> i);
      result[i + 8] = ^(value[15:8] >> i);
    end
    return result;
  endfunction

  function automatic logic [15:0] from_gray_join(input logic [15:0] value);
    return {value[15:8], value[7:0] ^ {8{value[8]}}};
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

  // ---------------------------------------------------------------- bank inputs
  logic        even_write, odd_write;
  logic [9:0]  even_address, odd_address;
  logic [63:0] even_data, odd_data;

  assign even_write   = accept && (!wr_ptr[0] || wr_two);
  assign odd_write    = accept && ( wr_ptr[0] || wr_two);
  assign even_address = wr_ptr[10:1] + 10'(wr_ptr[0]);
  assign odd_address  = wr_ptr[10:1];
  assign even_data    = wr_ptr[0] ? wr_data[127:64] : wr_data[63:0];
  assign odd_data     = wr_ptr[0] ? wr_data[63:0]   : wr_data[127:64];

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
  logic [15:0] even_bytes, odd_bytes;
  logic [15:0] even_seen, odd_seen;
  logic [15:0] commit_at_rd;
  logic [15:0] count_gap;

  cdc_sync #(.WIDTH(16)) u_even (.clk(rd_clk), .rst_n(rd_por_n), .d(even_gray), .q(even_sync));
  cdc_sync #(.WIDTH(16)) u_odd  (.clk(rd_clk), .rst_n(rd_por_n), .d(odd_gray),  .q(odd_sync));

  // Both counts lag on their own, so the committed prefix is the shorter of
  // the two that they describe. The decode takes two cycles and the
  // comparison a third.
  logic [15:0] even_held, odd_held;
  logic        even_ahead;

  assign count_gap = even_seen - odd_seen;

  always_ff @(posedge rd_clk or negedge rd_por_n)
    if (!rd_por_n) begin
      even_bytes   <= '0;
      odd_bytes    <= '0;
      even_seen    <= '0;
      odd_seen     <= '0;
      even_held    <= '0;
      odd_held     <= '0;
      even_ahead   <= 1'b0;
      commit_at_rd <= '0;
    end else begin
      even_bytes   <= from_gray_bytes(even_sync);
      odd_bytes    <= from_gray_bytes(odd_sync);
      even_seen    <= from_gray_join(even_bytes);
      odd_seen     <= from_gray_join(odd_bytes);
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
  // A word takes three cycles from issue to the queue: the bank read, the
  // bank output register and the queue write. Eight queue entries cover the
  // words in flight, so a frame streams without a gap once its first word
  // is in the queue.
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

  // ---------------------------------------------------------------- banks
  // Each bank is four 1024 x 18 block RAMs, written on port A in wr_clk and
  // read on port B in rd_clk every cycle, with flight marking the issued
  // reads. The RAMs are instantiated because synthesis never sets the
  // output register on an inferred memory, and without it the clock to
  // output alone takes 5 ns of the 6 ns period at 167 MHz on grade 7.
  logic [71:0] even_out, odd_out;

  assign even_r = even_out[63:0];
  assign odd_r  = odd_out[63:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic        write;
      logic [9:0]  write_address;
      logic [17:0] data_in;
      logic [17:0] data_out;
      logic [9:0]  read_address;

      assign write         = (bank == 1) ? odd_write : even_write;
      assign write_address = (bank == 1) ? odd_address : even_address;
      assign data_in       = 18'(72'((bank == 1) ? odd_data : even_data) >> (18 * slice));
      assign read_address  = fetch_ptr[10:1];

      if (bank == 1) begin : g_odd
        assign odd_out[18*slice +: 18] = data_out;
      end else begin : g_even
        assign even_out[18*slice +: 18] = data_out;
      end

      DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .GSR          ("DISABLED")
      ) u_ram (
        .CLKA  (wr_clk),
        .CEA   (1'b1),
        .OCEA  (1'b1),
        .WEA   (write),
        .RSTA  (1'b0),
        .CSA2  (1'b0),
        .CSA1  (1'b0),
        .CSA0  (1'b0),
        .ADA13 (write_address[9]),
        .ADA12 (write_address[8]),
        .ADA11 (write_address[7]),
        .ADA10 (write_address[6]),
        .ADA9  (write_address[5]),
        .ADA8  (write_address[4]),
        .ADA7  (write_address[3]),
        .ADA6  (write_address[2]),
        .ADA5  (write_address[1]),
        .ADA4  (write_address[0]),
        .ADA3  (1'b0),
        .ADA2  (1'b0),
        .ADA1  (1'b1),
        .ADA0  (1'b1),
        .DIA17 (data_in[17]),
        .DIA16 (data_in[16]),
        .DIA15 (data_in[15]),
        .DIA14 (data_in[14]),
        .DIA13 (data_in[13]),
        .DIA12 (data_in[12]),
        .DIA11 (data_in[11]),
        .DIA10 (data_in[10]),
        .DIA9  (data_in[9]),
        .DIA8  (data_in[8]),
        .DIA7  (data_in[7]),
        .DIA6  (data_in[6]),
        .DIA5  (data_in[5]),
        .DIA4  (data_in[4]),
        .DIA3  (data_in[3]),
        .DIA2  (data_in[2]),
        .DIA1  (data_in[1]),
        .DIA0  (data_in[0]),
        .DOA17 (),
        .DOA16 (),
        .DOA15 (),
        .DOA14 (),
        .DOA13 (),
        .DOA12 (),
        .DOA11 (),
        .DOA10 (),
        .DOA9  (),
        .DOA8  (),
        .DOA7  (),
        .DOA6  (),
        .DOA5  (),
        .DOA4  (),
        .DOA3  (),
        .DOA2  (),
        .DOA1  (),
        .DOA0  (),
        .CLKB  (rd_clk),
        .CEB   (1'b1),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .RSTB  (1'b0),
        .CSB2  (1'b0),
        .CSB1  (1'b0),
        .CSB0  (1'b0),
        .ADB13 (read_address[9]),
        .ADB12 (read_address[8]),
        .ADB11 (read_address[7]),
        .ADB10 (read_address[6]),
        .ADB9  (read_address[5]),
        .ADB8  (read_address[4]),
        .ADB7  (read_address[3]),
        .ADB6  (read_address[2]),
        .ADB5  (read_address[1]),
        .ADB4  (read_address[0]),
        .ADB3  (1'b0),
        .ADB2  (1'b0),
        .ADB1  (1'b0),
        .ADB0  (1'b0),
        .DIB17 (1'b0),
        .DIB16 (1'b0),
        .DIB15 (1'b0),
        .DIB14 (1'b0),
        .DIB13 (1'b0),
        .DIB12 (1'b0),
        .DIB11 (1'b0),
        .DIB10 (1'b0),
        .DIB9  (1'b0),
        .DIB8  (1'b0),
        .DIB7  (1'b0),
        .DIB6  (1'b0),
        .DIB5  (1'b0),
        .DIB4  (1'b0),
        .DIB3  (1'b0),
        .DIB2  (1'b0),
        .DIB1  (1'b0),
        .DIB0  (1'b0),
        .DOB17 (data_out[17]),
        .DOB16 (data_out[16]),
        .DOB15 (data_out[15]),
        .DOB14 (data_out[14]),
        .DOB13 (data_out[13]),
        .DOB12 (data_out[12]),
        .DOB11 (data_out[11]),
        .DOB10 (data_out[10]),
        .DOB9  (data_out[9]),
        .DOB8  (data_out[8]),
        .DOB7  (data_out[7]),
        .DOB6  (data_out[6]),
        .DOB5  (data_out[5]),
        .DOB4  (data_out[4]),
        .DOB3  (data_out[3]),
        .DOB2  (data_out[2]),
        .DOB1  (data_out[1]),
        .DOB0  (data_out[0])
      );
    end
  end

  always_ff @(posedge rd_clk)
    if (push) queue[tail] <= flight_odd[1] ? odd_r : even_r;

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
