// ----------------------------------------------------------------
// imw_mbist_link.sv : march start and result between tck and core
// ----------------------------------------------------------------
module imw_mbist_link (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        tck,
  input  logic        tck_rst_n,

  input  logic        tap_start,
  output logic        bist_start,

  input  logic [4:0]  unit_done,
  input  logic [13:0] unit_fail,

  output logic        tap_done,
  output logic [13:0] tap_fail
);

  // ----------------------------------------------------------------
  // Start into clk_core
  // ----------------------------------------------------------------
  // The BIST units' start flops also reset to 1, so a start bit left at 1
  // gives no rising edge when the core reset ends.
  imw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (tap_start),
    .sync_out (bist_start)
  );

  // ----------------------------------------------------------------
  // Done into tck
  // ----------------------------------------------------------------
  logic        all_done_q;
  logic        done_sync;
  logic [13:0] fail_hold_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      all_done_q <= 1'b0;
    end else begin
      all_done_q <= &unit_done;
    end
  end

  // The fail bits that tck takes are held here without a reset, so a core
  // reset while tck takes them cannot tear them.
  always_ff @(posedge clk_core) begin
    if (&unit_done && !all_done_q) begin
      fail_hold_q <= unit_fail;
    end
  end

  imw_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (tck),
    .rst_n    (tck_rst_n),
    .async_in (all_done_q),
    .sync_out (done_sync)
  );

  // Fail bits are stable while every unit reports done, so they are
  // taken once, on the first tck edge that sees the synchronized done
  logic        done_q;
  logic [13:0] fail_q;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      done_q <= done_sync;
      if (!done_sync) begin
        fail_q <= '0;
      end else if (!done_q) begin
        fail_q <= fail_hold_q;
      end
    end
  end

  assign tap_done = done_q;
  assign tap_fail = fail_q;

endmodule
