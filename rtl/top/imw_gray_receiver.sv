// ----------------------------------------------------------------
// imw_gray_receiver.sv : synchronize and decode a Gray counter
// ----------------------------------------------------------------
module imw_gray_receiver #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;

  imw_sync #(
    .WIDTH  (WIDTH),
    .STAGES (STAGES)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (gray_in),
    .sync_out (gray_sync)
  );

  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_sync[i];
    end
  end

endmodule
