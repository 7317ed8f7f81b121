# ----------------------------------------------------------------
# hold_cells.tcl : hold buffers and delay cells of one level
# ----------------------------------------------------------------
# HOLD_LEVEL=<name> HOLD_DESIGN=<.odb or .def> openroad -no_init -no_splash -exit hold_cells.tcl
# Exit 0 under the limit, 1 on a miss, 2 when the design cannot be read.
source [file join [file dirname [info script]] design_reader.tcl]
set limit_percent 10.0
set level  $::env(HOLD_LEVEL)
set design $::env(HOLD_DESIGN)
set block  [read_design $design]
set dbu    [$block getDbUnitsPerMicron]

# Hold repair names its buffers hold<N>, and delay cells serve no other purpose in this design.
set hold_name   {^hold[0-9]+$}
set hold_master sg13g2_dly*

# ----------------------------------------------------------------
# Standard-cell and hold-cell area
# ----------------------------------------------------------------
set cell_area  0.0
set cell_count 0
set hold_area  0.0
set hold_count 0
set by_master  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match $hold_master [$master getName]] || [regexp $hold_name [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master [$master getName]
  }
}
if {$cell_count == 0} {
  cannot "$design holds no standard cell"
}

# ----------------------------------------------------------------
# Share against the limit
# ----------------------------------------------------------------
set share   [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit_percent ? "PASS" : "MISS"}]
puts [format "%-10s %10s %10s %10s %12s %8s  %s" level "hold cells" "hold um2" "std cells" "std um2" share result]
puts [format "%-10s %10d %10.0f %10d %12.0f %7.2f%%  %s" $level $hold_count $hold_area $cell_count $cell_area \
  $share $verdict]
dict for {master count} $by_master {
  puts [format "%-10s %10d %s" "" $count $master]
}
puts [format "%s: hold cells %.2f%% of standard-cell area, limit under %.0f%%, %s" $level $share $limit_percent $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
