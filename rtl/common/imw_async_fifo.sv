// ----------------------------------------------------------------
// imw_async_fifo.sv : Gray-pointer FIFO between two clocks
// ----------------------------------------------------------------
module imw_async_fifo #(
  parameter int WIDTH      = 65,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_zero,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_zero,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  input  logic             scan_en
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  logic [PW-1:0] wr_gray_q;
  logic [PW-1:0] rd_gray_q;

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------
  logic [PW-1:0] wr_binary_q;
  logic [PW-1:0] wr_binary_next;
  logic [PW-1:0] rd_gray_synced;
  logic          write;

  imw_sync #(
    .WIDTH (PW)
  ) u_rd_pointer_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray_q),
    .sync_out (rd_gray_synced)
  );

  assign wr_full        = wr_clear || (wr_gray_q == {~rd_gray_synced[PW-1:PW-2], rd_gray_synced[PW-3:0]});
  assign write          = wr_valid && !wr_full;
  assign wr_binary_next = wr_binary_q + 1'b1;

  // The pointers cross, so they are cleared only by the clear handshake
  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_binary_q <= '0;
      wr_gray_q   <= '0;
    end else if (write) begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // ----------------------------------------------------------------
  // Storage, one clock gate per entry
  // ----------------------------------------------------------------
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    imw_clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (write && (wr_binary_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign storage[i] = entry_q;
  end

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------
  logic [PW-1:0] rd_binary_q;
  logic [PW-1:0] rd_binary_next;
  logic [PW-1:0] wr_gray_synced;

  imw_sync #(
    .WIDTH (PW)
  ) u_wr_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_synced)
  );

  assign rd_empty       = rd_clear || (rd_gray_q == wr_gray_synced);
  assign rd_binary_next = rd_binary_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      rd_binary_q <= '0;
      rd_gray_q   <= '0;
    end else if (rd_pop && !rd_empty) begin
      rd_binary_q <= rd_binary_next;
      rd_gray_q   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Entry read across the crossing, qualified by the synchronized pointer
  assign rd_data = storage[rd_binary_q[DEPTH_LOG2-1:0]];

endmodule
