# ----------------------------------------------------------------
# top_route.tcl : imw_top detailed route and antenna repair
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
# A busy machine may call for fewer threads than the setting: ROUTE_THREADS overrides it.
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_min_layer-$max_route_layer

# Markers that survive a dozen passes survived every later pass too, so the router stops after route_end_iter
# passes instead of 64.
set route_args [list \
  -output_drc           $out_dir/6_2_route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter      $route_end_iter \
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
