# ----------------------------------------------------------------
# imw_slice_func.sdc : imw_slice mission-mode constraints
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------
set core_period 8.695
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set rx_period 16.0
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
set_clock_uncertainty -setup 0.5 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Mission mode: scan shift off, resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_rx}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# clk_core: neighbour and top interface
# ----------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

# Inputs launched by a neighbour's or the top's register
set registered_inputs [get_ports {outer_beat_data[*] outer_beat_ctrl[*] bist_start slice_id[*] scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $registered_inputs
set_input_delay {*}$core_outside -min 0.0 $registered_inputs

# Grant from the top, after the neighbour's feedthrough
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports {inner_grant[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {inner_grant[*]}]

# Offer from the outer neighbour, passed on as inner_far_offer
set_input_delay {*}$core_outside -max [expr {0.30 * $core_period}] [get_ports {outer_offer[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {outer_offer[*]}]

# Registered outputs leave by a quarter of the period
set registered_outputs [get_ports {inner_beat_data[*] inner_beat_ctrl[*] inner_offer[*] bist_done bist_fail[*]}]
set_output_delay {*}$core_outside -max [expr {0.75 * $core_period}] $registered_outputs
set_output_delay {*}$core_outside -min 0.0 $registered_outputs

# Scan chain ends, which may lie anywhere in the slice, leave by half the period
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Feedthroughs: offer 30% to 50%, grant 55% to 75%
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {inner_far_offer[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {inner_far_offer[*]}]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {outer_grant[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {outer_grant[*]}]

# ----------------------------------------------------------------
# clk_rx: port framer interface
# ----------------------------------------------------------------
set rx_outside [at_mean_arrival clk_rx]
set rx_inputs [get_ports {rx_data[*] rx_valid rx_first}]
set_input_delay {*}$rx_outside -max 6.4 $rx_inputs
set_input_delay {*}$rx_outside -min 0.8 $rx_inputs
set_output_delay {*}$rx_outside -max 7.0 [get_ports rx_ready]
set_output_delay {*}$rx_outside -min 0.0 [get_ports rx_ready]

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------
# Each reset asserts asynchronously and is released through a two-stage synchronizer, in its own domain only.
# The bound keeps the release skew across the synchronizer flops within one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# ----------------------------------------------------------------
# Crossings between clk_rx and clk_core
# ----------------------------------------------------------------
# The beat FIFO's write pointer crosses as a Gray code and the framing event as a toggle, each bit into a
# two-stage synchronizer, and the FIFO words are read only after the pointer that covers them has been
# synchronized. The port reset level and the acknowledge of the clear handshake enter clk_core through
# two-stage synchronizers. No reset clears these registers: the handshake clears the pointer and the toggle
# only while the core side ignores them. The bound limits the skew between pointer bits and between a word and
# its pointer to less than one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# The read pointer returns to clk_rx as a Gray code, and the traffic reset level and the clear request of the
# handshake as levels, each through a two-stage synchronizer. The handshake clears the read pointer only while
# the port side ignores it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
