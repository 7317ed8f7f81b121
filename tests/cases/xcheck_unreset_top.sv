// ----------------------------------------------------------------
// xcheck_unreset_top.sv : imw_top with tdo_en behind an unreset register
// ----------------------------------------------------------------
module xcheck_unreset_top (
  input  logic        clk_rx0,
  input  logic        rst_rx0_n,
  input  logic [15:0] rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_first,
  output logic        rx0_ready,
  input  logic [6:0]  slice0_scan_in,
  output logic [6:0]  slice0_scan_out,
  input  logic        clk_rx1,
  input  logic        rst_rx1_n,
  input  logic [15:0] rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_first,
  output logic        rx1_ready,
  input  logic [6:0]  slice1_scan_in,
  output logic [6:0]  slice1_scan_out,
  input  logic        clk_rx2,
  input  logic        rst_rx2_n,
  input  logic [15:0] rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_first,
  output logic        rx2_ready,
  input  logic [6:0]  slice2_scan_in,
  output logic [6:0]  slice2_scan_out,
  input  logic        clk_rx3,
  input  logic        rst_rx3_n,
  input  logic [15:0] rx3_data,
  input  logic        rx3_valid,
  input  logic        rx3_first,
  output logic        rx3_ready,
  input  logic [6:0]  slice3_scan_in,
  output logic [6:0]  slice3_scan_out,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic [63:0] fab_data,
  output logic [7:0]  fab_ctrl,
  input  logic        fab_credit,
  input  logic        fab_frame_start,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en
);

  logic tdo_en_raw;

  imw_top u_top (
    .*,
    .tdo_en (tdo_en_raw)
  );

  // The register loads only while either enable is high and has no reset,
  // so with the port idle it never leaves X.
  always_ff @(negedge tck) begin
    if (tdo_en_raw || tdo_en) begin
      tdo_en <= tdo_en_raw;
    end
  end

endmodule
