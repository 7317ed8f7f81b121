# ----------------------------------------------------------------
# top_route_eco.tcl : imw_top electrical repair on the routed database
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
source $::env(FLOW_DIR)/scripts/top_reports.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
