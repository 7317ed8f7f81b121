# ----------------------------------------------------------------
# top_ties.tcl : imw_top shared tie cells after global placement
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
source $::env(FLOW_DIR)/scripts/tie_clusters.tcl

# The slices' tied outer inputs keep the pocket ties, so no tie net crosses into a slice.
set report [open $out_dir/ties.txt w]
set ties 0
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  incr ties [cluster_ties $cell $pin $tie_fanout $tie_radius [list $slice_master] $report]
}
puts $report "tie cells $ties shared"
close $report
puts [exec cat $out_dir/ties.txt]

write_db $out_dir/4_3_ties.odb
