// ----------------------------------------------------------------
// imw_slice_bist.sv : march test of the slice's three macros
// ----------------------------------------------------------------
module imw_slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        traffic_hold,
  output logic        bist_done,
  output logic [2:0]  bist_fail,

  output logic        bank0_bist_enable,
  output logic        bank0_bist_memory_enable,
  output logic        bank0_bist_write,
  output logic        bank0_bist_read,
  output logic [8:0]  bank0_bist_address,
  output logic [63:0] bank0_bist_write_data,
  input  logic [63:0] bank0_read_data,

  output logic        bank1_bist_enable,
  output logic        bank1_bist_memory_enable,
  output logic        bank1_bist_write,
  output logic        bank1_bist_read,
  output logic [8:0]  bank1_bist_address,
  output logic [63:0] bank1_bist_write_data,
  input  logic [63:0] bank1_read_data,

  output logic        residue_bist_enable,
  output logic        residue_bist_memory_enable,
  output logic        residue_bist_write,
  output logic        residue_bist_read,
  output logic [7:0]  residue_bist_address,
  output logic [15:0] residue_bist_write_data,
  input  logic [15:0] residue_read_data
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
  logic [2:0] engine_busy;
  logic [2:0] engine_done;
  logic [2:0] engine_fail;

  imw_march_engine #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_bank0_march (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start_pulse),
    .busy               (engine_busy[0]),
    .done               (engine_done[0]),
    .fail               (engine_fail[0]),
    .bist_memory_enable (bank0_bist_memory_enable),
    .bist_write         (bank0_bist_write),
    .bist_read          (bank0_bist_read),
    .bist_address       (bank0_bist_address),
    .bist_write_data    (bank0_bist_write_data),
    .bist_read_data     (bank0_read_data)
  );

  imw_march_engine #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_bank1_march (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start_pulse),
    .busy               (engine_busy[1]),
    .done               (engine_done[1]),
    .fail               (engine_fail[1]),
    .bist_memory_enable (bank1_bist_memory_enable),
    .bist_write         (bank1_bist_write),
    .bist_read          (bank1_bist_read),
    .bist_address       (bank1_bist_address),
    .bist_write_data    (bank1_bist_write_data),
    .bist_read_data     (bank1_read_data)
  );

  imw_march_engine #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (16)
  ) u_residue_march (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start_pulse),
    .busy               (engine_busy[2]),
    .done               (engine_done[2]),
    .fail               (engine_fail[2]),
    .bist_memory_enable (residue_bist_memory_enable),
    .bist_write         (residue_bist_write),
    .bist_read          (residue_bist_read),
    .bist_address       (residue_bist_address),
    .bist_write_data    (residue_bist_write_data),
    .bist_read_data     (residue_read_data)
  );

  assign bank0_bist_enable   = engine_busy[0];
  assign bank1_bist_enable   = engine_busy[1];
  assign residue_bist_enable = engine_busy[2];

  // ----------------------------------------------------------------
  // Hold and result
  // ----------------------------------------------------------------
  // The residue march ends first. Its result is held back until both
  // banks are done, so done and fail stay 0 for the whole test.
  logic       all_done;
  logic       traffic_hold_q;
  logic       bist_done_q;
  logic [2:0] bist_fail_q;

  assign all_done = &engine_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traffic_hold_q <= 1'b0;
      bist_done_q    <= 1'b0;
      bist_fail_q    <= 3'b000;
    end else if (start_pulse) begin
      traffic_hold_q <= 1'b1;
      bist_done_q    <= 1'b0;
      bist_fail_q    <= 3'b000;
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
