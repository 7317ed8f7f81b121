# ----------------------------------------------------------------
# load.tcl : views, database and constraints for a stage
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/slice_settings.tcl
set out_dir $::env(SLICE_BUILD)
set_thread_count $flow_threads

# Timing views, slow and fast
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $sram_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

# Stage input
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lef {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $design_top
} else {
  read_db $stage_input
}

# Constraints and wire models
# The flow times scan_en and test_mode free, so that shift paths get the same repair as mission paths.
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
