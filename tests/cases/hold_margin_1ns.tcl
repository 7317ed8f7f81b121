# ----------------------------------------------------------------
# hold_margin_1ns.tcl : a hold uncertainty of 1 ns on every clock
# ----------------------------------------------------------------
# Twenty times the specification's 50 ps, which leaves the slice with negative hold slack at the typical corner.
set_clock_uncertainty -hold 1.0 [all_clocks]
