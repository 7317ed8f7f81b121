// ----------------------------------------------------------------
// xcheck_tb.sv : control outputs known after reset, inputs idle
// ----------------------------------------------------------------
`timescale 1ns/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT imw_top
`endif

module xcheck_tb;

  // ----------------------------------------------------------------
  // Timing
  // ----------------------------------------------------------------
  localparam realtime CORE_PERIOD   = 8.695;
  localparam realtime RX_PERIOD     = 16.0;
  localparam realtime FAB_PERIOD    = 10.0;
  localparam realtime TCK_PERIOD    = 100.0;
  localparam realtime RESET_RELEASE = 2000.0;
  localparam int      TCK_CYCLES    = 300;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic        clk_rx0;
  logic        clk_rx1;
  logic        clk_rx2;
  logic        clk_rx3;
  logic        rst_rx0_n;
  logic        rst_rx1_n;
  logic        rst_rx2_n;
  logic        rst_rx3_n;
  logic [15:0] rx0_data;
  logic [15:0] rx1_data;
  logic [15:0] rx2_data;
  logic [15:0] rx3_data;
  logic        rx0_valid;
  logic        rx1_valid;
  logic        rx2_valid;
  logic        rx3_valid;
  logic        rx0_first;
  logic        rx1_first;
  logic        rx2_first;
  logic        rx3_first;
  logic        rx0_ready;
  logic        rx1_ready;
  logic        rx2_ready;
  logic        rx3_ready;
  logic [6:0]  slice0_scan_in;
  logic [6:0]  slice1_scan_in;
  logic [6:0]  slice2_scan_in;
  logic [6:0]  slice3_scan_in;
  logic [6:0]  slice0_scan_out;
  logic [6:0]  slice1_scan_out;
  logic [6:0]  slice2_scan_out;
  logic [6:0]  slice3_scan_out;
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_fab;
  logic        rst_fab_n;
  logic [63:0] fab_data;
  logic [7:0]  fab_ctrl;
  logic        fab_credit;
  logic        fab_frame_start;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;

  `XCHECK_DUT dut (.*);

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // Each clock starts at its own phase, as the domains are asynchronous
  initial begin
    clk_core = 1'b0;
    clk_fab  = 1'b0;
    clk_rx0  = 1'b0;
    clk_rx1  = 1'b0;
    clk_rx2  = 1'b0;
    clk_rx3  = 1'b0;
    tck      = 1'b0;
  end

  initial #1.3 forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  initial #2.9 forever #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  initial #0.7 forever #(RX_PERIOD / 2) clk_rx0 = !clk_rx0;
  initial #4.1 forever #(RX_PERIOD / 2) clk_rx1 = !clk_rx1;
  initial #6.6 forever #(RX_PERIOD / 2) clk_rx2 = !clk_rx2;
  initial #9.2 forever #(RX_PERIOD / 2) clk_rx3 = !clk_rx3;
  initial #11.0 forever #(TCK_PERIOD / 2) tck = !tck;

  // ----------------------------------------------------------------
  // Idle inputs and resets
  // ----------------------------------------------------------------
  // TMS and TDI idle high, as their pull-ups leave them
  initial begin
    {rx0_data, rx1_data, rx2_data, rx3_data}     = '0;
    {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
    {rx0_first, rx1_first, rx2_first, rx3_first} = '0;
    {slice0_scan_in, slice1_scan_in}             = '0;
    {slice2_scan_in, slice3_scan_in}             = '0;
    scan_in         = '0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    fab_credit      = 1'b0;
    fab_frame_start = 1'b0;
    tms             = 1'b1;
    tdi             = 1'b1;
    rst_core_n      = 1'b0;
    rst_fab_n       = 1'b0;
    rst_rx0_n       = 1'b0;
    rst_rx1_n       = 1'b0;
    rst_rx2_n       = 1'b0;
    rst_rx3_n       = 1'b0;
    trst_n          = 1'b0;
  end

  // Releases fall between the edges of every clock
  initial begin
    #(RESET_RELEASE + 0.4) rst_core_n = 1'b1;
    #3.1 rst_rx0_n = 1'b1;
    #2.2 rst_rx1_n = 1'b1;
    #4.4 rst_rx2_n = 1'b1;
    #1.9 rst_rx3_n = 1'b1;
    #5.3 rst_fab_n = 1'b1;
    #7.1 trst_n    = 1'b1;
  end

  // ----------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------
  // Outputs launched on a rising edge are sampled on the falling edge of
  // their clock, and tdo and tdo_en, launched on the falling tck, on the
  // rising edge. Sampling starts once every reset is released.
  bit checking;
  initial begin
    checking = 1'b0;
    wait (rst_core_n && rst_fab_n && trst_n && rst_rx0_n && rst_rx1_n && rst_rx2_n && rst_rx3_n);
    checking = 1'b1;
  end

  localparam int OUTPUTS   = 8;
  localparam int IDLE_DATA = 7;

  string   names [OUTPUTS] = '{"rx0_ready", "rx1_ready", "rx2_ready", "rx3_ready", "fab_ctrl", "tdo", "tdo_en",
                              "fab_data when idle"};
  int      samples [OUTPUTS];
  int      misses [OUTPUTS];
  realtime first_miss [OUTPUTS];

  initial begin
    for (int k = 0; k < OUTPUTS; k++) begin
      samples[k] = 0;
      misses[k]  = 0;
    end
  end

  task automatic record(int index, bit miss);
    samples[index]++;
    if (miss) begin
      if (misses[index] == 0) begin
        first_miss[index] = $realtime;
      end
      misses[index]++;
    end
  endtask

  always @(negedge clk_rx0) if (checking) record(0, $isunknown(rx0_ready));
  always @(negedge clk_rx1) if (checking) record(1, $isunknown(rx1_ready));
  always @(negedge clk_rx2) if (checking) record(2, $isunknown(rx2_ready));
  always @(negedge clk_rx3) if (checking) record(3, $isunknown(rx3_ready));
  always @(posedge tck) if (checking) record(5, $isunknown(tdo));
  always @(posedge tck) if (checking) record(6, $isunknown(tdo_en));

  // fab_data must be all zero in every cycle in which fab_ctrl is zero
  always @(negedge clk_fab) begin
    if (checking) begin
      record(4, $isunknown(fab_ctrl));
      record(IDLE_DATA, fab_ctrl === 8'h00 && fab_data !== 64'h0);
    end
  end

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------
  initial begin
    int failures;

    failures = 0;
    wait (checking);
    #(TCK_CYCLES * TCK_PERIOD);

    for (int k = 0; k < OUTPUTS; k++) begin
      string miss_label;
      miss_label = (k == IDLE_DATA) ? "not zero" : "unknown";
      if (samples[k] == 0 || misses[k] != 0) begin
        failures++;
        $display("xcheck: %-18s %6d samples, %6d %s, first at %0.1f ns  FAIL", names[k], samples[k], misses[k],
                 miss_label, first_miss[k]);
      end else begin
        $display("xcheck: %-18s %6d samples, %6d %s  pass", names[k], samples[k], 0, miss_label);
      end
    end
    $display("xcheck: %0d tck cycles checked after the last reset release", TCK_CYCLES);
    if (failures != 0) begin
      $display("xcheck: FAIL on %0d outputs", failures);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
