# ----------------------------------------------------------------
# repair.tcl : imw_slice timing repair after the clock tree, one mode
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load_clocked.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet $pattern]
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement
report_slack_by_corner "$flow_mode before repair"

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
# The mission mode takes setup and hold; shift has a 40 ns period, so only its hold needs work.
if {$flow_mode eq "func"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -match_cell_footprint
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent -match_cell_footprint

# ----------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_slack_by_corner "$flow_mode after repair"
report_hold_share
set report $out_dir/[file rootname [file tail $::env(STAGE_OUTPUT)]]_timing.txt
report_stage_timing $report

write_db $::env(STAGE_OUTPUT)
