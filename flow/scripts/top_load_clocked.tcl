# ----------------------------------------------------------------
# top_load_clocked.tcl : one mode on an imw_top database with clock trees
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count $flow_threads

# Timing views, slow and fast, the slice's included
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_root/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
}
read_db $::env(STAGE_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Constraints of one mode, exactly as sign-off reads them
# OpenSTA crashes with two modes whose input delays name reference pins, so each mode is repaired in a session
# of its own. With the tree built, the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
set flow_mode $::env(FLOW_MODE)
# A stage that times extracted wires reads them first, because the port delays take their reference register
# from the clock arrivals at the time the constraints are read, as sign-off does.
if {[info exists ::env(LOAD_SPEF_slow)] && [info exists ::env(LOAD_SPEF_fast)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LOAD_SPEF_$corner)
  }
  set ::load_spef_read 1
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
