# ----------------------------------------------------------------
# global_place.tcl : imw_slice timing-driven global placement
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl

# Cells the resizer may not use
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet $pattern]
}

# Routing model for the congestion estimate
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set placement_args {}
if {$timing_driven} {
  lappend placement_args -timing_driven
}
if {$routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args -density $place_density

estimate_parasitics -placement
report_checks -path_delay max -corner $report_corner -format end -group_path_count 10

write_db $out_dir/4_1_global.odb
