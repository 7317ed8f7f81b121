// ----------------------------------------------------------------
// imw_free_list.sv : free cell buffers of one slice
// ----------------------------------------------------------------
module imw_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [6:0] push_pointer,
  input  logic       take,
  output logic       pointer_valid,
  output logic [6:0] pointer
);

  // Buffer 127 is the configuration buffer and never enters the list
  localparam int BUFFERS = 127;

  logic [BUFFERS-1:0] free_q;
  logic               holding_valid_q;
  logic [6:0]         holding_pointer_q;
  logic               load;

  // ----------------------------------------------------------------
  // Lowest free buffer, 16 groups of 8
  // ----------------------------------------------------------------
  logic [127:0] candidates;
  logic [127:0] lowest;
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic         any_free;
  logic [6:0]   lowest_pointer;

  assign candidates = {1'b0, free_q};

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [7:0] bits;
    logic [7:0] first_in_group;

    assign bits         = candidates[8*g +: 8];
    assign group_any[g] = (bits != 8'd0);

    for (genvar j = 0; j < 8; j++) begin : g_bit
      if (j == 0) begin : g_edge
        assign first_in_group[j] = bits[j];
      end else begin : g_inner
        assign first_in_group[j] = bits[j] && (bits[j-1:0] == '0);
      end
    end

    if (g == 0) begin : g_edge
      assign group_first[g] = group_any[g];
    end else begin : g_inner
      assign group_first[g] = group_any[g] && (group_any[g-1:0] == '0);
    end

    assign lowest[8*g +: 8] = first_in_group & {8{group_first[g]}};
  end

  assign any_free = (group_any != '0);

  always_comb begin
    lowest_pointer = '0;
    for (int i = 0; i < 128; i++) begin
      if (lowest[i]) begin
        lowest_pointer = lowest_pointer | 7'(i);
      end
    end
  end

  // ----------------------------------------------------------------
  // Bitmap and holding register
  // ----------------------------------------------------------------
  assign load = any_free && (!holding_valid_q || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      for (int i = 0; i < BUFFERS; i++) begin
        if (push && (push_pointer == 7'(i))) begin
          free_q[i] <= 1'b1;
        end else if (load && lowest[i]) begin
          free_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid_q   <= 1'b0;
      holding_pointer_q <= '0;
    end else begin
      if (load) begin
        holding_pointer_q <= lowest_pointer;
      end
      if (load) begin
        holding_valid_q <= 1'b1;
      end else if (take) begin
        holding_valid_q <= 1'b0;
      end
    end
  end

  assign pointer_valid = holding_valid_q;
  assign pointer       = holding_pointer_q;

  // ----------------------------------------------------------------
  // Free list checks
  // ----------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !holding_valid_q))
        else $error("free list underflow: buffer taken with none held");
      assert (!(push && (push_pointer == 7'd127)))
        else $error("free list overflow: configuration buffer freed");
      assert (!(push && candidates[push_pointer]))
        else $error("free list overflow: buffer %0d freed twice", push_pointer);
      assert (!(push && holding_valid_q && (push_pointer == holding_pointer_q)))
        else $error("free list overflow: held buffer %0d freed", push_pointer);
    end
  end

endmodule
