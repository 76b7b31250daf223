// ============================================================================
// qspi_slave.sv : oversampled quad SPI register access
// ============================================================================

module qspi_slave (
  input  logic        clk,                  // ctrl_clk, 50 MHz
  input  logic        rst_n,

  input  logic        sck,                  // pads, not yet synchronized
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_oe,

  output logic        reg_write,
  output logic        reg_read,             // pulse; reg_rdata is taken 2 cycles later
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  // ---------------------------------------------------------------- pad sampling
  // SCK, CS_N and IO share one synchronizer so that an SCK edge and the IO
  // nibble beside it are taken by the same ctrl_clk edge. CS_N leaves reset
  // as idle, so a transfer that starts in the first cycle after the reset
  // is seen.
  logic       sck_sync, cs_n_sync;
  logic [3:0] io_sync;
  logic       sck_last, cs_n_last;

  cdc_sync #(
    .WIDTH       (6),
    .RESET_VALUE (6'b01_0000)
  ) u_pads (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({sck, cs_n, io_in}),
    .q     ({sck_sync, cs_n_sync, io_sync})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sck_last  <= 1'b0;
      cs_n_last <= 1'b1;
    end else begin
      sck_last  <= sck_sync;
      cs_n_last <= cs_n_sync;
    end

  logic rise, fall, start;

  assign rise  = sck_sync && !sck_last;
  assign fall  = !sck_sync && sck_last;
  assign start = !cs_n_sync && cs_n_last;

  // ---------------------------------------------------------------- transfer state
  // Nibbles counts the rising edges of the transfer: 2 command, 4 address,
  // then 8 data for a write, or 4 turnaround and 8 data for a read.
  logic        active;
  logic [4:0]  nibbles;
  logic [7:0]  command;
  logic [15:0] address;
  logic        driving;
  logic [31:0] read_shift;
  logic [1:0]  read_delay;

  logic is_write, is_read;

  assign is_write = (command == COMMAND_WRITE);
  assign is_read  = (command == COMMAND_READ);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active      <= 1'b0;
      nibbles     <= '0;
      command     <= '0;
      address     <= '0;
      driving     <= 1'b0;
      reg_write   <= 1'b0;
      reg_read    <= 1'b0;
      reg_address <= '0;
      reg_wdata   <= '0;
    end else begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;

      if (cs_n_sync) begin
        active  <= 1'b0;
        driving <= 1'b0;
      end else if (start) begin
        // CS_N that fell during a reset is seen in the cycle of the first
        // SCK edge, so that edge is taken here as the first nibble.
        active  <= 1'b1;
        nibbles <= rise ? 5'd1 : 5'd0;
        command <= rise ? {4'h0, io_sync} : 8'h00;
        driving <= 1'b0;
      end else if (active && rise) begin
        if (nibbles != 5'd31) nibbles <= nibbles + 5'd1;

        // command, address, write data
        if (nibbles < 5'd2)
          command <= {command[3:0], io_sync};
        else if (nibbles < 5'd6) begin
          address <= {address[11:0], io_sync};
          if (nibbles == 5'd5 && is_read) begin
            reg_address <= {address[11:0], io_sync};
            reg_read    <= 1'b1;
          end
        end else if (is_write && nibbles < 5'd14) begin
          reg_wdata <= {reg_wdata[27:0], io_sync};
          if (nibbles == 5'd6)  reg_address <= address;
          if (nibbles == 5'd13) reg_write   <= 1'b1;
        end
      end else if (active && fall && is_read && nibbles >= 5'd10)
        driving <= 1'b1;
    end

  // ---------------------------------------------------------------- read data
  // The first falling edge after the turnaround shows the top nibble of the
  // word, and each later one up to the last data nibble shows the next.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_delay <= '0;
      read_shift <= '0;
    end else begin
      read_delay <= {read_delay[0], reg_read};
      if (read_delay[1])
        read_shift <= reg_rdata;
      else if (active && !cs_n_sync && fall && driving && nibbles <= 5'd17)
        read_shift <= {read_shift[27:0], 4'h0};
    end

  // Output register after the shift, so the pads change one cycle after an
  // edge is detected, as the external timing budget assumes.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      io_out <= '0;
      io_oe  <= 1'b0;
    end else begin
      io_out <= read_shift[31:28];
      io_oe  <= driving && !cs_n_sync;
    end

endmodule
