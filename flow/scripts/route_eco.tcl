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
# SRAM outputs above this load (fF, flow extraction, slow corner) get a buffer beside the pin: sign-off read
# up to 1.3 times this extraction on residue outputs, against their 64 fF limit
set eco_macro_out_cap 38
# A buffer beside an SRAM data pin sharpens the pin's slew and raises the macro's hold time there, so hold is
# repaired again on the routed wires (run r19: bank 0's A_DIN[18] fell to -0.006 ns at the fast corner).
set eco_hold          1
set eco_hold_margin   $hold_margin
set eco_trim_pins     {}
# SRAM clock leads on the extracted wires: a window of 0.2 to 0.5 ns over the register mean, aimed at 0.3;
# it acts above 0.36 ns, because the earliest macros also set the five trees' clk_core spread (limit 0.7 ns):
# run r24's working build read 0.706 ns with the calendars 0.39 and 0.42 ns ahead of the top's registers
set eco_lead_clock       clk_core
set eco_lead_pins        {A_CLK B_CLK}
set eco_lead_min         0.22
set eco_lead_max         0.36
set eco_lead_target      $sram_clock_lead
set eco_lead_buffer      sg13g2_buf_1
set eco_lead_chain_max   4
set eco_lead_tap_sizes   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
source $::env(FLOW_DIR)/scripts/eco_repair.tcl
