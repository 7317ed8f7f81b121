name,figure,value
imw_slice,bench_fabric_cycles_per_copy,8
imw_slice,bench_port_cycles_per_cell,32
imw_slice,bench_saturated_from_ns,91425
imw_slice,bench_saturated_to_ns,111899
imw_slice,cell_area_um2,482786
imw_slice,core_area_um2,1.18691e+06
imw_slice,die_area_um2,1.21538e+06
imw_slice,excepted_endpoints,1796
imw_slice,exceptions,12
imw_slice,hold_slack_ns,0.025273
imw_slice,max_delays_ns,8
imw_slice,period_ns,8.695
imw_slice,power_mw,10.2688
imw_slice,setup_slack_ns,0.081179
imw_slice,synth_cells,17826
imw_slice,timed_endpoints,18842
imw_slice,wire_length_um,1.29014e+06
