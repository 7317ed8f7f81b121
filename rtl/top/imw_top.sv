// ----------------------------------------------------------------
// imw_top.sv : four ingress slices and the central top strip
// ----------------------------------------------------------------
module imw_top (
  input  logic        clk_rx0,
  input  logic        rst_rx0_n,
  input  logic [15:0] rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_first,
  output logic        rx0_ready,
  input  logic [6:0]  slice0_scan_in,
  output logic [6:0]  slice0_scan_out,

  input  logic        clk_rx1,
  input  logic        rst_rx1_n,
  input  logic [15:0] rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_first,
  output logic        rx1_ready,
  input  logic [6:0]  slice1_scan_in,
  output logic [6:0]  slice1_scan_out,

  input  logic        clk_rx2,
  input  logic        rst_rx2_n,
  input  logic [15:0] rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_first,
  output logic        rx2_ready,
  input  logic [6:0]  slice2_scan_in,
  output logic [6:0]  slice2_scan_out,

  input  logic        clk_rx3,
  input  logic        rst_rx3_n,
  input  logic [15:0] rx3_data,
  input  logic        rx3_valid,
  input  logic        rx3_first,
  output logic        rx3_ready,
  input  logic [6:0]  slice3_scan_in,
  output logic [6:0]  slice3_scan_out,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic [63:0] fab_data,
  output logic [7:0]  fab_ctrl,
  input  logic        fab_credit,
  input  logic        fab_frame_start,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // The march hold is masked in scan test so every reset stays on a pin
  logic top_hold;
  logic traffic_raw_n;
  logic core_rst_n;
  logic traffic_rst_n;
  logic fab_rst_sync_n;
  logic tck_rst_n;

  assign traffic_raw_n = rst_core_n && (!top_hold || test_mode);

  imw_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  imw_reset_sync u_traffic_reset (
    .clk         (clk_core),
    .async_rst_n (traffic_raw_n),
    .test_mode   (test_mode),
    .sync_rst_n  (traffic_rst_n)
  );

  imw_reset_sync u_fab_reset (
    .clk         (clk_fab),
    .async_rst_n (rst_fab_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fab_rst_sync_n)
  );

  imw_reset_sync u_tck_reset (
    .clk         (tck),
    .async_rst_n (trst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tck_rst_n)
  );

  // A traffic reset reaches the fabric side, and a fabric reset the core
  // side, through the clear handshake, on an edge of the other clock
  logic egress_core_clear;
  logic egress_core_zero;
  logic egress_fab_clear;
  logic egress_fab_zero;

  imw_clear_link u_egress_link (
    .clk_main   (clk_core),
    .main_rst_n (traffic_rst_n),
    .main_clear (egress_core_clear),
    .main_zero  (egress_core_zero),
    .clk_far    (clk_fab),
    .far_rst_n  (fab_rst_sync_n),
    .far_clear  (egress_fab_clear),
    .far_zero   (egress_fab_zero)
  );

  // ----------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------
  // Slices 0 and 3 sit at the ends, so their outer inputs are tied off.
  // Slices 1 and 2 carry their outer neighbour's beats, offers and grants.
  logic [63:0] beat_data [4];
  logic [7:0]  beat_ctrl [4];
  logic [16:0] offer [4];
  logic [16:0] far_offer [2];
  logic [6:0]  outer_grant [2];
  logic [6:0]  grant;
  logic        bist_start;
  logic [3:0]  slice_bist_done;
  logic [2:0]  slice_bist_fail [4];

  // The end slices' far offer and outer grant lead nowhere
  /* verilator lint_off PINCONNECTEMPTY */

  imw_slice u_slice0 (
    .clk_rx          (clk_rx0),
    .rst_rx_n        (rst_rx0_n),
    .rx_data         (rx0_data),
    .rx_valid        (rx0_valid),
    .rx_first        (rx0_first),
    .rx_ready        (rx0_ready),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice0_scan_in),
    .scan_out        (slice0_scan_out),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[0]),
    .bist_fail       (slice_bist_fail[0]),
    .slice_id        (2'd0),
    .inner_beat_data (beat_data[0]),
    .inner_beat_ctrl (beat_ctrl[0]),
    .inner_offer     (offer[0]),
    .inner_far_offer (),
    .inner_grant     (outer_grant[0]),
    .outer_beat_data (64'd0),
    .outer_beat_ctrl (8'd0),
    .outer_offer     (17'd0),
    .outer_grant     ()
  );

  imw_slice u_slice1 (
    .clk_rx          (clk_rx1),
    .rst_rx_n        (rst_rx1_n),
    .rx_data         (rx1_data),
    .rx_valid        (rx1_valid),
    .rx_first        (rx1_first),
    .rx_ready        (rx1_ready),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice1_scan_in),
    .scan_out        (slice1_scan_out),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[1]),
    .bist_fail       (slice_bist_fail[1]),
    .slice_id        (2'd1),
    .inner_beat_data (beat_data[1]),
    .inner_beat_ctrl (beat_ctrl[1]),
    .inner_offer     (offer[1]),
    .inner_far_offer (far_offer[0]),
    .inner_grant     (grant),
    .outer_beat_data (beat_data[0]),
    .outer_beat_ctrl (beat_ctrl[0]),
    .outer_offer     (offer[0]),
    .outer_grant     (outer_grant[0])
  );

  imw_slice u_slice2 (
    .clk_rx          (clk_rx2),
    .rst_rx_n        (rst_rx2_n),
    .rx_data         (rx2_data),
    .rx_valid        (rx2_valid),
    .rx_first        (rx2_first),
    .rx_ready        (rx2_ready),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice2_scan_in),
    .scan_out        (slice2_scan_out),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[2]),
    .bist_fail       (slice_bist_fail[2]),
    .slice_id        (2'd2),
    .inner_beat_data (beat_data[2]),
    .inner_beat_ctrl (beat_ctrl[2]),
    .inner_offer     (offer[2]),
    .inner_far_offer (far_offer[1]),
    .inner_grant     (grant),
    .outer_beat_data (beat_data[3]),
    .outer_beat_ctrl (beat_ctrl[3]),
    .outer_offer     (offer[3]),
    .outer_grant     (outer_grant[1])
  );

  imw_slice u_slice3 (
    .clk_rx          (clk_rx3),
    .rst_rx_n        (rst_rx3_n),
    .rx_data         (rx3_data),
    .rx_valid        (rx3_valid),
    .rx_first        (rx3_first),
    .rx_ready        (rx3_ready),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice3_scan_in),
    .scan_out        (slice3_scan_out),
    .bist_start      (bist_start),
    .bist_done       (slice_bist_done[3]),
    .bist_fail       (slice_bist_fail[3]),
    .slice_id        (2'd3),
    .inner_beat_data (beat_data[3]),
    .inner_beat_ctrl (beat_ctrl[3]),
    .inner_offer     (offer[3]),
    .inner_far_offer (),
    .inner_grant     (outer_grant[1]),
    .outer_beat_data (64'd0),
    .outer_beat_ctrl (8'd0),
    .outer_offer     (17'd0),
    .outer_grant     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------
  // Slot engine
  // ----------------------------------------------------------------
  logic        slot_toggle;
  logic [10:0] slot_info;
  logic        calendar_read;
  logic [7:0]  calendar_address;
  logic [15:0] calendar_word;
  logic        calendar_valid;
  logic        active_calendar;
  logic        swap_pending;
  logic        swap_request;
  logic [7:0]  credit_gray;
  logic [7:0]  complete_gray;
  logic [7:0]  frame_error_gray;
  logic [7:0]  discard_gray;
  logic        egress_ready;
  logic [7:0]  credits;
  logic        aligned;
  logic        answer_ready;
  logic        config_idle;
  logic        read_granted;
  logic        answer_granted;
  logic        answer_start;
  logic        tag_valid;
  logic [1:0]  tag;

  imw_slot_engine u_slot_engine (
    .clk              (clk_core),
    .rst_n            (traffic_rst_n),
    .core_rst_n       (core_rst_n),
    .slot_toggle      (slot_toggle),
    .slot_info        (slot_info),
    .calendar_read    (calendar_read),
    .calendar_address (calendar_address),
    .calendar_word    (calendar_word),
    .calendar_valid   (calendar_valid),
    .offer0           (far_offer[0]),
    .offer1           (offer[1]),
    .offer2           (offer[2]),
    .offer3           (far_offer[1]),
    .grant            (grant),
    .credit_gray      (credit_gray),
    .complete_gray    (complete_gray),
    .egress_ready     (egress_ready),
    .credits          (credits),
    .aligned          (aligned),
    .answer_ready     (answer_ready),
    .config_idle      (config_idle),
    .read_granted     (read_granted),
    .answer_granted   (answer_granted),
    .answer_start     (answer_start),
    .tag_valid        (tag_valid),
    .tag              (tag)
  );

  // ----------------------------------------------------------------
  // Calendars
  // ----------------------------------------------------------------
  logic        shadow_access;
  logic        shadow_write;
  logic [7:0]  shadow_address;
  logic [15:0] shadow_write_data;
  logic [15:0] shadow_read_data;

  logic        cal0_bist_enable;
  logic        cal0_bist_memory_enable;
  logic        cal0_bist_write;
  logic        cal0_bist_read;
  logic [7:0]  cal0_bist_address;
  logic [15:0] cal0_bist_write_data;
  logic [15:0] cal0_read_data;
  logic        cal1_bist_enable;
  logic        cal1_bist_memory_enable;
  logic        cal1_bist_write;
  logic        cal1_bist_read;
  logic [7:0]  cal1_bist_address;
  logic [15:0] cal1_bist_write_data;
  logic [15:0] cal1_read_data;

  imw_calendar u_calendar (
    .clk                     (clk_core),
    .rst_n                   (traffic_rst_n),
    .engine_read             (calendar_read),
    .engine_address          (calendar_address),
    .engine_word             (calendar_word),
    .shadow_access           (shadow_access),
    .shadow_write            (shadow_write),
    .shadow_address          (shadow_address),
    .shadow_write_data       (shadow_write_data),
    .shadow_read_data        (shadow_read_data),
    .swap_request            (swap_request),
    .calendar_valid          (calendar_valid),
    .active_calendar         (active_calendar),
    .swap_pending            (swap_pending),
    .cal0_bist_enable        (cal0_bist_enable),
    .cal0_bist_memory_enable (cal0_bist_memory_enable),
    .cal0_bist_write         (cal0_bist_write),
    .cal0_bist_read          (cal0_bist_read),
    .cal0_bist_address       (cal0_bist_address),
    .cal0_bist_write_data    (cal0_bist_write_data),
    .cal0_read_data          (cal0_read_data),
    .cal1_bist_enable        (cal1_bist_enable),
    .cal1_bist_memory_enable (cal1_bist_memory_enable),
    .cal1_bist_write         (cal1_bist_write),
    .cal1_bist_read          (cal1_bist_read),
    .cal1_bist_address       (cal1_bist_address),
    .cal1_bist_write_data    (cal1_bist_write_data),
    .cal1_read_data          (cal1_read_data)
  );

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------
  logic [63:0] west_data;
  logic [7:0]  west_ctrl;
  logic [7:0]  east_ctrl;
  logic        answer_valid;
  logic        answer_first;
  logic [63:0] answer_data;
  logic        head_pop;
  logic [71:0] head_entry;
  logic        head_empty;

  imw_egress u_egress (
    .clk_core          (clk_core),
    .traffic_rst_n     (traffic_rst_n),
    .core_clear        (egress_core_clear),
    .core_zero         (egress_core_zero),
    .scan_en           (scan_en),
    .west_beat_data    (beat_data[1]),
    .west_beat_ctrl    (beat_ctrl[1]),
    .east_beat_data    (beat_data[2]),
    .east_beat_ctrl    (beat_ctrl[2]),
    .west_data_q       (west_data),
    .west_ctrl_q       (west_ctrl),
    .east_ctrl_q       (east_ctrl),
    .tag_valid         (tag_valid),
    .tag               (tag),
    .answer_valid      (answer_valid),
    .answer_first      (answer_first),
    .answer_data       (answer_data),
    .egress_ready      (egress_ready),
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_sync_n),
    .fab_clear         (egress_fab_clear),
    .fab_zero          (egress_fab_zero),
    .head_pop          (head_pop),
    .head_entry        (head_entry),
    .head_empty        (head_empty)
  );

  // ----------------------------------------------------------------
  // Fabric transmitter
  // ----------------------------------------------------------------
  imw_fabric_tx u_fabric_tx (
    .clk_fab          (clk_fab),
    .fab_rst_n        (fab_rst_sync_n),
    .egress_clear     (egress_fab_clear),
    .fab_credit       (fab_credit),
    .fab_frame_start  (fab_frame_start),
    .fab_data         (fab_data),
    .fab_ctrl         (fab_ctrl),
    .head_entry       (head_entry),
    .head_empty       (head_empty),
    .head_pop         (head_pop),
    .slot_toggle      (slot_toggle),
    .slot_info        (slot_info),
    .credit_gray      (credit_gray),
    .complete_gray    (complete_gray),
    .frame_error_gray (frame_error_gray),
    .discard_gray     (discard_gray)
  );

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  imw_config_unit u_config_unit (
    .clk               (clk_core),
    .rst_n             (traffic_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .west_data         (west_data),
    .west_ctrl         (west_ctrl),
    .east_ctrl         (east_ctrl),
    .read_granted      (read_granted),
    .answer_granted    (answer_granted),
    .answer_start      (answer_start),
    .answer_ready      (answer_ready),
    .config_idle       (config_idle),
    .answer_valid      (answer_valid),
    .answer_first      (answer_first),
    .answer_data       (answer_data),
    .calendar_valid    (calendar_valid),
    .active_calendar   (active_calendar),
    .swap_pending      (swap_pending),
    .aligned           (aligned),
    .credits           (credits),
    .swap_request      (swap_request),
    .shadow_access     (shadow_access),
    .shadow_write      (shadow_write),
    .shadow_address    (shadow_address),
    .shadow_write_data (shadow_write_data),
    .shadow_read_data  (shadow_read_data),
    .frame_error_gray  (frame_error_gray),
    .discard_gray      (discard_gray),
    .egress_ready      (egress_ready)
  );

  // ----------------------------------------------------------------
  // Memory test
  // ----------------------------------------------------------------
  logic       top_bist_done;
  logic [1:0] top_bist_fail;
  logic       tap_start;
  logic       tap_done;
  logic [13:0] tap_fail;

  imw_top_bist u_top_bist (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .bist_start              (bist_start),
    .traffic_hold            (top_hold),
    .bist_done               (top_bist_done),
    .bist_fail               (top_bist_fail),
    .cal0_bist_enable        (cal0_bist_enable),
    .cal0_bist_memory_enable (cal0_bist_memory_enable),
    .cal0_bist_write         (cal0_bist_write),
    .cal0_bist_read          (cal0_bist_read),
    .cal0_bist_address       (cal0_bist_address),
    .cal0_bist_write_data    (cal0_bist_write_data),
    .cal0_read_data          (cal0_read_data),
    .cal1_bist_enable        (cal1_bist_enable),
    .cal1_bist_memory_enable (cal1_bist_memory_enable),
    .cal1_bist_write         (cal1_bist_write),
    .cal1_bist_read          (cal1_bist_read),
    .cal1_bist_address       (cal1_bist_address),
    .cal1_bist_write_data    (cal1_bist_write_data),
    .cal1_read_data          (cal1_read_data)
  );

  imw_mbist_link u_mbist_link (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .tck        (tck),
    .tck_rst_n  (tck_rst_n),
    .tap_start  (tap_start),
    .bist_start (bist_start),
    .unit_done  ({top_bist_done, slice_bist_done}),
    .unit_fail  ({top_bist_fail, slice_bist_fail[3], slice_bist_fail[2], slice_bist_fail[1], slice_bist_fail[0]}),
    .tap_done   (tap_done),
    .tap_fail   (tap_fail)
  );

  imw_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (test_mode),
    .mbist_start (tap_start),
    .mbist_done  (tap_done),
    .mbist_fail  (tap_fail)
  );

  // Chains are stitched after synthesis
  assign scan_out = 6'd0;

endmodule
