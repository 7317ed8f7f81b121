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
imw_top,bench_fabric_cycles_per_copy,8
imw_top,bench_port_cycles_per_cell,32
imw_top,bench_saturated_from_ns,91425
imw_top,bench_saturated_to_ns,111899
imw_top,cell_area_um2,435483
imw_top,core_area_um2,5.83514e+06
imw_top,die_area_um2,5.83514e+06
imw_top,excepted_endpoints,2716
imw_top,exceptions,17
imw_top,hold_slack_ns,0.050588
imw_top,max_delays_ns,8
imw_top,period_ns,8.695
imw_top,power_mw,55.9021
imw_top,setup_slack_ns,0.825719
imw_top,synth_cells,12348
imw_top,timed_endpoints,19363
imw_top,wire_length_um,1.09099e+06
