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
# Register trees
# ----------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers     $cts_buffer_distance \
  -repair_clock_nets

# Arrivals here are the late ones at the slow corner, for the registers and the SRAM pins alike.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock $sram_clock_net] -filter "is_clock==1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "%s register mean arrival %.3f ns over %d registers" $sram_clock_net $register_mean [llength $arrivals]]

# ----------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------
# Taps are the nets of the clk_core tree ahead of any clock gate. Each SRAM gets one buffer beside its clock pins,
# fed from the tap whose arrival at the pins comes closest to the register mean less the lead.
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

set root_net [[$block findBTerm $sram_clock_net] getNet]
set taps     [lsort -unique [tree_nets $root_net]]
set target   [expr {$register_mean - $sram_clock_lead}]
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set report [open $out_dir/5_cts_taps.txt w]
puts $report [format "register mean %.3f ns, target %.3f ns at the SRAM pins (late, slow corner)" $register_mean $target]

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
  set input [$buffer findITerm A]

  # Try the taps whose first guess lands nearest the target, and keep the closest arrival
  set candidates {}
  foreach net $taps {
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
    if {$start < $target - $sram_tap_window || $start > $target} {
      continue
    }
    # First guess: the tap buffer and its wire add about 0.15 ns and 0.5 ps per um
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $tap_y)) / double($dbu)}]
    set guess [expr {abs($start + 0.15 + 0.0005 * $distance - $target)}]
    lappend candidates [list $guess $net]
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_tap_trials - 1}]] {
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

  # A smaller tap buffer adds delay where the best tap is still early
  foreach size $sram_tap_smaller {
    estimate_parasitics -placement
    set arrival [pin_arrival [lindex $pins 0]]
    if {$arrival > $target - $sram_tap_tolerance} {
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
  puts $report [format "%-22s tap %-28s %-13s arrival %.3f ns, lead %.3f ns" [$inst getName] [$best getName] \
    [[$buffer getMaster] getName] \
    [pin_arrival [lindex $pins 0]] [expr {$register_mean - [pin_arrival [lindex $pins 0]]}]]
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
