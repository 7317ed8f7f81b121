# ----------------------------------------------------------------
# calendar_clock_late.tcl : calendar 0's clock tap made slow
# ----------------------------------------------------------------
# The tap buffer beside calendar 0's clock pin is derated by 6, so the pin lags its tree's registers.
set_timing_derate -clock -cell_delay -early 6.0 [get_cells calendar_tap_u_calendar0]
set_timing_derate -clock -cell_delay -late  6.0 [get_cells calendar_tap_u_calendar0]
