# ----------------------------------------------------------------
# top_settings_bad.tcl : top settings that miss the floorplan targets
# ----------------------------------------------------------------
source flow/top_settings.tcl

set channel_width           45.0
set scan_chain_limit        800
set max_route_layer         TopMetal2
