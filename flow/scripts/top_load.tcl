# ----------------------------------------------------------------
# top_load.tcl : views, database and constraints for a top stage
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/top_settings.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count $flow_threads

# Timing views, slow and fast, the slice's where they exist
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_root/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
  set slice_lib $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
  if {[file exists $slice_lib]} {
    read_liberty -corner $corner $slice_lib
  }
}

# Stage input
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_root/sg13g2_sram/lef/$master.lef
  }
  read_lef $::env(SLICE_VIEWS)/$slice_master.lef
  read_verilog $stage_input
  link_design $design_top
} else {
  read_db $stage_input
}

# Constraints and wire models
# The flow times scan_en, test_mode and the scan inputs free, so that shift paths get the same repair as
# mission paths.
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*] slice*_scan_in[*]}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
