# ----------------------------------------------------------------
# channels.tcl : channel widths between the slices at the top
# ----------------------------------------------------------------
# CHANNEL_DESIGN=<.odb or .def> [CHANNEL_LEF=<slice abstract for a DEF>] openroad -no_init -no_splash -exit channels.tcl
# Exit 0 when both channels are under the limit, 1 on a miss, 2 when the design cannot be read.
source [file join [file dirname [info script]] design_reader.tcl]
set limit  40.0
set design $::env(CHANNEL_DESIGN)
set extra  [expr {[info exists ::env(CHANNEL_LEF)] ? $::env(CHANNEL_LEF) : ""}]
set block  [read_design $design $extra]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Slice outlines
# ----------------------------------------------------------------
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    cannot "$slice is not a placed block in $design"
  }
  set box [$inst getBBox]
  set outline($slice) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# ----------------------------------------------------------------
# Gaps, west to east
# ----------------------------------------------------------------
# Slices 0 and 1 share one channel, slices 2 and 3 the other; the top strip lies between slices 1 and 2.
set misses 0
puts [format "%-22s %10s %10s %10s  %s" gap "from x" "to x" "width um" result]
foreach {west east kind} {u_slice0 u_slice1 channel u_slice1 u_slice2 strip u_slice2 u_slice3 channel} {
  set from  [lindex $outline($west) 2]
  set to    [lindex $outline($east) 0]
  set width [expr {$to - $from}]
  if {$kind eq "strip"} {
    set verdict "top strip"
  } elseif {$width <= 0 || $width >= $limit} {
    set verdict MISS
    incr misses
  } else {
    set verdict PASS
  }
  puts [format "%-22s %10.2f %10.2f %10.2f  %s" "$west to $east" $from $to $width $verdict]
}
puts [format "channels between slices: limit under %.0f um, %s, in %s" $limit [expr {$misses ? "MISS" : "PASS"}] $design]
exit [expr {$misses ? 1 : 0}]
