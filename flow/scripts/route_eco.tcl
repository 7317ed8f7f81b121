# ----------------------------------------------------------------
# route_eco.tcl : imw_slice electrical repair on the routed database
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load_clocked.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# SRAM inputs above this slew get a buffer beside the pin: 75% of their 0.595 ns limit at the slow corner
set eco_macro_pattern RM_IHPSG13_*
set eco_macro_slew    0.45
set eco_macro_buffer  sg13g2_buf_4
set eco_hold          0
set eco_trim_pins     {}
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
