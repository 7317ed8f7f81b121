// ----------------------------------------------------------------
// imw_top_bist.sv : march test of the two calendar macros
// ----------------------------------------------------------------
module imw_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        traffic_hold,
  output logic        bist_done,
  output logic [1:0]  bist_fail,

  output logic        cal0_bist_enable,
  output logic        cal0_bist_memory_enable,
  output logic        cal0_bist_write,
  output logic        cal0_bist_read,
  output logic [7:0]  cal0_bist_address,
  output logic [15:0] cal0_bist_write_data,
  input  logic [15:0] cal0_read_data,

  output logic        cal1_bist_enable,
  output logic        cal1_bist_memory_enable,
  output logic        cal1_bist_write,
  output logic        cal1_bist_read,
  output logic [7:0]  cal1_bist_address,
  output logic [15:0] cal1_bist_write_data,
  input  logic [15:0] cal1_read_data
);

  // ----------------------------------------------------------------
  // Start edge
  // ----------------------------------------------------------------
  // Both flops reset to 1, so a start level still high when the core
  // reset ends is not taken as a new request.
  logic start_level_q;
  logic start_previous_q;
  logic start_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level_q    <= 1'b1;
      start_previous_q <= 1'b1;
    end else begin
      start_level_q    <= bist_start;
      start_previous_q <= start_level_q;
    end
  end

  assign start_pulse = start_level_q && !start_previous_q;

  // ----------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------
  logic [1:0] engine_busy;
  logic [1:0] engine_done;
  logic [1:0] engine_fail;

  imw_march_engine #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (16)
  ) u_cal0_march (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start_pulse),
    .busy               (engine_busy[0]),
    .done               (engine_done[0]),
    .fail               (engine_fail[0]),
    .bist_memory_enable (cal0_bist_memory_enable),
    .bist_write         (cal0_bist_write),
    .bist_read          (cal0_bist_read),
    .bist_address       (cal0_bist_address),
    .bist_write_data    (cal0_bist_write_data),
    .bist_read_data     (cal0_read_data)
  );

  imw_march_engine #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (16)
  ) u_cal1_march (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start_pulse),
    .busy               (engine_busy[1]),
    .done               (engine_done[1]),
    .fail               (engine_fail[1]),
    .bist_memory_enable (cal1_bist_memory_enable),
    .bist_write         (cal1_bist_write),
    .bist_read          (cal1_bist_read),
    .bist_address       (cal1_bist_address),
    .bist_write_data    (cal1_bist_write_data),
    .bist_read_data     (cal1_read_data)
  );

  assign cal0_bist_enable = engine_busy[0];
  assign cal1_bist_enable = engine_busy[1];

  // ----------------------------------------------------------------
  // Hold and result
  // ----------------------------------------------------------------
  logic       all_done;
  logic       traffic_hold_q;
  logic       bist_done_q;
  logic [1:0] bist_fail_q;

  assign all_done = &engine_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traffic_hold_q <= 1'b0;
      bist_done_q    <= 1'b0;
      bist_fail_q    <= 2'b00;
    end else if (start_pulse) begin
      traffic_hold_q <= 1'b1;
      bist_done_q    <= 1'b0;
      bist_fail_q    <= 2'b00;
    end else if (traffic_hold_q && all_done) begin
      traffic_hold_q <= 1'b0;
      bist_done_q    <= 1'b1;
      bist_fail_q    <= engine_fail;
    end
  end

  assign traffic_hold = traffic_hold_q;
  assign bist_done    = bist_done_q;
  assign bist_fail    = bist_fail_q;

endmodule
