// ----------------------------------------------------------------
// imw_pulse_sync.sv : toggle synchronizer for single-cycle events
// ----------------------------------------------------------------
module imw_pulse_sync (
  input  logic src_clk,
  input  logic src_zero,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_clear,
  output logic dst_pulse
);

  // ----------------------------------------------------------------
  // Source toggle
  // ----------------------------------------------------------------
  // The toggle crosses, so only the clear handshake returns it to 0
  logic toggle_q;

  always_ff @(posedge src_clk) begin
    if (src_zero) begin
      toggle_q <= 1'b0;
    end else if (src_pulse) begin
      toggle_q <= !toggle_q;
    end
  end

  // ----------------------------------------------------------------
  // Destination edge detect
  // ----------------------------------------------------------------
  logic toggle_synced;
  logic toggle_seen_q;

  imw_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (toggle_q),
    .sync_out (toggle_synced)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_synced;
    end
  end

  assign dst_pulse = !dst_clear && (toggle_synced ^ toggle_seen_q);

endmodule
