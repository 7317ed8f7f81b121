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
# The slice's timing view leaves out the derate of its own clock tree, so at its scan inputs it reads more
# hold slack than the flat design. The slice build measures that excess at each corner; the scan inputs are
# repaired again with the largest excess on top of the usual margin, with every other endpoint held out of
# this second pass.
if {$flow_mode eq "shift"} {
  set offsets_file $::env(SLICE_VIEWS)/${slice_master}_scan_offsets.txt
  if {![file readable $offsets_file]} {
    error "no scan-input offsets from the slice: $offsets_file"
  }
  set view_excess 0.0
  set channel [open $offsets_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 5 || ![string is double [lindex $line 4]]} {
      error "$offsets_file: unreadable line '$line'"
    }
    set view_excess [expr {max($view_excess, [lindex $line 4])}]
  }
  close $channel
  set scan_margin [expr {$hold_margin + $view_excess}]
  puts [format "slice scan inputs: view excess %.3f ns, hold margin %.3f ns" $view_excess $scan_margin]

  set scan_pins [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "name =~ scan_in*"]
  set held_out {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {![string match scan_in* [get_property $pin lib_pin_name]] \
        || [get_property [get_cells -of_objects $pin] ref_name] ne $slice_master} {
      lappend held_out $pin
    }
  }
  set held_out [concat $held_out [all_outputs]]
  # Most input pins end no path; the warning for each of them says only that.
  suppress_message STA 1551
  set_false_path -hold -to $held_out
  unsuppress_message STA 1551
  repair_timing -hold -hold_margin $scan_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent -match_cell_footprint
  unset_path_exceptions -hold -to $held_out
  report_checks -path_delay min -to $scan_pins -group_path_count 4 -format end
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
