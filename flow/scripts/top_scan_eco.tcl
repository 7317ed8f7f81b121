# ----------------------------------------------------------------
# top_scan_eco.tcl : imw_top hold repair in shift mode on the routed database
# ----------------------------------------------------------------
# The shift repair after the tree gives the slices' scan inputs the view's excess on top of the hold margin,
# but judged on placement estimates; the routed ECO that follows repairs hold in the mission mode alone. Run
# r21 lost about 0.11 ns at these inputs between the two, and read -0.007 ns flat at the fast corner. This
# stage repairs shift hold again on the routed wires: every endpoint with the hold margin, then the slices'
# scan inputs with their wider margin.
#
# The wires are extracted as the hand-off and the flat checks extract them, one session a corner with the
# sign-off capacitance scale (make reads them in before the constraints). The first version of this stage
# read one nominal extraction at both corners: on run r29's top it read fab_credit into
# u_fabric_tx.credit_q at +0.064 ns in shift at the fast corner, where the top alone on the fast hand-off
# parasitics reads +0.025 ns and the flat design +0.019 ns, below the project's flat target of +0.020 ns.
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
source $::env(FLOW_DIR)/scripts/top_reports.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
if {![info exists ::load_spef_read]} {
  error "no parasitics of the slow and fast corners: set LOAD_SPEF_slow and LOAD_SPEF_fast"
}

set eco_stage            6_4_scan
set eco_design           0
# The mission mode holds the scan inputs constant, so the first ECO leaves the nets from their port buffers to
# the first scan flops alone; they are repaired here on the sign-off capacitance scale
set eco_electrical       1
set eco_hold             1
set eco_hold_passes      [list [list $hold_margin {}] [list [slice_scan_margin] [slice_scan_pins]]]
report_checks -path_delay min -scenes fast -group_path_count 8 -format end
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
report_checks -path_delay min -to [slice_scan_pins] -group_path_count 4 -format end
