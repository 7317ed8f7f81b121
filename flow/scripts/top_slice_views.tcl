# ----------------------------------------------------------------
# top_slice_views.tcl : slice abstract and one timing view from its database
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir $::env(SLICE_VIEWS)
set corner  $::env(VIEW_CORNER)
set_thread_count $flow_threads
file mkdir $out_dir

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------
# Every layer the slice uses is blocked whole, so the top routes over no slice and its TopMetal1 straps stop
# at the slice edge; the TopMetal1 supply straps stay pins for the top's TopMetal2 grid.
if {$corner eq "lef"} {
  read_db $::env(SLICE_DB)
  write_abstract_lef -bloat_occupied_layers $out_dir/$slice_master.lef
  exit
}

# ----------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------
# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
read_liberty $cell_lib($corner)
foreach master $slice_macros {
  read_liberty $kit_root/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
read_db $::env(SLICE_DB)

# write_timing_model folds a port's driving cell into every arc, so the slice's constraints are read with
# set_driving_cell left out.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${slice_master}_$corner $out_dir/${slice_master}_$corner.lib
