# ----------------------------------------------------------------
# top_slice_stub.tcl : planned imw_slice abstract before its floorplan
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count $flow_threads

read_lef $tech_lef
read_lef $cell_lef
read_verilog $out_dir/slice_ports.v
link_design $slice_master
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $slice_width $slice_height] \
  -core_area [list 0 0 $slice_width $slice_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}

# ----------------------------------------------------------------
# Pins, in the slice's own frame with the inner edge east
# ----------------------------------------------------------------
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {![llength $found] && [[ord::get_db_block] findBTerm $name] ne "NULL"} {
    return $name
  }
  return [lsort -dictionary $found]
}

proc spread {count low high pitch} {
  set step [expr {($high - $low) / double($count)}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {round(($low + ($i + 0.5) * $step) / $pitch) * $pitch}]
  }
  return $positions
}

proc place_edge {names layer edge positions} {
  foreach name $names position $positions {
    if {$name eq ""} {
      continue
    }
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $position $::slice_height] -pin_size {0.30 1.00} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $::slice_width $position] -pin_size {1.00 0.30} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {1.00 0.30} -force_to_die_boundary }
    }
  }
}

# Beats in the lower half, offers and grants in the upper half, each inner pin level with its outer twin
set beat_inner [concat [bits inner_beat_data] [bits inner_beat_ctrl]]
set beat_outer [concat [bits outer_beat_data] [bits outer_beat_ctrl]]
set offer_inner {}
set offer_outer {}
foreach offer [bits inner_offer] far [bits inner_far_offer] outer [bits outer_offer] {
  lappend offer_inner $offer $far
  lappend offer_outer $outer ""
}
lappend offer_inner {*}[bits inner_grant]
lappend offer_outer {*}[bits outer_grant]
set middle [expr {$slice_height / 2}]
set beat_y  [spread [llength $beat_inner] [expr {$middle - 20 - [llength $beat_inner] * $slice_side_pitch}] [expr {$middle - 20}] $track_y_pitch]
set offer_y [spread [llength $offer_inner] [expr {$middle + 20}] [expr {$middle + 20 + [llength $offer_inner] * $slice_side_pitch}] $track_y_pitch]
place_edge $beat_inner  $slice_side_layer east $beat_y
place_edge $beat_outer  $slice_side_layer west $beat_y
place_edge $offer_inner $slice_side_layer east $offer_y
place_edge $offer_outer $slice_side_layer west $offer_y

# North edge: the rest, on the inner part
set side_ports [concat $beat_inner $beat_outer $offer_inner $offer_outer]
set north_ports {}
foreach name {rx_data rx_valid rx_first rx_ready rst_rx_n clk_rx clk_core rst_core_n scan_en test_mode
  scan_in scan_out bist_start bist_done bist_fail slice_id} {
  lappend north_ports {*}[bits $name]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $side_ports && [$bterm getName] ni $north_ports} {
    lappend north_ports [$bterm getName]
  }
}
set north_x [spread [llength $north_ports] [expr {$slice_width - $slice_pin_span}] \
  [expr {$slice_width - $slice_pin_margin}] $track_x_pitch]
place_edge $north_ports $slice_north_layer north $north_x

# ----------------------------------------------------------------
# Supply straps on TopMetal1, every layer up to it blocked
# ----------------------------------------------------------------
proc box {shape layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $shape $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set top_layer [$tech findLayer TopMetal1]
foreach {name type offset} [list VDD POWER $slice_strap_offset VSS GROUND [expr {$slice_strap_offset + $slice_strap_pitch / 2}]] {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  for {set x $offset} {$x + $slice_strap_width < $slice_width} {set x [expr {$x + $slice_strap_pitch}]} {
    box $bpin $top_layer $x 5.0 [expr {$x + $slice_strap_width}] [expr {$slice_height - 5.0}]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 \
    [expr {round($slice_width * $dbu)}] [expr {round($slice_height * $dbu)}]
}

file mkdir $::env(SLICE_VIEWS)
write_abstract_lef $::env(SLICE_VIEWS)/$slice_master.lef
