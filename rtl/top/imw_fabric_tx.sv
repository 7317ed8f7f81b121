// ----------------------------------------------------------------
// imw_fabric_tx.sv : fabric slot timer and copy transmitter
// ----------------------------------------------------------------
module imw_fabric_tx (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        egress_clear,

  input  logic        fab_credit,
  input  logic        fab_frame_start,
  output logic [63:0] fab_data,
  output logic [7:0]  fab_ctrl,

  input  logic [71:0] head_entry,
  input  logic        head_empty,
  output logic        head_pop,

  output logic        slot_toggle,
  output logic [10:0] slot_info,

  output logic [7:0]  credit_gray,
  output logic [7:0]  complete_gray,
  output logic [7:0]  frame_error_gray,
  output logic [7:0]  discard_gray
);

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------
  logic credit_q;
  logic frame_start_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      credit_q      <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      credit_q      <= fab_credit;
      frame_start_q <= fab_frame_start;
    end
  end

  // ----------------------------------------------------------------
  // Slot timer
  // ----------------------------------------------------------------
  logic       slot_active_q;
  logic [2:0] beat_q;
  logic [7:0] slot_number_q;
  logic [1:0] seq_q;
  logic       aligned_q;
  logic       realign_pending_q;
  logic [2:0] realign_count_q;
  logic [1:0] realign_seq_q;
  logic       toggle_q;
  logic [10:0] info_q;

  logic       in_phase;
  logic       realign;
  logic       slot_last_beat;
  logic       normal_launch;
  logic       realign_launch;
  logic       slot_launch;
  logic [7:0] slot_number_next;
  logic [1:0] seq_next;
  logic       aligned_next;
  logic       frame_error;

  // The edge that sampled the frame start launched beat 0 of slot 255
  assign in_phase = aligned_q && slot_active_q && (beat_q == 3'd0) && (slot_number_q == 8'd255);
  assign realign  = frame_start_q && !in_phase;

  assign frame_error = realign && (aligned_q || realign_pending_q);

  assign slot_last_beat = slot_active_q && (beat_q == 3'd7);
  assign normal_launch  = slot_last_beat && !realign_pending_q && !realign;
  assign realign_launch = realign_pending_q && (realign_count_q == 3'd0) && !realign;
  assign slot_launch    = normal_launch || realign_launch;

  assign slot_number_next = realign_launch ? 8'd0 : slot_number_q + 8'd1;
  assign seq_next         = realign_launch ? realign_seq_q : seq_q + 2'd1;
  assign aligned_next     = realign_launch || aligned_q;

  // Reset state ends a slot 255 so the first edge launches slot 0
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      slot_active_q <= 1'b1;
      beat_q        <= 3'd7;
      slot_number_q <= 8'd255;
      seq_q         <= 2'd3;
      aligned_q     <= 1'b0;
      toggle_q      <= 1'b0;
      info_q        <= '0;
    end else if (slot_launch) begin
      slot_active_q <= 1'b1;
      beat_q        <= 3'd0;
      slot_number_q <= slot_number_next;
      seq_q         <= seq_next;
      aligned_q     <= aligned_next;
      toggle_q      <= !toggle_q;
      info_q        <= {aligned_next, seq_next, slot_number_next};
    end else if (slot_last_beat) begin
      slot_active_q <= 1'b0;
    end else if (slot_active_q) begin
      beat_q        <= beat_q + 3'd1;
    end
  end

  // Realignment: slot 0 starts 8 edges after the sampling edge
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      realign_pending_q <= 1'b0;
      realign_count_q   <= 3'd0;
      realign_seq_q     <= 2'd0;
    end else if (realign) begin
      realign_pending_q <= 1'b1;
      realign_count_q   <= 3'd6;
      realign_seq_q     <= seq_q + 2'd3;
    end else if (realign_launch) begin
      realign_pending_q <= 1'b0;
    end else if (realign_pending_q) begin
      realign_count_q   <= realign_count_q - 3'd1;
    end
  end

  assign slot_toggle = toggle_q;
  assign slot_info   = info_q;

  // ----------------------------------------------------------------
  // Egress head check
  // ----------------------------------------------------------------
  logic        sending_q;
  logic        discarding_q;
  logic [2:0]  discard_left_q;
  logic [63:0] data_q;
  logic [7:0]  ctrl_q;

  logic [63:0] head_data;
  logic        head_first;
  logic        head_response;
  logic [3:0]  head_class;
  logic [1:0]  head_tag;
  logic [1:0]  tag_distance;
  logic        head_check;
  logic        start_send;
  logic        start_discard;
  logic        continue_send;
  logic        send_beat;
  logic        discard_pop;
  logic        copy_complete;

  assign head_data     = head_entry[63:0];
  assign head_first    = head_entry[64];
  assign head_response = head_entry[65];
  assign head_class    = head_entry[69:66];
  assign head_tag      = head_entry[71:70];

  // Distance 0 sends, 1 waits for the next slot, 2 and 3 are stale. No
  // copy is prepared for slot 0 of a realignment, so its head is dropped
  // whatever its tag. A copy removed by an earlier realignment can wait
  // there with a matching tag after a second frame start.
  assign tag_distance  = head_tag - seq_next;
  assign head_check    = slot_launch && !discarding_q && !head_empty && head_first;
  assign start_send    = head_check && !realign_launch && (tag_distance == 2'd0);
  assign start_discard = head_check && (realign_launch || tag_distance[1]);

  assign continue_send = sending_q && slot_active_q && (beat_q != 3'd7);
  assign send_beat     = continue_send && !head_empty;
  assign discard_pop   = discarding_q && !head_empty;
  // A copy is complete on the edge at which the fabric samples its last beat
  assign copy_complete = ctrl_q[0] && ctrl_q[2];

  assign head_pop = start_send || send_beat || start_discard || discard_pop;

  // A traffic reset reaches these registers through the clear handshake,
  // on a clk_fab edge, so the outputs and the K counter see the same cut
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      sending_q <= 1'b0;
    end else if (egress_clear) begin
      sending_q <= 1'b0;
    end else if (slot_launch) begin
      sending_q <= start_send;
    end else if (slot_last_beat) begin
      sending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      discarding_q   <= 1'b0;
      discard_left_q <= 3'd0;
    end else if (egress_clear) begin
      discarding_q   <= 1'b0;
      discard_left_q <= 3'd0;
    end else if (start_discard) begin
      discarding_q   <= 1'b1;
      discard_left_q <= 3'd7;
    end else if (discard_pop) begin
      discarding_q   <= (discard_left_q != 3'd1);
      discard_left_q <= discard_left_q - 3'd1;
    end
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      data_q <= '0;
      ctrl_q <= '0;
    end else if (egress_clear) begin
      data_q <= '0;
      ctrl_q <= '0;
    end else if (start_send) begin
      data_q <= head_data;
      ctrl_q <= {head_class, head_response, 1'b0, 1'b1, 1'b1};
    end else if (send_beat) begin
      data_q <= head_data;
      ctrl_q <= {head_class, head_response, (beat_q == 3'd6), 1'b0, 1'b1};
    end else begin
      data_q <= '0;
      ctrl_q <= '0;
    end
  end

  assign fab_data = data_q;
  assign fab_ctrl = ctrl_q;

  // ----------------------------------------------------------------
  // Credit returns
  // ----------------------------------------------------------------
  // A discarded copy returns its credit in a later cycle without a pulse,
  // so the credit counter never steps twice in one cycle.
  logic [5:0] return_pending_q;
  logic       return_now;

  assign return_now = !credit_q && (return_pending_q != 6'd0);

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      return_pending_q <= 6'd0;
    end else if (start_discard != return_now) begin
      if (start_discard) begin
        return_pending_q <= return_pending_q + 6'd1;
      end else begin
        return_pending_q <= return_pending_q - 6'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Counters toward clk_core
  // ----------------------------------------------------------------
  logic [7:0] credit_total;
  logic [7:0] complete_total;

  imw_gray_counter #(
    .WIDTH (8)
  ) u_credit_count (
    .clk       (clk_fab),
    .rst_n     (fab_rst_n),
    .increment (credit_q || return_now),
    .gray      (credit_gray),
    .count     (credit_total)
  );

  // A completion and a discard on one edge step K twice, the second
  // step in the next cycle, which holds neither.
  logic complete_carry_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      complete_carry_q <= 1'b0;
    end else begin
      complete_carry_q <= copy_complete && start_discard;
    end
  end

  imw_gray_counter #(
    .WIDTH (8)
  ) u_complete_count (
    .clk       (clk_fab),
    .rst_n     (fab_rst_n),
    .increment (copy_complete || start_discard || complete_carry_q),
    .gray      (complete_gray),
    .count     (complete_total)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  imw_gray_counter #(
    .WIDTH (8)
  ) u_frame_error_count (
    .clk       (clk_fab),
    .rst_n     (fab_rst_n),
    .increment (frame_error),
    .gray      (frame_error_gray),
    .count     ()
  );

  imw_gray_counter #(
    .WIDTH (8)
  ) u_discard_count (
    .clk       (clk_fab),
    .rst_n     (fab_rst_n),
    .increment (start_discard),
    .gray      (discard_gray),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  underrun_in_copy : assert property (
    @(posedge clk_fab) disable iff (!fab_rst_n || egress_clear)
    continue_send |-> !head_empty
  ) else $error("fabric underrun inside a copy");

  // Every copy sent holds a credit that is not yet returned
  copy_without_credit : assert property (
    @(posedge clk_fab) disable iff (!fab_rst_n || egress_clear)
    start_send |-> ((credit_total + {2'd0, return_pending_q} - complete_total) != 8'd0)
  ) else $error("copy sent without credit");

  complete_carry_alone : assert property (
    @(posedge clk_fab) disable iff (!fab_rst_n)
    complete_carry_q |-> !(copy_complete || start_discard)
  ) else $error("completion carry meets another completion or discard");

  return_overflow : assert property (
    @(posedge clk_fab) disable iff (!fab_rst_n)
    start_discard |-> (return_pending_q != 6'h3f)
  ) else $error("credit return counter overflow");

endmodule
