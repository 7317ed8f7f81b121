# ----------------------------------------------------------------
# top_scan_replace.tcl : swap every top flop for its scan twin
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
set block [ord::get_db_block]

# The kit's scan_replace crashes once the power grid exists, so this stage runs ahead of it.
scan_replace

# Scan enable to every scan flop; scan data is stitched after global placement
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [dict values $scan_pairs]} {
    [$inst findITerm SCE] connect $enable_net
    incr scan_flops
  } elseif {$master in [dict keys $scan_pairs] || [string match sg13g2_dl* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  error "flops or latches left without a scan twin: [lrange $plain_flops 0 9]"
}
puts "scan flops: $scan_flops"

write_db $out_dir/2_scan.odb
