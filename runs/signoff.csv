name,figure,value
imw_slice,bench_fabric_cycles_per_copy,8
imw_slice,bench_port_cycles_per_cell,32
imw_slice,bench_saturated_from_ns,91425
imw_slice,bench_saturated_to_ns,111899
imw_slice,cell_area_um2,425448
imw_slice,core_area_um2,1.14496e+06
imw_slice,die_area_um2,1.17281e+06
imw_slice,excepted_endpoints,1798
imw_slice,exceptions,12
imw_slice,hold_slack_ns,0.051514
imw_slice,max_delays_ns,8
imw_slice,period_ns,8.695
imw_slice,power_mw,7.72844
imw_slice,setup_slack_ns,0.086562
imw_slice,synth_cells,17937
imw_slice,timed_endpoints,18894
imw_slice,wire_length_um,1.29182e+06
imw_top,bench_fabric_cycles_per_copy,8
imw_top,bench_port_cycles_per_cell,32
imw_top,bench_saturated_from_ns,91425
imw_top,bench_saturated_to_ns,111899
imw_top,cell_area_um2,387735
imw_top,core_area_um2,5.64001e+06
imw_top,die_area_um2,5.65994e+06
imw_top,excepted_endpoints,2754
imw_top,exceptions,17
imw_top,hold_slack_ns,0.080548
imw_top,max_delays_ns,8
imw_top,period_ns,8.695
imw_top,power_mw,43.3001
imw_top,setup_slack_ns,0.329972
imw_top,synth_cells,12627
imw_top,timed_endpoints,19635
imw_top,wire_length_um,1.57217e+06
