# ----------------------------------------------------------------
# top_repair.tcl : imw_top timing repair after the clock tree, one mode
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
source $::env(FLOW_DIR)/scripts/top_reports.tcl

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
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
# Shift hold takes the wider margin: the slices' scan inputs are judged against their timing views here, and
# the flat design reads up to 0.1 ns less at those pins.
set margin [expr {$flow_mode eq "shift" ? $shift_hold_margin : $hold_margin}]
repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin \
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
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
report_stage_timing $out_dir/${stage}_timing.txt
report_clock_trees $out_dir/${stage}_clock.txt

write_db $::env(STAGE_OUTPUT)
