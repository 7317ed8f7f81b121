# ----------------------------------------------------------------
# cts.tcl : imw_slice clock trees and early SRAM clock taps
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet $pattern]
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------
# A gate placed away from its registers lengthens the gated subtree and takes margin from the gating check.
# Gates further than cts_gate_distance from the centre of their registers are moved there and legalized.
set gate_report [open $out_dir/5_cts_gates.txt w]
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cts_gate_cell} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [[$inst findITerm GCLK] getAvgXY] ok gate_x gate_y
  set distance [expr {hypot($gate_x - $centre_x, $gate_y - $centre_y) / $dbu}]
  set action kept
  if {$distance > $cts_gate_distance} {
    $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
    $inst setPlacementStatus PLACED
    set action moved
    incr gates_moved
  }
  puts $gate_report [format "%-52s %4d registers  %7.1f um from their centre  %s" \
    [$inst getName] [llength $xs] $distance $action]
}
close $gate_report
puts "clock gates moved to their registers: $gates_moved"
if {$gates_moved > 0} {
  detailed_placement
}

# ----------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------
# The tree builder would balance the SRAMs to the registers. Their pins are taken off clk_core here and hung
# on an earlier tap once the register tree exists, so that each SRAM is clocked ahead of its registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]] && [$net getName] eq $sram_clock_net} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  if {[llength $pins] > 0} {
    dict set sram_pins $inst $pins
  }
}
puts "sram clock pins off the tree: [join [lmap {inst pins} $sram_pins {format "%s %d" [$inst getName] [llength $pins]}] {, }]"

# ----------------------------------------------------------------
# Gated subtrees
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/gated_trees.tcl
build_gated_trees $cts_gate_cell

# ----------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------
repair_clock_inverters
# The builder takes its latency-balancing chains from the root buffer, so that cell is the tree's own stage cell.
clock_tree_synthesis \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -tree_buf                     $cts_tree_buffer \
  -sink_clustering_buffer       $cts_leaf_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size        $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers     $cts_buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------
# The first clock sets the target and the others are brought to it. In shift both clock pins carry the one
# scan clock at one arrival, which the slice's shift sign-off assumes and the top delivers, so the trees
# must reach their registers together for the crossings between them to keep their hold margin.
set_propagated_clock [all_clocks]
set balance_target ""
foreach clock $cts_balance_clocks {
  set balance_target [balance_groups [[$block findBTerm $clock] getNet] $cts_gate_cell $cts_chain_cell \
    $cts_chain_stage 4 $balance_target]
}

# ----------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------
# Taps are the nets of the clk_core tree ahead of any clock gate, driven from within two buffer spacings and with
# room for one more load. Each SRAM gets one buffer beside its clock pins, fed from the tap whose arrival at the
# pins comes closest to the register mean less the lead.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::cts_buffer_pattern [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_nets $output]
      }
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc pins_centre {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc register_mean {} {
  set arrivals {}
  foreach cell [all_registers -clock $::sram_clock_net] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Try the taps whose first guess lands nearest the target, keep the closest arrival, then let a smaller
# tap buffer add delay where that tap is still early
proc choose_tap {buffer pins target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $buffer swapMaster [[ord::get_db] findMaster $::sram_tap_buffer]
  lassign [$buffer getLocation] tap_x tap_y
  set candidates {}
  set distant {}
  foreach net $::taps {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set start 0.0
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set start [pin_arrival $driver]
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {(abs($driver_x - $tap_x) + abs($driver_y - $tap_y)) / double($dbu)}]
    if {$start < $target - $::sram_tap_window || $start > $target || [load_count $net] >= $::cts_cluster_size} {
      continue
    }
    # First guess: the tap buffer and its wire add about 0.15 ns and 0.5 ps per um
    set guess [expr {abs($start + 0.15 + 0.0005 * $distance - $target)}]
    if {$distance <= 2 * $::cts_buffer_distance} {
      lappend candidates [list $guess $net]
    } else {
      lappend distant [list $guess $net]
    }
  }
  if {[llength $candidates] == 0} {
    set candidates $distant
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $candidates] 0 [expr {$::sram_tap_trials - 1}]] {
    lindex $item 1
  }]
  set best [lindex $candidates 0]
  set best_error 1e9
  foreach net $candidates {
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival [lindex $pins 0]] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
    $input disconnect
  }
  $input connect $best

  foreach size $::sram_tap_smaller {
    estimate_parasitics -placement
    set arrival [pin_arrival [lindex $pins 0]]
    if {$arrival > $target - $::sram_tap_tolerance} {
      break
    }
    set master [$buffer getMaster]
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    if {abs([pin_arrival [lindex $pins 0]] - $target) > abs($arrival - $target)} {
      $buffer swapMaster $master
      break
    }
  }
  estimate_parasitics -placement
}

set root_net [[$block findBTerm $sram_clock_net] getNet]
# In tree order, not sorted: a handle's name holds its address, which changes from one run to the next.
set taps {}
foreach net [tree_nets $root_net] {
  if {$net ni $taps} {
    lappend taps $net
  }
}
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set placed_mean [register_mean]

# First choice on placement estimates
set tap_buffers {}
dict for {inst pins} $sram_pins {
  # Tap buffer one row clear of the halo, on the side where the pins face
  lassign [pins_centre $pins] pin_x pin_y
  set box [$inst getBBox]
  set halo [expr {round(($macro_halo + $row_height) * $dbu)}]
  set tap_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - $halo : [$box yMax] + $halo}]
  set name  "sram_tap_[string map {. _} [lindex [split [$inst getName] .] 0]]"
  set buffer [odb::dbInst_create $block $tap_master $name]
  $buffer setLocation [expr {round($pin_x)}] $tap_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${name}_clk"]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net
  foreach iterm $pins {
    $iterm connect $tap_net
  }
  dict set tap_buffers $inst $buffer
  choose_tap $buffer $pins [expr {$placed_mean - $sram_clock_lead}]
}

# Second choice on global-route parasitics
# Routed wires move the SRAM leads by different amounts, so each SRAM's placement target is shifted by the
# difference between its routed and placed lead, and the result is checked on a second global route.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_mean [register_mean]
dict for {inst pins} $sram_pins {
  set buffer [dict get $tap_buffers $inst]
  dict set first_choices $inst [list [[$buffer findITerm A] getNet] [$buffer getMaster] \
    [expr {$routed_mean - [pin_arrival [lindex $pins 0]]}]]
}
estimate_parasitics -placement
global_route -start_incremental
dict for {inst pins} $sram_pins {
  set placed_lead [expr {$placed_mean - [pin_arrival [lindex $pins 0]]}]
  set shift [expr {[lindex [dict get $first_choices $inst] 2] - $placed_lead}]
  choose_tap [dict get $tap_buffers $inst] $pins [expr {$placed_mean - $sram_clock_lead + $shift}]
}
global_route -end_incremental
estimate_parasitics -global_routing
set routed_mean [register_mean]

# The shift is only a first-order guess, because a new tap changes its own wire. An SRAM whose routed
# lead is further from the aim than with its first tap goes back to that tap.
set reverted 0
global_route -start_incremental
dict for {inst pins} $sram_pins {
  lassign [dict get $first_choices $inst] net master lead
  set buffer [dict get $tap_buffers $inst]
  if {abs($routed_mean - [pin_arrival [lindex $pins 0]] - $sram_clock_lead) > abs($lead - $sram_clock_lead)} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer swapMaster $master
    incr reverted
  }
}
global_route -end_incremental
if {$reverted > 0} {
  estimate_parasitics -global_routing
  set routed_mean [register_mean]
}
puts "sram taps back on their first choice: $reverted"

# Lead over the register mean and over the registers that drive each SRAM's inputs, whose hold it sets
set report [open $out_dir/5_cts_taps.txt w]
puts $report [format "register mean %.3f ns on global-route parasitics, %.3f ns on placement (late, slow corner)" \
  $routed_mean $placed_mean]
dict for {inst pins} $sram_pins {
  set buffer  [dict get $tap_buffers $inst]
  set arrival [pin_arrival [lindex $pins 0]]
  set inputs  [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input && is_clock==0"]
  set leads {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[string first / [get_full_name $start]] < 0 || ![get_property $start is_clock]} {
      continue
    }
    lappend leads [expr {[get_property $start arrival_max_rise] - $arrival}]
  }
  puts $report [format "%-18s tap %-30s %-13s arrival %.3f ns, lead %.3f ns over the mean" \
    [$inst getName] [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] \
    $arrival [expr {$routed_mean - $arrival}]]
  puts $report [format "%-18s %d input registers, lead %.3f to %.3f ns, mean %.3f ns" "" [llength $leads] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
}
close $report

# ----------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set report $out_dir/5_cts_clock.txt
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_min_period >> $report
exec cat $out_dir/5_cts_taps.txt

write_db $out_dir/5_cts.odb
