# ----------------------------------------------------------------
# views.tcl : imw_slice abstract and timing view of one corner
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/slice_settings.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set out_dir $::env(SLICE_BUILD)
set view    $::env(VIEW)
set_thread_count $flow_threads

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------
if {$view eq "lef"} {
  read_db $::env(STAGE_INPUT)
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
  exit
}

# ----------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------
# One corner a session: with several loaded, every view took the slow corner's clock-to-output.
read_liberty $cell_lib($view)
foreach lib $sram_lib($view) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The model would count the port's driving cell into every arc, so the view's constraints leave it out.
set sdc_in  [open $::env(FLOW_SDC)]
set sdc_out [open $out_dir/${design_top}_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

# The rules hold one model. The slow view takes 1.12 times its capacitance and the fast view 0.88 times, as
# the sign-off extraction does for max and min RC.
set cap_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $out_dir/${design_top}_$view.spef
read_spef $out_dir/${design_top}_$view.spef

set ::clock_tree_built 1
read_sdc $out_dir/${design_top}_views.sdc
set_propagated_clock [all_clocks]

report_clock_arrivals $view $out_dir/${design_top}_clock_$view.txt
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $out_dir/${design_top}_$view.lib
