# ----------------------------------------------------------------
# top_route_eco.tcl : imw_top electrical and hold repair on the routed database
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
source $::env(FLOW_DIR)/scripts/top_reports.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

# SRAM inputs above this slew get a buffer beside the pin: 75% of their 0.595 ns limit at the slow corner
set eco_macro_pattern    RM_IHPSG13_*
set eco_macro_slew       0.45
set eco_macro_buffer     sg13g2_buf_4
# SRAM outputs above this load (fF, flow extraction, slow corner) get a buffer beside the pin
set eco_macro_out_cap    38

# Clock pins: sign-off allows 150 ps at the typical corner. Run r34's sign-off read 153 ps there at the
# fab_data[12] register, on a sg13g2_buf_4 tree buffer whose 7 sinks span 540 um, where this stage's slow
# corner reads 231 ps; 200 ps here, about 135 ps at sign-off's typical corner, sets each clock net's buffer.
set eco_clock_slew       0.20
set eco_clock_sizes      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Slice clock pins are balanced again on the routed wires (run r13: end slices 0.2 ns early)
set eco_trim_pins        {imw_slice clk_core}
set eco_trim_tolerance   0.03
set eco_trim_buffers     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# The top's clk_core registers against the slices on the extracted wires. The clock-tree stage sizes the register
# tree's delay chain on global-route estimates, which read the slice pins somewhat slower than the registers,
# and the clock-pin slew step above can speed a branch up, so the registers can still come a stage late. The
# slices' register latency is the earliest sink of their slow view plus their SRAM lead. The clk_fab and tck
# trees follow clk_core for shift; their global-route estimates read their chains up to 1.2 ns slower than the
# extracted wires, so they are lined up with the register mean here.
proc slice_latency {} {
  set file $::env(SLICE_VIEWS)/${::slice_master}_slow.lib
  set text [read [set channel [open $file]]]
  close $channel
  set start [string first "pin(\"$::core_clock\")" $text]
  if {$start < 0 || ![regexp -start $start \
      {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "$file gives no min_clock_tree_path for $::core_clock"
  }
  return [expr {$value + $::slice_sram_lead}]
}
set eco_register_clock     clk_core
set eco_register_chain     clock_delay
set eco_register_pins      [list $slice_master $core_clock]
set eco_register_latency   [slice_latency]
set eco_register_tolerance 0.06
set eco_register_followers {clk_fab clock_port_clk_fab tck clock_port_tck}
set eco_register_buffer    $delay_buffer

# Setup: sign-off's slow corner scales the wire capacitance by 1.12 and reads the long enable paths of the egress
# FIFO's clock gates up to 0.35 ns slower than this nominal extraction, and the project's flat session, with the
# slices' netlists in place, up to 0.5 ns slower.
set eco_setup_margin       0.70

# Calendar clock leads on the extracted wires: a window of 0.2 to 0.5 ns over the register mean, aimed at 0.3;
# it acts above 0.36 ns, because the earliest macros also set the five trees' clk_core spread (limit 0.7 ns):
# run r24's working build read 0.706 ns with the calendars 0.39 and 0.42 ns ahead of the top's registers
set eco_lead_clock       clk_core
set eco_lead_pins        {A_CLK B_CLK}
set eco_lead_min         0.22
set eco_lead_max         0.36
set eco_lead_target      $calendar_clock_lead
set eco_lead_buffer      sg13g2_buf_1
set eco_lead_chain_max   4
set eco_lead_tap_sizes   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Routing cost the top up to 0.1 ns of mission-mode hold against its global-route estimates (run r13)
set eco_hold             1
set eco_hold_margin      0.05
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
