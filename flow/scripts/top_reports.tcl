# ----------------------------------------------------------------
# top_reports.tcl : slack, clock and hold-buffer reports of a top stage
# ----------------------------------------------------------------

# Worst setup and hold slack at each corner
proc report_slack_by_corner {label} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "%-30s %-5s setup %7.3f ns  hold %7.3f ns" $label $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
}

# Hold buffers and delay cells against the standard-cell area
proc report_hold_share {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dlygate* $name] || [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  puts [format "hold buffers and delay cells: %d cells, %.0f um2 of %.0f um2 standard cells (%.2f%%)" \
    $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}

# Paths, slack and electrical checks of a stage, at both corners
proc report_stage_timing {file} {
  close [open $file w]
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -format end -group_path_count 30 >> $file
  }
  report_tns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

# Clock latency at each corner, the slices' internal insertion delay from their views included
proc report_clock_trees {file} {
  close [open $file w]
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -scenes $corner -digits 3 >> $file
  }
}
