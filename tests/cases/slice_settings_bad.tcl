# ----------------------------------------------------------------
# slice_settings_bad.tcl : slice settings that miss the floorplan targets
# ----------------------------------------------------------------
source flow/slice_settings.tcl

set macro_halo          5.0
set scan_chain_limit    800
set max_route_layer     TopMetal1
set tie_fanout          12
