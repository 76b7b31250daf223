// ============================================================================
// assert_plant.sv : planted reset faults for the reset assertions
// ============================================================================

`timescale 1ps / 1ps

// +plant=<group> holds a receiver in reset while its sender keeps going,
// and where the receiver's own ready is gated by its reset, forces the
// ready too, as a receiver that forgot that gate would. The run must end
// on that group's assertion. Faults on the data path start +plant_at_us
// after the first chunk (default 1) and last 3 us; register faults start
// 30 us after power-up, inside the schema load.
module tb_assert_plant;

  string plant = "";
  int    plant_at_us = 1;

  task automatic hold_for(longint ps);
    #(ps);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("plant_at_us=%d", plant_at_us));
    if (plant == "regbank" || plant == "schema") begin
      #(64'd30_000_000);
    end else if (plant != "") begin
      wait (tb_top.bridge.traffic_started);
      #(longint'(plant_at_us) * 1_000_000);
    end
    if (plant != "") $display("TB planted reset fault %s (t=%0.3f us)", plant, $realtime / 1.0e6);

    case (plant)
      "": ;
      // The resolver's stop request is held high through the rx reset of
      // a link loss, as a sequence without the freeze step would hold it.
      "ack_freeze": begin
        force u_resolver.rx_stop_request = 1'b1;
        wait (!u_crg.rx_rst_n);
        #(1_000_000);
        release u_resolver.rx_stop_request;
      end
      // R moves 100 ns after a link loss pulse, as it would in a receiver
      // that took R from a word corrupted by the break.
      "ack_loss": begin
        logic [15:0] moved;
        wait (u_crg.link_lost);
        #(100_000);
        moved = u_link_rx.ack_offset ^ 16'h0100;
        force u_link_rx.ack_offset = moved;
        #(100_000);
        release u_link_rx.ack_offset;
      end
      "cdc_fifo": begin
        force u_desc_fifo.rd_rst_n = 1'b0;
        hold_for(3_000_000);
        release u_desc_fifo.rd_rst_n;
      end
      "rx": begin
        force u_crg.rx_run = 1'b1;
        force u_crg.core_hold = 1'b1;
        hold_for(3_000_000);
        release u_crg.core_hold;
        release u_crg.rx_run;
      end
      "lane_cmd": begin
        force g_lane[0].u_parse_lane.u_fetch.rst_n = 1'b0;
        force g_lane[0].u_parse_lane.u_fetch.cmd_ready = 1'b1;
        hold_for(3_000_000);
        release g_lane[0].u_parse_lane.u_fetch.cmd_ready;
        release g_lane[0].u_parse_lane.u_fetch.rst_n;
      end
      "queue": begin
        force g_lane[0].u_parse_lane.u_queue.rst_n = 1'b0;
        force g_lane[0].u_parse_lane.u_queue.queue_valid = 1'b1;
        hold_for(3_000_000);
        release g_lane[0].u_parse_lane.u_queue.queue_valid;
        release g_lane[0].u_parse_lane.u_queue.rst_n;
      end
      "order": begin
        force u_packer.rst_n = 1'b0;
        force u_packer.order_ready = 1'b1;
        hold_for(3_000_000);
        release u_packer.order_ready;
        release u_packer.rst_n;
      end
      "tx_write": begin
        force u_tx_fifo.wr_freeze = 1'b1;
        hold_for(3_000_000);
        release u_tx_fifo.wr_freeze;
      end
      "tx_read": begin
        force u_link_tx.rst_n = 1'b0;
        force u_link_tx.fifo_read = 1'b1;
        hold_for(3_000_000);
        release u_link_tx.fifo_read;
        release u_link_tx.rst_n;
      end
      "regbank": begin
        force u_regbank.rst_n = 1'b0;
        hold_for(3_000_000);
        release u_regbank.rst_n;
      end
      "schema": begin
        force u_schema_store.ctrl_rst_n = 1'b0;
        hold_for(40_000_000);
        release u_schema_store.ctrl_rst_n;
      end
      default: tb_top.bridge.fail($sformatf("+plant=%s names no assertion group", plant));
    endcase
  end

endmodule

bind csv_top tb_assert_plant u_assert_plant ();
