# ----------------------------------------------------------------
# check_floorplan_top.tcl : imw_top floorplan and scan targets
# ----------------------------------------------------------------
# Run in OpenROAD: CHECK_ODB=<placed .odb> CHECK_SETTINGS=<settings .tcl> openroad -exit scripts/check_floorplan_top.tcl
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/top_settings.tcl"}]
set odb_file      [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/imw_top/4_place.odb"}]
set check_only    [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : ""}]
if {$check_only ni {"" supply}} {
  error "CHECK_ONLY is $check_only, not supply"
}
source $settings_file
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------
set target_ratio       5.0
set ratio_window       0.5
set target_halo        10.0
set target_channel     40.0
set target_chains      6
set target_chain_limit 700
set target_top_layer   TopMetal1
set slice_orients      {R0 R0 MY MY}
set calendar_orients   {R0 MY}
set west_ports         {tck trst_n tms tdi tdo tdo_en}
set target_pin_gap     2.0
set target_strap_layer TopMetal2
set target_tie_fanout  8
set target_tie_radius  40.0
set target_reset_ties  550

source [file join [file dirname [info script]] check_procs.tcl]

# ----------------------------------------------------------------
# Supply inside the outline
# ----------------------------------------------------------------
# The chip's supply reaches the top only at the west and east ends of its TopMetal2 straps, so those straps
# end exactly on the two edges, while no supply shape, via or obstruction may reach past the outline.
set supply_misses $misses
set supply_nets   {}
set supply_boxes  0
set straps        {}
array set overhang {}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_nets [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [sbox_boxes $sbox] {
        note_overhang {*}$box
        incr supply_boxes
      }
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $target_strap_layer} {
        dict lappend straps [list [$net getName] [$sbox yMin] [$sbox yMax]] [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        note_overhang "[[$box getTechLayer] getName] pin" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  note_overhang "[[$box getTechLayer] getName] obstruction" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  note_overhang "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$supply_boxes == 0} {
  miss "supply: no special wires on a supply net"
}
foreach kind [lsort [array names overhang]] {
  lassign $overhang($kind) count worst
  miss [format "supply: %d %s boxes reach past the outline, by up to %.3f um" $count $kind [um $worst]]
}

# A strap may come in pieces, which must join from the west edge to the east edge.
set die [$block getDieArea]
foreach name $supply_nets {
  if {[lsearch -exact -index 0 [dict keys $straps] $name] < 0} {
    miss "supply: $name has no $target_strap_layer strap"
  }
}
dict for {strap pieces} $straps {
  lassign $strap name y1 y2
  set pieces [lsort -integer -index 0 $pieces]
  set west   [lindex $pieces 0 0]
  set east   [lindex $pieces 0 1]
  foreach piece [lrange $pieces 1 end] {
    if {[lindex $piece 0] > $east} {
      miss [format "supply: %s %s strap at y %.2f um is broken between x %.2f and %.2f um" $name \
        $target_strap_layer [um $y1] [um $east] [um [lindex $piece 0]]]
    }
    set east [expr {max($east, [lindex $piece 1])}]
  }
  if {$west != [$die xMin] || $east != [$die xMax]} {
    miss [format "supply: %s %s strap at y %.2f um runs from x %.2f to %.2f um, not from edge to edge" $name \
      $target_strap_layer [um $y1] [um $west] [um $east]]
  }
}
if {$misses == $supply_misses} {
  pass [format "supply: %d boxes of %s inside the outline, %d %s straps ending on the west and east edges" \
    $supply_boxes [join $supply_nets /] [dict size $straps] $target_strap_layer]
}

# CHECK_ONLY=supply runs this item alone, on any database from the power grid on.
if {$check_only eq "supply"} {
  if {$misses > 0} {
    puts "SUPPLY CHECK FAILED: $misses misses on $odb_file"
    exit 1
  }
  puts "SUPPLY CHECK PASSED on $odb_file"
  exit
}

# ----------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------
set settings_misses $misses
if {$macro_halo < $target_halo} {
  miss "settings: macro halo $macro_halo um, target $target_halo um"
}
if {$channel_width >= $target_channel} {
  miss "settings: channel $channel_width um, target under $target_channel um"
}
if {$scan_chain_count != $target_chains || $scan_chain_limit > $target_chain_limit} {
  miss "settings: $scan_chain_count chains of at most $scan_chain_limit, target $target_chains of at most $target_chain_limit"
}
foreach layer [list $max_route_layer $pin_layer_vertical $pin_layer_horizontal] {
  if {[level $layer] > [level $target_top_layer]} {
    miss "settings: $layer lies above $target_top_layer"
  }
}
if {$misses == $settings_misses} {
  pass "settings: halo, channel, chains and layers"
}

# ----------------------------------------------------------------
# Outline and slices
# ----------------------------------------------------------------
set outline_misses $misses
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set ratio [expr {$die_w / $die_h}]
if {abs($ratio - $target_ratio) > $ratio_window} {
  miss [format "outline: %.2f x %.2f um, ratio %.2f, target about %.1f" $die_w $die_h $ratio $target_ratio]
}

set slices {}
set calendars {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $slice_master} {
    lappend slices $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend calendars $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
if {[llength $slices] != [llength $slice_orients]} {
  miss "slices: [llength $slices] placed, expected [llength $slice_orients]"
} else {
  foreach inst $slices orient $slice_orients {
    if {[$inst getOrient] ne $orient} {
      miss "slice [$inst getName]: placed [$inst getOrient], wanted $orient"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      miss "slice [$inst getName]: placement [$inst getPlacementStatus], not fixed"
    }
  }
  foreach left {0 2} {
    set gap [um [expr {[[[lindex $slices [expr {$left + 1}]] getBBox] xMin] - [[[lindex $slices $left] getBBox] xMax]}]]
    if {$gap <= 0 || $gap >= $target_channel} {
      miss [format "channel between slices %d and %d: %.2f um, target under %.0f um" $left [expr {$left + 1}] $gap $target_channel]
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= [[[lindex $slices $left] getBBox] xMax] && [$box xMax] <= [[[lindex $slices [expr {$left + 1}]] getBBox] xMin]
          && [$box yMax] <= [[[lindex $slices $left] getBBox] yMax]} {
        miss "channel between slices $left and [expr {$left + 1}]: holds [$inst getName]"
        break
      }
    }
  }
}
set strip_x1 [[[lindex $slices 1] getBBox] xMax]
set strip_x2 [[[lindex $slices 2] getBBox] xMin]
set band_y   [[[lindex $slices 0] getBBox] yMax]
if {$misses == $outline_misses} {
  pass [format "outline: %.2f x %.2f um (ratio %.2f), slices %s, channels under %.0f um" $die_w $die_h $ratio \
    [join [lmap inst $slices {$inst getOrient}] /] $target_channel]
}

# ----------------------------------------------------------------
# Calendars
# ----------------------------------------------------------------
# Every pin of these SRAMs is on the master's south edge, so R0 and MY face them south, toward the slot engine.
set calendar_misses $misses
if {[llength $calendars] != 2} {
  miss "calendars: [llength $calendars] macros, expected 2"
}
foreach inst $calendars {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $calendar_orients} {
    miss "calendar [$inst getName]: [$inst getOrient], pins not facing south"
  }
  if {[$box xMin] < $strip_x1 || [$box xMax] > $strip_x2 || [$box yMin] < $band_y / 2 || [$box yMax] > $band_y} {
    miss "calendar [$inst getName]: outside the north half of the strip"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] eq $slice_master} {
      continue
    }
    set cell [$other getBBox]
    if {[um [$cell xMax]] > [um [$box xMin]] - $target_halo + 1e-3 && [um [$cell xMin]] < [um [$box xMax]] + $target_halo - 1e-3
        && [um [$cell yMax]] > [um [$box yMin]] - $target_halo + 1e-3 && [um [$cell yMin]] < [um [$box yMax]] + $target_halo - 1e-3} {
      miss "calendar [$inst getName]: [$other getName] lies inside its $target_halo um keep-out"
      break
    }
  }
}
if {$misses == $calendar_misses} {
  pass "calendars: [join [lmap inst $calendars {$inst getOrient}] /] in the north half of the strip, pins south, keep-outs clear"
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
# Port buses and slice scan ports above their slice, the test access port at the west end, the rest at the
# south edge within the strip.
set pin_misses $misses
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  incr pin_count
  if {[level $layer] > [level $target_top_layer]} {
    miss "pin $name: on $layer"
  }
  if {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape yMin] == [$die yMin]} {
    set edge south
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge other
  }
  lappend edge_pins($edge,$layer) [list [expr {$edge in {north south} ? $x : ([$shape yMin] + [$shape yMax]) / 2}] $name]
  if {[regexp {^(?:rx|clk_rx|rst_rx|slice)(\d)} $name -> slice]} {
    set box [[lindex $slices $slice] getBBox]
    if {$edge ne "north" || $x < [$box xMin] || $x > [$box xMax]} {
      miss [format "pin %s: %s edge at %.1f um, wanted north above slice %d" $name $edge [um $x] $slice]
    }
  } elseif {$name in $west_ports} {
    if {$edge ne "west"} {
      miss "pin $name: $edge edge, wanted west"
    }
  } elseif {$edge ne "south" || $x < $strip_x1 || $x > $strip_x2} {
    miss [format "pin %s: %s edge at %.1f um, wanted south within the strip" $name $edge [um $x]]
  }
}
# Neighbours on one edge and layer leave room between their shapes
foreach key [array names edge_pins] {
  set sorted [lsort -integer -index 0 $edge_pins($key)]
  foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    set gap [um [expr {[lindex $right 0] - [lindex $left 0]}]]
    if {$gap < $target_pin_gap} {
      miss [format "pins %s and %s: %.2f um apart, target at least %.1f um" [lindex $left 1] [lindex $right 1] $gap $target_pin_gap]
    }
  }
}
if {$misses == $pin_misses} {
  pass "pins: $pin_count on their edges at least $target_pin_gap um apart, port buses above their slices, test port west, fabric south in the strip"
}

source [file join [file dirname [info script]] check_ties.tcl]
source [file join [file dirname [info script]] check_chains.tcl]
