// ----------------------------------------------------------------
// imw_clear_link.sv : clear handshake between two clock domains
// ----------------------------------------------------------------
module imw_clear_link (
  input  logic clk_main,
  input  logic main_rst_n,
  output logic main_clear,
  output logic main_zero,

  input  logic clk_far,
  input  logic far_rst_n,
  output logic far_clear,
  output logic far_zero
);

  // Registers that cross between the two domains take no asynchronous
  // reset. A reset of either domain puts both sides in clear, each on an
  // edge of its own clock. A four-phase request from the main side then
  // clears the crossing registers: the far side while the main side is in
  // clear, the main side once the far side has acknowledged, so neither
  // side samples a crossing register while it is being cleared.
  logic       far_reset;
  logic       far_ack;
  logic       main_clear_q;
  logic       main_request_q;
  logic       main_zeroed_q;
  logic       main_done;
  logic       main_reset;
  logic       main_request;
  logic       far_ack_q;
  logic       far_wait_q;
  logic [1:0] far_hold_q;

  // ----------------------------------------------------------------
  // Main side
  // ----------------------------------------------------------------
  imw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_far_reset_sync (
    .clk      (clk_main),
    .rst_n    (main_rst_n),
    .async_in (!far_rst_n),
    .sync_out (far_reset)
  );

  imw_sync #(
    .WIDTH (1)
  ) u_far_ack_sync (
    .clk      (clk_main),
    .rst_n    (main_rst_n),
    .async_in (far_ack_q),
    .sync_out (far_ack)
  );

  assign main_zero = main_request_q && far_ack;
  assign main_done = main_request_q && main_zeroed_q && far_ack && !far_reset;

  // A new request waits for the acknowledge of the last one to fall
  always_ff @(posedge clk_main or negedge main_rst_n) begin
    if (!main_rst_n) begin
      main_clear_q   <= 1'b1;
      main_request_q <= 1'b0;
      main_zeroed_q  <= 1'b0;
    end else begin
      main_clear_q   <= far_reset || (main_clear_q && !main_done);
      main_request_q <= main_request_q ? !main_done : (main_clear_q && !far_ack);
      main_zeroed_q  <= main_request_q && !main_done && (main_zeroed_q || main_zero);
    end
  end

  // The synchronized far reset gates at once, ahead of the register
  assign main_clear = main_clear_q || far_reset;

  // ----------------------------------------------------------------
  // Far side
  // ----------------------------------------------------------------
  imw_sync #(
    .WIDTH (1)
  ) u_main_reset_sync (
    .clk      (clk_far),
    .rst_n    (far_rst_n),
    .async_in (!main_rst_n),
    .sync_out (main_reset)
  );

  imw_sync #(
    .WIDTH (1)
  ) u_main_request_sync (
    .clk      (clk_far),
    .rst_n    (far_rst_n),
    .async_in (main_request_q),
    .sync_out (main_request)
  );

  // After a reset of either side the far side stays in clear until the
  // main side's request has come and gone, and two edges more, so that the
  // main side's cleared registers have passed the far synchronizers.
  always_ff @(posedge clk_far or negedge far_rst_n) begin
    if (!far_rst_n) begin
      far_ack_q  <= 1'b0;
      far_wait_q <= 1'b1;
      far_hold_q <= 2'b00;
    end else begin
      far_ack_q  <= main_request;
      far_wait_q <= main_reset || (far_wait_q && !main_request);
      far_hold_q <= {far_hold_q[0], main_request};
    end
  end

  assign far_zero  = main_request;
  assign far_clear = far_wait_q || main_reset || main_request || (far_hold_q != 2'b00);

endmodule
