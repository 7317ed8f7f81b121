// ----------------------------------------------------------------
// imw_config_unit.sv : configuration registers, answers and counters
// ----------------------------------------------------------------
module imw_config_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [63:0] west_data,
  // Bits 7:6 carry no event or configuration field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  west_ctrl,
  input  logic [7:0]  east_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        read_granted,
  input  logic        answer_granted,
  input  logic        answer_start,
  output logic        answer_ready,
  output logic        config_idle,
  output logic        answer_valid,
  output logic        answer_first,
  output logic [63:0] answer_data,

  input  logic        calendar_valid,
  input  logic        active_calendar,
  input  logic        swap_pending,
  input  logic        aligned,
  input  logic [7:0]  credits,
  output logic        swap_request,

  output logic        shadow_access,
  output logic        shadow_write,
  output logic [7:0]  shadow_address,
  output logic [15:0] shadow_write_data,
  input  logic [15:0] shadow_read_data,

  input  logic [7:0]  frame_error_gray,
  input  logic [7:0]  discard_gray,
  input  logic        egress_ready
);

  localparam logic [31:0] IDENT = 32'h494D_5701;

  // ----------------------------------------------------------------
  // Configuration beat intake
  // ----------------------------------------------------------------
  logic        config_beat;
  logic [2:0]  beat_index;
  logic [2:0]  next_index_q;
  logic        op_valid_q;
  logic [2:0]  op_index_q;
  logic [63:0] op_beat_q;
  logic        op_clk;

  assign config_beat = west_ctrl[0] && west_ctrl[3];
  assign beat_index  = west_ctrl[1] ? 3'd0 : next_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q <= 3'd0;
      op_valid_q   <= 1'b0;
      op_index_q   <= 3'd0;
    end else begin
      op_valid_q <= config_beat;
      if (config_beat) begin
        next_index_q <= beat_index + 3'd1;
        op_index_q   <= beat_index;
      end
    end
  end

  imw_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (config_beat),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_beat_q <= west_data;
  end

  // ----------------------------------------------------------------
  // Operation decode and execution, one cycle after the beat
  // ----------------------------------------------------------------
  logic        header;
  logic        operation;
  logic        op_write;
  logic [15:0] op_address;
  logic [15:0] op_data;
  logic [3:0]  register_select;
  logic        select_drops;
  logic        select_shadow;
  logic        mapped;
  logic        counter_write;

  assign header     = op_valid_q && (op_index_q == 3'd0);
  assign operation  = op_valid_q && !header && op_beat_q[63];
  assign op_write   = op_beat_q[62];
  assign op_address = op_beat_q[47:32];
  assign op_data    = op_beat_q[15:0];

  assign select_drops  = (op_address[15:4] == 12'h001);
  assign select_shadow = (op_address[15:8] == 8'h01);

  // Register select: 1 to 6 single registers, 8 drops, 9 shadow, 0 none
  always_comb begin
    case (op_address)
      16'h0000: register_select = 4'd1;
      16'h0001: register_select = 4'd2;
      16'h0002: register_select = 4'd3;
      16'h0003: register_select = 4'd4;
      16'h0004: register_select = 4'd5;
      16'h0005: register_select = 4'd6;
      default:  register_select = select_drops ? 4'd8 : (select_shadow ? 4'd9 : 4'd0);
    endcase
  end

  assign mapped        = (register_select != 4'd0);
  assign counter_write = operation && op_write;

  assign swap_request = counter_write && (register_select == 4'd2) && op_data[0];

  assign shadow_access     = operation && select_shadow;
  assign shadow_write      = op_write;
  assign shadow_address    = op_address[7:0];
  assign shadow_write_data = op_data;

  // ----------------------------------------------------------------
  // Answer word pipeline
  // ----------------------------------------------------------------
  // Register values are sampled in the cycle after the operation, before
  // the next operation takes effect. Shadow reads return a cycle later,
  // so both kinds are written into the answer buffer two cycles after
  // execution.
  logic        stage2_valid_q;
  logic [2:0]  stage2_index_q;
  logic [31:0] stage2_high_q;
  logic [3:0]  stage2_select_q;
  logic        stage2_write_q;
  logic [3:0]  stage2_counter_q;
  logic [15:0] stage2_data_q;
  logic        stage3_valid_q;
  logic [2:0]  stage3_index_q;
  logic [31:0] stage3_high_q;
  logic        stage3_shadow_read_q;
  logic [31:0] value_q;
  logic [31:0] value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q   <= 1'b0;
      stage2_index_q   <= 3'd0;
      stage2_high_q    <= '0;
      stage2_select_q  <= 4'd0;
      stage2_write_q   <= 1'b0;
      stage2_counter_q <= 4'd0;
      stage2_data_q    <= '0;
    end else begin
      stage2_valid_q <= op_valid_q && !header;
      if (op_valid_q) begin
        stage2_index_q   <= op_index_q;
        stage2_high_q    <= operation ? {op_beat_q[63:62], !mapped, 13'd0, op_address} : 32'd0;
        stage2_select_q  <= operation ? register_select : 4'd0;
        stage2_write_q   <= op_write;
        stage2_counter_q <= op_address[3:0];
        stage2_data_q    <= op_data;
      end
    end
  end

  logic [15:0] drop_count [16];
  logic [15:0] frame_errors;
  logic [15:0] discards;

  always_comb begin
    case (stage2_select_q)
      4'd1:    value = IDENT;
      4'd2:    value = {31'd0, swap_pending};
      4'd3:    value = {28'd0, aligned, swap_pending, active_calendar, calendar_valid};
      4'd4:    value = {24'd0, credits};
      4'd5:    value = {16'd0, frame_errors};
      4'd6:    value = {16'd0, discards};
      4'd8:    value = {16'd0, drop_count[stage2_counter_q]};
      4'd9:    value = {16'd0, stage2_write_q ? stage2_data_q : 16'd0};
      default: value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid_q       <= 1'b0;
      stage3_index_q       <= 3'd0;
      stage3_high_q        <= '0;
      stage3_shadow_read_q <= 1'b0;
      value_q              <= '0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      if (stage2_valid_q) begin
        stage3_index_q       <= stage2_index_q;
        stage3_high_q        <= stage2_high_q;
        stage3_shadow_read_q <= (stage2_select_q == 4'd9) && !stage2_write_q;
        value_q              <= value;
      end
    end
  end

  // ----------------------------------------------------------------
  // Answer buffer, 8 x 64
  // ----------------------------------------------------------------
  logic [63:0] entry_data;
  logic [7:0]  entry_write;
  logic [7:0]  entry_clk;
  logic [63:0] answer_entry [8];

  assign entry_data = header ? op_beat_q : {stage3_high_q, stage3_shadow_read_q ? {16'd0, shadow_read_data} : value_q};

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [63:0] entry_q;

    assign entry_write[i] = (header && (i == 0)) || (stage3_valid_q && (stage3_index_q == 3'(i)));

    imw_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= entry_data;
    end

    assign answer_entry[i] = entry_q;
  end

  // ----------------------------------------------------------------
  // Answer state
  // ----------------------------------------------------------------
  logic       busy_q;
  logic       ready_q;
  logic       last_written;
  logic       answer_active_q;
  logic [2:0] answer_count_q;

  assign last_written = stage3_valid_q && (stage3_index_q == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      busy_q  <= read_granted || (busy_q && !last_written);
      ready_q <= (busy_q && last_written) || (ready_q && !answer_granted);
    end
  end

  assign answer_ready = ready_q;
  assign config_idle  = !busy_q && !ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_active_q <= 1'b0;
      answer_count_q  <= 3'd0;
    end else if (answer_start) begin
      answer_active_q <= 1'b1;
      answer_count_q  <= 3'd0;
    end else if (answer_active_q) begin
      answer_active_q <= (answer_count_q != 3'd7);
      answer_count_q  <= answer_count_q + 3'd1;
    end
  end

  assign answer_valid = answer_active_q;
  assign answer_first = answer_active_q && (answer_count_q == 3'd0);
  assign answer_data  = answer_entry[answer_count_q];

  // ----------------------------------------------------------------
  // Slice event counters
  // ----------------------------------------------------------------
  logic west_event;
  logic east_event;

  assign west_event = !west_ctrl[0] && west_ctrl[1];
  assign east_event = !east_ctrl[0] && east_ctrl[1];

  // Counter index is slice * 4 + kind. Only port 0 drops on timeout, so
  // slices 1 to 3 have no timeout counter and those registers read 0.
  for (genvar i = 0; i < 16; i++) begin : g_drops
    if ((i % 4 == 1) && (i / 4 != 0)) begin : g_unused
      assign drop_count[i] = 16'd0;
    end else begin : g_counter
      logic hit;
      logic clear;

      assign hit   = (west_event && ({west_ctrl[3:2], west_ctrl[5:4]} == 4'(i))) ||
                     (east_event && ({east_ctrl[3:2], east_ctrl[5:4]} == 4'(i)));
      assign clear = counter_write && (register_select == 4'd8) && (op_address[3:0] == 4'(i));

      imw_saturating_counter u_counter (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (clear),
        .amount  ({7'd0, hit}),
        .count   (drop_count[i])
      );
    end
  end

  // ----------------------------------------------------------------
  // Fabric counters
  // ----------------------------------------------------------------
  logic [7:0] frame_error_total;
  logic [7:0] discard_total;
  logic [7:0] frame_error_seen_q;
  logic [7:0] discard_seen_q;
  logic [7:0] frame_error_step;
  logic [7:0] discard_step;

  imw_gray_receiver #(
    .WIDTH  (8),
    .STAGES (3)
  ) u_frame_error_receiver (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .gray_in (frame_error_gray),
    .binary  (frame_error_total)
  );

  imw_gray_receiver #(
    .WIDTH  (8),
    .STAGES (3)
  ) u_discard_receiver (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .gray_in (discard_gray),
    .binary  (discard_total)
  );

  // While the egress is in reset the fabric counters may restart, so the
  // last values seen follow them without counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_seen_q <= 8'd0;
      discard_seen_q     <= 8'd0;
    end else begin
      frame_error_seen_q <= frame_error_total;
      discard_seen_q     <= discard_total;
    end
  end

  assign frame_error_step = egress_ready ? (frame_error_total - frame_error_seen_q) : 8'd0;
  assign discard_step     = egress_ready ? (discard_total - discard_seen_q) : 8'd0;

  imw_saturating_counter u_frame_errors (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_write && (register_select == 4'd5)),
    .amount  (frame_error_step),
    .count   (frame_errors)
  );

  imw_saturating_counter u_discards (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_write && (register_select == 4'd6)),
    .amount  (discard_step),
    .count   (discards)
  );

endmodule
