// ----------------------------------------------------------------
// imw_sram_2p_256x16.sv : residue macro wrapper, read A, write B
// ----------------------------------------------------------------
module imw_sram_2p_256x16 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_a_memory_enable,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic [7:0]  bist_a_address,
  input  logic [15:0] bist_a_write_data,
  output logic [15:0] bist_b_read_data,
  input  logic        bist_b_memory_enable,
  input  logic        bist_b_write,
  input  logic        bist_b_read,
  input  logic [7:0]  bist_b_address,
  input  logic [15:0] bist_b_write_data
);

  // Port A reads and port B writes in mission mode
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_memory_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_write_data),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (bist_b_read_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_memory_enable),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_write_data),
    .B_BIST_BM   ({16{1'b1}})
  );

endmodule
