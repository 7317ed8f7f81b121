// ----------------------------------------------------------------
// imw_tap.sv : test access port with IDCODE and MBIST registers
// ----------------------------------------------------------------
module imw_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [13:0] mbist_fail
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------
  localparam logic [3:0]  IR_CAPTURE       = 4'b0001;
  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
  localparam logic [3:0]  IR_MBIST         = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE     = 32'h0494_D001;

  // Controller states in the encoding of IEEE 1149.1
  localparam logic [3:0]  TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0]  RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0]  SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0]  CAPTURE_DR       = 4'h6;
  localparam logic [3:0]  SHIFT_DR         = 4'h2;
  localparam logic [3:0]  EXIT1_DR         = 4'h1;
  localparam logic [3:0]  PAUSE_DR         = 4'h3;
  localparam logic [3:0]  EXIT2_DR         = 4'h0;
  localparam logic [3:0]  UPDATE_DR        = 4'h5;
  localparam logic [3:0]  SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0]  CAPTURE_IR       = 4'hE;
  localparam logic [3:0]  SHIFT_IR         = 4'hA;
  localparam logic [3:0]  EXIT1_IR         = 4'h9;
  localparam logic [3:0]  PAUSE_IR         = 4'hB;
  localparam logic [3:0]  EXIT2_IR         = 4'h8;
  localparam logic [3:0]  UPDATE_IR        = 4'hD;

  // ----------------------------------------------------------------
  // Test reset
  // ----------------------------------------------------------------
  logic tap_rst_n;

  imw_reset_sync u_trst_sync (
    .clk         (tck),
    .async_rst_n (trst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tap_rst_n)
  );

  // ----------------------------------------------------------------
  // Controller
  // ----------------------------------------------------------------
  // Kept in the standard encoding, which is smaller here than one-hot
  (* fsm_encoding = "none" *)
  logic [3:0] state_q;
  logic [3:0] state_d;

  // Successor for each value of tms, selected after the table lookup
  logic [3:0] next_on_one;
  logic [3:0] next_on_zero;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET : next_on_one = TEST_LOGIC_RESET;
      RUN_TEST_IDLE    : next_on_one = SELECT_DR_SCAN;
      SELECT_DR_SCAN   : next_on_one = SELECT_IR_SCAN;
      CAPTURE_DR       : next_on_one = EXIT1_DR;
      SHIFT_DR         : next_on_one = EXIT1_DR;
      EXIT1_DR         : next_on_one = UPDATE_DR;
      PAUSE_DR         : next_on_one = EXIT2_DR;
      EXIT2_DR         : next_on_one = UPDATE_DR;
      UPDATE_DR        : next_on_one = SELECT_DR_SCAN;
      SELECT_IR_SCAN   : next_on_one = TEST_LOGIC_RESET;
      CAPTURE_IR       : next_on_one = EXIT1_IR;
      SHIFT_IR         : next_on_one = EXIT1_IR;
      EXIT1_IR         : next_on_one = UPDATE_IR;
      PAUSE_IR         : next_on_one = EXIT2_IR;
      EXIT2_IR         : next_on_one = UPDATE_IR;
      UPDATE_IR        : next_on_one = SELECT_DR_SCAN;
    endcase
  end

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET : next_on_zero = RUN_TEST_IDLE;
      RUN_TEST_IDLE    : next_on_zero = RUN_TEST_IDLE;
      SELECT_DR_SCAN   : next_on_zero = CAPTURE_DR;
      CAPTURE_DR       : next_on_zero = SHIFT_DR;
      SHIFT_DR         : next_on_zero = SHIFT_DR;
      EXIT1_DR         : next_on_zero = PAUSE_DR;
      PAUSE_DR         : next_on_zero = PAUSE_DR;
      EXIT2_DR         : next_on_zero = SHIFT_DR;
      UPDATE_DR        : next_on_zero = RUN_TEST_IDLE;
      SELECT_IR_SCAN   : next_on_zero = CAPTURE_IR;
      CAPTURE_IR       : next_on_zero = SHIFT_IR;
      SHIFT_IR         : next_on_zero = SHIFT_IR;
      EXIT1_IR         : next_on_zero = PAUSE_IR;
      PAUSE_IR         : next_on_zero = PAUSE_IR;
      EXIT2_IR         : next_on_zero = SHIFT_IR;
      UPDATE_IR        : next_on_zero = RUN_TEST_IDLE;
    endcase
  end

  assign state_d = tms ? next_on_one : next_on_zero;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // ----------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------
  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;
  logic       select_idcode;
  logic       select_mbist;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  assign select_idcode = (instruction_q == IR_IDCODE);
  assign select_mbist  = (instruction_q == IR_MBIST);

  // ----------------------------------------------------------------
  // Data register
  // ----------------------------------------------------------------
  // IDCODE, MBIST and BYPASS share one shift register with bit 0 on tdo.
  // MBIST uses bits 15:0 and BYPASS bit 0, and the bits above hold.
  logic [31:0] data_shift_q;
  logic [15:0] mbist_capture;
  logic        start_q;

  // Fail bits are stable whenever the synchronized done is high
  assign mbist_capture = {mbist_fail & {14{mbist_done}}, mbist_done, start_q};

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift_q <= IDCODE_VALUE;
      end else if (select_mbist) begin
        data_shift_q[15:0] <= mbist_capture;
      end else begin
        data_shift_q[0] <= 1'b0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift_q <= {tdi, data_shift_q[31:1]};
      end else if (select_mbist) begin
        data_shift_q[15:0] <= {tdi, data_shift_q[15:1]};
      end else begin
        data_shift_q[0] <= tdi;
      end
    end
  end

  // ----------------------------------------------------------------
  // MBIST start
  // ----------------------------------------------------------------
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;
    end else if ((state_q == UPDATE_DR) && select_mbist) begin
      start_q <= data_shift_q[0];
    end
  end

  assign mbist_start = start_q;

  // ----------------------------------------------------------------
  // Serial output
  // ----------------------------------------------------------------
  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= ((state_q == SHIFT_IR) && ir_shift_q[0]) || ((state_q == SHIFT_DR) && data_shift_q[0]);
      tdo_en_q <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  assign tdo    = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
