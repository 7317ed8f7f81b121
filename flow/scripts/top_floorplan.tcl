# ----------------------------------------------------------------
# top_floorplan.tcl : imw_top outline, slices, calendars, rows and pins
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc snap {value pitch {mode round}} {
  return [expr {[tcl::mathfunc::$mode [expr {$value / $pitch}]] * $pitch}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------
# Outline from the slice abstract and the top's own area
# ----------------------------------------------------------------
# West to east: pocket, slice 0, channel, slice 1, top strip, slice 2, channel, slice 3, pocket.
# The strip is as wide as the plan's figure, or wider if the top's cells need it at strip_utilization.
# Flops count at their scan twins' area, because the scan stage swaps them before placement.
set slice_cell   [$db findMaster $slice_master]
set slice_w      [expr {[$slice_cell getWidth] / double($dbu)}]
set slice_h      [expr {[$slice_cell getHeight] / double($dbu)}]
set cell_area    0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    continue
  }
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set blocked_area [expr {$blocked_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    continue
  }
  if {[dict exists $scan_pairs [$master getName]]} {
    set width [expr {[[$db findMaster [dict get $scan_pairs [$master getName]]] getWidth] / double($dbu)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
set strip_need   [expr {($cell_area / $strip_utilization + $blocked_area) / $slice_h + 2 * $macro_halo}]
set pocket       [snap $pocket_width $site_width]
set channel      [snap $channel_width $site_width]
set strip        [snap $strip_width $site_width ceil]
puts [format "top cell area %.0f um2 with scan flops, strip needs %.2f um at %.0f%%, strip %.2f um" \
  $cell_area $strip_need [expr {100 * $strip_utilization}] $strip]

set slice_y      [snap $south_margin $row_height]
set slice_x      [list $pocket \
                       [expr {$pocket + $slice_w + $channel}] \
                       [expr {$pocket + 2 * $slice_w + $channel + $strip}] \
                       [expr {$pocket + 3 * $slice_w + 2 * $channel + $strip}]]
set slice_orient {R0 R0 MY MY}
set strip_x1     [expr {$pocket + 2 * $slice_w + $channel}]
set strip_x2     [expr {$strip_x1 + $strip}]
set band_y       [expr {$slice_y + $slice_h}]
set die_width    [expr {2 * $pocket + 4 * $slice_w + 2 * $channel + $strip}]
set die_height   [snap [expr {$band_y + $band_height}] $row_height ceil]

if {abs($row_inset / $track_y_pitch - round($row_inset / $track_y_pitch)) > 1e-6} {
  error "row inset $row_inset um is off the $track_y_pitch um track grid"
}

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_inset $die_width [expr {$die_height - $row_inset}]]

# initialize_floorplan snaps the core's corner to whole rows from the die origin (IFP-0028), so the rows are
# made again from the inset. The core spans the die's width, so the TopMetal2 straps still end on the west
# and east edges.
set core_site [[lindex [$block getRows] 0] getSite]
set row_count [expr {int(($die_height - 2 * $row_inset) / $row_height + 1e-6)}]
set row_sites [expr {round($die_width / $site_width)}]
set core_top  [expr {$row_inset + $row_count * $row_height}]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
for {set k 0} {$k < $row_count} {incr k} {
  odb::dbRow_create $block ROW_$k $core_site 0 [dbu [expr {$row_inset + $k * $row_height}]] \
    [expr {$k % 2 ? "MX" : "R0"}] HORIZONTAL $row_sites [$core_site getWidth]
}
$block setCoreArea [odb::new_Rect 0 [dbu $row_inset] [dbu $die_width] [dbu $core_top]]

# ----------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------
# Slices
# ----------------------------------------------------------------
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
  puts [format "block %-34s %-34s %-3s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lmap entry [lsort -index 0 $slices] {lindex $entry 1}]
if {[lmap inst $slices {$inst getName}] ne $slice_instances} {
  error "expected slices $slice_instances, found [lmap inst $slices {$inst getName}]"
}
foreach inst $slices x $slice_x orient $slice_orient {
  place_block $inst $x $slice_y $orient
}

# ----------------------------------------------------------------
# Calendars
# ----------------------------------------------------------------
# Side by side in the north half of the strip, under the band, with their pins on the south edge facing the
# slot engine.
set calendars {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend calendars [list [$inst getName] $inst]
  }
}
set calendars [lmap entry [lsort -index 0 $calendars] {lindex $entry 1}]
if {[llength $calendars] != 2} {
  error "expected two calendar macros, found [llength $calendars]"
}
set calendar_w [expr {[[[lindex $calendars 0] getMaster] getWidth] / double($dbu)}]
set calendar_h [expr {[[[lindex $calendars 0] getMaster] getHeight] / double($dbu)}]
set calendar_y [expr {$row_inset + [snap [expr {$band_y - $macro_halo - $calendar_h - $row_inset}] $row_height floor]}]
set strip_mid  [expr {($strip_x1 + $strip_x2) / 2}]
set calendar_x [list [snap [expr {$strip_mid - $calendar_gap / 2 - $calendar_w}] $site_width] \
                     [snap [expr {$strip_mid + $calendar_gap / 2}] $site_width]]
foreach inst $calendars x $calendar_x {
  place_block $inst $x $calendar_y R0
}

# ----------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------
# Rows run right up to the slices' north edge, so the band keeps all its rows. The calendars' halos in y are
# placement blockages instead.
cut_rows -halo_width_x $macro_halo -halo_width_y 0

proc blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}
foreach inst $calendars x $calendar_x {
  blockage [expr {$x - $macro_halo}] [expr {$calendar_y - $macro_halo}] \
    [expr {$x + $calendar_w + $macro_halo}] [expr {$calendar_y + $calendar_h + $macro_halo}]
}

# The outer edge of each pocket carries its Metal2 supply pair and no cells
blockage 0 0 $pocket_cell_inset $die_height
blockage [expr {$die_width - $pocket_cell_inset}] 0 $die_width $die_height

# A row is cut down to the given pieces of x, in dbu.
proc keep_row_pieces {row pieces} {
  set block  [ord::get_db_block]
  set box    [$row getBBox]
  set site   [$row getSite]
  set orient [$row getOrient]
  set name   [$row getName]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y  [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  set step [$site getWidth]
  foreach piece $pieces {
    lassign $piece x1 x2
    set x1 [expr {$row_x1 + max(0, int(ceil(($x1 - $row_x1) / double($step)))) * $step}]
    set x2 [expr {min($x2, $row_x2)}]
    set sites [expr {($x2 - $x1) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block "${name}_$index" $site $x1 $row_y $orient HORIZONTAL $sites $step
      incr index
    }
  }
}

# The slices' north edge need not fall on a row boundary. A row that crosses it, or whose lower Metal1 rail
# comes closer to it than one spacing, would put Metal1 in or against a slice, whose abstract blocks Metal1
# to its edge. Such rows keep only their pieces over the pockets and the strip.
set rail_reach [expr {$rail_width / 2 + [[[$db getTech] findLayer Metal1] getSpacing] / double($dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu [expr {$band_y + $rail_reach}]] && [$box yMax] > [dbu $band_y]} {
    keep_row_pieces $row [list [list 0 [dbu $pocket]] [list [dbu $strip_x1] [dbu $strip_x2]] \
      [list [dbu [expr {$die_width - $pocket}]] [dbu $die_width]]]
  }
}

# Rows under the calendars' halos hold no cells, and the top rail of the last one would lie along each
# calendar's lower edge, where the macro has Metal1 of its own. Those rows stop at the halos.
set halo_x1 [dbu [expr {[lindex $calendar_x 0] - $macro_halo}]]
set halo_x2 [dbu [expr {[lindex $calendar_x end] + $calendar_w + $macro_halo}]]
set halo_y1 [dbu [expr {$calendar_y - $macro_halo}]]
set halo_y2 [dbu [expr {$calendar_y + $calendar_h + $macro_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $halo_y1 && [$box yMin] < $halo_y2 && [$box xMin] < $halo_x2 && [$box xMax] > $halo_x1} {
    keep_row_pieces $row [list [list [$box xMin] $halo_x1] [list $halo_x2 [$box xMax]]]
  }
}

# Channels carry the straight wires between slices and no rows
foreach left {0 2} {
  set x1 [dbu [expr {[lindex $slice_x $left] + $slice_w}]]
  set x2 [dbu [lindex $slice_x [expr {$left + 1}]]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
      odb::dbRow_destroy $row
    }
  }
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
# Vertical pins are as wide as a Metal2 wire: a wider pin left a notch beside each via that the router dropped
# at its tip.
proc port_pin {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  set size [expr {$layer eq $::pin_layer_vertical ? $::vertical_pin_size : "1.00 0.30"}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend found [list $index [$bterm getName]]
    }
  }
  if {![llength $found]} {
    return $name
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The slice pin that a port reaches, straight through the net
proc slice_pin {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::slice_master} {
      return $iterm
    }
  }
  return ""
}

# North edge: each port straight above the slice pin it reaches
set north_count 0
foreach bterm [$block getBTerms] {
  set iterm [slice_pin [$bterm getName]]
  if {$iterm eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "slice pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  port_pin [$bterm getName] $pin_layer_vertical [snap [expr {$x / double($dbu)}] $track_x_pitch] $die_height
  incr north_count
}

# South edge: fabric, core clock, reset and scan control around the strip's centre, clk_core in the middle
set south_ports [concat [bits fab_data] [bits fab_ctrl] fab_credit fab_frame_start rst_fab_n clk_fab \
  clk_core rst_core_n scan_en test_mode [bits scan_in] [bits scan_out]]
# Bit names hold brackets, so positions come from a count and not from a glob search.
set half [expr {[lsearch -exact $south_ports clk_core] * $pin_pitch}]
set index 0
foreach name $south_ports {
  set x [snap [expr {$strip_mid - $half + $index * $pin_pitch}] $track_x_pitch]
  port_pin $name $pin_layer_vertical $x 0
  incr index
}

# West end: test access port in the band's height
set west_ports {tck trst_n tms tdi tdo tdo_en}
foreach name $west_ports {
  set y [snap [expr {$band_y + 2.0 + [lsearch -exact $west_ports $name] * ($band_height - 4.0) / [llength $west_ports]}] $track_y_pitch]
  port_pin $name $pin_layer_horizontal 0 $y
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
set row_levels [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
puts [format "die %.2f x %.2f um, strip %.2f to %.2f um, band from %.2f um" $die_width $die_height $strip_x1 $strip_x2 $band_y]
puts [format "rows: %d from %.2f um, %d pieces" [llength $row_levels] [expr {[lindex $row_levels 0] / double($dbu)}] \
  [llength [$block getRows]]]
puts [format "pins: %d north, %d south, %d west" $north_count [llength $south_ports] [llength $west_ports]]

write_db $out_dir/2_floorplan.odb
