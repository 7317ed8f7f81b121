# ----------------------------------------------------------------
# top_scan_eco.tcl : imw_top hold repair at the slices' scan inputs, shift mode, on the routed database
# ----------------------------------------------------------------
# The shift repair after the tree gives the slices' scan inputs the view's excess on top of the hold margin,
# but judged on placement estimates; the routed ECO that follows repairs hold in the mission mode alone. Run
# r21 lost about 0.11 ns at these inputs between the two, and read -0.007 ns flat at the fast corner. This
# stage extracts the routed wires again and repairs those inputs, in shift mode, with the same margin, and
# every endpoint behind the top's input ports with a margin that covers the flat design's port timing.
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
source $::env(FLOW_DIR)/scripts/top_reports.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

set eco_stage            6_4_scan
set eco_design           0
set eco_hold             1
# The top's input ports get the hold margin plus the flat design's earlier reference first (top_reports.tcl),
# and the slices' scan inputs, which are among them, their own wider margin after that.
if {$::env(ECO_STEP) ne "extract"} {
  set eco_hold_passes    [list [list [port_input_margin] [port_input_endpoints]] \
                               [list [slice_scan_margin] [slice_scan_pins]]]
}
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
report_checks -path_delay min -to [port_input_endpoints] -group_path_count 8 -format end
report_checks -path_delay min -to [slice_scan_pins] -group_path_count 4 -format end
