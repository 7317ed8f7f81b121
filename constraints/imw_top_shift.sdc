# ----------------------------------------------------------------
# imw_top_shift.sdc : imw_top scan shift constraints
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock
# ----------------------------------------------------------------
# The chip scan clock drives every clock port, so all trees of the top and the slices meet on one clock.
set scan_period 40.0
create_clock -name clk_scan -period $scan_period [get_ports {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_fab tck}]
set_clock_uncertainty -setup 0.5 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Shift: every scan flop takes its scan input, clock gates are open and resets come straight from the pins
set_case_analysis 1 [get_ports scan_en]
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
# clk_scan: every port
# ----------------------------------------------------------------
set scan_outside [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in[*] slice*_scan_in[*] rx*_data[*] rx*_valid rx*_first fab_credit fab_frame_start
  tms tdi}]
set_input_delay {*}$scan_outside -max [expr {0.25 * $scan_period}] $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max [expr {0.25 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------
# The tester holds every reset inactive while it shifts and changes them only between shift and capture. With
# test_mode high they reach their registers directly, so they keep a bound and no hold check.
set reset_ports [get_ports {rst_core_n rst_fab_n trst_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
