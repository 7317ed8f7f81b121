// ----------------------------------------------------------------
// imw_saturating_counter_wrap.sv : counter that wraps past 65535
// ----------------------------------------------------------------
module imw_saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [7:0]  amount,
  output logic [15:0] count
);

  logic        update;
  logic        gated_clk;
  logic [16:0] sum;
  logic [15:0] count_q;

  assign update = clear || (amount != 8'd0);
  assign sum    = {1'b0, count_q} + {9'd0, amount};

  imw_clock_gate u_gate (
    .clk       (clk),
    .enable    (update),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The carry is dropped, so the count wraps to the low 16 bits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 16'd0;
    end else if (clear) begin
      count_q <= 16'd0;
    end else begin
      count_q <= sum[15:0];
    end
  end

  assign count = count_q;

endmodule
