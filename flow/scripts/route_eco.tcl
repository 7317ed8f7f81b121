# ----------------------------------------------------------------
# route_eco.tcl : imw_slice electrical repair on the routed database
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load_clocked.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
