# ----------------------------------------------------------------
# imw_top_capture.sdc : imw_top scan capture constraints
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock
# ----------------------------------------------------------------
# The capture pulse comes from the chip scan clock on every clock port, so all trees of the top and the slices
# meet on one clock and every path between them is timed.
set scan_period 40.0
create_clock -name clk_scan -period $scan_period [get_ports {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_fab tck}]
set_clock_uncertainty -setup 0.5 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Capture: every scan flop takes D, clock gates follow their functional enables and resets come straight from
# the pins
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_fab tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# clk_scan: every port but the chain ends
# ----------------------------------------------------------------
# The tester drives and strobes the other ports as it does in shift, so their budgets stay. The scan ports get
# none: with scan_en low no flop takes SCD at the capture edge, and the tester reads the scan outputs only
# before the next shift edge, so both belong to shift. The SCD checks between flops stay, because the kit's
# scan flop checks SCD whatever SCE holds.
set scan_outside [at_mean_arrival clk_scan]
set data_inputs [get_ports {rx*_data[*] rx*_valid rx*_first fab_credit fab_frame_start tms tdi}]
set_input_delay {*}$scan_outside -max [expr {0.25 * $scan_period}] $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set data_outputs [get_ports {rx*_ready fab_data[*] fab_ctrl[*] tdo tdo_en}]
set_output_delay {*}$scan_outside -max [expr {0.25 * $scan_period}] $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------
# The tester changes a reset only between shift and capture and holds it through the capture edge. With
# test_mode high the resets reach their registers directly, so they keep a bound and no hold check.
set reset_ports [get_ports {rst_core_n rst_fab_n trst_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
