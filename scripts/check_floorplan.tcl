# ----------------------------------------------------------------
# check_floorplan.tcl : imw_slice floorplan and scan targets
# ----------------------------------------------------------------
# Run in OpenROAD: CHECK_ODB=<placed .odb> CHECK_SETTINGS=<settings .tcl> openroad -exit scripts/check_floorplan.tcl
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/slice_settings.tcl"}]
set odb_file      [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/imw_slice/4_place.odb"}]
source $settings_file
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------
set target_utilization 0.52
set utilization_window 0.005
set target_halo        10.0
set target_chains      7
set target_chain_limit 700
set target_north_span  300.0
set target_top_layer   Metal5
set allowed_orients    {R0 MX MY R180}
set target_tie_fanout  8
set target_tie_radius  40.0
set target_reset_ties  600

source [file join [file dirname [info script]] check_procs.tcl]

# ----------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------
set settings_misses $misses
if {abs($cell_utilization - $target_utilization) > 1e-6} {
  miss "settings: starting utilization $cell_utilization, target $target_utilization"
}
if {$macro_halo < $target_halo} {
  miss "settings: macro halo $macro_halo um, target $target_halo um"
}
if {$scan_chain_count != $target_chains || $scan_chain_limit > $target_chain_limit} {
  miss "settings: $scan_chain_count chains of at most $scan_chain_limit, target $target_chains of at most $target_chain_limit"
}
if {$north_pin_span > $target_north_span} {
  miss "settings: north pins spread over $north_pin_span um, target the inner $target_north_span um"
}
foreach layer [list $max_route_layer $north_pin_layer $side_pin_layer] {
  if {[level $layer] > [level $target_top_layer]} {
    miss "settings: $layer lies above $target_top_layer"
  }
}
if {$misses == $settings_misses} {
  pass "settings: utilization, halo, chains, pin span and layers"
}

# ----------------------------------------------------------------
# Utilization outside macro halos
# ----------------------------------------------------------------
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set macros {}
set cell_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set x1 [expr {max([um [$box xMin]] - $target_halo, $core_x1)}]
    set y1 [expr {max([um [$box yMin]] - $target_halo, $core_y1)}]
    set x2 [expr {min([um [$box xMax]] + $target_halo, $core_x2)}]
    set y2 [expr {min([um [$box yMax]] + $target_halo, $core_y2)}]
    set halo_area [expr {$halo_area + ($x2 - $x1) * ($y2 - $y1)}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $halo_area}]
set placed_utilization [expr {$cell_area / $free_area}]
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  miss "utilization: the database holds no starting utilization from the floorplan"
} elseif {abs([$start getValue] - $target_utilization) > $utilization_window} {
  miss [format "utilization: started at %.1f%%, target %.1f%%" [expr {100 * [$start getValue]}] [expr {100 * $target_utilization}]]
} else {
  pass [format "utilization: started at %.1f%%, %.1f%% once placed (%.0f of %.0f um2 outside halos)" \
    [expr {100 * [$start getValue]}] [expr {100 * $placed_utilization}] $cell_area $free_area]
}

# ----------------------------------------------------------------
# Macros: orientation, edges, pins toward the logic, keep-outs
# ----------------------------------------------------------------
set macro_misses $misses
set bank1 ""
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {$orient ni $allowed_orients} {
    miss "macro $name: orientation $orient"
  }
  if {$x1 - $target_halo < $core_x1 - 1e-3 || $y1 - $target_halo < $core_y1 - 1e-3
      || $x2 + $target_halo > $core_x2 + 1e-3 || $y2 + $target_halo > $core_y2 + 1e-3} {
    miss "macro $name: its halo leaves the core"
  }
  if {$x1 - $target_halo - $core_x1 > $target_halo} {
    miss "macro $name: not against the outer (west) edge"
  }

  # Every pin of these SRAMs is on the master's south edge.
  set pins_north [expr {$orient in {MX R180}}]
  if {$pins_north && $core_y2 - $y2 < 3 * $target_halo || !$pins_north && $y1 - $core_y1 < 3 * $target_halo} {
    miss "macro $name: its pins ($orient) face the core edge, not the logic"
  }
  if {[string match *u_bank1* $name]} {
    set bank1 $inst
    if {$orient ne "R0" || $core_y2 - $y2 > 2 * $target_halo} {
      miss "macro $name: bank 1 is $orient and [format %.1f [expr {$core_y2 - $y2}]] um from the north edge"
    }
  }
  if {[string match *u_bank0* $name] && ($orient ne "MX" || $y1 - $core_y1 > 2 * $target_halo)} {
    miss "macro $name: bank 0 is $orient and [format %.1f [expr {$y1 - $core_y1}]] um from the south edge"
  }

  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set cell [$other getBBox]
    if {[um [$cell xMax]] > $x1 - $target_halo + 1e-3 && [um [$cell xMin]] < $x2 + $target_halo - 1e-3
        && [um [$cell yMax]] > $y1 - $target_halo + 1e-3 && [um [$cell yMin]] < $y2 + $target_halo - 1e-3} {
      miss "macro $name: [$other getName] lies inside its $target_halo um keep-out"
      break
    }
  }
}
if {$bank1 eq ""} {
  miss "macros: no bank under u_bank1"
}
if {$misses == $macro_misses} {
  pass "macros: [llength $macros] placed [join [lmap inst $macros {$inst getOrient}] /] on the outer edge, pins toward the logic, keep-outs clear"
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
set pin_misses $misses
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    miss "pin $name: [llength $pins] shapes"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  set pin_y($name) $y
  if {[level $layer] > [level $target_top_layer]} {
    miss "pin $name: on $layer"
  }
  if {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape xMax] == [$die xMax]} {
    set edge east
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge other
  }
  switch -glob $name {
    inner_* { set wanted east }
    outer_* { set wanted west }
    default { set wanted north }
  }
  if {$edge ne $wanted} {
    miss "pin $name: on the $edge edge, wanted $wanted"
    continue
  }
  if {$edge eq "north"} {
    if {$x < [um [$die xMax]] - $target_north_span} {
      miss "pin $name: [format %.1f $x] um, outside the inner $target_north_span um of the north edge"
    }
    if {$bank1 ne "" && $x < [um [[$bank1 getBBox] xMax]]} {
      miss "pin $name: [format %.1f $x] um, over bank 1"
    }
  }
}
foreach name [array names pin_y inner_*] {
  regsub {^inner_} $name outer_ partner
  if {[string match inner_far_offer* $name]} {
    foreach other [array names pin_y outer_*] {
      regsub {^inner_far_offer} $name outer_offer own
      if {$other ne $own && abs($pin_y($other) - $pin_y($name)) < 1e-3} {
        miss "pin $name: at the height of $other"
      }
    }
  } elseif {![info exists pin_y($partner)]} {
    miss "pin $name: no $partner"
  } elseif {abs($pin_y($partner) - $pin_y($name)) > 1e-3} {
    miss "pin $name: at [format %.2f $pin_y($name)] um, $partner at [format %.2f $pin_y($partner)] um"
  }
}
if {$misses == $pin_misses} {
  pass "pins: [llength [array names pin_y]] on their edges, north pins on the inner $target_north_span um, inner and outer pairs level"
}

source [file join [file dirname [info script]] check_ties.tcl]
source [file join [file dirname [info script]] check_chains.tcl]
