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

# ----------------------------------------------------------------
# Slice scan inputs in shift
# ----------------------------------------------------------------
# The slice's timing view leaves out the derate of its own clock tree, so at its scan inputs it reads more
# hold slack than the flat design. The slice build measures that excess at each corner; these inputs are
# repaired with the largest excess on top of the usual margin.
proc slice_scan_margin {} {
  global slice_master hold_margin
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
  return $scan_margin
}

# The slices' scan input pins
proc slice_scan_pins {} {
  global slice_master
  return [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "name =~ scan_in*"]
}

# Every other endpoint: input pins of all cells but the slices' scan inputs, and the outputs. A repair pass
# that holds these out of hold acts on the slices' scan inputs alone.
proc slice_scan_held_out {} {
  global slice_master
  set held_out {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {![string match scan_in* [get_property $pin lib_pin_name]] \
        || [get_property [get_cells -of_objects $pin] ref_name] ne $slice_master} {
      lappend held_out $pin
    }
  }
  return [concat $held_out [all_outputs]]
}
