# ----------------------------------------------------------------
# clock_slow_slice0.tcl : slice 0's clock tree three times slower
# ----------------------------------------------------------------
# Every cell of slice 0 on a clock path is derated by 3 early and late, so its sinks pass the insertion limit.
set_timing_derate -clock -cell_delay -early 3.0 [get_cells u_slice0/*]
set_timing_derate -clock -cell_delay -late  3.0 [get_cells u_slice0/*]
