// ----------------------------------------------------------------
// imw_egress.sv : chain capture and egress FIFO toward clk_fab
// ----------------------------------------------------------------
module imw_egress (
  input  logic        clk_core,
  input  logic        traffic_rst_n,
  input  logic        core_clear,
  input  logic        core_zero,
  input  logic        scan_en,

  input  logic [63:0] west_beat_data,
  input  logic [7:0]  west_beat_ctrl,
  input  logic [63:0] east_beat_data,
  input  logic [7:0]  east_beat_ctrl,
  output logic [63:0] west_data_q,
  output logic [7:0]  west_ctrl_q,
  output logic [7:0]  east_ctrl_q,

  input  logic        tag_valid,
  input  logic [1:0]  tag,
  input  logic        answer_valid,
  input  logic        answer_first,
  input  logic [63:0] answer_data,
  output logic        egress_ready,

  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        fab_clear,
  input  logic        fab_zero,
  input  logic        head_pop,
  output logic [71:0] head_entry,
  output logic        head_empty
);

  // ----------------------------------------------------------------
  // Chain input registers
  // ----------------------------------------------------------------
  logic [63:0] east_data_q;

  always_ff @(posedge clk_core or negedge traffic_rst_n) begin
    if (!traffic_rst_n) begin
      west_data_q <= '0;
      west_ctrl_q <= '0;
      east_data_q <= '0;
      east_ctrl_q <= '0;
    end else begin
      west_data_q <= west_beat_data;
      west_ctrl_q <= west_beat_ctrl;
      east_data_q <= east_beat_data;
      east_ctrl_q <= east_beat_ctrl;
    end
  end

  // ----------------------------------------------------------------
  // Write drain after reset
  // ----------------------------------------------------------------
  // Copies granted before a reset keep leaving the slices for up to
  // 17 cycles, so writes stay blocked for 16 cycles after the release.
  logic [4:0] drain_count_q;
  logic       ready_q;

  always_ff @(posedge clk_core or negedge traffic_rst_n) begin
    if (!traffic_rst_n) begin
      drain_count_q <= 5'd0;
      ready_q       <= 1'b0;
    end else if (core_clear) begin
      drain_count_q <= 5'd0;
      ready_q       <= 1'b0;
    end else if (!ready_q) begin
      drain_count_q <= drain_count_q + 5'd1;
      ready_q       <= (drain_count_q == 5'd15);
    end
  end

  // The fabric counters restart on a fabric reset, so the synchronized
  // reset in the clear stops their use a stage ahead of their new values
  assign egress_ready = ready_q && !core_clear;

  // ----------------------------------------------------------------
  // Write staging
  // ----------------------------------------------------------------
  logic        west_copy;
  logic        east_copy;
  logic        write_valid;
  logic        write_first;
  logic [63:0] write_data;
  logic [3:0]  write_class;
  logic        write_full;
  logic [1:0]  copy_tag_q;
  logic [1:0]  write_tag;

  // Configuration cells (ctrl bit 3) go to the configuration unit
  assign west_copy = west_ctrl_q[0] && !west_ctrl_q[3];
  assign east_copy = east_ctrl_q[0] && !east_ctrl_q[3];

  always_comb begin
    write_data  = '0;
    write_class = 4'd0;
    write_first = 1'b0;
    if (west_copy) begin
      write_data  = west_data_q;
      write_class = west_ctrl_q[7:4];
      write_first = west_ctrl_q[1];
    end else if (east_copy) begin
      write_data  = east_data_q;
      write_class = east_ctrl_q[7:4];
      write_first = east_ctrl_q[1];
    end else if (answer_valid) begin
      write_data  = answer_data;
      write_first = answer_first;
    end
  end

  always_ff @(posedge clk_core or negedge traffic_rst_n) begin
    if (!traffic_rst_n) begin
      copy_tag_q <= 2'd0;
    end else if (core_clear) begin
      copy_tag_q <= 2'd0;
    end else if (tag_valid) begin
      copy_tag_q <= tag;
    end
  end

  assign write_tag   = tag_valid ? tag : copy_tag_q;
  assign write_valid = ready_q && (west_copy || east_copy || answer_valid);

  // ----------------------------------------------------------------
  // Egress FIFO
  // ----------------------------------------------------------------
  imw_async_fifo #(
    .WIDTH      (72),
    .DEPTH_LOG2 (5)
  ) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (traffic_rst_n),
    .wr_clear (core_clear),
    .wr_zero  (core_zero),
    .wr_valid (write_valid),
    .wr_data  ({write_tag, write_class, answer_valid, write_first, write_data}),
    .wr_full  (write_full),
    .rd_clk   (clk_fab),
    .rd_rst_n (fab_rst_n),
    .rd_clear (fab_clear),
    .rd_zero  (fab_zero),
    .rd_pop   (head_pop),
    .rd_data  (head_entry),
    .rd_empty (head_empty),
    .scan_en  (scan_en)
  );

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  single_beat_source : assert property (
    @(posedge clk_core) disable iff (!traffic_rst_n)
    $onehot0({west_copy, east_copy, answer_valid})
  ) else $error("two beat sources at the egress write in one cycle");

  egress_overflow : assert property (
    @(posedge clk_core) disable iff (!traffic_rst_n || core_clear)
    write_valid |-> !write_full
  ) else $error("egress FIFO overflow");

  first_beat_on_tag : assert property (
    @(posedge clk_core) disable iff (!traffic_rst_n || core_clear || !ready_q)
    tag_valid == (write_valid && write_first)
  ) else $error("first beat and tag delay line out of step");

endmodule
