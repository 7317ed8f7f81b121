# ----------------------------------------------------------------
# route.tcl : imw_slice detailed route and antenna repair
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load_clocked.tcl
set_thread_count $route_threads
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

set route_args [list \
  -output_drc           $out_dir/6_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------
detailed_route {*}$route_args

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------
# Each round of diodes reroutes the nets that received one.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas]} {
    break
  }
  puts "antenna round $round"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/6_2_antennas.txt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $out_dir/6_2_route.odb
