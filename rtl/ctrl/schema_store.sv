// ============================================================================
// schema_store.sv : schema slots, write lock and lane copies
// ============================================================================

module schema_store
  import csv_pkg::*;
(
  // ctrl side
  input  logic          ctrl_clk,
  input  logic          ctrl_rst_n,
  input  logic          schema_write,
  input  logic [15:0]   schema_address,
  input  logic [31:0]   schema_wdata,
  output logic          schema_write_done,
  output logic          schema_write_refused,
  input  logic [3:0]    slot_enable_request,
  input  logic          slot_enable_write,
  output logic          slot_enable_refused,
  output logic [3:0]    slot_enable_ctrl,
  output logic [3:0]    slot_busy_ctrl,
  input  logic          schema_read,
  input  logic [15:0]   schema_read_address,
  output logic [31:0]   schema_rdata,

  // core side: schemas and enables survive a core reset
  input  logic          core_clk,
  input  logic          core_por_n,
  input  logic          core_rst_n,
  input  logic [3:0]    slot_busy,
  output logic [3:0]    slot_enable,
  output logic          lane_write,
  output logic [1:0]    lane_slot,
  output logic [7:0]    lane_column,
  output lane_column_t  lane_data,
  output slot_info_t    slot_info [SLOTS]
);

  // ==========================================================================
  // ctrl side of the request crossing
  // ==========================================================================

  // The crossing is cleared whenever either side is in reset. Each side
  // takes the joint reset through cdc_reset and then a plain synchronizer,
  // so the clear arrives synchronously. A request made while the core is
  // down is refused at once.
  logic link_reset_ctrl_n, core_up_ctrl;

  cdc_reset u_link_reset_ctrl (
    .clk    (ctrl_clk),
    .arst_n (core_por_n & ctrl_rst_n),
    .rst_n  (link_reset_ctrl_n)
  );

  cdc_sync u_core_up (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (link_reset_ctrl_n),
    .q     (core_up_ctrl)
  );

  logic        request_toggle, request_busy;
  logic        answer_sync, answer_refused, answer_update;
  logic        answer_bad, bad_seen;
  logic        request_enable;
  logic [15:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      request_toggle       <= 1'b0;
      request_busy         <= 1'b0;
      bad_seen             <= 1'b0;
      schema_write_done    <= 1'b0;
      schema_write_refused <= 1'b0;
      slot_enable_refused  <= 1'b0;
    end else begin
      schema_write_done    <= 1'b0;
      schema_write_refused <= 1'b0;
      slot_enable_refused  <= 1'b0;

      if (!core_up_ctrl) begin
        request_toggle       <= 1'b0;
        request_busy         <= 1'b0;
        bad_seen             <= 1'b0;
        schema_write_refused <= schema_write;
        slot_enable_refused  <= slot_enable_write;
      end else begin
        // answer, and a slot refused by its walk
        if (request_busy && answer_update && answer_sync == request_toggle) begin
          request_busy         <= 1'b0;
          schema_write_done    <= !request_enable && !answer_refused;
          schema_write_refused <= !request_enable && answer_refused;
        end
        if (answer_update && answer_bad != bad_seen) begin
          bad_seen            <= answer_bad;
          slot_enable_refused <= 1'b1;
        end

        // new request, or refusal while one is open
        if (schema_write || slot_enable_write) begin
          if (request_busy) begin
            schema_write_refused <= schema_write;
            slot_enable_refused  <= slot_enable_write;
          end else begin
            request_toggle <= !request_toggle;
            request_busy   <= 1'b1;
          end
        end
      end
    end

  // The held request has no reset, because the core side may still be
  // writing the kept schema from it when a ctrl reset is asserted.
  always_ff @(posedge ctrl_clk)
    if ((schema_write || slot_enable_write) && !request_busy && core_up_ctrl) begin
      request_enable  <= slot_enable_write;
      request_address <= schema_address;
      request_data    <= slot_enable_write ? {28'd0, slot_enable_request} : schema_wdata;
    end

  // ---------------------------------------------------------------- status views
  cdc_sync #(.WIDTH(8)) u_slot_state (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     ({slot_busy, slot_enable}),
    .q     ({slot_busy_ctrl, slot_enable_ctrl})
  );

  // ==========================================================================
  // core side
  // ==========================================================================

  // The core side has no asynchronous reset except on the enables and slot
  // information. A reset from either side clears the request state
  // synchronously, so no write to the kept schema memory can see its inputs
  // change inside a setup window.
  logic link_reset_core_n, link_up_core;
  logic answer_toggle = 1'b0;

  cdc_reset u_link_reset_core (
    .clk    (core_clk),
    .arst_n (core_por_n & ctrl_rst_n),
    .rst_n  (link_reset_core_n)
  );

  cdc_sync u_link_up (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (link_reset_core_n),
    .q     (link_up_core)
  );

  // The request toggle takes one flop more than the reset, so a toggle
  // cleared by a ctrl reset never looks like a new request.
  logic request_sync, request_late = 1'b0;

  cdc_sync u_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk) request_late <= request_sync;

  // ---------------------------------------------------------------- kept schemas
  // Schemas start from power-up values and no reset clears them. Each write
  // also lands in a read-back copy that ctrl_clk reads, so a read returns
  // what the store holds whichever resets fell while the write was answered.
  column_entry_t columns [SLOTS * IN_COLUMNS];
  logic [8:0]    slot_in_columns [SLOTS];
  logic          slot_header [SLOTS];
  logic [7:0]    column_readback [SLOTS * IN_COLUMNS];
  (* ram_style = "distributed" *)
  logic [9:0]    slot_readback [SLOTS];

  initial begin
    for (int i = 0; i < SLOTS * IN_COLUMNS; i++) begin
      columns[i]         = '0;
      column_readback[i] = '0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_in_columns[i] = '0;
      slot_header[i]     = 1'b0;
      slot_readback[i]   = '0;
    end
  end

  // ---------------------------------------------------------------- request decode
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_NEXT,
    COUNT,
    CHECK,
    COPY
  } walk_state_t;

  localparam int QUEUE_DEPTH = 4;

  // The lane write strobe is kept out of every reset like the lane copies it
  // writes, and starts from its power-up value instead.
  initial lane_write = 1'b0;

  walk_state_t state = WALK_IDLE;
  logic        answering = 1'b0;
  logic        seen_toggle = 1'b0;
  logic        refused = 1'b0;
  logic        bad_toggle = 1'b0;
  logic [3:0]  queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid = '0;
  logic [3:0]  queued;
  logic [3:0]  pending = '0;
  logic [1:0]  walk_slot = '0;
  logic [8:0]  walk_index = '0;
  logic        read_valid = 1'b0;
  logic [7:0]  read_index = '0;
  logic [5:0]  projected_count = '0;
  logic [8:0]  counted = '0;
  logic        scale_bad = 1'b0;
  logic        schema_accept = 1'b0;

  logic [15:0] offset;
  logic [1:0]  target_slot;
  logic        target_slot_register, target_column;

  assign offset               = request_address - 16'h0100;
  assign target_slot          = offset[10:9];
  assign target_slot_register = (offset[15:11] == '0) && (offset[8:0] == '0);
  assign target_column        = (offset[15:11] == '0) && offset[8];

  logic request_new;

  assign request_new = !answering && (request_late != seen_toggle);

  always_comb begin
    queued = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (queue_valid[i]) queued = queued | queue[i];
  end

  // ---------------------------------------------------------------- schema writes
  always_ff @(posedge core_clk)
    if (schema_accept && target_column) begin
      columns[{target_slot, offset[7:0]}]         <= column_entry_t'(request_data[7:0]);
      column_readback[{target_slot, offset[7:0]}] <= request_data[7:0];
    end

  always_ff @(posedge core_clk)
    if (schema_accept && target_slot_register) begin
      slot_in_columns[target_slot] <= request_data[8:0];
      slot_header[target_slot]     <= request_data[16];
      slot_readback[target_slot]   <= {request_data[16], request_data[8:0]};
    end

  // ---------------------------------------------------------------- read-back, ctrl_clk
  // Both copies are dual-clock RAMs. A read meets a write of the same word
  // only if it comes within a few core cycles of the write request, which
  // QSPI framing rules out.
  logic [15:0] read_offset;
  logic [7:0]  column_read;
  logic [9:0]  slot_read;
  logic        read_slot_register, read_column;

  assign read_offset = schema_read_address - 16'h0100;

  always_ff @(posedge ctrl_clk)
    if (schema_read) begin
      column_read <= column_readback[{read_offset[10:9], read_offset[7:0]}];
      slot_read   <= slot_readback[read_offset[10:9]];
    end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      read_slot_register <= 1'b0;
      read_column        <= 1'b0;
    end else if (schema_read) begin
      read_slot_register <= (read_offset[15:11] == '0) && (read_offset[8:0] == '0);
      read_column        <= (read_offset[15:11] == '0) && read_offset[8];
    end

  always_comb begin
    schema_rdata = '0;
    if (read_slot_register) schema_rdata = {15'd0, slot_read[9], 7'd0, slot_read[8:0]};
    if (read_column)        schema_rdata = {24'd0, column_read};
  end

  // ---------------------------------------------------------------- column walk
  column_entry_t read_entry;
  logic [8:0]    walk_in_columns;
  logic          read_inside;

  assign walk_in_columns = slot_in_columns[walk_slot];

  // The block RAM output is registered once more before the walk uses it,
  // because its clock-to-output leaves little of the core period.
  column_entry_t ram_entry;
  logic          ram_valid = 1'b0;
  logic [7:0]    ram_index;

  always_ff @(posedge core_clk) begin
    ram_entry  <= columns[{walk_slot, walk_index[7:0]}];
    read_entry <= ram_entry;
  end

  assign read_inside = {1'b0, read_index} < walk_in_columns;

  // ---------------------------------------------------------------- requests
  // Every request is answered within a few cycles. An enable write joins a
  // queue of enable writes, which are carried out in the order written, and
  // a slot that its walk refuses is reported on a toggle of its own. A
  // schema write is decided at once against the enables, the slots being
  // walked and the slots named by queued writes.
  logic                   pop, push;
  logic [QUEUE_DEPTH-1:0] kept_valid;
  logic [3:0]             kept [QUEUE_DEPTH];

  assign pop  = state == WALK_IDLE && queue_valid[0];
  assign push = link_up_core && !answering && request_new && request_enable;

  always_comb begin
    logic placed;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      kept[i]       = pop ? (i < QUEUE_DEPTH - 1 ? queue[i+1] : queue[i]) : queue[i];
      kept_valid[i] = pop ? (i < QUEUE_DEPTH - 1 && queue_valid[i+1]) : queue_valid[i];
    end
    // A full queue takes the newest write in place of the last one.
    placed = 1'b0;
    if (push)
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (!placed && (!kept_valid[i] || i == QUEUE_DEPTH - 1)) begin
          kept[i]       = request_data[3:0];
          kept_valid[i] = 1'b1;
          placed        = 1'b1;
        end
  end

  always_ff @(posedge core_clk)
    for (int i = 0; i < QUEUE_DEPTH; i++) queue[i] <= kept[i];

  always_ff @(posedge core_clk) begin
    schema_accept <= 1'b0;

    if (!link_up_core) begin
      answering     <= 1'b0;
      seen_toggle   <= 1'b0;
      answer_toggle <= 1'b0;
      refused       <= 1'b0;
      queue_valid   <= '0;
    end else begin
      queue_valid <= kept_valid;

      // The answer toggles one cycle after the result settles, so the
      // ctrl side reads a stable result.
      if (answering) begin
        answer_toggle <= seen_toggle;
        answering     <= 1'b0;
      end else if (request_new) begin
        seen_toggle <= request_late;
        refused     <= 1'b0;
        answering   <= 1'b1;
        if (!request_enable && (target_slot_register || target_column)) begin
          if (slot_enable[target_slot] || slot_busy[target_slot] || pending[target_slot]
              || queued[target_slot])
            refused <= 1'b1;
          else
            schema_accept <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- column walk control
  logic [1:0] first_pending;

  always_comb begin
    first_pending = '0;
    for (int k = SLOTS - 1; k >= 0; k--)
      if (pending[k]) first_pending = 2'(k);
  end

  always_ff @(posedge core_clk) begin
    ram_valid  <= 1'b0;
    read_valid <= 1'b0;
    lane_write <= 1'b0;

    if (!link_up_core) begin
      state      <= WALK_IDLE;
      bad_toggle <= 1'b0;
      pending    <= '0;
    end else
      case (state)
        // next queued write: its disables at once, then its new slots
        WALK_IDLE:
          if (pop) begin
            pending <= queue[0] & ~slot_enable;
            state   <= WALK_NEXT;
          end

        WALK_NEXT:
          if (pending != '0) begin
            walk_slot  <= first_pending;
            walk_index <= '0;
            counted    <= '0;
            scale_bad  <= 1'b0;
            state      <= COUNT;
          end else
            state <= WALK_IDLE;

        // first pass: count the projected columns inside the input count, and
        // find a projected timestamp column of a scale beyond nanoseconds
        COUNT: begin
          if (walk_index != 9'd256) walk_index <= walk_index + 9'd1;
          ram_valid  <= (walk_index != 9'd256);
          ram_index  <= walk_index[7:0];
          read_valid <= ram_valid;
          read_index <= ram_index;
          if (read_valid && read_inside && read_entry.projected) counted <= counted + 9'd1;
          if (read_valid && read_inside && read_entry.projected && read_entry.col_type == COL_TIMESTAMP
              && read_entry.scale > 5'd9)
            scale_bad <= 1'b1;
          if (walk_index == 9'd256 && !ram_valid && !read_valid) state <= CHECK;
        end

        CHECK:
          if (walk_in_columns == 9'd0 || walk_in_columns > 9'(IN_COLUMNS) || counted > 9'(OUT_COLUMNS)
              || scale_bad) begin
            bad_toggle         <= !bad_toggle;
            pending[walk_slot] <= 1'b0;
            state              <= WALK_NEXT;
          end else begin
            walk_index      <= '0;
            projected_count <= '0;
            state           <= COPY;
          end

        // second pass: number the projected columns and write the lane copies
        default: begin
          if (walk_index != 9'd256) walk_index <= walk_index + 9'd1;
          ram_valid  <= (walk_index != 9'd256);
          ram_index  <= walk_index[7:0];
          read_valid <= ram_valid;
          read_index <= ram_index;
          if (read_valid) begin
            lane_write  <= 1'b1;
            lane_slot   <= walk_slot;
            lane_column <= read_index;
            lane_data   <= '0;
            if (read_inside) begin
              lane_data.projected <= read_entry.projected;
              lane_data.col_type  <= read_entry.col_type;
              lane_data.scale     <= read_entry.scale;
              lane_data.rank      <= projected_count[4:0];
              if (read_entry.projected) projected_count <= projected_count + 6'd1;
            end
          end
          if (walk_index == 9'd256 && !ram_valid && !read_valid) begin
            pending[walk_slot] <= 1'b0;
            state              <= WALK_NEXT;
          end
        end
      endcase
  end

  // The result is a working register of the walk, so it returns with the
  // answer toggle as one held value rather than being read directly. Its
  // halves take their own copies of the joint reset, because the link
  // resets above are also sampled as data. The ctrl side takes an answer
  // only on an update, so the cleared value of a core reset is never
  // mistaken for the answer to a request in flight.
  logic answer_reset_core_n, answer_reset_ctrl_n;

  cdc_reset u_answer_reset_core (
    .clk    (core_clk),
    .arst_n (core_por_n & ctrl_rst_n),
    .rst_n  (answer_reset_core_n)
  );

  cdc_reset u_answer_reset_ctrl (
    .clk    (ctrl_clk),
    .arst_n (core_por_n & ctrl_rst_n),
    .rst_n  (answer_reset_ctrl_n)
  );

  cdc_value #(.WIDTH(3)) u_answer (
    .src_clk    (core_clk),
    .src_rst_n  (answer_reset_core_n),
    .src_value  ({answer_toggle, refused, bad_toggle}),
    .src_busy   (),
    .dst_clk    (ctrl_clk),
    .dst_rst_n  (answer_reset_ctrl_n),
    .dst_value  ({answer_sync, answer_refused, answer_bad}),
    .dst_update (answer_update)
  );

  // ---------------------------------------------------------------- kept enables
  // Enables and slot information change only here. A disable is taken at
  // once, an enable only after the lane copies are written.
  always_ff @(posedge core_clk or negedge core_por_n)
    if (!core_por_n) begin
      slot_enable <= '0;
      for (int k = 0; k < SLOTS; k++) slot_info[k] <= '0;
    end else if (link_up_core) begin
      if (pop)
        slot_enable <= slot_enable & queue[0];
      else if (state == COPY && walk_index == 9'd256 && !ram_valid && !read_valid) begin
        slot_enable[walk_slot] <= 1'b1;
        slot_info[walk_slot]   <= {walk_in_columns, projected_count, slot_header[walk_slot]};
      end
    end

endmodule
