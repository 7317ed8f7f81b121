// ----------------------------------------------------------------
// imw_rx_assembler.sv : port words to 64-bit cell beats
// ----------------------------------------------------------------
module imw_rx_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,
  output logic        rx_ready,
  output logic        beat_valid,
  output logic [64:0] beat_data,
  input  logic        fifo_full,
  output logic        framing_event
);

  logic       ready_q;
  logic       open_q;
  logic       stray_q;
  logic [1:0] word_q;
  logic [2:0] beat_q;
  logic       pending_q;
  logic       pending_first_q;
  logic       take;
  logic [1:0] word_next;

  assign take = rx_valid && ready_q;

  // ----------------------------------------------------------------
  // Word registers
  // ----------------------------------------------------------------
  logic [15:0] words [4];

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [15:0] word_data_q;

    if (k == 0) begin : g_start
      assign word_enable = take && (rx_first || (open_q && (word_q == 2'd0)));
    end else begin : g_rest
      assign word_enable = take && !rx_first && open_q && (word_q == 2'(k));
    end

    imw_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data_q <= rx_data;
    end

    assign words[k] = word_data_q;
  end

  // ----------------------------------------------------------------
  // Cell framing
  // ----------------------------------------------------------------
  always_comb begin
    word_next = word_q;
    if (take && rx_first) begin
      word_next = 2'd1;
    end else if (take && open_q) begin
      word_next = word_q + 1'b1;
    end
  end

  assign framing_event = take && !clear && (rx_first ? open_q : (!open_q && !stray_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q          <= 1'b0;
      stray_q         <= 1'b0;
      word_q          <= '0;
      beat_q          <= '0;
      pending_q       <= 1'b0;
      pending_first_q <= 1'b0;
    end else if (clear) begin
      open_q          <= 1'b0;
      stray_q         <= 1'b0;
      word_q          <= '0;
      beat_q          <= '0;
      pending_q       <= 1'b0;
      pending_first_q <= 1'b0;
    end else begin
      word_q    <= word_next;
      pending_q <= take && !rx_first && open_q && (word_q == 2'd3);
      if (take && rx_first) begin
        open_q  <= 1'b1;
        stray_q <= 1'b0;
        beat_q  <= '0;
      end else if (take && open_q && (word_q == 2'd3)) begin
        pending_first_q <= (beat_q == 3'd0);
        beat_q          <= beat_q + 1'b1;
        open_q          <= (beat_q != 3'd7);
      end else if (take && !open_q) begin
        stray_q <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------
  // The fourth word of a beat is taken only while the FIFO has an entry
  // free, so the finished beat is written in the next cycle without a stall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !clear && !((word_next == 2'd3) && fifo_full);
    end
  end

  assign rx_ready   = ready_q;
  assign beat_valid = pending_q;
  assign beat_data  = {pending_first_q, words[3], words[2], words[1], words[0]};

endmodule
