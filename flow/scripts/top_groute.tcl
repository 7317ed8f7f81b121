# ----------------------------------------------------------------
# top_groute.tcl : imw_top slice-edge diodes, global route and repair
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
source $::env(FLOW_DIR)/scripts/top_reports.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------
# Diodes at the slice edges
# ----------------------------------------------------------------
# The slice's abstract carries no antenna figures, so the router sees neither the gates behind a slice input
# nor the driver behind a slice output. A diode goes beside each slice input that a top wire reaches, just
# outside the slice edge, and beside each top gate that a slice drives. Nets that only cross a channel from
# slice to slice have no top rows beside them; the slices' own input diodes cover those.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set row_dbu      [expr {round($row_height * $dbu)}]
set offset_dbu   [expr {round(($macro_halo + $row_height) * $dbu)}]
set diode_count  0

proc is_slice {inst} {
  return [expr {[[$inst getMaster] getName] eq $::slice_master}]
}

proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "slice_diode_[incr ::diode_count]"]
  [$diode findITerm $::antenna_pin] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set slice_inputs 0
set gate_loads   0
set channel_only 0
foreach inst [$block getInsts] {
  if {![is_slice $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set top_cells [lmap other [$net getITerms] {expr {[is_slice [$other getInst]] ? [continue] : $other}}]
    if {[llength $top_cells] == 0 && [llength [$net getBTerms]] == 0} {
      incr channel_only
      continue
    }

    # Slice input: a diode beside the pin, outside the slice edge that the pin lies on
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {abs($y - [$box yMax]) < $row_dbu} {
        set y [expr {[$box yMax] + $row_dbu}]
      } elseif {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set x [expr {[$box xMax] + $offset_dbu}]
      } else {
        set x [expr {[$box xMin] - $offset_dbu - [$diode_master getWidth]}]
      }
      add_diode $net $x $y
      incr slice_inputs
      continue
    }

    # Slice output: a diode beside each top gate that it drives
    foreach other $top_cells {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne $antenna_cell} {
        lassign [[$other getInst] getLocation] x y
        add_diode $net $x $y
        incr gate_loads
      }
    }
  }
}
puts "slice-edge diodes: $slice_inputs at slice inputs, $gate_loads at gates the slices drive,\
  $channel_only channel nets between slices left to the slices' own diodes"

# Diodes on the SRAM inputs
source $::env(FLOW_DIR)/scripts/sram_diodes.tcl
add_sram_input_diodes $block $sram_masters $diode_master $antenna_pin $macro_halo $row_height \
  [list [lindex $tie_high 0] [lindex $tie_low 0]] sram_diode_
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------
set congestion $out_dir/6_1_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_slack_by_corner "func at global route"

# ----------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent -match_cell_footprint
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out_dir/6_1_antennas.txt
global_connect

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
estimate_parasitics -global_routing
report_slack_by_corner "func after global route"
report_hold_share
report_stage_timing $out_dir/6_1_groute_timing.txt
report_clock_trees $out_dir/6_1_groute_clock.txt

write_db $out_dir/6_1_groute.odb
