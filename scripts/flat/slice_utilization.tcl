# ----------------------------------------------------------------
# slice_utilization.tcl : slice utilization outside macro halos
# ----------------------------------------------------------------
# UTIL_STAGE=start|final UTIL_DESIGN=<.odb or .def> [UTIL_TIES_DESIGN=<.odb>] openroad ... slice_utilization.tcl
# The start is held to the plan's 52%, the final figure is reported. Exit 1 on a miss, 2 when it cannot read.
# With UTIL_TIES_DESIGN, tie cells count as that database holds them (the shared ties after global placement)
# and the rest of the cells as UTIL_DESIGN holds them (the scan netlist before placement).
source [file join [file dirname [info script]] design_reader.tcl]
set target_percent 52.0
set window_percent 0.5
set halo           10.0
set stage  $::env(UTIL_STAGE)
set design $::env(UTIL_DESIGN)
set block  [read_design $design]
set dbu    [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------
# Core outside the macro halos
# ----------------------------------------------------------------
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
if {$core_area <= 0} {
  cannot "$design has no core area"
}

set halo_area 0.0
set macros 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![$inst isPlaced]} {
      cannot "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x1 [expr {max([um [$box xMin]] - $halo, $core_x1)}]
    set y1 [expr {max([um [$box yMin]] - $halo, $core_y1)}]
    set x2 [expr {min([um [$box xMax]] + $halo, $core_x2)}]
    set y2 [expr {min([um [$box yMax]] + $halo, $core_y2)}]
    set halo_area [expr {$halo_area + max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
    incr macros
  } elseif {[info exists ::env(UTIL_TIES_DESIGN)] && [string match sg13g2_tie* [$master getName]]} {
    continue
  } elseif {[is_standard_cell $master]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Shared tie cells
if {[info exists ::env(UTIL_TIES_DESIGN)]} {
  set ties_file $::env(UTIL_TIES_DESIGN)
  if {![file readable $ties_file] || [file extension $ties_file] ne ".odb"} {
    cannot "tie design $ties_file is missing or not a database"
  }
  set ties_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $ties_db $ties_file} message]} {
    cannot "$ties_file: $message"
  }
  set ties 0
  foreach inst [[[$ties_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr ties
    }
  }
  if {$ties == 0} {
    cannot "$ties_file holds no tie cells"
  }
  puts "tie cells from $ties_file: $ties"
}
if {$macros == 0 || $cell_area == 0} {
  cannot "$design holds $macros macros and [format %.0f $cell_area] um2 of standard cells"
}

# ----------------------------------------------------------------
# Figure
# ----------------------------------------------------------------
set free_area   [expr {$core_area - $halo_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
switch $stage {
  start {
    set verdict [expr {abs($utilization - $target_percent) <= $window_percent ? "PASS" : "MISS"}]
    set target  [format "target %.1f%% +- %.1f" $target_percent $window_percent]
  }
  final {
    set verdict PASS
    set target  "no limit, reported"
  }
  default {
    cannot "stage $stage is neither start nor final"
  }
}
puts [format "%-6s %12s %12s %12s %12s %8s  %s" stage "core um2" "halos um2" "free um2" "cells um2" util result]
puts [format "%-6s %12.0f %12.0f %12.0f %12.0f %7.2f%%  %s" $stage $core_area $halo_area $free_area $cell_area \
  $utilization $verdict]
puts [format "slice utilization at the %s %.2f%% (%s), %s, in %s" $stage $utilization $target $verdict $design]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
