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
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent -match_cell_footprint

# ----------------------------------------------------------------
# Slice scan inputs in shift
# ----------------------------------------------------------------
# The scan inputs are repaired again with the view's excess on top of the usual margin (top_reports.tcl),
# with every other endpoint held out of this second pass. The routed ECO in shift repeats this pass on the
# extracted wires.
if {$flow_mode eq "shift"} {
  set scan_margin [slice_scan_margin]
  set held_out [slice_scan_held_out]
  # Most input pins end no path; the warning for each of them says only that.
  suppress_message STA 1551
  set_false_path -hold -to $held_out
  unsuppress_message STA 1551
  repair_timing -hold -hold_margin $scan_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent -match_cell_footprint
  unset_path_exceptions -hold -to $held_out
  report_checks -path_delay min -to [slice_scan_pins] -group_path_count 4 -format end
}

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
