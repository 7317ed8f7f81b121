# ----------------------------------------------------------------
# top_final.tcl : imw_top fill, hand-off netlist and extracted timing
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/top_load_clocked.tcl
source $::env(FLOW_DIR)/scripts/top_reports.tcl

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
# Plain fill only: the kit's decap cells break Metal1 spacing beside routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

# ----------------------------------------------------------------
# Extracted timing, mission mode
# ----------------------------------------------------------------
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef

report_slack_by_corner "func extracted"
report_hold_share
report_stage_timing $out_dir/6_final_timing.txt
report_clock_trees $out_dir/6_final_clock.txt
puts [exec cat $out_dir/6_final_clock.txt]
