name,figure,value
imw_slice,bench_fabric_cycles_per_copy,8
imw_slice,bench_port_cycles_per_cell,32
imw_slice,bench_saturated_from_ns,91425
imw_slice,bench_saturated_to_ns,111899
imw_slice,cell_area_um2,481456
imw_slice,core_area_um2,1.18714e+06
imw_slice,die_area_um2,1.216e+06
imw_slice,excepted_endpoints,1778
imw_slice,exceptions,12
imw_slice,hold_slack_ns,0.049164
imw_slice,max_delays_ns,8
imw_slice,period_ns,8.695
imw_slice,power_mw,9.89289
imw_slice,setup_slack_ns,0.003963
imw_slice,synth_cells,17826
imw_slice,timed_endpoints,18831
imw_slice,wire_length_um,1.28245e+06
