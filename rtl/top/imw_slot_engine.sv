// ----------------------------------------------------------------
// imw_slot_engine.sv : slot events, arbitration and credit count
// ----------------------------------------------------------------
module imw_slot_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        slot_toggle,
  input  logic [10:0] slot_info,

  output logic        calendar_read,
  output logic [7:0]  calendar_address,
  // Bits 14:4 are reserved and have no effect
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] calendar_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        calendar_valid,

  input  logic [16:0] offer0,
  input  logic [16:0] offer1,
  input  logic [16:0] offer2,
  input  logic [16:0] offer3,
  output logic [6:0]  grant,

  input  logic [7:0]  credit_gray,
  input  logic [7:0]  complete_gray,
  input  logic        egress_ready,
  output logic [7:0]  credits,
  output logic        aligned,

  input  logic        answer_ready,
  input  logic        config_idle,
  output logic        read_granted,
  output logic        answer_granted,
  output logic        answer_start,

  output logic        tag_valid,
  output logic [1:0]  tag
);

  // ----------------------------------------------------------------
  // Slot event
  // ----------------------------------------------------------------
  logic        toggle_sync;
  logic        toggle_seen_q;
  logic        event_edge;
  logic [3:0]  since_event_q;
  logic        event_accept;
  logic [7:0]  slot_q;
  logic [1:0]  seq_q;
  logic        aligned_q;

  imw_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (slot_toggle),
    .sync_out (toggle_sync)
  );

  assign event_edge = toggle_sync ^ toggle_seen_q;

  // Events closer than 8 cycles are dropped, so slot pipelines never overlap
  assign event_accept = event_edge && since_event_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      since_event_q <= 4'd8;
    end else begin
      toggle_seen_q <= toggle_sync;
      if (event_accept) begin
        since_event_q <= 4'd1;
      end else if (!since_event_q[3]) begin
        since_event_q <= since_event_q + 4'd1;
      end
    end
  end

  // The slot bus is stable for the whole slot and is captured only
  // after the synchronized toggle edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q    <= 8'd0;
      seq_q     <= 2'd0;
      aligned_q <= 1'b0;
    end else if (event_accept) begin
      slot_q    <= slot_info[7:0];
      seq_q     <= slot_info[9:8];
      aligned_q <= slot_info[10];
    end
  end

  assign aligned = aligned_q;

  // ----------------------------------------------------------------
  // Calendar read, c0 and c1
  // ----------------------------------------------------------------
  logic read_stage_q;
  logic word_stage_q;
  logic decide_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_q <= 1'b0;
      word_stage_q <= 1'b0;
      decide_q     <= 1'b0;
    end else begin
      read_stage_q <= event_accept;
      word_stage_q <= read_stage_q;
      decide_q     <= word_stage_q;
    end
  end

  assign calendar_read    = read_stage_q;
  assign calendar_address = slot_q + 8'd2;

  // ----------------------------------------------------------------
  // Offer registers
  // ----------------------------------------------------------------
  logic [16:0] offer_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_q[0] <= '0;
      offer_q[1] <= '0;
      offer_q[2] <= '0;
      offer_q[3] <= '0;
    end else begin
      offer_q[0] <= offer0;
      offer_q[1] <= offer1;
      offer_q[2] <= offer2;
      offer_q[3] <= offer3;
    end
  end

  // ----------------------------------------------------------------
  // Credit count
  // ----------------------------------------------------------------
  logic [7:0] credit_total;
  logic [7:0] complete_total;
  logic [7:0] granted_q;
  logic [7:0] available;
  logic       credit_ok;
  logic       grant_copy;

  imw_gray_receiver #(
    .WIDTH  (8),
    .STAGES (3)
  ) u_credit_receiver (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .gray_in (credit_gray),
    .binary  (credit_total)
  );

  imw_gray_receiver #(
    .WIDTH  (8),
    .STAGES (3)
  ) u_complete_receiver (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .gray_in (complete_gray),
    .binary  (complete_total)
  );

  // While the egress is held in reset nothing is in flight, so the grant
  // count restarts from the copies the fabric has finished or discarded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q <= 8'd0;
    end else if (!egress_ready) begin
      granted_q <= complete_total;
    end else if (grant_copy) begin
      granted_q <= granted_q + 8'd1;
    end
  end

  assign available = egress_ready ? (credit_total - granted_q) : 8'd0;
  assign credit_ok = (available != 8'd0);
  assign credits   = available;

  // ----------------------------------------------------------------
  // Decision, c2
  // ----------------------------------------------------------------
  logic       slot_enable;
  logic [3:0] slot_class;
  logic [3:0] request;
  logic [1:0] last_q [16];
  logic [1:0] last;
  logic [1:0] chosen;
  logic       found;
  logic [8:0] waited_q;
  logic       forced;
  logic       config_pending;
  logic       data_ok;
  logic       answer_ok;
  logic       read_ok;
  logic       frame_tick;

  assign slot_enable = calendar_word[15];
  assign slot_class  = calendar_word[3:0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request[s] = offer_q[s][{1'b0, slot_class}];
    end
  end

  assign last = last_q[slot_class];

  // Round robin: the first requesting slice after the last one granted
  always_comb begin
    chosen = last;
    found  = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (!found && request[2'(last + 2'(k))]) begin
        chosen = 2'(last + 2'(k));
        found  = 1'b1;
      end
    end
  end

  assign forced         = waited_q[8];
  assign config_pending = answer_ready || (offer_q[0][16] && config_idle);

  assign data_ok    = decide_q && !forced && slot_enable && calendar_valid && aligned_q && credit_ok && found;
  assign answer_ok  = decide_q && !data_ok && answer_ready && aligned_q && credit_ok;
  assign read_ok    = decide_q && !data_ok && !answer_ready && offer_q[0][16] && config_idle;
  assign grant_copy = data_ok || answer_ok;
  assign frame_tick = decide_q && (slot_q == 8'd254) && credit_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        last_q[c] <= 2'd3;
      end
    end else if (data_ok) begin
      last_q[slot_class] <= chosen;
    end
  end

  // Waiting configuration item, forced after 256 decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited_q <= 9'd0;
    end else if (decide_q) begin
      if (answer_ok || read_ok || !config_pending) begin
        waited_q <= 9'd0;
      end else if (!forced) begin
        waited_q <= waited_q + 9'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Grant register
  // ----------------------------------------------------------------
  // The grant crosses half the outline in c3, so nothing follows this flop.
  // A frame tick follows the slot-0 command one cycle later.
  logic [6:0] grant_q;
  logic       tick_q;
  logic       read_granted_q;
  logic       answer_granted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q          <= 7'd0;
      tick_q           <= 1'b0;
      read_granted_q   <= 1'b0;
      answer_granted_q <= 1'b0;
    end else begin
      tick_q           <= frame_tick;
      read_granted_q   <= read_ok;
      answer_granted_q <= answer_ok;
      if (data_ok) begin
        grant_q <= {1'b1, chosen, slot_class};
      end else if (read_ok) begin
        grant_q <= 7'b000_0001;
      end else if (tick_q) begin
        grant_q <= 7'b000_0010;
      end else begin
        grant_q <= 7'd0;
      end
    end
  end

  assign grant          = grant_q;
  assign read_granted   = read_granted_q;
  assign answer_granted = answer_granted_q;

  // ----------------------------------------------------------------
  // Tag delay line, c2 to c10
  // ----------------------------------------------------------------
  logic       delay_active_q;
  logic [2:0] delay_count_q;
  logic       delay_answer_q;
  logic [1:0] delay_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active_q <= 1'b0;
      delay_count_q  <= 3'd0;
      delay_answer_q <= 1'b0;
      delay_tag_q    <= 2'd0;
    end else if (grant_copy) begin
      delay_active_q <= 1'b1;
      delay_count_q  <= 3'd7;
      delay_answer_q <= answer_ok;
      delay_tag_q    <= seq_q + 2'd2;
    end else if (delay_active_q) begin
      delay_active_q <= (delay_count_q != 3'd0);
      delay_count_q  <= delay_count_q - 3'd1;
    end
  end

  assign tag_valid    = delay_active_q && (delay_count_q == 3'd0);
  assign tag          = delay_tag_q;
  assign answer_start = delay_active_q && delay_answer_q && (delay_count_q == 3'd1);

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  delay_line_overlap : assert property (
    @(posedge clk) disable iff (!rst_n)
    grant_copy |-> (!delay_active_q || (delay_count_q == 3'd0))
  ) else $error("copy granted while the tag delay line is busy");

endmodule
