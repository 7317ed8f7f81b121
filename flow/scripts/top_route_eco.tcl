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

# Slice clock pins are balanced again on the routed wires (run r13: end slices 0.2 ns early)
set eco_trim_pins        {imw_slice clk_core}
set eco_trim_tolerance   0.03
set eco_trim_buffers     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# Routing cost the top up to 0.1 ns of mission-mode hold against its global-route estimates (run r13)
set eco_hold             1
set eco_hold_margin      0.05
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
