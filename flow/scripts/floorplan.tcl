# ----------------------------------------------------------------
# floorplan.tcl : imw_slice outline, macros, rows, tracks and pins
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------
# Flops count at their scan twins' area, because the scan stage swaps them before placement.
set cell_area 0.0
set tie_area  0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    continue
  }
  if {[dict exists $scan_pairs [$master getName]]} {
    set master [$db findMaster [dict get $scan_pairs [$master getName]]]
    set width  [expr {[$master getWidth] / double($dbu)}]
  }

  # Tie cells count once per tie_pins_per_cell tied pins, as the tie stage after global placement shares them
  if {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] - 1}]
      }
    }
    set tie_area  [expr {$tie_area + ceil($loads / double($tie_pins_per_cell)) * $width * $height}]
    set cell_area [expr {$cell_area + ceil($loads / double($tie_pins_per_cell)) * $width * $height}]
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

set core_height [expr {$core_rows * $row_height}]
set sized_width [expr {($cell_area / $cell_utilization + $halo_area) / $core_height}]
puts [format "core width %.2f um, %.2f um at %.0f%% utilization" $core_width $sized_width [expr {100 * $cell_utilization}]]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_x1     $core_margin_x
set core_y1     $core_margin_y
set core_x2     [expr {$core_x1 + $core_width}]
set core_y2     [expr {$core_y1 + $core_height}]

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]

# ----------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
# Every pin of both SRAM kinds lies on the master's south edge, so the orientation alone turns the pins.
proc snap {value pitch origin mode} {
  return [expr {$origin + [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch}]] * $pitch}]
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "macro %-28s %-34s %-4s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set banks {}
set residue {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64* { lappend banks $inst }
    RM_IHPSG13_2P_256x16* { lappend residue $inst }
  }
}
if {[llength $banks] != 2 || [llength $residue] != 1} {
  error "expected two banks and one residue macro, found [llength $banks] and [llength $residue]"
}
set bank1 [lsearch -inline -glob [lmap inst $banks {list [$inst getName] $inst}] *u_bank1*]
set bank0 [lsearch -inline -glob [lmap inst $banks {list [$inst getName] $inst}] *u_bank0*]
if {$bank0 eq "" || $bank1 eq ""} {
  error "bank macros are not under u_bank0 and u_bank1: [lmap inst $banks {$inst getName}]"
}
set bank0   [lindex $bank0 1]
set bank1   [lindex $bank1 1]
set residue [lindex $residue 0]

set bank_height    [expr {[[$bank1 getMaster] getHeight] / double($dbu)}]
set bank_width     [expr {[[$bank1 getMaster] getWidth] / double($dbu)}]
set residue_height [expr {[[$residue getMaster] getHeight] / double($dbu)}]
set residue_width  [expr {[[$residue getMaster] getWidth] / double($dbu)}]
set macro_x        [snap [expr {$core_x1 + $macro_halo}] $site_width $core_x1 ceil]

# Bank 1 against the north and outer edges, pins south
set bank1_y [snap [expr {$core_y2 - $macro_halo - $bank_height}] $row_height $core_y1 floor]
place_sram $bank1 $macro_x $bank1_y R0

# Bank 0 against the south and outer edges, pins north
set bank0_y [snap [expr {$core_y1 + $macro_halo}] $row_height $core_y1 ceil]
place_sram $bank0 $macro_x $bank0_y MX

# Residue on the outer edge midway between the banks, pins north with its data pins toward the inner edge
set gap_low   [expr {$bank0_y + $bank_height + $macro_halo}]
set gap_high  [expr {$bank1_y - $macro_halo}]
set residue_y [snap [expr {($gap_low + $gap_high - $residue_height) / 2}] $row_height $core_y1 round]
place_sram $residue $macro_x $residue_y R180

# Keep-outs: no rows under a macro or its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
proc place_pins {names layer edge positions} {
  foreach name $names position $positions {
    if {$name eq ""} {
      continue
    }
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $position [expr {$::die_height - 0.5}]] -pin_size {0.30 1.00} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$::die_width - 0.5}] $position] -pin_size {1.00 0.30} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $layer -location [list 0.5 $position] -pin_size {1.00 0.30} -force_to_die_boundary }
    }
  }
}

proc spread {count low high pitch} {
  set step [expr {($high - $low) / double($count)}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit between $low and $high um"
  }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {round(($low + ($i + 0.5) * $step) / $pitch) * $pitch}]
  }
  return $positions
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc bus_width {name} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[\\d+\\\]\$" [$bterm getName]]} {
      incr width
    }
  }
  return $width
}

# Inner and outer edges: beats between bank 0 and the residue, offers and grants between the residue and bank 1
set beat_inner {}
set beat_outer {}
foreach {inner outer} {inner_beat_data outer_beat_data inner_beat_ctrl outer_beat_ctrl} {
  lappend beat_inner {*}[bus $inner [bus_width $inner]]
  lappend beat_outer {*}[bus $outer [bus_width $outer]]
}

# inner_far_offer[i] sits next to inner_offer[i]; its slot stays empty on the outer edge.
set offer_inner {}
set offer_outer {}
for {set i 0} {$i < [bus_width inner_offer]} {incr i} {
  lappend offer_inner "inner_offer\[$i\]" "inner_far_offer\[$i\]"
  lappend offer_outer "outer_offer\[$i\]" ""
}
lappend offer_inner {*}[bus inner_grant [bus_width inner_grant]]
lappend offer_outer {*}[bus outer_grant [bus_width outer_grant]]

set beat_y  [spread [llength $beat_inner] [expr {$gap_low + $pin_edge_margin}] \
  [expr {$residue_y - $macro_halo - $pin_edge_margin}] $track_y_pitch]
set offer_y [spread [llength $offer_inner] [expr {$residue_y + $residue_height + $macro_halo + $pin_edge_margin}] \
  [expr {$gap_high - $pin_edge_margin}] $track_y_pitch]
place_pins $beat_inner  $side_pin_layer east $beat_y
place_pins $beat_outer  $side_pin_layer west $beat_y
place_pins $offer_inner $side_pin_layer east $offer_y
place_pins $offer_outer $side_pin_layer west $offer_y

# North edge: every other port, on the inner part clear of bank 1
set side_ports [concat $beat_inner $beat_outer $offer_inner $offer_outer]
set north_order {rx_data rx_valid rx_first rx_ready rst_rx_n clk_rx clk_core rst_core_n scan_en test_mode
  scan_in scan_out bist_start bist_done bist_fail slice_id}
set north_ports {}
foreach name $north_order {
  if {[bus_width $name] > 0} {
    lappend north_ports {*}[bus $name [bus_width $name]]
  } else {
    lappend north_ports $name
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $side_ports && $name ni $north_ports} {
    lappend north_ports $name
  }
}
set bank1_east [expr {$macro_x + $bank_width + $macro_halo}]
set north_low  [expr {max($die_width - $north_pin_span, $bank1_east) + $pin_edge_margin}]
set north_x    [spread [llength $north_ports] $north_low [expr {$die_width - $pin_edge_margin}] $track_x_pitch]
place_pins $north_ports $north_pin_layer north $north_x

# ----------------------------------------------------------------
# Tie cells and report
# ----------------------------------------------------------------
# One tie cell for each pin during global placement, shared out by the tie stage once the loads are placed
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

# The starting utilization stays in the database for the floorplan check.
set free_area [expr {$core_width * $core_height - $halo_area}]
odb::dbDoubleProperty_create $block start_utilization [expr {$cell_area / $free_area}]
odb::dbDoubleProperty_create $block start_tie_area $tie_area
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "cell area %.0f um2 (scan flops), free core %.0f um2, utilization %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

write_db $out_dir/2_floorplan.odb
