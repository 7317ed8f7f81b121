# ----------------------------------------------------------------
# groute.tcl : imw_slice input diodes, global route and repair
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load_clocked.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set block [ord::get_db_block]

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet $pattern]
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------
# Diodes on the slice inputs
# ----------------------------------------------------------------
# The slice's abstract carries no antenna figures, so the top's router cannot see the gates behind these pins.
# A diode beside each input's first cell takes the charge of the top's wire.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      break
    }
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_[string map {[ _ ] _} [$bterm getName]]"]
  [$diode findITerm $antenna_pin] connect $net
  if {$load ne ""} {
    lassign [$load getLocation] x y
  } else {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "input diodes: $diodes"

# Diodes on the SRAM inputs
source $::env(FLOW_DIR)/scripts/sram_diodes.tcl
add_sram_input_diodes $block $sram_masters $diode_master $antenna_pin $macro_halo $row_height \
  [list [lindex $tie_high 0] [lindex $tie_low 0]] sram_diode_
global_connect
detailed_placement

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

write_db $out_dir/6_1_groute.odb
