# ----------------------------------------------------------------
# imw_slice_func_unmatched.sdc : bad constraints for the flow check
# ----------------------------------------------------------------
# The mission constraints with one port renamed and the offer outputs left unconstrained.
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_rx -period 16.0 [get_ports clk_rx]
set_input_delay -clock clk_core 1.0 [get_ports {outer_beat_data[*] outer_beat_ctrl[*] inner_grant[*] outer_offer[*]}]
set_input_delay -clock clk_core 1.0 [get_ports {bist_start slice_id[*] scan_in[*] scan_en test_mode}]
set_input_delay -clock clk_rx 1.0 [get_ports {rx_data[*] rx_valid rx_first}]
set_output_delay -clock clk_core 1.0 [get_ports {inner_beat_data[*] inner_beat_ctrl[*] inner_far_offer[*]}]
set_output_delay -clock clk_core 1.0 [get_ports {outer_grant[*] bist_done bist_fail[*] scan_out[*]}]
set_output_delay -clock clk_rx 1.0 [get_ports rx_ready_missing]
