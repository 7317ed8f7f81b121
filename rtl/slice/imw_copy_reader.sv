// ----------------------------------------------------------------
// imw_copy_reader.sv : grant decode, residue update and beat reads
// ----------------------------------------------------------------
module imw_copy_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,
  input  logic [6:0]  grant,

  input  logic [15:0] queue_nonempty,
  output logic        pop_valid,
  output logic [3:0]  pop_class,
  input  logic [6:0]  head_pointer,

  output logic        residue_read_enable,
  output logic [7:0]  residue_read_address,
  input  logic [15:0] residue_read_data,
  input  logic        mask_write,
  input  logic [6:0]  mask_pointer,
  input  logic [15:0] mask_data,
  output logic        mask_accept,
  output logic        residue_write_enable,
  output logic [7:0]  residue_write_address,
  output logic [15:0] residue_write_data,

  output logic        free_push,
  output logic [6:0]  free_pointer,

  output logic [1:0]  bank_read,
  output logic [8:0]  read_address,
  input  logic [63:0] bank0_read_data,
  input  logic [63:0] bank1_read_data,

  output logic        own_valid,
  output logic [63:0] own_data,
  output logic [7:0]  own_ctrl,

  output logic        config_taken,
  output logic        config_read_done,
  output logic        frame_tick,
  output logic        chain_window
);

  localparam logic [6:0] CONFIG_READ = 7'b000_0001;
  localparam logic [6:0] FRAME_TICK  = 7'b000_0010;

  logic end_slice;

  assign end_slice = (slice_id == 2'd0) || (slice_id == 2'd3);

  // ----------------------------------------------------------------
  // c3 grant register
  // ----------------------------------------------------------------
  logic [6:0] grant_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  // ----------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------
  logic data_command;
  logic config_command;
  logic tick_command;
  logic half_command;
  logic copy_go;

  assign data_command   = grant_q[6] && (grant_q[5:4] == slice_id);
  assign config_command = (grant_q == CONFIG_READ) && (slice_id == 2'd0);
  assign tick_command   = (grant_q == FRAME_TICK);
  assign half_command   = (grant_q[6] && (grant_q[5] == slice_id[1])) || ((grant_q == CONFIG_READ) && !slice_id[1]);
  assign copy_go        = data_command && queue_nonempty[grant_q[3:0]];

  assign pop_valid = copy_go;
  assign pop_class = grant_q[3:0];

  // ----------------------------------------------------------------
  // c4 to c6 copy pipeline
  // ----------------------------------------------------------------
  logic       copy_c4;
  logic       config_c4;
  logic       tick_c4;
  logic [6:0] pointer_c4;
  logic [3:0] class_c4;
  logic       copy_c5;
  logic [6:0] pointer_c5;
  logic [3:0] class_c5;
  logic       copy_c6;
  logic [6:0] pointer_c6;
  logic [3:0] class_c6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_c4    <= 1'b0;
      config_c4  <= 1'b0;
      tick_c4    <= 1'b0;
      pointer_c4 <= '0;
      class_c4   <= '0;
      copy_c5    <= 1'b0;
      pointer_c5 <= '0;
      class_c5   <= '0;
      copy_c6    <= 1'b0;
      pointer_c6 <= '0;
      class_c6   <= '0;
    end else begin
      copy_c4    <= copy_go;
      config_c4  <= config_command;
      tick_c4    <= tick_command;
      if (copy_go || config_command) begin
        pointer_c4 <= head_pointer | {7{config_command}};
        class_c4   <= grant_q[3:0] & {4{grant_q[6]}};
      end
      copy_c5    <= copy_c4;
      pointer_c5 <= pointer_c4;
      class_c5   <= class_c4;
      copy_c6    <= copy_c5;
      pointer_c6 <= pointer_c5;
      class_c6   <= class_c5;
    end
  end

  assign config_taken = config_c4;
  assign frame_tick   = tick_c4;

  // ----------------------------------------------------------------
  // Residue read (c5) and capture (c6)
  // ----------------------------------------------------------------
  logic [15:0] residue_q;

  assign residue_read_enable  = copy_c4;
  assign residue_read_address = {1'b0, pointer_c4};

  // Residue output goes straight into this register, 5.0 ns after the edge
  always_ff @(posedge clk) begin
    residue_q <= residue_read_data;
  end

  // ----------------------------------------------------------------
  // Residue update (c7) and free
  // ----------------------------------------------------------------
  logic [15:0] class_bit;
  logic [15:0] residue_cleared;
  logic        residue_zero;

  assign class_bit       = 16'd1 << class_c6;
  assign residue_cleared = residue_q & ~class_bit;
  assign residue_zero    = (residue_cleared == '0);

  assign mask_accept           = !copy_c6;
  assign residue_write_enable  = copy_c6 || mask_write;
  assign residue_write_address = copy_c6 ? {1'b0, pointer_c6} : {1'b0, mask_pointer};
  assign residue_write_data    = copy_c6 ? residue_cleared : mask_data;

  assign free_push    = copy_c6 && residue_zero;
  assign free_pointer = pointer_c6;

  // ----------------------------------------------------------------
  // Bank read sequencer
  // ----------------------------------------------------------------
  // End slices start at c5 and inner slices at c6, so that every copy
  // reaches the top on the same cycles.
  logic       read_start;
  logic       read_config_start;
  logic       read_active_q;
  logic [2:0] read_beat_q;
  logic       read_config_q;
  logic [3:0] read_class_q;
  logic [6:0] read_pointer;

  assign read_start        = end_slice ? (copy_go || config_command) : (copy_c4 || config_c4);
  assign read_config_start = end_slice ? config_command : config_c4;
  assign read_pointer      = end_slice ? pointer_c4 : pointer_c5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_beat_q   <= '0;
      read_config_q <= 1'b0;
      read_class_q  <= '0;
    end else begin
      if (read_start) begin
        read_active_q <= 1'b1;
        read_beat_q   <= '0;
        read_config_q <= read_config_start;
        read_class_q  <= end_slice ? (grant_q[3:0] & {4{grant_q[6]}}) : class_c4;
      end else if (read_active_q) begin
        read_active_q <= (read_beat_q != 3'd7);
        read_beat_q   <= read_beat_q + 1'b1;
      end
    end
  end

  assign bank_read[0] = read_active_q && !read_beat_q[0];
  assign bank_read[1] = read_active_q && read_beat_q[0];
  assign read_address = {read_pointer, read_beat_q[2:1]};

  // ----------------------------------------------------------------
  // Issue and output stages
  // ----------------------------------------------------------------
  logic       issue_valid_q;
  logic       issue_bank_q;
  logic       issue_first_q;
  logic       issue_last_q;
  logic       issue_config_q;
  logic [3:0] issue_class_q;
  logic       out_valid_q;
  logic       out_bank_q;
  logic       out_first_q;
  logic       out_last_q;
  logic       out_config_q;
  logic [3:0] out_class_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q  <= 1'b0;
      issue_bank_q   <= 1'b0;
      issue_first_q  <= 1'b0;
      issue_last_q   <= 1'b0;
      issue_config_q <= 1'b0;
      issue_class_q  <= '0;
      out_valid_q    <= 1'b0;
      out_bank_q     <= 1'b0;
      out_first_q    <= 1'b0;
      out_last_q     <= 1'b0;
      out_config_q   <= 1'b0;
      out_class_q    <= '0;
    end else begin
      issue_valid_q  <= read_active_q;
      issue_bank_q   <= read_beat_q[0];
      issue_first_q  <= (read_beat_q == 3'd0);
      issue_last_q   <= (read_beat_q == 3'd7);
      issue_config_q <= read_config_q;
      issue_class_q  <= read_class_q;
      out_valid_q    <= issue_valid_q;
      out_bank_q     <= issue_bank_q;
      out_first_q    <= issue_first_q;
      out_last_q     <= issue_last_q;
      out_config_q   <= issue_config_q;
      out_class_q    <= issue_class_q;
    end
  end

  assign config_read_done = issue_valid_q && issue_last_q && issue_config_q;

  // ----------------------------------------------------------------
  // Bank output registers
  // ----------------------------------------------------------------
  // Each bank output goes straight into its own register, clocked only in
  // the cycle after a read of that bank.
  logic        bank0_clk;
  logic        bank1_clk;
  logic [63:0] bank0_q;
  logic [63:0] bank1_q;

  imw_clock_gate u_bank0_gate (
    .clk       (clk),
    .enable    (issue_valid_q && !issue_bank_q),
    .scan_en   (scan_en),
    .gated_clk (bank0_clk)
  );

  imw_clock_gate u_bank1_gate (
    .clk       (clk),
    .enable    (issue_valid_q && issue_bank_q),
    .scan_en   (scan_en),
    .gated_clk (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0_q <= bank0_read_data;
  end

  always_ff @(posedge bank1_clk) begin
    bank1_q <= bank1_read_data;
  end

  assign own_valid = out_valid_q;
  assign own_data  = out_bank_q ? bank1_q : bank0_q;
  assign own_ctrl  = {out_class_q, out_config_q, out_last_q, out_first_q, out_valid_q};

  // ----------------------------------------------------------------
  // Chain window
  // ----------------------------------------------------------------
  // Own events stay off the chain in the 8 cycles that would put them into
  // the neighbour's chain register together with a copy of this half of the
  // outline, so an end slice never meets the inner slice's own beats. Two
  // windows can overlap, so the command history is kept as a shift register.
  logic [9:0] half_history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_history_q <= '0;
    end else begin
      half_history_q <= {half_history_q[8:0], half_command};
    end
  end

  assign chain_window = (half_history_q[9:2] != '0);

  // ----------------------------------------------------------------
  // Pipeline checks
  // ----------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(data_command && !queue_nonempty[grant_q[3:0]]))
        else $error("data grant for empty class %0d", grant_q[3:0]);
      assert (!(copy_c6 && !residue_q[class_c6]))
        else $error("class bit %0d already clear in residue", class_c6);
      assert (!(read_start && read_active_q && (read_beat_q != 3'd7)))
        else $error("bank read sequence restarted before beat 7");
    end
  end

endmodule
