# ----------------------------------------------------------------
# place.tcl : imw_slice port buffers, repair and legal placement
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load.tcl

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet $pattern]
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint

# ----------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------
detailed_placement
source $::env(FLOW_DIR)/scripts/mirror.tcl
mirror_cells $mirror_max_pins
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/scripts/check_constraints.tcl

# ----------------------------------------------------------------
# Reports, slow corner
# ----------------------------------------------------------------
estimate_parasitics -placement
set report $out_dir/4_place_timing.txt
report_checks -path_delay max -corner $report_corner -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner $report_corner -group_path_count 5 -digits 3 >> $report
report_checks -path_delay max -corner $report_corner -format end -group_path_count 20 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_tns -digits 3
report_wns -digits 3
report_design_area

write_db $out_dir/4_place.odb
