# ----------------------------------------------------------------
# route_eco.tcl : imw_slice electrical repair on the routed database
# ----------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/load_clocked.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# SRAM inputs above this slew get a buffer beside the pin: 75% of their 0.595 ns limit at the slow corner
set eco_macro_pattern RM_IHPSG13_*
set eco_macro_slew    0.45
set eco_macro_buffer  sg13g2_buf_4
# A buffer beside an SRAM data pin sharpens the pin's slew and raises the macro's hold time there, so hold is
# repaired again on the routed wires (run r19: bank 0's A_DIN[18] fell to -0.006 ns at the fast corner).
set eco_hold          1
set eco_hold_margin   $hold_margin
set eco_trim_pins     {}
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
