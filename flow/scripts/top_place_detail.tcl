# ----------------------------------------------------------------
# top_place_detail.tcl : imw_top port buffers, repair and legal placement
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use [get_lib_cells $dont_use_cells]
buffer_ports -inputs -outputs

# Each port buffer stands at its pin: north ones in the band above their slice, the fabric's at the strip's
# south edge and the test port's in the west pocket. Repeaters then carry the long nets along the band.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port buffers at their pins: $moved"
repair_design

# ----------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------
detailed_placement
source $::env(FLOW_DIR)/scripts/mirror.tcl
mirror_cells $mirror_max_pins
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/4_place.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
# Utilization of each region, over the row area that lies in it and outside placement blockages
proc overlap {box x1 y1 x2 y2} {
  set w [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set h [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

proc region_use {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set free  0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx1 [expr {max([$box xMin], $x1)}]
    set ry1 [expr {max([$box yMin], $y1)}]
    set rx2 [expr {min([$box xMax], $x2)}]
    set ry2 [expr {min([$box yMax], $y2)}]
    if {$rx2 <= $rx1 || $ry2 <= $ry1} {
      continue
    }
    set free [expr {$free + double($rx2 - $rx1) * ($ry2 - $ry1)}]
    foreach blockage [$block getBlockages] {
      set free [expr {$free - [overlap [$blockage getBBox] $rx1 $ry1 $rx2 $ry2]}]
    }
  }
  set used  0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
      incr count
    }
  }
  puts [format "region %-7s %6d cells %10.0f um2 of %10.0f um2 free, utilization %5.1f%%" $name $count \
    [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

set die [$block getDieArea]
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}]]
set band_y   [[[lindex $slices 0] getBBox] yMax]
set strip_x1 [[[lindex $slices 1] getBBox] xMax]
set strip_x2 [[[lindex $slices 2] getBBox] xMin]
region_use strip  $strip_x1 [$die yMin] $strip_x2 $band_y
region_use band   [$die xMin] $band_y [$die xMax] [$die yMax]
region_use west   [$die xMin] [$die yMin] [[[lindex $slices 0] getBBox] xMin] $band_y
region_use east   [[[lindex $slices end] getBBox] xMax] [$die yMin] [$die xMax] $band_y

# Timing at the slow corner, with the constraints' 5% derates
estimate_parasitics -placement
puts [format "worst setup slack at %s: %.3f ns" $report_corner [sta::worst_slack -corner $report_corner -max]]
puts [format "total negative setup slack at %s: %.3f ns" $report_corner [sta::total_negative_slack -corner $report_corner -max]]
set report $out_dir/4_place_timing.txt
report_checks -path_delay max -corner $report_corner -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -corner $report_corner -format end -group_path_count 20 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area
