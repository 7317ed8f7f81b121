# ----------------------------------------------------------------
# mirror.tcl : cell mirroring in database order
# ----------------------------------------------------------------
# optimize_mirroring takes its candidates from a table keyed by net address, so its order, and with it a few
# cells' orientations, changes from one process to the next. This pass visits the cells in database order,
# which is fixed by the stage's input, and mirrors a cell about its vertical axis where that shortens its nets.
proc mirror_cells {max_pins} {
  set block [ord::get_db_block]
  set flip {R0 MY MY R0 MX R180 R180 MX}

  proc net_length {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
  }

  set counted {}
  set before 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $max_pins} {
      continue
    }
    dict set counted $net 1
    incr before [net_length $net]
  }

  set mirrored 0
  foreach inst [$block getInsts] {
    if {![$inst isCore] || [$inst isFixed]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $counted $net] && $net ni $nets} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      continue
    }
    set length 0
    foreach net $nets {
      incr length [net_length $net]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    set mirrored_length 0
    foreach net $nets {
      incr mirrored_length [net_length $net]
    }
    if {$mirrored_length < $length} {
      incr mirrored
    } else {
      $inst setLocationOrient $orient
    }
  }

  set after 0
  dict for {net unused} $counted {
    incr after [net_length $net]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "mirrored %d cells, wire length %.1f to %.1f um" $mirrored \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}
