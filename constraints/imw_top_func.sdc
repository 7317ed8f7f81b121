# ----------------------------------------------------------------
# imw_top_func.sdc : imw_top mission-mode constraints
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------
set core_period 8.695
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set rx_period 16.0
foreach port {0 1 2 3} {
  create_clock -name clk_rx$port -period $rx_period [get_ports clk_rx$port]
  set_clock_uncertainty -setup 0.5 [get_clocks clk_rx$port]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_rx$port]
}

set fab_period 10.0
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

set tck_period 100.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 2.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Mission mode: scan shift off, resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan inputs are held low in mission mode, so the chains carry no mission data.
set_case_analysis 0 [get_ports {scan_in[*] slice0_scan_in[*] slice1_scan_in[*] slice2_scan_in[*] slice3_scan_in[*]}]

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
set clock_ports [get_ports {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_fab tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# clk_rx0 to clk_rx3: port framers, north edge
# ----------------------------------------------------------------
foreach port {0 1 2 3} {
  set rx_outside [at_mean_arrival clk_rx$port]
  set rx_inputs [get_ports [list rx${port}_data[*] rx${port}_valid rx${port}_first]]
  set_input_delay {*}$rx_outside -max 6.4 $rx_inputs
  set_input_delay {*}$rx_outside -min 0.8 $rx_inputs
  set_output_delay {*}$rx_outside -max 7.0 [get_ports rx${port}_ready]
  set_output_delay {*}$rx_outside -min 0.0 [get_ports rx${port}_ready]
}

# ----------------------------------------------------------------
# clk_fab: fabric interface, south edge
# ----------------------------------------------------------------
set fab_outside [at_mean_arrival clk_fab]
set fab_outputs [get_ports {fab_data[*] fab_ctrl[*]}]
set_output_delay {*}$fab_outside -max 4.5 $fab_outputs
set_output_delay {*}$fab_outside -min -0.3 $fab_outputs
set fab_inputs [get_ports {fab_credit fab_frame_start}]
set_input_delay {*}$fab_outside -max 4.5 $fab_inputs
set_input_delay {*}$fab_outside -min 0.5 $fab_inputs

# ----------------------------------------------------------------
# tck: test access port, west end
# ----------------------------------------------------------------
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 45.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 45.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 20.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -min 0.0 [get_ports {tdo tdo_en}]

# ----------------------------------------------------------------
# clk_core: scan outputs
# ----------------------------------------------------------------
# Every chain, the slices' too, ends on a core register. The scan outputs carry no mission data, so they get
# half the core period.
set core_outside [at_mean_arrival clk_core]
set scan_outputs [get_ports {scan_out[*] slice0_scan_out[*] slice1_scan_out[*] slice2_scan_out[*] slice3_scan_out[*]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------
# Every reset asserts asynchronously and is released through a two-stage synchronizer, in its own domain only.
# The bound keeps the release skew across the synchronizer flops within one core period.
set reset_ports [get_ports {rst_core_n rst_fab_n trst_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ----------------------------------------------------------------
# The egress FIFO pointers cross as Gray codes through two-stage synchronizers, the credit and event counters as
# Gray codes through three-stage synchronizers, and the slot number is held stable for a whole slot around the
# synchronized slot toggle. FIFO words are read only once the synchronized write pointer covers them. The
# traffic and fabric reset levels and the clear handshake's request and acknowledge cross as levels through
# two-stage synchronizers. The clear handshake clears the FIFO pointers only while the other side ignores them.
# The fabric reset clears the counters, the slot toggle and the slot number while the core samples them: the
# core stops using the counters on the synchronized fabric reset, a stage before their clear reaches it, and
# grants no copy on a slot number taken as it is cleared, because its credit count is then stopped. The bound
# limits the skew between the bits of each code, and between held data and its pointer or toggle, to less than
# one period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# ----------------------------------------------------------------
# Crossings between clk_core and tck
# ----------------------------------------------------------------
# The march start level enters clk_core, and the done level enters tck, through two-stage synchronizers. The fail
# bits are sampled in tck only while the synchronized done is high, and they are held without a reset from the
# end of the march, so a core reset cannot change them while tck takes them.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
