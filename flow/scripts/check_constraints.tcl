# ----------------------------------------------------------------
# check_constraints.tcl : fail on unconstrained or unclocked paths
# ----------------------------------------------------------------
# Names in the constraints that match nothing are caught from the stage log by the make rule.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup: unconstrained endpoints, unclocked registers or loops"
}
