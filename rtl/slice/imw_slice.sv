// ----------------------------------------------------------------
// imw_slice.sv : one ingress slice, port to beat chain
// ----------------------------------------------------------------
module imw_slice #(
  parameter int FIFO_DEPTH = 22
) (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,
  output logic        rx_ready,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  input  logic [1:0]  slice_id,
  output logic [63:0] inner_beat_data,
  output logic [7:0]  inner_beat_ctrl,
  output logic [16:0] inner_offer,
  output logic [16:0] inner_far_offer,
  input  logic [6:0]  inner_grant,
  input  logic [63:0] outer_beat_data,
  input  logic [7:0]  outer_beat_ctrl,
  input  logic [16:0] outer_offer,
  output logic [6:0]  outer_grant
);

  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Feedthroughs
  // ----------------------------------------------------------------
  assign inner_far_offer = outer_offer;
  assign outer_grant     = inner_grant;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // The march holds traffic in reset. In scan test the hold flop is
  // masked, so every reset comes from its pin.
  logic traffic_hold;
  logic hold_active;
  logic core_rst_n;
  logic traffic_rst_n;
  logic rx_rst_n;

  assign hold_active = traffic_hold && !test_mode;

  imw_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  imw_reset_sync u_traffic_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n && !hold_active),
    .test_mode   (test_mode),
    .sync_rst_n  (traffic_rst_n)
  );

  imw_reset_sync u_rx_reset (
    .clk         (clk_rx),
    .async_rst_n (rst_rx_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rx_rst_n)
  );

  // A traffic reset reaches the port side, and a port reset the core side,
  // through the clear handshake, on an edge of the other clock
  logic port_flush;
  logic core_zero;
  logic rx_clear;
  logic rx_zero;

  imw_clear_link u_port_link (
    .clk_main   (clk_core),
    .main_rst_n (traffic_rst_n),
    .main_clear (port_flush),
    .main_zero  (core_zero),
    .clk_far    (clk_rx),
    .far_rst_n  (rx_rst_n),
    .far_clear  (rx_clear),
    .far_zero   (rx_zero)
  );

  // ----------------------------------------------------------------
  // Port side
  // ----------------------------------------------------------------
  logic        rx_beat_valid;
  logic [64:0] rx_beat_data;
  logic        rx_fifo_full;
  logic        rx_framing;

  imw_rx_assembler u_rx_assembler (
    .clk           (clk_rx),
    .rst_n         (rx_rst_n),
    .clear         (rx_clear),
    .scan_en       (scan_en),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_ready      (rx_ready),
    .beat_valid    (rx_beat_valid),
    .beat_data     (rx_beat_data),
    .fifo_full     (rx_fifo_full),
    .framing_event (rx_framing)
  );

  logic [64:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_pop;

  imw_async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (3)
  ) u_rx_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (rx_rst_n),
    .wr_clear (rx_clear),
    .wr_zero  (rx_zero),
    .wr_valid (rx_beat_valid),
    .wr_data  (rx_beat_data),
    .wr_full  (rx_fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (traffic_rst_n),
    .rd_clear (port_flush),
    .rd_zero  (core_zero),
    .rd_pop   (fifo_pop),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty),
    .scan_en  (scan_en)
  );

  logic framing_core;

  imw_pulse_sync u_framing_sync (
    .src_clk   (clk_rx),
    .src_zero  (rx_zero),
    .src_pulse (rx_framing),
    .dst_clk   (clk_core),
    .dst_rst_n (traffic_rst_n),
    .dst_clear (port_flush),
    .dst_pulse (framing_core)
  );

  // ----------------------------------------------------------------
  // Cell writer and free list
  // ----------------------------------------------------------------
  logic        free_valid;
  logic [6:0]  free_pointer;
  logic        free_take;
  logic        free_push;
  logic [6:0]  free_push_pointer;
  logic [15:0] queue_room;
  logic [15:0] queue_nonempty;
  logic [15:0] push_mask;
  logic [6:0]  push_pointer;
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [8:0]  read_address;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        mask_write;
  logic [6:0]  mask_pointer;
  logic [15:0] mask_data;
  logic        mask_accept;
  logic        config_taken;
  logic        config_read_done;
  logic        config_offer;
  logic        frame_tick;
  logic        event_zero_mask;
  logic        event_timeout;
  logic        event_rejected;

  imw_cell_writer u_cell_writer (
    .clk              (clk_core),
    .rst_n            (traffic_rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .port_flush       (port_flush),
    .fifo_data        (fifo_data),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
    .free_valid       (free_valid),
    .free_pointer     (free_pointer),
    .free_take        (free_take),
    .queue_room       (queue_room),
    .push_mask        (push_mask),
    .push_pointer     (push_pointer),
    .bank_read        (bank_read),
    .bank_write       (bank_write),
    .write_address    (write_address),
    .write_data       (write_data),
    .mask_write       (mask_write),
    .mask_pointer     (mask_pointer),
    .mask_data        (mask_data),
    .mask_accept      (mask_accept),
    .config_taken     (config_taken),
    .config_read_done (config_read_done),
    .config_offer     (config_offer),
    .frame_tick       (frame_tick),
    .event_zero_mask  (event_zero_mask),
    .event_timeout    (event_timeout),
    .event_rejected   (event_rejected)
  );

  imw_free_list u_free_list (
    .clk           (clk_core),
    .rst_n         (traffic_rst_n),
    .push          (free_push),
    .push_pointer  (free_push_pointer),
    .take          (free_take),
    .pointer_valid (free_valid),
    .pointer       (free_pointer)
  );

  // ----------------------------------------------------------------
  // Class queues
  // ----------------------------------------------------------------
  logic       pop_valid;
  logic [3:0] pop_class;
  logic [6:0] head_pointer;

  imw_class_queues #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_class_queues (
    .clk          (clk_core),
    .rst_n        (traffic_rst_n),
    .scan_en      (scan_en),
    .push_mask    (push_mask),
    .push_pointer (push_pointer),
    .pop_valid    (pop_valid),
    .pop_class    (pop_class),
    .head_pointer (head_pointer),
    .nonempty     (queue_nonempty),
    .room         (queue_room)
  );

  assign inner_offer = {config_offer, queue_nonempty};

  // ----------------------------------------------------------------
  // Copy reader
  // ----------------------------------------------------------------
  logic        residue_read_enable;
  logic [7:0]  residue_read_address;
  logic [15:0] residue_read_data;
  logic        residue_write_enable;
  logic [7:0]  residue_write_address;
  logic [15:0] residue_write_data;
  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;
  logic        own_valid;
  logic [63:0] own_data;
  logic [7:0]  own_ctrl;
  logic        chain_window;

  imw_copy_reader u_copy_reader (
    .clk                   (clk_core),
    .rst_n                 (traffic_rst_n),
    .scan_en               (scan_en),
    .slice_id              (slice_id),
    .grant                 (inner_grant),
    .queue_nonempty        (queue_nonempty),
    .pop_valid             (pop_valid),
    .pop_class             (pop_class),
    .head_pointer          (head_pointer),
    .residue_read_enable   (residue_read_enable),
    .residue_read_address  (residue_read_address),
    .residue_read_data     (residue_read_data),
    .mask_write            (mask_write),
    .mask_pointer          (mask_pointer),
    .mask_data             (mask_data),
    .mask_accept           (mask_accept),
    .residue_write_enable  (residue_write_enable),
    .residue_write_address (residue_write_address),
    .residue_write_data    (residue_write_data),
    .free_push             (free_push),
    .free_pointer          (free_push_pointer),
    .bank_read             (bank_read),
    .read_address          (read_address),
    .bank0_read_data       (bank0_read_data),
    .bank1_read_data       (bank1_read_data),
    .own_valid             (own_valid),
    .own_data              (own_data),
    .own_ctrl              (own_ctrl),
    .config_taken          (config_taken),
    .config_read_done      (config_read_done),
    .frame_tick            (frame_tick),
    .chain_window          (chain_window)
  );

  // ----------------------------------------------------------------
  // Beat chain
  // ----------------------------------------------------------------
  imw_beat_chain u_beat_chain (
    .clk          (clk_core),
    .rst_n        (traffic_rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .own_valid    (own_valid),
    .own_data     (own_data),
    .own_ctrl     (own_ctrl),
    .outer_data   (outer_beat_data),
    .outer_ctrl   (outer_beat_ctrl),
    .chain_window (chain_window),
    .event_pulse  ({framing_core, event_rejected, event_timeout, event_zero_mask}),
    .inner_data   (inner_beat_data),
    .inner_ctrl   (inner_beat_ctrl)
  );

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------
  logic        bank0_bist_enable;
  logic        bank0_bist_memory_enable;
  logic        bank0_bist_write;
  logic        bank0_bist_read;
  logic [8:0]  bank0_bist_address;
  logic [63:0] bank0_bist_write_data;
  logic        bank1_bist_enable;
  logic        bank1_bist_memory_enable;
  logic        bank1_bist_write;
  logic        bank1_bist_read;
  logic [8:0]  bank1_bist_address;
  logic [63:0] bank1_bist_write_data;
  logic        residue_bist_enable;
  logic        residue_bist_memory_enable;
  logic        residue_bist_write;
  logic        residue_bist_read;
  logic [7:0]  residue_bist_address;
  logic [15:0] residue_bist_write_data;

  // A copy read and a cell write never share a bank cycle: the writer
  // yields to the read.
  imw_sram_1p_512x64 u_bank0 (
    .clk                (clk_core),
    .enable             (bank_read[0] || bank_write[0]),
    .write              (bank_write[0]),
    .address            (bank_read[0] ? read_address : write_address),
    .write_data         (write_data),
    .read_data          (bank0_read_data),
    .bist_enable        (bank0_bist_enable),
    .bist_memory_enable (bank0_bist_memory_enable),
    .bist_write         (bank0_bist_write),
    .bist_read          (bank0_bist_read),
    .bist_address       (bank0_bist_address),
    .bist_write_data    (bank0_bist_write_data)
  );

  imw_sram_1p_512x64 u_bank1 (
    .clk                (clk_core),
    .enable             (bank_read[1] || bank_write[1]),
    .write              (bank_write[1]),
    .address            (bank_read[1] ? read_address : write_address),
    .write_data         (write_data),
    .read_data          (bank1_read_data),
    .bist_enable        (bank1_bist_enable),
    .bist_memory_enable (bank1_bist_memory_enable),
    .bist_write         (bank1_bist_write),
    .bist_read          (bank1_bist_read),
    .bist_address       (bank1_bist_address),
    .bist_write_data    (bank1_bist_write_data)
  );

  // Port B read data is not used: the march runs through port A only
  /* verilator lint_off PINCONNECTEMPTY */
  imw_sram_2p_256x16 u_residue (
    .clk                  (clk_core),
    .read_enable          (residue_read_enable),
    .read_address         (residue_read_address),
    .read_data            (residue_read_data),
    .write_enable         (residue_write_enable),
    .write_address        (residue_write_address),
    .write_data           (residue_write_data),
    .bist_enable          (residue_bist_enable),
    .bist_a_memory_enable (residue_bist_memory_enable),
    .bist_a_write         (residue_bist_write),
    .bist_a_read          (residue_bist_read),
    .bist_a_address       (residue_bist_address),
    .bist_a_write_data    (residue_bist_write_data),
    .bist_b_read_data     (),
    .bist_b_memory_enable (1'b0),
    .bist_b_write         (1'b0),
    .bist_b_read          (1'b0),
    .bist_b_address       (8'd0),
    .bist_b_write_data    (16'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------
  // March test
  // ----------------------------------------------------------------
  imw_slice_bist u_slice_bist (
    .clk                        (clk_core),
    .rst_n                      (core_rst_n),
    .bist_start                 (bist_start),
    .traffic_hold               (traffic_hold),
    .bist_done                  (bist_done),
    .bist_fail                  (bist_fail),
    .bank0_bist_enable          (bank0_bist_enable),
    .bank0_bist_memory_enable   (bank0_bist_memory_enable),
    .bank0_bist_write           (bank0_bist_write),
    .bank0_bist_read            (bank0_bist_read),
    .bank0_bist_address         (bank0_bist_address),
    .bank0_bist_write_data      (bank0_bist_write_data),
    .bank0_read_data            (bank0_read_data),
    .bank1_bist_enable          (bank1_bist_enable),
    .bank1_bist_memory_enable   (bank1_bist_memory_enable),
    .bank1_bist_write           (bank1_bist_write),
    .bank1_bist_read            (bank1_bist_read),
    .bank1_bist_address         (bank1_bist_address),
    .bank1_bist_write_data      (bank1_bist_write_data),
    .bank1_read_data            (bank1_read_data),
    .residue_bist_enable        (residue_bist_enable),
    .residue_bist_memory_enable (residue_bist_memory_enable),
    .residue_bist_write         (residue_bist_write),
    .residue_bist_read          (residue_bist_read),
    .residue_bist_address       (residue_bist_address),
    .residue_bist_write_data    (residue_bist_write_data),
    .residue_read_data          (residue_read_data)
  );

endmodule
