# ----------------------------------------------------------------
# ties.tcl : imw_slice shared tie cells after global placement
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/tie_clusters.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------
set report [open $out_dir/ties.txt w]
set ties 0
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  incr ties [cluster_ties $cell $pin $tie_fanout $tie_radius {} $report]
}

# ----------------------------------------------------------------
# Starting utilization with the clusters
# ----------------------------------------------------------------
# The floorplan counted one tie cell per tie_pins_per_cell pins. The figure is read again with the tie cells
# as clustered, on the same netlist, so the buffers that timing-driven global placement kept stay out of it.
set core      [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set tie_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width     [expr {[$master getWidth] / double($dbu)}]
    set height    [expr {[$master getHeight] / double($dbu)}]
    set free_area [expr {$free_area - ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } elseif {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    set tie_area [expr {$tie_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set property  [odb::dbDoubleProperty_find $block start_utilization]
set estimate  [$property getValue]
set cell_area [expr {$estimate * $free_area - [[odb::dbDoubleProperty_find $block start_tie_area] getValue] + $tie_area}]
$property setValue [expr {$cell_area / $free_area}]
puts $report [format "tie cells %d, %.0f um2, starting utilization %.2f%% (floorplan estimate %.2f%%)" \
  $ties $tie_area [expr {100 * $cell_area / $free_area}] [expr {100 * $estimate}]]
close $report
puts [exec cat $out_dir/ties.txt]

write_db $out_dir/4_3_ties.odb
