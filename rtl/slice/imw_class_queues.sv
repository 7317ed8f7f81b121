// ----------------------------------------------------------------
// imw_class_queues.sv : per-class pointer FIFOs of one slice
// ----------------------------------------------------------------
module imw_class_queues #(
  parameter int FIFO_DEPTH = 22
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] push_mask,
  input  logic [6:0]  push_pointer,
  input  logic        pop_valid,
  input  logic [3:0]  pop_class,
  output logic [6:0]  head_pointer,
  output logic [15:0] nonempty,
  output logic [15:0] room
);

  localparam int INDEX_WIDTH = $clog2(FIFO_DEPTH);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(FIFO_DEPTH - 1);

  logic [6:0] heads [16];

  // ----------------------------------------------------------------
  // One queue per class
  // ----------------------------------------------------------------
  for (genvar c = 0; c < 16; c++) begin : g_class

    logic                   push;
    logic                   pop;
    logic                   gated_clk;
    logic [INDEX_WIDTH-1:0] write_index_q;
    logic [INDEX_WIDTH-1:0] read_index_q;
    logic [INDEX_WIDTH-1:0] write_index_next;
    logic [INDEX_WIDTH-1:0] read_index_next;
    logic                   nonempty_q;
    logic                   full_q;
    logic [6:0]             storage_q [FIFO_DEPTH];

    assign push = push_mask[c];
    assign pop  = pop_valid && (pop_class == 4'(c));

    assign write_index_next = (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
    assign read_index_next  = (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;

    // Storage clock runs only on a push into this class
    imw_clock_gate u_storage_gate (
      .clk       (clk),
      .enable    (push),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (write_index_q == INDEX_WIDTH'(i)) begin
          storage_q[i] <= push_pointer;
        end
      end
    end

    // Indices and registered flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q  <= '0;
        nonempty_q    <= 1'b0;
        full_q        <= 1'b0;
      end else begin
        if (push) begin
          write_index_q <= write_index_next;
        end
        if (pop) begin
          read_index_q <= read_index_next;
        end
        if (push && !pop) begin
          nonempty_q <= 1'b1;
          full_q     <= (write_index_next == read_index_q);
        end
        if (pop && !push) begin
          nonempty_q <= (read_index_next != write_index_q);
          full_q     <= 1'b0;
        end
      end
    end

    assign heads[c]    = storage_q[read_index_q];
    assign nonempty[c] = nonempty_q;
    assign room[c]     = !full_q;

    // Queue hazards
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(pop && !nonempty_q))
          else $error("pop of empty class queue %0d", c);
        assert (!(push && full_q))
          else $error("push into full class queue %0d", c);
      end
    end

  end

  assign head_pointer = heads[pop_class];

endmodule
