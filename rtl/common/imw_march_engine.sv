// ----------------------------------------------------------------
// imw_march_engine.sv : March C- through one macro BIST port
// ----------------------------------------------------------------
module imw_march_engine #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  bist_memory_enable,
  output logic                  bist_write,
  output logic                  bist_read,
  output logic [ADDR_WIDTH-1:0] bist_address,
  output logic [DATA_WIDTH-1:0] bist_write_data,
  input  logic [DATA_WIDTH-1:0] bist_read_data
);

  // ----------------------------------------------------------------
  // March elements
  // ----------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // Every element writes element[0] and reads its inverse, so one data
  // bit serves both the write pattern and the expected read value.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  localparam logic [ADDR_WIDTH-1:0] LOW_ADDRESS  = '0;
  localparam logic [ADDR_WIDTH-1:0] HIGH_ADDRESS = '1;

  logic                  running_q;
  logic [2:0]            element_q;
  logic                  second_q;
  logic [ADDR_WIDTH-1:0] address_q;
  logic                  write_q;
  logic                  read_q;

  logic                  running_d;
  logic [2:0]            element_d;
  logic                  second_d;
  logic [ADDR_WIDTH-1:0] address_d;

  logic                  two_operations;
  logic                  descending;
  logic                  next_descending;
  logic                  element_end;

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------
  assign two_operations  = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign descending      = (element_q == 3'd3) || (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);
  assign element_end     = descending ? (address_q == LOW_ADDRESS) : (address_q == HIGH_ADDRESS);

  always_comb begin
    running_d = running_q;
    element_d = element_q;
    second_d  = second_q;
    address_d = address_q;

    if (start) begin
      running_d = 1'b1;
      element_d = 3'd0;
      second_d  = 1'b0;
      address_d = LOW_ADDRESS;
    end else if (running_q) begin
      if (two_operations && !second_q) begin
        second_d = 1'b1;
      end else begin
        second_d = 1'b0;
        if (!element_end) begin
          address_d = descending ? address_q - 1'b1 : address_q + 1'b1;
        end else if (element_q == LAST_ELEMENT) begin
          running_d = 1'b0;
        end else begin
          element_d = element_q + 1'b1;
          address_d = next_descending ? HIGH_ADDRESS : LOW_ADDRESS;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Operation registers
  // ----------------------------------------------------------------
  // The macro pins are driven straight from these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      second_q  <= 1'b0;
      address_q <= LOW_ADDRESS;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
    end else begin
      running_q <= running_d;
      element_q <= element_d;
      second_q  <= second_d;
      address_q <= address_d;
      write_q   <= running_d && ((element_d == 3'd0) || second_d);
      read_q    <= running_d && (element_d != 3'd0) && !second_d;
    end
  end

  assign bist_memory_enable = running_q;
  assign bist_write         = write_q;
  assign bist_read          = read_q;
  assign bist_address       = address_q;
  assign bist_write_data    = {DATA_WIDTH{element_q[0]}};

  // ----------------------------------------------------------------
  // Read data capture
  // ----------------------------------------------------------------
  // The macro output arrives late in the cycle, so it is captured every
  // cycle with no logic in front and compared one cycle later.
  logic [DATA_WIDTH-1:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= bist_read_data;
    end
  end

  // ----------------------------------------------------------------
  // Compare pipeline
  // ----------------------------------------------------------------
  logic read_issued_q;
  logic issued_expected_q;
  logic compare_q;
  logic compare_expected_q;
  logic mismatch;
  logic last_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q      <= 1'b0;
      issued_expected_q  <= 1'b0;
      compare_q          <= 1'b0;
      compare_expected_q <= 1'b0;
    end else begin
      read_issued_q      <= read_q && !start;
      issued_expected_q  <= !element_q[0];
      compare_q          <= read_issued_q && !start;
      compare_expected_q <= issued_expected_q;
    end
  end

  assign mismatch     = compare_q && (read_data_q != {DATA_WIDTH{compare_expected_q}});
  assign last_compare = compare_q && !read_issued_q && !running_q;

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------
  logic busy_q;
  logic done_q;
  logic fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      if (busy_q && last_compare) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
      if (mismatch) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
