// ----------------------------------------------------------------
// imw_gray_counter.sv : Gray-coded event counter for crossings
// ----------------------------------------------------------------
module imw_gray_counter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] gray_q;
  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  // Decode
  always_comb begin
    binary[WIDTH-1] = gray_q[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_q[i];
    end
  end

  assign binary_next = binary + {{(WIDTH-1){1'b0}}, 1'b1};

  // Only the Gray register leaves the domain, so one bit changes per step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_q <= '0;
    end else if (increment) begin
      gray_q <= binary_next ^ (binary_next >> 1);
    end
  end

  assign gray  = gray_q;
  assign count = binary;

endmodule
