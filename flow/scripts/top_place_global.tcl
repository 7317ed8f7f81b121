# ----------------------------------------------------------------
# top_place_global.tcl : imw_top tie cells and global placement
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Tie cells, one for each load
# ----------------------------------------------------------------
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$pin
}

# ----------------------------------------------------------------
# End pockets
# ----------------------------------------------------------------
# The outer inputs of slices 0 and 3 are tied. Their tie cells stand in the pocket beside each pin, level with
# it, so that every tie wire crosses only the pocket.
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}]]
set die_x2 [[$block getDieArea] xMax]
set inset  [expr {round($pocket_cell_inset * $dbu)}]
set halo   [expr {round($macro_halo * $dbu)}]

proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# Each tie takes the row nearest its pin that has room, at that row's own height, site grid and orientation.
set pocket_ties 0
foreach inst [list [lindex $slices 0] [lindex $slices end]] side {west east} {
  set box [$inst getBBox]
  if {$side eq "west"} {
    set low  $inset
    set high [expr {[$box xMin] - $halo}]
  } else {
    set low  [expr {[$box xMax] + $halo}]
    set high [expr {$die_x2 - $inset}]
  }
  set pocket_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $high && [$row_box xMax] > $low} {
      lappend pocket_rows $row
    }
  }

  array unset next_x
  foreach row $pocket_rows {
    set row_x [lindex [$row getOrigin] 0]
    set step  [$row getSpacing]
    set next_x($row) [expr {$row_x + int(ceil(max(0, $low - $row_x) / double($step))) * $step}]
  }

  set edge_x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tie [tie_driver $iterm]
    if {$tie eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $edge_x) > $halo} {
      continue
    }

    set width [[$tie getMaster] getWidth]
    set nearest [lsort -integer -index 0 [lmap row $pocket_rows {
      list [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $y)}] $row
    }]]
    set target ""
    foreach entry $nearest {
      set row [lindex $entry 1]
      if {$next_x($row) + $width <= min($high, [[$row getBBox] xMax])} {
        set target $row
        break
      }
    }
    if {$target eq ""} {
      error "no room in the $side pocket for [$tie getName]"
    }
    $tie setOrient [$target getOrient]
    $tie setLocation $next_x($target) [lindex [$target getOrigin] 1]
    $tie setPlacementStatus FIRM
    set next_x($target) [expr {$next_x($target) + $width}]
    incr pocket_ties
  }
}
puts "tie cells in the end pockets: $pocket_ties"

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------
set placement_args [list -density $place_density]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
if {$routability_driven} {
  lappend placement_args -routability_driven
}
set_routing_layers -signal $min_route_layer-$max_route_layer
global_placement {*}$placement_args

write_db $out_dir/4_1_global.odb
